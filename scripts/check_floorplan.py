#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SIDE_RULES = [
    (r"^(kiw|krw)_", "west", {"M6"}),
    (r"^(kie|kre)_", "east", {"M6"}),
    (r"^(req|lk|wr)_", "north", {"M5", "M7"}),
    (r"^(s_axi|scan)_", "south", {"M5", "M7"}),
    (r"^(core_clk|axi_clk|core_rst_n|axi_rst_n)$", "south", {"M5", "M7"}),
    (r"^(VDD|VSS)$", "supply", {"M8", "M9"}),
]
CORNER_PINS = {"core_clk", "axi_clk", "core_rst_n", "axi_rst_n"}
CORNER_REACH_UM = 20.0
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
AXI_CLK_CHAIN = 1
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_outline(path, name):
    text = open(path).read()
    match = re.search(r"^set\s+outlines\s+\{\n(.*?)^\}", text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL {path} sets no outlines")
    for line in match.group(1).splitlines():
        found = re.match(r"^\s*(\w+)\s+\{([^}]*)\}\s*$", line)
        if found and found.group(1) == name:
            words = found.group(2).split()
            return dict(zip(words[0::2], words[1::2]))
    raise SystemExit(f"FAIL outline {name} is not in {path}")


def settings_strap_plan(path, outline):
    text = open(path).read()
    match = re.search(r"^set\s+strap_plan\s+\{([^}]*)\}", text, flags=re.M)
    if not match:
        return {}
    pitches = {}
    for line in match.group(1).strip().splitlines():
        words = line.split()
        pitches[words[0]] = float(words[2])
    # The chip grid's strap divides the die width (flow/config.tcl appends it to the plan).
    pitches["M9"] = round(float(outline["die_width"]) / int(outline["chip_straps"]), 3)
    return pitches


def read_lefs(paths):
    sizes, directions, blocks = {}, {}, set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions, blocks


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M)
    return [m for m in masters if m not in ("module", "input", "output", "wire", "assign")]


def netlist_port_bits(path, pattern):
    text = open(path).read()
    total = 0
    for msb, lsb, names in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, flags=re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        total += width * sum(1 for name in names.split(",") if re.match(pattern, name.strip()))
    return total


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set(),
              "straps": defaultdict(list)}
    section = None
    record = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            layout["die"] = numbers
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            layout["rows"].append((x, y, x + count * step, words[2]))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section:
            record.append(stripped)
            if stripped.endswith(";"):
                parse_record(layout, section, " ".join(record))
                record = []
    return layout


