#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
REACH_LIMIT_UM = 20.0


class Failure(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise Failure(f"settings {path} do not exist")
    text = open(path).read()
    prefix = re.search(r"^set\s+spare_prefix\s+(\S+)\s*$", text, flags=re.M)
    tie = re.search(r"^set\s+spare_tie\s+(\S+)\s*$", text, flags=re.M)
    cluster = re.search(r"^set\s+spare_cluster\s+\{([^}]*)\}", text, flags=re.M)
    if not (prefix and tie and cluster):
        raise Failure(f"{path} sets no spare_prefix, spare_tie or spare_cluster")
    words = cluster.group(1).split()
    if len(words) % 2:
        raise Failure(f"{path}: spare_cluster is not a list of kinds and counts")
    kinds = Counter()
    for kind, count in zip(words[0::2], words[1::2]):
        kinds[kind] += int(count)
    kinds[tie.group(1)] += 1
    return prefix.group(1), tie.group(1), kinds


# Cell sizes, and each cell's signal pins with their direction.
def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"LEF {path} does not exist")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and "BLOCK" in words:
                sizes.pop(macro, None)
                pins.pop(macro, None)
                macro = None
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"] and words[1] in ("INPUT", "OUTPUT"):
                pins[macro][pin] = words[1]
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return sizes, pins


# Components with master, place and status, and the nets that reach a spare, each with its (component,
# pin) pairs. A port is the pair ("PIN", name).
def read_def(path, prefix):
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} does not exist")
    components = {}
    nets = {}
    dbu = None
    section = None
    seen_nets = False
    pending = ""
    net = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
        if section is None:
            match = re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped)
            if match:
                section = match.group(1)
                seen_nets |= section == "NETS"
            continue
        if stripped == f"END {section}":
            section = None
            continue
        if section == "COMPONENTS":
            pending += " " + stripped
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if words[0] != "-":
                raise Failure(f"{path}: unreadable component: {' '.join(words)}")
            name, master = words[1].replace("\\", ""), words[2]
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not match:
                components[name] = (master, None, None, "UNPLACED", "")
            else:
                components[name] = (master, int(match.group(2)), int(match.group(3)), match.group(1), match.group(4))
        elif section == "NETS":
            # Connections only; the options and routing after them are skipped.
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = words[1].replace("\\", "")
                pending = words[2] if len(words) > 2 else ""
            elif net is not None:
                pending += " " + stripped
            else:
                continue
            cut = min((pending.find(mark) for mark in "+;" if mark in pending), default=-1)
            if cut < 0:
                continue
            pins = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pending[:cut])]
            if any(comp.startswith(prefix) for comp, _ in pins):
                nets[net] = pins
            net = None
            pending = ""
    if dbu is None or not components:
        raise Failure(f"{path}: no UNITS or COMPONENTS")
    if not seen_nets:
        raise Failure(f"{path}: no NETS, so the spares' connections cannot be read")
    return dbu, components, nets


