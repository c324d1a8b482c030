#!/usr/bin/env python3
import argparse
import json
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG")


def register_name(instance):
    return SUFFIX.sub("", instance.lstrip("\\"))


# NETLIST
# The synthesis writes one flat module: declarations, then one instance a
# statement with named pins, each bound to one bit.
def parse_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement.strip())
            names = [name.strip() for name in width.group(5).split(",")]
            for name in names:
                if width.group(2):
                    high, low = int(width.group(3)), int(width.group(4))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("wire", "module") or statement.lstrip().startswith("("):
            continue
        head = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            if "assign" in words:
                sys.exit(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
            continue
        cell, name, pin_text = head.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pin_text):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


# PIN DIRECTIONS
def parse_lef(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="new synthesis")
    parser.add_argument("--top", default="feq_top")
    parser.add_argument("--report", required=True, help="equivalence report of the released netlist against it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    ports, instances = parse_netlist(args.netlist, args.top)
    outputs = parse_lef(args.lef)
    report = json.load(open(args.report))
    diagnosis = report["diagnosis"]
    if report["verdict"] == "EQUIVALENT":
        sys.exit("the netlists are equivalent: nothing to change")
    if diagnosis.get("undecided") or diagnosis.get("open"):
        sys.exit("the equivalence run left points undecided; no cone list is written")
    if diagnosis["failing_found"] != len(diagnosis["failing"]):
        sys.exit(f"the report lists {len(diagnosis['failing'])} of {diagnosis['failing_found']} differing points")

    # DRIVERS
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"no LEF for {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                if net in driver:
                    sys.exit(f"net {net} has two drivers")
                driver[net] = (name, pin)

    registers = {register_name(name): name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    new_registers = sorted(entry["register"] for entry in diagnosis["unmatched"] if entry["design"] == "golden")
    for entry in diagnosis["unmatched"]:
        if entry["design"] != "golden":
            sys.exit(f"register {entry['register']} of the released netlist has no partner")
    for register in new_registers:
        if register not in registers:
            sys.exit(f"new register {register} is not a flop of the new synthesis")

    # COMPARE POINTS
    # A register's next state is its D pin; an output port is its net.
    roots = []
    for entry in diagnosis["failing"]:
        point = entry["golden"]
        if point.endswith(":data"):
            register = point[:-len(":data")]
            if register not in registers:
                sys.exit(f"compare point {point} is not a flop of the new synthesis")
            cell, pins = instances[registers[register]]
            roots.append(("register", register, pins["D"]))
        elif ports.get(point) == "output":
            roots.append(("port", point, point))
        else:
            sys.exit(f"compare point {point} is neither a register's data nor an output port")
    for register in new_registers:
        cell, pins = instances[registers[register]]
        roots.append(("register", register, pins["D"]))

    # CONES
    # Each cone runs back through combinational cells to flops, clock gates,
    # macros and input ports, which stay as they are in the database.
    cone = {}
    boundary = {}
    stack = [net for _, _, net in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net) == "input":
                boundary[net] = ("port", net, "")
                continue
            sys.exit(f"net {net} has no driver")
        name, pin = driver[net]
        cell, pins = instances[name]
        if FLOP.match(cell):
            register = register_name(name)
            kind = "new_register" if register in new_registers else "register"
            boundary[net] = (kind, register, pin)
        elif CLOCK_GATE.match(cell) or cell == "feq_part" or cell.startswith("fake"):
            boundary[net] = ("instance", name, pin)
        else:
            cone[name] = (cell, pins)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[cell] and input_net:
                    stack.append(input_net)

    # NEW FLOPS
    # Each takes the clock and scan enable of the flop of the same clock net
    # whose name shares the longest start with its own, and joins that flop's
    # chain just ahead of it.
    flops = []
    for register in new_registers:
        cell, pins = instances[registers[register]]
        size, vt = FLOP.match(cell).groups()
        siblings = [other for other, instance in registers.items()
                    if other not in new_registers and instances[instance][1]["CLK"] == pins["CLK"]]
        if not siblings:
            sys.exit(f"no flop of the released design shares the clock of {register}")

        def shared(other):
            length = 0
            for a, b in zip(register, other):
                if a != b:
                    break
                length += 1
            return (length, other)

        sibling = max(siblings, key=shared)
        flops.append((register, registers[register], f"SDFHx{size}_ASAP7_75t_{vt}", pins["QN"], sibling))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the new synthesis and the equivalence report.\n")
        out.write("set eco_roots " + tcl_list(roots) + "\n")
        out.write("set eco_flops " + tcl_list(flops) + "\n")
        out.write("set eco_boundary " + tcl_list([(net,) + value for net, value in sorted(boundary.items())]) + "\n")
        cells = []
        for name, (cell, pins) in sorted(cone.items()):
            cells.append((name, cell, [item for pair in sorted(pins.items()) for item in pair]))
        out.write("set eco_cells " + tcl_list(cells) + "\n")

    with open(args.summary, "w") as out:
        out.write(f"compare points that differ  {len(diagnosis['failing'])}\n")
        out.write(f"new registers               {len(new_registers)}\n")
        out.write(f"cone cells                  {len(cone)}\n")
        out.write(f"cone inputs                 {len(boundary)}\n")
        for kind, name, _ in roots:
            out.write(f"point {kind} {name}\n")
        for register, _, master, _, sibling in flops:
            out.write(f"flop {register} {master} beside {sibling}\n")
    print(open(args.summary).read().split("point")[0].rstrip())


if __name__ == "__main__":
    main()
