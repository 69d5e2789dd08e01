#!/usr/bin/env python3
"""Power of a layout by class and by unit, from a per-instance power table."""

import argparse
import collections
import re
import statistics
import sys

REGISTER = re.compile(r"sg13g2_s?dfrbp_\d")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d")
MACRO = re.compile(r"RM_IHPSG13_")

TREE_CLASSES = [
    ("root", re.compile(r"^clk_root$")),
    ("trunk", re.compile(r"^clk_trunk_\d+$")),
    ("hub", re.compile(r"^clk_hub$")),
    ("pads", re.compile(r"_pad_\d+$")),
    ("branches", re.compile(r"^clk_(branch|macros)_")),
    ("feeds", re.compile(r"^clk_tap_.*_feed_\d+$")),
    ("taps", re.compile(r"^clk_tap_")),
    ("leads", re.compile(r"^clk_lead_")),
    ("leaves", re.compile(r"^clkbuf_")),
]


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = clean(name).split(".")
    if len(parts) == 1:
        return "(top)"
    unit = ".".join(parts[:-1])
    unit = re.sub(r"g_out\[\d+\]", "g_out[*]", unit)
    unit = re.sub(r"(g_timer|g_copy|g_rule|g_stage|g_sub|g_channel)\[\d+\]", r"\1[*]", unit)
    return unit


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"power_breakdown: {path}:{number}: unparsed line")
            rows[clean(fields[0])] = (fields[1], *map(float, fields[2:6]))
    if not rows:
        sys.exit(f"power_breakdown: {path}: no instances")
    return rows


def read_connections(path):
    """Net of each instance pin, from the NETS section of a DEF."""
    pins = {}
    loads = collections.defaultdict(list)
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = clean(match.group(1))
            if net is None or "(" not in line:
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                if inst == "PIN":
                    continue
                inst = clean(inst)
                pins[(inst, pin)] = net
                loads[net].append((inst, pin))
    if not in_nets:
        sys.exit(f"power_breakdown: {path}: no NETS section")
    return pins, loads


def read_activity(path):
    """Transitions per second of each pin (INSTANCE.PIN) and port: a table of name and rate, or Tcl lines
    of 'set ...(NAME) {rate duty}' followed by the code that applies them."""
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if rates and line.startswith("foreach "):
                break
            match = re.match(r'set "?[:\w]*activity\((.*)\)"? \{(\S+) (\S+)\}$', line)
            if match:
                rates[clean(match.group(1))] = float(match.group(2))
                continue
            fields = line.split("\t")
            if len(fields) >= 2:
                try:
                    rates[clean(fields[0])] = float(fields[1])
                    continue
                except ValueError:
                    pass
            sys.exit(f"power_breakdown: {path}:{number}: unparsed line")
    return rates


