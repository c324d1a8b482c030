#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ICG = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# The kit's clock gate is described in its Liberty as a clock-gating cell,
# which the Liberty reader leaves out, so it is written here. The enable is
# held in a latch that is open while the clock is low.
ICG_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def cells_of(path):
    cells = set()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[],
                        help="cells that have a model of their own (macros, hardened blocks)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        used |= cells_of(path)
    used -= set(args.skip)

    # LIBERTY OF THE THRESHOLDS IN USE
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    suffixes = {cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell}
    libraries = []
    for suffix in sorted(suffixes):
        for group in GROUPS:
            found = sorted(glob.glob(f"{library_dir}/asap7sc7p5t_{group}_{VT_OF_SUFFIX[suffix]}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"no {group} Liberty for threshold {suffix} in {library_dir}")
            libraries.append(found[0])

    # FUNCTIONAL MODELS
    generated = args.out + ".liberty.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {generated}"], check=True)

    text = open(generated).read()
    modules = {}
    for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)

    missing = []
    with open(args.out, "w") as out:
        for cell in sorted(used):
            if ICG.match(cell):
                out.write(ICG_MODEL.format(name=cell) + "\n")
            elif cell in modules:
                out.write(modules[cell] + "\n")
            else:
                missing.append(cell)
    os.remove(generated)
    if missing:
        sys.exit("no model for " + " ".join(missing))
    print(f"{len(used)} cell models from {len(libraries)} Liberty files in {args.out}")


if __name__ == "__main__":
    main()
