# ECO netlist for release 1.1

import argparse
import fnmatch
import gzip
import pathlib
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

FLOW_DIR = pathlib.Path(__file__).resolve().parent
PREFIX = "eco11_"


def say(text):
    print(f"eco netlist: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def flow_settings():
    script = (
        f"source {FLOW_DIR / 'config.tcl'}\n"
        "puts [concat $cell_libs(SS) $macro_libs]\n"
        "puts [join $scan_twins]\n"
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the flow settings could not be read: {error}")
    libraries, twins = result.stdout.splitlines()[:2]
    twins = twins.split()
    return libraries.split(), dict(zip(twins[0::2], twins[1::2]))


# Cell functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"


def compile_function(text, inputs):
    words = []
    last = None
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text):
        if token == "'":
            return None
        starts = token not in "*&+|^)"
        if starts and last is not None and last not in "!*&+|^(":
            words.append("&")
        if token == "!":
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "1":
            words.append("M")
        elif token in ("0", "^", "(", ")"):
            words.append(token)
        elif token in inputs:
            words.append(f"v[{token!r}]")
        else:
            return None
        last = token if token in "!*&+|^()" else "x"
    return eval("lambda v, M: (" + " ".join(words) + ") & M")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
            if name in cells:
                continue
            cell = Cell(name)
            texts = {}
            for part in re.split(r"\b(?:pin|bus)\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?([\w\[\]]+)"?\s*\)', part).group(1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", part)
                if direction:
                    cell.directions[pin] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
                if function and direction and direction.group(1) == "output":
                    texts[pin] = function.group(1)
            inputs = {pin for pin, way in cell.directions.items() if way == "input"}
            outputs = [pin for pin, way in cell.directions.items() if way == "output"]
            if not outputs:
                cell.kind = "physical"
            elif re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk):
                cell.kind = "box"
            else:
                for pin in outputs:
                    function = compile_function(texts[pin], inputs) if pin in texts else None
                    if function is None:
                        cell.kind = "box"
                        break
                    cell.functions[pin] = function
            cells[name] = cell
    return cells


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, cells):
        self.module = None
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", pathlib.Path(path).read_text(), flags=re.S)
        statements = text.split(";")
        header = statements[0]
        self.module = re.search(r"\bmodule\s+(\S+)", header).group(1)
        self.ports = re.findall(r"\\?[\w$\[\]]+", header[header.index("(") + 1:])
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] == "endmodule":
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in re.findall(r"\\\S+|[\w$]+", match.group(4)):
                    if match.group(2):
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if words[0] != "wire":
                        self.directions[name] = words[0]
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read")
            self.instance(statement, cells, path)

    def bits(self, tokens):
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    bits += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + (self.bits(part) if part else [])
        name = tokens[0]
        if re.match(r"\d+'", name):
            width, value = re.match(r"(\d+)'[bB]([01]+)", name).groups()
            return [f"1'b{bit}" for bit in value.zfill(int(width))]
        if len(tokens) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, statement, cells, path):
        tokens = []
        for escaped, word, number, other in TOKEN.findall(statement):
            tokens.append("\\" + escaped if escaped else word or number or other)
        master, name = tokens[0], tokens[1]
        if master not in cells:
            if tokens[3:4] == [")"]:
                return
            fail(f"{path}: no library cell {master} for {name}")
        pins = {}
        shape = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += tokens[end] == "("
                depth -= tokens[end] == ")"
                end += 1
                if depth == 0:
                    break
            inner = tokens[position + 3:end - 1]
            position = end + (end < len(tokens) and tokens[end] == ",")
            if not inner:
                continue
            bits = self.bits(inner)
            if len(bits) == 1 and pin in cells[master].directions:
                pins[pin] = bits[0]
                shape[pin] = 0
            else:
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                shape[pin] = len(bits)
        self.instances[plain(name)] = [master, pins, shape]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    return pin.split("[")[0]


