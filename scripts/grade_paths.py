#!/usr/bin/env python3
"""Group the failing ends of a path report (scripts/grade_paths.tcl) by unit and path kind."""
import argparse
import re
import sys

# The derivative's cells sit one level down, under u_pzu.
TOP = r"^(?:u_pzu\.)?"
UNITS = [
    ("AES round", r"\.u_round\."),
    ("key expansion", r"\.u_key_expand\."),
    ("GF(2^64) hash", r"\.u_hash\."),
    ("engine control", TOP + r"g_engine\["),
    ("page table and lookup", TOP + r"(u_page_table|req_|lk_)"),
    ("key chain", TOP + r"(u_key_chain|u_key_pending|u_key_store|kiw_|krw_|kie_|kre_)"),
    ("drain", TOP + r"(u_drain|u_line_buffer|wr_)"),
    ("sequencer", TOP + r"u_sequencer"),
    ("AXI port", TOP + r"(u_ctrl\.u_axi|s_axi_)"),
    ("control registers", TOP + r"u_ctrl\.u_regs"),
    ("scan and reset", TOP + r"(scan_|core_rst_n|axi_rst_n)"),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def register_of(pin):
    base = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\[\d+\]", "[]", base)


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if not slack:
            sys.exit(f"grade_paths: no slack for the path to {end}")
        arrival = block.split("data arrival time")[0]
        cells = []
        wire = 0.0
        fanout = 0
        previous_output = None
        for line in arrival.splitlines():
            match = re.match(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if not match:
                continue
            count, delay, _, pin, master = match.groups()
            delay = float(delay)
            if count:
                fanout = max(fanout, int(count))
                if previous_output is not None:
                    cells.append((pin, master, delay))
                previous_output = pin
            elif previous_output is not None:
                wire += delay
        is_macro = "fakeram" in block.split("data arrival time")[1]
        paths.append({
            "start": start, "end": end, "slack": float(slack.group(1)),
            "depth": len(cells), "cell": sum(c[2] for c in cells), "wire": wire, "fanout": fanout,
            "vt": {tag: sum(1 for c in cells if c[1].endswith("_" + tag)) for tag in ("L", "R", "SL")},
            "sram_end": is_macro,
        })
    return paths


def failing(paths):
    return sum(1 for p in paths if p["slack"] < 0)


def tns(paths):
    return sum(p["slack"] for p in paths if p["slack"] < 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    groups = {}
    for path in paths:
        kind = f"{register_of(path['start'])} -> {register_of(path['end'])}"
        unit = "SRAM pins" if path["sram_end"] else unit_of(path["end"])
        groups.setdefault(unit, {}).setdefault(kind, []).append(path)
    print(f"{args.label}: {len(paths)} ends, {failing(paths)} failing, worst "
          f"{min((p['slack'] for p in paths), default=0):.1f} ps, TNS {tns(paths):.1f} ps")
    order = sorted(groups, key=lambda u: min(p["slack"] for k in groups[u] for p in groups[u][k]))
    for unit in order:
        ends = [p for k in groups[unit] for p in groups[unit][k]]
        print(f"\n{unit}: {len(ends)} ends, {failing(ends)} failing, worst {min(p['slack'] for p in ends):.1f} ps, "
              f"TNS {tns(ends):.1f} ps")
        for kind, kind_paths in sorted(groups[unit].items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(kind_paths, key=lambda p: p["slack"])
            vt = " ".join(f"{tag}VT {n}" for tag, n in worst["vt"].items() if n)
            print(f"  {len(kind_paths):4d} {failing(kind_paths):4d} {worst['slack']:7.1f}  {kind}")
            print(f"       worst: depth {worst['depth']}, cells {worst['cell']:.1f} ps, wires {worst['wire']:.1f} ps, "
                  f"fan-out {worst['fanout']}, {vt}")


if __name__ == "__main__":
    main()
