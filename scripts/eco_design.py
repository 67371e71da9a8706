#!/usr/bin/env python3
"""Write the design file of the patched RTL copy, with its files under that copy."""

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py DESIGN_JSON COPY_FOLDER")
with open(sys.argv[1]) as source:
    design = json.load(source)
if not design.get("files"):
    sys.exit(f"{sys.argv[1]}: no files")
design["files"] = [f"{sys.argv[2]}/{name}" for name in design["files"]]
json.dump(design, sys.stdout, indent=2)
print()
