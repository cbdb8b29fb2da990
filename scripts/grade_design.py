#!/usr/bin/env python3
"""Writes the design description of the 1.25 GHz part: design.json with that part's clock periods."""

import argparse
import json
import sys

PERIODS_NS = {"core_clk": 0.8, "axi_clk": 1.6}
NOTE = "written by scripts/grade_design.py from design.json, with the 1.25 GHz part's clocks; edit design.json"


def grade_design(source):
    design = json.load(open(source))
    clocks = {clock["port"] for clock in design["clocks"]}
    if clocks != set(PERIODS_NS):
        sys.exit(f"grade_design FAIL: {source} names clocks {sorted(clocks)}, expected {sorted(PERIODS_NS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    design["note"] = NOTE
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--out", default="design_1g25.json")
    parser.add_argument("--check", action="store_true", help="fail if the written file differs")
    args = parser.parse_args()
    text = grade_design(args.source)
    if args.check:
        try:
            current = open(args.out).read()
        except OSError as error:
            print(f"grade_design FAIL: {error}")
            return 1
        if current != text:
            print(f"grade_design FAIL: {args.out} differs from what {args.source} gives; run make {args.out}")
            return 1
        print(f"grade_design PASS: {args.out} matches {args.source}")
        return 0
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
