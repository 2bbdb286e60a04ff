#!/usr/bin/env python3
# Frozen inputs of releases 1.0 to 1.5

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

LIST = Path(__file__).with_name("frozen_inputs.sha256")

# Inputs of each frozen layout
# Release 1.0's final DEF follows from its RTL, bench description,
# constraints, stage scripts and tool settings, and release 1.1's ECO DEF
# from those and its RTL patch and ECO scripts. The bench patches change
# only tb/, which no layout stage reads, so the lock holds them instead.
RELEASE_10 = [
    "design.json",
    "constraints/tellurite_det.sdc",
    "constraints/tellurite_det_shift.sdc",
    "flow/gds.py",
    "tools/synth.tcl",
    "tools/pnr_setup.tcl",
] + [f"flow/{stage}.tcl" for stage in (
    "config", "open", "open_corners", "floorplan", "macros", "pins", "pin_order", "pdn", "scan",
    "gplace", "stitch", "dplace", "cts", "restitch", "groute", "droute", "recover", "fill", "final")]
RELEASE_11 = [
    "eco/01-llr-scale-and-sram-idle.patch",
    "flow/eco11.tcl",
    "flow/eco11_netlist.py",
    "tools/eco11_compare.sh",
    "tools/eco11_update.tcl",
]

# Release 1.2's layout follows from release 1.1's patch, its own constraints
# and the stage scripts of flow/1250, of which most are links to release
# 1.0's. A link is held to the path that it names.
RELEASE_12 = ["constraints/tellurite_det_1250.sdc"] + [f"flow/1250/{stage}.tcl" for stage in (
    "config", "open", "open_corners", "floorplan", "macros", "pins", "pin_order", "pdn", "scan",
    "gplace", "stitch", "dplace", "cts", "restitch", "groute", "droute", "recover", "fill", "final")]


# Release 1.3's layout follows from its macro clock gate patch and the stage
# scripts of flow/1250lp, of which most are links to release 1.2's.
RELEASE_13 = ["eco/1250lp/04-macro-clock-gates.patch"] + [f"flow/1250lp/{stage}.tcl" for stage in (
    "config", "open", "open_corners", "floorplan", "macros", "pins", "pin_order", "pdn", "scan",
    "gplace", "stitch", "dplace", "cts", "restitch", "groute", "droute", "recover", "fill", "final")]

# Release 1.4's layout follows from release 1.3's clock tree database and
# the spare and routing stages of flow/spare14, and release 1.5's from
# release 1.4's final database and the fix and final stages of
# flow/metal15.
RELEASE_14 = [f"flow/spare14/{stage}.tcl" for stage in (
    "config", "open", "open_corners", "spares", "groute", "droute", "recover", "fill", "final")]
RELEASE_15 = [f"flow/metal15/{stage}.tcl" for stage in ("config", "open", "open_corners", "fix", "final")]


def rtl_files(root):
    return sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))


def digest(data):
    return hashlib.sha256(data).hexdigest()


# Content of a file, or the target of a link
def content(path):
    if path.is_symlink():
        return os.readlink(path).encode()
    return path.read_bytes()


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="checkout to check")
parser.add_argument("--write", metavar="COMMIT", help="write the list from this commit's files")
args = parser.parse_args()
root = Path(args.root)

# Write the list from a release commit
if args.write:
    names = ([("1.0", name) for name in rtl_files(root) + RELEASE_10] + [("1.1", name) for name in RELEASE_11]
             + [("1.2", name) for name in RELEASE_12] + [("1.3", name) for name in RELEASE_13]
             + [("1.4", name) for name in RELEASE_14] + [("1.5", name) for name in RELEASE_15])
    lines = ["# Written by scripts/frozen_inputs.py --write " + args.write + "; do not edit."]
    for release, name in names:
        data = subprocess.run(["git", "-C", str(root), "show", f"{args.write}:{name}"],
                              check=True, capture_output=True).stdout
        lines.append(f"{digest(data)}  {release}  {name}")
    LIST.write_text("\n".join(lines) + "\n")
    print(f"frozen inputs: {len(names)} files of {args.write} written to {LIST}")
    sys.exit(0)

# Compare every listed file
if not LIST.exists():
    sys.exit(f"frozen inputs: FAIL, {LIST} is missing")
checked = 0
changed = []
for number, line in enumerate(LIST.read_text().splitlines(), 1):
    if line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 3 or len(fields[0]) != 64:
        sys.exit(f"frozen inputs: FAIL, line {number} of {LIST.name} is not 'sha256  release  path'")
    expected, release, name = fields
    path = root / name
    checked += 1
    if not path.is_file() and not path.is_symlink():
        changed.append(f"release {release} input {name} is missing")
    elif digest(content(path)) != expected:
        changed.append(f"release {release} input {name} differs from the release")
listed = {line.split()[2] for line in LIST.read_text().splitlines() if not line.startswith("#")}
for name in rtl_files(root):
    if name not in listed:
        changed.append(f"release 1.0 input {name} is new")
for message in changed:
    print(f"frozen inputs: {message}")
if changed or checked == 0:
    print(f"frozen inputs: FAIL, {len(changed)} differences over {checked} listed inputs")
    sys.exit(1)
print(f"frozen inputs: PASS, {checked} inputs of releases 1.0 to 1.5 as released")
