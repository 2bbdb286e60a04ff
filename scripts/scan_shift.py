#!/usr/bin/env python3
# Scan shift test

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

CHAINS = 32
HCLK_CHAIN = 31
MARGIN = 64
MAX_CYCLES = 16384
MAX_TRACE = 1000


class RunError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


# Netlist reading

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), path.read_text())
        self.tokens = [(match.start(), match.group(0), match.group(1), match.group(2), match.group(3))
                       for match in TOKEN.finditer(self.text)]
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.cells = {}
        self.pins = {}
        self.module = None
        self.parse()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        raise RunError(f"{self.path}:{self.line_of(offset)}: {what}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[2] is not None:
            return token[2]
        if token[3] is not None:
            return token[3]
        self.fail(f"expected a name, found '{token[1]}'")

    def number(self):
        token = self.take()
        if token[4] is None or "'" in token[4]:
            self.fail(f"expected a number, found '{token[1]}'")
        return int(token[4])

    # Read one net, a bit or a part select, a constant or a concatenation
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if token[4] is not None:
            self.take()
            return [f"const:{token[4]}"]
        base = self.name()
        if self.peek()[1] != "[":
            return [base]
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{base}[{high}]"]

    def declaration(self, kind):
        high = low = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
        while True:
            base = self.name()
            if kind in ("input", "output"):
                if high is None:
                    names = [base]
                else:
                    names = [f"{base}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, cell):
        instance = self.name()
        if instance in self.cells:
            self.fail(f"instance {instance} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[instance] = cell
        self.pins[instance] = pins

    def parse(self):
        while self.position < len(self.tokens):
            word = self.peek()[1]
            if word == "module":
                if self.module is not None:
                    self.fail("more than one module")
                self.take()
                self.module = self.name()
                while self.take()[1] != ";":
                    pass
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "wire", "inout"):
                self.take()
                self.declaration(word)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(self.name())
        if self.module is None:
            self.fail("no module")


# Pin directions of the cells and macros

def model_directions(paths):
    directions = {}
    module = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
    port = re.compile(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", re.S)
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in module.finditer(text):
            pins = directions.setdefault(match.group(1), {})
            for declaration in port.finditer(match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg|signed)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    pins[name] = declaration.group(1)
    return directions


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)


def cell_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("SDFH"):
        return "rise"
    if cell.startswith("SDFL"):
        return "fall"
    if re.match(r"(DFF|DHL|DLL|ASYNC|SDFF)", cell):
        return "register"
    return "logic"


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        missing = set()
        for instance, cell in netlist.cells.items():
            pins = directions.get(base_cell(cell))
            if pins is None:
                missing.add(cell)
                continue
            for pin, nets in netlist.pins[instance].items():
                if pins.get(pin) is None:
                    raise RunError(f"{instance} ({cell}) has no pin {pin} in its model")
                if pins[pin] != "output":
                    continue
                for net in nets:
                    self.drivers.setdefault(net, []).append((instance, pin))
        if missing:
            raise RunError(f"no model for the cells {', '.join(sorted(missing))}")

    def kind(self, instance):
        return cell_kind(self.netlist.cells[instance])

    def net(self, instance, pin):
        nets = self.netlist.pins[instance].get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]

    # Follow a net back through buffers and inverters
    # Returns what drives it (a port, a flip-flop's QN or anything else) and
    # the number of inversions on the way. Clock gates are passed only for
    # clock nets. A list given as path gets the cells passed, the last one
    # nearest to the source.
    def trace(self, net, through_gates=False, path=None):
        inversions = 0
        for _ in range(MAX_TRACE):
            if net is None:
                return ("open", "", inversions)
            if net.startswith("const:"):
                return ("constant", net[6:], inversions)
            if net in self.netlist.inputs:
                return ("port", net, inversions)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            drivers = self.drivers.get(net, [])
            if not drivers:
                return ("open", net, inversions)
            if len(drivers) > 1:
                return ("contention", net, inversions)
            instance, pin = drivers[0]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.net(instance, "A")
            elif kind == "gate" and through_gates:
                net = self.net(instance, "CLK")
            elif kind in ("rise", "fall") and pin == "QN":
                return ("flop", instance, inversions)
            else:
                return ("cell", instance, inversions)
            if path is not None:
                path.append(instance)
        return ("loop", net, inversions)

    # Tell whether a tie cell drives a net
    def tied(self, net):
        for _ in range(MAX_TRACE):
            if net not in self.netlist.aliases:
                break
            net = self.netlist.aliases[net]
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and re.match(r"TIE(LO|HI)", self.netlist.cells[drivers[0][0]]) is not None


def describe(source):
    kind, name, _ = source
    if kind == "port":
        return f"port {name}"
    if kind == "flop":
        return f"flip-flop {name}"
    if kind == "open":
        return "no driver" if not name else f"undriven net {name}"
    return f"{kind} {name}"


# Chain order

def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or fields[2] not in ("rise", "fall"):
                raise RunError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            name = re.sub(r"\\(.)", r"\1", fields[1])
            chains.setdefault(int(fields[0]), []).append((name, fields[2]))
    return chains


# Cycles from scan_in to scan_out
# Times count half periods from the rising edge after which a bit is driven.
# A flip-flop takes the bit at its first edge after the bit reached it, and
# scan_out is sampled just after a rising edge.
def shift_latency(edges):
    time = 0
    for edge in edges:
        time += 1
        if time % 2 != (edge == "fall"):
            time += 1
    return (time + 1) // 2


# Pass the scan_en gate at a chain's end
# Release 1.5 takes each chain's last register through a spare AND2, or a
# NAND2 and the inverter behind it, whose other input is scan_en. That input
# must come from the port through buffers, where repair may have put
# inverter pairs, and not inverted. Returns the inversions through the gate,
# or what is wrong with it.
END_GATES = {"AND2": 0, "NAND2": 1}


def end_gate(design, gate, path, previous):
    netlist = design.netlist
    cell = netlist.cells[gate]
    name = f"{gate} ({cell})"
    match = re.match(r"(N?AND2)x", cell)
    if match is None:
        return None, f"{name}, which is no AND2 or NAND2"
    if match.group(1) == "NAND2" and (not path or design.kind(path[-1]) != "inverter"):
        return None, f"{name}, a NAND2 with no inverter behind it"
    inputs = sorted(pin for pin in netlist.pins[gate] if pin != "Y")
    if inputs != ["A", "B"]:
        return None, f"{name}, whose pins are {', '.join(sorted(netlist.pins[gate]))}"

    # Find the chain input and the scan_en input
    sources = {pin: design.trace(design.net(gate, pin)) for pin in inputs}
    chain_pins = [pin for pin in inputs if sources[pin][:2] == previous]
    if len(chain_pins) != 1:
        return None, (f"{name}, {'both' if chain_pins else 'neither'} of whose inputs come from "
                      f"{describe(previous + (0,))}")
    enable_pin = "B" if chain_pins[0] == "A" else "A"
    enable = sources[enable_pin]
    if enable[:2] != ("port", "scan_en") or enable[2] % 2:
        return None, (f"{name}, whose {enable_pin} comes from {describe(enable)}"
                      f"{' inverted' if enable[2] % 2 else ''}, not from scan_en")
    return sources[chain_pins[0]][2] + END_GATES[match.group(1)], None


def analyse_chain(design, chain, entries):
    problems = []
    edges = []
    inversions = 0
    domain = "hclk" if chain == HCLK_CHAIN else "clk"
    previous = ("port", f"scan_in[{chain}]")
    netlist = design.netlist
    for name, listed_edge in entries:
        cell_edge = design.kind(name) if name in netlist.cells else None
        if cell_edge not in ("rise", "fall"):
            problems.append(f"{name} is not a scan flip-flop of the netlist")
            edges.append(listed_edge)
            inversions += 1
            previous = ("flop", name)
            continue

        # Find the clock port and the edge
        kind, port, clock_inversions = design.trace(design.net(name, "CLK"), through_gates=True)
        edge = cell_edge
        if clock_inversions % 2:
            edge = "fall" if cell_edge == "rise" else "rise"
        if (kind, port) != ("port", domain):
            problems.append(f"{name} is clocked from {describe((kind, port, 0))}, not from {domain}")
        if edge != listed_edge:
            problems.append(f"{name} shifts on the {edge} edge, the chain file says {listed_edge}")
        edges.append(edge)

        # Check the scan enable
        kind, port, enable_inversions = design.trace(design.net(name, "SE"))
        if (kind, port) != ("port", "scan_en") or enable_inversions % 2:
            problems.append(f"SE of {name} comes from {describe((kind, port, 0))}"
                            f"{' inverted' if enable_inversions % 2 else ''}, not from scan_en")

        # Follow the scan input back
        source = design.trace(design.net(name, "SI"))
        if source[:2] != previous:
            problems.append(f"SI of {name} comes from {describe(source)}, "
                            f"not from {describe(previous + (0,))}")
        inversions += source[2] + 1
        previous = ("flop", name)

    path = []
    source = design.trace(f"scan_out[{chain}]", path=path)
    gate = None
    if source[0] == "cell" and previous[0] == "flop":
        through, problem = end_gate(design, source[1], path, previous)
        if problem:
            problems.append(f"scan_out[{chain}] comes from {problem}")
        else:
            gate = source[1]
            inversions += through
    elif source[:2] != previous:
        problems.append(f"scan_out[{chain}] comes from {describe(source)}, not from {describe(previous + (0,))}")
    inversions += source[2]
    return {
        "gate": gate,
        "length": len(entries),
        "falling": edges.count("fall"),
        "latency": shift_latency(edges),
        "inverting": inversions % 2 == 1,
        "problems": problems,
    }


# Shift vectors

# Walk a one and a zero, then add random bits
def chain_pattern(seed, chain, length):
    generator = random.Random(seed * 1000 + chain)
    walking_one = [int(bit == group) for group in range(8) for bit in range(8)]
    walking_zero = [1 - bit for bit in walking_one]
    bits = walking_one + walking_zero
    bits += [generator.getrandbits(1) for _ in range(max(0, length - len(bits)))]
    return bits[:length]


def write_vectors(path, results, seed):
    cycles = max(result["latency"] + result["length"] + MARGIN for result in results.values())
    if cycles > MAX_CYCLES:
        raise RunError(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")
    patterns = {chain: chain_pattern(seed, chain, cycles) for chain in results}
    with open(path, "w") as file:
        for cycle in range(cycles):
            drive = expected = compare = 0
            for chain, result in results.items():
                drive |= patterns[chain][cycle] << chain
                offset = cycle - result["latency"]
                if offset >= 0:
                    expected |= (patterns[chain][offset] ^ result["inverting"]) << chain
                    compare |= 1 << chain
            file.write(f"{drive:08x} {expected:08x} {compare:08x}\n")
    return cycles


# Simulation

def kit_flavors(cell_dir, flavors, work):
    kit_files = sorted(str(path) for path in Path(cell_dir).glob("asap7sc7p5t_*.v"))
    if not kit_files:
        raise RunError(f"no cell models in {cell_dir}")
    empty = Path(cell_dir) / "empty.v"
    if empty.exists():
        kit_files.append(str(empty))
    files = list(kit_files)

    # Copy the models for each other threshold flavor
    # The kit ships only the RVT views. The other flavors have the same
    # function, so their copies rename the modules and drop the primitives,
    # which the RVT files define once.
    for flavor in flavors:
        if flavor == "R":
            continue
        copy = work / f"cells_{flavor}.v"
        with open(copy, "w") as output:
            for path in kit_files:
                text = Path(path).read_text()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                text = re.sub(r"\b(module\s+\w+?)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
                output.write(text)
                output.write("\n")
        files.append(str(copy))
    return files


# SRAM macros

MACRO_MASTERS = ("fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32")
MACRO_PINS = ("clk", "ce_in", "we_in", "addr_in")


def find_macros(netlist, directions):
    macros = sorted((instance, cell) for instance, cell in netlist.cells.items() if cell in MACRO_MASTERS)
    if not macros:
        raise RunError(f"no instance of {', '.join(MACRO_MASTERS)} in {netlist.path}, "
                       f"so no SRAM access can be watched")
    for instance, cell in macros:
        missing = [pin for pin in MACRO_PINS if pin not in directions.get(cell, {})]
        if missing:
            raise RunError(f"the model of {cell} has no pin {', '.join(missing)}")
    return macros


def verilog_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


# Write the watch module that the testbench instantiates
# Each macro is reached by a hierarchical reference to its model's pins, and
# the escaped name needs the space before the pin select.
def write_watch(path, macros, count_pulses=False):
    lines = [
        "// SRAM watch for the scan shift test",
        "",
        "module scan_macro_watch;",
        "",
        f"  localparam int MACROS = {len(macros)};",
        "",
        "  int accesses [MACROS] = '{default: 0};",
        "",
        "  function automatic int total();",
        "    total = 0;",
        "    foreach (accesses[index])",
        "      total += accesses[index];",
        "  endfunction",
    ]
    for index, (instance, cell) in enumerate(macros):
        scope = f"scan_shift_tb.dut.\\{instance} "
        name = verilog_string(f"{instance} ({cell})")
        lines += [
            "",
            f"  // Watch {verilog_string(instance)}",
            f"  int cycle_{index} = 0;",
            "",
            f"  always @(posedge {scope}.clk) begin",
            f"    if (scan_shift_tb.scan_en === 1'b1 && ({scope}.ce_in !== 1'b0 || {scope}.we_in !== 1'b0)) begin",
            f"      accesses[{index}]++;",
            f'      $error("scan shift tb: macro %s accessed in shift at cycle %0d: ce_in=%b we_in=%b addr_in=%h",',
            f'             "{name}", cycle_{index}, {scope}.ce_in, {scope}.we_in, {scope}.addr_in);',
            "    end",
            f"    cycle_{index}++;",
            "  end",
        ]
        if count_pulses:
            lines += [
                "",
                f"  int pulses_{index} = 0;",
                "",
                f"  always @(posedge {scope}.clk)",
                "    if (scan_shift_tb.scan_en === 1'b1)",
                f"      pulses_{index}++;",
            ]

    # Report the clock pulses after the testbench's own report
    if count_pulses:
        lines += ["", "  final begin"]
        for index, (instance, _) in enumerate(macros):
            lines.append(f'    $display("scan macro watch: %s clock pulses in shift %0d", '
                         f'"{verilog_string(instance)}", pulses_{index});')
        lines.append("  end")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


# Simulator run

ERROR_LINE = re.compile(r"\b(error|fatal)\b|\bassert(ion)?\b", re.I)
PULSE_LINE = re.compile(r"^scan macro watch: (\S+) clock pulses in shift (\d+)$")
ACCESS_LINE = re.compile(r"scan shift tb: macro (\S+) \((\w+)\) accessed in shift at cycle (\d+): "
                         r"ce_in=(\S) we_in=(\S) addr_in=(\S+)")
SHOWN_ERRORS = 10


def simulate(command, file_list, vectors, work, log_path, timeout):
    line = shlex.split(command) + [str(file_list), f"+vectors={vectors}"]
    say(f"running {' '.join(line)}")
    run = {"chains": {}, "failed": None, "watched": None, "reported": None, "errors": [], "accesses": [],
           "pulses": []}
    try:
        process = subprocess.Popen(line, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise RunError(f"simulator does not start: {error}")
    killed = threading.Event()

    def kill():
        killed.set()
        process.kill()

    timer = threading.Timer(timeout, kill)
    timer.start()
    try:
        with open(log_path, "w") as log:
            for text in process.stdout:
                log.write(text)
                text = text.rstrip()
                shown = False
                match = re.search(r"scan shift tb: chain (\d+) (PASS|FAIL)(.*)", text)
                if match:
                    run["chains"][int(match.group(1))] = (match.group(2) == "PASS", match.group(3).strip(", "))
                match = re.search(r"scan shift tb: done, (\d+) chains failed", text)
                if match:
                    run["failed"] = int(match.group(1))
                match = re.search(r"scan shift tb: watching (\d+) macros", text)
                if match:
                    run["watched"] = int(match.group(1))
                match = re.search(r"scan shift tb: (\d+) macro accesses in shift", text)
                if match:
                    run["reported"] = int(match.group(1))
                match = PULSE_LINE.match(text)
                if match:
                    run["pulses"].append((match.group(1), int(match.group(2))))
                match = ACCESS_LINE.search(text)
                if match:
                    run["accesses"].append({
                        "macro": match.group(1), "master": match.group(2), "cycle": int(match.group(3)),
                        "ce_in": match.group(4), "we_in": match.group(5), "addr_in": match.group(6),
                    })
                if ERROR_LINE.search(text):
                    run["errors"].append(text)
                    shown = len(run["errors"]) <= SHOWN_ERRORS
                    if len(run["errors"]) == SHOWN_ERRORS + 1:
                        say("  further error lines only in the log")
                elif "scan shift tb:" in text or text.startswith("scan macro watch:"):
                    shown = True
                if shown:
                    print("  " + text, flush=True)
        status = process.wait()
    finally:
        timer.cancel()
    if killed.is_set():
        raise RunError(f"simulation killed after {timeout} s (log {log_path})")

    # Check the report is whole and agrees with itself
    if run["failed"] is None or len(run["chains"]) != CHAINS:
        raise RunError(f"simulation ended with status {status} before it reported every chain (log {log_path})")
    if run["failed"] != sum(not passed for passed, _ in run["chains"].values()):
        raise RunError(f"simulation report disagrees with itself (log {log_path})")
    if run["reported"] is None or run["watched"] is None:
        raise RunError(f"simulation did not report the macro watch (log {log_path})")
    if run["reported"] != len(run["accesses"]):
        raise RunError(f"simulation counts {run['reported']} macro accesses but reports "
                       f"{len(run['accesses'])} (log {log_path})")
    if status != 0 and run["failed"] == 0 and not run["errors"]:
        raise RunError(f"simulation ended with status {status} (log {log_path})")
    run["status"] = status
    return run


ACCESS_KINDS = ("read", "write", "we_in alone", "unknown")


def access_kind(access):
    ce_in, we_in = access["ce_in"], access["we_in"]
    if ce_in == "1" and we_in == "1":
        return "write"
    if ce_in == "1" and we_in == "0":
        return "read"
    if ce_in == "0" and we_in == "1":
        return "we_in alone"
    return "unknown"


def count_kinds(accesses):
    counts = {kind: 0 for kind in ACCESS_KINDS}
    for access in accesses:
        counts[access_kind(access)] += 1
    return ", ".join(f"{counts[kind]} {kind}" for kind in ACCESS_KINDS if counts[kind])


# Sum up the accesses per macro
def report_accesses(accesses, macros):
    for instance, cell in macros:
        own = [access for access in accesses if access["macro"] == instance]
        if not own:
            say(f"  {instance} ({cell}): no access")
            continue
        cycles = [access["cycle"] for access in own]
        say(f"  {instance} ({cell}): {len(own)} accesses ({count_kinds(own)}), cycles {min(cycles)} to {max(cycles)}")
    strangers = sorted({access["macro"] for access in accesses} - {instance for instance, _ in macros})
    if strangers:
        raise RunError(f"accesses reported for macros not in the netlist: {', '.join(strangers)}")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the stitched netlist.")
    parser.add_argument("folder", type=Path, help="layout results folder with dplace.v and scan_chains.txt")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of FOLDER/dplace.v")
    parser.add_argument("--chains", type=Path, help="chain order instead of FOLDER/scan_chains.txt")
    parser.add_argument("--work", type=Path, default=Path("build/scan"), help="folder for the run's files")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM", ""),
                        help="simulator command, to which a file list and a plusarg are appended")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--models", type=Path, help="folder of the SRAM macro models instead of tb/models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds the simulation may take")
    parser.add_argument("--structure-only", action="store_true", help="check the netlist and skip the simulation")
    parser.add_argument("--macro-clocks", action="store_true",
                        help="also count rising edges of each macro's clk while scan_en is high, and fail on any")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    netlist_path = arguments.netlist or arguments.folder / "dplace.v"
    chain_path = arguments.chains or arguments.folder / "scan_chains.txt"
    work = arguments.work.resolve()
    models = (arguments.models or root / "tb/models").resolve()

    try:
        for path in (netlist_path, chain_path):
            if not path.is_file():
                raise RunError(f"{path} is missing")
        if not arguments.structure_only and not arguments.sim.strip():
            raise RunError("no simulator command (--sim)")
        work.mkdir(parents=True, exist_ok=True)

        # Read the chain order and the netlist
        chains = read_chains(chain_path)
        say(f"chain order {chain_path}: {sum(len(entries) for entries in chains.values())} flip-flops "
            f"in {len(chains)} chains")
        say(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        flavors = sorted({match.group(1) for cell in netlist.cells.values()
                          for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", cell)] if match})
        say(f"module {netlist.module}: {len(netlist.cells)} instances, flavors {' '.join(flavors)}")

        # Collect the models
        cell_files = kit_flavors(arguments.cells, flavors, work)
        macro_files = sorted(str(models / f"{name}.sv") for name in MACRO_MASTERS)
        for path in macro_files:
            if not Path(path).is_file():
                raise RunError(f"{path} is missing")
        say(f"macro models from {models}")
        directions = model_directions(cell_files + macro_files)
        design = Design(netlist, directions)

        # Find the SRAM macros
        macros = find_macros(netlist, directions)
        say(f"{len(macros)} SRAM macros to watch in shift: "
            f"{', '.join(f'{instance} ({cell})' for instance, cell in macros)}")

        # Check every register is in one chain
        listed = {}
        problems_outside = []
        spares = 0
        for chain, entries in chains.items():
            for name, _ in entries:
                if name in listed:
                    problems_outside.append(f"{name} is in chains {listed[name]} and {chain}")
                listed[name] = chain
        for instance, cell in netlist.cells.items():
            kind = cell_kind(cell)
            if kind in ("rise", "fall", "register") and instance.startswith("spare_") \
                    and design.tied(design.net(instance, "CLK")):
                spares += 1
                continue
            if kind in ("rise", "fall") and instance not in listed:
                problems_outside.append(f"scan flip-flop {instance} is in no chain")
            elif kind == "register":
                problems_outside.append(f"register {instance} ({cell}) is not a scan flip-flop")
        for chain in chains:
            if not 0 <= chain < CHAINS:
                problems_outside.append(f"chain {chain} has no scan port")
        say(f"{spares} spare flip-flops with CLK on a tie net left out")
        for problem in problems_outside[:20]:
            say(problem)
        if len(problems_outside) > 20:
            say(f"... and {len(problems_outside) - 20} more")

        # Derive length, latency and polarity
        results = {}
        for chain in range(CHAINS):
            if chain not in chains:
                say(f"chain {chain}: not in the chain order")
                continue
            result = analyse_chain(design, chain, chains[chain])
            results[chain] = result
            gate = f", through {result['gate']} with scan_en" if result["gate"] else ""
            say(f"chain {chain}: {result['length']} flip-flops ({result['falling']} falling-edge), "
                f"{result['latency']} shift cycles, {'inverting' if result['inverting'] else 'not inverting'}{gate}, "
                f"structure {'ok' if not result['problems'] else 'BAD'}")
            for problem in result["problems"][:5]:
                say(f"  {problem}")
            if len(result["problems"]) > 5:
                say(f"  ... and {len(result['problems']) - 5} more")

        # Shift the patterns
        run = None
        if not arguments.structure_only and results:
            vectors = work / "scan_vectors.txt"
            cycles = write_vectors(vectors, results, arguments.seed)
            say(f"{cycles} shift cycles with seed {arguments.seed} in {vectors}")
            watch = work / "scan_macro_watch.sv"
            write_watch(watch, macros, arguments.macro_clocks)
            say(f"macro watch in {watch}")
            file_list = work / "scan_shift.f"
            netlist_file = netlist_path.resolve()
            file_list.write_text("\n".join([str(root / "tb/scan_shift_tb.sv"), str(watch), str(netlist_file)]
                                           + macro_files + cell_files) + "\n")
            log_path = work / "scan_shift_sim.log"
            run = simulate(arguments.sim, file_list, vectors, work, log_path, arguments.timeout)
            if run["watched"] != len(macros):
                raise RunError(f"the testbench watched {run['watched']} macros, the netlist has {len(macros)}")
            if arguments.macro_clocks:
                reported = sorted(instance for instance, _ in run["pulses"])
                if reported != sorted(instance for instance, _ in macros):
                    raise RunError(f"the watch reports the clock pulses of {len(reported)} macros, "
                                   f"the netlist has {len(macros)} (log {log_path})")
                run["pulses"] = dict(run["pulses"])

            # Sum up the macro accesses
            if run["accesses"]:
                say("SRAM accesses while scan_en is high, per macro:")
                report_accesses(run["accesses"], macros)

            # List the macro clock pulses
            if arguments.macro_clocks:
                say("macro clock pulses while scan_en is high, per macro:")
                for instance, cell in macros:
                    say(f"  {instance} ({cell}): {run['pulses'][instance]}")
    except RunError as error:
        say(f"error: {error}")
        say(f"0 chains passed, {CHAINS} failed")
        return 2

    # Judge each chain
    passed = 0
    for chain in range(CHAINS):
        result = results.get(chain)
        reasons = []
        if result is None:
            reasons.append("missing")
        elif result["problems"]:
            reasons.append(f"{len(result['problems'])} structure problems")
        if run is not None and chain in results:
            shift_passed, detail = run["chains"][chain]
            if not shift_passed:
                reasons.append(f"shift failed: {detail}")
        if problems_outside:
            reasons.append("registers outside the chains")
        if reasons:
            say(f"chain {chain} FAIL: {'; '.join(reasons)}")
        else:
            passed += 1
            say(f"chain {chain} PASS")
    failed = CHAINS - passed
    say(f"{passed} chains passed, {failed} failed")

    # Judge the whole run
    if run is None:
        say("no simulation, so no SRAM watch and no log check")
        return 1 if failed else 0
    faults = []
    if run["accesses"]:
        touched = len({access["macro"] for access in run["accesses"]})
        faults.append(f"{len(run['accesses'])} SRAM accesses while scan_en is high on {touched} of {len(macros)} "
                      f"macros ({count_kinds(run['accesses'])})")
    else:
        say(f"no SRAM access while scan_en is high on any of the {len(macros)} macros")
    if arguments.macro_clocks:
        pulsed = [instance for instance, _ in macros if run["pulses"][instance]]
        if pulsed:
            faults.append(f"{sum(run['pulses'].values())} macro clock pulses while scan_en is high on "
                          f"{len(pulsed)} of {len(macros)} macros")
        else:
            say(f"no macro clock pulse while scan_en is high on any of the {len(macros)} macros")
    if run["errors"]:
        faults.append(f"{len(run['errors'])} error lines in the simulation log {log_path}")
    if run["status"] != 0:
        faults.append(f"simulator exit status {run['status']}")
    if failed:
        faults.append(f"{failed} chains failed")
    if faults:
        say(f"FAIL: {'; '.join(faults)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
