#!/usr/bin/env python3
# Spare scan_out gate with its enable tied off

import argparse
import importlib.util
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHAINS = 32
PASSED = re.compile(r"(BUF|HB|INV|CKINV)")

# Share the DEF and netlist editing of the release 1.5 emulation
SPEC = importlib.util.spec_from_file_location("emulate_eco", ROOT / "tests/cases/metal15/emulate_eco.py")
emulate_eco = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(emulate_eco)
EcoError = emulate_eco.EcoError

# Write a database from a DEF
ODB_SCRIPT = """source $env(FLOW_CONFIG)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(DEF)
write_db $env(ODB)
"""


def say(text):
    print(f"spare tied enable: {text}", flush=True)


# Follow a net back through buffers and inverters
def source(design, net):
    for _ in range(1000):
        if ("PIN", "scan_en") in design.nets[net]["connections"]:
            return "scan_en"
        instance, _ = design.driver(net)
        if not PASSED.match(design.cell(instance)):
            return instance
        net = design.net_of.get((instance, "A"))
        if net is None:
            return None
    return None


# Find a chain's spare AND2 and its scan_en input
def find_gate(design, chain):
    net = design.port_net(f"scan_out[{chain}]")
    gate = source(design, net)
    if gate is None or not re.fullmatch(r"spare_[a-z]\d+_and2", gate):
        return None
    enable = [pin for pin in ("A", "B") if design.net_of.get((gate, pin))
              and source(design, design.net_of[(gate, pin)]) == "scan_en"]
    if len(enable) != 1:
        raise EcoError(f"{gate} at the end of chain {chain} has {len(enable)} inputs from scan_en")
    return gate, enable[0]


