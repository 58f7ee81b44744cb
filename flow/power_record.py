#!/usr/bin/env python3
"""Power by group from one sign-off power run, for the power record (runs/power/power_record.rst).

Reads the sign-off command's own outputs of a run that included the power check: report.json (its figures),
power/instances.tsv (each instance's internal, switching and leakage power at the power corner) and
activity/activity.tcl (the toggle rate and duty of each pin in the workload), the level's routed DEF (which nets are
clock nets) and the limits file (the SRAMs' fixed figures, power.macro_mw). It prints reStructuredText tables:

- the run's figures, as report.json gives them;
- power by group: clock tree buffers and inverters, clock gates, register clock pins, the rest of the registers,
  combinational logic, hold delay cells, spare cells, SRAMs as their Liberty gives them, SRAMs' fixed figures and,
  at the top, the partitions as their own runs give them;
- power by threshold voltage;
- the SRAMs: the share of cycles that access each (its chip enable's duty) and its power;
- the register groups ranked by the clock power of their registers, with the share of cycles that clock them and
  the share in which their outputs change.

The register clock pins are an estimate: for each flip-flop master, the internal power of its registers whose
output never changes in the workload, at a full clock, is taken as the clock pins' cost per clock; each register is
charged that cost times the share of cycles its clock pin toggles. Everything else is summed from instances.tsv,
whose total must equal power_mw less the fixed figures and the partitions, or the script fails.

usage: power_record.py RUN_DIR DEF LIMITS_TOML [--partition-report JSON | --partition-mw MW] [--top N]
"""

import argparse
import collections
import csv
import json
import re
import statistics
import sys
import tomllib

# the clock port toggles twice per cycle, so a pin that changes once per cycle toggles at half its rate
CLOCK_TOGGLES_PER_CYCLE = 2.0


def fail(message):
    print(f"power_record: {message}", file=sys.stderr)
    sys.exit(1)


def clock_drivers(def_path):
    """Instances that drive a net marked USE CLOCK in the DEF."""
    drivers = set()
    in_nets = False
    current = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            current.append(line)
            if line.rstrip().endswith(';'):
                text = ' '.join(current)
                current = []
                if '+ USE CLOCK' not in text:
                    continue
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                    if pin in ('Y', 'GCLK', 'Q', 'QN') and inst != 'PIN':
                        drivers.add(inst.replace('\\', ''))
    if not drivers:
        fail(f"no clock net with a driver in {def_path}")
    return drivers


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def register_group(name):
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    return name


def kind_of(name, cell, clock_cells):
    if cell.startswith('fakeram'):
        return 'sram'
    if cell.startswith('ntb_port'):
        return 'partition'
    if cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return 'physical'
    if name.startswith('spare_'):
        return 'spare'
    if cell.startswith('ICG'):
        return 'clock gate'
    if cell.startswith(('SDFH', 'DFF', 'DHL', 'DLL', 'ASYNC')):
        return 'register'
    if cell.startswith('HB'):
        return 'hold delay'
    if name in clock_cells:
        return 'clock tree'
    return 'combinational'


def vt_of(cell):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', cell)
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)] if match else 'macro'


