#!/usr/bin/env python3
"""Compare a corner's timing view with its netlist, arc by arc, from the two tables of arc_check.tcl."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_table(path):
    figures = {}
    with open(path, newline="") as table:
        for row in csv.reader(table, delimiter="\t"):
            slew, kind, port, clock, edge, value = row
            figures[(float(slew), kind, port, clock, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True, help="figures of the netlist with its parasitics")
    parser.add_argument("--model", required=True, help="figures of the timing view")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--require", nargs="*", default=[], metavar="PORT",
                        help="input ports that must have a setup and a hold arc on both sides at every slew")
    args = parser.parse_args()

    try:
        netlist = read_table(args.netlist)
        model = read_table(args.model)
    except (OSError, ValueError) as error:
        print(f"arc_check {args.corner} FAIL: {error}")
        return 1
    missing = sorted(set(netlist) - set(model))
    extra = sorted(set(model) - set(netlist))

    # REQUIRED CHECKS
    # A named input without a setup or a hold arc on a side fails, even where both sides lack it alike.
    unchecked = []
    slews_seen = sorted({key[0] for key in netlist} | {key[0] for key in model})
    for port in args.require:
        for side, table in (("netlist", netlist), ("view", model)):
            for slew in slews_seen:
                for kind in ("setup", "hold"):
                    if not any(key[0] == slew and key[1] == kind and key[2] == port for key in table):
                        unchecked.append(f"{port} has no {kind} arc in the {side} at {slew:g} ps")

    # ERRORS
    # The limit of each arc is the larger of the fixed one and the share of the netlist's figure.
    rows = []
    for key in sorted(set(netlist) & set(model)):
        error = model[key] - netlist[key]
        limit = max(args.limit_ps, args.limit_pct / 100 * abs(netlist[key]))
        rows.append((key, netlist[key], model[key], error, limit))
    rows.sort(key=lambda row: -abs(row[3]) / row[4])
    over = [row for row in rows if abs(row[3]) > row[4]]

    groups = defaultdict(list)
    for key, _, _, error, _ in rows:
        groups[key[1]].append(abs(error))

    with open(args.report, "w") as report:
        report.write(f"Arc check at {args.corner}: view against netlist with extracted parasitics\n")
        report.write(f"limit per arc: max({args.limit_ps:g} ps, {args.limit_pct:g}% of the netlist's figure)\n\n")
        report.write(f"{'kind':<16}{'arcs':>7}{'worst ps':>11}{'median ps':>11}\n")
        for kind in sorted(groups):
            errors = groups[kind]
            report.write(f"{kind:<16}{len(errors):>7}{max(errors):>11.2f}{statistics.median(errors):>11.2f}\n")
        report.write("\n")
        for line in unchecked:
            report.write("required: " + line + "\n")
        for key in missing:
            report.write("missing in view: " + " ".join(str(part) for part in key) + "\n")
        for key in extra:
            report.write("not in netlist: " + " ".join(str(part) for part in key) + "\n")
        report.write(f"{'slew':>6} {'kind':<16}{'port':<20}{'clock':<10}{'edge':<6}"
                     f"{'netlist':>10}{'view':>10}{'error':>9}{'limit':>8}\n")
        for (slew, kind, port, clock, edge), expected, found, error, limit in rows:
            mark = "  FAIL" if abs(error) > limit else ""
            report.write(f"{slew:>6g} {kind:<16}{port:<20}{clock:<10}{edge:<6}"
                         f"{expected:>10.2f}{found:>10.2f}{error:>9.2f}{limit:>8.2f}{mark}\n")

    # VERDICT
    # An empty table or an arc on one side only fails, as does any arc over its limit.
    errors = [abs(row[3]) for row in rows]
    if not errors:
        print(f"arc_check {args.corner} FAIL: no arcs compared")
        return 1
    if args.require:
        summary_required = ", ".join(args.require)
    else:
        summary_required = "none named"

    worst = max(rows, key=lambda row: abs(row[3]))
    arcs = len({row[0][1:] for row in rows})
    slews = ", ".join(f"{slew:g}" for slew in sorted({row[0][0] for row in rows}))
    summary = (f"{arcs} arcs at input slews of {slews} ps, worst {worst[3]:+.2f} ps"
               f" ({worst[0][1]} {worst[0][2]} {worst[0][4]} at {worst[0][0]:g} ps),"
               f" median {statistics.median(errors):.2f} ps")
    if over or missing or extra or unchecked:
        print(f"arc_check {args.corner} FAIL: {summary}; {len(over)} over the limit,"
              f" {len(missing)} missing in the view, {len(extra)} not in the netlist,"
              f" {len(unchecked)} required arcs absent")
        for line in unchecked[:10]:
            print(f"  {line}")
        for key, expected, found, error, limit in over[:10]:
            print(f"  {' '.join(str(part) for part in key)}: netlist {expected:.2f} view {found:.2f}"
                  f" error {error:+.2f} limit {limit:.2f} ps")
        return 1
    print(f"arc_check {args.corner} PASS: {summary}; setup and hold arcs on both sides for {summary_required}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
