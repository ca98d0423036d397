#!/usr/bin/env python3
"""Load shares of every register group on one testbench run.

instrument: puts a counter on every flop process of the generic netlist and on every clock net.
rank: reads the run's log and lists the groups by idle flop-cycles.
gated: counts the flops of a mapped netlist whose clock pin is driven by a clock gate.
power: splits sign-off's power table of the instances into macros, flops, clock tree, clock gates
and the other cells.
"""
import argparse
import collections
import json
import re
import sys

LHS = re.compile(r'(\\\S+ (?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*$')


def instrument(netlist, probed, meta_file):
    lines = open(netlist).read().split('\n')
    out = []
    meta = []
    module = None
    count = 0
    clocks = []

    def close():
        for index, clock in enumerate(clocks):
            out.append(f'  int unsigned probe_edges_{index} = 0;')
            out.append(f'  always @(posedge {clock} ) probe_edges_{index} = probe_edges_{index} + 1;')
            name = clock.replace('\\', '')
            out.append(f'  final $display("PROBE_CLOCK {module} %0d {name}", probe_edges_{index});')
        if count:
            out.append(f'  int unsigned probe_count [0:{count - 1}];')
            out.append(f'  initial for (int p = 0; p < {count}; p++) probe_count[p] = 0;')
            out.append(f'  final for (int p = 0; p < {count}; p++) $display("PROBE {module} %0d %0d", p, probe_count[p]);')

    i = 0
    while i < len(lines):
        line = lines[i]
        found = re.match(r'^module\s+\\?(\S+)', line)
        if found:
            module, count, clocks = found.group(1), 0, []
        if line.startswith('endmodule'):
            close()
            out.append(line)
            i += 1
            continue
        found = re.match(r'^  always @\(posedge (.+?)\)\s*$', line)
        if not found:
            out.append(line)
            i += 1
            continue
        clock = found.group(1).strip()
        if clock not in clocks:
            clocks.append(clock)
        i += 1
        body = []
        while i < len(lines) and lines[i].startswith('    '):
            body.append(lines[i])
            i += 1
        registers = []
        out.append(line)
        for statement in body:
            if ' <= ' not in statement:
                out.append(statement)
                continue
            left, right = statement.split(' <= ', 1)
            target = LHS.search(left)
            if not target:
                sys.exit(f'unparsed flop statement in {module}: {statement.strip()}')
            prefix, register = left[:target.start()], target.group(1)
            registers.append(register.strip())
            out.append(f'{prefix}begin {register} <= {right} probe_count[{count}] = probe_count[{count}] + 1; end')
        if not registers:
            sys.exit(f'flop process without an assignment in {module}')
        meta.append({'module': module, 'index': count, 'clock': clock, 'registers': sorted(set(registers))})
        count += 1
    text = '\n'.join(out)

    # CYCLE COUNT
    start = text.index('\nmodule skr(')
    end = text.index(');\n', start) + 3
    text = text[:end] + ('  int unsigned probe_cycles = 0;\n'
                         '  always @(posedge clk) probe_cycles = probe_cycles + 1;\n'
                         '  final $display("PROBE_CYCLES %0d", probe_cycles);\n') + text[end:]
    open(probed, 'w').write(text)
    json.dump(meta, open(meta_file, 'w'))
    print(f'{len(meta)} flop processes instrumented')


