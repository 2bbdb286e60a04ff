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
            pins[pin] = [None, "SIGNAL", []]
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT" and len(words) >= 5:
            pins[pin][2].append((layer, *(float(value) for value in words[1:5])))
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
        return None

    # Compare the outline with the die
    checks.report(block_class == "BLOCK", "lef class", f"CLASS {block_class}")
    same = size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    shown = "no SIZE" if size is None else f"{size[0]:g} x {size[1]:g} um"
    checks.report(same, "lef size", f"{shown} against a die of {die[0]:g} x {die[1]:g} um")

    # Compare the pins with the ports
    signals = {name: direction for name, (direction, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    compare_pins(checks, "lef pins", signals, ports)
    supplies = sorted(f"{name} {use}" for name, (_, use, _) in pins.items() if use in ("POWER", "GROUND"))
    uses = {entry.split()[1] for entry in supplies}
    checks.report(uses == {"POWER", "GROUND"}, "lef supply pins", ", ".join(supplies) or "none")
    return pins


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


def def_pins(path):
    """Return the die and {signal pin: (direction, layer, centre x, centre y)} of a DEF, in microns."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no UNITS or PINS section")
    scale = int(units.group(1))
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (direction and layer and place):
            raise ValueError(f"{path}: pin {head.group(1)} has no direction, layer or place")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {head.group(1)} is placed {place.group(3)}, which this check does not read")
        x0, y0, x1, y1 = (int(layer.group(index)) for index in range(2, 6))
        x = (int(place.group(1)) + (x0 + x1) / 2) / scale
        y = (int(place.group(2)) + (y0 + y1) / 2) / scale
        pins[head.group(1)] = (direction.group(1).lower(), layer.group(1), x, y)
    return pins


def check_def(checks, args, ports):
    try:
        pins = def_pins(args.def_file)
    except ValueError as error:
        checks.report(False, "def pins", str(error))
        return None
    compare_pins(checks, "def pins", {name: value[0] for name, value in pins.items()}, ports)
    return pins


def read_pin_table(path):
    """Return the rows of the pin order table as dictionaries."""
    rows = []
    columns = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if len(words) > 2 and words[1] == "index":
                columns = words[1:]
            continue
        if columns is None or len(words) != len(columns):
            raise ValueError(f"{path}:{number}: a row without the {len(columns or [])} columns of the header")
        row = dict(zip(columns, words))
        for key in ("x", "y", "width", "height"):
            row[key] = float(row[key])
        row["index"] = int(row["index"])
        rows.append(row)
    if columns is None:
        raise ValueError(f"{path} has no header line")
    return rows


SIDE_ORDER = {"south": 0, "west": 1, "north": 2, "east": 3}


def check_pin_table(checks, args, ports, def_pin_places, lef_pins):
    path = args.views / f"{args.top}_pins.txt"
    try:
        rows = read_pin_table(path)
    except ValueError as error:
        checks.report(False, "pin order", str(error))
        return

    # Compare the pins with the ports
    names = [row["pin"] for row in rows]
    doubled = sorted({name for name in names if names.count(name) > 1})
    compare_pins(checks, "pin order pins", {row["pin"]: row["direction"] for row in rows}, ports)
    checks.report(not doubled, "pin order once", f"{len(rows)} rows" + (f", twice: {', '.join(doubled[:6])}" if doubled else ""))
    ungrouped = [row["pin"] for row in rows if row["group"] == "none"]
    checks.report(not ungrouped, "pin order groups",
                  f"{len({row['group'] for row in rows})} groups" + (f", no group: {', '.join(ungrouped[:6])}" if ungrouped else ""))

    # Check the order along the edges
    keys = [(SIDE_ORDER.get(row["side"], 9), row["x"] if row["side"] in ("south", "north") else row["y"]) for row in rows]
    unordered = [rows[index]["pin"] for index in range(1, len(rows)) if keys[index] < keys[index - 1]]
    numbered = [row["index"] for row in rows] == list(range(1, len(rows) + 1))
    sides = sorted({row["side"] for row in rows})
    checks.report(not unordered and numbered and set(sides) <= set(SIDE_ORDER), "pin order sequence",
                  f"sides {', '.join(sides)}" + (f", out of order: {', '.join(unordered[:6])}" if unordered else "")
                  + ("" if numbered else ", the index column does not count 1, 2, 3"))

    # Compare the places with the DEF and the LEF
    if def_pin_places is None:
        checks.report(False, "pin order places", "no DEF pins to compare with")
    else:
        wrong = [row["pin"] for row in rows if row["pin"] in def_pin_places
                 and (def_pin_places[row["pin"]][1] != row["layer"]
                      or abs(def_pin_places[row["pin"]][2] - row["x"]) > 0.0015
                      or abs(def_pin_places[row["pin"]][3] - row["y"]) > 0.0015)]
        checks.report(not wrong, "pin order places", f"{len(rows)} pins against the DEF"
                      + (f", differ: {', '.join(wrong[:6])}" if wrong else ""))
    if lef_pins is None:
        checks.report(False, "lef pin places", "no LEF pins to compare with")
    else:
        wrong = []
        for row in rows:
            shapes = lef_pins.get(row["pin"], (None, None, []))[2]
            if len(shapes) != 1:
                wrong.append(f"{row['pin']} ({len(shapes)} shapes)")
                continue
            layer, x0, y0, x1, y1 = shapes[0]
            if layer != row["layer"] or abs((x0 + x1) / 2 - row["x"]) > 0.0015 or abs((y0 + y1) / 2 - row["y"]) > 0.0015:
                wrong.append(row["pin"])
        checks.report(not wrong, "lef pin places", f"{len(rows)} pins against the pin order"
                      + (f", differ: {', '.join(wrong[:6])}" if wrong else ""))


def ports_of(body):
    names = set()
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            names.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            names.add(name)
    return names


def netlist_nets(path, top):
    """Return the nets of the top module and the nets and instances on scan ports."""
    text = read_text(path)
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    body = text[text.index(");", start.end()) + 2:text.find("endmodule", start.end())]
    nets = set()
    for high, low, name in re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            nets.update(f"{name.lstrip(chr(92))}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            nets.add(name.lstrip("\\"))
    connections = re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", body)
    ports = ports_of(body)
    pins_on = {}
    for _, net in connections:
        net = net.lstrip("\\")
        pins_on[net] = pins_on.get(net, 0) + 1
    connected = {net for net, count in pins_on.items() if count > 1 or net in ports}
    cells = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", body, re.M)
    return nets, connected, connections, cells


def spef_nets(path):
    """Return the design name and the names of the nets with parasitics."""
    names = {}
    design = None
    nets = set()
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                nets.add(names.get(key, key.replace("\\", "")))
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    return design, nets


def check_netlist_scan(checks, args, ports):
    try:
        nets, connected, connections, cells = netlist_nets(args.views / f"{args.top}.v", args.top)
    except ValueError as error:
        checks.report(False, "netlist scan", str(error))
        return None
    scan_names = {name for cell, name in cells if cell.startswith("SDF")}
    scan_cells = len(scan_names)
    driven = {net.lstrip("\\") for pin, net in connections if pin in ("Q", "QN", "Y", "CON", "SN")}
    text = read_text(args.views / f"{args.top}.v")
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        if source.lstrip("\\") in driven:
            driven.add(target.lstrip("\\"))
    inputs = [port for port in ports if port.startswith("scan_in")]
    outputs = [port for port in ports if port.startswith("scan_out")]
    unread = [port for port in inputs if port not in connected]
    undriven = [port for port in outputs if port not in driven]
    checks.report(scan_cells > 0 and not unread and not undriven, "netlist scan",
                  f"{scan_cells} scan flip-flops, {len(inputs)} scan inputs and {len(outputs)} outputs"
                  + (f", unread: {', '.join(unread[:6])}" if unread else "")
                  + (f", undriven: {', '.join(undriven[:6])}" if undriven else ""))
    check_scan_chains(checks, args, scan_names)
    return nets, connected


def check_scan_chains(checks, args, scan_names):
    """Compare the chain table with the scan flip-flops of the netlist."""
    path = args.views / "scan_chains.txt"
    try:
        rows = [line.split() for line in read_text(path).splitlines() if line.strip()]
    except ValueError as error:
        checks.report(False, "scan chains", str(error))
        return
    bad = [" ".join(row) for row in rows if len(row) != 3 or not row[0].isdigit() or row[2] not in ("rise", "fall")]
    listed = {row[1].replace("\\", "") for row in rows if len(row) == 3}
    chains = sorted({int(row[0]) for row in rows if row and row[0].isdigit()})
    missing = sorted(scan_names - listed)
    extra = sorted(listed - scan_names)
    checks.report(not bad and not missing and not extra and chains == list(range(len(chains))), "scan chains",
                  f"{len(chains)} chains, {len(listed)} registers for {len(scan_names)} scan flip-flops in the netlist"
                  + (f", unreadable rows: {', '.join(bad[:3])}" if bad else "")
                  + (f", not in a chain: {', '.join(missing[:4])}" if missing else "")
                  + (f", not in the netlist: {', '.join(extra[:4])}" if extra else ""))


def check_spef(checks, args, corner, netlist):
    path = args.views / f"{args.top}_{corner}.spef"
    if not path.is_file():
        checks.report(False, f"{corner} spef", f"no {path}")
        return None
    design, nets = spef_nets(path)
    if netlist is None:
        checks.report(False, f"{corner} spef", "no netlist to compare with")
        return nets
    declared, connected = netlist
    missing = sorted(connected - nets)
    extra = sorted(nets - declared)
    checks.report(design == args.top and not missing and not extra, f"{corner} spef nets",
                  f"design {design}, {len(nets)} nets for the {len(connected)} nets of the netlist"
                  " that join two pins or a port"
                  + (f", missing {len(missing)}: {', '.join(missing[:6])}" if missing else "")
                  + (f", not in the netlist {len(extra)}: {', '.join(extra[:6])}" if extra else ""))
    return nets


SDC_DELAY = re.compile(r"^(\s*set_(?:input|output)_delay)\s+(?:\{\*\}\$\w+|-clock\s+\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")


def sdc_statements(text, resolved):
    """Return the statements of an SDC without comments, with delay values taken out."""
    statements = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not resolved and (re.match(r"source\s", line) or "at_mean_arrival" in line):
            continue
        if resolved and line == "set_propagated_clock [all_clocks]":
            continue
        match = SDC_DELAY.match(line)
        statements.append(f"{match.group(1)} {match.group(2)} VALUE {match.group(4)}" if match else line)
    return statements


def check_sdc(checks, args, mode, corner, project, routed):
    path = args.views / f"{args.top}_{mode}_{corner}.sdc"
    try:
        text = read_text(path)
        source = read_text(project)
    except ValueError as error:
        checks.report(False, f"{mode} {corner} sdc", str(error))
        return
    outside = re.findall(r"^\s*(?:source|include)\s+\S+|/opt/\S+|at_mean_arrival|mean_clock_arrival", text, re.M)
    checks.report(not outside, f"{mode} {corner} sdc alone",
                  "reads nothing from outside" if not outside else f"still names {', '.join(sorted(set(outside))[:4])}")
    given = sdc_statements(text, True)
    wanted = sdc_statements(source, False)
    differing = [line for line in given if line not in wanted] + [line for line in wanted if line not in given]
    delays = sum(1 for line in given if " VALUE " in line)
    propagated = "set_propagated_clock [all_clocks]" in text
    checks.report(not differing and given != [] and propagated == routed,
                  f"{mode} {corner} sdc statements",
                  f"{len(given)} statements as in {project.name}, {delays} of them delays with resolved values"
                  + (f", differ: {'; '.join(differing[:3])}" if differing else "")
                  + ("" if propagated == routed else f", propagated clocks {'missing' if routed else 'before the tree'}"))


def check_loop_report(checks, args):
    path = args.views / "loop_report.rst"
    try:
        lines = read_text(path).splitlines()
    except ValueError as error:
        checks.report(False, "loop report", str(error))
        return
    generated = bool(lines) and re.match(r"\.\. Generated by make (\S+-)?loop-report ", lines[0]) is not None
    results = [line for line in lines if line.startswith("Result: ")]
    checks.report(generated and results and all(line.startswith("Result: PASS") for line in results), "loop report",
                  results[0] if results else "no result line")


def check_gds(checks, args, die):
    path = args.views / f"{args.top}.gds"
    if not path.is_file():
        checks.report(False, "gds", f"no {path}")
        return
    try:
        import klayout.db as db
    except ImportError:
        checks.report(False, "gds", "the klayout module is missing, so the GDS cannot be read")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        checks.report(False, "gds top", f"top cells {', '.join(tops) or 'none'}")
        return
    box = layout.top_cell().dbbox()
    size = (box.width(), box.height())
    same = die is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die)) and box.left == 0 and box.bottom == 0
    checks.report(same, "gds outline", f"{size[0]:g} x {size[1]:g} um at ({box.left:g}, {box.bottom:g})"
                  + (f" against a die of {die[0]:g} x {die[1]:g} um" if die else ", no die to compare"))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other, the layout and the RTL.")
    parser.add_argument("views", type=pathlib.Path, help="folder of the views")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="DEF of the stage")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="RTL file of the top module")
    parser.add_argument("--top", default="tellurite_det")
    parser.add_argument("--constraints", type=pathlib.Path, default=pathlib.Path("constraints"),
                        help="folder of the project's constraints")
    parser.add_argument("--func-sdc", help="functional constraints in that folder (default: TOP.sdc)")
    parser.add_argument("--routed", action="store_true", help="the stage is routed, so every corner has a SPEF")
    parser.add_argument("--gds", action="store_true", help="the folder holds the GDS of the layout")
    parser.add_argument("--handoff", action="store_true", help="the folder is the hand-off, with GDS and loop report")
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
        lef_pins = check_lef(checks, args, ports)
        used = check_netlist(checks, args, ports)
        corner_pins = {corner: check_liberty(checks, args, ports, corner, used) for corner in CORNERS}
        check_corners(checks, corner_pins, ports)
        def_pin_places = check_def(checks, args, ports)
        check_pin_table(checks, args, ports, def_pin_places, lef_pins)
        netlist = check_netlist_scan(checks, args, ports)
        for mode, sdc in (("func", args.func_sdc or f"{args.top}.sdc"), ("shift", f"{args.top}_shift.sdc")):
            for corner in CORNERS:
                check_sdc(checks, args, mode, corner, args.constraints / sdc, args.routed or args.handoff)
        if args.routed or args.handoff:
            corner_nets = {corner: check_spef(checks, args, corner, netlist) for corner in CORNERS}
            if all(nets is not None for nets in corner_nets.values()):
                checks.report(corner_nets["SS"] == corner_nets["FF"], "spef corners",
                              f"{len(corner_nets['SS'])} nets at SS, {len(corner_nets['FF'])} at FF")
        if args.gds or args.handoff:
            try:
                die = def_die(args.def_file)
            except ValueError:
                die = None
            check_gds(checks, args, die)
        if args.handoff:
            check_loop_report(checks, args)

    print(f"check_views: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed or not checks.passed else 0


if __name__ == "__main__":
    sys.exit(main())
