#!/usr/bin/env python3
# Port slacks of two layouts side by side

import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = {}
    lines = path.read_text().splitlines()
    rules = [number for number, line in enumerate(lines) if line.startswith("=====")]
    if len(rules) < 3:
        sys.exit(f"port slack delta: FAIL, {path} has no table")
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) < 6 or fields[1] not in ("input", "output"):
            sys.exit(f"port slack delta: FAIL, unparsed line in {path}: {line}")
        port, direction = fields[0], fields[1]
        verdict = fields[-1]
        setup, hold = fields[-3], fields[-2]
        endpoint = " ".join(fields[2:-3])
        try:
            rows[(port, endpoint)] = (float(setup), float(hold), verdict)
        except ValueError:
            sys.exit(f"port slack delta: FAIL, unparsed slack in {path}: {line}")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("before", type=Path, help="port slack table of the earlier layout")
parser.add_argument("after", type=Path, help="port slack table of the later layout")
parser.add_argument("--names", nargs=2, default=["before", "after"])
args = parser.parse_args()
before = read_table(args.before)
after = read_table(args.after)
print(f"port slack delta: {len(before)} endpoints in {args.before}, {len(after)} in {args.after}")
if set(before) != set(after):
    for key in sorted(set(before) ^ set(after)):
        print(f"port slack delta: {key[0]} {key[1]} is in one table only")
    sys.exit("port slack delta: FAIL, the endpoints differ")

# Print the table
old, new = args.names
header = ["Port", "Endpoint", f"Setup {old}", f"Setup {new}", "Change", f"Hold {old}", f"Hold {new}", "Change"]
rows = []
for key in sorted(before):
    setup_before, hold_before, _ = before[key]
    setup_after, hold_after, _ = after[key]
    rows.append([key[0], key[1], f"{setup_before:.1f}", f"{setup_after:.1f}", f"{setup_after - setup_before:+.1f}",
                 f"{hold_before:.1f}", f"{hold_after:.1f}", f"{hold_after - hold_before:+.1f}"])
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
print(rule)
for row in rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
print(rule)

# Summary
setup_changes = [after[key][0] - before[key][0] for key in before]
hold_changes = [after[key][1] - before[key][1] for key in before]
failing = [key for key in after if after[key][2] != "ok"]
print(f"port slack delta: setup changes {min(setup_changes):+.1f} to {max(setup_changes):+.1f} ps, "
      f"hold changes {min(hold_changes):+.1f} to {max(hold_changes):+.1f} ps, "
      f"worst setup {min(row[0] for row in after.values()):.1f} ps, worst hold {min(row[1] for row in after.values()):.1f} ps")
if failing:
    sys.exit(f"port slack delta: FAIL, {len(failing)} endpoints of {args.after} miss")
print("port slack delta: PASS")
