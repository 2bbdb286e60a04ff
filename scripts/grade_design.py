#!/usr/bin/env python3
# Design description of the 1.25 GHz grade

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path, help="design description of the patched copy")
parser.add_argument("output", type=Path)
parser.add_argument("--config", default="flow/1250/config.tcl", help="flow settings of the release")
args = parser.parse_args()
source = args.source
output = args.output
design = json.loads(source.read_text())

# Clock the main clock at 800 ps
# The sign-off passes this period to the workload run, which gives the
# activity for power and drop, so it must be the grade's own.
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade design: {source} has {len(clocks)} clk entries, expected one")
clocks[0]["period_ns"] = 0.8
clocks[0]["target_ns"] = 0.8

# Point the flow entries at the grade's settings
# The bench section is the locked one and is left as the copy has it.
design["flow"] = {"config": args.config, "sdc": ["constraints/tellurite_det_1250.sdc"]}

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print(f"grade design: clk at 0.8 ns in {output}, bench section as in {source}")
