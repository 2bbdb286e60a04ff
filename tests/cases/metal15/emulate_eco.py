#!/usr/bin/env python3
# Release 1.5 connectivity on release 1.4

import argparse
import re
import shutil
import sys
from pathlib import Path

CHAINS = 32
NEW_NET = "scan_out_gated_{}"
PAIR_NET = "scan_out_nand_{}"
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
OUTPUT_PINS = ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")


class EcoError(Exception):
    pass


def say(text):
    print(f"emulate eco: {text}", flush=True)


# DEF reading
# Statements of the COMPONENTS and NETS sections end with a semicolon at the
# end of a line. Every other section is copied as it stands.
class Def:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().split("\n")
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.pins_of = {}
        self.net_order = []
        self.nets_header = None
        self.nets_end = None
        self.parse()

    def fail(self, number, what):
        raise EcoError(f"{self.path}:{number + 1}: {what}")

    def statements(self, first, last):
        start = None
        for number in range(first, last):
            line = self.lines[number]
            if start is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    self.fail(number, f"cannot parse '{line.strip()[:80]}'")
                start = number
            elif not re.match(r"\s*(\(|\+ |NEW )", line):
                self.fail(number, f"cannot parse '{line.strip()[:80]}'")
            if line.rstrip().endswith(";"):
                yield start, number, " ".join(self.lines[start:number + 1])
                start = None
        if start is not None:
            self.fail(start, "statement without its closing semicolon")

    def section(self, name):
        heads = [number for number, line in enumerate(self.lines) if re.match(rf"{name} \d+ ;$", line)]
        ends = [number for number, line in enumerate(self.lines) if line.strip() == f"END {name}"]
        if len(heads) != 1 or len(ends) != 1 or ends[0] < heads[0]:
            raise EcoError(f"{self.path} has no single {name} section")
        return heads[0], ends[0]

    def parse(self):
        head, end = self.section("COMPONENTS")
        for start, _, text in self.statements(head + 1, end):
            match = re.match(r"\s*- (\S+) (\S+)\s*(.*);$", text)
            if not match:
                self.fail(start, f"cannot parse component '{text.strip()[:80]}'")
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
            location = (int(place.group(1)), int(place.group(2))) if place else None
            self.components[match.group(1)] = (match.group(2), location)
        if len(self.components) != int(self.lines[head].split()[1]):
            self.fail(head, f"{len(self.components)} components, the header says {self.lines[head].split()[1]}")

        head, end = self.section("NETS")
        self.nets_header, self.nets_end = head, end
        for start, last, text in self.statements(head + 1, end):
            tokens = text.split()
            if len(tokens) < 3 or tokens[0] != "-":
                self.fail(start, f"cannot parse net '{text.strip()[:80]}'")
            name = tokens[1]
            position = 2
            connections = []
            while position < len(tokens) and tokens[position] == "(":
                if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                    self.fail(start, f"cannot parse the connections of net {name}")
                connections.append((tokens[position + 1], tokens[position + 2]))
                position += 4
            rest = " ".join(tokens[position:])
            if not rest.endswith(";") or (rest != ";" and not rest.startswith("+")):
                self.fail(start, f"cannot parse net {name} after its connections: '{rest[:80]}'")
            if name in self.nets:
                self.fail(start, f"net {name} appears twice")
            self.nets[name] = {"first": start, "last": last, "connections": connections, "rest": rest[:-1].strip()}
            self.net_order.append(name)
            for connection in connections:
                self.net_of[connection] = name
                self.pins_of.setdefault(connection[0], []).append((connection[1], name))
        if len(self.nets) != int(self.lines[head].split()[1]):
            self.fail(head, f"{len(self.nets)} nets, the header says {self.lines[head].split()[1]}")

    def cell(self, instance):
        if instance not in self.components:
            raise EcoError(f"no component {instance} in {self.path}")
        return self.components[instance][0]

    def location(self, instance):
        location = self.components[instance][1]
        if location is None:
            raise EcoError(f"{instance} is not placed in {self.path}")
        return location

    def port_net(self, port):
        name = self.net_of.get(("PIN", port))
        if name is None:
            raise EcoError(f"port {port} is on no net of {self.path}")
        return name

    # Find the single output on a net
    def driver(self, net):
        outputs = [(instance, pin) for instance, pin in self.nets[net]["connections"]
                   if instance != "PIN" and pin in OUTPUT_PINS]
        if len(outputs) != 1:
            raise EcoError(f"net {net} has {len(outputs)} drivers")
        return outputs[0]

    # Write a copy with pins moved
    # Each move takes a pin off its net and puts it on another, existing or
    # new. The moved nets lose their wires, and new nets get none.
    def write(self, path, moves):
        nets = {name: list(net["connections"]) for name, net in self.nets.items()}
        added = []
        for instance, pin, target in moves:
            old = self.net_of.get((instance, pin))
            if old is not None:
                if (instance, pin) not in nets[old]:
                    raise EcoError(f"{instance}/{pin} was moved twice")
                nets[old].remove((instance, pin))
            if target not in nets:
                nets[target] = []
                added.append(target)
            nets[target].append((instance, pin))
        changed = {name for name in nets if name in self.nets and nets[name] != self.nets[name]["connections"]}

        # Replace the changed statements and add the new ones
        output = self.lines[:self.nets_header]
        output.append(f"NETS {len(self.nets) + len(added)} ;")
        number = self.nets_header + 1
        for name in self.net_order:
            net = self.nets[name]
            output += self.lines[number:net["first"]]
            if name in changed:
                output += net_statement(name, nets[name], kept_attributes(net["rest"]))
            else:
                output += self.lines[net["first"]:net["last"] + 1]
            number = net["last"] + 1
        output += self.lines[number:self.nets_end]
        for name in added:
            output += net_statement(name, nets[name], "+ USE SIGNAL")
        output += self.lines[self.nets_end:]
        path.write_text("\n".join(output))
        return sorted(changed), added


