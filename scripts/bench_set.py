#!/usr/bin/env python3
# Bench runs of every release on both simulators

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SEEDS = (1, 2, 3, 4, 5)
FAULT_PATCH = "tests/faults/copy_one_edge_late.patch"
LOW_POWER_PATCHES = ["eco/1250lp/04-macro-clock-gates.patch"]
VERILATOR_BUILD = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
    "--x-assign", "unique", "--top-module", "tellurite_det_tb", "-o", "bench",
]


ERROR_LINE = re.compile(r"%Error|^\s*error\b|Assertion failed", re.IGNORECASE)


def say(text):
    print(f"bench set: {text}", flush=True)


class SourceSet:
    def __init__(self, name, folder, clocks, expect, tests=None):
        self.name = name
        self.folder = folder
        self.clocks = clocks
        self.expect = expect
        self.tests = tests
        self.files = []
        self.problem = None


class Run:
    def __init__(self, source, simulator, clock, name, plusargs, seed, expect):
        self.source = source
        self.simulator = simulator
        self.clock = clock
        self.name = name
        self.plusargs = plusargs
        self.seed = seed
        self.expect = expect
        self.result = "FAIL"
        self.message = "not run"


parser = argparse.ArgumentParser()
parser.add_argument("--root", type=Path, default=ROOT, help="project checkout to take the sources from")
parser.add_argument("--work", type=Path, default=ROOT / "build" / "bench_set")
parser.add_argument("--sim", required=True,
                    help="simulator command for the bench, to which a file list and the plusargs are appended; "
                         "{cache} stands for the source set's own build folder")
parser.add_argument("--reset-sim", required=True,
                    help="four-state simulator command for the reset bench, to which a file list is appended")
parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
parser.add_argument("--build-jobs", type=int, default=4, help="compile jobs of each Verilator build")
parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
parser.add_argument("--sets", nargs="+", default=["1.0", "1.1", "1.3", "fault"])
parser.add_argument("--simulators", nargs="+", default=["verilator", "sim"])
parser.add_argument("--clocks", nargs="+", help="main clock periods in ns, default those of each set")
parser.add_argument("--tests", nargs="+", help="runs by test name, default every run of design.json")
args = parser.parse_args()
root = args.root.resolve()
work = args.work.resolve()


def run_command(line, cwd, log, timeout):
    """Run a command into a log; return (exit status or None on time-out, output)."""
    try:
        result = subprocess.run(line, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = None
    except OSError as error:
        output, status = f"{line[0]}: {error}\n", 127
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(f"$ cd {cwd} && {shlex.join(line)}\n{output}")
    return status, output


# Source sets
# Release 1.0 runs the RTL and bench as they stand. Release 1.1 is a copy
# with the patches of eco/ applied in order, release 1.3 adds its macro
# clock gates, and the planted fault is release 1.1's copy with the fault
# patch on top.
def patched_copy(name, extra):
    folder = work / "src" / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for item in ("rtl", "tb", "model", "tests", "design.json"):
        source = root / item
        if source.is_dir():
            shutil.copytree(source, folder / item)
        else:
            shutil.copy2(source, folder / item)
    for patch in sorted((root / "eco").glob("*.patch")) + [root / path for path in extra]:
        status, output = run_command(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i",
                                      str(patch)], folder, work / "logs" / f"patch_{name}_{patch.stem}.log", 120)
        if status != 0:
            raise RuntimeError(f"{patch.relative_to(root)} does not apply: {output.strip().splitlines()[-1:]}")
    return folder


def bench_files(folder):
    design = json.loads((root / "design.json").read_text())
    files = sorted(str(path) for path in (folder / "tb" / "models").glob("*.sv"))
    files += [str(folder / name) for name in design["files"]]
    return files


