#!/usr/bin/env python3
import argparse
import re
import sys

FUNCTIONS = {
    "INV": ["A"],
    "BUF": ["A"],
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "AOI22": ["A1", "A2", "B1", "B2"],
    "OAI22": ["A1", "A2", "B1", "B2"],
    "XOR2": ["A", "B"],
}

# The kit's cells that stand in for spares when the netlist has none.
MASTERS = {
    "INV": "INVx1_ASAP7_75t_R",
    "BUF": "BUFx2_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R",
    "OAI22": "OAI22x1_ASAP7_75t_R",
    "XOR2": "XOR2x1_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}


def read_patch(path):
    patch = {"nets": [], "flops": [], "gates": [], "cuts": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "net":
                name, driver, pin = words[1:]
                patch["nets"].append((name, driver, pin))
            elif kind == "flop":
                pins = dict(word.split("=", 1) for word in words[2:])
                if set(pins) - {"CLOCK"} != {"D", "QN"}:
                    raise ValueError("a flop takes D and QN, and may name its CLOCK")
                pins.setdefault("CLOCK", "clk")
                patch["flops"].append((words[1], pins))
            elif kind in FUNCTIONS:
                pins = dict(word.split("=", 1) for word in words[2:])
                if set(pins) != set(FUNCTIONS[kind]) | {"Y"}:
                    raise ValueError("pins of %s are %s and Y" % (kind, " ".join(FUNCTIONS[kind])))
                patch["gates"].append((kind, words[1], pins))
            elif kind == "cut":
                cell, pin, net = words[1:]
                patch["cuts"].append((cell, pin, net))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            sys.exit("%s:%d: %s: %s" % (path, number, error, line.strip()))
    return patch


INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def register_name(instance):
    """The register that a flop instance holds: its name without the escape
    and the suffix that synthesis gives a flop's kind."""
    name = instance.strip().lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.order = []
        for match in INSTANCE.finditer(text):
            master = match.group(2)
            if master in KEYWORDS:
                continue
            name = match.group(3).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
            self.instances[name] = {"master": master, "pins": pins, "span": match.span(), "changed": False}
            self.order.append(name)
        self.registers = {}
        for name, instance in self.instances.items():
            if "QN" in instance["pins"] and "CLK" in instance["pins"]:
                self.registers[register_name(name)] = name
        self.added = []
        self.wires = []

    def find(self, reference):
        if reference in self.registers:
            return self.registers[reference]
        for name in (reference, "\\" + reference):
            if name in self.instances:
                return name
        sys.exit("no register or cell %s in the netlist" % reference)

    def pin_net(self, reference, pin):
        name = self.find(reference)
        net = self.instances[name]["pins"].get(pin, "")
        if not net:
            sys.exit("%s/%s is not connected" % (name, pin))
        return net

    def connect(self, name, pin, net):
        instance = self.instances[name]
        if pin not in instance["pins"]:
            sys.exit("%s has no pin %s" % (name, pin))
        instance["pins"][pin] = net
        instance["changed"] = True

    def add(self, master, name, pins):
        self.added.append((master, name, pins))

    def write(self):
        pieces = []
        position = 0
        for name in self.order:
            instance = self.instances[name]
            if not instance["changed"]:
                continue
            start, end = instance["span"]
            pieces.append(self.text[position:start])
            pieces.append(statement(instance["master"], name, instance["pins"]))
            position = end
        pieces.append(self.text[position:])
        text = "".join(pieces)
        declarations = "".join(" wire %s;\n" % wire for wire in self.wires)
        cells = "".join(statement(master, name, pins) for master, name, pins in self.added)
        first = INSTANCE.search(text)
        while first and first.group(2) in KEYWORDS:
            first = INSTANCE.search(text, first.end())
        text = text[:first.start()] + declarations + text[first.start():]
        end = text.rindex("endmodule")
        return text[:end] + cells + text[end:]


def statement(master, name, pins):
    spacer = " " if name.startswith("\\") else ""
    connections = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
    return " %s %s%s (%s);\n" % (master, name, spacer, connections)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-from", default="u_cpe.valid[20]",
                        help="register whose clock and scan enable the new clk flops take")
    parser.add_argument("--apb-clock-from", default="u_apb.read_status",
                        help="register whose clock and scan enable the new apb_clk flops take")
    parser.add_argument("--prefix", default="eco2_", help="prefix of the patch's new nets and cells")
    parser.add_argument("--report")
    parser.add_argument("--flops", help="list of the netlist's free spare flops, for the proof")
    args = parser.parse_args()

    patch = read_patch(args.patch)
    netlist = Netlist(open(args.netlist).read())

    # EXISTING NETS
    nets = {}
    for name, driver, pin in patch["nets"]:
        nets[name] = netlist.pin_net(driver, pin)

    def net_of(name):
        if name in nets:
            return nets[name]
        nets[name] = args.prefix + name
        netlist.wires.append(nets[name])
        return nets[name]

    # NEW REGISTERS
    sources = {"clk": args.clock_from, "apb_clk": args.apb_clock_from}
    lines = []
    for register, pins in patch["flops"]:
        if register in netlist.registers:
            sys.exit("register %s is already in the netlist" % register)
        if pins["CLOCK"] not in sources:
            sys.exit("no register to take the clock %s from" % pins["CLOCK"])
        clock = netlist.pin_net(sources[pins["CLOCK"]], "CLK")
        enable = netlist.pin_net(sources[pins["CLOCK"]], "SE")
        name = "\\" + register
        netlist.add(MASTERS["flop"], name, {"CLK": clock, "D": net_of(pins["D"]), "QN": net_of(pins["QN"]),
                                            "SE": enable, "SI": "1'b0"})
        lines.append("flop %s %s" % (register, MASTERS["flop"]))

    # GATES
    for function, label, pins in patch["gates"]:
        connections = {pin: net_of(pins[pin]) for pin in FUNCTIONS[function] + ["Y"]}
        netlist.add(MASTERS[function], args.prefix + label, connections)
        lines.append("gate %s %s %s" % (label, function, MASTERS[function]))

    # CUTS
    for cell, pin, net in patch["cuts"]:
        name = netlist.find(cell)
        netlist.connect(name, pin, "" if net == "-" else net_of(net))
        lines.append("cut %s/%s -> %s" % (name, pin, net))

    # Every patch net needs exactly one driver.
    drivers = {}
    for master, name, pins in netlist.added:
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers.setdefault(pins[pin], []).append(name)
    for name, net in nets.items():
        if net.startswith(args.prefix) and len(drivers.get(net, [])) != 1:
            sys.exit("patch net %s has %d drivers" % (name, len(drivers.get(net, []))))

    open(args.out, "w").write(netlist.write())

    # FREE SPARE FLOPS
    # A spare flop waits with its D on a tie cell.
    if args.flops:
        ties = set()
        for instance in netlist.instances.values():
            if instance["master"].startswith("TIE"):
                ties.update(instance["pins"].values())
        with open(args.flops, "w") as channel:
            for name, instance in netlist.instances.items():
                if "SI" in instance["pins"] and instance["pins"].get("D") in ties:
                    channel.write("free %s\n" % name)
    summary = "patched %s: %d flops, %d gates, %d cuts" % (args.netlist, len(patch["flops"]), len(patch["gates"]),
                                                        len(patch["cuts"]))
    print(summary)
    if args.report:
        open(args.report, "w").write(summary + "\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
