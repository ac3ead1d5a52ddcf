#!/usr/bin/env python3

import argparse
import sys
from collections import Counter

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def content(layout, cell):
    """Own shapes by layer, child cells by name, and the outline of a cell."""
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children, cell.bbox()


def main():
    parser = argparse.ArgumentParser(description="Checks that the top's GDS holds the partition's layout.")
    parser.add_argument("--top", required=True, help="the top's final GDS")
    parser.add_argument("--partition", required=True, help="the partition's final GDS")
    parser.add_argument("--partition-cell", required=True)
    parser.add_argument("--instances", type=int, required=True, help="placements of the partition in the top")
    parser.add_argument("--abstract", action="append", default=[], help="CELL:COUNT, a macro without layout")
    parser.add_argument("--strip", help="clear this cell's layout in the top as read, for a bad input")
    args = parser.parse_args()

    errors = []
    top_layout, top = read(args.top)
    if args.strip:
        stripped = top_layout.cell(args.strip)
        if stripped is None:
            raise SystemExit(f"{args.top} has no cell {args.strip} to clear")
        stripped.clear()
    partition_layout, partition = read(args.partition)
    placed = Counter(top_layout.cell(instance.cell_index).name for instance in top.each_inst())

    # PARTITION
    # The merge brings the partition's cells in under their own names, so the
    # cell in the top must match the partition's own GDS shape for shape.
    if partition.name != args.partition_cell:
        errors.append(f"{args.partition} has top cell {partition.name}, not {args.partition_cell}")
    if placed[args.partition_cell] != args.instances:
        errors.append(f"{args.top} places {args.partition_cell} {placed[args.partition_cell]} times, "
                      f"not {args.instances}")
    merged = top_layout.cell(args.partition_cell)
    if merged is None or merged.is_empty():
        errors.append(f"{args.top} holds no layout of {args.partition_cell}")
    else:
        merged_shapes, merged_children, merged_box = content(top_layout, merged)
        own_shapes, own_children, own_box = content(partition_layout, partition)
        if merged_shapes != own_shapes:
            errors.append(f"{args.partition_cell} in {args.top} has {sum(merged_shapes.values())} shapes, "
                          f"its own GDS {sum(own_shapes.values())}")
        if merged_children != own_children:
            errors.append(f"{args.partition_cell} in {args.top} places other cells than its own GDS")
        if merged_box != own_box:
            errors.append(f"{args.partition_cell} in {args.top} spans {merged_box}, its own GDS {own_box}")
        for name in merged_children:
            child = top_layout.cell(name)
            if child.is_empty():
                errors.append(f"{args.partition_cell} places {name}, which has no layout in {args.top}")
        print(f"{args.partition_cell}: {placed[args.partition_cell]} placements, {sum(merged_shapes.values())} "
              f"shapes of its own and {len(merged_children)} kinds of cell, as in {args.partition}")

    # MACROS WITHOUT LAYOUT
    for entry in args.abstract:
        name, _, count = entry.rpartition(":")
        cell = top_layout.cell(name)
        if placed[name] != int(count):
            errors.append(f"{args.top} places {name} {placed[name]} times, not {count}")
        if cell is None or not cell.is_empty():
            errors.append(f"{args.top} was expected to hold {name} as an empty cell")
        else:
            print(f"{name}: {placed[name]} placements of an empty cell")

    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