sources = []
for name in args.sets:
    if name == "1.0":
        source = SourceSet("1.0", root, [0.9], "PASS")
    elif name == "1.1":
        source = SourceSet("1.1", None, [0.8, 0.9], "PASS")
    elif name == "1.3":
        source = SourceSet("1.3", None, [0.8], "PASS")
    elif name == "fault":
        source = SourceSet("fault", None, [0.8, 0.9], "FAIL", tests=["copy"])
    else:
        sys.exit(f"bench set: unknown source set {name}")
    if args.clocks:
        source.clocks = [float(clock) for clock in args.clocks]
    try:
        if name == "1.1":
            source.folder = patched_copy("1.1", [])
        elif name == "1.3":
            source.folder = patched_copy("1.3", LOW_POWER_PATCHES)
        elif name == "fault":
            source.folder = patched_copy("fault", [FAULT_PATCH])
        source.files = bench_files(source.folder)
        missing = [path for path in source.files + [str(source.folder / "tb" / "tellurite_det_tb.sv")]
                   if not Path(path).is_file()]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except RuntimeError as error:
        source.problem = str(error)
        say(f"source set {name}: {error}")
    sources.append(source)
    say(f"source set {name}: {source.folder}, clocks {' '.join(f'{clock}' for clock in source.clocks)} ns")


# Runs of each source set
# Every run of design.json takes seeds 1 to 5, and a run with its own seed
# keeps that seed too. +period_ns comes last, as the sign-off adds it.
design = json.loads((root / "design.json").read_text())
entries = []
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    plain = [word for word in words if not word.startswith("+seed=")]
    own = [int(word.split("=", 1)[1]) for word in words if word.startswith("+seed=")]
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), entry)
    entries.append((test, plain, list(SEEDS) + [seed for seed in own if seed not in SEEDS]))

runs = []
for source in sources:
    for simulator in args.simulators:
        for clock in source.clocks:
            for test, plain, seeds in entries:
                if (source.tests and test not in source.tests) or (args.tests and test not in args.tests):
                    continue
                for seed in seeds:
                    plusargs = plain + [f"+seed={seed}", f"+period_ns={clock}"]
                    runs.append(Run(source, simulator, clock, test, plusargs, seed, source.expect))
            if simulator == "sim" and source.expect == "PASS" and (not args.tests or "reset_x" in args.tests):
                runs.append(Run(source, simulator, clock, "reset_x", [f"+period_ns={clock}"], 1, "PASS"))


# Build each source set once per simulator
# The simulator's own builds are kept in a cache folder of the set, made by
# a first run before the others start.
def build_verilator(source):
    folder = work / source.name / "verilator"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(source.files + [str(source.folder / "tb" / "tellurite_det_tb.sv")]) + "\n")
    say(f"building {source.name} with Verilator")
    start = time.time()
    line = VERILATOR_BUILD + ["-j", str(args.build_jobs), "--Mdir", str(folder / "obj"), "-f", str(file_list)]
    status, output = run_command(line, root, folder / "build.log", 3600)
    binary = folder / "obj" / "bench"
    if status != 0 or not binary.is_file():
        return None, f"Verilator build failed (exit {status}), see {folder / 'build.log'}"
    say(f"built {source.name} with Verilator in {time.time() - start:.0f} s")
    return binary, None


def sim_file_list(source, top_file, name):
    folder = work / source.name / "sim"
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    file_list.write_text("\n".join(source.files + [str(top_file)]) + "\n")
    return file_list


def sim_line(source, run):
    cache = work / source.name / "sim" / "cache"
    cache.mkdir(parents=True, exist_ok=True)
    if run.name == "reset_x":
        file_list = sim_file_list(source, source.folder / "tb" / "reset_x_tb.sv", "reset_x")
        return shlex.split(args.reset_sim) + [str(file_list)] + run.plusargs
    file_list = sim_file_list(source, source.folder / "tb" / "tellurite_det_tb.sv", "bench")
    return [word.replace("{cache}", str(cache)) for word in shlex.split(args.sim)] + [str(file_list)] + run.plusargs


