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


def read_size(path, top):
    """Return the macro's width and height in um from its SIZE line."""
    macro = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == top and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
    raise ValueError(f"{path} has no SIZE line for {top}")


def edge_of(shapes, width, height, scale):
    """Return the die edge that every shape of a pin touches, or None."""
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        touched = [name for name, hit in (("west", x0 == 0), ("south", y0 == 0),
                                          ("east", x1 == round(width * scale)), ("north", y1 == round(height * scale))) if hit]
        edges.add(touched[0] if len(touched) == 1 else None)
    return edges.pop() if len(edges) == 1 else None


def compare_order(reference_path, lef_path, top):
    """Compare names, directions, layers, edges and the order along each edge; list the positions."""
    reference_scale, reference = read_pins(reference_path, top)
    scale, pins = read_pins(lef_path, top)
    if scale != reference_scale:
        raise ValueError(f"{scale} database units per um against {reference_scale}")
    reference_size = read_size(reference_path, top)
    size = read_size(lef_path, top)
    print(f"lef pins: die {reference_size[0]:g} x {reference_size[1]:g} um in the reference, "
          f"{size[0]:g} x {size[1]:g} um here", flush=True)

    faults = []
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name} is not in the reference")
    sequences = ({}, {})
    for name in sorted(set(pins) & set(reference)):
        direction, use, shapes = pins[name]
        kept_direction, kept_use, kept_shapes = reference[name]
        if (direction, use) != (kept_direction, kept_use):
            faults.append(f"{name} is {direction} {use}, the reference {kept_direction} {kept_use}")
        layers = sorted({shape[0] for shape in shapes})
        kept_layers = sorted({shape[0] for shape in kept_shapes})
        if layers != kept_layers:
            faults.append(f"{name} is on {' '.join(layers)}, the reference on {' '.join(kept_layers)}")
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(shapes, *size, scale)
        kept_edge = edge_of(kept_shapes, *reference_size, scale)
        if edge is None or edge != kept_edge:
            faults.append(f"{name} is on the {edge or 'no'} edge, the reference on the {kept_edge or 'no'} edge")
            continue
        for sequence, pin_shapes in zip(sequences, (kept_shapes, shapes)):
            _, x0, y0, x1, y1 = pin_shapes[0]
            along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
            sequence.setdefault(edge, []).append((along, name))

    # Compare the order along each edge and list the moves
    moved = 0
    for edge in sorted(sequences[0]):
        kept_order = [name for _, name in sorted(sequences[0][edge])]
        order = [name for _, name in sorted(sequences[1].get(edge, []))]
        if order != kept_order:
            first = next(index for index, (a, b) in enumerate(zip(order + [None], kept_order + [None])) if a != b)
            faults.append(f"the {edge} edge's order differs from position {first}: "
                          f"{order[first] if first < len(order) else 'end'} where the reference has "
                          f"{kept_order[first] if first < len(kept_order) else 'end'}")
        places = dict((name, along) for along, name in sequences[1].get(edge, []))
        for along, name in sorted(sequences[0][edge]):
            if name in places:
                if places[name] != along:
                    moved += 1
                print(f"lef pins: {edge:5} {name:18} {along / scale:9.3f} -> {places[name] / scale:9.3f} um")
        print(f"lef pins: {len(kept_order)} pins on the {edge} edge in the reference, {len(order)} here")
    for fault in faults:
        print(f"lef pins: FAIL {fault}")
    print(f"lef pins: {len(reference)} reference pins, {len(pins)} pins checked for name, direction, layer, edge "
          f"and order, {moved} positions differ, {len(faults)} differences")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts: names, directions, layers and shapes.")
    parser.add_argument("reference", type=pathlib.Path, help="LEF whose pins must be kept")
    parser.add_argument("lef", type=pathlib.Path, help="LEF to check")
    parser.add_argument("--top", default="tellurite_det")
    parser.add_argument("--order", action="store_true",
                        help="keep names, directions, layers, edges and the order along each edge, and list the positions")
    args = parser.parse_args()

    print(f"lef pins: {args.lef} against {args.reference}", flush=True)
    if args.order:
        try:
            faults = compare_order(args.reference, args.lef, args.top)
        except ValueError as error:
            print(f"lef pins: FAIL {error}")
            return 1
        print("lef pins: FAIL" if faults else "lef pins: PASS")
        return 1 if faults else 0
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
