#!/usr/bin/env python3
"""Static IR drop in the BIST march and its clear: the slice's drop and the top's drop on the same
rail add, and the sum must stay within the 3% of the supply that the requirements set. The drops
are those that the sign-off command's ir check measured in the two march runs."""
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
# the slice's own VDD pin is the top's VDD_SF
RAILS = {"VDD_SF": ("VDD", "VDD_SF"), "VSS": ("VSS", "VSS"), "VDD": (None, "VDD")}


def drops(path):
    try:
        report = json.loads(Path(path).read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"march_ir: no ir check in {path}: {error!r}")
    found = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
        elif match:
            raise SystemExit(f"march_ir: unread ir item in {path}: {item}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="report.json of the slice's march run")
    parser.add_argument("--top", required=True, help="report.json of the top's march run")
    args = parser.parse_args()
    slice_drops, top_drops = drops(args.slice), drops(args.top)
    failed = False
    for rail, (slice_net, top_net) in RAILS.items():
        if top_net not in top_drops or (slice_net and slice_net not in slice_drops):
            print(f"march_ir: {rail}: a level's drop is missing")
            failed = True
            continue
        inside = slice_drops[slice_net] if slice_net else 0.0
        total = inside + top_drops[top_net]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"march_ir: {rail}: slice {inside:.3f}% + top {top_drops[top_net]:.3f}% = {total:.3f}% "
              f"(at most {LIMIT_PCT}%) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
