#!/usr/bin/env python3
# Macro clock pulses in the workload run

import argparse
import json
import re
import shlex
import subprocess
import sys
import threading
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import MACRO_MASTERS, Netlist, RunError, find_macros, kit_flavors, model_directions  # noqa: E402

MACROS = 8
TEST = "workload"
PERIOD_NS = 0.8
WATCH = "macro_clock_watch"
BENCH_TOP = "tellurite_det_tb"
BENCH_DUT = "dut"
SHOWN_FAULTS = 5
COUNT_FIELDS = ("cycles", "pulses", "requests", "unrequested", "missed", "unknown", "unsettled", "first", "last")

# Schedule share of each bank kind
SCHEDULE = {"u_survivor": Fraction(3, 8), "u_reorder": Fraction(1, 2)}

# Weight bank traffic
# A copy reads all ten rows of a set from both banks, and a store write is a
# read and a merged write-back on the bank of its word. Words 2 and 3 of each
# row go to bank 1, so each bank holds 20 of the 40 words of a set.
COPY_ROWS = 10
SET_WORDS = 40
BANKS = 2
WRITE_PULSES = 2


def say(text):
    print(f"macro clocks: {text}", flush=True)


def verilog_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


# Write the watch module
# It runs as a second top beside the bench and reaches each macro model by
# hierarchical names, where an escaped name needs a space before the pin.
# Without delays the gated edge falls in the same time step as the main
# clock's edge, in no defined order, so each cycle is judged at a strobe an
# eighth of a period later. A pulse counts for the cycle when its time equals
# the edge's, and ce_in, we_in and addr_in read at the strobe stand for their
# values at the edge only if none of them changed since. A cycle in which one
# did is counted as unsettled and fails the check.
def write_watch(path, macros):
    report = " ".join(f"{field} %0d" for field in COUNT_FIELDS)
    values = ", ".join(field if field == "cycles" else f"{field}[index]" for field in COUNT_FIELDS)
    lines = [
        "// Macro clock watch for the workload run",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {WATCH};",
        "",
        f"  localparam int MACROS = {len(macros)};",
        f"  localparam int SHOWN = {SHOWN_FAULTS};",
        "",
        "  logic [MACROS-1:0] macro_clk;",
        "  logic [MACROS-1:0] ce;",
        "  logic [MACROS-1:0] control_unknown;",
        "  real control_time [MACROS];",
        "  real pulse_times [MACROS][$];",
        "  string names [MACROS];",
        "",
        "  bit counting = 1'b0;",
        "  bit cycle_open = 1'b0;",
        "  real edge_time = -1.0;",
        "  real start_time = 0.0;",
        "  int cycles = 0;",
        "  int pulses [MACROS];",
        "  int requests [MACROS];",
        "  int unrequested [MACROS];",
        "  int missed [MACROS];",
        "  int unknown [MACROS];",
        "  int unsettled [MACROS];",
        "  int shown [MACROS];",
        "  int first [MACROS];",
        "  int last [MACROS];",
    ]

    # Connect each macro
    for index, (instance, cell) in enumerate(macros):
        scope = f"{BENCH_TOP}.{BENCH_DUT}.\\{instance} "
        lines += [
            "",
            f"  // Reach {instance}",
            f'  initial names[{index}] = "{verilog_string(instance)}";',
            f"  assign macro_clk[{index}] = {scope}.clk;",
            f"  assign ce[{index}] = {scope}.ce_in;",
            f"  assign control_unknown[{index}] = $isunknown({{{scope}.ce_in, {scope}.we_in, {scope}.addr_in}});",
            "",
            f"  always @({scope}.ce_in or {scope}.we_in or {scope}.addr_in)",
            f"    control_time[{index}] = $realtime;",
        ]

    lines += [
        "",
        "  function automatic void show(int index, string what, real at);",
        "    if (shown[index] < SHOWN)",
        '      $display("macro clocks watch: %s %s at %0.3f ns", names[index], what, at);',
        "    shown[index]++;",
        "  endfunction",
        "",
        "  // Judge one macro's cycle at the strobe",
        "  function automatic void close_cycle(int index);",
        "    int at_edge = 0;",
        "    bit request = ce[index] === 1'b1;",
        "    for (int k = 0; k < pulse_times[index].size(); k++) begin",
        "      if (pulse_times[index][k] == edge_time) begin",
        "        at_edge++;",
        "      end else begin",
        "        unrequested[index]++;",
        '        show(index, "pulse away from a main clock edge", pulse_times[index][k]);',
        "      end",
        "    end",
        "    pulse_times[index].delete();",
        "    if (control_time[index] >= edge_time) begin",
        "      unsettled[index]++;",
        '      show(index, "control change between edge and strobe", edge_time);',
        "    end",
        "    if (request)",
        "      requests[index]++;",
        "    if (at_edge > (request ? 1 : 0)) begin",
        "      unrequested[index] += at_edge - (request ? 1 : 0);",
        '      show(index, "pulse without a request", edge_time);',
        "    end",
        "    if (request && at_edge == 0) begin",
        "      missed[index]++;",
        '      show(index, "request without a pulse", edge_time);',
        "    end",
        "    if (at_edge > 0) begin",
        "      if (first[index] < 0)",
        "        first[index] = cycles;",
        "      last[index] = cycles;",
        "    end",
        "    if (at_edge > 0 && control_unknown[index]) begin",
        "      unknown[index]++;",
        '      show(index, "unknown control at a pulse", edge_time);',
        "    end",
        "  endfunction",
        "",
        "  function automatic void close_all();",
        "    cycles++;",
        "    for (int index = 0; index < MACROS; index++)",
        "      close_cycle(index);",
        "    cycle_open = 1'b0;",
        "  endfunction",
        "",
        "  // Start at the end of reset",
        f"  initial begin",
        f"    for (int index = 0; index < MACROS; index++) begin",
        "      pulses[index] = 0;",
        "      requests[index] = 0;",
        "      unrequested[index] = 0;",
        "      missed[index] = 0;",
        "      unknown[index] = 0;",
        "      unsettled[index] = 0;",
        "      shown[index] = 0;",
        "      first[index] = -1;",
        "      last[index] = -1;",
        "      control_time[index] = -1.0;",
        "    end",
        f"    @(posedge {BENCH_TOP}.rst_n);",
        "    start_time = $realtime;",
        "    for (int index = 0; index < MACROS; index++)",
        "      pulse_times[index].delete();",
        "    counting = 1'b1;",
        '    $display("macro clocks watch: counting from %0.3f ns, %0d macros", start_time, MACROS);',
        "  end",
        "",
        "  // Count pulses",
        "  for (genvar index = 0; index < MACROS; index++) begin : g_macro",
        "    always @(posedge macro_clk[index])",
        "      if (counting) begin",
        "        pulses[index]++;",
        "        pulse_times[index].push_back($realtime);",
        "      end",
        "  end",
        "",
        "  // Close each main clock cycle at its strobe",
        f"  always @(posedge {BENCH_TOP}.clk)",
        "    if (counting) begin",
        "      edge_time = $realtime;",
        "      cycle_open = 1'b1;",
        f"      #({BENCH_TOP}.clk_period / 8.0);",
        "      close_all();",
        "    end",
        "",
        "  // Report at the end of the run",
        "  final begin",
        "    if (cycle_open)",
        "      close_all();",
        "    for (int index = 0; index < MACROS; index++)",
        f'      $display("macro clocks watch: macro %0d %s {report}",',
        f"               index, names[index], {values});",
        '    $display("macro clocks watch: done, %0d macros, %0d cycles from %0.3f to %0.3f ns", MACROS, cycles,',
        "             start_time, $realtime);",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# Simulator run

REPORT_LINE = re.compile(r"^macro clocks watch: macro (\d+) (\S+) "
                         + " ".join(rf"{field} (-?\d+)" for field in COUNT_FIELDS) + "$")
DONE_LINE = re.compile(r"^macro clocks watch: done, (\d+) macros, (\d+) cycles")
MODEL_ERROR = re.compile(r"fakeram\w*: unknown control")
PROGRESS_LINE = re.compile(r"\] (test |case |weight store|sent \d+ of|\d+ symbols accepted|\d+ AHB transfers)")


def simulate(command, file_list, plusargs, cwd, log_path, timeout):
    line = shlex.split(command) + [str(file_list)] + plusargs
    say(f"running {' '.join(line)}")
    say(f"  in {cwd}, log {log_path}")
    try:
        process = subprocess.Popen(line, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise RunError(f"simulator does not start: {error}")
    killed = threading.Event()

    def kill():
        killed.set()
        process.kill()

    timer = threading.Timer(timeout, kill)
    timer.start()
    output = []
    try:
        with open(log_path, "w") as log:
            for text in process.stdout:
                log.write(text)
                text = text.rstrip("\n")
                output.append(text)
                if text.startswith("macro clocks watch:") or text.startswith("BENCH ") \
                        or PROGRESS_LINE.search(text):
                    print("  " + text, flush=True)
        status = process.wait()
    finally:
        timer.cancel()
    if killed.is_set():
        raise RunError(f"simulation killed after {timeout:.0f} s (log {log_path})")
    return status, output


# Read the watch report
def read_report(output, macros, log_path):
    counts = {}
    done = None
    for text in output:
        match = REPORT_LINE.match(text)
        if match:
            index = int(match.group(1))
            if index in counts:
                raise RunError(f"the watch reports macro {index} twice (log {log_path})")
            counts[index] = {"name": match.group(2)}
            counts[index].update({field: int(value) for field, value in zip(COUNT_FIELDS, match.groups()[2:])})
        elif text.startswith("macro clocks watch: macro "):
            raise RunError(f"cannot parse the watch line '{text}' (log {log_path})")
        match = DONE_LINE.match(text)
        if match:
            done = (int(match.group(1)), int(match.group(2)))
    if done is None:
        for text in output[-5:]:
            say(f"  {text}")
        raise RunError(f"no watch report in the log {log_path}")
    if done[0] != len(macros) or sorted(counts) != list(range(len(macros))):
        raise RunError(f"the watch reports {len(counts)} macros and closes on {done[0]}, "
                       f"the netlist has {len(macros)} (log {log_path})")
    for index, (instance, _) in enumerate(macros):
        if counts[index]["name"] != instance:
            raise RunError(f"the watch reports macro {index} as {counts[index]['name']}, expected {instance}")
        if counts[index]["cycles"] != done[1]:
            raise RunError(f"the watch counts {counts[index]['cycles']} cycles for {instance} "
                           f"and {done[1]} in all (log {log_path})")
    if done[1] == 0:
        raise RunError(f"the watch counted no cycle after reset (log {log_path})")
    return [counts[index] for index in range(len(macros))]


# Read the bench's own counts
def bench_figures(output):
    figures = {}
    patterns = {
        "period": r"\] test \S+, seed \d+, clk ([\d.]+) ns",
        "sectors": r"\] (\d+) symbols accepted, \d+ checked, (\d+) sectors checked",
        "sets": r"\] weight store: (\d+) sets written",
        "resets": r"\] \d+ AHB transfers, \d+ ERROR responses, (\d+) rst_n pulses",
    }
    for key, pattern in patterns.items():
        found = [re.search(pattern, text) for text in output]
        found = [match for match in found if match]
        if len(found) == 1:
            figures[key] = found[0].groups()[-1]
        elif len(found) > 1:
            figures[key] = None
    return figures


# Derive the expected pulses of a weight bank
# Every sector end copies the next set, and the run adds a copy after reset
# and one commanded copy before its first sector. The bench reads no store
# word in this run, so store traffic is its writes alone. A further reset can
# cut a copy short, so no count is derived for a run with one.
def weight_expectation(figures):
    try:
        sectors = int(figures["sectors"])
        sets = int(figures["sets"])
        resets = int(figures["resets"])
    except (KeyError, TypeError, ValueError):
        return None, "not derived, the log does not give the sectors, sets and resets once each"
    if resets:
        return None, f"not derived, the run has {resets} further rst_n pulses"
    copies = sectors + 2
    writes = sets * SET_WORDS // BANKS
    expected = COPY_ROWS * copies + WRITE_PULSES * writes
    return expected, (f"{COPY_ROWS} rows x {copies} copies ({sectors} sector ends, reset and command) + "
                      f"{WRITE_PULSES} x {writes} store writes ({sets} sets)")


def share_text(share):
    return f"{share.numerator}/{share.denominator} = {float(share):.3f}"


def main():
    parser = argparse.ArgumentParser(description="Count each SRAM macro's clock pulses and requests in the "
                                                 "bench's workload run on a netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the SRAM macro models")
    parser.add_argument("--cells", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", type=Path, help="bench, by default tellurite_det_tb.sv beside the models")
    parser.add_argument("--work", type=Path, default=Path("build/macro_clocks"), help="folder for the run's files")
    parser.add_argument("--sim", default="", help="simulator command, to which a file list and plusargs are appended")
    parser.add_argument("--timeout", type=float, default=900, help="seconds the simulation may take")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    models = arguments.models.resolve()
    bench = (arguments.bench or arguments.models / ".." / "tellurite_det_tb.sv").resolve()
    summary = work / "macro_clocks.json"
    started = time.monotonic()
    try:
        work.mkdir(parents=True, exist_ok=True)
        summary.unlink(missing_ok=True)
        if not arguments.sim.strip():
            raise RunError("no simulator command (--sim)")
        for path in (arguments.netlist, bench):
            if not path.is_file():
                raise RunError(f"{path} is missing")

        # Check the bench's names
        # The bench reads its cases from tests/cases, so it runs in the
        # folder that holds its own tb/ and tests/.
        bench_text = bench.read_text()
        if not re.search(rf"^module {BENCH_TOP};", bench_text, re.M) \
                or not re.search(rf"^\s*tellurite_det {BENCH_DUT} \(", bench_text, re.M):
            raise RunError(f"{bench} has no module {BENCH_TOP} with the instance tellurite_det {BENCH_DUT}")
        bench_root = bench.parent.parent
        if not (bench_root / "tests/cases" / TEST).is_dir():
            raise RunError(f"{bench_root / 'tests/cases' / TEST} is missing")

        # Read the netlist and collect the models
        say(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        flavors = sorted({match.group(1) for cell in netlist.cells.values()
                          for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", cell)] if match})
        cell_files = kit_flavors(str(arguments.cells), flavors, work)
        macro_files = [str(models / f"{name}.sv") for name in MACRO_MASTERS]
        for path in macro_files:
            if not Path(path).is_file():
                raise RunError(f"{path} is missing")
        say(f"module {netlist.module}: {len(netlist.cells)} instances, flavors {' '.join(flavors)}, "
            f"macro models from {models}")
        macros = find_macros(netlist, model_directions(macro_files))
        say(f"{len(macros)} macros: {', '.join(f'{instance} ({cell})' for instance, cell in macros)}")
        if len(macros) != MACROS:
            raise RunError(f"the netlist has {len(macros)} macros, expected {MACROS}")

        # Write the watch and the file list
        watch = work / f"{WATCH}.sv"
        write_watch(watch, macros)
        file_list = work / "macro_clocks.f"
        file_list.write_text("\n".join(cell_files + macro_files + [str(arguments.netlist.resolve()), str(bench),
                                                                   str(watch)]) + "\n")
        say(f"watch in {watch}, file list {file_list}")

        # Run the workload
        log_path = work / "macro_clocks_sim.log"
        plusargs = [f"+test={TEST}", f"+period_ns={PERIOD_NS}"]
        run_start = time.monotonic()
        status, output = simulate(arguments.sim, file_list, plusargs, bench_root, log_path, arguments.timeout)
        seconds = time.monotonic() - run_start
        say(f"simulation ended with status {status} after {seconds:.0f} s")
        counts = read_report(output, macros, log_path)
        figures = bench_figures(output)
    except RunError as error:
        say(f"error: {error}")
        say("FAIL: the check did not run to its end")
        return 1

    # Judge the bench run
    faults = []
    verdicts = [text for text in output if text.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        reason = ""
        if "BENCH FAIL" in output and output.index("BENCH FAIL") > 0:
            reason = f", after '{output[output.index('BENCH FAIL') - 1].strip()}'"
        faults.append(f"the bench did not end in its pass line ({', '.join(verdicts) or 'no verdict'}{reason})")
    if figures.get("period") is None or abs(float(figures["period"]) - PERIOD_NS) > 1e-6:
        faults.append(f"the bench did not report clk at {PERIOD_NS:.3f} ns")
    if status != 0:
        faults.append(f"simulator exit status {status}")
    errors = [text for text in output if MODEL_ERROR.search(text)]
    if errors:
        faults.append(f"{len(errors)} unknown-control messages of the SRAM models, the first '{errors[0].strip()}'")

    # Report each macro
    say(f"{counts[0]['cycles']} main clock cycles from the end of reset")
    expected, derivation = weight_expectation(figures)
    results = []
    for (instance, cell), count in zip(macros, counts):
        share = count["pulses"] / count["cycles"]
        kind = instance.split(".")[0]
        line = f"{instance} ({cell}): {count['pulses']} pulses, {count['requests']} requests, busy {share:.3f}"
        if count["first"] >= 0:
            span = count["last"] - count["first"] + 1
            line += f" ({count['pulses'] / span:.3f} over its {span} cycles from first to last pulse)"
        if kind in SCHEDULE:
            line += f", schedule {share_text(SCHEDULE[kind])}"
        elif kind == "u_weights":
            line += ", schedule copies and AHB accesses only"
            if expected is None:
                line += f", expected count {derivation}"
            else:
                verdict = "matches" if count["pulses"] == expected else "differs from"
                line += f", {verdict} the {expected} derived from the log"
        else:
            line += ", no schedule share known"
        say(line)
        bad = {field: count[field] for field in ("unrequested", "missed", "unknown", "unsettled") if count[field]}
        if bad:
            say(f"  {', '.join(f'{value} {field}' for field, value in bad.items())}")
        results.append(dict(count, instance=instance, cell=cell))
    if expected is not None:
        say(f"weight bank count from the log: {derivation}")

    # Judge the clocks
    labels = {
        "unrequested": "pulses without a request",
        "missed": "requests without a pulse",
        "unknown": "pulses with unknown ce_in, we_in or addr_in",
        "unsettled": "cycles with controls moving at the edge",
    }
    for field, label in labels.items():
        total = sum(count[field] for count in counts)
        if total:
            names = [macro[0] for macro, count in zip(macros, counts) if count[field]]
            faults.append(f"{total} {label} on {', '.join(names)}")
    summary.write_text(json.dumps({"macros": results, "faults": faults, "seconds": round(seconds)}, indent=1) + "\n")
    say(f"done in {time.monotonic() - started:.0f} s, summary in {summary}")
    if faults:
        say(f"FAIL: {'; '.join(faults)}")
        return 1
    say(f"PASS: every pulse of the {len(macros)} macros answers a request and every request has its pulse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
