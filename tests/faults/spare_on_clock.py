#!/usr/bin/env python3
# Spare flip-flop on a live clock

import argparse
import importlib.util
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_DRIVER = re.compile(r"(BUF|HB|INV|CKINV|ICG)")

# Share the DEF reading and writing of the release 1.5 emulation
SPEC = importlib.util.spec_from_file_location("emulate_eco", ROOT / "tests/cases/metal15/emulate_eco.py")
emulate_eco = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(emulate_eco)
EcoError = emulate_eco.EcoError


def say(text):
    print(f"spare on clock: {text}", flush=True)


# Find the spare flip-flop and its tie net
def find_spare(design, name):
    spares = sorted(instance for instance in design.components
                    if re.fullmatch(r"spare_[a-z]\d+_dff", instance))
    if name:
        if name not in spares:
            raise EcoError(f"{name} is not a spare flip-flop of {design.path}")
        spares = [name]
    for spare in spares:
        net = design.net_of.get((spare, "CLK"))
        if net is None:
            continue
        driver = design.driver(net)[0]
        if re.match(r"TIE(LO|HI)", design.cell(driver)):
            return spare, net
    raise EcoError(f"no spare flip-flop of {design.path} has CLK on a tie net")


# Find the nearest live clock leaf
# A leaf drives the clock pin of a register that is no spare, from a clock
# buffer, inverter or gate.
def find_leaf(design, spare, name):
    place = design.location(spare)
    found = []
    for net, data in design.nets.items():
        if name and net != name:
            continue
        loads = [instance for instance, pin in data["connections"]
                 if pin == "CLK" and not instance.startswith("spare_") and instance in design.components
                 and REGISTER.match(design.cell(instance))]
        if not loads:
            continue
        drivers = [instance for instance, pin in data["connections"]
                   if instance in design.components and pin in emulate_eco.OUTPUT_PINS]
        if len(drivers) != 1 or not CLOCK_DRIVER.match(design.cell(drivers[0])):
            continue
        found.append((emulate_eco.distance(design.location(drivers[0]), place), net, drivers[0], len(loads)))
    if not found:
        raise EcoError(f"no live clock leaf {'named ' + name + ' ' if name else ''}in {design.path}")
    return min(found)


# Run the clock gating check
def gate_share(command, def_path, ungated, log_path):
    environment = dict(os.environ, DEF=str(def_path), UNGATED=str(ungated))
    line = shlex.split(command) + [str(ROOT / "scripts/gate_share.tcl")]
    say(f"running DEF={def_path} {' '.join(line)}")
    try:
        result = subprocess.run(line, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError(f"the clock gating check did not run: {error}")
    log_path.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("gates: ")]
    return result.returncode, lines


LEFT_OUT = re.compile(r"gates: (\d+) spare flip-flops with CLK on a tie net left out$")


def left_out(lines):
    counts = [int(match.group(1)) for line in lines for match in [LEFT_OUT.match(line)] if match]
    return counts[0] if len(counts) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Move one spare flip-flop's clock onto a live clock leaf and "
                                                 "expect the clock gating check to fail.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF with spare cells")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--ungated", type=Path, default=ROOT / "scripts/ungated_registers.tsv")
    parser.add_argument("--spare", help="spare flip-flop to move, by default the first one")
    parser.add_argument("--net", help="clock leaf net to take, by default the nearest one")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/spare_on_clock")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    try:
        for path in (arguments.def_file, arguments.ungated):
            if not path.is_file():
                raise EcoError(f"{path} is missing")
        work.mkdir(parents=True, exist_ok=True)

        # Plant the fault in a copy
        say(f"reading {arguments.def_file}")
        design = emulate_eco.Def(arguments.def_file)
        spare, tie = find_spare(design, arguments.spare)
        distance, leaf, driver, loads = find_leaf(design, spare, arguments.net)
        say(f"{spare} has CLK on {tie}; the nearest clock leaf is {leaf}, driven by {driver} "
            f"({design.cell(driver)}) {distance / 1000:.2f} um away, with {loads} register clocks")
        copy = work / "spare_on_clock.def"
        design.write(copy, [(spare, "CLK", leaf)])
        if emulate_eco.Def(copy).net_of.get((spare, "CLK")) != leaf:
            raise EcoError(f"the copy {copy} does not hold {spare}/CLK on {leaf}")
        say(f"wrote {copy} with {spare}/CLK on {leaf}")

        # Run the check on both
        status, control = gate_share(arguments.pnr, arguments.def_file.resolve(), arguments.ungated.resolve(),
                                     work / "control.log")
        spares = left_out(control)
        if status != 0 or "gates: PASS" not in " ".join(control) or not spares:
            raise EcoError(f"the clock gating check does not pass the unchanged DEF with spares left out "
                           f"(exit {status}, log {work / 'control.log'})")
        say(f"the unchanged DEF passes with {spares} spare flip-flops left out")
        status, planted = gate_share(arguments.pnr, copy, arguments.ungated.resolve(), work / "planted.log")
    except (EcoError, OSError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted or the check could not run")
        return 1

    # Expect the failure of the moved spare alone
    failures = [line for line in planted if line.startswith("gates: FAIL")]
    named = [line for line in failures if re.search(rf"\b{spare}\b", line)]
    others = [line for line in failures if line not in named and not re.match(r"gates: FAIL \d+ of \d+", line)]
    for line in failures:
        say(f"  {line}")
    if status == 0 or not named:
        say(f"FAIL: the clock gating check misses {spare} on {leaf} (exit {status}, log {work / 'planted.log'})")
        return 1
    if status != 1 or others or left_out(planted) != spares - 1:
        say(f"FAIL: the check failed for other reasons as well (exit {status}, "
            f"{left_out(planted)} spares left out, log {work / 'planted.log'})")
        return 1
    say(f"the clock gating check failed as expected on {spare}, {spares - 1} spares still left out")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
