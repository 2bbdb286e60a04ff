#!/usr/bin/env python3
# Two input pins swapped

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PLACEMENT = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
VERDICT = re.compile(r"(PASS|FAIL) (\w+): (.*)$")


class FaultError(Exception):
    pass


def say(text):
    print(f"pin swap: {text}", flush=True)


# Find the statements of the PINS section
# Each statement runs from its "- name" line to the line that ends in a
# semicolon.
def pin_statements(lines):
    heads = [number for number, line in enumerate(lines) if re.match(r"PINS \d+ ;$", line)]
    ends = [number for number, line in enumerate(lines) if line.strip() == "END PINS"]
    if len(heads) != 1 or len(ends) != 1 or ends[0] < heads[0]:
        raise FaultError("the DEF has no single PINS section")
    statements = {}
    start = name = None
    for number in range(heads[0] + 1, ends[0]):
        line = lines[number]
        if start is None:
            match = re.match(r"\s*- (\S+) ", line)
            if not match:
                raise FaultError(f"line {number + 1} of the PINS section is not understood: {line.strip()[:80]}")
            start, name = number, match.group(1)
        if line.rstrip().endswith(";"):
            statements[name] = (start, number)
            start = None
    if start is not None:
        raise FaultError(f"pin {name} has no closing semicolon")
    return statements


# Find the one placement of a pin
def placement(lines, statements, name):
    if name not in statements:
        raise FaultError(f"the DEF has no pin {name}")
    first, last = statements[name]
    found = [(number, match) for number in range(first, last + 1)
             for match in PLACEMENT.finditer(lines[number])]
    if len(found) != 1:
        raise FaultError(f"pin {name} has {len(found)} placements, not one")
    return found[0]


# Run the floorplan and scan check
def check(arguments, def_path, log_path):
    environment = dict(os.environ, FLOW_CONFIG=str(arguments.flow_config), OUTLINE=arguments.outline,
                       RESULTS=str(arguments.results), DEF=str(def_path))
    if arguments.scan_chains:
        environment["SCAN_CHAINS"] = str(arguments.scan_chains)
    line = shlex.split(arguments.pnr) + [str(ROOT / "scripts/check_floorplan.tcl")]
    say(f"running DEF={def_path} {' '.join(line)}")
    try:
        result = subprocess.run(line, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise FaultError(f"the check did not run: {error}")
    log_path.write_text(result.stdout + result.stderr)
    verdicts = {}
    for text in result.stdout.splitlines():
        match = VERDICT.match(text)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3).strip())
    if not re.search(r"^\d+ passed, \d+ failed$", result.stdout, re.M):
        raise FaultError(f"the check ended without its count (exit {result.returncode}, log {log_path})")
    return result.returncode, verdicts


def main():
    parser = argparse.ArgumentParser(description="Swap the places of two input pins in a copy of a DEF and "
                                                 "expect the pin order check to fail.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--flow-config", type=Path, default=ROOT / "flow/wide16/config.tcl")
    parser.add_argument("--outline", default="slot", help="OUTLINE of the check: sized, frozen or slot")
    parser.add_argument("--results", type=Path, help="folder with floorplan.txt, by default the DEF's")
    parser.add_argument("--scan-chains", type=Path, help="chain file of the flow, by default none")
    parser.add_argument("--pins", nargs=2, default=["in_sample0[5]", "in_sample0[4]"], help="pins to swap")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/pin_swap")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    first, second = arguments.pins
    try:
        arguments.results = (arguments.results or arguments.def_file.parent).resolve()
        for path in (arguments.def_file, arguments.flow_config, arguments.results / "floorplan.txt"):
            if not path.is_file():
                raise FaultError(f"{path} is missing")
        if arguments.scan_chains and not arguments.scan_chains.is_file():
            raise FaultError(f"{arguments.scan_chains} is missing")
        arguments.flow_config = arguments.flow_config.resolve()
        if arguments.scan_chains:
            arguments.scan_chains = arguments.scan_chains.resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Swap the two places in a copy
        say(f"reading {arguments.def_file}")
        lines = arguments.def_file.read_text().split("\n")
        statements = pin_statements(lines)
        places = {name: placement(lines, statements, name) for name in (first, second)}
        for name, (_, match) in places.items():
            say(f"{name} is {match.group(1)} at {match.group(2)} {match.group(3)} {match.group(4)}")
        if places[first][1].group(0) == places[second][1].group(0):
            raise FaultError(f"{first} and {second} share one place")
        for name, other in ((first, second), (second, first)):
            number, match = places[name]
            line = lines[number]
            lines[number] = line[:match.start()] + places[other][1].group(0) + line[match.end():]
        copy = work / "pin_swap.def"
        copy.write_text("\n".join(lines))
        swapped = copy.read_text().split("\n")
        statements = pin_statements(swapped)
        for name, other in ((first, second), (second, first)):
            if placement(swapped, statements, name)[1].group(0) != places[other][1].group(0):
                raise FaultError(f"the copy {copy} does not hold {name} at the place of {other}")
        say(f"wrote {copy} with {first} and {second} swapped")

        # Run the check on both
        status, control = check(arguments, arguments.def_file.resolve(), work / "control.log")
        if status != 0 or control.get("pin_order", ("",))[0] != "PASS":
            raise FaultError(f"the check does not pass the unchanged DEF (exit {status}, log {work / 'control.log'})")
        say(f"the unchanged DEF passes: {control['pin_order'][1]}")
        status, planted = check(arguments, copy, work / "planted.log")
    except (FaultError, OSError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted or the check could not run")
        return 1

    # Expect pin_order alone to fail, naming both pins
    verdict, detail = planted.get("pin_order", ("missing", ""))
    say(f"pin_order on the copy: {verdict} {detail}")
    others = sorted(name for name, (result, _) in planted.items() if name != "pin_order" and result != "PASS")
    missing = sorted(set(control) - set(planted))
    if status == 0 or verdict != "FAIL" or first not in detail or second not in detail:
        say(f"FAIL: the check misses {first} and {second} swapped (exit {status}, log {work / 'planted.log'})")
        return 1
    if others or missing:
        say(f"FAIL: the copy also fails or lacks {', '.join(others + missing)} (log {work / 'planted.log'})")
        return 1
    say(f"the check failed as expected on pin_order, naming {first} and {second}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
