#!/usr/bin/env python3
# Ungated scan output fault

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"scan_out ungated: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=Path, help="final DEF of release 1.5 or 1.6, changed in place")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--gate", default="spare_", help="name prefix of the cells that may gate a chain's end")
args = parser.parse_args()
buffer = f"scan_out_buffer_{args.chain}"

# Split the nets section into statements
text = args.def_file.read_text()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"{args.def_file} has no NETS section")
body_start = text.index("\n", start + 1) + 1
statements = re.split(r"(?<=;)\n", text[body_start:end])
nets = {}
for index, statement in enumerate(statements):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        if statement.strip():
            fail(f"unparsed net statement: {statement.strip()[:80]}")
        continue
    nets[match.group(1)] = index
say(f"{len(nets)} nets read from {args.def_file}")


def pins(index):
    head = statements[index].split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def net_of(instance, pin):
    found = [name for name, index in nets.items() if (instance, pin) in pins(index)]
    if len(found) != 1:
        fail(f"{instance}/{pin} is on {len(found)} nets")
    return found[0]


# Find the gate on the chain's way to its port
# From the cell that drives the port, the way is followed back through the
# cells' A inputs until a gate (a spare, or release 1.6's output gate)
# drives one of them. That cell is the one that the gate feeds. An AND2 is
# the gate itself, an inverter has the NAND2 of the pair behind it.
port = f"scan_out[{args.chain}]"
port_nets = [name for name, index in nets.items() if re.search(rf"\(\s*PIN\s+{re.escape(port)}\s*\)", statements[index])]
if len(port_nets) != 1:
    fail(f"{port} is on {len(port_nets)} nets")
drivers = [instance for instance, pin in pins(nets[port_nets[0]]) if pin == "Y"]
if len(drivers) != 1:
    fail(f"{port} has {len(drivers)} drivers")
buffer = drivers[0]
gate = None
for step in range(20):
    gated = net_of(buffer, "A")
    drivers = [instance for instance, pin in pins(nets[gated]) if pin in ("Y", "QN")]
    if len(drivers) != 1:
        fail(f"{buffer}/A has {len(drivers)} drivers")
    if drivers[0].startswith(args.gate):
        gate = drivers[0]
        break
    buffer = drivers[0]
if gate is None:
    fail(f"no {args.gate}* gate on the way to {port}")
if re.search(r"_inv_\d$", gate):
    inverted = net_of(gate, "A")
    gate = [instance for instance, pin in pins(nets[inverted]) if pin == "Y"][0]
chain_end = net_of(gate, "A")
say(f"chain {args.chain}: {buffer} behind {gate}, whose input A is on {chain_end}")

# Move the port buffer's input back onto the chain's end
index = nets[gated]
statements[index] = re.sub(rf"\(\s*{re.escape(buffer)}\s+A\s*\)\s*", "", statements[index], count=1)
index = nets[chain_end]
statements[index] = re.sub(rf"(- {re.escape(chain_end)})", rf"\1 ( {buffer} A )", statements[index], count=1)
text = text[:body_start] + "\n".join(statements) + text[end:]
args.def_file.write_text(text)
say(f"{buffer}/A moved onto {chain_end} in {args.def_file}, so scan_out[{args.chain}] follows the chain")
