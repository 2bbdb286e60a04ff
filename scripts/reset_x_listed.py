#!/usr/bin/env python3
# Listed miss of the netlist reset run

import argparse
import re
import sys
from pathlib import Path

ROW = "reset_x_netlist_scan_out"

# Error lines of the reset bench
# Only a data output line whose unknown bits are all in scan_out is the
# listed miss; a control output, an AHB read word or a stream data bit that
# is unknown fails as before.
DATA_LINE = re.compile(r"output unknown at +[\d.]+ ns: out_bit0 (\S+) out_bit1 (\S+) out_llr0 (\S+) out_llr1 (\S+) scan_out (\S+)$")
KNOWN = re.compile(r"^[01]+$")
VERDICT = re.compile(r"^reset_x (PASS|FAIL): (\d+) (?:of (\d+) )?checks")

parser = argparse.ArgumentParser()
parser.add_argument("log", type=Path)
parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
args = parser.parse_args()


def fail(text):
    print(f"reset run on the netlist: FAIL, {text}")
    sys.exit(1)


# Read the run
if not args.log.is_file():
    fail(f"{args.log} is missing")
if not args.pending.is_file():
    fail(f"{args.pending} is missing")
if not any(line.split()[:1] == [ROW] for line in args.pending.read_text().splitlines()):
    fail(f"the run failed and {ROW} is not listed in {args.pending}")

errors = 0
scan_only = 0
verdicts = []
for line in args.log.read_text().splitlines():
    match = VERDICT.match(line.strip())
    if match:
        verdicts.append(match)
        continue
    if "ERROR" not in line and "unknown" not in line:
        continue
    if "Scope:" in line and "unknown" not in line:
        continue
    if "unknown" not in line:
        fail(f"an error that is not an unknown output: {line.strip()}")
    errors += 1
    data = DATA_LINE.search(line.strip())
    if not data:
        fail(f"not the listed miss: {line.strip()}")
    if not all(KNOWN.match(field) for field in data.groups()[:4]):
        fail(f"a stream data output is unknown: {line.strip()}")
    scan_only += 1

# Judge the verdict
if len(verdicts) != 1:
    fail(f"{len(verdicts)} verdict lines in {args.log}")
verdict = verdicts[0]
if verdict.group(1) != "FAIL" or errors == 0:
    fail("the log holds no failed check, so it is not the listed miss")
if int(verdict.group(2)) != scan_only:
    fail(f"the verdict counts {verdict.group(2)} failed checks and the log {scan_only} scan_out lines")
print(f"reset run on the netlist: {scan_only} of {verdict.group(3)} checks see only scan_out unknown, "
      f"listed as {ROW} in {args.pending}")
