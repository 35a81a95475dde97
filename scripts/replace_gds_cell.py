#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_layout(path):
    if not path.is_file():
        sys.exit(f"missing GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one cell's contents taken from another GDS")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--source", type=Path, required=True, help="GDS whose single top cell gives the new contents")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    layout = read_layout(args.gds)
    target = layout.cell(args.cell)
    if target is None or target.is_ghost_cell():
        sys.exit(f"no cell {args.cell} defined in {args.gds}")
    source_layout = read_layout(args.source)
    tops = source_layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{len(tops)} top cells in {args.source}, not one")
    if abs(layout.dbu - source_layout.dbu) > 1e-12:
        sys.exit(f"database units differ ({layout.dbu} um against {source_layout.dbu} um)")

    # Replace the contents
    # Child cells that nothing else uses go first, so that they are not left behind as extra top cells.
    target.prune_subcells()
    target.clear()
    target.copy_tree(tops[0])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"{args.out}: cell {args.cell} of {args.gds} holds top cell {tops[0].name} of {args.source}, "
          f"top cells {', '.join(cell.name for cell in layout.top_cells())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
