# Layout picture by unit

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

FLOW_DIR = pathlib.Path(__file__).resolve().parent.parent / "flow"

# Units by instance prefix, in data-flow order
UNITS = [
    ("u_window", "window", "#1f77b4"),
    ("u_hidden", "hidden layer", "#17becf"),
    ("u_output", "output layer", "#2ca02c"),
    ("u_acs", "ACS", "#d62728"),
    ("u_survivor", "survivor", "#ff7f0e"),
    ("u_traceback", "traceback", "#8c564b"),
    ("u_sova", "soft output", "#e377c2"),
    ("u_reorder", "reorder", "#9467bd"),
    ("u_weights", "weights", "#bcbd22"),
    ("u_ahb", "AHB slave", "#393b79"),
    ("u_cdc", "crossing", "#e7298a"),
]
CLOCK = ("clock tree", "#505050")
OTHER = ("buffers and other cells", "#b8b8b8")
MACRO = ("SRAM macros", "#000000")
ADDED = ("added cells", "#d62728")
KEPT = ("start layout's cells", "#c8c8c8")
PIN = ("pins", "#000000")
SPARE = ("spare cells", "#ff00ff")
SPARE_USED = ("spare cells in use", "#000000")

# Nets with more pins than this are left out when logic is matched to units
WIDE_NET = 32


