import argparse
import sys
from pathlib import Path

# MUTANTS
# Each entry is one survivor of the register-file top's mutant draw, made in
# a copy of the RTL by replacing text that must occur exactly once. Where the
# draw changed one signal's logic alone, the text adds that signal's own
# mutated assignment and leaves the shared expression as it was.
MUTANTS = {
    32: [
        # bit 30 of pin B of 'x & y' in the level3 compressor that takes the
        # bias row, in lane 1 only
        ("rtl/feq_inv_mult.sv",
         "module feq_inv_mult (",
         "module feq_inv_mult #(\n  parameter bit MUTANT = 1'b0\n) ("),
        ("rtl/feq_inv_mult.sv",
         "    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);\n",
         "    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);\n"
         "    if (MUTANT) begin\n"
         "      level3[3] = {(level2[3][32:0] & (level2[4][32:0] & ~(33'd1 << 30)))"
         " | (level2[3][32:0] & level2[5][32:0]) | (level2[4][32:0] & level2[5][32:0]), 1'b0};\n"
         "    end\n"),
        ("rtl/feq_inv.sv",
         "    feq_inv_mult u_mult (",
         "    feq_inv_mult #(.MUTANT(l == 1)) u_mult ("),
    ],
    90: [
        ("rtl/feq_reorder.sv",
         "assign next_write_enable = in_valid & (in_sym | (write_enable & ~(&write_index)));",
         "assign next_write_enable = in_valid & (in_sym | (write_enable & ~(1'b0)));"),
    ],
    91: [
        # rst_n stuck at 0 for col_held alone, which then takes its reset value
        ("rtl/feq_inv.sv",
         "      col_held <= col_held_now;\n",
         "      col_held <= 1'b0;\n"),
    ],
    92: [
        # the bin compare taken as true for bin 7's bin_im alone; a later
        # assignment in the same process wins, so this loop repeats the
        # original one for bin_im with the weaker condition
        ("rtl/feq_inv.sv",
         "                bin_re <= wb_sum[l][31:16];\n"
         "              end\n"
         "            end\n"
         "            default: begin\n"
         "            end\n"
         "          endcase\n"
         "        end\n"
         "      end\n",
         "                bin_re <= wb_sum[l][31:16];\n"
         "              end\n"
         "            end\n"
         "            default: begin\n"
         "            end\n"
         "          endcase\n"
         "        end\n"
         "      end\n"
         "      for (int l = 0; l < LANES; l++) begin\n"
         "        if ((b == 7) && wb_valid[l] && (wb_phase == PHASE_INVERSE) && wb_index[l][0]) begin\n"
         "          bin_im <= wb_sum[l][31:16];\n"
         "        end\n"
         "      end\n"),
    ],
    94: [
        # the upper step bound of lower_load stuck at 1, here in all four
        # quarters where the draw changed u_part0 alone
        ("rtl/feq_avg.sv",
         "assign lower_load = (edge_step >= 4'd7) & (edge_step <= 4'd10);",
         "assign lower_load = (edge_step >= 4'd7) & 1'b1;"),
    ],
    100: [
        ("rtl/feq_avg.sv",
         "    if (!rst_n) begin\n      edge_step <= '0;\n",
         "    if (!rst_n) begin\n      edge_step <= 4'd1;\n"),
    ],
    104: [
        # the bin compare taken as true for bin 6's bin_singular alone
        ("rtl/feq_inv.sv",
         "        bin_singular <= norm_singular;\n      end\n",
         "        bin_singular <= norm_singular;\n      end\n"
         "      if ((b == 6) && norm_valid) begin\n"
         "        bin_singular <= norm_singular;\n"
         "      end\n"),
    ],
}


def mutate(number, folder):
    for name, old, new in MUTANTS[number]:
        path = folder / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant {number}: {count} matches in {path} of {old.splitlines()[0].strip()!r}")
        path.write_text(text.replace(old, new))
        print(f"mutant {number}: changed {path}")


parser = argparse.ArgumentParser()
parser.add_argument("number", type=int, choices=sorted(MUTANTS))
parser.add_argument("folder", type=Path, help="source folder whose rtl/ is changed in place")
arguments = parser.parse_args()
mutate(arguments.number, arguments.folder)
