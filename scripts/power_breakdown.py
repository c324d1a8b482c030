#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import statistics
import sys

# CELL CLASSES
REGISTER = re.compile(r"^(S?DF\w*|ASYNC_DFF\w*|DHL\w*|DLL\w*)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUFx\w+|HB\d+xp67|INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SRAM = re.compile(r"^fake(ram|regfile)\w*$")
LOAD_ENABLE = re.compile(r"\$_S?DFFC?E_")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
SCAN_PINS = {"SE", "SI", "scan_en", "scan_in"}

COLUMNS = ("register", "combinational", "macro", "clock gate", "clock tree")
TAIL = ("top level", "spare cells", "scan", "clock tree", "unattributed")
ZERO = (0.0, 0.0, 0.0)


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = {}        # pin -> net bits
        self.group = None
        self.unit = None
        self.power = ZERO     # internal, switching, leakage in mW

    def outputs(self):
        return [n for p, nets in self.pins.items() if p in OUTPUT_PINS for n in nets]

    def inputs(self):
        return [n for p, nets in self.pins.items() if p not in OUTPUT_PINS for n in nets]


# INPUTS
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    cells = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        kind, name, body = match.groups()
        cell = Cell(name.lstrip("\\"), kind)
        for pin_name, nets in pin.findall(body):
            cell.pins[pin_name] = [n.strip().lstrip("\\") for n in nets.strip("{}").split(",") if n.strip()]
        cells[cell.name] = cell
    return cells


def read_power(path):
    power = {}
    with open(path) as table:
        for number, row in enumerate(csv.DictReader(table, delimiter="\t"), 2):
            try:
                power[row["instance"]] = tuple(float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w"))
            except (TypeError, ValueError):
                sys.exit(f"FAIL breakdown: {path} line {number} is not a full row")
    return power


def read_activity(path):
    activity = {}
    line = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for text in open(path):
        match = line.match(text)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


# CONNECTIVITY
def connect(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for cell in cells.values():
        for pin, nets in cell.pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = cell
                else:
                    loads[net].append((cell, pin))
    return driver, loads


# CLOCK TREE
# Walk back from every clock pin through buffers and inverters. A clock gate
# stays with its unit and the walk goes on above it.
def trace_clock(cells, driver, macros):
    tree = set()
    gate_of = {}
    for cell in cells.values():
        if not (REGISTER.match(cell.kind) or CLOCK_GATE.match(cell.kind) or cell.kind in macros):
            continue
        for net in [n for p in CLOCK_PINS for n in cell.pins.get(p, [])]:
            gate = None
            while net in driver:
                source = driver[net]
                if CLOCK_GATE.match(source.kind):
                    gate = gate or source
                    net = source.pins["CLK"][0]
                elif PASS_CELL.match(source.kind):
                    tree.add(source.name)
                    net = source.inputs()[0]
                else:
                    break
            gate_of[cell.name] = gate
    return tree, gate_of


# UNIT ATTRIBUTION
# Synthesis flattened the netlist and the flow renamed its nets, so only
# registers, macros and clock gates keep a hierarchical name. A logic cell
# takes the unit of the registers that it feeds, else the one unit that both
# feeds and is fed by it, else the unit that feeds it. Scan pins and the
# partitions' pins at the top are not followed. Cells that reach only scan
# pins and scan outputs form a line of their own.
def attribute(cells, driver, loads, blocks):
    endpoint = {c.name: c.unit for c in cells.values()
                if c.group in ("register", "macro", "clock gate") and c.unit}
    logic = [c for c in cells.values() if c.group == "combinational" and c.unit is None]
    order = topological(logic, driver, loads)

    fanout = {}
    scan = set()
    for cell in reversed(order):
        units = set()
        only_scan = bool(cell.outputs())
        for net in cell.outputs():
            only_scan &= bool(loads.get(net)) or net.startswith("scan_out")
            for load, pin in loads.get(net, []):
                only_scan &= pin in SCAN_PINS or load.name in scan
                if pin in SCAN_PINS or load.kind in blocks:
                    continue
                units |= {endpoint[load.name]} if load.name in endpoint else fanout.get(load.name, set())
        fanout[cell.name] = units
        if only_scan:
            scan.add(cell.name)

    fanin = {}
    for cell in order:
        units = set()
        for net in cell.inputs():
            source = driver.get(net)
            if source is not None:
                units |= {endpoint[source.name]} if source.name in endpoint else fanin.get(source.name, set())
        fanin[cell.name] = units

    for cell in logic:
        if cell.name in scan:
            cell.unit = "scan"
            continue
        forward, backward = fanout[cell.name], fanin[cell.name]
        for choice in (forward, forward & backward, backward):
            if len(choice) == 1:
                cell.unit = next(iter(choice))
                break


def topological(logic, driver, loads):
    names = {c.name for c in logic}
    waiting = {c.name: len({driver[n].name for n in c.inputs() if n in driver} & names) for c in logic}
    ready = [c for c in logic if waiting[c.name] == 0]
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for load in {load for net in cell.outputs() for load, _ in loads.get(net, []) if load.name in names}:
            waiting[load.name] -= 1
            if waiting[load.name] == 0:
                ready.append(load)
    if len(order) != len(logic):
        sys.exit(f"FAIL breakdown: {len(logic) - len(order)} logic cells lie on combinational loops")
    return order


# TABLES
def table(header, rows):
    text = [header] + [[str(x) for x in row] for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(x.ljust(w) for x, w in zip(row, widths)).rstrip() for row in text[1:]]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{value:.3f}"


def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power table of the peak window")
    parser.add_argument("--report", required=True, help="sign-off report of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block and the report that gives its power")
    parser.add_argument("--activity", help="activity annotation of the peak window, for the enable banks")
    parser.add_argument("--title")
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--out")
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report["figures"]
    title = args.title or report["name"]
    blocks = {}
    for item in args.block:
        kind, path = item.split("=", 1)
        block = json.load(open(path))["figures"]
        blocks[kind] = tuple(block[f"{k}_power_mw"] for k in ("internal", "switching", "leakage"))

    cells = read_netlist(args.netlist)
    power = read_power(args.instances)
    macros = set(blocks) | {c.kind for c in cells.values() if SRAM.match(c.kind)}
    driver, loads = connect(cells)
    tree, gate_of = trace_clock(cells, driver, macros)

    # GROUPS
    for cell in cells.values():
        cell.power = blocks.get(cell.kind) or power.get(cell.name, ZERO)
        cell.unit = cell.name.split(".")[0] if "." in cell.name else None
        if cell.kind in blocks:
            cell.group, cell.unit = "partition", cell.name
        elif cell.kind in macros:
            cell.group = "macro"
        elif REGISTER.match(cell.kind):
            cell.group = "register"
        elif CLOCK_GATE.match(cell.kind):
            cell.group = "clock gate"
        elif cell.name in tree:
            cell.group, cell.unit = "clock tree", "clock tree"
        else:
            cell.group = "combinational"
        if cell.name.startswith("spare_"):
            cell.unit = "spare cells"
        elif cell.unit is None and cell.group == "register":
            cell.unit = "top level"
    attribute(cells, driver, loads, blocks)

    # Fill and tap cells stand in the power table only, at no power.
    stray = [name for name in power if name not in cells and any(power[name])]
    for name in stray:
        cells[name] = Cell(name, "?")
        cells[name].group = "combinational"
        cells[name].power = power[name]

    groups = collections.defaultdict(lambda: ZERO)
    counts = collections.Counter()
    for cell in cells.values():
        groups[cell.group] = add(groups[cell.group], cell.power)
        counts[cell.group] += 1
    whole = ZERO
    own = ZERO
    for group, value in groups.items():
        whole = add(whole, value)
        if group != "partition":
            own = add(own, value)
    total = sum(whole)

    unpowered = sum(1 for c in cells.values() if c.name not in power and c.kind not in blocks)
    out = [heading(title, "=")]
    out.append(f"Peak window {figures['bench_peak_start_ns']} to {figures['bench_peak_end_ns']} ns, "
               f"{len(cells)} instances, {unpowered} of them without a row in the power table.\n")

    # BY GROUP
    out.append(heading("By group", "-"))
    names = {"macro": "macro (SRAMs)", "partition": "macro (partitions)"}
    rows = []
    for group in ("clock tree", "clock gate", "register", "combinational", "macro", "partition"):
        if counts[group]:
            rows.append([names.get(group, group), counts[group]] + [mw(x) for x in groups[group]] + [mw(sum(groups[group]))])
    rows.append(["leakage (in the rows above)", "", "", "", mw(whole[2]), ""])
    rows.append(["total", sum(counts.values())] + [mw(x) for x in whole] + [mw(total)])
    out.append(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows))

    compare = [
        ("power_mw", total),
        ("internal_power_mw", own[0]),
        ("switching_power_mw", own[1]),
        ("leakage_power_mw", own[2]),
        ("clock_power_mw", sum(groups["clock tree"]) + sum(groups["clock gate"])),
        ("sequential_power_mw", sum(groups["register"])),
        ("combinational_power_mw", sum(groups["combinational"])),
        ("macro_power_mw", sum(groups["macro"]) + sum(groups["partition"])),
    ]
    rows = []
    for key, value in compare:
        signoff = figures[key]
        difference = round(value - signoff, 4) + 0.0
        rows.append([key, mw(value), mw(signoff), f"{difference:+.4f}", f"{round(100 * difference / signoff, 3) + 0.0:+.3f}"])
    out.append(table(["sign-off figure", "breakdown mW", "sign-off mW", "difference mW", "difference %"], rows))
    if blocks:
        out.append("Internal, switching and leakage are compared over the level's own cells, without the partitions.\n")

    # BY UNIT
    out.append(heading("By unit", "-"))
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    members = collections.Counter()
    for cell in cells.values():
        unit = cell.unit or "unattributed"
        units[unit]["macro" if cell.group == "partition" else cell.group] += sum(cell.power)
        members[unit] += 1
    named = sorted((u for u in units if u not in TAIL), key=lambda u: -sum(units[u].values()))
    rows = []
    for unit in named + [u for u in TAIL if u in units]:
        rows.append([unit, members[unit]] + [mw(units[unit][c]) for c in COLUMNS] + [mw(sum(units[unit].values()))])
    rows.append(["total", sum(members.values())] + [mw(sum(units[u][c] for u in units)) for c in COLUMNS] + [mw(total)])
    out.append(table(["unit", "cells"] + [f"{c} mW" for c in COLUMNS] + ["total mW"], rows))
    left = sum(units["unattributed"].values())
    out.append(f"Unattributed: {members['unattributed']} cells, {left:.3f} mW ({100 * left / total:.2f} % of the level).\n")

    # BY MACRO
    out.append(heading("By macro", "-"))
    rows = []
    for cell in sorted((c for c in cells.values() if c.group in ("macro", "partition")), key=lambda c: (c.group, c.name)):
        rows.append([cell.name, cell.kind] + [mw(x) for x in cell.power] + [mw(sum(cell.power))])
    out.append(table(["instance", "cell", "internal mW", "switching mW", "leakage mW", "total mW"], rows))

    # FLOPS BEHIND A CLOCK GATE
    out.append(heading("Flops behind a clock gate", "-"))
    flops = collections.Counter()
    enabled = collections.Counter()
    gated = collections.Counter()
    gates = collections.defaultdict(set)
    for cell in cells.values():
        if cell.group == "register":
            flops[cell.unit] += 1
            enabled[cell.unit] += bool(LOAD_ENABLE.search(cell.name))
            if gate_of.get(cell.name):
                gated[cell.unit] += 1
                gates[cell.unit].add(gate_of[cell.name].name)
    rows = []
    for unit in sorted(flops, key=lambda u: -flops[u]):
        rows.append([unit, flops[unit], enabled[unit], gated[unit], len(gates[unit]), f"{100 * gated[unit] / flops[unit]:.1f}"])
    rows.append(["total", sum(flops.values()), sum(enabled.values()), sum(gated.values()),
                 sum(len(g) for g in gates.values()), f"{100 * sum(gated.values()) / sum(flops.values()):.1f}"])
    out.append(table(["unit", "flops", "load enable", "behind a gate", "gates", "share %"], rows))

    if args.activity:
        out.append(enable_banks(cells, gate_of, read_activity(args.activity)))

    text = "\n".join(out)
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)

    # AGREEMENT
    signoff = figures["power_mw"]
    error = abs(total - signoff) / signoff
    verdict = "FAIL" if error > args.tolerance else "PASS"
    print(f"{verdict} breakdown {title}: total {total:.3f} mW, sign-off {signoff:.3f} mW, "
          f"{100 * error:.3f} % apart (at most {100 * args.tolerance:.1f} %), {unpowered} instances without power",
          file=sys.stderr)
    sys.exit(verdict == "FAIL")


# ENABLE BANKS
# A bank is the flops of one register that synthesis built with a load
# enable. A bit of random data changes on half its loads, so twice the bank's
# highest toggle rate a cycle stands in for its load share. A gate saves the
# clock pin power of an idle flop in the cycles without a load, and costs a
# closed gate.
def enable_banks(cells, gate_of, activity):
    cycle_rate = activity["clk"] / 2
    registers = [c for c in cells.values() if c.group == "register" and not gate_of.get(c.name)]
    toggles = {c.name: max(activity.get(f"{c.name}.{p}", 0.0) for p in ("Q", "QN")) / cycle_rate for c in registers}
    idle = statistics.median(sum(c.power) for c in registers if toggles[c.name] == 0)
    closed = min((sum(c.power) for c in cells.values() if c.group == "clock gate"), default=idle / 2)

    banks = collections.defaultdict(list)
    for cell in registers:
        if LOAD_ENABLE.search(cell.name):
            banks[re.sub(r"(\[\d+\])*\$.*$", "", cell.name)].append(cell)
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for bank in banks.values():
        if len(bank) < 8:
            continue
        share = min(1.0, 2 * max(toggles[c.name] for c in bank))
        row = rows[bank[0].unit]
        row[0] += 1
        row[1] += len(bank)
        row[2] += sum(sum(c.power) for c in bank)
        row[3] += share * len(bank)
        row[4] += sum(min(sum(c.power), idle) for c in bank) * (1 - share) - closed
    table_rows = []
    for unit in sorted(rows, key=lambda u: -rows[u][4]):
        banks_count, bank_flops, bank_power, loads, saving = rows[unit]
        table_rows.append([unit, banks_count, bank_flops, mw(bank_power), f"{100 * loads / bank_flops:.1f}", mw(saving)])
    table_rows.append(["total", sum(r[0] for r in rows.values()), sum(r[1] for r in rows.values()),
                       mw(sum(r[2] for r in rows.values())), "", mw(sum(r[4] for r in rows.values()))])
    text = heading("Ungated banks under a load enable", "-")
    text += (f"Banks of at least 8 flops. Idle flop {1e3 * idle:.3f} uW, closed gate {1e3 * closed:.3f} uW, "
             f"{cycle_rate / 1e6:.1f} M cycles a second.\n\n")
    return text + table(["unit", "banks", "flops", "power mW", "load share %", "saving mW"], table_rows)


if __name__ == "__main__":
    main()
