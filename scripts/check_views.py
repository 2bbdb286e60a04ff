#!/usr/bin/env python3
# Hand-off view check

import argparse
import pathlib
import re
import sys

CLOCK_OF_PREFIX = {"in_": "clk", "out_": "clk", "ahb_": "hclk"}
CORNERS = ("SS", "FF")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        if ok:
            self.passed += 1
            print(f"check_views: PASS {name}: {detail}", flush=True)
        else:
            self.failed += 1
            print(f"check_views: FAIL {name}: {detail}", flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}") from None


def rtl_ports(path, top):
    """Return {bit name: direction} of the top module's ANSI port list."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    header = text[start.end():text.index(");", start.end())]
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*(?:,|$)")
    found = declaration.findall(header)
    if len(found) != len(re.findall(r"\b(?:input|output|inout)\b", header)):
        raise ValueError(f"{path} has port declarations that this check cannot read")
    ports = {}
    for direction, high, low, name in found:
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def netlist(path, top):
    """Return {bit name: direction} of the top module and the bits that drive a load."""
    text = read_text(path)
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[text.index(");", start.end()) + 2:end]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    loads = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", body))
    loads.update(re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", body, re.M))
    return ports, loads


def def_die(path):
    """Return the die's width and height in microns."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not area:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 2:
        raise ValueError(f"{path} has a DIEAREA without points")
    scale = int(units.group(1))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale


