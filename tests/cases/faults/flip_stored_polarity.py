#!/usr/bin/env python3
"""Deliberate test bug: flips the stored polarity of the first flop that stores the complement in a chain list."""

import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 6 and fields[5] == "complement":
        fields[5] = "true"
        lines[index] = " ".join(fields)
        break
else:
    sys.exit(f"no flop stores the complement in {path}")
open(path, "w").write("\n".join(lines) + "\n")
