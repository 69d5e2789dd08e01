#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# interconnect of the kit by GDS layer number, which a metal-only change may alter on any datatype.
# Every other layer of either layout is a base layer.
INTERCONNECT = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

# layers that every layout of the block holds, so that a layout without them is no valid input
REQUIRED = {(1, 0): "Activ", (1, 22): "Activ fill", (5, 0): "GatPoly", (5, 22): "GatPoly fill", (6, 0): "Cont",
            (14, 0): "pSD", (31, 0): "NWell"}

TILE = 200.0
THREADS = 4


class CannotRun(Exception):
    pass


def log(message):
    print(f"base_layers: {message}", flush=True)


def kit_names(path):
    if path is None:
        return {}
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", path.read_text()):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# flat shape count of one layer, from each cell's shapes and its count of placements under the top
def flat_count(layout, top, index):
    placements = {cell_index: 0 for cell_index in layout.each_cell_top_down()}
    placements[top.cell_index()] = 1
    for cell_index in layout.each_cell_top_down():
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += placements[cell_index] * instance.size()
    return sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in placements.items())


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# shapes of every base layer XORed flat, tile by tile, and the texts compared as sets
def compare(frozen_path, eco_path, names):
    start = time.time()
    frozen, frozen_top = read(frozen_path)
    eco, eco_top = read(eco_path)
    if abs(frozen.dbu - eco.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {frozen.dbu} and {eco.dbu}")
    log(f"read {frozen_path} and {eco_path} in {time.time() - start:.0f} s")

    frozen_layers = layers_of(frozen)
    eco_layers = layers_of(eco)
    base = sorted(key for key in frozen_layers.keys() | eco_layers.keys() if key[0] not in INTERCONNECT)
    for key, name in REQUIRED.items():
        for label, layers, layout, top in (("frozen", frozen_layers, frozen, frozen_top), ("eco", eco_layers, eco, eco_top)):
            if key not in layers or top.begin_shapes_rec(layers[key]).at_end():
                raise CannotRun(f"the {label} layout has no {name} ({key[0]}/{key[1]})")

    start = time.time()
    processor = db.TilingProcessor()
    processor.frame = frozen_top.bbox().to_dtype(frozen.dbu) + eco_top.bbox().to_dtype(eco.dbu)
    processor.dbu = frozen.dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    results = {}
    for key in base:
        tag = f"l{key[0]}d{key[1]}"
        for prefix, layers, layout, top in (("frozen", frozen_layers, frozen, frozen_top), ("eco", eco_layers, eco, eco_top)):
            shapes = db.RecursiveShapeIterator(layout, top, layers[key]) if key in layers else db.Region()
            processor.input(f"{prefix}_{tag}", shapes)
        results[key] = db.Region()
        processor.output(f"xor_{tag}", results[key])
        processor.queue(f"_output(xor_{tag}, (frozen_{tag} ^ eco_{tag}) & _tile)")
    processor.execute("base layer XOR")
    log(f"{len(base)} base layers compared flat in {time.time() - start:.0f} s")

    differences = 0
    for key in base:
        name = names.get(key, INTERCONNECT.get(key[0], "?"))
        counts = []
        for layers, layout, top in ((frozen_layers, frozen, frozen_top), (eco_layers, eco, eco_top)):
            counts.append(flat_count(layout, top, layers[key]) if key in layers else 0)
        region = results[key]
        region.merge()
        line = f"{key[0]:4d}/{key[1]:<3d} {name:22s} shapes {counts[0]:9d} {counts[1]:9d}, XOR {region.count():6d}"
        if not region.is_empty():
            differences += 1
            box = region.bbox().to_dtype(frozen.dbu)
            line += f" within {box}"
        log(line)

    # texts, which a region leaves out
    for label, layers, layout, top in (("frozen", frozen_layers, frozen, frozen_top), ("eco", eco_layers, eco, eco_top)):
        texts = set()
        for key, index in layers.items():
            if key[0] in INTERCONNECT:
                continue
            iterator = top.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                texts.add((key, text.string, text.x, text.y))
                iterator.next()
        if label == "frozen":
            frozen_texts = texts
        else:
            eco_texts = texts
    odd_texts = frozen_texts ^ eco_texts
    log(f"texts on base layers {len(frozen_texts)} and {len(eco_texts)}, {len(odd_texts)} differ")
    if odd_texts:
        differences += 1
        for key, string, x, y in sorted(odd_texts)[:5]:
            log(f"  text {string!r} on {key[0]}/{key[1]} at {x * frozen.dbu:.3f} {y * frozen.dbu:.3f} um in one layout only")
    return differences


# a copy of a layout with the lowest inverter of its top cell one site to the right
def move_one(source, target):
    layout, top = read(source)
    inverters = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_inv_1"]
    if not inverters:
        raise CannotRun(f"{source} has no sg13g2_inv_1")
    instance = min(inverters, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(0.48, 0.0))
    log(f"moved the sg13g2_inv_1 at {before.x:.3f} {before.y:.3f} um by 0.48 um in x")
    layout.write(str(target))
    log(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("frozen", type=Path)
    check.add_argument("eco", type=Path)
    check.add_argument("--layer-names", type=Path)
    move = commands.add_parser("move")
    move.add_argument("source", type=Path)
    move.add_argument("target", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "move":
            move_one(args.source, args.target)
            return 0
        differences = compare(args.frozen, args.eco, kit_names(args.layer_names))
    except CannotRun as error:
        log(f"FAIL, the check cannot run: {error}")
        return 2
    except Exception as error:
        log(f"FAIL, the check cannot run: {type(error).__name__}: {error}")
        return 2
    if differences:
        log(f"FAIL, {differences} base layers differ")
        return 1
    log("PASS, every base layer is the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