# Simulation

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins, _) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if cell.directions.get(base_pin(pin)) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sorted_gates()

    def kind(self, name):
        return self.cells[self.netlist.instances[name][0]].kind

    def sorted_gates(self):
        waiting = {}
        ready = []
        for name, (master, pins, _) in self.netlist.instances.items():
            if self.cells[master].kind != "logic":
                continue
            count = 0
            for pin, net in pins.items():
                if self.cells[master].directions.get(pin) == "input":
                    driver = self.drivers.get(net)
                    count += driver is not None and self.kind(driver[0]) == "logic"
            waiting[name] = count
            if not count:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins, _ = self.netlist.instances[name]
            for pin, net in pins.items():
                if self.cells[master].directions.get(pin) == "output":
                    for load, _ in self.loads[net]:
                        if load in waiting and self.kind(load) == "logic":
                            waiting[load] -= 1
                            if not waiting[load]:
                                ready.append(load)
        if len(order) != len(waiting):
            fail(f"{len(waiting) - len(order)} gates of {self.netlist.module} lie on combinational loops")
        return order

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if self.netlist.directions.get(net.split("[")[0]) == "input":
            return "port:" + net
        driver = self.drivers.get(net)
        if driver is None:
            return "open:" + net
        return f"{driver[0]}/{driver[1]}"

    def simulate(self, value_of, mask):
        values = {}

        def get(net):
            if net in values:
                return values[net]
            key = self.leaf(net)
            if key == "1'b1":
                return mask
            if key == "1'b0" or key.startswith("open:"):
                return 0
            return value_of(key)

        for name in self.order:
            master, pins, _ = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: get(net) for pin, net in pins.items() if cell.directions.get(pin) == "input"}
            for pin, function in cell.functions.items():
                if pin in pins:
                    values[pins[pin]] = function(defaultdict(int, inputs), mask)
        return get

    def support(self, net, limit):
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            other = stack.pop()
            if other in seen:
                continue
            seen.add(other)
            driver = self.drivers.get(other)
            if driver is None or self.kind(driver[0]) != "logic":
                leaves.add(self.leaf(other))
                if len(leaves) > limit:
                    self.supports[net] = None
                    return None
                continue
            master, pins, _ = self.netlist.instances[driver[0]]
            stack += [item for pin, item in pins.items() if self.cells[master].directions.get(pin) == "input"]
        self.supports[net] = frozenset(leaves)
        return self.supports[net]

    def fanin(self, names):
        nets = set()
        queue = [net for name in names for pin, net in self.netlist.instances[name][1].items()
                 if self.cells[self.netlist.instances[name][0]].directions.get(base_pin(pin)) == "input"]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver and self.kind(driver[0]) == "logic":
                master, pins, _ = self.netlist.instances[driver[0]]
                queue += [other for pin, other in pins.items() if self.cells[master].directions.get(pin) == "input"]
        return nets

    def endpoints(self):
        ends = {}
        for name, (master, pins, _) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind == "box":
                for pin, net in pins.items():
                    if cell.directions.get(base_pin(pin)) == "input":
                        ends[f"{name}/{pin}"] = net
        for port in self.netlist.ports:
            if self.netlist.directions.get(port) == "output":
                for bit in self.netlist.bits([port]):
                    ends["port:" + bit] = bit
        return ends


