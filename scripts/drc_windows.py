#!/usr/bin/env python3
# DRC window coverage

import argparse
import glob
import math
import os
import re
import subprocess
import sys

import klayout.db as kdb


# Fin layer of the kit's layer map
FIN_LAYER = 2


def fail(message):
    print(f"drc windows: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"no COMPONENTS in {path}")
    placed = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if where:
            placed.append((match.group(1), match.group(2), int(where.group(1)) / scale, int(where.group(2)) / scale,
                           where.group(3)))
    return (x0, y0, x1, y1), placed


def macro_sizes(project):
    # Take the macro LEFs from the flow's settings
    script = f"source {project}/flow/config.tcl; puts [join $macro_lefs \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lefs = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lefs:
        fail("no macro LEFs from flow/config.tcl")
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def window_of(path, pitch_x, pitch_y, die, halo, covered):
    # Shapes that touch a window are kept whole, and straps and the die
    # boundary reach far past it, so the window is read from the extent of the
    # cells' fins alone.
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(FIN_LAYER, 0)
    if index is None or tops[0].dbbox_per_layer(index).empty():
        fail(f"{path} holds no shapes on layer {FIN_LAYER}/0")
    box = tops[0].dbbox_per_layer(index)
    left, right, bottom, top = box.left, box.right, box.bottom, box.top
    centre_x = (left + right) / 2
    centre_y = (bottom + top) / 2
    if right - left > pitch_x / 2 and top - bottom > pitch_y / 2:
        return (math.floor((centre_x - die[0]) / pitch_x), math.floor((centre_y - die[1]) / pitch_y)), False

    # Take a sliver to the window under macros whose margin holds it
    candidates = []
    for (column, row), share in covered.items():
        x0 = die[0] + column * pitch_x - halo
        y0 = die[1] + row * pitch_y - halo
        if x0 <= left and right <= x0 + pitch_x + 2 * halo and y0 <= bottom and top <= y0 + pitch_y + 2 * halo:
            candidates.append((share, column, row))
    if not candidates:
        fail(f"{path}: no window holds the shapes at ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f})")
    share, column, row = max(candidates)
    return (column, row), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs, in order")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=2.0, help="margin of shapes kept around a window, in um")
    parser.add_argument("--project", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    args = parser.parse_args()

    die, placed = read_def(args.def_file)
    sizes = macro_sizes(args.project)
    # Cut the die into windows from its south-west corner
    # The count of each side comes from the nominal pitch, and the die is
    # then cut evenly, as the sign-off's draw cuts it.
    columns = math.ceil((die[2] - die[0]) / args.pitch - 1e-6)
    rows = math.ceil((die[3] - die[1]) / args.pitch - 1e-6)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    print(f"drc windows: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {columns} x {rows} windows of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")

    # Share of each window under macros
    macros = kdb.Region()
    count = 0
    for name, master, x, y, orient in placed:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.insert(kdb.Box(round(x * 1000), round(y * 1000), round((x + width) * 1000), round((y + height) * 1000)))
            count += 1
    if count == 0:
        fail(f"no macro of {sorted(sizes)} in {args.def_file}")
    macros.merge()
    covered = {}
    for column in range(columns):
        for row in range(rows):
            x0 = die[0] + column * pitch_x
            y0 = die[1] + row * pitch_y
            x1 = min(x0 + pitch_x, die[2])
            y1 = min(y0 + pitch_y, die[3])
            window = kdb.Region(kdb.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
            covered[column, row] = (window & macros).area() / window.area()

    # Logic cells in each window, by their origin
    logic = {place: 0 for place in covered}
    for name, master, x, y, orient in placed:
        if master in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        place = (min(int((x - die[0]) // pitch_x), columns - 1), min(int((y - die[1]) // pitch_y), rows - 1))
        if place in logic:
            logic[place] += 1

    # Windows of each draw
    seen = {}
    print(f"{'Draw':<40} {'Windows':>7} {'New':>4} {'Total':>5}")
    for folder in args.draws:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail(f"no window GDS in {folder}/drc")
        drawn = set()
        for path in files:
            place, sliver = window_of(path, pitch_x, pitch_y, die, args.halo, covered)
            if place not in covered:
                fail(f"{path} lies outside the die's windows, at {place}")
            if place in drawn:
                fail(f"{path} reads back as column {place[0]} row {place[1]}, which another window of the draw holds")
            if sliver:
                print(f"  {path}: only a sliver of shapes, taken as column {place[0]} row {place[1]}")
            drawn.add(place)
        new = drawn - set(seen)
        for place in new:
            seen[place] = folder
        print(f"{os.path.basename(os.path.normpath(folder)):<40} {len(drawn):>7} {len(new):>4} {len(seen):>5}")

    # Map of the die, north at the top
    print("map: # drawn, . not drawn, M not drawn and wholly under macros, m drawn and wholly under macros")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            under = covered[column, row] > 0.999
            if (column, row) in seen:
                line += "m" if under else "#"
            else:
                line += "M" if under else "."
        print(f"  {row:2d} {line}")
    missing = sorted(set(covered) - set(seen))
    under = [place for place in missing if covered[place] > 0.999]
    print(f"drc windows: {len(seen)} of {len(covered)} windows drawn, {len(missing)} not drawn, "
          f"{len(under)} of those wholly under macros")
    for place in missing:
        print(f"  not drawn: column {place[0]} row {place[1]}, {100 * covered[place]:.0f}% under macros, "
              f"{logic[place]} logic cells")
    drawn_logic = sorted(logic[place] for place in seen)
    if drawn_logic:
        print(f"drc windows: drawn windows hold {drawn_logic[0]} to {drawn_logic[-1]} logic cells")


if __name__ == "__main__":
    main()
