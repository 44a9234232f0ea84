#!/usr/bin/env python3
"""Merge the routed DEF with the layouts of its cells into one GDS."""

import argparse
import os
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF
    # LEF paths are made absolute, because the reader would take them from the DEF's folder
    # and drop the vias with only a warning. Outlines, regions and blockages have no mask
    # layer and stay out.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_blockages = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # The abstracts that the LEF gave are replaced by the layouts of the same name.
    abstracts = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)
    missing = sorted(name for name in abstracts if not name.startswith("VIA") and name not in drawn)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")

    # PIN SHAPES
    # Pins of the top cell are drawn on the pin purpose only, so the shapes are copied
    # to the drawing purpose to keep the wires that end in them whole.
    copied = 0
    for number in METALS.values():
        pin = layout.find_layer(db.LayerInfo(number, PIN))
        if pin is None:
            continue
        drawing = layout.layer(db.LayerInfo(number, DRAWING))
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    # LAYERS
    # Only layers with a GDS number are written.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)

    layout.write(arguments.out)
    print(f"gds: {arguments.out}, {len(abstracts)} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
