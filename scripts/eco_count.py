#!/usr/bin/env python3
"""Count the registers and gates that a functional change adds to a synthesized netlist."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "SO"}


def read_registers(path):
    names = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        names.add(line.split("\t")[0])
    return names


def read_cells(path, top):
    text = open(path).read()
    match = re.search(r"^module %s\b.*?;(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit("FAIL no module %s in %s" % (top, path))
    cells = []
    for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match.group(1), re.S | re.M):
        master, name, body = cell.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells.append((master, name.lstrip("\\").strip(), pins))
    return cells


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register list of the new synthesis")
    parser.add_argument("--base-registers", required=True, help="register list of the base synthesis")
    parser.add_argument("--top", default="feq_top")
    args = parser.parse_args()

    added = sorted(read_registers(args.registers) - read_registers(args.base_registers))
    removed = sorted(read_registers(args.base_registers) - read_registers(args.registers))
    cells = read_cells(args.netlist, args.top)

    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                loads[net].append(index)

    def sequential(index):
        master = cells[index][0]
        return "DFF" in master or master.startswith(("SDF", "fake", "feq_", "ICG", "DLL"))

    flops = []
    for index, (master, name, pins) in enumerate(cells):
        register = name.split("$")[0]
        if sequential(index) and register in added:
            flops.append(index)
    if len(flops) != len(added):
        found = {cells[index][1].split("$")[0] for index in flops}
        sys.exit("FAIL registers without a cell: %s" % " ".join(sorted(set(added) - found)))

    # Fan-in cones of the new registers, back to registers and ports
    cone = set()
    stack = [net for index in flops for pin, net in cells[index][2].items()
             if pin not in OUTPUT_PINS and pin != "CLK"]
    while stack:
        net = stack.pop()
        index = driver.get(net)
        if index is None or index in cone or sequential(index):
            continue
        cone.add(index)
        stack.extend(net for pin, net in cells[index][2].items() if pin not in OUTPUT_PINS)

    # Gates that serve only the new registers
    own = set(cone)
    changed = True
    while changed:
        changed = False
        for index in list(own):
            outputs = [net for pin, net in cells[index][2].items() if pin in OUTPUT_PINS]
            if any(load not in own and load not in flops for net in outputs for load in loads[net]):
                own.discard(index)
                changed = True

    # Cells outside those cones that the new registers feed
    fed = set()
    for index in flops:
        for pin, net in cells[index][2].items():
            if pin in OUTPUT_PINS:
                fed.update(load for load in loads[net] if load not in own and load not in flops)

    print("registers added %d: %s" % (len(added), " ".join(added)))
    print("registers removed %d%s" % (len(removed), (": " + " ".join(removed)) if removed else ""))
    print("flops by type: %s" % ", ".join("%s %d" % item for item in
                                          sorted(collections.Counter(kind(cells[i][0]) for i in flops).items())))
    print("gates serving only the new registers %d: %s" % (len(own), ", ".join(
        "%s %d" % item for item in sorted(collections.Counter(kind(cells[i][0]) for i in own).items()))))
    print("other cells fed by the new registers %d: %s" % (len(fed), ", ".join(
        "%s (%s)" % (cells[i][1], kind(cells[i][0])) for i in sorted(fed))))


if __name__ == "__main__":
    main()
