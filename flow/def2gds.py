#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the kit's layouts in place of the cells' LEF views."""

import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db

# sky130 layer and datatype of each routing and cut layer. Wires, vias and
# fill are drawing (20, or 44 for cuts), pins 16 and their labels 5.
LAYERS = {
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
OUTLINE = (235, 4)


def write_map(path):
    lines = ["# DEF layer, purposes, GDS layer and datatype"]
    for name, (layer, datatype) in LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL {layer} {datatype}")
        if datatype == 20:
            lines.append(f"{name} PIN {layer} {PIN_DATATYPE}")
            lines.append(f"NAME {name}/PIN {layer} {LABEL_DATATYPE}")
    lines.append(f"DIEAREA ALL {OUTLINE[0]} {OUTLINE[1]}")
    path.write_text("\n".join(lines) + "\n")


def def_masters(path):
    """Masters of the DEF's components."""
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def library_cells(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(str(path))
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--lef", action="append", type=Path, required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", type=Path, required=True, help="layouts of the cells and macros")
    args = parser.parse_args()

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Absolute paths, so that nothing depends on the folder that the DEF is in.
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.read_lef_with_def = False
    with tempfile.TemporaryDirectory() as folder:
        map_file = Path(folder) / "sky130.map"
        write_map(map_file)
        config.map_file = str(map_file)
        layout.read(str(args.def_file), options)

    top = layout.top_cell()
    masters = def_masters(args.def_file)
    known = library_cells(args.gds)

    # Every cell that the DEF places must have a layout in the kit.
    missing = sorted(masters - known)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")

    # Empty the LEF views and read the layouts into the same cells.
    for name in masters:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(str(path))

    # Pin shapes of the top cell become metal too, so that wires reach them.
    for name, (number, datatype) in LAYERS.items():
        if datatype != 20:
            continue
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, datatype)
        top.shapes(metal).insert(top.shapes(pins))

    # Keep the top cell's tree alone, without the libraries' other cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(str(args.gds_file))
    print(f"def2gds: {args.gds_file}, {len(masters)} kinds of cells, top {top.name}")


if __name__ == "__main__":
    main()
