#!/usr/bin/env python3
"""Design source list"""

import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".").resolve()
design = root / "design.json"

# Take the list from design.json once it exists
if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    package = root / "rtl" / "mdp_pkg.sv"
    others = sorted(path for path in (root / "rtl").glob("*.sv") if path != package)
    files = ([package] if package.exists() else []) + others

missing = [str(path) for path in files if not path.exists()]
if missing or not files:
    sys.exit("no design sources" if not files else "missing sources: " + " ".join(missing))
print(" ".join(str(path) for path in files))