# Run a command with its log
def run(line, log_path, environment=None):
    say(f"running {' '.join(f'{key}={value}' for key, value in (environment or {}).items())} {' '.join(line)}")
    try:
        result = subprocess.run(line, cwd=ROOT, env=dict(os.environ, **(environment or {})), capture_output=True,
                                text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError(f"{line[0]} did not run: {error}")
    log_path.write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


# Run the three walkers on one folder
# The folder holds final.def, final.v, scan_chains.txt and floorplan.txt,
# and gets final.odb for the hand-off views.
def walk(arguments, folder, name):
    pnr = shlex.split(arguments.pnr)
    results = {}
    code, _ = run(pnr + [str(arguments.work / "def_to_odb.tcl")], arguments.work / f"{name}_odb.log",
                  {"FLOW_CONFIG": str(arguments.flow_config), "DEF": str(folder / "final.def"),
                   "ODB": str(folder / "final.odb")})
    if code != 0 or not (folder / "final.odb").is_file():
        raise EcoError(f"no database written from {folder / 'final.def'} (log {arguments.work / f'{name}_odb.log'})")

    # Scan shift
    line = [sys.executable, str(ROOT / "scripts/scan_shift.py"), str(folder), "--netlist", str(folder / "final.v"),
            "--chains", str(folder / "scan_chains.txt"), "--models", str(arguments.models), "--cells",
            str(arguments.cells), "--work", str(arguments.work / f"{name}_scan")]
    line += ["--sim", arguments.sim, "--macro-clocks"] if arguments.sim else ["--structure-only"]
    results["scan shift"] = run(line, arguments.work / f"{name}_scan_shift.log")

    # Floorplan and scan check
    environment = {"FLOW_CONFIG": str(arguments.flow_config), "OUTLINE": "frozen",
                   "SCAN_CHAINS": str(folder / "scan_chains.txt"), "RESULTS": str(folder),
                   "DEF": str(folder / "final.def")}
    results["scan chain check"] = run(pnr + [str(ROOT / "scripts/check_floorplan.tcl")],
                                      arguments.work / f"{name}_check_place.log", environment)

    # Chain listing of the hand-off views
    views = arguments.work / f"{name}_views"
    shutil.rmtree(views, ignore_errors=True)
    environment = {"RESULTS": str(folder), "VIEWS": str(views), "VIEWS_STAGE": "final"}
    results["views"] = run(pnr + [str(arguments.views)], arguments.work / f"{name}_views.log", environment)
    return results, views / "scan_chains.txt"


# Judge the unchanged copy
# Every walker passes, with 32 chains, and passes the gate of the chain.
def judge_control(results, chain_file, chain, gate):
    misses = []
    status, lines = results["scan shift"]
    if status != 0 or f"scan shift: {CHAINS} chains passed, 0 failed" not in lines \
            or not any(re.match(rf"scan shift: chain {chain}: .*through {gate} with scan_en", line)
                       for line in lines):
        misses.append(f"scan shift (exit {status})")
    status, lines = results["scan chain check"]
    if status != 0 or not any(line.startswith(f"PASS scan_chains: {CHAINS} chains") for line in lines) \
            or not any(re.match(rf"check: chain {chain} holds .*through {gate} ", line) for line in lines):
        misses.append(f"scan chain check (exit {status})")
    status, lines = results["views"]
    listed = {line.split()[0] for line in chain_file.read_text().splitlines()} if chain_file.is_file() else set()
    if status != 0 or len(listed) != CHAINS \
            or not any(line.startswith(f"views: chain {chain} passes {gate} (") for line in lines):
        misses.append(f"views (exit {status}, {len(listed)} chains listed)")
    return misses


# Judge the planted copy
# Every walker fails on the planted chain alone, naming the gate.
def judge_planted(results, chain, gate):
    found = {}
    status, lines = results["scan shift"]
    problem = [line for line in lines if re.match(rf"scan shift:\s+scan_out\[{chain}\] comes from {gate} .*"
                                                  r"not from scan_en$", line)]
    if status == 1 and problem and f"scan shift: chain {chain} FAIL: 1 structure problems" in " ".join(lines) \
            and f"scan shift: {CHAINS - 1} chains passed, 1 failed" in lines:
        found["scan shift"] = problem[0]
    status, lines = results["scan chain check"]
    verdicts = [line for line in lines if line.startswith("FAIL ")]
    if status == 1 and len(verdicts) == 1 and verdicts[0].startswith("FAIL scan_chains:") \
            and re.search(rf"chain {chain} reaches scan_out\[{chain}\] through {gate} .*not from scan_en",
                          verdicts[0]):
        found["scan chain check"] = verdicts[0]
    status, lines = results["views"]
    problem = [line for line in lines if re.search(rf"views: chain {chain} ends through {gate} .*not from scan_en",
                                                   line)]
    if status != 0 and problem:
        found["views"] = problem[0]
    return found


def main():
    parser = argparse.ArgumentParser(description="Put one chain's spare AND2 enable back on its tie net and "
                                                 "expect every chain walker to fail.")
    parser.add_argument("folder", type=Path, help="release 1.5 results with final.def, final.v, scan_chains.txt "
                                                  "and floorplan.txt, real or emulated")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--models", type=Path, required=True, help="folder of the SRAM macro models")
    parser.add_argument("--chain", type=int, help="chain to plant the fault on, by default the first with an AND2")
    parser.add_argument("--flow-config", type=Path, default=ROOT / "flow/metal15/config.tcl")
    parser.add_argument("--views", type=Path, default=ROOT / "flow/metal15/views.tcl")
    parser.add_argument("--cells", type=Path, default=Path(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--sim", help="simulator command for a full scan shift, instead of the structure alone")
    parser.add_argument("--work", type=Path, default=ROOT / "build/faults/spare_tied_enable")
    arguments = parser.parse_args()

    arguments.work = arguments.work.resolve()
    folder = arguments.folder.resolve()
    try:
        names = ("final.def", "final.v", "scan_chains.txt", "floorplan.txt")
        for path in [folder / name for name in names] + [arguments.flow_config, arguments.views]:
            if not path.is_file():
                raise EcoError(f"{path} is missing")
        if not arguments.models.is_dir():
            raise EcoError(f"{arguments.models} is missing")
        arguments.models = arguments.models.resolve()
        arguments.flow_config = arguments.flow_config.resolve()
        arguments.views = arguments.views.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        (arguments.work / "def_to_odb.tcl").write_text(ODB_SCRIPT)

        # Find the chain's gate
        say(f"reading {folder / 'final.def'}")
        design = emulate_eco.Def(folder / "final.def")
        chains = [arguments.chain] if arguments.chain is not None else range(CHAINS)
        chain = found = None
        for chain in chains:
            found = find_gate(design, chain)
            if found:
                break
        if not found:
            raise EcoError(f"no chain {'' if arguments.chain is None else str(arguments.chain) + ' '}"
                           f"ends in a spare AND2 with scan_en")
        gate, enable = found
        cluster = emulate_eco.SPARE.match(gate).group(1)
        tie = design.net_of.get((f"spare_{cluster}_tielo", "L"))
        if tie is None:
            raise EcoError(f"spare_{cluster}_tielo drives no net")
        say(f"chain {chain} ends through {gate}, with {enable} on {design.net_of[(gate, enable)]}")

        # Write the planted copy
        planted = arguments.work / "planted"
        planted.mkdir(exist_ok=True)
        move = [(gate, enable, ("net", f"spare_{cluster}_tielo", "L"))]
        design.write(planted / "final.def", emulate_eco.def_moves(design, move))
        emulate_eco.check_copy(planted / "final.def", [(gate, enable, tie)])
        netlist = emulate_eco.Verilog(folder / "final.v")
        moves, _ = emulate_eco.verilog_moves(netlist, move)
        netlist.write(planted / "final.v", moves, [])
        if emulate_eco.Verilog(planted / "final.v").pin_net(gate, enable) != netlist.pin_net(f"spare_{cluster}_tielo",
                                                                                            "L"):
            raise EcoError(f"the netlist copy does not hold {gate}/{enable} on the tie net")
        for name in ("scan_chains.txt", "floorplan.txt"):
            shutil.copyfile(folder / name, planted / name)
        say(f"wrote {planted} with {gate}/{enable} back on {tie}")

        # Walk the unchanged copy
        control = arguments.work / "control"
        control.mkdir(exist_ok=True)
        for name in names:
            target = control / name
            if target.is_symlink() or target.exists():
                target.unlink()
            target.symlink_to(folder / name)
        results, chain_file = walk(arguments, control, "control")
        misses = judge_control(results, chain_file, chain, gate)
        if misses:
            raise EcoError(f"walkers that do not pass the unchanged copy with {CHAINS} chains: {', '.join(misses)} "
                           f"(logs in {arguments.work})")
        say(f"every walker passes the unchanged copy with {CHAINS} chains and {gate} on chain {chain}")

        # Walk the planted copy
        results, _ = walk(arguments, planted, "planted")
        failed = judge_planted(results, chain, gate)
    except (EcoError, OSError) as error:
        say(f"error: {error}")
        say("FAIL: the fault could not be planted or a walker could not run")
        return 1

    # Expect every walker to fail on the chain
    for walker in results:
        if walker in failed:
            say(f"{walker} fails as expected: {failed[walker].strip()}")
        else:
            status = results[walker][0]
            say(f"{walker} does not fail on chain {chain} alone (exit {status}, log in {arguments.work})")
    if len(failed) != len(results):
        say(f"FAIL: {len(results) - len(failed)} of {len(results)} walkers miss the tied enable of {gate}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