def lef_macro(path, top):
    """Return the macro's class, size, and {pin: (direction, use)}."""
    macro = None
    pin = None
    size = None
    block_class = None
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif pin is None and words[0] == "CLASS":
            block_class = words[1]
        elif pin is None and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ValueError(f"{path}:{number}: unreadable SIZE line")
            size = (float(words[1]), float(words[3]))
        elif pin is None and words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, "SIGNAL"]
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
    if macro != top:
        raise ValueError(f"{path} holds macro {macro}, not {top}")
    return block_class, size, {name: tuple(value) for name, value in pins.items()}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_library(path):
    """Parse a Liberty file into nested groups."""
    tokens = liberty_tokens(read_text(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                group.attributes[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                args = []
                while (token := take()) != ")":
                    if token != ",":
                        args.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    group.children.append(body(Group(name, args)))
                else:
                    group.complex[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                raise ValueError(f"{path}: unexpected {mark!r} after {name!r}")

    if take() != "library" or take() != "(":
        raise ValueError(f"{path} does not start with a library group")
    args = []
    while (token := take()) != ")":
        args.append(token.strip('"'))
    if take() != "{":
        raise ValueError(f"{path} has a library without a body")
    return body(Group("library", args))


def liberty_pins(cell):
    """Return {bit name: pin group} over plain pins and bus members."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
    return pins


def arcs(pin):
    return {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
            for timing in pin.find("timing")}


def worst_delay(pin):
    """Return the largest clock-to-output table value of an output pin."""
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        for table in timing.children:
            if table.kind in ("cell_rise", "cell_fall"):
                values.extend(table_values(table))
    return max(values) if values else None


def table_values(table):
    rows = table.complex.get("values", [])
    return [float(text) for row in rows for text in row.split(",")]


def clock_of(port):
    for prefix, clock in CLOCK_OF_PREFIX.items():
        if port.startswith(prefix):
            return clock
    return None


def compare_pins(checks, name, found, ports):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(port for port in set(ports) & set(found)
                   if (found[port] or "").lower() != ports[port])
    detail = f"{len(found)} pins for {len(ports)} port bits"
    if missing:
        detail += f", missing {', '.join(missing[:8])}"
    if extra:
        detail += f", extra {', '.join(extra[:8])}"
    if wrong:
        detail += f", wrong direction on {', '.join(wrong[:8])}"
    checks.report(not (missing or extra or wrong), name, detail)


def check_lef(checks, args, ports):
    lef = args.views / f"{args.top}.lef"
    try:
        block_class, size, pins = lef_macro(lef, args.top)
        die = def_die(args.def_file)
    except ValueError as error:
        checks.report(False, "lef", str(error))
        return

    # Compare the outline with the die
    checks.report(block_class == "BLOCK", "lef class", f"CLASS {block_class}")
    same = size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    shown = "no SIZE" if size is None else f"{size[0]:g} x {size[1]:g} um"
    checks.report(same, "lef size", f"{shown} against a die of {die[0]:g} x {die[1]:g} um")

    # Compare the pins with the ports
    signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    compare_pins(checks, "lef pins", signals, ports)
    supplies = sorted(f"{name} {use}" for name, (_, use) in pins.items() if use in ("POWER", "GROUND"))
    uses = {entry.split()[1] for entry in supplies}
    checks.report(uses == {"POWER", "GROUND"}, "lef supply pins", ", ".join(supplies) or "none")


def check_netlist(checks, args, ports):
    try:
        found, loads = netlist(args.views / f"{args.top}.v", args.top)
    except ValueError as error:
        checks.report(False, "netlist", str(error))
        return None
    compare_pins(checks, "netlist ports", found, ports)
    return {port for port, direction in ports.items() if direction == "input" and port in loads}


def check_liberty(checks, args, ports, corner, used):
    path = args.views / f"{args.top}_{corner}.lib"
    try:
        library = liberty_library(path)
    except ValueError as error:
        checks.report(False, f"{corner} liberty", str(error))
        return None
    cells = [cell for cell in library.find("cell") if cell.args[:1] == [args.top]]
    if len(cells) != 1:
        checks.report(False, f"{corner} liberty", f"{len(cells)} cells named {args.top}")
        return None
    cell = cells[0]
    pins = liberty_pins(cell)

    # Compare the pins with the ports
    compare_pins(checks, f"{corner} liberty pins",
                 {name: pin.attributes.get("direction") for name, pin in pins.items()}, ports)
    clocks = [name for name in ("clk", "hclk") if name in pins and pins[name].attributes.get("clock") == "true"]
    checks.report(len(clocks) == 2, f"{corner} liberty clocks", f"clock pins {', '.join(clocks) or 'none'}")

    # Check the arcs of the stream and bus pins
    # Inputs that drive nothing in the netlist have no arcs.
    if used is None:
        checks.report(False, f"{corner} liberty arcs", "no netlist to tell the inputs without loads")
        return pins
    missing = []
    unloaded = []
    counted = 0
    for port, direction in sorted(ports.items()):
        clock = clock_of(port)
        if clock is None or port not in pins:
            continue
        if direction == "input" and port not in used:
            unloaded.append(port)
            continue
        counted += 1
        found = arcs(pins[port])
        if direction == "input":
            needed = [(clock, "setup_rising"), (clock, "hold_rising")]
        else:
            needed = [(clock, "rising_edge")]
        missing.extend(f"{port} {kind} to {related}" for related, kind in needed if (related, kind) not in found)
    detail = f"{counted} stream and bus pins"
    if unloaded:
        detail += f", {len(unloaded)} inputs without loads left out ({', '.join(unloaded[:6])})"
    if missing:
        detail += f", {len(missing)} arcs missing: {', '.join(missing[:6])}"
    checks.report(counted > 0 and not missing, f"{corner} liberty arcs", detail)
    return pins


def check_corners(checks, corner_pins, ports):
    """Check that every output is faster at FF than at SS."""
    slow, fast = (corner_pins.get(corner) for corner in CORNERS)
    if slow is None or fast is None:
        checks.report(False, "corner order", "a Liberty view is missing")
        return
    compared = 0
    wrong = []
    for port, direction in sorted(ports.items()):
        if direction != "output" or clock_of(port) is None or port not in slow or port not in fast:
            continue
        slow_delay = worst_delay(slow[port])
        fast_delay = worst_delay(fast[port])
        if slow_delay is None or fast_delay is None:
            continue
        compared += 1
        if fast_delay >= slow_delay:
            wrong.append(f"{port} {fast_delay:g} ps at FF, {slow_delay:g} at SS")
    detail = f"{compared} outputs compared"
    if wrong:
        detail += f", not faster at FF: {'; '.join(wrong[:4])}"
    checks.report(compared > 0 and not wrong, "corner order", detail)


def main():
    parser = argparse.ArgumentParser(description="Check the abstract and the timing views against the top's ports and die.")
    parser.add_argument("views", type=pathlib.Path, help="folder of the views")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="DEF of the stage")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="RTL file of the top module")
    parser.add_argument("--top", default="tellurite_det")
    args = parser.parse_args()

    checks = Checks()
    try:
        ports = rtl_ports(args.rtl, args.top)
    except ValueError as error:
        checks.report(False, "ports", str(error))
        ports = {}
    else:
        print(f"check_views: {len(ports)} port bits in {args.rtl}", flush=True)

    if ports:
        check_lef(checks, args, ports)
        used = check_netlist(checks, args, ports)
        corner_pins = {corner: check_liberty(checks, args, ports, corner, used) for corner in CORNERS}
        check_corners(checks, corner_pins, ports)

    print(f"check_views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed or not checks.passed else 0


if __name__ == "__main__":
    sys.exit(main())
