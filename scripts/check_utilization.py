#!/usr/bin/env python3

import argparse
import re
import sys

TARGET = 53.0


def main():
    parser = argparse.ArgumentParser(description="Placed utilization of the slice against its 53% target")
    parser.add_argument("def_file", nargs="?", default="build/sf_slice/3_place.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target, in percentage points")
    args = parser.parse_args()

    try:
        sizes = {}
        for path in args.lef:
            macro = None
            for line in open(path):
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    macro = words[1] if words[0] == "MACRO" else None
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = (float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
        components = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.S | re.M).group(1)
        masters = [entry.split()[2] for entry in components.split(";") if entry.strip()]
        used = sum(sizes[master] for master in masters if not re.match(r"(TAPCELL|FILLER|DECAP)", master))
    except (OSError, AttributeError, IndexError, ValueError) as error:
        print(f"check_utilization: cannot read the layout: {error!r}")
        return 2
    except KeyError as error:
        print(f"check_utilization: no LEF size for {error}")
        return 2

    # the slice's core is its whole outline
    utilization = 100 * used / ((x1 - x0) * (y1 - y0))
    print(f"check_utilization: {args.def_file}: {utilization:.1f}% of {(x1 - x0) * (y1 - y0):.0f} um2 "
          f"(cells and SRAMs {used:.0f} um2), target {TARGET:.0f}%")
    if args.tolerance is not None and abs(utilization - TARGET) > args.tolerance:
        print(f"check_utilization: more than {args.tolerance} points from the target: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
