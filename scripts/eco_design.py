#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with every path into the copy."""

import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["inc"] = [f"{source}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{source}/{path}" for path in bench[key]]
json.dump(design, sys.stdout, indent=2)
print()
