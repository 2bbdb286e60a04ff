#!/usr/bin/env python3
# Ungated chip enable fault

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GATE = "fault_ce_gate"
INVERTER = "fault_ce_inverter"
GATE_OUTPUT = "fault_ce_gate_out"
INVERTED = "fault_ce_inverted"


def say(text):
    print(f"ungated chip enable: {text}", flush=True)


# Share the helpers of the write enable fault
SPEC = importlib.util.spec_from_file_location("ungated_write_enable", ROOT / "tests/faults/ungated_write_enable.py")
write_enable = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(write_enable)
scan_shift = write_enable.scan_shift
FaultError = write_enable.FaultError


# Find the clock gate whose GCLK drives the macro clock
# A macro on the free clock cannot show this fault, because the pulse count
# then flags every macro whether or not ce_in is gated.
def find_clock_gate(design, macro):
    kind, gate, inversions = design.trace(design.net(macro, "clk"))
    if kind != "cell" or design.kind(gate) != "gate":
        raise FaultError(f"clk of {macro} comes from {scan_shift.describe((kind, gate, inversions))}, not from a "
                         f"clock gate, so there is no macro clock to start in shift")
    if inversions % 2:
        raise FaultError(f"clk of {macro} is the inverted output of {gate}")
    return gate


# Find the cell that gates ce_in with scan_en
def find_enable_gate(design, directions, macro):
    netlist = design.netlist
    net = design.net(macro, "ce_in")
    if net is None:
        raise FaultError(f"ce_in of {macro} is not connected to a single net")
    kind, gate, inversions = design.trace(net)
    if kind != "cell":
        raise FaultError(f"ce_in of {macro} comes from {scan_shift.describe((kind, gate, inversions))}, "
                         f"not from a gate with scan_en")
    pins = directions[scan_shift.base_cell(netlist.cells[gate])]
    outputs = [pin for pin in netlist.pins[gate] if pins.get(pin) == "output"]
    enable_pins = []
    registers = []
    for pin, nets in netlist.pins[gate].items():
        if pins.get(pin) != "input" or len(nets) != 1:
            continue
        source = design.trace(nets[0])
        if source[:2] == ("port", "scan_en"):
            enable_pins.append((pin, source[2]))
        elif source[0] == "flop":
            registers.append(source[1])
    if len(outputs) != 1 or len(enable_pins) != 1 or not registers:
        raise FaultError(f"{gate} ({netlist.cells[gate]}), which drives ce_in of {macro}, is not a gate of "
                         f"an enable register with scan_en ({len(enable_pins)} inputs from scan_en, "
                         f"{len(registers)} from registers, {len(outputs)} outputs)")
    return gate, outputs[0], enable_pins[0], registers, inversions


# Write the netlist copy with ce_in and ENA taken past the scan_en gate
# The gate is copied with its scan_en input tied to the functional level. An
# inverter is added only if ce_in or ENA sees the gate output inverted.
def plant(text, netlist, macro, clock_gate, gate, output, enable_pin, polarities, flavor):
    for name in (GATE, INVERTER, GATE_OUTPUT, INVERTED):
        if name in netlist.cells or re.search(rf"\b{name}\b", text):
            raise FaultError(f"the netlist already uses the name {name}")

    # Copy the gate
    pin, enable_inversions = enable_pin
    start, body_start, end = write_enable.instance_span(text, netlist.cells[gate], gate)
    body = write_enable.connect(text[body_start:end], pin, "1'b1" if enable_inversions % 2 else "1'b0")
    added = [f"  wire {GATE_OUTPUT};",
             f"  {netlist.cells[gate]} {GATE} ({write_enable.connect(body, output, GATE_OUTPUT)};"]
    nets = {0: GATE_OUTPUT}
    if 1 in polarities.values():
        added += [f"  wire {INVERTED};",
                  f"  INVx1_ASAP7_75t_{flavor} {INVERTER} (.A({GATE_OUTPUT}), .Y({INVERTED}));"]
        nets[1] = INVERTED

    # Reconnect ce_in and the clock gate enable of this macro alone
    for instance, pin in ((macro, "ce_in"), (clock_gate, "ENA")):
        start, body_start, end = write_enable.instance_span(text, netlist.cells[instance], instance)
        body = write_enable.connect(text[body_start:end], pin, nets[polarities[pin]])
        text = text[:body_start] + body + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + "\n".join(added) + "\n" + text[last:], len(nets)