def kept_attributes(rest):
    parts = re.split(r"(?=\+ )", rest)
    kept = [part.strip() for part in parts if part.strip() and part.split()[1:2] and part.split()[1] not in ROUTING]
    return " ".join(kept)


def net_statement(name, connections, attributes):
    pins = [f"( {instance} {pin} )" for instance, pin in connections]
    lines = [f"    - {name} " + " ".join(pins[:6])]
    for index in range(6, len(pins), 6):
        lines.append("      " + " ".join(pins[index:index + 6]))
    lines[-1] += f" {attributes} ;" if attributes else " ;"
    return lines


# Verilog reading
# Only the instance statements are indexed. A pin is moved by rewriting its
# connection in place, and new nets are declared ahead of the first cell.
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Verilog:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            if match.group(1) in KEYWORDS:
                continue
            end = self.text.find(";", match.end())
            if end < 0:
                raise EcoError(f"{path}: instance {match.group(2)} has no closing semicolon")
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            self.instances[name] = (match.group(1), match.start(), match.end(), end)
        if not self.instances:
            raise EcoError(f"{path} has no instances")

    def body(self, instance):
        if instance not in self.instances:
            raise EcoError(f"no instance {instance} in {self.path}")
        _, _, start, end = self.instances[instance]
        return self.text[start:end]

    def pin_net(self, instance, pin):
        found = re.findall(r"\." + pin + r"\s*\(((?:[^()\\]|\\\S+\s)*)\)", self.body(instance))
        if len(found) != 1 or not found[0].strip():
            raise EcoError(f"{instance}/{pin} is not connected once in {self.path}")
        return found[0].strip()

    # Write a copy with pins moved
    # Targets are Verilog net names, either taken from another pin or new.
    def write(self, path, moves, new_nets):
        bodies = {}
        for instance, pin, net in moves:
            body = bodies.get(instance, self.body(instance))
            pattern = r"\." + pin + r"\s*\((?:[^()\\]|\\\S+\s)*\)"
            found = len(re.findall(pattern, body))
            if found > 1:
                raise EcoError(f"{instance}/{pin} is connected {found} times in {self.path}")
            if found:
                body = re.sub(pattern, lambda _: f".{pin}({net})", body)
            else:
                close = body.rindex(")")
                separator = ",\n    " if body[:close].strip() else ""
                body = body[:close] + f"{separator}.{pin}({net})" + body[close:]
            bodies[instance] = body
        first = min(start for _, start, _, _ in self.instances.values())
        pieces = [self.text[:first]] + [f" wire {name};\n" for name in new_nets]
        position = first
        for start, end, body in sorted((self.instances[name][2], self.instances[name][3], body)
                                       for name, body in bodies.items()):
            pieces += [self.text[position:start], body]
            position = end
        pieces.append(self.text[position:])
        path.write_text("".join(pieces))


