#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import klayout.db as db

import gds_merge
import metal_fill
from gds_merge import fail, log, read_merged

# A tile's fill depends on the metal within 2 um of it, and keeps the filler space from the metal
# and from the next tile, so a tile is filled again when a changed wire comes within this reach.
REACH = 2.5

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# routed nets of a DEF by name, each as the text of its statement
def read_nets(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = re.search(r"^END NETS", text, re.MULTILINE)
    if not units or not start or not end:
        fail(f"{path} has no units or no NETS section")
    nets = {}
    for statement in re.split(r"\n\s*- ", text[start.end():end.start()])[1:]:
        name = statement.split(None, 1)[0]
        nets[name] = statement
    return int(units.group(1)), nets


# bounding box of the points of a net's routes, in DEF units
def route_box(statement):
    box = None
    for segment in statement.split("NEW"):
        x = y = None
        for first, second in POINT.findall(segment):
            x = x if first == "*" else int(first)
            y = y if second == "*" else int(second)
            if x is None or y is None:
                continue
            box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    gds_merge.tag = "eco_fill"
    metal_fill.check_passes()

    # nets whose routes changed
    start = time.time()
    units, before = read_nets(args.before)
    after_units, after = read_nets(args.def_file)
    if units != after_units:
        fail(f"{args.before} and {args.def_file} have different units")
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    if not changed:
        fail("no net changed between the two layouts")
    boxes = []
    for name in changed:
        for nets in (before, after):
            if name in nets and (box := route_box(nets[name])) is not None:
                boxes.append(box)
    log(f"{len(changed)} nets changed in {time.time() - start:.0f} s: {' '.join(changed)}")

    state = read_merged(args.def_file, args.platform, args.lef, args.gds)
    metal_fill.state = state
    dbu = state.layout.dbu
    die = state.die
    state.inner = die.enlarged(-round(metal_fill.EDGE_CLEARANCE / dbu), -round(metal_fill.EDGE_CLEARANCE / dbu))
    state.windows = metal_fill.windows(die, dbu)

    # tiles near a changed route
    scale = 1.0 / (units * dbu)
    reach = round(REACH / dbu)
    changed_area = db.Region()
    for left, bottom, right, top in boxes:
        changed_area.insert(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
    tiles = [tile for tile in metal_fill.tiles(die, dbu)
             if not (changed_area & db.Region(tile.enlarged(reach, reach))).is_empty()]
    log(f"{len(tiles)} of {len(metal_fill.tiles(die, dbu))} tiles lie near a changed route")

    start = time.time()
    jobs = [(layer, tile) for layer in metal_fill.PASSES for tile in tiles]
    lines = [f"tile {tile.left} {tile.bottom} {tile.right} {tile.top}\n" for tile in tiles]
    counts = {layer: 0 for layer in metal_fill.PASSES}
    with multiprocessing.get_context("fork").Pool(metal_fill.PROCESSES) as pool:
        for layer, tile_boxes, _, _ in pool.imap(metal_fill.fill_tile, jobs):
            lines.extend(f"{layer} {left} {bottom} {right} {top}\n" for left, bottom, right, top in tile_boxes)
            counts[layer] += len(tile_boxes)
    log(f"{len(jobs)} tiles filled in {time.time() - start:.0f} s, "
        + ", ".join(f"{count} shapes on {layer}" for layer, count in counts.items()))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    log(f"wrote {len(lines) - len(tiles)} fill shapes of {len(tiles)} tiles to {args.out}")


if __name__ == "__main__":
    main()
