#!/usr/bin/env python3
"""Deliberate test bug: gives the clock root of a DEF the weakest buffer, so every clock pin arrives late."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(- clock_root )BUFx24_ASAP7_75t_L( )", r"\1BUFx2_ASAP7_75t_L\2", text, count=1)
if count != 1:
    sys.exit(f"no clock root found in {path}")
open(path, "w").write(text)
