#!/usr/bin/env python3
"""Deliberate test bug: places a second copy of every standard cell of a DEF, so the placed-cell count doubles."""

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")

path = sys.argv[1]
lines = open(path).read().split("\n")
start = next((n for n, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), None)
if start is None:
    sys.exit(f"no COMPONENTS section in {path}")
end = lines.index("END COMPONENTS", start)

copies = []
for line in lines[start + 1:end]:
    words = line.split()
    if len(words) > 2 and words[0] == "-" and not PHYSICAL.match(words[2]):
        copies.append(line.replace(f"- {words[1]} ", f"- copy_{words[1]} ", 1))
if not copies:
    sys.exit(f"no standard cells in {path}")

total = int(lines[start].split()[1]) + len(copies)
lines[start] = f"COMPONENTS {total} ;"
lines[end:end] = copies
open(path, "w").write("\n".join(lines))
