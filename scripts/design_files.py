#!/usr/bin/env python3
"""Print the RTL file list of a design JSON, for make."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN_JSON")
try:
    with open(sys.argv[1]) as handle:
        files = json.load(handle)["files"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"design_files.py: {sys.argv[1]}: {error}")
print(" ".join(files))
