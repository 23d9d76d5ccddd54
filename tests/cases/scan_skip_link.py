#!/usr/bin/env python3
"""Copies a netlist with one scan flop taken out of its chain.

The flop's successor gets the flop's own scan input, so the chain is one flop
shorter and changes parity, and the skipped flop is left on no chain.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = r"\.{}\(([^()]*)\)"


def main(source, target):
    text = open(source).read()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: re.search(PIN.format(name), match.group(3)) for name in ("SI", "QN")}
        if all(pins.values()):
            flops.append((match, pins))
    by_input = {pins["SI"].group(1).strip(): (match, pins) for match, pins in flops}
    for match, pins in flops:
        output = pins["QN"].group(1).strip()
        if output in by_input:
            successor, successor_pins = by_input[output]
            start = successor.start(3) + successor_pins["SI"].start(1)
            end = successor.start(3) + successor_pins["SI"].end(1)
            text = text[:start] + pins["SI"].group(1).strip() + text[end:]
            open(target, "w").write(text)
            print(f"skipped {match.group(2)}: {successor.group(2)} now takes SI from "
                  f"{pins['SI'].group(1).strip()}")
            return 0
    print("no flop drives the scan input of another directly", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