def print_table(header, rows):
    """A simple reStructuredText table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def pin_rate(rates, inst, pin):
    return rates.get(f"{inst}.{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--units", type=int, default=40)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    pins, loads = read_connections(args.def_path)
    rates = read_activity(args.activity)
    clock_rate = rates.get(args.clock)
    if not clock_rate:
        sys.exit(f"power_breakdown: no activity for the clock {args.clock}")

    # class of each instance
    classes = {}
    for inst, (cell, internal, switching, leakage, total) in rows.items():
        if MACRO.match(cell):
            classes[inst] = "macro " + inst
        elif REGISTER.match(cell):
            classes[inst] = "registers"
        elif CLOCK_GATE.match(cell):
            classes[inst] = "clock gates"
        else:
            for name, pattern in TREE_CLASSES:
                if pattern.search(inst):
                    classes[inst] = "tree " + name
                    break
            else:
                classes[inst] = "logic"

    # clock pin share of each register: the internal power of a register whose data is still
    # is its clock pin alone, scaled by the activity of its own clock net
    registers = [inst for inst, cls in classes.items() if cls == "registers"]
    still = []
    for inst in registers:
        clock_net = pins.get((inst, "CLK"))
        if clock_net is None:
            continue
        if (pin_rate(rates, inst, "CLK") or 0) >= 0.99 * clock_rate and pin_rate(rates, inst, "D") == 0 \
                and pin_rate(rates, inst, "Q") == 0:
            still.append(rows[inst][1])
    if len(still) < 20:
        sys.exit(f"power_breakdown: only {len(still)} registers with still data on the free clock")
    pin_power = statistics.median(still)

    # register and tree power, each split into clock pin, data, and the leaves and gates above
    # it, which are shared out evenly among the registers below them
    drivers = {}
    for (inst, pin), net in pins.items():
        if pin in ("X", "GCLK", "Y"):
            drivers[net] = inst

    below = collections.defaultdict(list)
    for inst in registers:
        net = pins.get((inst, "CLK"))
        seen = set()
        while net in drivers and drivers[net] not in seen:
            driver = drivers[net]
            seen.add(driver)
            cls = classes.get(driver, "")
            if cls not in ("tree leaves", "clock gates"):
                break
            below[driver].append(inst)
            net = pins.get((driver, "A")) or pins.get((driver, "CLK"))

    leaf_share = collections.defaultdict(float)
    gate_share = collections.defaultdict(float)
    for driver, members in below.items():
        power = rows[driver][4] / len(members)
        for inst in members:
            if classes[driver] == "clock gates":
                gate_share[inst] += power
            else:
                leaf_share[inst] += power

    # class table
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    clock_part = {}
    for inst, cls in classes.items():
        cell, internal, switching, leakage, total = rows[inst]
        if cls == "registers":
            clock = pin_power * (pin_rate(rates, inst, "CLK") or 0.0) / clock_rate
            clock_part[inst] = clock
            totals["register clock pins"] += clock
            totals["register data"] += total - clock
            counts["register clock pins"] += 1
            counts["register data"] += 1
        else:
            totals[cls] += total
            counts[cls] += 1
    grand = sum(rows[inst][4] for inst in rows)

    order = ["tree root", "tree trunk", "tree hub", "tree branches", "tree feeds", "tree taps", "tree leads",
             "tree pads", "tree leaves", "clock gates", "register clock pins", "register data", "logic"]
    order += sorted(cls for cls in totals if cls.startswith("macro "))
    print(f"power_breakdown: {len(rows)} instances, {grand * 1e3:.3f} mW; clock pin of a register "
          f"{pin_power * 1e6:.3f} uW at {clock_rate / 2e6:.1f} MHz, from {len(still)} registers with still data")
    print()
    table = [[cls, counts[cls], f"{totals[cls] * 1e3:.3f}"] for cls in order if cls in totals]
    table.append(["total", len(rows), f"{grand * 1e3:.3f}"])
    print_table(["class", "cells", "mW"], table)

    # unit table, registers only, with their share of the leaves and gates
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst in registers:
        unit = units[unit_of(inst)]
        unit["registers"] += 1
        unit["clock_rate"] += pin_rate(rates, inst, "CLK") or 0.0
        unit["q_rate"] += pin_rate(rates, inst, "Q") or 0.0
        unit["clock"] += clock_part[inst]
        unit["data"] += rows[inst][4] - clock_part[inst]
        unit["leaves"] += leaf_share[inst]
        unit["gates"] += gate_share[inst]
        if any(classes.get(driver) == "clock gates" for driver in clock_drivers(inst, pins, drivers)):
            unit["behind_gate"] += 1
    print()
    table = []
    ranked = sorted(units.items(), key=lambda item: -(item[1]["clock"] + item[1]["data"] + item[1]["leaves"] + item[1]["gates"]))
    for name, unit in ranked[:args.units]:
        count = unit["registers"]
        total = unit["clock"] + unit["data"] + unit["leaves"] + unit["gates"]
        table.append([name, f"{count:.0f}", f"{unit['behind_gate']:.0f}", f"{unit['clock_rate'] / count / clock_rate:.3f}",
                      f"{unit['q_rate'] / count / (clock_rate / 2):.4f}", f"{unit['clock'] * 1e3:.3f}", f"{unit['data'] * 1e3:.3f}",
                      f"{unit['leaves'] * 1e3:.3f}", f"{unit['gates'] * 1e3:.3f}", f"{total * 1e3:.3f}"])
    print_table(["unit", "registers", "gated", "clock share", "Q toggles", "clock pins", "data", "leaves", "gates", "sum mW"],
                table)


def clock_drivers(inst, pins, drivers):
    net = pins.get((inst, "CLK"))
    seen = []
    while net in drivers and drivers[net] not in seen and len(seen) < 12:
        driver = drivers[net]
        seen.append(driver)
        net = pins.get((driver, "A")) or pins.get((driver, "CLK"))
    return seen


if __name__ == "__main__":
    main()