# Spare cells
SPARE = re.compile(r"spare_([a-z]\d+)_(\w+)$")


def tie_net(cluster):
    return f"spare_{cluster}_tie_low"


# Tell whether a spare gate is free
# Its inputs are on its cluster's tie net and its output is open.
def free(design, instance):
    cluster = SPARE.match(instance).group(1)
    pins = design.pins_of.get(instance, [])
    return bool(pins) and all(pin not in OUTPUT_PINS and net == tie_net(cluster) for pin, net in pins)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Choose the spares and write the moves
# Each chain takes the free spare nearest to the cell that drives its
# scan_out port, and the scan_en leaf nearest to that spare. The chain order
# decides between chains that want the same spare.
def plan(design, pairs):
    spares = {}
    for instance in design.components:
        match = SPARE.match(instance)
        if match:
            spares[instance] = match.groups()
    if not spares:
        raise EcoError(f"{design.path} has no spare cells")
    taken = set()
    leaves = [(instance, design.net_of.get((instance, "Y"))) for instance in design.components
              if instance.startswith("scan_en_leaf_buffer_")]
    leaves = [(instance, net) for instance, net in leaves if net and net.startswith("scan_en_leaf_")]
    if not leaves:
        raise EcoError(f"{design.path} has no scan_en leaf buffer driving a scan_en_leaf net")
    say(f"{len(spares)} spare cells, {len(leaves)} scan_en leaf nets")

    def usable(instance):
        return instance in spares and instance not in taken and free(design, instance)

    def nearest(kinds, place):
        found = [(distance(design.location(instance), place), instance)
                 for instance, (cluster, kind) in spares.items()
                 if kind in kinds and usable(instance)
                 and (kind == "and2" or usable(f"spare_{cluster}_inv_{kind[-1]}"))]
        return min(found)[1] if found else None

    moves = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        port_buffer, output = design.driver(design.port_net(port))
        if output != "Y" or not re.match(r"(BUF|HB)", design.cell(port_buffer)):
            raise EcoError(f"{port} is driven by {port_buffer}/{output} ({design.cell(port_buffer)}), "
                           f"not by a buffer")
        end_net = design.net_of.get((port_buffer, "A"))
        if end_net is None:
            raise EcoError(f"{port_buffer}/A is on no net")
        place = design.location(port_buffer)

        # Take a spare AND2, or a NAND2 and its inverter
        if chain in pairs:
            gate = nearest(("nand2_0", "nand2_1"), place)
            if gate is None:
                raise EcoError(f"no free spare NAND2 with its inverter for chain {chain}")
            cluster, kind = spares[gate]
            inverter = f"spare_{cluster}_inv_{kind[-1]}"
            taken.update({gate, inverter})
        else:
            gate = nearest(("and2",), place)
            if gate is None:
                raise EcoError(f"no free spare AND2 for chain {chain}")
            inverter = None
            taken.add(gate)
        leaf_buffer, leaf = min((distance(design.location(instance), design.location(gate)), instance, net)
                                for instance, net in leaves)[1:]

        # Move the pins
        new_net = NEW_NET.format(chain)
        moves.append((gate, "A", ("net", port_buffer, "A")))
        moves.append((gate, "B", ("net", leaf_buffer, "Y")))
        if inverter:
            pair_net = PAIR_NET.format(chain)
            moves.append((gate, "Y", ("new", pair_net)))
            moves.append((inverter, "A", ("new", pair_net)))
            moves.append((inverter, "Y", ("new", new_net)))
        else:
            moves.append((gate, "Y", ("new", new_net)))
        moves.append((port_buffer, "A", ("new", new_net)))
        cells = f"{gate} and {inverter}" if inverter else gate
        say(f"chain {chain}: {cells} at {distance(design.location(gate), place) / 1000:.2f} um from {port_buffer} "
            f"({design.cell(port_buffer)}), A on {end_net}, B on {leaf} "
            f"({distance(design.location(leaf_buffer), design.location(gate)) / 1000:.2f} um)")
    return moves


