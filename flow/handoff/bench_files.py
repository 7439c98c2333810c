#!/usr/bin/env python3
"""The bench's own files and include folders from a design description, as
a simulator file list, for a run of the bench on netlists.

usage: bench_files.py DESIGN.json
"""

import json
import sys

if len(sys.argv) != 2:
    print("usage: bench_files.py DESIGN.json", file=sys.stderr)
    sys.exit(2)
bench = json.load(open(sys.argv[1]))["bench"]
if not bench.get("files"):
    print(f"{sys.argv[1]} names no bench files", file=sys.stderr)
    sys.exit(1)
print("+incdir+.")
for folder in bench.get("inc", []):
    print(f"+incdir+{folder}")
for path in bench["files"]:
    print(path)