def say(text):
    print(f"picture: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def flow_views():
    script = f"source {FLOW_DIR / 'config.tcl'}\nputs [concat $cell_lefs $macro_lefs]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the flow settings could not be read: {error}")
    return result.stdout.split()


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the outline, placed components, pins and connections of a DEF."""
    units = 1000
    die = None
    components = {}
    pins = []
    nets = []
    section = None
    net = None
    pin = None
    routing = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in point.findall(line)]
                    die = (corners[0], corners[-1])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components[unescape(words[1])] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1])}
                    pins.append(pin)
                if pin is not None and re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
                    pin["supply"] = True
                match = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin is not None:
                    pin["box"] = tuple(int(value) for value in match.groups())
                match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin is not None:
                    pin["at"] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    routing = False
                if net is None or routing:
                    continue
                text = line.split("+")[0] if "+" in line else line
                for instance, terminal in pair.findall(text):
                    if instance != "PIN":
                        net.append((unescape(instance), terminal))
                if "+" in line:
                    routing = True
    if die is None:
        fail(f"{path} has no DIEAREA")
    return units, die, components, pins, nets


def unit_of_name(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix + ".") or name.startswith(prefix + "_") or name == prefix:
            return index
    return None


def match_logic(components, nets):
    """Give each synthesized logic cell the unit of the nearest named register.

    Synthesis keeps unit names on registers alone, so a breadth-first walk
    from them over the nets finds the unit of each unnamed logic cell. Clock,
    scan and wide nets are left out, since they join every unit."""
    neighbours = collections.defaultdict(list)
    for net in nets:
        if len(net) > WIDE_NET or any(terminal in ("CLK", "clk", "SI", "SE") for _, terminal in net):
            continue
        members = [instance for instance, _ in net if instance in components]
        for instance in members:
            neighbours[instance].extend(member for member in members if member != instance)
    unit = {}
    queue = collections.deque()
    for name in components:
        index = unit_of_name(name)
        if index is not None:
            unit[name] = index
            queue.append(name)
    while queue:
        name = queue.popleft()
        for neighbour in neighbours[name]:
            if neighbour not in unit:
                unit[neighbour] = unit[name]
                queue.append(neighbour)
    return unit


def classify(name, master, unit, used_spares):
    """Return the legend entry of a placed instance, or None to leave it out."""
    if master.startswith(("FILLER", "TAPCELL")):
        return None
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare_used" if name in used_spares else "spare"
    if unit_of_name(name) is not None:
        return unit_of_name(name)
    if name.startswith(("clkbuf", "clkload", "macro_clock")) or master.startswith("ICG"):
        return "clock"
    if re.fullmatch(r"_\d+_", name) and name in unit:
        return unit[name]
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its cells coloured by unit.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("png_file", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=int(os.environ.get("WIDTH", 1800)))
    parser.add_argument("--since", type=pathlib.Path, help="start layout of an ECO: colour only what was added since")
    args = parser.parse_args()

    lef_files = flow_views()
    for path in [args.def_file, *map(pathlib.Path, lef_files)]:
        if not path.is_file():
            fail(f"no file {path}")
    sizes = read_sizes(lef_files)
    say(f"reading {args.def_file}")
    units, die, components, pins, nets = read_def(args.def_file)
    say(f"{len(components)} placed instances, {len(pins)} pins, {len(nets)} nets")
    if not components or not pins:
        fail("the DEF has no placed instances or no pins")
    unit = match_logic(components, nets)

    # Find the spares in use
    # A spare is in use once it shares a net with a cell that is no spare.
    used_spares = set()
    for net in nets:
        if any(not instance.startswith("spare_") for instance, _ in net):
            used_spares.update(instance for instance, _ in net if instance.startswith("spare_"))
    start = None
    if args.since:
        if not args.since.is_file():
            fail(f"no file {args.since}")
        say(f"reading the start layout {args.since}")
        start = set(read_def(args.since)[2])
        if not start:
            fail("the start layout has no placed instances")

    # Make one layer for each legend entry
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    entries = list(range(len(UNITS))) + ["clock", "other", "macro", "pin", "outline", "kept", "added", "spare",
                                         "spare_used"]
    layers = {entry: layout.layer(index + 1, 0) for index, entry in enumerate(entries)}

    # Draw the instances
    counts = collections.Counter()
    missing = set()
    for name, (master, x, y, orient) in components.items():
        entry = classify(name, master, unit, used_spares)
        if entry is None:
            continue
        if start is not None and entry != "macro":
            entry = "kept" if name in start else "added"
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(layers[entry]).insert(box)
        counts[entry] += 1
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing))}")

    # Draw the outline and the pins
    (x0, y0), (x1, y1) = die
    top.shapes(layers["outline"]).insert(db.Box(x0, y0, x1, y1))
    marker = round(0.25 * units)
    signal_pins = 0
    for pin in pins:
        if "at" not in pin or pin.get("supply"):
            continue
        signal_pins += 1
        px, py = pin["at"]
        top.shapes(layers["pin"]).insert(db.Box(px - marker, py - marker, px + marker, py + marker))

    # Draw the legend beside the die
    step = round(3.0 * units)
    size = round(2.0 * units)
    if start is None:
        legend = [(index, UNITS[index][1], UNITS[index][2]) for index in range(len(UNITS))]
        legend += [("clock", *CLOCK), ("other", *OTHER)]
        legend += [(entry, *label) for entry, label in (("spare", SPARE), ("spare_used", SPARE_USED)) if counts[entry]]
        legend += [("macro", *MACRO), ("pin", *PIN)]
    else:
        legend = [("added", *ADDED), ("kept", *KEPT), ("macro", *MACRO), ("pin", *PIN)]
    text_layer = layout.layer(100, 0)
    lx = x1 + round(4.0 * units)
    ly = y1 - size
    for entry, label, _ in legend:
        top.shapes(layers[entry]).insert(db.Box(lx, ly, lx + size, ly + size))
        text = db.Text(f"{label} ({counts[entry] if entry != 'pin' else signal_pins})",
                       db.Trans(lx + size + round(1.0 * units), ly - size // 4))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        ly -= step

    # Render
    view = lay.LayoutView()
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "picture.oas"
        layout.write(str(path))
        view.load_layout(str(path), True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.6")
    view.set_config("text-color", "#000000")
    view.clear_layers()
    colours = {index: UNITS[index][2] for index in range(len(UNITS))}
    colours.update({"clock": CLOCK[1], "other": OTHER[1], "macro": MACRO[1], "pin": PIN[1], "outline": "#000000",
                    "added": ADDED[1], "kept": KEPT[1], "spare": SPARE[1], "spare_used": SPARE_USED[1]})
    for entry in entries:
        node = lay.LayerPropertiesNode()
        node.source = f"{entries.index(entry) + 1}/0"
        colour = int(colours[entry][1:], 16)
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1 if entry in ("outline", "macro") else 0
        if entry == "macro":
            node.dither_pattern = 5
            node.width = 2
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.frame_color = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    aspect = (x1 - x0 + round(60 * units)) / (y1 - y0)
    view.save_image(str(args.png_file), args.width, round(args.width / aspect))

    for entry, label, _ in legend[:-1]:
        say(f"{label}: {counts[entry]} instances")
    say(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
