#!/usr/bin/env python3
# Scan output gate left out

import argparse
import importlib.util
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUFFER = re.compile(r"(BUF|HB)")
VERDICT = re.compile(r"(PASS|FAIL) (\w+): (.*)$")
GATED = re.compile(r"check: (\d+) of (\d+) chains end in a scan_en gate")

# Share the DEF reading and writing of the release 1.5 emulation
SPEC = importlib.util.spec_from_file_location("emulate_eco", ROOT / "tests/cases/metal15/emulate_eco.py")
emulate_eco = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(emulate_eco)
EcoError = emulate_eco.EcoError


def say(text):
    print(f"scan out gate missing: {text}", flush=True)


# Find the port buffer behind the gate
# Timing repair may have taken scan_out_buffer_N out and left the buffer
# that the port buffering put in, so the buffer is found by the net. The
# way on from it to the port may pass further buffers.
def port_buffer(design, net, port):
    loads = [(instance, pin) for instance, pin in design.nets[net]["connections"]
             if instance != "PIN" and pin not in emulate_eco.OUTPUT_PINS]
    if len(loads) != 1 or loads[0][1] != "A" or not BUFFER.match(design.cell(loads[0][0])):
        raise EcoError(f"net {net} feeds {len(loads)} cells, not one buffer")
    buffer = loads[0][0]
    step = buffer
    for _ in range(10):
        output = design.net_of.get((step, "Y"))
        if output is None:
            break
        connections = design.nets[output]["connections"]
        if ("PIN", port) in connections:
            return buffer
        following = [instance for instance, pin in connections
                     if instance != "PIN" and pin == "A" and BUFFER.match(design.cell(instance))]
        if len(following) != 1:
            break
        step = following[0]
    raise EcoError(f"{buffer} on net {net} does not lead to {port} through buffers")


# Run the floorplan and scan check with every chain gated
def check(arguments, def_path, log_path):
    environment = dict(os.environ, FLOW_CONFIG=str(arguments.flow_config), OUTLINE=arguments.outline,
                       RESULTS=str(arguments.results), DEF=str(def_path), REQUIRE_SCAN_OUT_GATE="1")
    if arguments.scan_chains:
        environment["SCAN_CHAINS"] = str(arguments.scan_chains)
    line = shlex.split(arguments.pnr) + [str(ROOT / "scripts/check_floorplan.tcl")]
    say(f"running REQUIRE_SCAN_OUT_GATE=1 DEF={def_path} {' '.join(line)}")
    try:
        result = subprocess.run(line, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError(f"the check did not run: {error}")
    log_path.write_text(result.stdout + result.stderr)
    verdicts = {}
    gated = None
    for text in result.stdout.splitlines():
        match = VERDICT.match(text)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3).strip())
        match = GATED.match(text)
        if match:
            gated = (int(match.group(1)), int(match.group(2)))
    if not re.search(r"^\d+ passed, \d+ failed$", result.stdout, re.M) or gated is None:
        raise EcoError(f"the check ended without its counts (exit {result.returncode}, log {log_path})")
    return result.returncode, verdicts, gated


def main():
    parser = argparse.ArgumentParser(description="Take one chain's scan_out gate out of a copy of a DEF and "
                                                 "expect the scan check to fail on that chain.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF after the clock tree stage")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--flow-config", type=Path, default=ROOT / "flow/wide16/config.tcl")
    parser.add_argument("--outline", default="slot", help="OUTLINE of the check: sized, frozen or slot")
    parser.add_argument("--results", type=Path, help="folder with floorplan.txt, by default the DEF's")
    parser.add_argument("--scan-chains", type=Path, help="chain file of the flow, by default none")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/scan_out_gate_missing")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    chain = arguments.chain
    gate = f"scan_out_gate_{chain}"
    try:
        arguments.results = (arguments.results or arguments.def_file.parent).resolve()
        for path in (arguments.def_file, arguments.flow_config, arguments.results / "floorplan.txt"):
            if not path.is_file():
                raise EcoError(f"{path} is missing")
        if arguments.scan_chains and not arguments.scan_chains.is_file():
            raise EcoError(f"{arguments.scan_chains} is missing")
        arguments.flow_config = arguments.flow_config.resolve()
        if arguments.scan_chains:
            arguments.scan_chains = arguments.scan_chains.resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Find the gate between the chain's end and its port buffer
        say(f"reading {arguments.def_file}")
        design = emulate_eco.Def(arguments.def_file)
        if not design.cell(gate).startswith("AND2"):
            raise EcoError(f"{gate} is a {design.cell(gate)}, not an AND2")
        chain_end = design.net_of.get((gate, "A"))
        gated = design.net_of.get((gate, "Y"))
        if chain_end is None or gated is None:
            raise EcoError(f"{gate} has no net on A or Y")
        buffer = port_buffer(design, gated, f"scan_out[{chain}]")
        say(f"chain {chain} ends on {chain_end}, which {gate} ({design.cell(gate)}) passes to {buffer} "
            f"({design.cell(buffer)}) on {gated}, on the way to scan_out[{chain}]")

        # Write the copy with the gate left unconnected
        # The buffer takes the chain's end, and each input of the gate a net
        # of its own, so that the gate is driven by nothing.
        copy = work / "scan_out_gate_missing.def"
        moves = [(buffer, "A", chain_end), (gate, "A", f"{gate}_open_a"), (gate, "B", f"{gate}_open_b")]
        design.write(copy, moves)
        planted = emulate_eco.Def(copy)
        if planted.net_of.get((buffer, "A")) != chain_end \
                or any(len(planted.nets[planted.net_of[(gate, pin)]]["connections"]) != 1 for pin in ("A", "B")):
            raise EcoError(f"the copy {copy} does not hold {buffer}/A on {chain_end} with {gate} unconnected")
        say(f"wrote {copy} with {buffer}/A on {chain_end} and {gate} unconnected")

        # Run the check on both
        status, control, (count, chains) = check(arguments, arguments.def_file.resolve(), work / "control.log")
        if status != 0 or control.get("scan_chains", ("",))[0] != "PASS" or count != chains:
            raise EcoError(f"the check does not pass the unchanged DEF with every chain gated "
                           f"(exit {status}, {count} of {chains} gated, log {work / 'control.log'})")
        say(f"the unchanged DEF passes with {count} of {chains} chains gated")
        status, verdicts, (count, chains) = check(arguments, copy, work / "planted.log")
    except (EcoError, OSError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted or the check could not run")
        return 1

    # Expect scan_chains alone to fail, naming the chain
    verdict, detail = verdicts.get("scan_chains", ("missing", ""))
    say(f"scan_chains on the copy: {verdict} {detail}")
    say(f"{count} of {chains} chains gated on the copy")
    others = sorted(name for name, (result, _) in verdicts.items() if name != "scan_chains" and result != "PASS")
    missing = sorted(set(control) - set(verdicts))
    expected = f"chain {chain} reaches scan_out[{chain}] with no scan_en gate"
    if status == 0 or verdict != "FAIL" or expected not in detail:
        say(f"FAIL: the check misses chain {chain} without its gate (exit {status}, log {work / 'planted.log'})")
        return 1
    if others or missing or count != chains - 1:
        say(f"FAIL: the copy also fails or lacks {', '.join(others + missing) or 'nothing'}, "
            f"with {count} of {chains} gated (log {work / 'planted.log'})")
        return 1
    say(f"the check failed as expected: {expected}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
