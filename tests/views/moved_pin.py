#!/usr/bin/env python3
# LEF pin comparison on a moved pin

import argparse
import pathlib
import re
import subprocess
import sys

COMPARE = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "compare_lef_pins.py"


def compare(reference, lef, top, order=False):
    result = subprocess.run([sys.executable, str(COMPARE), str(reference), str(lef), "--top", top] + (["--order"] if order else []),
                            capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    return result.returncode, result.stdout


def move_pin(text, shift):
    """Move the first shape of the first signal pin along its edge, and return the text and the pin's name."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    for block in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", block.group(2)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block.group(2))
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        # Pins on the south and north edges move in x, the others in y
        if y0 == 0 or abs(y1 - float(size.group(2))) < 0.0005:
            x0, x1 = x0 + shift, x1 + shift
        else:
            y0, y1 = y0 + shift, y1 + shift
        start = block.start(2) + rect.start()
        end = block.start(2) + rect.end()
        moved = "RECT  " + " ".join(f"{round(value, 4):g}" for value in (x0, y0, x1, y1))
        return text[:start] + moved + text[end:], block.group(1)
    raise ValueError("no signal pin to move")


def swap_pins(text, first, second):
    """Swap the ports of two pins, and return the text."""
    ports = {}
    for name in (first, second):
        block = re.search(rf"^\s*PIN {re.escape(name)}\n(.*?)^\s*END {re.escape(name)}$", text, re.M | re.S)
        port = re.search(r"^\s*PORT\n.*?^\s*END\n", block.group(1), re.M | re.S)
        if not block or not port:
            raise ValueError(f"no port of {name}")
        ports[name] = (block.start(1) + port.start(), block.start(1) + port.end(), port.group(0))
    (start_a, end_a, port_a), (start_b, end_b, port_b) = sorted(ports.values())
    return text[:start_a] + port_b + text[end_a:start_b] + port_a + text[end_b:]


def main():
    parser = argparse.ArgumentParser(description="Check that the LEF pin comparison fails on a copy with one pin moved.")
    parser.add_argument("reference", type=pathlib.Path, help="LEF whose pins must be kept")
    parser.add_argument("lef", type=pathlib.Path, help="LEF that matches the reference")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder for the moved copy")
    parser.add_argument("--top", default="tellurite_det")
    parser.add_argument("--shift", type=float, default=0.216, help="distance to move the pin, in um")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="swap the places of two pins and compare edges and order")
    args = parser.parse_args()

    # Compare the LEF as it is
    print(f"moved pin: {args.lef} as it is", flush=True)
    status, _ = compare(args.reference, args.lef, args.top, order=bool(args.swap))
    if status != 0:
        print("moved pin: FAIL the LEF as it is already differs from the reference")
        return 1

    # Swap two pins and compare the order again
    if args.swap:
        args.work.mkdir(parents=True, exist_ok=True)
        swapped = args.work / args.lef.name
        swapped.write_text(swap_pins(args.lef.read_text(), *args.swap))
        print(f"moved pin: {' and '.join(args.swap)} swapped in {swapped}", flush=True)
        status, output = compare(args.reference, swapped, args.top, order=True)
        faults = [line for line in output.splitlines() if line.startswith("lef pins: FAIL ")]
        named = [line for line in faults if "order differs" in line and any(pin in line for pin in args.swap)]
        if status == 1 and len(named) == 1 and len(faults) == 1:
            print(f"moved pin: PASS the comparison fails on the order at {' and '.join(args.swap)} alone")
            return 0
        print(f"moved pin: FAIL the comparison ended with {status} and {len(faults)} differences, {len(named)} on the order")
        return 1

    # Move one pin and compare again
    args.work.mkdir(parents=True, exist_ok=True)
    moved = args.work / args.lef.name
    text, pin = move_pin(args.lef.read_text(), args.shift)
    moved.write_text(text)
    print(f"moved pin: {pin} moved by {args.shift:g} um in {moved}", flush=True)
    status, output = compare(args.reference, moved, args.top)
    faults = [line for line in output.splitlines() if line.startswith("lef pins: FAIL ")]
    named = [line for line in faults if line.startswith(f"lef pins: FAIL {pin} ")]
    if status == 1 and len(named) == 1 and len(faults) == 1:
        print(f"moved pin: PASS the comparison fails on {pin} alone")
        return 0
    print(f"moved pin: FAIL the comparison ended with {status} and {len(faults)} differences, "
          f"{len(named)} of them on {pin}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
