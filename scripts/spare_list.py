#!/usr/bin/env python3
# Spare cell listing

import argparse
import re
import sys
from pathlib import Path

KINDS = ("inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "and2", "or2", "xor2", "aoi22", "buf", "dff",
         "tiehi", "tielo")
TWO_INPUTS = ({"A", "B"}, {"Y"})
PINS = {
    "inv": ({"A"}, {"Y"}),
    "nand2": TWO_INPUTS,
    "nor2": TWO_INPUTS,
    "and2": TWO_INPUTS,
    "or2": TWO_INPUTS,
    "xor2": TWO_INPUTS,
    "aoi22": ({"A1", "A2", "B1", "B2"}, {"Y"}),
    "buf": ({"A"}, {"Y"}),
    "dff": ({"CLK", "D"}, {"QN"}),
    "tiehi": (set(), {"H"}),
    "tielo": (set(), {"L"}),
}
SPARE = re.compile(r"spare_([a-z]\d+)_([a-z0-9_]+)$")


class ListError(Exception):
    pass


def say(text):
    print(f"spares: {text}", flush=True)


# Read the components and the net connections
# Statements end with a semicolon at the end of a line. Wires are skipped.
def statements(lines, name, path):
    heads = [number for number, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line)]
    ends = [number for number, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(heads) != 1 or len(ends) != 1 or ends[0] < heads[0]:
        raise ListError(f"{path} has no single {name} section")
    count = 0
    start = None
    for number in range(heads[0] + 1, ends[0]):
        line = lines[number]
        if start is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise ListError(f"{path}:{number + 1}: cannot parse '{line.strip()[:80]}'")
            start = number
        elif not re.match(r"\s*(\(|\+ |NEW )", line):
            raise ListError(f"{path}:{number + 1}: cannot parse '{line.strip()[:80]}'")
        if line.rstrip().endswith(";"):
            count += 1
            yield start, " ".join(lines[start:number + 1])
            start = None
    if start is not None:
        raise ListError(f"{path}:{start + 1}: statement without its closing semicolon")
    if count != int(lines[heads[0]].split()[1]):
        raise ListError(f"{path}:{heads[0] + 1}: {count} statements, the header says {lines[heads[0]].split()[1]}")


def read_def(path):
    lines = path.read_text().split("\n")
    cells = {}
    for start, text in statements(lines, "COMPONENTS", path):
        match = re.match(r"\s*- (\S+) (\S+)\s.*;$", text)
        if not match:
            raise ListError(f"{path}:{start + 1}: cannot parse component '{text.strip()[:80]}'")
        cells[match.group(1)] = match.group(2)
    nets = {}
    for start, text in statements(lines, "NETS", path):
        tokens = text.split()
        position = 2
        connections = []
        while position < len(tokens) and tokens[position] == "(":
            if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                raise ListError(f"{path}:{start + 1}: cannot parse the connections of net {tokens[1]}")
            connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        if position >= len(tokens) or not (tokens[position] == "+" or tokens[position].startswith(";")):
            raise ListError(f"{path}:{start + 1}: cannot parse net '{text.strip()[:80]}'")
        nets[tokens[1]] = connections
    return cells, nets


# Judge one spare
# Returns the nets it touches beyond its own cluster's tie net, empty when
# the spare is left.
def judge(instance, cluster, kind, pins, nets):
    inputs, outputs = PINS[re.sub(r"_\d+$", "", kind)]
    tie = f"spare_{cluster}_tie_low"
    touched = []
    for pin in sorted(pins):
        if pin not in inputs | outputs:
            raise ListError(f"{instance} has a pin {pin} that a {kind} spare does not have")
    for pin in sorted(inputs):
        net = pins.get(pin)
        if net != tie:
            touched.append(f"{pin}={net or 'open'}")
    for pin in sorted(outputs):
        net = pins.get(pin)
        if net is None:
            continue
        others = [f"{name}/{other}" for name, other in nets[net] if (name, other) != (instance, pin)]
        if kind in ("tielo", "tiehi"):
            others = [load for load in others if not load.startswith(f"spare_{cluster}_")]
            if others or (kind == "tielo" and net != tie):
                touched.append(f"{pin}={net} ({loads(others) or 'own cluster only'})")
        elif others:
            touched.append(f"{pin}={net} ({loads(others)})")
    return touched


def loads(names):
    more = f" and {len(names) - 4} more" if len(names) > 4 else ""
    return ", ".join(names[:4]) + more


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF by kind and cluster, used and left.")
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()

    try:
        if not arguments.def_file.is_file():
            raise ListError(f"{arguments.def_file} is missing")
        say(f"reading {arguments.def_file}")
        cells, nets = read_def(arguments.def_file)
        say(f"{len(cells)} components, {len(nets)} nets")

        # Gather the spares and their pins
        spares = {}
        for instance, cell in cells.items():
            match = SPARE.match(instance)
            if not match:
                continue
            if match.group(2) not in KINDS:
                raise ListError(f"spare {instance} ({cell}) is of no known kind")
            spares[instance] = (match.group(1), match.group(2), cell, {})
        if not spares:
            raise ListError(f"{arguments.def_file} has no spare cells")
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance in spares:
                    spares[instance][3][pin] = net

        # Judge each spare
        used = {}
        for instance, (cluster, kind, cell, pins) in sorted(spares.items()):
            touched = judge(instance, cluster, kind, pins, nets)
            if touched:
                used[instance] = touched
    except (ListError, OSError, ValueError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1

    # Report by kind
    clusters = sorted({cluster for cluster, _, _, _ in spares.values()})
    say(f"{len(spares)} spares in {len(clusters)} clusters, {len(used)} used")
    say(f"{'kind':8} {'total':>6} {'used':>5} {'left':>5}")
    for kind in KINDS:
        names = [instance for instance, spare in spares.items() if spare[1] == kind]
        count = sum(instance in used for instance in names)
        say(f"{kind:8} {len(names):6d} {count:5d} {len(names) - count:5d}")
    say(f"{'all':8} {len(spares):6d} {len(used):5d} {len(spares) - len(used):5d}")

    # Report by cluster
    for cluster in clusters:
        members = {spare[1] for spare in spares.values() if spare[0] == cluster}
        taken = sorted(spares[instance][1] for instance in used if spares[instance][0] == cluster)
        missing = [kind for kind in KINDS if kind not in members]
        say(f"cluster {cluster}: {len(members)} spares, {len(taken)} used{': ' + ' '.join(taken) if taken else ''}"
            f"{', missing ' + ' '.join(missing) if missing else ''}")

    # List the used spares
    for instance in sorted(used):
        say(f"used {instance} ({spares[instance][2]}): {', '.join(used[instance])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