def rank(meta_file, log):
    meta = json.load(open(meta_file))
    counts = {}
    edges = []
    cycles = None
    passed = False
    for line in open(log):
        fields = line.split()
        if line.startswith('BENCH PASS'):
            passed = True
        if not fields:
            continue
        if fields[0] == 'PROBE_CYCLES':
            cycles = int(fields[1])
        elif fields[0] == 'PROBE':
            counts[(fields[1], int(fields[2]))] = int(fields[3])
        elif fields[0] == 'PROBE_CLOCK':
            edges.append((fields[1], fields[3], int(fields[2])))
    if not passed:
        sys.exit('the run did not pass')
    if not cycles:
        sys.exit('no cycle count in the log')
    missing = [m for m in meta if (m['module'], m['index']) not in counts]
    if missing:
        sys.exit(f'{len(missing)} flop processes have no count')

    # GROUPS
    groups = collections.defaultdict(lambda: {'flops': 0, 'loads': 0.0, 'clocks': set()})
    for entry in meta:
        share = counts[(entry['module'], entry['index'])] / cycles
        unit = entry['module'].split('$', 1)[-1].replace('skr.', '', 1)
        for register in entry['registers']:
            name = register.replace('\\', '').strip()
            name = re.sub(r'\$_[A-Z0-9_]+_', '', name)
            name = re.sub(r'\s*\[\d+\]', '', name).strip()
            group = groups[(unit, name)]
            group['flops'] += 1
            group['loads'] += share
            group['clocks'].add(entry['clock'].replace('\\', '').strip())
    rows = sorted(((g['flops'] - g['loads'], key, g) for key, g in groups.items()), reverse=True)
    flops = sum(g['flops'] for _, _, g in rows)
    idle = sum(r[0] for r in rows)
    print(f'cycles {cycles}, flops {flops}, idle share {idle / flops:.3f}')
    print(f'{"unit":34s} {"register":28s} {"flops":>5s} {"load":>6s}  clock')
    for _, (unit, name), group in rows:
        clock = ','.join(sorted(group['clocks']))
        print(f'{unit:34s} {name:28s} {group["flops"]:5d} {group["loads"] / group["flops"]:6.3f}  {clock}')

    # GATED CLOCKS
    print()
    print(f'{"unit":34s} {"clock net":40s} {"edges":>6s}')
    for module, clock, count in sorted(edges):
        unit = module.split('$', 1)[-1].replace('skr.', '', 1)
        print(f'{unit:34s} {clock:40s} {count / cycles:6.3f}')


def gated(netlist):
    text = open(netlist).read()
    if len(re.findall(r'^module ', text, re.M)) != 1:
        sys.exit('the netlist must be flat')
    cells = re.findall(r'^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);', text, re.M | re.S)
    driver = {}
    flop_clocks = []
    gates = 0
    for master, _, pins in cells:
        connections = dict((name, net.strip()) for name, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins))
        if master.startswith('ICG'):
            gates += 1
            driver[connections['GCLK']] = ('gate', None)
        elif master.startswith(('BUF', 'INV', 'CKINV')) and 'Y' in connections:
            driver[connections['Y']] = ('buffer', connections['A'])
        elif master.startswith(('DFF', 'SDF')):
            flop_clocks.append(connections['CLK'])
    if not flop_clocks:
        sys.exit('no flop found')

    # Each clock pin is traced back through buffers and inverters to a gate or to anything else.
    behind = 0
    for net in flop_clocks:
        for _ in range(64):
            kind, source = driver.get(net, ('other', None))
            if kind != 'buffer':
                break
            net = source
        behind += kind == 'gate'
    flops = len(flop_clocks)
    print(f'{gates} clock gates, {behind} of {flops} flops behind them ({100.0 * behind / flops:.1f}%)')


def power(table):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rows = 0
    for line in open(table):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'instance':
            continue
        if len(fields) != 6:
            sys.exit(f'unparsed row: {line.strip()}')
        name, master = fields[0], fields[1]
        values = [float(v) for v in fields[2:]]
        if master.startswith('fake'):
            group = 'macros'
        elif master.startswith(('SDF', 'DFF')):
            group = 'flops'
        elif master.startswith('ICG'):
            group = 'clock gates'
        elif 'clkbuf' in name or 'clkload' in name or 'delaybuf' in name or name.startswith('clk'):
            group = 'clock tree'
        elif master.startswith(('TAP', 'FILL', 'DECAP')):
            group = 'physical'
        else:
            group = 'other cells'
        entry = groups[group]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        rows += 1
    if not rows:
        sys.exit('no instance in the table')
    print(f'{"group":12s} {"cells":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total mW":>9s}')
    cells = 0.0
    for group in ('flops', 'clock tree', 'clock gates', 'other cells', 'physical', 'macros'):
        count, internal, switching, leakage, total = groups[group]
        print(f'{group:12s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f} {total * 1e3:9.3f}')
        if group != 'macros':
            cells += total
    print(f'standard cells {cells * 1e3:.3f} mW')


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest='command', required=True)
step = sub.add_parser('instrument')
step.add_argument('netlist')
step.add_argument('probed')
step.add_argument('meta')
step = sub.add_parser('rank')
step.add_argument('meta')
step.add_argument('log')
step = sub.add_parser('gated')
step.add_argument('netlist')
step = sub.add_parser('power')
step.add_argument('table')
args = parser.parse_args()
if args.command == 'instrument':
    instrument(args.netlist, args.probed, args.meta)
elif args.command == 'rank':
    rank(args.meta, args.log)
elif args.command == 'gated':
    gated(args.netlist)
else:
    power(args.table)
