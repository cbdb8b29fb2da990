#!/usr/bin/env python3

import argparse
import sys


def read_table(path):
    slacks = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if len(header) != 2 or header[0] != "pin":
            sys.exit(f"compare_slacks FAIL: {path} has no pin and slack header")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"compare_slacks FAIL: {path}:{number}: unreadable line")
    if not slacks:
        sys.exit(f"compare_slacks FAIL: {path} holds no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Slack of the flow's timer against OpenSTA's at every register data pin.")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--near-ps", type=float, default=50.0, help="also report pins whose OpenSTA slack is below this")
    args = parser.parse_args()

    flow = read_table(args.flow)
    sta = read_table(args.sta)
    missing = set(flow) ^ set(sta)
    if missing:
        print(f"compare_slacks FAIL: {len(missing)} pins are in one table only, {sorted(missing)[0]} first")
        return 1
    differences = sorted((flow[pin] - sta[pin], pin) for pin in flow)
    near = [(d, p) for d, p in differences if sta[p] < args.near_ps]
    count = len(differences)

    def quantile(values, q):
        return values[min(len(values) - 1, int(q * len(values)))][0]

    print(f"{args.label}: {count} register data pins, flow minus OpenSTA slack in ps")
    print(f"  flow more optimistic by at most {differences[-1][0]:+.2f} ({differences[-1][1]})")
    print(f"  flow more pessimistic by at most {differences[0][0]:+.2f} ({differences[0][1]})")
    print(f"  1st and 99th percentile {quantile(differences, 0.01):+.2f} {quantile(differences, 0.99):+.2f}")
    if near:
        near.sort()
        print(f"  pins within {args.near_ps:.0f} ps of a miss (OpenSTA): {len(near)}, difference {near[0][0]:+.2f} to {near[-1][0]:+.2f}")
    worst_flow = min(flow.values())
    worst_sta = min(sta.values())
    print(f"  worst slack flow {worst_flow:.2f}, OpenSTA {worst_sta:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