def mw(value):
    return f"{value * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(row[i]).ljust(widths[i]) for i in range(len(row))).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run_dir')
    parser.add_argument('def_path')
    parser.add_argument('limits')
    parser.add_argument('--partition-mw', type=float, default=None,
                        help="each partition's power_mw as the top's run counted it, for a top")
    parser.add_argument('--partition-report', default=None,
                        help="the partition's own report.json, whose power_mw the top's run counts")
    parser.add_argument('--top', type=int, default=15)
    args = parser.parse_args()

    with open(f"{args.run_dir}/report.json") as handle:
        report = json.load(handle)
    figures = report.get('figures', {})
    if 'power_mw' not in figures:
        fail(f"{args.run_dir}/report.json has no power_mw")
    with open(args.limits, 'rb') as handle:
        limits = tomllib.load(handle)
    fixed_mw = limits.get('power', {}).get('macro_mw')
    if not fixed_mw:
        fail(f"{args.limits} has no power.macro_mw")

    if args.partition_report is not None:
        with open(args.partition_report) as handle:
            partition_figures = json.load(handle).get('figures', {})
        if 'power_mw' not in partition_figures:
            fail(f"{args.partition_report} has no power_mw")
        args.partition_mw = partition_figures['power_mw']

    clock_cells = clock_drivers(args.def_path)
    activity = read_activity(f"{args.run_dir}/activity/activity.tcl")
    clock_rate = activity.get('clk', (None, None))[0]
    if not clock_rate:
        fail("no activity for the port clk")

    rows = []
    with open(f"{args.run_dir}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows.append(row)
    if not rows:
        fail("instances.tsv is empty")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    srams = []
    registers = []
    partitions = 0
    fixed_total = 0.0
    total = 0.0
    for row in rows:
        name, cell = row['instance'], row['cell']
        values = [float(row['internal_w']), float(row['switching_w']), float(row['leakage_w'])]
        total += float(row['total_w'])
        kind = kind_of(name, cell, clock_cells)
        if kind == 'physical':
            if sum(values) != 0.0:
                fail(f"physical cell {name} draws power")
            continue
        if kind == 'partition':
            partitions += 1
            continue
        group = groups[kind]
        group[0] += 1
        for index in range(3):
            group[index + 1] += values[index]
        if kind != 'sram':
            vt = by_vt[vt_of(cell)]
            vt[0] += 1
            for index in range(3):
                vt[index + 1] += values[index]
        if kind == 'sram':
            fixed = fixed_mw.get(cell)
            if fixed is None:
                fail(f"no fixed figure for {cell}")
            fixed_total += fixed / 1e3
            enable = activity.get(f"{name}.ce_in")
            clocked = activity.get(f"{name}.clk")
            if enable is None or clocked is None:
                fail(f"no activity for the chip enable or clock of {name}")
            srams.append((name, cell, enable[1], clocked[0] / clock_rate, sum(values), fixed / 1e3))
        if kind in ('register', 'spare') and cell.startswith('SDFH'):
            clocked = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if clocked is None or output is None:
                fail(f"no activity for the clock or output of {name}")
            registers.append((name, cell, clocked[0] / clock_rate, output[0] / clock_rate * CLOCK_TOGGLES_PER_CYCLE,
                              values[0], sum(values)))

    # the clock pins' cost per clock, by master, from registers that never change at a full clock
    idle = collections.defaultdict(list)
    for name, cell, clocked, changes, internal, _ in registers:
        if clocked > 0.999 and changes == 0.0:
            idle[cell].append(internal)
    cost = {cell: statistics.median(values) for cell, values in idle.items()}
    fallback = statistics.median([value for values in idle.values() for value in values]) if idle else None
    clock_pins = 0.0
    ranked = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, clocked, changes, internal, power in registers:
        per_clock = cost.get(cell, fallback)
        if per_clock is None:
            fail("no register that never changes, so the clock pins' cost is unknown")
        pin_power = per_clock * clocked
        if not name.startswith('spare_'):
            clock_pins += pin_power
        group = ranked[register_group(name) if not name.startswith('spare_') else 'spare flops']
        group[0] += 1
        group[1] += pin_power
        group[2] += clocked
        group[3] += changes
        group[4] += power

    expected = figures['power_mw'] / 1e3 - fixed_total
    if args.partition_mw is not None:
        expected -= partitions * args.partition_mw / 1e3
    elif partitions:
        fail("the level holds partitions: give --partition-mw")
    if abs(total - expected) > 1e-6 * max(1.0, abs(expected)) + 1e-7:
        fail(f"instances.tsv sums to {total * 1e3:.4f} mW, power_mw less fixed figures and partitions is "
             f"{expected * 1e3:.4f} mW")

    print(f"Figures of report.json ({args.run_dir}):\n")
    print('.. code-block:: text\n')
    for key in ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
                'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns',
                'workload_energy_nj'):
        if key not in figures:
            fail(f"report.json has no {key}")
        print(f"   {key} = {figures[key]:.3f}")
    print()

    order = ['clock tree', 'clock gate', 'register', 'combinational', 'hold delay', 'spare', 'sram']
    out = []
    for kind in order:
        count, internal, switching, leakage = groups.get(kind, [0, 0.0, 0.0, 0.0])
        power = internal + switching + leakage
        if kind == 'register':
            out.append(['register clock pins (estimate)', count, mw(clock_pins), '', '', mw(clock_pins)])
            out.append(['registers, the rest', '', mw(internal - clock_pins), mw(switching), mw(leakage),
                        mw(power - clock_pins)])
            continue
        label = {'sram': 'SRAMs, Liberty', 'spare': 'spare cells'}.get(kind, kind)
        out.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power)])
    out.append(["SRAMs' fixed figures", len(srams), '', '', '', mw(fixed_total)])
    if partitions:
        out.append(['partitions, their own runs', partitions, '', '', '', mw(partitions * args.partition_mw / 1e3)])
    out.append(['power_mw', '', '', '', '', f"{figures['power_mw']:.3f}"])
    cells = sum(groups[kind][1] + groups[kind][2] + groups[kind][3] for kind in order if kind != 'sram')
    sram_liberty = sum(groups['sram'][1:4])
    counted = figures['power_mw'] / 1e3 - fixed_total - (partitions * args.partition_mw / 1e3 if partitions else 0)
    print('Power by group (mW):\n')
    print(table(['group', 'cells', 'internal', 'switching', 'leakage', 'total'], out))
    print()
    print('.. code-block:: text\n')
    print(f"   standard cells                        {mw(cells)} mW")
    print(f"   SRAMs as their Liberty gives them     {mw(sram_liberty)} mW")
    print(f"   power_mw less the SRAMs' fixed figures{' and the partitions' if partitions else ''}: {mw(counted)} mW")
    print()

    print('Standard cells by threshold voltage (mW):\n')
    vt_rows = []
    for vt in ('SLVT', 'LVT', 'RVT'):
        if vt in by_vt:
            count, internal, switching, leakage = by_vt[vt]
            vt_rows.append([vt, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    print(table(['threshold', 'cells', 'internal', 'switching', 'leakage', 'total'], vt_rows))
    print()

    print('SRAMs (mW; access share is the chip enable\'s duty, clocked share the clock pin\'s):\n')
    sram_rows = [[name, cell, f"{enable:.3f}", f"{clocked:.3f}", mw(power), mw(fixed)]
                 for name, cell, enable, clocked, power, fixed in sorted(srams)]
    print(table(['instance', 'master', 'access share', 'clocked share', 'Liberty', 'fixed'], sram_rows))
    print()

    print(f'Register groups, the {args.top} of most clock pin power (mW; shares are per cycle, averaged over the '
          'group):\n')
    group_rows = []
    for name, (count, pin_power, clocked, changes, power) in sorted(ranked.items(), key=lambda item: -item[1][1]):
        group_rows.append([name, count, mw(pin_power), mw(power), f"{clocked / count:.3f}",
                           f"{changes / count:.3f}"])
    print(table(['register group', 'bits', 'clock pins', 'total', 'clocked', 'output changes'],
                group_rows[:args.top]))
    ungated = sum(1 for _, _, clocked, _, _, _ in registers if clocked > 0.999)
    print()
    print(f"{ungated} of {len(registers)} scan flip-flops are clocked in every cycle of the workload.")


if __name__ == '__main__':
    main()
