#!/usr/bin/env python3
# Workload power by part

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", type=Path, help="sign-off output folder with report.json and power/instances.tsv")
parser.add_argument("--limits", type=Path, required=True, help="limits file with the macro powers")
parser.add_argument("--title", default="", help="name of the layout for the table's heading")
args = parser.parse_args()


def fail(text):
    sys.exit(f"power breakdown: FAIL, {text}")


# Read the sign-off figures
report_path = args.report / "report.json"
table_path = args.report / "power" / "instances.tsv"
for path in (report_path, table_path, args.limits):
    if not path.is_file():
        fail(f"{path} is missing")
figures = json.loads(report_path.read_text()).get("figures", {})
needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "leakage_power_mw", "workload_ns")
missing = [name for name in needed if name not in figures]
if missing:
    fail(f"{report_path} has no figure {', '.join(missing)}")
macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
if not macro_mw:
    fail(f"{args.limits} gives no macro powers")

# Sum the instances
# Macros are split from the standard cells of their unit. Cells that the
# flow added outside the units are grouped by the name that the flow gave
# them.
FLOW_GROUPS = (
    (r"^(clkbuf|clkload|macro_clock)", "clock tree buffers"),
    (r"^(rebuffer|split|wire|max_|place)", "repair buffers"),
    (r"^hold", "hold buffers"),
    (r"^(input|output)\d", "port buffers"),
    (r"^(FILLER|TAP|PHY)", "fill and taps"),
)
macros = defaultdict(lambda: [0, 0.0, 0.0])
units = defaultdict(lambda: [0, 0.0])
cells_leakage = 0.0
rows = 0
with table_path.open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path} has an unknown header {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"line {number} of {table_path} has {len(fields)} fields")
        instance, cell = fields[:2]
        try:
            internal, switching, leakage, total = (float(field) * 1000 for field in fields[2:])
        except ValueError:
            fail(f"line {number} of {table_path} is not numeric")
        rows += 1
        if cell in macro_mw:
            macros[cell][0] += 1
            macros[cell][1] += internal + switching
            macros[cell][2] += leakage
            continue
        cells_leakage += leakage
        if instance.startswith("u_"):
            group = instance.split(".")[0]
        else:
            group = next((name for pattern, name in FLOW_GROUPS if re.match(pattern, instance)), "cells that synthesis took out of their unit")
        units[group][0] += 1
        units[group][1] += total
if not macros:
    fail(f"{table_path} lists no macro of {', '.join(macro_mw)}")

# Split the macro power
fixed = sum(count * macro_mw[cell] for cell, (count, _, _) in macros.items())
model_dynamic = sum(dynamic for _, dynamic, _ in macros.values())
model_leakage = sum(leakage for _, _, leakage in macros.values())
cells_total = figures["power_mw"] - figures["macro_power_mw"]
check_macro = fixed + model_dynamic + model_leakage
if abs(check_macro - figures["macro_power_mw"]) > 0.01:
    fail(f"macro parts add to {check_macro:.3f} mW, the sign-off gives {figures['macro_power_mw']:.3f} mW")
if abs(sum(total for _, total in units.values()) - cells_total) > 0.05:
    fail(f"standard cells add to {sum(total for _, total in units.values()):.3f} mW, "
         f"the sign-off gives {cells_total:.3f} mW")

# Print the tables
print(f"Workload power at TT{' of ' + args.title if args.title else ''}, from {args.report}")
print(f"workload {figures['workload_ns']:.1f} ns, {rows} instances")
print()
print(f"{'part':<44} {'mW':>8}")
print(f"{'macros, fixed per bank (limits)':<44} {fixed:8.2f}")
for cell, (count, dynamic, leakage) in sorted(macros.items()):
    print(f"{'  ' + cell + ', ' + str(count) + ' at ' + format(macro_mw[cell], '.2f') + ' mW':<44} {count * macro_mw[cell]:8.2f}")
print(f"{'macros, model clock and access energy':<44} {model_dynamic:8.2f}")
print(f"{'macros, model leakage':<44} {model_leakage:8.2f}")
print(f"{'standard cells, clock tree':<44} {figures['clock_power_mw']:8.2f}")
print(f"{'standard cells, sequential':<44} {figures['sequential_power_mw']:8.2f}")
print(f"{'standard cells, combinational':<44} {figures['combinational_power_mw']:8.2f}")
print(f"{'  of which standard-cell leakage':<44} {cells_leakage:8.2f}")
print(f"{'total (power_mw)':<44} {figures['power_mw']:8.2f}")
print()
print(f"{'standard cells by unit':<30} {'cells':>7} {'mW':>8}")
for group, (count, total) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{group:<30} {count:7d} {total:8.3f}")
print(f"{'all standard cells':<30} {sum(count for count, _ in units.values()):7d} {cells_total:8.3f}")
for cell, (count, dynamic, leakage) in sorted(macros.items()):
    print(f"macro model {cell}: {count} instances, {dynamic / count:.3f} mW dynamic and {leakage / count:.3f} mW leakage each")