binaries = {}
if "verilator" in args.simulators:
    with ThreadPoolExecutor(max_workers=max(1, 8 // args.build_jobs)) as pool:
        wanted = [source for source in sources if not source.problem]
        for source, (binary, problem) in zip(wanted, pool.map(build_verilator, wanted)):
            binaries[source.name] = (binary, problem)
            if problem:
                say(f"{source.name}: {problem}")


# Judge a run
# A run passes only with exit status 0, a last verdict of BENCH PASS (or
# reset_x PASS), no failing verdict and no error report. A time-out, a crash
# or a missing verdict is a failure.
def judge(run, status, output):
    lines = output.splitlines()
    if status is None:
        return "FAIL", f"timed out after {args.timeout} s"
    pass_word, fail_word = ("reset_x PASS", "reset_x FAIL") if run.name == "reset_x" else ("BENCH PASS", "BENCH FAIL")
    verdicts = [line.strip() for line in lines if line.strip().startswith((pass_word, fail_word))]
    errors = [line.strip() for line in lines if ERROR_LINE.search(line)]
    notes = [line.strip() for line in lines if line.startswith("[")]
    last = notes[-1] if notes else (lines[-1].strip() if lines else "no output")
    if run.name == "reset_x":
        last = verdicts[-1] if verdicts else last
    if status != 0:
        return "FAIL", f"exit {status}: {errors[0] if errors else last}"
    if not verdicts:
        return "FAIL", f"no verdict: {last}"
    if not verdicts[-1].startswith(pass_word) or any(verdict.startswith(fail_word) for verdict in verdicts):
        return "FAIL", last
    if errors:
        return "FAIL", errors[0]
    return "PASS", last


def do_run(run):
    source = run.source
    log = work / source.name / run.simulator / "logs" / f"{run.clock}_{run.name}_s{run.seed}.log"
    if source.problem:
        run.result, run.message = "FAIL", source.problem
        return run
    if run.simulator == "verilator":
        binary, problem = binaries.get(source.name, (None, "not built"))
        if problem:
            run.result, run.message = "FAIL", problem
            return run
        line = [str(binary), "+verilator+seed+1"] + run.plusargs
    else:
        line = sim_line(source, run)
    status, output = run_command(line, root, log, args.timeout)
    run.result, run.message = judge(run, status, output)
    return run


# Warm each set's simulator cache with its first run, then run the rest
started = time.time()
done = 0
first_runs = []
seen = set()
for run in runs:
    key = (run.source.name, run.simulator)
    if run.simulator == "sim" and key not in seen:
        seen.add(key)
        first_runs.append(run)
rest = [run for run in runs if run not in first_runs]
say(f"{len(runs)} runs, {args.jobs} at a time")
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for batch in (first_runs, rest):
        for run in pool.map(do_run, batch):
            done += 1
            mark = "" if run.result == run.expect else f" (expected {run.expect})"
            say(f"[{done}/{len(runs)}] {run.source.name} {run.simulator} {run.clock} ns {run.name} seed {run.seed}: "
                f"{run.result}{mark}")


# Table of every run
print()
header = ("set", "simulator", "clock", "run", "seed", "result", "last message")
rows = [(run.source.name, run.simulator, f"{run.clock}", run.name, f"{run.seed}",
         run.result if run.result == run.expect else f"{run.result}!", run.message[:140]) for run in runs]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(6)]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[6])
print()

# Verdict
# Every run must give its expected result: PASS, and FAIL for the planted
# fault, which the copy run must catch at every clock.
unexpected = [run for run in runs if run.result != run.expect]
for source in sources:
    if source.expect == "FAIL":
        for clock in source.clocks:
            caught = [run for run in runs if run.source is source and run.clock == clock and run.result == "FAIL"]
            if not caught:
                say(f"planted fault {source.name} not caught at {clock} ns")
passed = sum(run.result == "PASS" for run in runs)
say(f"{passed} passed, {len(runs) - passed} failed, {len(unexpected)} differ from the expectation "
    f"(! in the table), in {time.time() - started:.0f} s")
sys.exit(1 if unexpected or not runs else 0)