# Read the scan shift result
# The check must fail on the planted macro alone, with clock pulses and
# accesses in shift there, every chain shifting and no other error.
def judge(status, output, log_path, macro, macros):
    summary = [line for line in output if line.startswith("scan shift: FAIL:") or line == "scan shift: PASS"]
    if status == 0 or summary == ["scan shift: PASS"]:
        return False, "the scan shift check passed, so it misses a chip enable that is not gated in shift"
    if status != 1 or len(summary) != 1:
        errors = [line[len("scan shift: error: "):] for line in output if line.startswith("scan shift: error: ")]
        return False, f"the scan shift check could not run (exit {status}{': ' + errors[0] if errors else ''})"
    if f"scan shift: {scan_shift.CHAINS} chains passed, 0 failed" not in output:
        return False, "chains failed as well, so the failure is not the chip enable alone"

    # Collect the accesses and pulses of the log
    if not log_path.is_file():
        return False, f"the simulation log {log_path} is missing"
    accesses = {}
    pulses = {}
    with open(log_path) as log:
        for line in log:
            match = scan_shift.ACCESS_LINE.search(line)
            if match:
                accesses.setdefault(match.group(1), []).append((int(match.group(3)), match.group(4),
                                                                 match.group(5)))
            match = scan_shift.PULSE_LINE.match(line.rstrip())
            if match:
                pulses[match.group(1)] = int(match.group(2))
    if sorted(pulses) != sorted(macros):
        return False, f"the log reports the clock pulses of {len(pulses)} macros, not of the {len(macros)} macros"

    # Expect pulses and accesses on the planted macro only
    pulsed = sorted(name for name, count in pulses.items() if count and name != macro)
    if pulsed:
        return False, f"clock pulses in shift on other macros too: {', '.join(pulsed)}"
    others = sorted(set(accesses) - {macro})
    if others:
        return False, f"accesses in shift on other macros too: {', '.join(others)}"
    if not pulses[macro]:
        return False, f"no clock pulse in shift on {macro}"
    own = accesses.get(macro, [])
    reads = [cycle for cycle, ce_in, we_in in own if ce_in == "1" and we_in == "0"]
    if not reads:
        return False, f"no access in shift with ce_in high on {macro}"
    if any(we_in != "0" for _, _, we_in in own):
        return False, f"we_in of {macro} is not held low in shift"

    # Match every part of the summary
    parts = summary[0][len("scan shift: FAIL: "):].split("; ")
    expected = [rf"{len(own)} SRAM accesses while scan_en is high on 1 of {len(macros)} macros \(.*\)",
                rf"{pulses[macro]} macro clock pulses while scan_en is high on 1 of {len(macros)} macros",
                rf"{len(own)} error lines in the simulation log \S+",
                r"simulator exit status \d+"]
    extra = [part for part in parts if not any(re.fullmatch(pattern, part) for pattern in expected)]
    if extra:
        return False, f"the check failed for other reasons as well: {'; '.join(extra)}"
    if not all(any(re.fullmatch(pattern, part) for part in parts) for pattern in expected[:3]):
        return False, f"the check summary does not match the log counts: {summary[0]}"
    unknown = len(own) - len(reads)
    return True, (f"{pulses[macro]} clock pulses and {len(own)} accesses in shift on {macro} "
                  f"({len(reads)} reads{f', {unknown} with ce_in unknown' if unknown else ''}, "
                  f"macro clock edges {own[0][0]} to {own[-1][0]}), we_in low throughout, "
                  f"no pulse or access on the other {len(macros) - 1} macros, every chain shifts")


