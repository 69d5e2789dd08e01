#!/usr/bin/env python3
import argparse
import multiprocessing
import time
from pathlib import Path

import klayout.db as db

import gds_merge
from gds_merge import DRAWING, METALS, PIN, fail, log, read_merged

# kit filler rules, in um
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
FILL_SPACE = 0.42
METAL_SPACE = 0.42
EDGE_CLEARANCE = 1.0
GRID = 0.005

# fill passes per layer as (width, height, space) in um, the long side along the routing
# direction. The first pass sets the density in open areas. A window may not exceed 75% with
# fill and the die 60%, so Metal1, Metal4 and Metal5, which have wide open areas over the
# SRAMs or reach 35% with less, stay near 55% there. Metal2 and Metal3 take the densest
# pattern. The later passes use what is left between the wires.
SPARSE = [(4.0, 4.0, 1.4), (5.0, 1.6, 0.6), (5.0, 1.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42)]
DENSE = [(4.5, 4.5, 0.5), (5.0, 1.6, 0.42), (5.0, 1.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42)]


def vertical(passes):
    return [(height, width, space) for width, height, space in passes]


PASSES = {
    "Metal1": SPARSE,
    "Metal2": vertical(DENSE),
    "Metal3": DENSE,
    "Metal4": vertical(SPARSE),
    "Metal5": SPARSE,
}

TILE = 200.0
WINDOW = 800.0
WINDOW_STEP = 400.0
PROCESSES = 4

# the merged layout, shared with the worker processes by fork
state = None


def check_passes():
    for layer, passes in PASSES.items():
        for width, height, space in passes:
            if min(width, height) < MIN_WIDTH or max(width, height) > MAX_WIDTH or space < FILL_SPACE:
                fail(f"fill pass {width} x {height} um at {space} um on {layer} breaks the filler rules")


def shapes_in(box, number, datatypes):
    layout, top = state.layout, state.top
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box))
    return region & db.Region(box)


def grid(area, width, height, pitch_x, pitch_y, offset_x, offset_y):
    boxes = db.Region()
    box = area.bbox()
    for x in range(box.left + offset_x, box.right - width + 1, pitch_x):
        for y in range(box.bottom + offset_y, box.top - height + 1, pitch_y):
            boxes.insert(db.Box(x, y, x + width, y + height))
    boxes.merged_semantics = False
    return boxes


# Each pass tries its grid at four offsets. Every shape keeps the space of its pass from the
# shapes before it, because the free area is shrunk by that space around them.
def fill_free(free, passes, um):
    shapes = db.Region()
    shapes.merged_semantics = False
    remaining = free
    for width, height, space in passes:
        width, height, space = (round(value * um) for value in (width, height, space))
        pitch_x, pitch_y = width + space, height + space
        # half pitches rounded down to the 5 nm grid, so no shape lands off the grid
        grid_step = round(GRID * um)
        half_x, half_y = pitch_x // (2 * grid_step) * grid_step, pitch_y // (2 * grid_step) * grid_step
        for offset_x, offset_y in ((0, 0), (half_x, 0), (0, half_y), (half_x, half_y)):
            if remaining.is_empty():
                break
            # a box is kept when no part of it lies outside the free area, which is much
            # faster than inside() against a large free polygon with many holes
            candidates = grid(remaining, width, height, pitch_x, pitch_y, offset_x, offset_y)
            placed = candidates.not_interacting(candidates - remaining)
            placed.merged_semantics = False
            shapes += placed
            remaining = remaining - placed.sized(space)
    return shapes


# One tile of one layer. The fill stays half the filler space inside the tile, so shapes of
# neighbouring tiles keep the filler space.
def fill_tile(job):
    layer, tile = job
    um = 1.0 / state.layout.dbu
    number = METALS[layer]
    border = tile.enlarged(round(2.0 * um), round(2.0 * um))
    metal = shapes_in(border, number, (DRAWING, PIN))
    inner = tile.enlarged(-round(FILL_SPACE / 2 * um), -round(FILL_SPACE / 2 * um)) & state.inner
    free = db.Region(inner) - metal.sized(round(METAL_SPACE * um)) if not inner.empty() else db.Region()
    fill = fill_free(free, PASSES[layer], um)

    drawn = shapes_in(tile, number, (DRAWING,))
    drawn.merge()
    filled = drawn + fill
    filled.merge()
    areas = []
    for window in state.windows:
        clip = window & tile
        areas.append((drawn.area(clip), filled.area(clip)) if not clip.empty() else (0, 0))
    boxes = [(shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top) for shape in fill.each()]
    return layer, boxes, (drawn.area(), filled.area()), areas


# 800 um windows in steps of 400 um, with a last row and column on the die edges as the deck has
def windows(die, dbu):
    size, step = round(WINDOW / dbu), round(WINDOW_STEP / dbu)
    xs = sorted({*range(die.left, die.right - size + 1, step), die.right - size})
    ys = sorted({*range(die.bottom, die.top - size + 1, step), die.top - size})
    return [db.Box(x, y, x + size, y + size) for x in xs for y in ys]


def tiles(die, dbu):
    size = round(TILE / dbu)
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            for x in range(die.left, die.right, size) for y in range(die.bottom, die.top, size)]


def main():
    global state
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    gds_merge.tag = "metal_fill"
    check_passes()
    state = read_merged(args.def_file, args.platform, args.lef, args.gds)
    dbu = state.layout.dbu
    die = state.die
    state.inner = die.enlarged(-round(EDGE_CLEARANCE / dbu), -round(EDGE_CLEARANCE / dbu))
    state.windows = windows(die, dbu)

    start = time.time()
    jobs = [(layer, tile) for layer in PASSES for tile in tiles(die, dbu)]
    boxes = {layer: [] for layer in PASSES}
    totals = {layer: [0, 0] for layer in PASSES}
    window_totals = {layer: [[0, 0] for _ in state.windows] for layer in PASSES}
    with multiprocessing.get_context("fork").Pool(PROCESSES) as pool:
        for layer, tile_boxes, areas, window_areas in pool.imap(fill_tile, jobs):
            boxes[layer].extend(tile_boxes)
            for total, area in zip([totals[layer], *window_totals[layer]], [areas, *window_areas]):
                total[0] += area[0]
                total[1] += area[1]
    log(f"{len(jobs)} tiles filled in {time.time() - start:.0f} s")

    # densities in %, drawn and with fill
    window_area = state.windows[0].area()
    log(f"{'layer':9s} {'shapes':>8s} {'global':>13s} {'lowest window':>15s} {'highest window':>15s}")
    for layer in PASSES:
        drawn, filled = (100 * area / die.area() for area in totals[layer])
        lowest = min(window_totals[layer], key=lambda areas: areas[1])
        highest = max(window_totals[layer], key=lambda areas: areas[1])
        log(f"{layer:9s} {len(boxes[layer]):8d} {drawn:6.1f} {filled:6.1f} "
            f"{100 * lowest[0] / window_area:7.1f} {100 * lowest[1] / window_area:7.1f} "
            f"{100 * highest[0] / window_area:7.1f} {100 * highest[1] / window_area:7.1f}")

    lines = [f"{layer} {left} {bottom} {right} {top}\n"
             for layer in PASSES for left, bottom, right, top in boxes[layer]]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    log(f"wrote {len(lines)} fill shapes to {args.out}")


if __name__ == "__main__":
    main()
