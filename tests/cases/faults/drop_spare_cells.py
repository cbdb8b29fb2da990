#!/usr/bin/env python3
"""Deliberate test bug: takes the XOR2 spare out of two neighbouring clusters of a DEF, so that the cells
between them lie farther than 20 um from a complete cluster."""

import re
import sys

DROPPED = ("spare_c12_xor2_0", "spare_c13_xor2_0")

path = sys.argv[1]
lines = open(path).read().split("\n")
start = next((n for n, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), None)
if start is None:
    sys.exit(f"no COMPONENTS section in {path}")
end = lines.index("END COMPONENTS", start)

kept = []
dropping = False
removed = 0
for line in lines[start + 1:end]:
    words = line.split()
    if len(words) > 1 and words[0] == "-":
        dropping = words[1] in DROPPED
        removed += dropping
    if not dropping:
        kept.append(line)
    if dropping and line.rstrip().endswith(";"):
        dropping = False
if removed != len(DROPPED):
    sys.exit(f"found {removed} of the spare cells {', '.join(DROPPED)} in {path}")

lines[start] = f"COMPONENTS {int(lines[start].split()[1]) - removed} ;"
lines[start + 1:end] = kept
open(path, "w").write("\n".join(lines))