def main():
    parser = argparse.ArgumentParser(description="Take one macro's ce_in and clock gate enable past scan_en and "
                                                 "expect the scan shift check to fail.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, help="chain order, by default scan_chains.txt beside the netlist")
    parser.add_argument("--models", type=Path, required=True, help="folder of the SRAM macro models")
    parser.add_argument("--macro", help="macro instance to plant the fault on, by default the first one")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/ungated_chip_enable")
    parser.add_argument("--sim", help="simulator command, by default the one of tools/tools.mk")
    parser.add_argument("--cells", type=Path, default=Path(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds the simulation may take")
    arguments = parser.parse_args()

    netlist_path = arguments.netlist.resolve()
    chains = (arguments.chains or arguments.netlist.parent / "scan_chains.txt").resolve()
    models = arguments.models.resolve()
    work = arguments.work.resolve()
    try:
        for path in (netlist_path, chains):
            if not path.is_file():
                raise FaultError(f"{path} is missing")
        if not models.is_dir():
            raise FaultError(f"{models} is missing")
        sim = arguments.sim or write_enable.simulator_command()
        work.mkdir(parents=True, exist_ok=True)

        # Read the netlist and find the macros
        say(f"reading {netlist_path}")
        text = netlist_path.read_text()
        netlist = scan_shift.Netlist(netlist_path)
        flavors = sorted({match.group(1) for cell in netlist.cells.values()
                          for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", cell)] if match})
        cell_files = scan_shift.kit_flavors(str(arguments.cells), [], work)
        macro_files = [str(models / f"{name}.sv") for name in scan_shift.MACRO_MASTERS]
        directions = scan_shift.model_directions(cell_files + macro_files)
        design = scan_shift.Design(netlist, directions)
        macros = [instance for instance, _ in scan_shift.find_macros(netlist, directions)]
        macro = arguments.macro or macros[0]
        if macro not in macros:
            raise FaultError(f"{macro} is not one of the macros {', '.join(macros)}")

        # Trace ce_in and the macro clock back to their gates
        gate, output, enable_pin, registers, ce_inversions = find_enable_gate(design, directions, macro)
        say(f"ce_in of {macro} comes from {gate} ({netlist.cells[gate]}), with scan_en on pin {enable_pin[0]} "
            f"and the enable register {', '.join(registers)}")
        clock_gate = find_clock_gate(design, macro)
        enable_source = design.trace(design.net(clock_gate, "ENA"))
        if enable_source[:2] != ("cell", gate):
            raise FaultError(f"ENA of {clock_gate} comes from {scan_shift.describe(enable_source)}, not from "
                             f"{gate}, which gates ce_in")
        say(f"clk of {macro} comes from {clock_gate} ({netlist.cells[clock_gate]}), whose ENA is also "
            f"driven by {gate}")
        polarities = {"ce_in": ce_inversions % 2, "ENA": enable_source[2] % 2}

        # Plant the fault in a copy
        copy = work / "final.v"
        planted_text, added = plant(text, netlist, macro, clock_gate, gate, output, enable_pin, polarities,
                                    "R" if "R" in flavors else flavors[0])
        copy.write_text(planted_text)
        planted = scan_shift.Netlist(copy)
        planted_design = scan_shift.Design(planted, directions)
        for instance, pin in ((macro, "ce_in"), (clock_gate, "ENA")):
            source = planted_design.trace(planted_design.net(instance, pin))
            if source[:2] != ("cell", GATE) or source[2] % 2 != polarities[pin]:
                raise FaultError(f"{pin} of {instance} in the copy {copy} comes from {scan_shift.describe(source)}, "
                                 f"not from {GATE}")
        if len(planted.cells) != len(netlist.cells) + added \
                or planted_design.trace(planted_design.net(macro, "clk"))[:2] != ("cell", clock_gate):
            raise FaultError(f"the copy {copy} does not hold the fault as planted")
        say(f"added {GATE}{f' and {INVERTER}' if added > 1 else ''}, a copy of {gate} with pin {enable_pin[0]} "
            f"tied to the functional level, in {copy}")
        say(f"ce_in of {macro} and ENA of {clock_gate} now take the enable register past the scan_en gate")
    except (FaultError, scan_shift.RunError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted")
        return 1

    # Run the scan shift check on the copy
    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), str(netlist_path.parent),
               "--netlist", str(copy), "--chains", str(chains), "--models", str(models),
               "--cells", str(arguments.cells), "--work", str(work / "scan"), "--sim", sim,
               "--timeout", str(arguments.timeout), "--macro-clocks"]
    say(f"running the scan shift check with macro clocks into {work / 'scan'}")
    started = time.monotonic()
    output = []
    with open(work / "scan_shift.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip())
            if not re.match(r"scan shift: chain \d+|  scan shift tb: (chain|cycle) ", line):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    say(f"the scan shift check ended with exit {status} after {time.monotonic() - started:.0f} s")

    # Expect the failure of the planted macro alone
    expected, reason = judge(status, output, work / "scan/scan_shift_sim.log", macro, macros)
    if expected:
        say(f"the scan shift check failed as expected: {reason}")
        say("PASS")
        return 0
    say(f"FAIL: {reason} (log {work / 'scan_shift.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