def main():
    parser = argparse.ArgumentParser(description="Bring the changed logic of a new synthesis into the start netlist.")
    parser.add_argument("start", help="netlist of the start layout, with scan and clock tree")
    parser.add_argument("new", help="netlist of the new synthesis")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--changes", help="file for the list of changed and new points")
    parser.add_argument("--edits", help="file for the edits that turn the start layout into the output netlist")
    parser.add_argument("--compare", help="command that compares two netlists and lists the points that differ")
    parser.add_argument("--work", default="build/eco11/compare", help="folder for the comparisons")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--protect", default="u_acs.pm_q*", help="registers whose fan-in gets no new load")
    parser.add_argument("--support", type=int, default=8, help="most registers and ports behind a net taken over")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    libraries, twins = flow_settings()
    cells = read_liberty(libraries)
    say(f"{len(cells)} library cells")
    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new, cells)
    say(f"start {len(start.instances)} instances, new {len(new.instances)} instances")
    start_graph = Graph(start, cells)
    new_graph = Graph(new, cells)

    # Compare every end point on random values
    # Registers, clock gates, macros and ports pair by name and get the same
    # values on both sides. Rounds with few and with many ones reach decodes
    # that even odds would seldom hit.
    start_ends = start_graph.endpoints()
    new_ends = new_graph.endpoints()
    # The scan outputs are the layout's own, and the new netlist ties them low.
    common = sorted(end for end in start_ends.keys() & new_ends.keys() if not end.startswith("port:scan_out["))
    mask = (1 << arguments.width) - 1
    generator = random.Random(arguments.seed)
    changed = set()
    start_values = []
    new_values = []
    for draws, joined in ((1, "and"), (3, "and"), (3, "or"), (1, "and"), (5, "and"), (5, "or")):
        drawn = {}

        def value_of(key):
            if key not in drawn:
                value = generator.getrandbits(arguments.width)
                for _ in range(draws - 1):
                    other = generator.getrandbits(arguments.width)
                    value = value & other if joined == "and" else value | other
                drawn[key] = value
            return drawn[key]

        start_value = start_graph.simulate(value_of, mask)
        new_value = new_graph.simulate(value_of, mask)
        start_values.append(start_value)
        new_values.append(new_value)
        for end in common:
            if end not in changed and start_value(start_ends[end]) != new_value(new_ends[end]):
                changed.add(end)
    new_boxes = sorted(name for name in new.instances if name not in start.instances and new_graph.kind(name) == "box")
    say(f"{len(common)} end points compared, {len(changed)} changed, {len(new_boxes)} new registers and clock gates")

    # Start nets for input ports
    # Logic hangs on the port buffer, never on the port itself.
    port_nets = {}
    for port in start.ports:
        if start.directions.get(port) != "input":
            continue
        for bit in start.bits([port]):
            loads = start_graph.loads.get(bit, [])
            if len(loads) == 1 and re.match(r"BUF", start.instances[loads[0][0]][0]):
                port_nets[bit] = start.instances[loads[0][0]][1]["Y"]

    # Keep new logic off the fan-in of the protected registers
    # A copied cone that would read a net of that fan-in, such as the reset
    # behind its test bypass, takes instead a start net outside it that
    # carries the same values, from a branch that serves the same unit
    # where there is one.
    protected = start_graph.fanin([name for name in start.instances if fnmatch.fnmatchcase(name, arguments.protect)])
    by_values = defaultdict(list)
    for net in set(start_graph.drivers) | set(start_graph.loads):
        if net not in protected and net not in ("1'b0", "1'b1") and not start_graph.leaf(net).startswith("open:"):
            by_values[tuple(value(net) for value in start_values)].append(net)
    say(f"{len(protected)} start nets feed the registers {arguments.protect}")

    tainted = {}

    def reaches_protected(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in tainted:
                stack.pop()
                continue
            key = new_graph.leaf(net)
            driver = new_graph.drivers.get(net)
            if driver is None or new_graph.kind(driver[0]) != "logic":
                if key.startswith("port:"):
                    mapped = port_nets.get(key[5:], key[5:])
                elif "/" in key and key.split("/")[0] in start.instances:
                    mapped = start.instances[key.split("/")[0]][1].get(key.split("/", 1)[1])
                else:
                    mapped = None
                tainted[net] = mapped in protected
                stack.pop()
                continue
            master, pins, _ = new.instances[driver[0]]
            inputs = [other for pin, other in pins.items() if cells[master].directions.get(pin) == "input"]
            waiting = [other for other in inputs if other not in tainted]
            if waiting:
                stack += waiting
                continue
            tainted[net] = any(tainted[other] for other in inputs)
            stack.pop()
        return tainted[net]

    # A net is taken over only where both sides read the same few registers
    # and ports, so that the random values have tried every input pattern.
    def takeover(net, unit):
        if not reaches_protected(net):
            return None
        support = new_graph.support(net, arguments.support)
        if support is None:
            return None
        candidates = [other for other in by_values.get(tuple(value(net) for value in new_values), [])
                      if start_graph.support(other, arguments.support) == support]
        if not candidates:
            return None
        return max(candidates, key=lambda other: (
            sum(load.startswith(unit + ".") for load, _ in start_graph.loads[other]), len(start_graph.loads[other]), other))

    # Build and compare until the netlists agree
    # Random values seldom reach a decode of a single address, so each build
    # is compared with the new netlist, and the points that still differ
    # take the new logic in the next build.
    for round_number in range(1, arguments.rounds + 1):
        start, copied, swept, edits = build(arguments.start, cells, twins, new, new_graph, changed, new_boxes,
                                            takeover, port_nets)
        write(start, cells, arguments.output)
        say(f"build {round_number}: {len(changed)} changed points, {len(copied)} gates copied from the new netlist, "
            f"{len(swept)} start gates swept, written to {arguments.output}")
        if not arguments.compare:
            say("no comparison command, so the build is not checked")
            break
        command = shlex.split(arguments.compare) + [arguments.new, arguments.output, f"{arguments.work}/round{round_number}"]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="", flush=True)
        if result.returncode == 0:
            say(f"build {round_number} agrees with {arguments.new}")
            break
        differing = set(re.findall(r"^differs (\S+)$", result.stdout, re.M))
        if result.returncode != 1 or not differing:
            fail(f"the comparison could not decide (exit {result.returncode})")
        unknown = differing - set(common)
        if unknown or differing <= changed:
            fail(f"the comparison names points that cannot be rewired: {' '.join(sorted(unknown or differing))}")
        changed |= differing
    else:
        fail(f"the netlists still differ after {arguments.rounds} builds")

    if arguments.edits:
        write_edits(start, edits, arguments.edits)
        say(f"{len(edits)} edits written to {arguments.edits}")

    groups = defaultdict(int)
    for end in changed:
        groups[re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+_", "", end))] += 1
    for group, count in sorted(groups.items()):
        say(f"  {count:4d} {group}")
    if arguments.changes:
        with open(arguments.changes, "w") as file:
            for end in sorted(changed):
                file.write(f"changed {end}\n")
            for name in new_boxes:
                file.write(f"new {name} {start.instances[name][0]}\n")
            for name in swept:
                file.write(f"swept {name}\n")


# Start netlist with the changed logic
def build(start_path, cells, twins, new, new_graph, changed, new_boxes, takeover, port_nets):
    start = Netlist(start_path, cells)
    for end in changed:
        if end.startswith("port:"):
            fail(f"output {end[5:]} changed, which this script does not rewire")

    # Name the nets of the new logic
    new_names = {}
    edits = []
    taken_over = []

    def start_net(net, unit=""):
        if net in new_names:
            return new_names[net]
        key = new_graph.leaf(net)
        if key.startswith("port:") and net in port_nets:
            result = port_nets[net]
        elif key in ("1'b0", "1'b1") or key.startswith("port:"):
            result = net
        elif key.startswith("open:"):
            fail(f"net {net} of the new netlist has no driver")
        else:
            name, pin = key.split("/", 1)
            if new_graph.kind(name) == "box" and name in start.instances:
                _, pins, shape = start.instances[name]
                if pin not in pins:
                    pins[pin] = "\\" + PREFIX + plain(net)
                    shape.setdefault(base_pin(pin), 0)
                    edits.append(("connect", name, pin, pins[pin]))
                result = pins[pin]
            elif new_graph.kind(name) == "logic" and takeover(net, unit):
                result = takeover(net, unit)
                taken_over.append((net, result))
            else:
                result = "\\" + PREFIX + plain(net)
        new_names[net] = result
        return result

    # Copy the fan-in of each changed point
    copied = set()

    def copy_cone(net, unit):
        stack = [net]
        while stack:
            net = stack.pop()
            driver = new_graph.drivers.get(net)
            if driver is None or new_graph.kind(driver[0]) != "logic" or driver[0] in copied:
                continue
            if not start_net(net, unit).startswith("\\" + PREFIX):
                continue
            copied.add(driver[0])
            master, pins, shape = new.instances[driver[0]]
            mapped = {pin: start_net(other) for pin, other in pins.items()}
            start.instances[PREFIX + driver[0]] = [master, mapped, shape]
            edits.append(("cell", PREFIX + driver[0], master, mapped))
            stack += [other for pin, other in pins.items() if cells[master].directions.get(pin) == "input"]

    freed = []
    for end in sorted(changed):
        name, pin = end.split("/", 1)
        net = new.instances[name][1][pin]
        copy_cone(net, name.split(".")[0])
        _, pins, shape = start.instances[name]
        if pin in pins:
            freed.append(pins[pin])
        pins[pin] = start_net(net)
        shape.setdefault(base_pin(pin), 0)
        edits.append(("connect", name, pin, pins[pin]))

    # Add the new registers and clock gates
    # New flip-flops become their scan twins, with scan_en and a low scan
    # input until the layout stitches them into a chain.
    for name in new_boxes:
        master, pins, shape = new.instances[name]
        match = re.match(r"(DFF[HL]QN\w+?)_(ASAP7_75t_\w+)$", master)
        mapped = {pin: start_net(net) for pin, net in pins.items()}
        for pin, net in pins.items():
            if cells[master].directions.get(base_pin(pin)) == "input":
                copy_cone(net, name.split(".")[0])
        if match:
            if match.group(1) not in twins:
                fail(f"{name} ({master}) has no scan twin")
            master = f"{twins[match.group(1)]}_{match.group(2)}"
            mapped["SE"] = "scan_en"
            mapped["SI"] = "1'b0"
            shape = dict(shape, SE=0, SI=0)
        start.instances[name] = [master, mapped, shape]
        edits.append(("cell", name, master, {pin: net for pin, net in mapped.items() if net not in ("1'b0", "1'b1")}))

    # Sweep the logic that lost its loads
    graph = Graph(start, cells)
    swept = []
    queue = list(freed)
    while queue:
        net = queue.pop()
        driver = graph.drivers.get(net)
        if driver is None or driver[0] not in start.instances or graph.kind(driver[0]) != "logic":
            continue
        master, pins, _ = start.instances[driver[0]]
        outputs = [other for pin, other in pins.items() if cells[master].directions.get(pin) == "output"]
        if any(graph.loads[other] or start.directions.get(other.split("[")[0]) == "output" for other in outputs):
            continue
        del start.instances[driver[0]]
        edits.append(("remove", driver[0]))
        swept.append(driver[0])
        for pin, other in pins.items():
            if cells[master].directions.get(pin) == "input":
                graph.loads[other] = [load for load in graph.loads[other] if load[0] != driver[0]]
                queue.append(other)
    for net, taken in taken_over:
        say(f"  new net {net} ({len(new_graph.loads[net])} loads) taken over by start net {taken}")
    return start, copied, swept, edits


# Edits for the layout database
# Names are written as the database holds them, with escaped brackets, and
# each net as port:NAME or net:NAME. New cells come before their pins.
def write_edits(netlist, edits, path):
    def database_name(name):
        return re.sub(r"([\[\]])", r"\\\1", plain(name))

    def reference(net):
        if net.split("[")[0] in netlist.directions:
            return "port:" + net
        return "net:" + database_name(net)

    with open(path, "w") as file:
        for edit in edits:
            if edit[0] == "cell":
                _, name, master, pins = edit
                file.write(f"cell {{{database_name(name)}}} {master}\n")
                for pin, net in sorted(pins.items()):
                    file.write(f"connect {{{database_name(name)}}} {pin} {{{reference(net)}}}\n")
            elif edit[0] == "connect":
                _, name, pin, net = edit
                file.write(f"connect {{{database_name(name)}}} {pin} {{{reference(net)}}}\n")
        for edit in edits:
            if edit[0] == "remove":
                file.write(f"remove {{{database_name(edit[1])}}}\n")


def verilog_name(name):
    name = plain(name)
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def verilog_net(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", net) or net in ("1'b0", "1'b1"):
        return net
    return verilog_name(net)


def write(netlist, cells, path):
    wires = set()
    lines = []
    for name, (master, pins, shape) in sorted(netlist.instances.items()):
        if cells[master].kind == "physical":
            continue
        connections = []
        for pin, width in sorted(shape.items()):
            if width == 0:
                if pin in pins:
                    connections.append(f".{pin}({verilog_net(pins[pin])})")
                    wires.add(pins[pin])
            else:
                bits = [pins.get(f"{pin}[{index}]") for index in range(width - 1, -1, -1)]
                wires.update(bit for bit in bits if bit)
                connections.append(f".{pin}({{" + ", ".join(verilog_net(bit) if bit else "" for bit in bits) + "})")
        lines.append(f"  {master} {verilog_name(name)} (" + ",\n    ".join(connections) + ");")
    with open(path, "w") as file:
        file.write(f"module {netlist.module} ({', '.join(netlist.ports)});\n")
        for port in netlist.ports:
            span = netlist.widths.get(port)
            file.write(f"  {netlist.directions[port]} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};\n")
        for wire in sorted(wires):
            if wire in ("1'b0", "1'b1") or wire.split("[")[0] in netlist.directions:
                continue
            file.write(f"  wire {verilog_name(wire)};\n")
        file.write("\n".join(lines) + "\nendmodule\n")


if __name__ == "__main__":
    main()
