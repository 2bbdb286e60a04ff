#!/usr/bin/env python3
# Ungated write enable fault

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
GATE = "fault_we_gate"
INVERTER = "fault_we_inverter"
GATE_OUTPUT = "fault_we_gate_out"
WE_IN = "fault_we_in"


class FaultError(Exception):
    pass


def say(text):
    print(f"ungated write enable: {text}", flush=True)


# Share the netlist reader of the scan shift check
SPEC = importlib.util.spec_from_file_location("scan_shift", ROOT / "scripts/scan_shift.py")
scan_shift = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(scan_shift)


# Read the simulator command from the make include
def simulator_command():
    rule = "scan-sim-command: ; @echo $(SIM_TOOL) $(SCAN_SIM_OPTIONS)"
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval", rule,
                                 "scan-sim-command"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise FaultError(f"cannot read the simulator command from tools/tools.mk: {error}")
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        raise FaultError(f"cannot read the simulator command from tools/tools.mk: {result.stderr.strip()}")
    return command


# Find an instance in the netlist text
def instance_span(text, cell, name):
    header = re.compile(r"\b" + re.escape(cell) + r"\s+(?:\\" + re.escape(name) + r"\s|"
                        + re.escape(name) + r"\b)\s*\(")
    found = list(header.finditer(text))
    if len(found) != 1:
        raise FaultError(f"found {len(found)} instances {name} ({cell}) in the netlist text")
    return found[0].start(), found[0].end(), text.index(";", found[0].end())


def connect(body, pin, net):
    body, count = re.subn(r"\." + pin + r"\s*\((?:[^()\\]|\\\S+\s)*\)", f".{pin}({net})", body)
    if count != 1:
        raise FaultError(f"found {count} connections of pin {pin}")
    return body


