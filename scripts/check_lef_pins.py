#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

import gds_merge
from gds_merge import DRAWING, METALS, PIN

# pin labels, as the kit's layer map streams them
LABEL = 25
SUPPLIES = ("VDD", "VSS")
SHOWN = 10

gds_merge.tag = "lef_pins"
misses = 0


def figure(name, value, ok, limit=""):
    global misses
    verdict = "info" if ok is None else ("pass" if ok else "FAIL")
    print(f"{name:28s} {str(value):44s} {verdict:6s} {limit}", flush=True)
    if verdict == "FAIL":
        misses += 1


def finish():
    print(f"check_lef_pins: {misses} miss(es)")
    sys.exit(1 if misses else 0)


def give_up(message):
    figure("inputs", message, False, "all read")
    finish()


def nm(value):
    return round(float(value) * 1000)


# pins of the one macro: {name: {"use": USE, "shapes": {(layer, x0, y0, x1, y1)}}}, in nm
def read_lef(path):
    macro = size = None
    pins = {}
    pin = layer = None
    section = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                give_up(f"{path} holds more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and section == "":
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN" and section == "":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": set()}
            section = "pin"
        elif section == "pin" and keyword == "END" and words[1:] == [pin]:
            section = ""
        elif section == "pin" and keyword == "USE":
            pins[pin]["use"] = words[1]
        elif section == "pin" and keyword == "LAYER":
            layer = words[1]
        elif section == "pin" and keyword == "RECT":
            if len(words) != 5:
                give_up(f"{path} line {number}: RECT not understood")
            pins[pin]["shapes"].add((layer, *sorted_box([nm(value) for value in words[1:]])))
        elif section == "pin" and keyword in ("POLYGON", "VIA", "MASK"):
            give_up(f"{path} line {number}: {keyword} in a pin is not handled")
        elif keyword == "OBS":
            section = "obs"
        elif section == "obs" and keyword == "END" and len(words) == 1:
            section = ""
    if macro is None or size is None:
        give_up(f"{path} has no macro with a size")
    return macro, size, pins


def sorted_box(values):
    x0, y0, x1, y1 = values
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# rotations of the DEF's pin orientations, since the flow flips no pin
ROTATIONS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x)}


