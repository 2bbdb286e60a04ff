#!/usr/bin/env python3
# Bench runs on a netlist

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import RunError, kit_flavors  # noqa: E402

MACRO_MASTERS = ("fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32")


def say(text):
    print(f"gate bench: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--models", type=Path, required=True, help="folder of the SRAM and clock-gate models")
parser.add_argument("--bench", type=Path, required=True)
parser.add_argument("--cells", type=Path, required=True, help="folder of the kit's cell models")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--sim", required=True, help="simulator command, to which a file list is appended")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--verdict", default="BENCH", help="first word of the bench's verdict line, which is followed by PASS or FAIL")
parser.add_argument("runs", nargs="+", help="plusargs of each run, such as '+test=copy +period_ns=0.9'")
args = parser.parse_args()

try:
    for path in (args.netlist, args.bench):
        if not path.is_file():
            raise RunError(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    # Collect the models
    # The netlist holds the kit's cells in every threshold flavor and the
    # SRAM macros, whose models are the project's own.
    text = args.netlist.read_text()
    flavors = sorted({flavor for flavor in ("R", "L", "SL") if f"_ASAP7_75t_{flavor} " in text})
    cell_files = kit_flavors(str(args.cells), flavors, args.work.resolve())
    macro_files = [args.models.resolve() / f"{name}.sv" for name in MACRO_MASTERS]
    for path in macro_files:
        if not path.is_file():
            raise RunError(f"{path} is missing")
    file_list = args.work / "files.f"
    file_list.write_text("\n".join([*cell_files, *map(str, macro_files), str(args.netlist.resolve()),
                                    str(args.bench.resolve())]) + "\n")
    say(f"{args.netlist} with flavors {' '.join(flavors)}, {len(cell_files)} cell files, bench {args.bench}")

    # Run each test
    # The bench reads its cases from tests/cases, so it runs from the
    # project root.
    failed = 0
    for number, plusargs in enumerate(args.runs):
        log_path = args.work / f"run{number}.log"
        line = shlex.split(args.sim) + [str(file_list.resolve())] + shlex.split(plusargs)
        say(f"running {plusargs}, log in {log_path}")
        try:
            result = subprocess.run(line, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{plusargs} ran past {args.timeout} s")
        log_path.write_text(result.stdout)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(f"{args.verdict} ")]
        if len(verdicts) == 1 and verdicts[0].split()[1].rstrip(":") == "PASS" and result.returncode == 0:
            say(f"PASS {plusargs}")
        else:
            failed += 1
            reason = [line for line in result.stdout.splitlines() if "ns]" in line][-1:] or ["no verdict line"]
            say(f"FAIL {plusargs}: exit {result.returncode}, {verdicts or 'no verdict'}, {reason[0].strip()}")
except RunError as error:
    say(f"FAIL {error}")
    sys.exit(1)

say(f"{len(args.runs) - failed} of {len(args.runs)} runs passed")
sys.exit(1 if failed else 0)
