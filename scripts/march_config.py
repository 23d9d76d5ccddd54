#!/usr/bin/env python3
"""Writes the top's march configuration with each slice at the power of the slice's march run."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", help="report.json of the slice's march run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--include", default="signoff/sf_top_march.toml", help="the top's march configuration")
    args = parser.parse_args()
    try:
        report = json.loads(Path(args.slice_report).read_text())
        power = float(report["figures"]["power_mw"])
        window = report["checks"]["power"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"march_config: no slice power in {args.slice_report}: {error!r}")
    if window != "pass" or power <= 0:
        raise SystemExit(f"march_config: the slice's march power check says {window} ({power} mW)")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(
        "# written by scripts/march_config.py from the slice's march run\n"
        f'include = ["{args.include}"]\n\n'
        "[power]\n"
        f"macro_mw.sf_slice = {power:.4f}\n")
    print(f"march_config: {args.out}: each slice at {power:.4f} mW")


if __name__ == "__main__":
    sys.exit(main())
