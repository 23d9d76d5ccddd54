#!/usr/bin/env python3
"""Copies an ECO patch with one input of one added cell moved to another net.

The first added combinational cell (by name) with two inputs on different nets
gets its first such input tied to the net of the other, which changes the
function that reaches the endpoints.
"""

import json
import sys


def main(source, target):
    patch = json.load(open(source))
    for instance in sorted(patch["add_instances"], key=lambda added: added["name"]):
        if instance["register"]:
            continue
        inputs = [(pin, net) for pin, net in sorted(instance["connections"].items()) if pin not in ("Y", "CON", "SN", "H", "L")]
        for pin, net in inputs:
            others = [other for _, other in inputs if other != net]
            if others:
                instance["connections"][pin] = others[0]
                with open(target, "w") as stream:
                    json.dump(patch, stream, indent=1)
                    stream.write("\n")
                print(f"moved {instance['name']}/{pin} from {net} to {others[0]}")
                return 0
    print("no added cell has two inputs on different nets", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