# Find the cell that gates we_in with scan_en
# Buffers and inverters between the gate and the pin are counted, so that the
# copy of the gate can drive the pin with the same polarity.
def find_gate(design, directions, macro):
    netlist = design.netlist
    net = design.net(macro, "we_in")
    if net is None:
        raise FaultError(f"we_in of {macro} is not connected to a single net")
    kind, gate, inversions = design.trace(net)
    if kind != "cell":
        raise FaultError(f"we_in of {macro} comes from {scan_shift.describe((kind, gate, inversions))}, "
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
        raise FaultError(f"{gate} ({netlist.cells[gate]}), which drives we_in of {macro}, is not a gate of "
                         f"an enable register with scan_en ({len(enable_pins)} inputs from scan_en, "
                         f"{len(registers)} from registers, {len(outputs)} outputs)")
    return gate, outputs[0], enable_pins[0], registers, inversions


# Write the netlist copy with we_in taken past the scan_en gate
# The gate is copied with its scan_en input tied to the functional level, so
# the copy passes the enable register whatever the polarities on the way.
def plant(text, netlist, macro, gate, output, enable_pin, inversions, flavor):
    for name in (GATE, INVERTER, GATE_OUTPUT, WE_IN):
        if name in netlist.cells or re.search(rf"\b{name}\b", text):
            raise FaultError(f"the netlist already uses the name {name}")

    # Copy the gate
    pin, enable_inversions = enable_pin
    start, body_start, end = instance_span(text, netlist.cells[gate], gate)
    body = connect(text[body_start:end], pin, "1'b1" if enable_inversions % 2 else "1'b0")
    added = [f"  wire {WE_IN};"]
    if inversions % 2:
        added += [f"  wire {GATE_OUTPUT};",
                  f"  {netlist.cells[gate]} {GATE} ({connect(body, output, GATE_OUTPUT)};",
                  f"  INVx1_ASAP7_75t_{flavor} {INVERTER} (.A({GATE_OUTPUT}), .Y({WE_IN}));"]
    else:
        added += [f"  {netlist.cells[gate]} {GATE} ({connect(body, output, WE_IN)};"]

    # Reconnect we_in of this macro alone
    start, body_start, end = instance_span(text, netlist.cells[macro], macro)
    text = text[:body_start] + connect(text[body_start:end], "we_in", WE_IN) + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + "\n".join(added) + "\n" + text[last:], 2 if inversions % 2 else 1


# Read the scan shift result
def judge(status, output, log_path, macro):
    summary = [line for line in output if line.startswith("scan shift: FAIL:") or line == "scan shift: PASS"]
    if status == 0 or summary == ["scan shift: PASS"]:
        return False, "the scan shift check passed, so it misses a write enable that is not gated in shift"
    if status != 1 or not summary:
        return False, f"the scan shift check could not run (exit {status})"
    if f"scan shift: {scan_shift.CHAINS} chains passed, 0 failed" not in output:
        return False, "chains failed as well, so the failure is not the write enable alone"
    accesses = {}
    with open(log_path) as log:
        for line in log:
            match = scan_shift.ACCESS_LINE.search(line)
            if match:
                accesses.setdefault(match.group(1), []).append((int(match.group(3)), match.group(4),
                                                                 match.group(5)))
    others = sorted(set(accesses) - {macro})
    if others:
        return False, f"accesses in shift on other macros too: {', '.join(others)}"
    own = accesses.get(macro, [])
    writes = [cycle for cycle, _, we_in in own if we_in == "1"]
    if not writes:
        return False, f"no access in shift with we_in high on {macro}"
    if any(ce_in != "0" for _, ce_in, _ in own):
        return False, f"ce_in of {macro} is not held low in shift"
    match = re.match(r"scan shift: FAIL: (\d+) SRAM accesses .*; (\d+) error lines", summary[0])
    if not match or match.group(1) != match.group(2):
        return False, f"the simulation log holds errors besides the macro accesses: {summary[0]}"
    return True, (f"{len(own)} accesses in shift on {macro}, {len(writes)} with we_in high "
                  f"(cycles {writes[0]} to {writes[-1]}), ce_in low throughout, every chain shifts")


def main():
    parser = argparse.ArgumentParser(description="Plant an ungated we_in on one macro and expect the scan shift "
                                                 "check to fail.")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/eco11/final.v")
    parser.add_argument("--chains", type=Path, help="chain order, by default scan_chains.txt beside the netlist")
    parser.add_argument("--models", type=Path, default=ROOT / "build/eco11/src/tb/models")
    parser.add_argument("--macro", help="macro instance to plant the fault on, by default the first one")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/ungated_write_enable")
    parser.add_argument("--sim", help="simulator command, by default the one of tools/tools.mk")
    parser.add_argument("--cells", type=Path, default=Path(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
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
        sim = arguments.sim or simulator_command()
        work.mkdir(parents=True, exist_ok=True)

        # Trace we_in of the macro back to its gate
        say(f"reading {netlist_path}")
        text = netlist_path.read_text()
        netlist = scan_shift.Netlist(netlist_path)
        flavors = sorted({match.group(1) for cell in netlist.cells.values()
                          for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", cell)] if match})
        cell_files = scan_shift.kit_flavors(arguments.cells, flavors, work)
        macro_files = [str(models / f"{name}.sv") for name in scan_shift.MACRO_MASTERS]
        directions = scan_shift.model_directions(cell_files + macro_files)
        design = scan_shift.Design(netlist, directions)
        macros = [instance for instance, _ in scan_shift.find_macros(netlist, directions)]
        macro = arguments.macro or macros[0]
        if macro not in macros:
            raise FaultError(f"{macro} is not one of the macros {', '.join(macros)}")
        gate, output, enable_pin, registers, inversions = find_gate(design, directions, macro)
        say(f"we_in of {macro} comes from {gate} ({netlist.cells[gate]}), with scan_en on pin {enable_pin[0]} "
            f"and the enable register {', '.join(registers)}")

        # Plant the fault in a copy
        copy = work / "final.v"
        planted_text, added = plant(text, netlist, macro, gate, output, enable_pin, inversions,
                                    "R" if "R" in flavors else flavors[0])
        copy.write_text(planted_text)
        planted = scan_shift.Netlist(copy)
        source = scan_shift.Design(planted, directions).trace(WE_IN)
        if planted.pins[macro].get("we_in") != [WE_IN] or len(planted.cells) != len(netlist.cells) + added \
                or source[:2] != ("cell", GATE):
            raise FaultError(f"the copy {copy} does not hold the fault as planted")
        say(f"we_in of {macro} now takes the enable register past the scan_en gate, in {copy}")
    except (FaultError, scan_shift.RunError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted")
        return 2

    # Run the scan shift check on the copy
    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), str(netlist_path.parent),
               "--netlist", str(copy), "--chains", str(chains), "--models", str(models),
               "--cells", str(arguments.cells), "--work", str(work / "scan"), "--sim", sim]
    say(f"running the scan shift check into {work / 'scan'}")
    output = []
    with open(work / "scan_shift.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip())
            if not re.match(r"scan shift: chain \d+|  scan shift tb: (chain|cycle) ", line):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()

    # Expect the failure of the planted macro alone
    expected, reason = judge(status, output, work / "scan/scan_shift_sim.log", macro)
    if expected:
        say(f"the scan shift check failed as expected: {reason}")
        return 0
    say(f"FAIL: {reason} (log {work / 'scan_shift.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
