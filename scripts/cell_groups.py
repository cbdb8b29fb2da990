#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
CLOCK_PORTS = ("core_clk", "axi_clk")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SINGLE_INVERTER = re.compile(r"^INVx1_")
HOLD_NAME = re.compile(r"^hold\d*$")
GROUPS = [
    ("macro", "SRAM macros"),
    ("combinational", "combinational logic"),
    ("flop", "flops"),
    ("clock_tree", "clock tree buffers"),
    ("single_inverter", "INVx1"),
    ("clock_gate", "clock gates"),
    ("hold", "hold buffers"),
    ("spare", "spare cells"),
]
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)(\d+)(x\w+?)_ASAP7_75t_(\w+)$")
POWER_TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} does not exist")
    return open(path)


# LIBRARY

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open_input(path, "LEF") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    masters[macro] = {"class": "", "area": None, "outputs": set(), "clocks": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[macro]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif pin and words[0] == "USE" and words[1] == "CLOCK":
                    masters[macro]["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not masters:
        raise Failure("no cells in the LEF files")
    return masters


def read_config(path):
    config = {}
    with open_input(path, "sign-off configuration") as handle:
        text = handle.read()
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        merge(config, read_config(include))
    merge(config, data)
    return config


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


# LAYOUT

# Backslashes are dropped from DEF names because the power table writes them without escapes.
def read_def(path):
    components = {}
    nets = {}
    declared = {}
    section = None
    net = None
    connecting = False
    with open_input(path, "DEF") as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    declared[section] = int(stripped.split()[1])
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if len(words) < 3:
                        raise Failure(f"{path}: unreadable component line: {stripped}")
                    name = words[1].replace("\\", "")
                    if name in components:
                        raise Failure(f"{path}: two components are named {name}")
                    components[name] = words[2]
                continue
            if stripped.startswith("- "):
                words = stripped.split()
                net = words[1].replace("\\", "")
                nets[net] = []
                connecting = True
                words = words[2:]
            elif connecting:
                words = stripped.split()
            else:
                continue
            index = 0
            while connecting and index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    connecting = False
                elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                    index += 3
                else:
                    raise Failure(f"{path}: unreadable connection in net {net}: {stripped}")
                index += 1
    if section is not None:
        raise Failure(f"{path}: {section} section does not end")
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    for section, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if declared[section] != found:
            raise Failure(f"{path}: {section} declares {declared[section]} and holds {found}")
    return components, nets


class Layout:
    def __init__(self, def_path, masters, macro_names, spare_prefix):
        self.components, nets = read_def(def_path)
        self.spare_prefix = spare_prefix
        self.masters = masters
        self.pins_of = defaultdict(dict)
        self.nets = nets
        self.macros = set()
        for name, master in self.components.items():
            if master in macro_names:
                self.macros.add(name)
            elif master not in masters:
                raise Failure(f"{def_path}: {name} is a {master}, which is neither in the LEF files nor an SRAM macro")
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.pins_of[instance][pin] = net
        self.group = self.classify()

    def master_of(self, instance):
        return self.masters.get(self.components.get(instance))

    def is_output(self, instance, pin):
        master = self.master_of(instance)
        return master is not None and pin in master["outputs"]

    def kind(self, instance):
        if instance in self.macros:
            return "macro"
        master = self.master_of(instance)
        name = self.components[instance]
        if master["class"] == "CORE WELLTAP":
            return "tap"
        if master["class"] == "CORE SPACER":
            return "filler"
        if master["clocks"] and "GCLK" in master["outputs"]:
            return "clock_gate"
        if master["clocks"]:
            return "flop"
        if BUFFER.match(name):
            return "buffer"
        if INVERTER.match(name):
            return "inverter"
        return "logic"

    def clock_tree(self):
        tree = set()
        seen = set()
        pending = [net for net, pins in self.nets.items() if any(i == "PIN" and p in CLOCK_PORTS for i, p in pins)]
        if len(pending) != len(CLOCK_PORTS):
            raise Failure(f"found {len(pending)} nets on the clock ports {', '.join(CLOCK_PORTS)}")
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets[net]:
                if instance == "PIN" or instance in self.macros or self.is_output(instance, pin):
                    continue
                kind = self.kind(instance)
                master = self.master_of(instance)
                if kind in ("buffer", "inverter"):
                    tree.add(instance)
                elif not (kind == "clock_gate" and pin in master["clocks"]):
                    continue
                for output in master["outputs"]:
                    if output in self.pins_of[instance]:
                        pending.append(self.pins_of[instance][output])
        return tree

    def classify(self):
        tree = self.clock_tree()
        group = {}
        for instance in self.components:
            kind = self.kind(instance)
            if kind not in ("macro", "tap", "filler") and instance.startswith(self.spare_prefix):
                group[instance] = "spare"
            elif kind in ("macro", "tap", "filler", "flop", "clock_gate"):
                group[instance] = kind
            elif instance in tree:
                group[instance] = "clock_tree"
            elif kind == "buffer" and HOLD_NAME.match(instance):
                group[instance] = "hold"
            elif SINGLE_INVERTER.match(self.components[instance]):
                group[instance] = "single_inverter"
            else:
                group[instance] = "combinational"
        return group

    # The design's placed cells; spares are counted beside them.
    def placed(self):
        return [i for i, g in self.group.items() if g not in ("macro", "tap", "filler", "spare")]

    def loads(self, instance):
        loads = []
        for pin, net in self.pins_of[instance].items():
            if self.is_output(instance, pin):
                loads += [(i, p) for i, p in self.nets[net] if i != instance and not self.is_output(i, p)]
        return loads

    def driver(self, instance, pin):
        net = self.pins_of[instance].get(pin)
        if net is None:
            return None
        for other, other_pin in self.nets[net]:
            if other != "PIN" and other not in self.macros and self.is_output(other, other_pin):
                return other, other_pin
        return None


def number(value):
    return f"{value:,}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(c).rjust(w) for c, w in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


# POWER REPORT

def read_instances(path, layout):
    power = {}
    with open_input(path, "power table") as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line_number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(f) for f in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{line_number}: unreadable line: {line.strip()}")
            name, cell = fields[0], fields[1]
            if name not in layout.components:
                raise Failure(f"{path}:{line_number}: {name} is not in the layout")
            if cell != layout.components[name]:
                raise Failure(f"{path}:{line_number}: {name} is a {cell} here and a {layout.components[name]} in the layout")
            if name in power:
                raise Failure(f"{path}:{line_number}: {name} appears twice")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{line_number}: the parts of {name} do not add up to its total")
            power[name] = values[3]
    missing = [name for name in layout.components if name not in power]
    if missing:
        raise Failure(f"{path}: {len(missing)} instances of the layout have no power, {missing[0]} first")
    return power


def power_conditions(report, script_path, config):
    item = next((i for i in report.get("checks", {}).get("power", {}).get("items", []) if i.get("name") == "total"), None)
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", item["text"]) if item else None
    if not match:
        raise Failure("the sign-off report names no workload, mode and corner of its power")
    workload, mode, corner = match.groups()
    for key, value in (("workload", workload), ("mode", mode), ("corner", corner)):
        wanted = config.get("power", {}).get(key)
        if wanted is not None and wanted != value:
            raise Failure(f"the sign-off report gives power {key} {value}, the configuration {wanted}")
    with open_input(script_path, "power script") as handle:
        script = handle.read()
    libraries = re.findall(r"asap7sc7p5t_\w+?_(SS|TT|FF)_\w*\.lib", script)
    if not libraries or set(libraries) != {corner}:
        raise Failure(f"{script_path} reads cell libraries of {sorted(set(libraries)) or 'no'} corner, not {corner}")
    return workload, mode, corner


def power_report(args):
    config = read_config(args.config)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    macro_names = {m["name"] for m in config.get("macro", [])}
    if not macro_names or set(macro_mw) != macro_names:
        raise Failure(f"{args.config}: the SRAM macros {sorted(macro_names)} and their fixed powers {sorted(macro_mw)} differ")
    masters = read_lefs([os.path.join(args.lef_dir, lef) for lef in CELL_LEFS])
    layout = Layout(args.def_file, masters, macro_names, args.spare_prefix)
    power = read_instances(args.instances, layout)
    with open_input(args.report, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{args.report}: {error}")
    workload, mode, corner = power_conditions(report, os.path.join(os.path.dirname(args.instances), "power.tcl"), config)
    reported_mw = report.get("figures", {}).get("power_mw")
    if reported_mw is None:
        raise Failure(f"{args.report} has no power_mw")

    cells = Counter()
    milliwatts = Counter()
    for instance, group in layout.group.items():
        cells[group] += 1
        milliwatts[group] += 1000.0 * power[instance]
    for group in ("tap", "filler"):
        if milliwatts[group] > POWER_TOLERANCE_MW:
            raise Failure(f"{group} cells draw {milliwatts[group]:.3f} mW")
    fixed_mw = sum(macro_mw[layout.components[m]] for m in layout.macros)
    total_mw = sum(milliwatts.values()) + fixed_mw
    if abs(total_mw - reported_mw) > POWER_TOLERANCE_MW:
        raise Failure(f"instances and fixed SRAM powers add up to {total_mw:.3f} mW, the sign-off report gives {reported_mw:.3f} mW")

    rows = []
    for group, label in GROUPS:
        if group == "macro":
            rows.append([f"{label}, Liberty", number(cells[group]), f"{milliwatts[group]:.1f}"])
            rows.append([f"{label}, specification powers (fixed)", number(len(layout.macros)), f"{fixed_mw:.1f}"])
        else:
            rows.append([label, number(cells[group]), f"{milliwatts[group]:.1f}"])
    rows.append(["total", "", f"{total_mw:.1f}"])
    lines = [
        f"Power by group, workload {workload}, mode {mode}, corner {corner}",
        f"from {args.instances} and {args.report}, groups from {args.def_file}",
        "",
    ]
    lines += table(["group", "cells", "mW"], rows)
    lines += [
        "",
        f"placed cells {number(len(layout.placed()))} (without spares, taps, fillers and SRAM macros)",
        f"sign-off power_mw {reported_mw:.3f}, sum of the groups {total_mw:.3f}",
    ]
    write(args.out, lines)
    print("\n".join(lines))
    return 0


# CELL REPORT

HOLD_LOADS = ("scan input (SI)", "another hold buffer", "D pin", "scan enable (SE)", "SRAM pin", "clock gate",
              "logic", "other")


def hold_load(layout, instance, pin):
    group = layout.group.get(instance)
    if group == "flop" and pin == "SI":
        return HOLD_LOADS[0]
    if group == "hold":
        return HOLD_LOADS[1]
    if group == "flop" and pin == "D":
        return HOLD_LOADS[2]
    if group == "flop" and pin == "SE":
        return HOLD_LOADS[3]
    if group == "macro":
        return HOLD_LOADS[4]
    if group == "clock_gate":
        return HOLD_LOADS[5]
    if group in ("combinational", "single_inverter"):
        return HOLD_LOADS[6]
    return HOLD_LOADS[7]


def cell_report(args):
    config = read_config(args.config)
    macro_names = {m["name"] for m in config.get("macro", [])}
    if not macro_names:
        raise Failure(f"{args.config} names no SRAM macros")
    masters = read_lefs([os.path.join(args.lef_dir, lef) for lef in CELL_LEFS])
    layout = Layout(args.def_file, masters, macro_names, args.spare_prefix)
    placed = layout.placed()

    def area(names):
        return sum(masters[layout.components[n]]["area"] for n in names)

    members = defaultdict(list)
    for instance, group in layout.group.items():
        members[group].append(instance)
    rows = [[label, number(len(members[group])), f"{area(members[group]):,.2f}" if group != "macro" else ""]
            for group, label in GROUPS]
    rows.append(["placed cells", number(len(placed)), f"{area(placed):,.2f}"])
    rows.append(["taps", number(len(members["tap"])), f"{area(members['tap']):,.2f}"])
    rows.append(["fillers", number(len(members["filler"])), f"{area(members['filler']):,.2f}"])

    inverters = [i for i in placed if layout.kind(i) == "inverter" and layout.group[i] != "clock_tree"]
    on_flop = []
    for instance in inverters:
        driver = layout.driver(instance, "A")
        if driver and layout.group[driver[0]] == "flop" and driver[1] == "QN":
            on_flop.append(instance)
    inverter_types = Counter(layout.components[i] for i in on_flop)
    inverter_rows = [["all", number(len(on_flop))],
                     ["INVx1", number(sum(n for t, n in inverter_types.items() if SINGLE_INVERTER.match(t)))]]
    inverter_rows += [[t, number(n)] for t, n in sorted(inverter_types.items(), key=lambda x: (-x[1], x[0]))]

    # A buffer that drives several kinds of load is counted once, under the first kind in HOLD_LOADS.
    hold_buffers = Counter()
    hold_pins = Counter()
    for buffer in members["hold"]:
        kinds = {hold_load(layout, i, p) for i, p in layout.loads(buffer)}
        hold_buffers[min(kinds, key=HOLD_LOADS.index) if kinds else HOLD_LOADS[-1]] += 1
        hold_pins.update(hold_load(layout, i, p) for i, p in layout.loads(buffer))
    hold_rows = [[load, number(hold_buffers[load]), number(hold_pins[load])] for load in HOLD_LOADS]

    other_buffers = [i for i in members["combinational"] if layout.kind(i) == "buffer"]
    buffer_types = Counter(layout.components[i] for i in other_buffers)
    buffer_rows = [["all", number(len(other_buffers)), f"{area(other_buffers):,.2f}"]]
    buffer_rows += [[t, number(n), f"{n * masters[t]['area']:,.2f}"]
                    for t, n in sorted(buffer_types.items(), key=lambda x: (-x[1], x[0]))]

    type_count = Counter(layout.components[i] for i in placed)
    type_rows = [[t, number(n), f"{n * masters[t]['area']:,.2f}"]
                 for t, n in sorted(type_count.items(), key=lambda x: (-x[1], x[0]))]

    flavor_count = Counter()
    flavor_area = Counter()
    for instance in placed:
        master = layout.components[instance]
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        name = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[flavor.group(1)] if flavor else "other"
        flavor_count[name] += 1
        flavor_area[name] += masters[master]["area"]
    placed_area = area(placed)
    flavor_rows = [[name, number(flavor_count[name]), f"{100 * flavor_count[name] / len(placed):.2f}",
                    f"{flavor_area[name]:,.2f}", f"{100 * flavor_area[name] / placed_area:.2f}"]
                   for name in ("LVT", "RVT", "SLVT", "other") if flavor_count[name]]

    lines = [f"Cells of {args.def_file}", "", "GROUPS"]
    lines += table(["group", "cells", "area um2"], rows)
    lines += ["", "THRESHOLD VOLTAGE OF THE PLACED CELLS"]
    lines += table(["flavour", "cells", "% of cells", "area um2", "% of area"], flavor_rows)
    lines += ["", "INVERTERS ON A FLOP QN"]
    lines += table(["type", "cells"], inverter_rows)
    lines += ["", "HOLD BUFFERS BY LOAD"]
    lines += table(["load", "buffers", "load pins"], hold_rows)
    lines += ["", "OTHER BUFFERS"]
    lines += table(["type", "cells", "area um2"], buffer_rows)
    lines += ["", "AND-OR CELLS WITH ONE NET ON TWO INPUTS"]
    lines += table(["type", "cells", "in one group", "across groups", "simpler cell", "area change um2"],
                   shared_input_rows(layout, placed, masters))
    lines += ["", "SPARE CELLS BY TYPE"]
    spare_count = Counter(layout.components[i] for i in members["spare"])
    lines += table(["type", "cells", "area um2"], [[t, number(n), f"{n * masters[t]['area']:,.2f}"]
                                                  for t, n in sorted(spare_count.items())])
    lines += ["", "PLACED CELLS BY TYPE"]
    lines += table(["type", "cells", "area um2"], type_rows)
    verdict = "PASS" if len(placed) <= args.limit else "FAIL"
    summary = (f"cell_count {verdict}: {len(placed)} placed cells, limit {args.limit}; "
               f"{len(members['spare'])} spare cells beside, {area(members['spare']):.2f} um2")
    lines += ["", summary]
    write(args.out, lines)
    print(summary)
    return 0 if verdict == "PASS" else 1


# AND-OR cells whose inputs share a net. Within one group the gate acts as one with a smaller group, which
# the library may or may not hold; the smallest such cell and its area against the one placed are listed.
def shared_input_rows(layout, placed, masters):
    found = defaultdict(lambda: [0, 0, 0])
    for instance in placed:
        match = AND_OR.match(layout.components[instance])
        if not match:
            continue
        kind, digits, drive, vt = match.groups()
        inputs = {pin: net for pin, net in layout.pins_of[instance].items() if not layout.is_output(instance, pin)}
        groups = defaultdict(list)
        for pin, net in inputs.items():
            groups[pin[0]].append(net)
        within = {letter for letter, nets in groups.items() if len(set(nets)) < len(nets)}
        distinct = [len(set(nets)) for letter, nets in sorted(groups.items())]
        across = len(set(inputs.values())) < sum(distinct)
        if not within and not across:
            continue
        key = (layout.components[instance], "".join(str(n) for n in distinct) if within else "")
        found[key][0] += 1
        found[key][1] += bool(within)
        found[key][2] += bool(across)
    rows = []
    for (master, smaller), (cells, within, across) in sorted(found.items(), key=lambda x: (-x[1][0], x[0])):
        kind, digits, drive, vt = AND_OR.match(master).groups()
        simpler, change = "", ""
        if smaller:
            name = kind + "".join(sorted(smaller, reverse=True))
            candidates = [m for m in masters if re.match(rf"^{name}x\w+_ASAP7_75t_{vt}$", m) and "xp" not in m]
            if candidates:
                best = min(candidates, key=lambda m: masters[m]["area"])
                simpler = best
                change = f"{masters[best]['area'] - masters[master]['area']:+.4f}"
            else:
                simpler = f"none ({name})"
        rows.append([master, number(cells), number(within), number(across), simpler, change])
    total = sum(v[0] for v in found.values())
    rows.append(["all", number(total), number(sum(v[1] for v in found.values())),
                 number(sum(v[2] for v in found.values())), "", ""])
    return rows


def write(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", default="build/flow/final.def")
    common.add_argument("--config", default="signoff/pzu.toml")
    common.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    common.add_argument("--out", required=True)
    common.add_argument("--spare-prefix", default="spare_")
    parser = argparse.ArgumentParser(description="Power and cell counts of a routed layout, by group of cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power", parents=[common])
    power.add_argument("--instances", default="build/signoff/pzu/power/instances.tsv")
    power.add_argument("--report", default="build/signoff/pzu/report.json")
    cells = commands.add_parser("cells", parents=[common])
    cells.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        return power_report(args) if args.command == "power" else cell_report(args)
    except Failure as error:
        label = "power_report" if args.command == "power" else "cell_count"
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
