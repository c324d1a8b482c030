#!/usr/bin/env python3
"""Split a routed level's hold buffers by the check that they pad.

Reads a flat gate-level netlist, finds the hold buffers by their instance
name (hold<N>) and follows each run of them forward to the pins that it
feeds and back to the pin that drives it. A run is counted under its
endpoint pin:

  SI    a scan path (shift data, also timed in the functional mode, whose
        scan input hold check has no condition on SE)
  SE    the scan enable into a flop or a clock gate
  D     a functional path into a flop
  SRAM  an SRAM's input pin
  other a clock gate's enable, an output port or another cell's pin

(inverters and buffers of the path are followed through on both sides) and
under how the clocks of its launching and capturing flops or SRAM relate: the
same clock gate, two different gates (or a gate and the ungated tree), or a
launch that is not a flop (logic or a port). A run that feeds several
endpoints is counted once, under the worst kind in the order above.

Writes a table, and with --pairs the gate pairs of the SI runs that cross
from one gated subtree into another.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")


def output_ports(path):
    """Names of the module's output ports, buses without their index."""
    text = open(path).read()
    return set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))


def parse(path):
    """Instances as name -> (cell, {pin: [nets]}), from a flat netlist."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"hold_split: no module in {path}")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body.group(1)):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins, re.S):
            nets = [n.strip() for n in net.strip().strip("{}").split(",") if n.strip()]
            connections[pin] = nets
        instances[name.strip()] = (cell, connections)
    if not instances:
        sys.exit(f"hold_split: no instances parsed in {path}")
    return instances


def build_nets(instances):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


def is_flop(cell):
    return cell.startswith(FLOP_PREFIXES)


def clock_group(instances, drivers, flop):
    """The clock gate behind a flop's or an SRAM's clock pin, or 'ungated'."""
    cell, pins = instances[flop]
    net = (pins.get("CLK") or pins.get("clk") or [None])[0]
    for _ in range(64):
        if net is None or net not in drivers:
            return "ungated"
        name, pin = drivers[net]
        dcell = instances[name][0]
        if dcell.startswith("ICG"):
            return name
        if not dcell.startswith(("BUF", "INV", "CKINV", "HB")):
            return "ungated"
        net = (instances[name][1].get("A") or [None])[0]
    return "ungated"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--pairs", type=int, default=0, help="list this many gate pairs of crossing scan paths")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", help="the level's name in the item line")
    parser.add_argument("--limit", type=int, help="most hold buffers that the level may hold")
    parser.add_argument("--items", help="file to which the item line is added")
    args = parser.parse_args()

    instances = parse(args.netlist)
    outputs = output_ports(args.netlist)
    drivers, sinks = build_nets(instances)
    holds = {n for n in instances if re.fullmatch(r"hold\d+", n)}
    if not holds:
        sys.exit(f"hold_split: no hold buffers named hold<N> in {args.netlist}")
    for name in holds:
        if set(instances[name][1]) != {"A", "Y"}:
            sys.exit(f"hold_split: hold buffer {name} has pins {sorted(instances[name][1])}, A and Y expected")

    seen = set()
    table = collections.Counter()
    pairs = collections.Counter()
    rank = {"SI": 0, "SE": 1, "D": 2, "SRAM": 3, "other": 4}
    for start in sorted(holds):
        if start in seen:
            continue
        # back to the head of the run
        head = start
        while True:
            net = instances[head][1]["A"][0]
            driver = drivers.get(net)
            if driver and driver[0] in holds and driver[0] not in seen:
                head = driver[0]
                if head == start:
                    break
            else:
                break
        origin = drivers.get(instances[head][1]["A"][0])
        for _ in range(8):
            if origin and instances[origin[0]][0].startswith(("INV", "BUF")) and origin[0] not in holds \
                    and not origin[0].startswith("clk"):
                origin = drivers.get(instances[origin[0]][1]["A"][0])
            else:
                break
        # forward over the whole run
        run, ends, stack = [], [], [head]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            run.append(name)
            net = instances[name][1]["Y"][0]
            if re.sub(r"\[\d+\]$", "", net) in outputs:
                ends.append((None, net))
            for sink, pin in sinks.get(net, []):
                if sink in holds:
                    stack.append(sink)
                else:
                    ends.append((sink, pin))
        if not ends:
            sys.exit(f"hold_split: the run from {head} feeds no pin")
        # through inverters and buffers of the path (not of the tree) to the pin that is checked
        through, ends = ends, []
        for _ in range(8):
            later = []
            for sink, pin in through:
                if sink is None:
                    ends.append((sink, pin))
                    continue
                cell = instances[sink][0]
                if cell.startswith(("INV", "BUF")) and pin == "A":
                    later.extend(sinks.get(instances[sink][1]["Y"][0], []))
                else:
                    ends.append((sink, pin))
            through = later
            if not through:
                break
        ends.extend(through)
        kinds = []
        for sink, pin in ends:
            if sink is None:
                kinds.append(("other", None))
                continue
            cell = instances[sink][0]
            if is_flop(cell) and pin in ("SI", "SE", "D"):
                kinds.append((pin, sink))
            elif cell.startswith("ICG") and pin == "SE":
                kinds.append(("SE", sink))
            elif cell.startswith("fake"):
                kinds.append(("SRAM", sink))
            else:
                kinds.append(("other", sink))
        kind, sink = min(kinds, key=lambda k: rank[k[0]])
        capture_cell = instances[sink][0] if sink else ""
        if sink and origin and is_flop(instances[origin[0]][0]) and (is_flop(capture_cell) or capture_cell.startswith("fake")):
            launch = clock_group(instances, drivers, origin[0])
            capture = clock_group(instances, drivers, sink)
            relation = "same gate" if launch == capture else "across gates"
            if kind == "SI" and launch != capture:
                pairs[(launch, capture)] += len(run)
        else:
            relation = "launch not a flop"
        table[(kind, relation)] += len(run)

    total = sum(table.values())
    if total != len(holds):
        sys.exit(f"hold_split: {total} buffers counted, {len(holds)} found")
    relations = ["same gate", "across gates", "launch not a flop"]
    with open(args.out, "w") as out:
        out.write(f"# Hold buffers of {args.title or args.netlist} by endpoint pin and clock relation\n")
        out.write(f"# generated by scripts/hold_split.py from {args.netlist}\n")
        out.write(f"{'endpoint':10s}" + "".join(f"{r:>20s}" for r in relations) + f"{'total':>10s}\n")
        for kind in rank:
            row = [table[(kind, r)] for r in relations]
            out.write(f"{kind:10s}" + "".join(f"{v:20d}" for v in row) + f"{sum(row):10d}\n")
        out.write(f"{'total':10s}" + "".join(f"{sum(table[(k, r)] for k in rank):20d}" for r in relations)
                  + f"{total:10d}\n")
        if args.pairs:
            out.write(f"\n# scan paths across gated subtrees: the {args.pairs} gate pairs with most buffers\n")
            for (launch, capture), count in pairs.most_common(args.pairs):
                out.write(f"{count:6d}  {launch} -> {capture}\n")
    print(open(args.out).read())
    if args.items:
        level = args.level or args.title or args.netlist
        crossing = table[("SI", "across gates")]
        text = (f"hold buffers {level}: {total}, of them {sum(table[('SI', r)] for r in relations)} on scan paths "
                f"({crossing} across gated subtrees), {sum(table[('D', r)] for r in relations)} into flops' D, "
                f"{sum(table[('SRAM', r)] for r in relations)} into SRAMs")
        if args.limit is None:
            line = f"NOTE {text}"
        else:
            line = f"{'PASS' if total <= args.limit else 'FAIL'} {text} (limit {args.limit})"
        with open(args.items, "a") as items:
            items.write(line + "\n")
        print(line)


if __name__ == "__main__":
    main()