# Hand-off listing: each spare with its cell and lower-left corner, then each version bit's tie and the
# spare tie of the other value beside it.
def write_listing(path, def_file, prefix, components, dbu):
    lines = [f"# spare cells and version ties of {def_file}; x and y of the lower-left corner in um",
             "# instance cell x_um y_um orient"]
    for name in sorted(n for n in components if n.startswith(prefix) and not n.startswith(prefix + "version_")):
        master, x, y, _, orient = components[name]
        lines.append(f"{name} {master} {x / dbu:.3f} {y / dbu:.3f} {orient}")
    lines.append("# version bit, its tie, value, x_um y_um, spare tie of the other value, x_um y_um")
    for bit in range(8):
        ties = [n for n in components if re.search(rf"g_version\[{bit}\]\.", n) and components[n][0].startswith("TIE")]
        spare = f"{prefix}version_{bit}"
        if len(ties) != 1 or spare not in components:
            raise SystemExit(f"spare_reach FAIL: version bit {bit} has {len(ties)} tie cells and spare {spare} "
                             f"{'is' if spare in components else 'is not'} placed")
        tie = ties[0]
        value = 1 if components[tie][0].startswith("TIEHI") else 0
        lines.append(f"{bit} {tie} {value} {components[tie][1] / dbu:.3f} {components[tie][2] / dbu:.3f} "
                     f"{spare} {components[spare][1] / dbu:.3f} {components[spare][2] / dbu:.3f}")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Distance from every design cell to the nearest spare cluster whose cells are all free.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--limit", type=float, default=REACH_LIMIT_UM)
    parser.add_argument("--out", required=True)
    parser.add_argument("--listing", help="also write every spare and version tie with its kind and place")
    args = parser.parse_args()

    try:
        prefix, tie_kind, kinds = read_settings(args.settings)
        sizes, cell_pins = read_lefs([os.path.join(args.lef_dir, lef) for lef in CELL_LEFS])
        dbu, components, nets = read_def(args.def_file, prefix)
    except Failure as error:
        print(f"spare_reach FAIL: {error}")
        return 1

    failures = []
    def centre(name):
        master, x, y = components[name][:3]
        width, height = sizes[master]
        return x / dbu + width / 2, y / dbu + height / 2

    def kind(name):
        return re.sub(r"_ASAP7_75t_\w+$", "", components[name][0])

    # CLUSTERS
    clusters = defaultdict(list)
    version_spares = []
    for name, (master, x, y, status, _) in components.items():
        if not name.startswith(prefix):
            continue
        if status != "FIXED":
            failures.append(f"spare {name} is {status}, not FIXED")
        match = re.match(re.escape(prefix) + r"c(\d+)_", name)
        if match:
            clusters[int(match.group(1))].append(name)
        elif name.startswith(prefix + "version_"):
            version_spares.append(name)
        else:
            failures.append(f"spare {name} belongs to no cluster")

    # SPARES IN USE
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}

    # A spare is free while no output reaches another cell or a port and every input stays on its tie
    # net. A cluster's tie may reach any cell named for its cluster.
    def connections(name, tie_net, cluster=None):
        master = components[name][0]
        if master not in cell_pins:
            return [f"cell {master} is in no LEF"]
        found = []
        for pin, direction in sorted(cell_pins[master].items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net and any(comp != name and not (cluster and comp.startswith(cluster)) for comp, _ in nets[net]):
                    found.append(f"output {pin} drives {net}")
            elif net is None:
                found.append(f"input {pin} open")
            elif net != tie_net:
                found.append(f"input {pin} on {net}")
        return found

    in_use = {}
    for members in clusters.values():
        ties = sorted(m for m in members if kind(m) == tie_kind)
        tie_net = None
        if ties and components[ties[0]][0] in cell_pins:
            outputs = [pin for pin, direction in cell_pins[components[ties[0]][0]].items() if direction == "OUTPUT"]
            tie_net = pin_net.get((ties[0], outputs[0])) if outputs else None
        for member in members:
            cluster = re.match(re.escape(prefix) + r"c\d+_", member).group(0) if member in ties else None
            found = connections(member, tie_net, cluster)
            if found:
                in_use[member] = found
    for name in version_spares:
        found = connections(name, None)
        if found:
            in_use[name] = found

    # COMPLETE CLUSTERS
    # A cluster that lacks cells fails, but one whose cells an ECO has taken is only left out of the reach.
    complete = {}
    for number, members in sorted(clusters.items()):
        found = Counter(kind(m) for m in members)
        missing = kinds - found
        if missing:
            failures.append(f"cluster {number} lacks {', '.join(f'{k} x{n}' for k, n in sorted(missing.items()))}")
            continue
        if kinds - Counter(kind(m) for m in members if m not in in_use):
            continue
        points = [centre(m) for m in members]
        complete[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not complete:
        print("spare_reach FAIL: no complete spare cluster")
        return 1

    # REACH
    worst = (0.0, None, None)
    design = 0
    for name, (master, x, y, status, _) in components.items():
        if name.startswith(prefix) or master not in sizes or x is None:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        design += 1
        cx, cy = centre(name)
        number, place = min(complete.items(), key=lambda item: math.hypot(item[1][0] - cx, item[1][1] - cy))
        distance = math.hypot(place[0] - cx, place[1] - cy)
        if distance > worst[0]:
            worst = (distance, name, number)
    if design == 0:
        failures.append("no placed design cell")

    lines = [f"Spare clusters of {args.def_file}", ""]
    lines.append(f"clusters {len(clusters)}, complete {len(complete)}, cells a cluster {sum(kinds.values())}")
    lines.append(f"spare ties beside the version ties {len(version_spares)}")
    lines.append(f"spare cells in use {len(in_use)}")
    lines.append(f"design cells {design}")
    lines.append(f"largest distance to a complete cluster {worst[0]:.2f} um ({worst[1]} to cluster {worst[2]}), limit {args.limit:.1f} um")
    lines.append("")
    lines.append("cluster  x um     y um")
    for number, (x, y) in sorted(complete.items()):
        lines.append(f"{number:7d}  {x:7.2f}  {y:6.2f}")
    if in_use:
        lines += ["", "spare cells in use"]
        for name in sorted(in_use):
            lines.append(f"{name} {components[name][0]}: {', '.join(in_use[name])}")
    if worst[0] > args.limit:
        failures.append(f"{worst[1]} lies {worst[0]:.2f} um from the nearest complete cluster")
    if args.listing:
        write_listing(args.listing, args.def_file, prefix, components, dbu)
    verdict = "FAIL" if failures else "PASS"
    summary = f"spare_reach {verdict}: largest distance {worst[0]:.2f} um, limit {args.limit:.1f} um, {len(complete)} of {len(clusters)} clusters complete"
    lines += [""] + failures + [summary]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures[:5]:
        print(failure)
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
