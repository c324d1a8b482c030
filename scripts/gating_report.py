#!/usr/bin/env python3
"""Clock gating of a synthesized or routed netlist: flops behind a gate by unit, and each gate's fanout."""
import argparse
import collections
import fnmatch
import re
import sys

STATEMENT = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
CLOCK_PINS = ('CLK', 'clk', 'wclk', 'rclk')
FLOP = re.compile(r'(DFF|SDF|DHL|DLL)')
BUFFER = re.compile(r'(BUF|HB|INV|CKINV)')


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True, help='report file')
    parser.add_argument('--macro', action='append', default=['fakeram7_128x64', 'fakeregfile_128x64'])
    parser.add_argument('--min-fanout', type=int, default=8, help='flops that a gate without macros must clock')
    parser.add_argument('--scan-enable', default='scan_en')
    return parser.parse_args()


def read_instances(path, top):
    text = open(path).read()
    body = re.search(r'^module\s+' + re.escape(top) + r'\b.*?^endmodule', text, re.M | re.S)
    if not body:
        sys.exit(f'{path}: module {top} not found')
    instances = []
    for master, name, pins in STATEMENT.findall(body.group(0)):
        if master in ('module', 'wire', 'input', 'output', 'assign', 'inout'):
            continue
        name = name.lstrip('\\').strip()
        instances.append((master, name, {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    return instances


def clock_drivers(instances):
    driver = {}
    for master, name, pins in instances:
        if master.startswith('ICG'):
            driver[pins.get('GCLK')] = ('gate', name, None)
        elif BUFFER.match(master):
            driver[pins.get('Y')] = ('buffer', name, pins.get('A'))
    return driver


def gate_of(net, driver):
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        kind, name, upstream = driver[net]
        if kind == 'gate':
            return name
        net = upstream
    return None


def unit_of(name):
    first = name.split('.')[0]
    return first if first.startswith('u_') else '(own)'


def register_of(name):
    return re.sub(r'(\[\d+\])*(\$\w+)?$', '', name)


def main():
    args = parse_arguments()
    instances = read_instances(args.netlist, args.top)

    # NETS
    driver = clock_drivers(instances)
    flops = []
    macros = []
    gates = []
    names = collections.Counter()
    for master, name, pins in instances:
        names[name] += 1
        if master.startswith('ICG'):
            gates.append((name, pins))
        elif FLOP.match(master):
            flops.append((name, pins.get('CLK')))
        elif any(fnmatch.fnmatch(master, pattern) for pattern in args.macro):
            macros.append((name, [pins[pin] for pin in CLOCK_PINS if pin in pins]))

    # FANOUT
    gate_flops = collections.defaultdict(list)
    gate_macros = collections.defaultdict(set)
    unit_total = collections.Counter()
    unit_gated = collections.Counter()
    for name, clock in flops:
        unit_total[unit_of(name)] += 1
        gate = gate_of(clock, driver)
        if gate:
            unit_gated[unit_of(name)] += 1
            gate_flops[gate].append(name)
    for name, clocks in macros:
        for clock in clocks:
            gate = gate_of(clock, driver)
            if gate:
                gate_macros[gate].add(name)

    # CHECKS
    problems = []
    for name, count in names.items():
        if count > 1:
            problems.append(f'instance {name} appears {count} times')
    for name, pins in gates:
        flop_count = len(gate_flops[name])
        if not gate_macros[name] and flop_count < args.min_fanout:
            problems.append(f'gate {name} clocks {flop_count} flops and no macro, under {args.min_fanout}')
        scan = pins.get('SE')
        while scan in driver and driver[scan][0] == 'buffer':
            scan = driver[scan][2]
        if scan != args.scan_enable:
            problems.append(f'gate {name} has its test enable on {pins.get("SE")}, not on {args.scan_enable}')
        if gate_of(pins.get('CLK'), driver):
            problems.append(f'gate {name} is clocked through gate {gate_of(pins.get("CLK"), driver)}')
    gated = sum(unit_gated.values())
    if gated != sum(len(names) for names in gate_flops.values()):
        problems.append('flops behind gates do not add up to the gates\' fanout')

    # REPORT
    lines = [f'netlist {args.netlist}', '', f'{"unit":<12} {"flops":>7} {"gated":>7} {"share":>7}']
    for unit in sorted(unit_total):
        share = 100.0 * unit_gated[unit] / unit_total[unit]
        lines.append(f'{unit:<12} {unit_total[unit]:>7} {unit_gated[unit]:>7} {share:>6.1f}%')
    total = sum(unit_total.values())
    lines.append(f'{"all":<12} {total:>7} {gated:>7} {100.0 * gated / max(total, 1):>6.1f}%')
    lines += ['', f'{"gate":<48} {"flops":>6} {"macros":>6}  registers']
    for name, _ in sorted(gates):
        registers = sorted({register_of(flop) for flop in gate_flops[name]})
        shown = ' '.join(registers[:4]) + (f' and {len(registers) - 4} more' if len(registers) > 4 else '')
        lines.append(f'{name:<48} {len(gate_flops[name]):>6} {len(gate_macros[name]):>6}  {shown}')
    lines += ['', f'gates {len(gates)}, flops {total}, behind a gate {gated}']
    lines += [f'FAIL {problem}' for problem in problems]
    lines.append('GATING FAIL' if problems else 'GATING PASS')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-len(problems) - 2:]))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
