#!/usr/bin/env python3
"""Deliberate test bug: turns the first line-buffer SRAM of a DEF upside down (N to S, FN to FS)."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(- \S+ fakeram7_64x256 \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(F?)N( ;)")
text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + "S" + m.group(3), text, count=1)
if count != 1:
    sys.exit(f"no line-buffer SRAM found in {path}")
open(path, "w").write(text)
