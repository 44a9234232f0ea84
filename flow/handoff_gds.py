#!/usr/bin/env python3
"""Write the block's cell and the cells below it from the merged GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged layout of the routed design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"handoff_gds: no cell {arguments.top} in {arguments.gds}")

    # The merge reads whole cell libraries, so unused cells stand beside the block as
    # further top cells. Only the block's own tree is written.
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)

    written = db.Layout()
    written.read(arguments.out)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"handoff_gds: {arguments.out} has the top cells {tops[:5]}")
    print(f"handoff_gds: {arguments.out}, {written.cells()} cells under {arguments.top}")


if __name__ == "__main__":
    main()
