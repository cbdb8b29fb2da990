#!/usr/bin/env python3
"""Deliberate test bug: swaps the positions of two neighbouring flops of chain 3 in a chain list."""

import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
rows = [i for i, line in enumerate(lines) if line.split()[:1] == ["3"]]
if len(rows) < 12:
    sys.exit(f"chain 3 too short in {path}")
first, second = rows[10], rows[11]
a, b = lines[first].split(), lines[second].split()
a[2], b[2] = b[2], a[2]
lines[first], lines[second] = " ".join(a), " ".join(b)
open(path, "w").write("\n".join(lines) + "\n")
