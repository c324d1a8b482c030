#!/usr/bin/env python3
import argparse
import re
import sys

# CELL CLASSES
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(S?DF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK", "rd_out", "rdata_out"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Escaped identifiers keep their backslash.
def tokenize(text):
    token = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return token.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, width)
        self.instances = []   # (cell, name, {pin: [bits, msb first]})
        self.assigns = []     # (target bit, source bit)


# One net expression as bit names, msb first
def parse_net(tokens, i):
    if tokens[i] == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            if tokens[i] == ",":
                i += 1
                continue
            part, i = parse_net(tokens, i)
            bits += part
        return bits, i + 1
    name = tokens[i]
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        index = tokens[i + 1]
        if tokens[i + 2] == "]":
            return [f"{name}[{index}]"], i + 3
        high, low = int(index), int(tokens[i + 3])
        step = -1 if high >= low else 1
        return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 5
    return [name], i


def parse(path):
    text = strip_comments(open(path).read())
    tokens = tokenize(text)
    modules = {}
    module = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            module = Module(tokens[i + 1])
            modules[module.name] = module
            while tokens[i] != ";":
                i += 1
            i += 1
        elif word == "endmodule":
            module = None
            i += 1
        elif word in ("input", "output", "inout"):
            i += 1
            width = 1
            if tokens[i] == "[":
                width = abs(int(tokens[i + 1]) - int(tokens[i + 3])) + 1
                i += 5
            while tokens[i] != ";":
                if tokens[i] != ",":
                    module.ports[tokens[i]] = (word, width)
                i += 1
            i += 1
        elif word in ("wire", "reg", "supply0", "supply1"):
            while tokens[i] != ";":
                i += 1
            i += 1
        elif word == "assign":
            target, i = parse_net(tokens, i + 1)
            source, i = parse_net(tokens, i + 1)
            for t, s in zip(target, source):
                module.assigns.append((t, s))
            i += 1
        elif module is not None:
            cell = word
            name = tokens[i + 1]
            i += 2
            if tokens[i] == "#":
                sys.exit(f"{path}: parameterized instance {name} is not expected in a netlist")
            i += 1
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ".":
                    pin = tokens[i + 1]
                    i += 3
                    if tokens[i] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], i = parse_net(tokens, i)
                    i += 1
                else:
                    i += 1
            module.instances.append((cell, name, pins))
            i += 2
        else:
            i += 1
    return modules


def expand_port(module, port):
    direction, width = module.ports[port]
    if width == 1:
        return [port]
    return [f"{port}[{b}]" for b in range(width - 1, -1, -1)]


# Each chain is followed from its scan_out back to a scan_in through buffers,
# inverters, scan flops (QN back to SI) and the chains of hardened blocks.
# Anything else on the way is an error.
def trace(module, blocks):
    drivers = {}
    scan_flops = set()
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
        if cell in blocks:
            block_module, _ = blocks[cell]
            for pin, bits in pins.items():
                if block_module.ports[pin][0] == "output":
                    for position, bit in enumerate(expand_port(block_module, pin)):
                        drivers[bits[position]] = (cell, name, pin, bit, pins)
            continue
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and bits:
                drivers[bits[0]] = (cell, name, pin, None, pins)
    for target, source in module.assigns:
        drivers[target] = ("assign", None, None, source, None)

    scan_in = expand_port(module, "scan_in")[::-1]
    scan_out = expand_port(module, "scan_out")[::-1]
    chains = []
    chained = set()
    for index, out_bit in enumerate(scan_out):
        net = out_bit
        flops = 0
        invert = 0
        path = []
        seen = set()
        start = None
        while True:
            if net in scan_in:
                start = scan_in.index(net)
                break
            if net in seen:
                return None, f"scan_out[{index}]: loop at net {net}"
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None, f"scan_out[{index}]: net {net} has no driver after {flops} flops"
            cell, name, pin, extra, pins = driver
            if cell == "assign":
                net = extra
            elif cell in blocks:
                _, block_chains = blocks[cell]
                position = int(re.match(r"scan_out\[(\d+)\]", extra).group(1))
                length, block_invert, _ = block_chains[position]
                flops += length
                invert ^= block_invert
                path.append(f"{name}:{position}")
                net = pins["scan_in"][::-1][position]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops += 1
                invert ^= 1
                chained.add(name)
                net = pins["SI"][0]
            elif BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                invert ^= 1
                net = pins["A"][0]
            else:
                return None, f"scan_out[{index}]: {cell} {name} (pin {pin}) is on the chain after {flops} flops"
        if start != index:
            return None, f"scan_out[{index}] starts at scan_in[{start}]"
        chains.append((flops, invert, path[::-1]))
    other_flops = [cell for cell, name, _ in module.instances
                   if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    unchained = sorted(scan_flops - chained)
    return (chains, unchained, other_flops), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=NETLIST of a hardened block instantiated in the level")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        cell, path = entry.split("=", 1)
        block_module = parse(path)[cell]
        result, error = trace(block_module, {})
        if error:
            sys.exit(f"{path}: {error}")
        blocks[cell] = (block_module, result[0])

    module = parse(args.netlist)[args.top]
    result, error = trace(module, blocks)
    if error:
        sys.exit(f"{args.netlist}: {error}")
    chains, unchained, other_flops = result

    lines = [f"netlist {args.netlist}"]
    for cell, (_, block_chains) in blocks.items():
        lengths = " ".join(str(length) for length, _, _ in block_chains)
        lines.append(f"block {cell} chain lengths {lengths}")
    lines.append("chain  length  polarity  through")
    for index, (length, invert, path) in enumerate(chains):
        lines.append(f"{index:5d}  {length:6d}  {'inverted' if invert else 'true':8s}  {' '.join(path) or '-'}")
    lines.append(f"scan flops of the level on no chain: {len(unchained)}")
    lines.extend(f"  {name}" for name in unchained[:20])
    lines.append(f"flops of the level without scan: {len(other_flops)}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    lengths = ", ".join(str(length) for length, _, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, invert, _ in chains)
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")

    if unchained or other_flops:
        sys.exit("every flop must be a scan flop on a chain")


if __name__ == "__main__":
    main()