# design name, die and pins of the DEF, in nm
def read_def(path):
    design = die = None
    units = 1000
    statements = []
    in_pins = False
    declared = 0
    text = []
    with path.open() as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) * 1000 // units for value in (words[2], words[3], words[6], words[7]))
            elif words[0] == "PINS":
                in_pins = True
                declared = int(words[1])
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                text.extend(words)
                if words[-1] == ";":
                    statements.append(text)
                    text = []
    if design is None or die is None or not statements:
        give_up(f"{path} has no design, die or pins")

    pins = {}
    for words in statements:
        name = words[1]
        pin = {"use": "SIGNAL", "shapes": set()}
        ports = [[]]
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                if ports[-1]:
                    ports.append([])
            elif key == "LAYER":
                if words[index + 3] != "(":
                    give_up(f"{path}: pin {name} has a LAYER form that is not handled")
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                ports[-1].append(("layer", words[index + 2], (x0, y0, x1, y1)))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orientation not in ROTATIONS:
                    give_up(f"{path}: pin {name} has orientation {orientation}, which is not handled")
                ports[-1].append(("place", x, y, orientation))
            elif key in ("POLYGON", "VIA"):
                give_up(f"{path}: pin {name} has a {key}, which is not handled")
            index += 2
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                give_up(f"{path}: a port of pin {name} is not placed once")
            _, x, y, orientation = places[0]
            rotate = ROTATIONS[orientation]
            for item in port:
                if item[0] != "layer":
                    continue
                _, layer, (x0, y0, x1, y1) = item
                (ax, ay), (bx, by) = rotate(x0, y0), rotate(x1, y1)
                box = sorted_box([x + ax, y + ay, x + bx, y + by])
                pin["shapes"].add((layer, *(value * 1000 // units for value in box)))
        pins[name] = pin
    if len(pins) != declared:
        give_up(f"{path} declares {declared} pins and holds {len(pins)}")
    return design, die, pins


# pin shapes and labels of the top cell, and its drawn supply metal, in nm
def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up(f"{path} has {len(tops)} top cells")
    top = tops[0]
    scale = round(layout.dbu * 1e6) / 1000
    boundary = layout.find_layer(*gds_merge.BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        give_up(f"{path} has no boundary")
    box = db.Region(top.shapes(boundary)).bbox()
    die = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))

    shapes = {}
    labels = {}
    drawn = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, PIN)
        for shape in top.shapes(index).each() if index is not None else []:
            net = shape.property(1)
            if not shape.is_box() or net is None:
                give_up(f"{path}: a pin shape on {name} is no box with a net name")
            box = shape.box
            shapes.setdefault(net, set()).add((name, *(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
        index = layout.find_layer(number, LABEL)
        for shape in top.shapes(index).each() if index is not None else []:
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((name, round(text.x * scale), round(text.y * scale)))
        index = layout.find_layer(number, DRAWING)
        for shape in top.shapes(index).each() if index is not None else []:
            net = shape.property(1)
            if net in SUPPLIES:
                drawn.setdefault((name, net), db.Region()).insert(shape.polygon)
    return top.name, die, shapes, labels, drawn, layout.dbu


def edge(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    sides = [side for side, touches in (("west", x0 == left), ("east", x1 == right),
                                        ("south", y0 == bottom), ("north", y1 == top)) if touches]
    return "+".join(sides) if sides else "inside"


def show(lines):
    for line in lines[:SHOWN]:
        print(f"  {line}")
    if len(lines) > SHOWN:
        print(f"  and {len(lines) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.def_file):
        if not path.is_file() or path.stat().st_size == 0:
            give_up(f"{path} missing or empty")

    macro, size, lef_pins = read_lef(args.lef)
    design, def_die, def_pins = read_def(args.def_file)
    top, gds_die, gds_shapes, labels, drawn, dbu = read_gds(args.gds)
    die = (0, 0, *size)

    # names and outline
    figure("names", f"LEF {macro}, DEF {design}, GDS {top}", macro == design == top, "one name")
    figure("outline_um", f"{size[0] / 1000} x {size[1] / 1000}", die == def_die == gds_die, "LEF, DEF and GDS alike")

    # signal pins
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    gds_signals = set(gds_shapes) - set(SUPPLIES)
    label_signals = set(labels) - set(SUPPLIES)
    for key, other, names in (("def", "DEF", def_signals), ("gds_shapes", "GDS shapes", gds_signals),
                              ("gds_labels", "GDS labels", label_signals)):
        lines = [f"{name} only in the LEF" for name in sorted(lef_signals - names)]
        lines += [f"{name} only in the {other}" for name in sorted(names - lef_signals)]
        figure(f"signal_names_{key}", f"{len(lef_signals)} in the LEF, {len(names)} in the {other}", not lines,
               "the same names")
        show(lines)

    shape_lines = []
    label_lines = []
    edge_lines = []
    edges = {}
    for name in sorted(lef_signals):
        shapes = lef_pins[name]["shapes"]
        for other, found in (("DEF", def_pins.get(name, {}).get("shapes", set())), ("GDS", gds_shapes.get(name, set()))):
            if shapes != found:
                shape_lines.append(f"{name}: LEF {sorted(shapes)}, {other} {sorted(found)}")
        for shape in shapes:
            side = edge(shape, die)
            edges[shape[0], side] = edges.get((shape[0], side), 0) + 1
            if side not in ("west", "east", "south", "north"):
                edge_lines.append(f"{name} on {shape[0]} at {side}")
        for shape in def_pins.get(name, {}).get("shapes", set()) | gds_shapes.get(name, set()):
            if edge(shape, die) not in {edge(own, die) for own in shapes}:
                edge_lines.append(f"{name} on the {edge(shape, die)} edge outside the LEF")
        inside = [label for label in labels.get(name, [])
                  if any(label[0] == shape[0] and shape[1] <= label[1] <= shape[3] and shape[2] <= label[2] <= shape[4]
                         for shape in shapes)]
        if not inside:
            label_lines.append(f"{name}: no label on a pin shape of the LEF, labels at {labels.get(name, [])}")
    figure("signal_shapes", f"{sum(len(lef_pins[name]['shapes']) for name in lef_signals)} rectangles, "
           f"{len(shape_lines)} differ", not shape_lines, "LEF = DEF = GDS")
    show(shape_lines)
    figure("signal_labels", f"{len(label_lines)} pins without a label on their shape", not label_lines, 0)
    show(label_lines)
    figure("signal_edges", ", ".join(f"{side} {layer} {count}" for (layer, side), count in sorted(edges.items())),
           not edge_lines, "one die edge each")
    show(edge_lines)

    # supply pins
    for supply in SUPPLIES:
        lef_shapes = lef_pins.get(supply, {}).get("shapes", set())
        def_shapes = def_pins.get(supply, {}).get("shapes", set())
        taps = gds_shapes.get(supply, set())
        lines = [f"tap {shape} of the GDS not in the LEF" for shape in sorted(taps - lef_shapes)]
        lines += [f"tap {shape} of the DEF not in the GDS" for shape in sorted(def_shapes ^ taps)]
        unsupported = []
        for shape in sorted(lef_shapes):
            layer, x0, y0, x1, y1 = shape
            box = db.Region(db.Box(*(round(value / (dbu * 1000)) for value in (x0, y0, x1, y1))))
            if (box - drawn.get((layer, supply), db.Region())).count():
                unsupported.append(f"{shape} not on drawn {supply} metal")
        layers = sorted({shape[0] for shape in lef_shapes})
        figure(f"supply_{supply}", f"{len(taps)} taps, {len(lef_shapes)} LEF shapes on {' '.join(layers)}",
               bool(taps) and not lines and not unsupported, "taps in LEF and DEF, shapes on drawn metal")
        show(lines + unsupported)

    finish()


if __name__ == "__main__":
    main()
