#!/usr/bin/env python3
# Testbench files held to the corrected bench

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LIST = Path(__file__).with_name("bench_inputs.sha256")

# Files of the testbench
# The bench, its models, the bench patches of release 1.1, the test cases
# and the design description, as the sign-off's lock holds them.
PATCHES = ["eco/02-sram-model-checks.patch", "eco/03-llr-scale-bench.patch"]
FOLDERS = ["tb", "tests/cases"]


def digest(data):
    return hashlib.sha256(data).hexdigest()


def bench_files(names):
    return sorted(name for name in names if name == "design.json" or name in PATCHES
                  or any(name.startswith(folder + "/") for folder in FOLDERS))


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="checkout to check")
parser.add_argument("--write", metavar="COMMIT", help="write the list from this commit's files")
args = parser.parse_args()
root = Path(args.root)

# Write the list from the commit of the corrected bench
if args.write:
    tree = subprocess.run(["git", "-C", str(root), "ls-tree", "-r", "--name-only", args.write],
                          check=True, capture_output=True, text=True).stdout.split()
    names = bench_files(tree)
    lines = [f"# Written by scripts/bench_inputs.py --write {args.write}; do not edit."]
    for name in names:
        data = subprocess.run(["git", "-C", str(root), "show", f"{args.write}:{name}"],
                              check=True, capture_output=True).stdout
        lines.append(f"{digest(data)}  {name}")
    LIST.write_text("\n".join(lines) + "\n")
    print(f"bench inputs: {len(names)} files of {args.write} written to {LIST}")
    sys.exit(0)

# Compare every listed file, and look for new ones
if not LIST.exists():
    sys.exit(f"bench inputs: FAIL, {LIST} is missing")
lines = LIST.read_text().splitlines()
header = re.match(r"# Written by \S+ --write (\w+);", lines[0]) if lines else None
if not header:
    sys.exit(f"bench inputs: FAIL, the first line of {LIST.name} does not name its commit")
source = header.group(1)
checked = 0
changed = []
listed = set()
for number, line in enumerate(lines, 1):
    if line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit(f"bench inputs: FAIL, line {number} of {LIST.name} is not 'sha256  path'")
    expected, name = fields
    listed.add(name)
    checked += 1
    path = root / name
    if not path.is_file():
        changed.append(f"{name} is missing")
    elif digest(path.read_bytes()) != expected:
        changed.append(f"{name} differs from commit {source}")
present = [str(path.relative_to(root)) for folder in FOLDERS for path in (root / folder).rglob("*") if path.is_file()]
for name in bench_files(present):
    if name not in listed:
        changed.append(f"{name} is new")
for message in changed:
    print(f"bench inputs: {message}")
if changed or checked == 0:
    print(f"bench inputs: FAIL, {len(changed)} differences over {checked} listed files")
    sys.exit(1)
print(f"bench inputs: PASS, {checked} files as in commit {source}")
