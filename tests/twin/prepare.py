#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

WIDEST = 256    # the benches' own limit


def design_files(design, source):
    files = []
    for path in json.load(open(design))["files"]:
        relative = re.sub(r"^.*?(?=rtl/)", "", path)
        files.append(os.path.join(source, relative))
    return files


def copy_patched(source, patch, folder):
    # Only the design's own folders are copied, and the patch must apply whole
    for part in ("rtl", "sim"):
        shutil.copytree(os.path.join(source, part), os.path.join(folder, part))
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply to {source}:\n{result.stderr}")


def read_netlist(top, files, models, folder):
    # Macros and cells stay boxes, so that only the design's own registers are listed
    netlist = os.path.join(folder, "registers.json")
    script = (f"read_verilog -sv -lib {' '.join(models)}; "
              f"read_slang --top {top} {' '.join(files)}; "
              f"hierarchy -top {top}; proc; flatten; memory_collect; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"reading the RTL failed:\n{result.stdout}{result.stderr}")
    return json.load(open(netlist))["modules"][top]


def registers(module):
    # Flop banks by the variable that they drive, arrays by word
    names = {}
    for name, cell in module["cells"].items():
        if "dff" in cell["type"]:
            if not name.startswith("$driver$"):
                sys.exit(f"flop {name} drives no named variable")
            variable = name[len("$driver$"):]
            names[variable] = names.get(variable, 0) + len(cell["connections"]["Q"])
    words = []
    for cell in module["cells"].values():
        if cell["type"] != "$mem_v2":
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        if memory.startswith("$"):
            continue    # constant tables
        offset = int(cell["parameters"]["OFFSET"], 2)
        size = int(cell["parameters"]["SIZE"], 2)
        width = int(cell["parameters"]["WIDTH"], 2)
        for index in range(offset, offset + size):
            words.append((f"{memory}[{index}]", width))
    return sorted(names.items()), words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="the power copy's design file")
    parser.add_argument("--source", required=True, help="the power copy's sources")
    parser.add_argument("--patch", help="applied to a copy of the power copy")
    parser.add_argument("--exclude", nargs="*", default=[], help="patterns of registers left out")
    parser.add_argument("--bench", nargs="+", required=True, help="release 1.3's copy, packages and bench, in order")
    parser.add_argument("--out", required=True, help="folder of the run")
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    source = args.source
    if args.patch:
        source = os.path.join(args.out, "power")
        copy_patched(args.source, args.patch, source)
    files = design_files(args.design, source)
    models = sorted(glob.glob(os.path.join(source, "sim", "*.sv")))
    with tempfile.TemporaryDirectory() as folder:
        module = read_netlist(args.top, files, models, folder)
    flops, words = registers(module)

    compared = []
    left_out = []
    for name, width in flops + words:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude):
            left_out.append(name)
        else:
            compared.append((name, width))
    for pattern in args.exclude:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in left_out):
            sys.exit(f"exclusion {pattern} matches no register")

    # Each partition is found by its own col_held
    partitions = sorted(name[:-len("u_inv.col_held")] for name in left_out if name.endswith("u_inv.col_held"))
    if not partitions:
        sys.exit("no u_inv.col_held among the registers left out")

    bits = sum(width for _, width in compared)
    widest = max(width for _, width in compared)
    if widest > WIDEST:
        sys.exit(f"a register of {widest} bits is wider than the bench compares ({WIDEST})")
    lines = []
    lines.append(f"// {len(compared)} registers and words ({bits} bits) of {args.top} from {source},")
    lines.append(f"// without {', '.join(left_out)}")
    lines.append(f"localparam int REGISTERS = {len(compared)};")
    lines.append(f"localparam int REGISTER_BITS = {bits};")
    lines.append(f"localparam int PARTITIONS = {len(partitions)};")
    lines.append("function automatic int compare_registers(output string name, output string release13_value,")
    lines.append("                                         output string power_value);")
    lines.append("  int count;")
    lines.append("  count = 0;")
    for name, _ in compared:
        lines.append(f"  if (differs(WIDEST'(dut.{name}), WIDEST'(release13.{name}))) begin")
        lines.append(f"    if (count == 0) begin")
        lines.append(f"      name = \"{name}\";")
        lines.append(f"      release13_value = $sformatf(\"%h\", release13.{name});")
        lines.append(f"      power_value = $sformatf(\"%h\", dut.{name});")
        lines.append(f"    end")
        lines.append(f"    count++;")
        lines.append(f"  end")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")

    # Column words at u_inv's inputs, and release 1.3's reads of each column memory
    lines.append("function automatic void column_state(input int partition, input int memory,")
    lines.append("                                     output logic [63:0] release13_word, output logic [63:0] power_word,")
    lines.append("                                     output logic release13_read);")
    lines.append("  case (2 * partition + memory)")
    for number, prefix in enumerate(partitions):
        for m, memory in enumerate(("x", "y")):
            ram = f"release13.{prefix}u_avg.u_col_{memory}"
            lines.append(f"    {2 * number + m}: begin")
            lines.append(f"      release13_word = release13.{prefix}u_inv.col_{memory}_rdata;")
            lines.append(f"      power_word = dut.{prefix}u_inv.col_{memory}_rdata;")
            lines.append(f"      release13_read = {ram}.ce & ~{ram}.we;")
            lines.append("    end")
    lines.append("    default: begin")
    lines.append("      release13_word = 'x;")
    lines.append("      power_word = 'x;")
    lines.append("      release13_read = 1'b0;")
    lines.append("    end")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    names = ", ".join(f'"{prefix}u_inv"' for prefix in partitions)
    lines.append(f"localparam string COLUMN_UNITS [{len(partitions)}] = '{{{names}}};")

    open(os.path.join(args.out, "registers.svh"), "w").write("\n".join(lines) + "\n")
    # files.f compares the registers too, ports.f is the bench as sign-off builds it,
    # and design.f holds the power copy alone for other benches
    open(os.path.join(args.out, "design.f"), "w").write("\n".join(models + files) + "\n")
    open(os.path.join(args.out, "ports.f"), "w").write("\n".join(models + files + args.bench) + "\n")
    arguments = ["+define+TWIN_REGISTERS", f"+incdir+{args.out}"] + models + files + args.bench
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(arguments) + "\n")
    print(f"{len(compared)} registers and words ({bits} bits) compared, {len(left_out)} left out, "
          f"column words of {len(partitions)} partitions, in {args.out}")


if __name__ == "__main__":
    main()
