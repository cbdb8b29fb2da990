#!/usr/bin/env python3
"""Writes the design descriptions of the 1.25 GHz part and of the 256-key derivative from design.json."""

import argparse
import json
import sys

PERIODS_NS = {"core_clk": 0.8, "axi_clk": 1.6}
NOTES = {
    "1g25": "written by scripts/grade_design.py from design.json, with the 1.25 GHz part's clocks; edit design.json",
    "k256": "written by scripts/grade_design.py --part k256 from design.json, with the 1.25 GHz part's clocks, the "
            "top pzu_k256 and its key SRAM; edit design.json",
}

# The derivative's top wraps pzu with 8-bit key IDs; the bench takes both from its defines.
K256_FILES = ["rtl/pzu_k256.sv"]
K256_MACROS = {"fakeram7_128x64": "fakeram7_256x32"}
K256_BENCH_DEFINES = {"PZU_KEY_ID_BITS": "8", "PZU_TOP": "pzu_k256"}


def part_design(source, part):
    design = json.load(open(source))
    clocks = {clock["port"] for clock in design["clocks"]}
    if clocks != set(PERIODS_NS):
        sys.exit(f"grade_design FAIL: {source} names clocks {sorted(clocks)}, expected {sorted(PERIODS_NS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    if part == "k256":
        design["top"] = "pzu_k256"
        design["files"] = design["files"] + K256_FILES
        design["macros"] = [K256_MACROS.get(macro, macro) for macro in design["macros"]]
        design["bench"]["defines"] = dict(K256_BENCH_DEFINES)
    design["note"] = NOTES[part]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--part", choices=sorted(NOTES), default="1g25")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true", help="fail if the written file differs")
    args = parser.parse_args()
    out = args.out or f"design_{args.part}.json"
    text = part_design(args.source, args.part)
    if args.check:
        try:
            current = open(out).read()
        except OSError as error:
            print(f"grade_design FAIL: {error}")
            return 1
        if current != text:
            print(f"grade_design FAIL: {out} differs from what {args.source} gives; run make {out}")
            return 1
        print(f"grade_design PASS: {out} matches {args.source}")
        return 0
    open(out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
