#!/usr/bin/env python3
# Macro clock gate stuck open

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

COUNTS = ("unrequested", "missed", "unknown", "unsettled")


class FaultError(Exception):
    pass


def say(text):
    print(f"macro gate stuck open: {text}", flush=True)


# Find the clock gate in front of a macro
# Buffers and inverters that the clock tree put between the two are passed.
def find_gate(design, macro):
    kind, gate, inversions = design.trace(design.net(macro, "clk"))
    if kind != "cell" or design.kind(gate) != "gate":
        raise FaultError(f"clk of {macro} comes from {scan_shift.describe((kind, gate, inversions))}, "
                         f"not from a clock gate")
    if inversions % 2:
        raise FaultError(f"clk of {macro} is the inverted output of {gate}")
    return gate


# Tie the gate's enable high in a copy of the netlist text
def plant(text, cell, gate):
    header = re.compile(r"\b" + re.escape(cell) + r"\s+(?:\\" + re.escape(gate) + r"\s|"
                        + re.escape(gate) + r"\b)\s*\(")
    found = list(header.finditer(text))
    if len(found) != 1:
        raise FaultError(f"found {len(found)} instances {gate} ({cell}) in the netlist text")
    start = found[0].end()
    end = text.index(";", start)
    body, count = re.subn(r"\.ENA\s*\((?:[^()\\]|\\\S+\s)*\)", ".ENA(1'b1)", text[start:end])
    if count != 1:
        raise FaultError(f"found {count} connections of ENA on {gate}")
    return text[:start] + body + text[end:]


# Read the check's result
# The check must fail, and its sole fault must be pulses without a request on
# the planted macro, with every other count of every macro at zero.
def judge(status, summary_path, macro):
    if status == 0:
        return False, "the macro clock check passed, so it misses a gate that is stuck open"
    if status != 1 or not summary_path.is_file():
        return False, f"the macro clock check could not run to its end (exit {status})"
    summary = json.loads(summary_path.read_text())
    results = {result["instance"]: result for result in summary["macros"]}
    if macro not in results:
        return False, f"the check reports no macro {macro}"
    own = results[macro]
    if own["unrequested"] == 0:
        return False, f"no pulse without a request on {macro}"
    others = sorted(name for name, result in results.items()
                    if any(result[field] for field in COUNTS) and name != macro)
    if others:
        return False, f"faults on other macros too: {', '.join(others)}"
    extra = [field for field in COUNTS if field != "unrequested" and own[field]]
    if extra:
        return False, f"{macro} shows {', '.join(f'{own[field]} {field}' for field in extra)} as well"
    if len(summary["faults"]) != 1 or not summary["faults"][0].endswith(f"pulses without a request on {macro}"):
        return False, f"the check failed for other reasons as well: {'; '.join(summary['faults'])}"
    return True, (f"{own['unrequested']} pulses without a request on {macro} ({own['pulses']} pulses for "
                  f"{own['requests']} requests in {own['cycles']} cycles), every other macro clean")


def main():
    parser = argparse.ArgumentParser(description="Tie the enable of one weight bank's macro clock gate high and "
                                                 "expect the macro clock check to fail.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the SRAM macro models")
    parser.add_argument("--cells", type=Path, default=Path(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--bench", type=Path, help="bench, by default tellurite_det_tb.sv beside the models")
    parser.add_argument("--macro", help="macro instance to plant the fault on, by default the first weight bank")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/macro_gate_stuck_open")
    parser.add_argument("--sim", required=True, help="simulator command, passed on to the check")
    parser.add_argument("--timeout", type=float, default=900, help="seconds the simulation may take")
    arguments = parser.parse_args()

    netlist_path = arguments.netlist.resolve()
    models = arguments.models.resolve()
    work = arguments.work.resolve()
    try:
        if not netlist_path.is_file():
            raise FaultError(f"{netlist_path} is missing")
        if not models.is_dir():
            raise FaultError(f"{models} is missing")
        work.mkdir(parents=True, exist_ok=True)

        # Trace the weight bank's clock to its gate
        say(f"reading {netlist_path}")
        text = netlist_path.read_text()
        netlist = scan_shift.Netlist(netlist_path)
        cell_files = scan_shift.kit_flavors(str(arguments.cells), [], work)
        macro_files = [str(models / f"{name}.sv") for name in scan_shift.MACRO_MASTERS]
        directions = scan_shift.model_directions(cell_files + macro_files)
        design = scan_shift.Design(netlist, directions)
        macros = [instance for instance, _ in scan_shift.find_macros(netlist, directions)]
        weight_banks = [instance for instance in macros if instance.startswith("u_weights.")]
        macro = arguments.macro or (weight_banks[0] if weight_banks else None)
        if macro not in weight_banks:
            raise FaultError(f"{macro} is not one of the weight banks {', '.join(weight_banks) or '(none)'}")
        gate = find_gate(design, macro)
        enable = netlist.pins[gate].get("ENA")
        say(f"clk of {macro} comes from {gate} ({netlist.cells[gate]}) with ENA on {' '.join(enable or [])}")

        # Plant the fault in a copy
        copy = work / netlist_path.name
        copy.write_text(plant(text, netlist.cells[gate], gate))
        planted = scan_shift.Netlist(copy)
        if planted.pins[gate].get("ENA") != ["const:1'b1"] or len(planted.cells) != len(netlist.cells) \
                or scan_shift.Design(planted, directions).trace(planted.pins[macro]["clk"][0])[1] != gate:
            raise FaultError(f"the copy {copy} does not hold the fault as planted")
        say(f"ENA of {gate} tied to 1'b1 in {copy}")
    except (FaultError, scan_shift.RunError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted")
        return 2

    # Run the macro clock check on the copy
    check_work = work / "check"
    command = [sys.executable, str(ROOT / "scripts/macro_clocks.py"), "--netlist", str(copy),
               "--models", str(models), "--cells", str(arguments.cells), "--work", str(check_work),
               "--sim", arguments.sim, "--timeout", str(arguments.timeout)]
    if arguments.bench:
        command += ["--bench", str(arguments.bench.resolve())]
    say(f"running the macro clock check into {check_work}")
    with open(work / "macro_clocks.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print("  " + line.rstrip(), flush=True)
        status = process.wait()

    # Expect the failure of the planted macro alone
    expected, reason = judge(status, check_work / "macro_clocks.json", macro)
    if expected:
        say(f"the macro clock check failed as expected: {reason}")
        say("PASS")
        return 0
    say(f"FAIL: {reason} (log {work / 'macro_clocks.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
