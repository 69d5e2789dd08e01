#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile
import time
from pathlib import Path
from types import SimpleNamespace

import klayout.db as db

# gds layer numbers of the kit
ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
FILLER = 22
SLIT = 24
BOUNDARY = (189, 4)

# front-end fill tile, in um
# Each tile holds one Activ:filler square of the kit's size and one GatPoly:filler bar beside
# it. The bar stays off the square, so no dummy gate is formed and GFil.j does not apply.
TILE = (5.0, 5.0)
ACTIV_BOX = (0.3, 0.3, 3.7, 3.7)
GATPOLY_BOX = (4.1, 0.3, 4.8, 3.7)
# The cells' NWell and pSD reach 0.4 um past their outlines, and GFil.e asks 1.1 um from NWell.
CELL_CLEARANCE = 2.0
MACRO_CLEARANCE = 3.0
EDGE_CLEARANCE = 1.0


# message prefix, set by the script that imports this one
tag = "gds"


def log(message):
    print(f"{tag}: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def check_input(path):
    if not path.is_file():
        fail(f"{path} is missing")
    if path.stat().st_size == 0:
        fail(f"{path} is empty")


def reader_options(platform, lefs):
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's LEF and map paths count from the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning, so every path is given whole.
    config.map_file = str(platform / "sg13g2.map")
    config.lef_files = [str(lef.resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # placement blockages and regions are no masks
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return options


# the reader only warns of a layer that the map lacks, so its messages are kept and searched
def read_def(layout, path, options):
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(str(path), options)
        finally:
            for number, descriptor in enumerate(saved, 1):
                os.dup2(descriptor, number)
                os.close(descriptor)
        capture.seek(0)
        messages = capture.read()
    print(messages, end="")
    return messages


# the layouts are returned too, since a cell is only valid while its layout lives
def read_libraries(paths):
    libraries = []
    cells = {}
    for path in paths:
        library = db.Layout()
        library.read(str(path))
        libraries.append(library)
        for cell in library.top_cells():
            cells.setdefault(cell.name, cell)
    return libraries, cells


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# global densities on 200 um tiles in four threads, as a flat count takes a minute a layer
def global_densities(top, layout, die):
    layers = {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS}
    processor = db.TilingProcessor()
    processor.frame = die.to_dtype(layout.dbu)
    processor.dbu = layout.dbu
    processor.threads = 4
    processor.tile_size(200.0, 200.0)
    sums = {}
    for name, number in layers.items():
        for suffix, datatype in (("drawn", DRAWING), ("fill", FILLER), ("slit", SLIT)):
            index = layout.find_layer(number, datatype)
            shapes = db.RecursiveShapeIterator(layout, top, index) if index is not None else db.Region()
            processor.input(f"{name}_{suffix}", shapes)
        sums[name, "drawn"] = Sum()
        sums[name, "filled"] = Sum()
        processor.output(f"{name}_drawn_area", sums[name, "drawn"])
        processor.output(f"{name}_filled_area", sums[name, "filled"])
        processor.queue(f"_output({name}_drawn_area, ({name}_drawn - {name}_slit).area(_tile.bbox))")
        processor.queue(f"_output({name}_filled_area, (({name}_drawn + {name}_fill) - {name}_slit).area(_tile.bbox))")
    processor.execute("densities")
    die_area = die.area()
    return {key: total.total / die_area for key, total in sums.items()}


def report_densities(top, layout, die):
    densities = global_densities(top, layout, die)
    log("global density")
    for name in ("Activ", "GatPoly", *METALS):
        log(f"  {name:10s} drawn {100 * densities[name, 'drawn']:5.1f}%  with fill {100 * densities[name, 'filled']:5.1f}%")


# the DEF with every master replaced by its layout, and the die and cell outlines
def read_merged(def_file, platform, lefs, gds_files):
    inputs = [def_file, platform / "sg13g2.lyt", platform / "sg13g2.map", *lefs, *gds_files]
    for path in inputs:
        check_input(path)

    # database
    start = time.time()
    layout = db.Layout()
    options = reader_options(platform, lefs)
    messages = read_def(layout, def_file, options)
    # placement and routing blockages are asked for by purpose even when they are not produced
    unmapped = [line for line in messages.splitlines() if "No mapping" in line
                and "purpose 'BLOCKAGE'" not in line and "purpose 'BLK'" not in line]
    if unmapped:
        fail(f"{len(unmapped)} layers could not be mapped, the first: {unmapped[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    log(f"read {def_file} as {top.name} in {time.time() - start:.0f} s")

    unmapped = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
    if unmapped:
        fail("layers with no GDS number: " + ", ".join(str(info) for info in unmapped))

    # the DEF's fill stays in the top cell
    for instance in list(top.each_inst()):
        if instance.cell.name == f"{top.name}_DEF_FILL":
            fill_cell = instance.cell_index
            instance.flatten()
            layout.delete_cell(fill_cell)

    # cell layouts
    start = time.time()
    libraries, layouts = read_libraries(gds_files)
    via_prefix = options.lefdef_config.via_cellname_prefix
    masters = [layout.cell(index) for index in top.each_child_cell()]
    masters = [cell for cell in masters if not cell.name.startswith(via_prefix)]
    missing = sorted(cell.name for cell in masters if cell.name not in layouts)
    if missing:
        fail(f"{len(missing)} cells have no layout: " + " ".join(missing))
    for cell in masters:
        cell.clear()
        cell.copy_tree(layouts[cell.name])
        if cell.bbox().empty():
            fail(f"the layout of {cell.name} is empty")
    log(f"{len(masters)} masters replaced by their layouts in {time.time() - start:.0f} s")

    unmapped = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
    if unmapped:
        fail("layers with no GDS number in the cell layouts: " + ", ".join(str(info) for info in unmapped))

    # die and cell outlines
    die_index = layout.find_layer(*BOUNDARY)
    if die_index is None or top.shapes(die_index).is_empty():
        fail("the DEF has no die area")
    die = db.Region(top.shapes(die_index)).bbox()
    die_area = die.area() * layout.dbu ** 2
    log(f"die {die.to_dtype(layout.dbu)}, {die_area / 1e6:.3f} mm2")

    cell_outlines = db.Region()
    macro_outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(via_prefix):
            continue
        outline = db.Region(cell.bbox_per_layer(die_index)).transformed(instance.cplx_trans)
        if cell.bbox_per_layer(die_index).empty():
            fail(f"{cell.name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
        if cell.name.startswith("RM_IHPSG13_"):
            macro_outlines += outline
        else:
            cell_outlines += outline

    return SimpleNamespace(layout=layout, top=top, die=die, cell_outlines=cell_outlines,
                           macro_outlines=macro_outlines, libraries=libraries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--gds", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--densities", action="store_true")
    args = parser.parse_args()

    merged = read_merged(args.def_file, args.platform, args.lef, args.gds)
    layout = merged.layout
    top = merged.top
    die = merged.die

    # pin shapes drawn
    # The deck checks drawn metal only (datatype 0). The DEF's own pins are already drawn there
    # by the map, so this only adds what the top cell holds on the pin datatype alone.
    copied = 0
    for number in METALS.values():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWING)
        bare = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawn))
        copied += bare.count()
        top.shapes(drawn).insert(bare)
    log(f"{copied} pin shapes copied to drawn metal")

    # front-end fill
    start = time.time()
    um = 1.0 / layout.dbu
    free = db.Region(die).sized(-round(EDGE_CLEARANCE * um))
    free -= merged.cell_outlines.sized(round(CELL_CLEARANCE * um))
    free -= merged.macro_outlines.sized(round(MACRO_CLEARANCE * um))

    tile_x, tile_y = round(TILE[0] * um), round(TILE[1] * um)
    tiles = db.Region()
    for x in range(die.left, die.right - tile_x + 1, tile_x):
        for y in range(die.bottom, die.top - tile_y + 1, tile_y):
            tiles.insert(db.Box(x, y, x + tile_x, y + tile_y))
    tiles.merged_semantics = False
    tiles = tiles.inside(free)

    activ = db.Region()
    gatpoly = db.Region()
    for tile in tiles.each():
        corner = tile.bbox().p1
        for region, box in ((activ, ACTIV_BOX), (gatpoly, GATPOLY_BOX)):
            left, bottom, right, top_edge = (round(value * um) for value in box)
            region.insert(db.Box(left, bottom, right, top_edge).moved(corner.x, corner.y))
    top.shapes(layout.layer(ACTIV, FILLER)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILLER)).insert(gatpoly)
    log(f"front-end fill of {tiles.count()} tiles in {free.area() / um ** 2 / 1e6:.3f} mm2 free, "
        f"{activ.count()} Activ and {gatpoly.count()} GatPoly shapes, in {time.time() - start:.0f} s")

    if args.densities:
        report_densities(top, layout, die)

    # stream out
    start = time.time()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    log(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
