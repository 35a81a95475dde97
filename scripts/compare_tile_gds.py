#!/usr/bin/env python3
import argparse
import heapq
import sys
import time
from pathlib import Path

import klayout.db as db

MAX_LISTED = 20
WINDOW_UM = 20.0


class Unreadable(Exception):
    pass


def read_layout(path, what):
    if not path.is_file():
        raise Unreadable(f"missing {what} {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"cannot read {what} {path}: {error}")
    return layout


# FLAT CONTENTS
# Shapes are counted from each cell's own shapes times its placements below the cell, and texts are collected through
# the hierarchy in the cell's own coordinates. Texts go apart because a region drops them.
def occurrences(layout, cell):
    counts = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flatten(layout, cell):
    placed = occurrences(layout, cell)
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        for child, count in placed.items():
            own = layout.cell(child).shapes(index)
            shapes += count * (own.size() - sum(1 for _ in own.each(db.Shapes.STexts)))
        texts = set()
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts.add((text.string, text.x, text.y))
            iterator.next()
        if shapes or texts:
            contents[(info.layer, info.datatype)] = {"shapes": shapes, "texts": texts}
    return contents


# XOR
# One tiling pass covers every layer, so that the threads share the work of the largest metal layers.
def xor_layers(top_layout, tile_cell, tile_layout, tile_top, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = top_layout.dbu
    processor.threads = threads
    processor.tile_size(WINDOW_UM, WINDOW_UM)
    results = {}
    script = []
    for number, (layer, datatype) in enumerate(keys):
        for name, layout, cell in (("a", top_layout, tile_cell), ("b", tile_layout, tile_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                processor.input(f"{name}{number}", db.Region())
            else:
                processor.input(f"{name}{number}", cell.begin_shapes_rec(index))
        results[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("tile comparison")
    return results


def placements(layout, cell):
    count = 0
    parents = set()
    for instance in cell.each_parent_inst():
        count += instance.inst().size()
        parents.add(layout.cell(instance.parent_cell_index()).name)
    return count, sorted(parents)


def describe_box(box, dbu):
    return (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")


def compare(args):
    started = time.monotonic()

    top_layout = read_layout(args.gds, "top GDS")
    tile_layout = read_layout(args.tile, "tile GDS")

    # Cell inside the top
    tile_cell = top_layout.cell(args.cell)
    if tile_cell is None:
        raise Unreadable(f"no cell {args.cell} in {args.gds}")
    if tile_cell.is_ghost_cell():
        raise Unreadable(f"cell {args.cell} is referenced in {args.gds} but not defined")
    count, parents = placements(top_layout, tile_cell)
    if count == 0:
        raise Unreadable(f"cell {args.cell} is placed nowhere in {args.gds}")
    label = ", ".join(parents)
    print(f"top GDS {args.gds}: {top_layout.cells()} cells, cell {args.cell} placed {count} times in {label}, "
          f"{len(tile_cell.called_cells())} cells below it")

    # Top cell of the tile level
    tops = tile_layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top cells in {args.tile}, not one")
    tile_top = tops[0]
    print(f"tile GDS {args.tile}: {tile_layout.cells()} cells, top cell {tile_top.name}, "
          f"{len(tile_top.called_cells())} cells below it")
    print(f"database units: {top_layout.dbu} um in the top, {tile_layout.dbu} um in the tile")

    problems = []
    if tile_top.name != args.cell:
        problems.append(f"tile GDS top cell is {tile_top.name}, not {args.cell}")
    if abs(top_layout.dbu - tile_layout.dbu) > 1e-12:
        problems.append(f"database units differ ({top_layout.dbu} um against {tile_layout.dbu} um)")
        return problems, label, {}

    # Flat contents
    ours = flatten(top_layout, tile_cell)
    theirs = flatten(tile_layout, tile_top)
    keys = sorted(set(ours) | set(theirs))
    if not keys:
        raise Unreadable(f"cell {args.cell} holds no shapes in either GDS")
    empty = {"shapes": 0, "texts": set()}
    print(f"flattened in {time.monotonic() - started:.1f} s, {len(keys)} layers")

    # Per layer XOR
    xor = xor_layers(top_layout, tile_cell, tile_layout, tile_top, keys, args.threads)
    print(f"XOR done in {time.monotonic() - started:.1f} s")

    # Shape counts are listed but not compared, and texts are compared as sets. The merge of a top's GDS adds the tile's
    # standard cells into the same-named cells that it took from the kit, so each of them holds its shapes and labels
    # twice without a change in geometry.
    print(f"{'layer':>8} {'top shapes':>11} {'tile shapes':>11} {'top texts':>10} {'tile texts':>10} {'XOR':>8}")
    differing = []
    for key in keys:
        mine = ours.get(key, empty)
        other = theirs.get(key, empty)
        region = xor[key]
        print(f"{key[0]:>5}/{key[1]:<2} {mine['shapes']:>11} {other['shapes']:>11} "
              f"{len(mine['texts']):>10} {len(other['texts']):>10} {region.count():>8}")
        notes = []
        if not region.is_empty():
            boxes = heapq.nsmallest(3, (polygon.bbox() for polygon in region.each()),
                                    key=lambda box: (box.bottom, box.left))
            notes.append(f"XOR {region.count()} polygons of {region.area() * top_layout.dbu ** 2:.3f} um2, first "
                         + ", ".join(describe_box(box, top_layout.dbu) for box in boxes))
        extra = sorted(mine["texts"] - other["texts"])
        missing = sorted(other["texts"] - mine["texts"])
        if extra or missing:
            string, x, y = (extra or missing)[0]
            notes.append(f"{len(extra)} texts only in the top and {len(missing)} only in the tile, first '{string}' "
                         f"at ({x * top_layout.dbu:.3f}, {y * top_layout.dbu:.3f}) um")
        if notes:
            differing.append(key)
            problems.append(f"layer {key[0]}/{key[1]}: " + ", ".join(notes))

    summary = {
        "layers": len(keys),
        "differing": len(differing),
        "shapes": sum(entry["shapes"] for entry in ours.values()),
        "tile_shapes": sum(entry["shapes"] for entry in theirs.values()),
        "texts": sum(len(entry["texts"]) for entry in ours.values()),
        "placements": count,
        "seconds": time.monotonic() - started,
    }
    return problems, label, summary


def main():
    parser = argparse.ArgumentParser(description="Compares the tile cell inside a top's GDS with the tile's own GDS")
    parser.add_argument("--gds", type=Path, required=True, help="GDS of the top")
    parser.add_argument("--tile", type=Path, required=True, help="GDS of the tile level")
    parser.add_argument("--cell", default="vxu_tile", help="cell name of the tile")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    name = args.gds.stem
    try:
        problems, label, summary = compare(args)
    except Unreadable as error:
        print(error)
        print(f"FAIL GDS tile comparison {name}: input not readable")
        return 1

    name = label or name
    if problems:
        for problem in problems[:MAX_LISTED]:
            print(problem)
        if len(problems) > MAX_LISTED:
            print(f"... and {len(problems) - MAX_LISTED} more")
        if summary.get("differing"):
            print(f"FAIL GDS tile comparison {name}: {summary['differing']} of {summary['layers']} layers differ "
                  f"from {args.tile}")
        else:
            print(f"FAIL GDS tile comparison {name}: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    print(f"PASS GDS tile comparison {name}: cell {args.cell} ({summary['placements']} placements) equals the top cell "
          f"of {args.tile} on {summary['layers']} layers ({summary['shapes']} shapes against {summary['tile_shapes']}, "
          f"{summary['texts']} texts), {summary['seconds']:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
