# GDS merge

import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db

FLOW_DIR = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def flow_settings():
    """Read the views that the flow uses from its settings."""
    script = (
        f"source {FLOW_DIR / 'config.tcl'}\n"
        "puts [list $design_top $platform_dir $tech_lef]\n"
        "puts [concat $cell_lefs $macro_lefs]\n"
        "puts $macro_cells\n"
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the flow settings could not be read: {error}")
    lines = result.stdout.splitlines()
    top, platform, tech_lef = lines[0].split()
    return top, pathlib.Path(platform), tech_lef, lines[1].split(), lines[2].split()


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts into one GDS file.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("gds_file", type=pathlib.Path)
    args = parser.parse_args()

    top, platform, tech_lef, lefs, macros = flow_settings()
    tech_file = platform / "KLayout" / "asap7.lyt"
    cell_gds = sorted((platform / "gds").glob("asap7sc7p5t_28_*.gds"))
    for path in [args.def_file, tech_file, pathlib.Path(tech_lef), *map(pathlib.Path, lefs), *cell_gds]:
        if not path.is_file():
            fail(f"no file {path}")

    # Read the DEF with the platform's layer map
    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF files are given with full paths. Cells come in as empty ghost cells
    # and take their layout from the kit's GDS below.
    technology = db.Technology()
    technology.load(str(tech_file))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(pathlib.Path(tech_lef).resolve())] + [str(pathlib.Path(lef).resolve()) for lef in lefs]
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef
    layout = db.Layout()
    print(f"gds: reading {args.def_file} with {len(lefs)} LEF files")
    layout.read(str(args.def_file), options)
    if not layout.has_cell(top):
        fail(f"the DEF holds no cell {top}")

    # Fill the cells from the kit's layouts
    for path in cell_gds:
        print(f"gds: merging {path.name}")
        layout.read(str(path))

    # Keep only the design and its cells
    top_cell = layout.cell(top)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top_cell.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Check that every used cell has a layout
    # The fakeram macros have no layout in the kit and stay empty, so they
    # are read as black boxes with their LEF pins.
    empty = []
    used = 0
    for index in top_cell.each_child_cell():
        cell = layout.cell(index)
        used += 1
        if cell.bbox().empty() and cell.name not in macros:
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    doubled = [cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name)]
    if doubled:
        fail(f"cells read twice under new names: {', '.join(doubled[:10])}")

    # Write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    args.gds_file.parent.mkdir(parents=True, exist_ok=True)
    top_cell.write(str(args.gds_file), save)
    print(f"gds: wrote {args.gds_file} with {used} cells under {top}, "
          f"{sum(1 for name in macros if layout.has_cell(name))} macro kinds as black boxes")
    print("gds: PASS")


if __name__ == "__main__":
    main()