# Resolve the targets for each file
# A target is another pin's net, read before any pin moves, or a new net.
def def_moves(design, moves):
    resolved = []
    for instance, pin, (kind, *target) in moves:
        if kind == "net":
            net = design.net_of.get(tuple(target))
            if net is None:
                raise EcoError(f"{target[0]}/{target[1]} is on no net of {design.path}")
            resolved.append((instance, pin, net))
        else:
            resolved.append((instance, pin, target[0]))
    return resolved


def verilog_moves(netlist, moves):
    resolved = []
    new_nets = []
    for instance, pin, (kind, *target) in moves:
        if kind == "net":
            resolved.append((instance, pin, netlist.pin_net(*target)))
        else:
            resolved.append((instance, pin, target[0]))
            if target[0] not in new_nets:
                new_nets.append(target[0])
    return resolved, new_nets


# Check a written copy
# Each moved pin must sit on the net that the move names.
def check_copy(path, expected):
    copy = Def(path)
    misses = [f"{instance}/{pin} on {copy.net_of.get((instance, pin))}, not on {net}"
              for instance, pin, net in expected if copy.net_of.get((instance, pin)) != net]
    if misses:
        raise EcoError(f"the copy {path} does not hold the moves: {'; '.join(misses[:5])}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Write release 1.4's final DEF and netlist with each chain's "
                                                 "scan_out taken through a spare gate with scan_en.")
    parser.add_argument("folder", type=Path,
                        help="release 1.4's results, with final.def, final.v and scan_chains.txt")
    parser.add_argument("--out", type=Path, required=True, help="folder for the changed copies")
    parser.add_argument("--pairs", default="", help="chains, by comma, that take a NAND2 and an inverter")
    parser.add_argument("--no-netlist", action="store_true", help="write the DEF alone")
    arguments = parser.parse_args()

    try:
        pairs = {int(chain) for chain in arguments.pairs.split(",") if chain.strip()}
        if any(not 0 <= chain < CHAINS for chain in pairs):
            raise EcoError(f"--pairs names a chain outside 0 to {CHAINS - 1}")
        for name in ("final.def", "scan_chains.txt") + (() if arguments.no_netlist else ("final.v",)):
            if not (arguments.folder / name).is_file():
                raise EcoError(f"{arguments.folder / name} is missing")
        if arguments.out.resolve() == arguments.folder.resolve():
            raise EcoError("the copies must not overwrite the input folder")
        arguments.out.mkdir(parents=True, exist_ok=True)

        # Plan on the DEF
        say(f"reading {arguments.folder / 'final.def'}")
        design = Def(arguments.folder / "final.def")
        say(f"{len(design.components)} components, {len(design.nets)} nets")
        moves = plan(design, pairs)

        # Write and check the DEF
        resolved = def_moves(design, moves)
        changed, added = design.write(arguments.out / "final.def", resolved)
        say(f"wrote {arguments.out / 'final.def'}: {len(changed)} nets changed and stripped of wires, "
            f"{len(added)} nets added")
        check_copy(arguments.out / "final.def", resolved)
        say("every moved pin is on its new net in the DEF copy")

        # Write the netlist the same way
        if not arguments.no_netlist:
            say(f"reading {arguments.folder / 'final.v'}")
            netlist = Verilog(arguments.folder / "final.v")
            verilog_resolved, new_nets = verilog_moves(netlist, moves)
            netlist.write(arguments.out / "final.v", verilog_resolved, new_nets)
            copy = Verilog(arguments.out / "final.v")
            misses = [f"{instance}/{pin}" for instance, pin, net in verilog_resolved
                      if copy.pin_net(instance, pin) != net]
            if misses or len(copy.instances) != len(netlist.instances):
                raise EcoError(f"the netlist copy does not hold the moves: {', '.join(misses[:5])}")
            say(f"wrote {arguments.out / 'final.v'} with {len(new_nets)} new wires")

        # Copy the chain order and the floorplan report
        for name in ("scan_chains.txt", "floorplan.txt"):
            if (arguments.folder / name).is_file():
                shutil.copyfile(arguments.folder / name, arguments.out / name)
                say(f"copied {name}")
    except (EcoError, OSError, ValueError) as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    say(f"PASS, {CHAINS} chains gated in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
