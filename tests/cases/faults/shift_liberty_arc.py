#!/usr/bin/env python3
"""Deliberate test bug: adds a delay to every table of one timing group of one pin in a Liberty view.

Arguments: the Liberty file, the pin, the timing type (for example rising_edge or setup_rising) and
the shift in the file's time unit.
"""

import re
import sys

path, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(path).read().split("\n")

start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)\s*\{{', line)), None)
if start is None:
    sys.exit(f"pin {pin} not found in {path}")

# Delay and constraint tables move; transition tables stay.
depth = 0
in_group = False
table = ""
changed = 0
for i in range(start, len(lines)):
    line = lines[i]
    if re.match(r"\s*timing\(\)\s*\{", line):
        in_group = False
    if re.match(rf"\s*timing_type\s*:\s*{re.escape(timing_type)}\s*;", line):
        in_group = True
    opened = re.match(r"\s*(\w+)\s*\(\w*\)\s*\{", line)
    if opened:
        table = opened.group(1)
    moves = table.startswith("cell_") or table.endswith("_constraint")
    if in_group and moves and ("values(" in line or re.match(r'\s*"[-0-9.,e]+"', line)):
        lines[i] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda m: f"{float(m.group(0)) + shift:g}", line)
        changed += 1
    depth += line.count("{") - line.count("}")
    if depth == 0 and i > start:
        break

if changed == 0:
    sys.exit(f"no {timing_type} table of pin {pin} in {path}")
open(path, "w").write("\n".join(lines))
