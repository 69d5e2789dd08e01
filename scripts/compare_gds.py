#!/usr/bin/env python3
"""Compare two GDS files as layouts: every layer of every cell, and every instance.

usage: compare_gds.py REFERENCE.gds CANDIDATE.gds

Prints the top cells, the layers and, for each layer, its shape count over the whole
hierarchy in both files, then the result of KLayout's LayoutDiff (cells, instances, boxes,
polygons, paths, texts and properties on every layer, exact coordinates). Exits 0 only when
the two layouts are equal; 1 when they differ; 2 when either cannot be read.
"""
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def shape_counts(layout, top):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        it = top.begin_shapes_rec(index)
        n = 0
        while not it.at_end():
            n += 1
            it.next()
        counts[(info.layer, info.datatype)] = n
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        (ref, ref_top), (cand, cand_top) = load(sys.argv[1]), load(sys.argv[2])
    except Exception as error:  # a file that cannot be read decides nothing
        print(f"compare_gds: cannot read: {error}")
        sys.exit(2)
    print(f"top cells: {ref_top.name} / {cand_top.name}")
    a, b = shape_counts(ref, ref_top), shape_counts(cand, cand_top)
    for key in sorted(set(a) | set(b)):
        mark = "" if a.get(key) == b.get(key) else "  DIFFERS"
        print(f"layer {key[0]}/{key[1]}: {a.get(key, 0)} / {b.get(key, 0)} shapes{mark}")
    diff = db.LayoutDiff()
    same = diff.compare(ref, cand, db.LayoutDiff.Verbose + db.LayoutDiff.SmartCellMapping)
    same = same and ref_top.name == cand_top.name and a == b
    print(f"compare_gds: {len(a)} layers, {sum(a.values())} shapes: "
          + ("the layouts are equal" if same else "the layouts DIFFER"))
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
