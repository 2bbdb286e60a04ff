#!/usr/bin/env python3
# Clocked and changing flip-flops on the workload

import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("activity", type=Path, help="activity.tcl of a sign-off power run")
parser.add_argument("--rows", type=int, default=25)
args = parser.parse_args()

# Read the pin activity
# Each activity line gives a pin's toggles per second and its share of time
# high. The file ends with the code that applies them, which is skipped.
if not args.activity.is_file():
    sys.exit(f"clock activity: FAIL, {args.activity} is missing")
LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
rates = {}
for number, line in enumerate(args.activity.read_text().splitlines(), 1):
    if not line.startswith('set "::so::activity('):
        continue
    match = LINE.match(line)
    if not match:
        sys.exit(f"clock activity: FAIL, line {number} of {args.activity} is not a pin activity")
    rates[match.group(1).replace("\\", "")] = float(match.group(2))
if "clk" not in rates:
    sys.exit(f"clock activity: FAIL, {args.activity} has no activity of clk")
clock_toggles = rates["clk"]

# Group the flip-flops by register
# A clock pin toggles twice in a cycle in which it is clocked, and the output
# once in a cycle in which the data changes.
groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
for pin, toggles in rates.items():
    if not pin.endswith(".CLK") or ".icg." in pin:
        continue
    instance = pin[:-len(".CLK")]
    if instance + ".QN" not in rates:
        continue
    name = re.sub(r"\$_\w+_$", "", re.sub(r"\[\d+\]", "[*]", instance))
    group = groups[name]
    group[0] += 1
    group[1] += toggles / clock_toggles
    group[2] += rates[instance + ".QN"] / (clock_toggles / 2)
if not groups:
    sys.exit(f"clock activity: FAIL, no flip-flop found in {args.activity}")

# Print the groups that are clocked most without a change
flops = sum(count for count, _, _ in groups.values())
clocked = sum(share for _, share, _ in groups.values()) / flops
changed = sum(share for _, _, share in groups.values()) / flops
ungated = [name for name, (count, share, _) in groups.items() if share / count > 0.999]
print(f"clock activity: {flops} flip-flops in {len(groups)} registers, clocked in {clocked:.3f} of the cycles "
      f"and changed in {changed:.3f} on average")
print(f"clock activity: {sum(groups[name][0] for name in ungated)} flip-flops in {len(ungated)} registers "
      f"are clocked in every cycle")
print(f"{'bits':>5} {'clocked':>8} {'changed':>8}  register")
rows = sorted(groups.items(), key=lambda item: -(item[1][1] - item[1][2]))
for name, (count, clocked_sum, changed_sum) in rows[:args.rows]:
    print(f"{count:5d} {clocked_sum / count:8.3f} {changed_sum / count:8.3f}  {name}")
