#!/usr/bin/env python3
import json
import re
import sys


def fail(message):
    print(f'cts_power: FAIL, {message}', flush=True)
    sys.exit(1)


def read_design(path):
    with open(path) as f:
        design = json.load(f)
    bench = design.get('bench')
    if not bench or not bench.get('files'):
        fail(f'{path} has no bench files')
    return design, bench


def options(path, outputs):
    _, bench = read_design(path)
    defines = list(bench.get('defines', []))
    given = [define for define in defines if define.split('=')[0] == 'VRPT_NUM_OUTPUTS']
    if not given:
        defines.append(f'VRPT_NUM_OUTPUTS={outputs}')
    elif given != [f'VRPT_NUM_OUTPUTS={outputs}']:
        fail(f'{path} defines {" ".join(given)}, the part has {outputs} outputs')
    words = [f'-I{folder}' for folder in bench.get('inc', [])]
    words += [f'-D{define}' for define in defines]
    if bench.get('timescale'):
        words += ['--timescale', bench['timescale']]
    words += bench['files']
    print('\n'.join(words))
    return 0


def plusargs(path):
    design, bench = read_design(path)
    runs = [run for run in bench.get('plusargs', []) if run.split()[:1] == ['+test=workload']]
    periods = [clock['period_ns'] for clock in design.get('clocks', []) if clock.get('port') == 'clk']
    if len(runs) != 1 or len(periods) != 1:
        fail(f'{path} lists no single workload run or clk period')
    print(f'{runs[0]} +period_ns={periods[0]}')
    return 0


def window(path):
    figures = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'FIGURE (power_window_(?:start|end)_ns) (-?\d+)\s*$', line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        fail(f'{path} gives no power window')
    print(figures['power_window_start_ns'], figures['power_window_end_ns'])
    return 0


def steps(path, start_ns, end_ns):
    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    scale = None
    first = None
    with open(path, 'rb') as f:
        for line in f:
            if line.startswith(b'$timescale'):
                scale = re.match(r'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', line.decode())
            elif line.startswith(b'#'):
                first = int(line[1:])
                break
        f.seek(0, 2)
        f.seek(max(0, f.tell() - 65536))
        times = re.findall(r'^#(\d+)\s*$', f.read().decode(errors='replace'), re.M)
    if not scale or first is None or not times:
        fail(f'{path} has no time scale or no time step')
    step_ns = int(scale.group(1)) * units[scale.group(2)]
    begin = round(float(start_ns) / step_ns)
    end = round(float(end_ns) / step_ns)
    if end <= begin:
        fail(f'the window from {start_ns} to {end_ns} ns holds no time')
    if first > begin or int(times[-1]) < end:
        fail(f'{path} runs from {first * step_ns:.3f} to {int(times[-1]) * step_ns:.3f} ns, '
             f'not over the window from {start_ns} to {end_ns} ns')
    print(begin, end)
    return 0


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def report(out, share_floor):
    with open(f'{out}/power.json') as f:
        groups = json.load(f)
    with open(f'{out}/instances.json') as f:
        instances = json.load(f)
    cells = {}
    with open(f'{out}/cells.tsv') as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                fail(f'{out}/cells.tsv:{number}: unparsed line')
            cells[fields[0]] = fields[1]
    sources = {}
    with open(f'{out}/annotation.rpt') as f:
        for number, line in enumerate(f, 1):
            match = re.match(r'^(\w+)\s+(\d+)\s*$', line)
            if not match:
                fail(f'{out}/annotation.rpt:{number}: unparsed line')
            sources[match.group(1)] = int(match.group(2))
    pins = sum(sources.values())
    if not pins or 'vcd' not in sources:
        fail(f'{out}/annotation.rpt counts no pins from the dump')

    with open(f'{out}/instances.tsv', 'w') as f:
        f.write('instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n')
        for entry in instances:
            name = unescape(entry['name'])
            if name not in cells:
                fail(f'instance {name} of the power report is not in {out}/cells.tsv')
            values = [entry[key] for key in ('internal', 'switching', 'leakage', 'total')]
            f.write('\t'.join([name, cells[name]] + [f'{value:.6e}' for value in values]) + '\n')
    if len(instances) != len(cells):
        fail(f'the power report lists {len(instances)} instances, the design has {len(cells)}')

    def mw(group, key='total'):
        return f'{groups[group][key] * 1e3:.3f}'

    print(f'cts_power: total {mw("Total")} mW: internal {mw("Total", "internal")}, '
          f'switching {mw("Total", "switching")}, leakage {mw("Total", "leakage")} mW')
    print(f'cts_power: clock {mw("Clock")}, sequential {mw("Sequential")}, '
          f'combinational {mw("Combinational")}, macro {mw("Macro")}, pad {mw("Pad")} mW')
    share = sources['vcd'] / pins
    print(f'cts_power: {sources["vcd"]} of {pins} pins have activity from the dump ({100 * share:.1f}%)')
    print(f'cts_power: {len(instances)} instances in {out}/instances.tsv')
    if share < share_floor:
        fail(f'activity from the dump on {100 * share:.1f}% of the pins, under {100 * share_floor:.0f}%')
    return 0


USAGE = """usage: cts_power.py options DESIGN OUTPUTS | plusargs DESIGN | window LOG | steps VCD START END | report OUT SHARE
  options   simulator options and files of the design file's bench for a part of OUTPUTS
            outputs, one a line
  plusargs  plusargs of the workload run at the period of clk
  window    start and end in ns from the FIGURE lines of a workload run
  steps     the window in the time steps of a dump, which must cover it
  report    figures of OUT/power.json and OUT/instances.tsv; fails where fewer than SHARE of the
            pins have activity from the dump"""


def main(argv):
    commands = {'options': (options, 2), 'plusargs': (plusargs, 1), 'window': (window, 1),
                'steps': (steps, 3), 'report': (report, 2)}
    if len(argv) < 2 or argv[1] not in commands or len(argv) != commands[argv[1]][1] + 2:
        sys.exit(USAGE)
    function, _ = commands[argv[1]]
    words = argv[2:]
    if argv[1] == 'report':
        words = [words[0], float(words[1])]
    return function(*words)


if __name__ == '__main__':
    sys.exit(main(sys.argv))
