#!/usr/bin/env python3
"""Reference netlist of the metal-only ECO for the sign-off equivalence.

Synthesis names a register's flip-flop after the register's reset value
(...$_DFF_PP0_ resets to 0, ...$_DFF_PP1_ to 1). The ECO changes the reset value
of some registers of the frozen layout. The layout keeps their flip-flops, and
with them the frozen names (...$_DFF_PP0_), and rewires them to hold the
complement, as synthesis of the changed RTL builds them (a reset flip-flop with
its data inverted and Q_N on the register's net). Synthesis of the changed RTL
gives those flip-flops the other name, so the final netlist and the ECO's
synthesized netlist agree on every register but these names.

write: copies the ECO's synthesized netlist and its hints with each such
flip-flop given the name that the frozen layout gives it. A register is renamed
where its instance differs between the ECO's and the frozen register lists; its
flip-flop must hold the complement in the ECO's list and the value in the frozen
one, and the new name must be free.

check: proves that a renamed netlist differs from the synthesized one only in
those instance names: every other line is equal, and each renamed line is the
original line with the one name replaced. Instance names carry no function, so
the renamed netlist is the synthesized one.
"""
import argparse
import os
import shutil
import sys


def read_registers(path):
    """source register -> (instance, complement held) from a register list"""
    registers = {}
    with open(path) as f:
        for line in f:
            if line.startswith('#') or not line.strip():
                continue
            cols = line.rstrip('\n').split('\t')
            if len(cols) < 6:
                raise SystemExit(f'{path}: unparsed line: {line.rstrip()}')
            source, fate, instance, pin, polarity = cols[:5]
            if fate != 'kept':
                continue
            # the flip-flop holds the complement where the register is its Q inverted or its Q_N
            registers[source] = (instance, (pin, polarity) in (('Q', 'inverted'), ('Q_N', 'same')))
    return registers


def escaped(name):
    return '\\' + name + ' '


def renames(eco_registers, frozen_registers):
    eco = read_registers(eco_registers)
    frozen = read_registers(frozen_registers)
    result = []
    for source, (instance, complement) in sorted(eco.items()):
        if source not in frozen:
            raise SystemExit(f'{source}: in the ECO register list but not in the frozen one')
        frozen_instance = frozen[source][0]
        if frozen_instance == instance:
            continue
        if not complement or frozen[source][1]:
            raise SystemExit(f'{source}: renamed ({instance} -> {frozen_instance}), but the ECO does not hold'
                             ' its complement where the frozen layout holds its value')
        result.append((source, instance, frozen_instance))
    missing = sorted(set(frozen) - set(eco))
    if missing:
        raise SystemExit(f'{len(missing)} frozen registers missing from the ECO list, first {missing[0]}')
    return result


def read_list(path):
    pairs = []
    with open(path) as f:
        for line in f:
            if line.startswith('#') or not line.strip():
                continue
            cols = line.rstrip('\n').split('\t')
            if len(cols) != 3:
                raise SystemExit(f'{path}: unparsed line: {line.rstrip()}')
            pairs.append(tuple(cols))
    return pairs


def instance_lines(lines, pairs):
    """line index of each old name's instance declaration; each must occur once"""
    where = {}
    for _, old, new in pairs:
        for name in (old, new):
            hits = [i for i, line in enumerate(lines) if escaped(name) in line]
            if name == old and len(hits) != 1:
                raise SystemExit(f'{old}: found on {len(hits)} lines of the synthesized netlist, not 1')
            if name == new and hits:
                raise SystemExit(f'{new}: already used in the synthesized netlist (line {hits[0] + 1})')
        where[hits_line(lines, old)] = (old, new)
    return where


def hits_line(lines, name):
    for i, line in enumerate(lines):
        if escaped(name) in line:
            return i
    raise SystemExit(f'{name}: not found')


def write(args):
    pairs = renames(args.eco_registers, args.frozen_registers)
    if not pairs:
        raise SystemExit('no register of the ECO changes its instance name: nothing to rename')
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as f:
        lines = f.readlines()
    where = instance_lines(lines, pairs)
    for i, (old, new) in where.items():
        lines[i] = lines[i].replace(escaped(old), escaped(new))
    with open(os.path.join(args.out, 'vychegda_rpt.v'), 'w') as f:
        f.writelines(lines)
    hints_out = os.path.join(args.out, 'hints')
    shutil.rmtree(hints_out, ignore_errors=True)
    shutil.copytree(args.hints, hints_out)
    ladder = os.path.join(hints_out, 'ladder.txt')
    with open(ladder) as f:
        text = f.read()
    for _, old, new in pairs:
        if text.count('\t' + old + '\t') != 1:
            raise SystemExit(f'{old}: not once in the hints ladder')
        text = text.replace('\t' + old + '\t', '\t' + new + '\t')
    with open(ladder, 'w') as f:
        f.write(text)
    with open(os.path.join(args.out, 'renamed.tsv'), 'w') as f:
        f.write('# generated by scripts/eco_reference.py write\n')
        f.write('# source\tsynthesized instance\tinstance in the frozen layout\n')
        for pair in pairs:
            f.write('\t'.join(pair) + '\n')
    for source, old, new in pairs:
        print(f'renamed {old} -> {new}')
    print(f'eco_reference: {len(pairs)} flip-flops renamed')


def check(args):
    pairs = read_list(args.list)
    if not pairs:
        raise SystemExit('check: the rename list is empty')
    with open(args.netlist) as f:
        original = f.readlines()
    with open(args.renamed) as f:
        renamed = f.readlines()
    if len(original) != len(renamed):
        print(f'FAIL: {len(original)} lines in the synthesized netlist, {len(renamed)} in the renamed one')
        return 1
    where = instance_lines(original, pairs)
    faults = 0
    for i, (a, b) in enumerate(zip(original, renamed)):
        if i in where:
            old, new = where[i]
            expected = a.replace(escaped(old), escaped(new))
        else:
            expected = a
        if b != expected:
            faults += 1
            if faults <= 5:
                print(f'FAIL line {i + 1}: expected {expected.strip()!r}, found {b.strip()!r}')
    if faults:
        print(f'FAIL: {faults} line(s) differ other than by the {len(pairs)} instance names')
        return 1
    print(f'PASS: the renamed netlist equals the synthesized one but for {len(pairs)} instance names')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    sub = parser.add_subparsers(dest='command', required=True)
    w = sub.add_parser('write')
    w.add_argument('--netlist', required=True)
    w.add_argument('--hints', required=True)
    w.add_argument('--eco-registers', required=True)
    w.add_argument('--frozen-registers', required=True)
    w.add_argument('--out', required=True)
    c = sub.add_parser('check')
    c.add_argument('--netlist', required=True)
    c.add_argument('--renamed', required=True)
    c.add_argument('--list', required=True)
    args = parser.parse_args()
    if args.command == 'write':
        write(args)
        return 0
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
