"""Copy a DEF with its first port pin moved by one micron, for the ECO change check's bad input."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = 0
section = None
with open(source) as text, open(target, "w") as out:
    for line in text:
        words = line.split()
        if words[:1] == ["PINS"]:
            section = "PINS"
        elif words[:2] == ["END", "PINS"]:
            section = None
        elif words[:1] == ["UNITS"]:
            units = int(words[3])
        elif section == "PINS" and moved == 0 and "+ PLACED (" in line:
            place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            x = int(place.group(1)) + units
            line = line[:place.start()] + f"+ PLACED ( {x} {place.group(2)} )" + line[place.end():]
            moved = 1
        out.write(line)
if moved != 1:
    sys.exit("eco_move_pin: no pin was moved")
