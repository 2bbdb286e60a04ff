#!/usr/bin/env python3
# Design description of a patched copy

import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: scripts/patched_design.py DESIGN_JSON COPY_FOLDER")
path = Path(sys.argv[1])
copy = sys.argv[2].rstrip("/")
design = json.loads(path.read_text())

# Point the sources, bench and model into the copy
# The sign-off reads every path from the project's root, so the copy's own
# files are named by their place under build/.
def moved(name):
    return f"{copy}/{name}"

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"patched copy: {len(design['files'])} sources and the bench read from {copy}")