def parse_record(layout, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            layout["components"][name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
        else:
            layout["components"][name] = (words[2], None, None, None)
    elif section == "PINS":
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        layout["pins"][name] = {
            "layers": {entry[0] for entry in layers},
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
        }
    elif section == "SPECIALNETS":
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            layout["straps"][(name, layer)].append((int(x0), int(y0), int(x1), int(y1), int(width)))
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        layout["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
            layout["routed_layers"].add(layer)


class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, ok, detail=""):
        status = "ok  " if ok else "FAIL"
        print(f"{status} {name:34s} {value}{'  ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/placed.def")
    parser.add_argument("--netlist", default="build/synth/pzu.v")
    parser.add_argument("--chains", default="build/flow/chains.txt")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", "wide"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    for path in (args.def_file, args.netlist, args.chains, args.settings):
        if not os.path.exists(path):
            print(f"FAIL missing input {path}")
            return 1

    report = Report()
    settings = read_settings(args.settings)
    outline = read_outline(args.settings, args.outline)
    settings.update(outline)
    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(args.lef_dir, "fakeram7_*.lef"))
    sizes, directions, blocks = read_lefs(lefs)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    die = layout["die"]
    components = layout["components"]

    # OUTLINE
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    aspect = die_width / die_height
    target_aspect = float(settings["outline_aspect"])
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    report.figure("outline_um", f"{die_width:.3f} x {die_height:.3f}",
                  (round(die_width * dbu), round(die_height * dbu)) == tuple(round(v * dbu) for v in frozen),
                  f"{args.outline} outline {frozen[0]:.3f} x {frozen[1]:.3f}")
    report.figure("outline_aspect", f"{aspect:.4f}", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                  f"{args.outline} outline, target {target_aspect}")

    # UTILIZATION FROM THE SYNTHESIZED NETLIST
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + round(sizes["TAPCELL_ASAP7_75t_L"][1] * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    masters = netlist_masters(args.netlist)
    unknown = sorted({m for m in masters if m not in sizes})
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes and m not in blocks)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in blocks)
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    report.figure("netlist_cells", len(masters), not unknown, f"unknown masters: {unknown[:5]}" if unknown else "")
    report.figure("netlist_cell_area_um2", f"{cell_area:.1f}", True)
    report.figure("macro_area_um2", f"{macro_area:.1f}", True)
    report.figure("core_area_um2", f"{core_area:.1f}", True)
    report.figure("utilization_pct", f"{100 * utilization:.2f}", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"target {100 * target:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")

    # MACROS
    halo = round(float(settings["macro_halo"]) * dbu)
    grid = round(float(settings["macro_grid"]) * dbu)
    macros = {name: c for name, c in components.items() if c[0] in blocks}
    bad_orient = [n for n, c in macros.items() if c[3] not in MACRO_ORIENTS]
    off_grid = [n for n, c in macros.items() if c[1] % grid or c[2] % grid]
    netlist_macros = sum(1 for m in masters if m in blocks)
    report.figure("macros", len(macros), len(macros) == netlist_macros and not bad_orient,
                  f"not R0/MY: {bad_orient}" if bad_orient else "")
    report.figure("macros_on_track_grid", len(macros) - len(off_grid), not off_grid,
                  f"off grid: {off_grid}" if off_grid else "")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = (round(v * dbu) for v in sizes[master])
        boxes[name] = (x, y, x + width, y + height)
    data = sorted((boxes[n][0], n) for n, c in macros.items() if c[0] == "fakeram7_64x256")
    facing = len(data) == 2 and macros[data[0][1]][3] == "FN" and macros[data[1][1]][3] == "N"
    report.figure("line_buffer_pins_face_channel", "yes" if facing else "no", facing)

    # KEEP-OUTS
    rows_inside = 0
    row_height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * dbu)
    for box in boxes.values():
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for x0, y, x1, _ in rows:
            if x0 < keep_out[2] and x1 > keep_out[0] and y < keep_out[3] and y + row_height > keep_out[1]:
                rows_inside += 1
    cells_inside = 0
    for name, (master, x, y, orient) in components.items():
        if master in blocks or x is None or master not in sizes:
            continue
        width, height = (round(v * dbu) for v in sizes[master])
        for box in boxes.values():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                cells_inside += 1
                break
    report.figure("rows_in_macro_halos", rows_inside, rows_inside == 0, f"halo {halo / dbu} um")
    report.figure("cells_in_macro_halos", cells_inside, cells_inside == 0)

    # PINS
    pins = layout["pins"]
    misplaced = []
    for name, pin in pins.items():
        rule = next((r for r in SIDE_RULES if re.match(r[0], name)), None)
        if rule is None:
            misplaced.append(f"{name}: no rule")
            continue
        if not pin["layers"] <= rule[2]:
            misplaced.append(f"{name}: layers {sorted(pin['layers'])}")
        if rule[1] != "supply" and (pin["at"] is None or pin_side(pin["at"], die) != rule[1]):
            misplaced.append(f"{name}: not on the {rule[1]} edge")
        if name in CORNER_PINS and pin["at"] and pin["at"][0] - die[0] > CORNER_REACH_UM * dbu:
            misplaced.append(f"{name}: {pin['at'][0] / dbu:.1f} um from the south-west corner")
    report.figure("pins_by_edge_and_layer", len(pins) - len(misplaced), not misplaced,
                  "; ".join(misplaced[:6]))
    unmatched = []
    for name, pin in pins.items():
        match = re.match(r"^k(i|r)w_(.*)$", name)
        if match:
            partner = pins.get(f"k{match.group(1)}e_{match.group(2)}")
            if partner is None or partner["at"] is None or partner["at"][1] != pin["at"][1]:
                unmatched.append(name)
    chain_pins = sum(1 for n in pins if re.match(r"^k[ir]w_", n))
    netlist_chain_pins = netlist_port_bits(args.netlist, r"^k[ir]w_")
    report.figure("chain_pins_same_height", chain_pins - len(unmatched),
                  chain_pins == netlist_chain_pins and not unmatched,
                  f"unmatched: {unmatched[:6]}" if unmatched else "")
    if len(data) == 2:
        channel = (boxes[data[0][1]][2] + boxes[data[1][1]][0]) / 2
        write_x = [pins[n]["at"][0] for n in pins if n.startswith("wr_") and pins[n]["at"]]
        centre = sum(write_x) / len(write_x)
        inside = all(boxes[data[0][1]][0] <= x <= boxes[data[1][1]][2] for x in write_x)
        report.figure("write_pins_over_line_buffer", f"centre {(centre - channel) / dbu:+.2f} um from channel",
                      inside and abs(centre - channel) <= 5 * dbu)

    # SUPPLY STRAPS THAT THE CHIP JOINS
    # Abutted instances continue each other's vertical straps only if every net's straps keep one pitch
    # that divides the die width, from edge to edge of the die.
    width_dbu = die[2] - die[0]
    plan = settings_strap_plan(args.settings, outline)
    for layer in settings["chip_strap_layers"].split(","):
        problems = []
        pitches = set()
        for net in ("VDD", "VSS"):
            stripes = [s for s in layout["straps"].get((net, layer), []) if s[0] == s[2]]
            centres = sorted({s[0] for s in stripes})
            if len(centres) < 2:
                problems.append(f"{net}: {len(centres)} vertical straps")
                continue
            steps = {b - a for a, b in zip(centres, centres[1:])}
            pitch = min(steps)
            pitches.add(pitch)
            if len(steps) != 1:
                problems.append(f"{net}: uneven pitch {sorted(s / dbu for s in steps)}")
            if width_dbu % pitch:
                problems.append(f"{net}: die width {width_dbu / dbu} um is {width_dbu / pitch:.3f} pitches of {pitch / dbu} um")
            elif len(centres) != width_dbu // pitch:
                problems.append(f"{net}: {len(centres)} straps for {width_dbu // pitch} pitches")
            short = [s for s in stripes if min(s[1], s[3]) > die[1] or max(s[1], s[3]) < die[3]]
            if short:
                problems.append(f"{net}: {len(short)} straps stop short of the die edge")
            half = max(s[4] for s in stripes) // 2
            if centres[0] - half < die[0] or centres[-1] + half > die[2]:
                problems.append(f"{net}: straps outside the die")
        if layer in plan and pitches and {round(plan[layer] * dbu)} != pitches:
            problems.append(f"pitch in the settings {plan[layer]} um, in the layout {sorted(p / dbu for p in pitches)}")
        report.figure(f"chip_straps_repeat_{layer}", f"pitch {'/'.join(str(p / dbu) for p in sorted(pitches))} um",
                      not problems, "; ".join(problems[:4]))

    # ROUTING LAYERS
    top_layers = []
    for key in ("signal_layers", "clock_layers"):
        top_layers.append(int(settings[key].split("-")[-1].lstrip("M")))
    routed_high = sorted(layer for layer in layout["routed_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER)
    report.figure("signal_layers", f"{settings['signal_layers']} clock {settings['clock_layers']}",
                  max(top_layers) <= TOP_SIGNAL_LAYER and not routed_high,
                  f"routed above M7: {routed_high}" if routed_high else "")

    # SCAN CHAINS
    chains = defaultdict(list)
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        index, position, inst, clock, gate = line.split()
        chains[int(index)].append((int(position), inst, clock))
    count = int(settings["scan_chain_count"])
    mixed = [i for i, members in chains.items() if len({m[2] for m in members}) != 1]
    report.figure("scan_chains", len(chains), len(chains) == count, f"target {count}")
    report.figure("chains_with_mixed_clocks", len(mixed), not mixed)
    # Chains are numbered by place, so the axi_clk chain is held to the scan pair that the integration notes give.
    axi_chains = sorted(i for i, members in chains.items() if {m[2] for m in members} == {"axi_clk"})
    report.figure("axi_clk_chain", ",".join(str(i) for i in axi_chains) or "none", axi_chains == [AXI_CLK_CHAIN],
                  f"scan pair {AXI_CLK_CHAIN}")

    nets = layout["nets"]
    pin_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            master = components.get(inst, (None,))[0]
            if inst != "PIN" and directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def single_input(inst):
        master = components[inst][0]
        inputs = [p for p, d in directions.get(master, {}).items() if d == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_of(inst):
        net = pin_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]][0]
            follow = "CLK" if master.startswith("ICG") else single_input(source[0])
            if follow is None:
                return None
            net = pin_of.get((source[0], follow))
        return None

    def reaches(net, target, hops=8):
        # Through buffers and inverters that repair may have put on the chain.
        frontier = [net]
        for _ in range(hops):
            following = []
            for current in frontier:
                for owner, pin in nets.get(current, []):
                    if (owner, pin) == target:
                        return True
                    if owner != "PIN" and owner in components and single_input(owner) == pin:
                        outputs = [p for p, d in directions[components[owner][0]].items() if d == "OUTPUT"]
                        following += [pin_of.get((owner, p)) for p in outputs if pin_of.get((owner, p))]
            frontier = following
        return False

    broken, wrong_clock, listed = [], [], set()
    for index, members in sorted(chains.items()):
        members.sort()
        previous = pin_of.get(("PIN", f"scan_in[{index}]"))
        clocks = set()
        for position, inst, clock in members:
            listed.add(inst)
            if inst not in components:
                broken.append(f"{inst} not placed")
                continue
            clocks.add(clock_of(inst))
            if previous is None or not reaches(previous, (inst, "SI")):
                broken.append(f"chain {index} at {position} ({inst})")
                break
            previous = pin_of.get((inst, "QN"))
        else:
            if previous is None or not reaches(previous, ("PIN", f"scan_out[{index}]")):
                broken.append(f"chain {index} does not reach scan_out[{index}]")
        if len(clocks) != 1 or None in clocks:
            wrong_clock.append(f"chain {index}: {sorted(str(c) for c in clocks)}")
    spare_prefix = settings.get("spare_prefix", "spare_")
    spare_flops = {n for n, c in components.items() if c[0].startswith("SDFH") and n.startswith(spare_prefix)}
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")} - spare_flops
    report.figure("scan_flops_on_chains", f"{len(listed & scan_flops)} of {len(scan_flops)}",
                  scan_flops <= listed)
    report.figure("spare_flops_off_chains", f"{len(spare_flops - listed)} of {len(spare_flops)}",
                  not (listed & spare_flops))
    report.figure("chains_stitched_in_layout", len(chains) - len({b.split()[1] for b in broken if b.startswith('chain')}),
                  not broken, "; ".join(broken[:4]))
    report.figure("chain_clocks_traced_in_layout", "one port each" if not wrong_clock else "mixed",
                  not wrong_clock, "; ".join(wrong_clock[:4]))
    lengths = [len(m) for m in chains.values()]
    report.figure("chain_length", f"{min(lengths)} to {max(lengths)}", True)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
