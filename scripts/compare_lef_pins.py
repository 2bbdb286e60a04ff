#!/usr/bin/env python3
# LEF pin comparison

import argparse
import pathlib
import sys


def read_pins(path, top):
    """Return {pin: (direction, use, shapes)} of the macro, each shape (layer, x0, y0, x1, y1) in database units."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}") from None
    scale = None
    macro = None
    pin = None
    in_port = False
    layer = None
    pins = {}
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(words[2])
        elif words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif pin is None:
            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ValueError(f"{where}: pin {pin} comes twice")
                pins[pin] = [None, "SIGNAL", []]
        elif in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                if scale is None or layer is None or len(values) != 4:
                    raise ValueError(f"{where}: a RECT without units, layer or four values")
                x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
                pins[pin][2].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                in_port = False
                layer = None
            else:
                raise ValueError(f"{where}: '{line.strip()}' in a port of {pin} is not read by this check")
        elif words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "SHAPE":
            continue
        elif words == ["PORT"]:
            in_port = True
        elif words[:2] == ["END", pin]:
            pin = None
        else:
            raise ValueError(f"{where}: '{line.strip()}' in pin {pin} is not read by this check")
    if not pins:
        raise ValueError(f"{path} has no pins of a macro {top}")
    return scale, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def shown(shapes, scale):
    return ", ".join(f"{layer} ({' '.join(f'{value / scale:g}' for value in box)})" for layer, *box in shapes) or "none"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts: names, directions, layers and shapes.")
    parser.add_argument("reference", type=pathlib.Path, help="LEF whose pins must be kept")
    parser.add_argument("lef", type=pathlib.Path, help="LEF to check")
    parser.add_argument("--top", default="tellurite_det")
    args = parser.parse_args()

    print(f"lef pins: {args.lef} against {args.reference}", flush=True)
    try:
        reference_scale, reference = read_pins(args.reference, args.top)
        scale, pins = read_pins(args.lef, args.top)
    except ValueError as error:
        print(f"lef pins: FAIL {error}")
        return 1
    if scale != reference_scale:
        print(f"lef pins: FAIL {scale} database units per um against {reference_scale}")
        return 1

    # Compare pin by pin
    faults = []
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name} is not in the reference")
    for name in sorted(set(pins) & set(reference)):
        direction, use, shapes = pins[name]
        kept_direction, kept_use, kept_shapes = reference[name]
        if (direction, use) != (kept_direction, kept_use):
            faults.append(f"{name} is {direction} {use}, the reference {kept_direction} {kept_use}")
        if shapes != kept_shapes:
            faults.append(f"{name} has {shown(shapes, scale)}, the reference {shown(kept_shapes, scale)}")
    for fault in faults:
        print(f"lef pins: FAIL {fault}")

    supplies = sum(1 for _, use, _ in reference.values() if use in ("POWER", "GROUND"))
    shapes = sum(len(value[2]) for value in reference.values())
    print(f"lef pins: {len(reference)} reference pins ({supplies} supply) with {shapes} shapes, "
          f"{len(pins)} pins checked, {len(faults)} differences")
    print("lef pins: FAIL" if faults else "lef pins: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
