import argparse
import fnmatch
import re
import sys
import textwrap
import tomllib
from datetime import date
from pathlib import Path

from checkout import describe_checkout

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="the hand-off folder")
parser.add_argument("--part-final", required=True, help="the partition's final database, without suffix")
parser.add_argument("--top-final", required=True, help="the top's final database, without suffix")
parser.add_argument("--power", nargs=2, required=True, metavar=("PARTITION", "TOP"), help="sign-off's power tables")
parser.add_argument("--power-config", required=True, help="the sign-off configuration whose [power] names the workload")
parser.add_argument("--eco2", action="store_true", help="describe the reports of release 1.3's metal-only ECO")
parser.add_argument("--lp", action="store_true", help="describe the reports of release 1.4's power recovery")
parser.add_argument("--eco3", action="store_true", help="describe the reports of release 1.6's metal-only ECO")
parser.add_argument("--rf", action="store_true",
                    help="describe the reports of release 1.7's register-file levels (with --compact)")
parser.add_argument("--compact", action="store_true",
                    help="describe the reports of release 1.5's compact levels (recovery in the partition alone)")
parser.add_argument("--scan-en", choices=("held", "timed"), default="held",
                    help="how the shift constraints treat scan_en")
parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL_MODE=FILE",
                    help="the constraints that each hand-off SDC was written from")
arguments = parser.parse_args()
root = Path(arguments.root)
sources = dict(pair.split("=", 1) for pair in arguments.sdc)

LEVELS = {"feq_part": "partition", "feq_top": "top"}
VIEW_TARGETS = {"feq_part": "make views-part", "feq_top": "make views-top"}
CORNERS = {"ss": "SS, 0.63 V, 100 C", "tt": "TT", "ff": "FF"}
SHIFT_SCAN_EN = {
    "held": "scan_en is held at 1, so it has no arc",
    "timed": "scan_en is timed as an input, so it has setup and hold arcs",
}

# FILES
# Each row: pattern under the hand-off folder, content, corner, what made it.
# {level} stands for feq_part and feq_top, {corner} for ss, tt and ff, {mode}
# for func and shift.
ROWS = [
    ("{level}/{level}.odb", "routed and filled database of the {what} (the top holds the four partitions as "
     "instances)", "all", "layout flow, last stage ({final})"),
    ("{level}/{level}.def", "the same layout as DEF", "all", "layout flow, last stage ({final})"),
    ("{level}/feq_part.gds", "layout of the partition; the SRAM cells are empty (no layout in the kit)", "all",
     "GDS stream of the DEF (``make gds-part``)"),
    ("{level}/feq_top.gds", "layout of the top with the partition's GDS merged in; the SRAM cells are empty", "all",
     "GDS merge (``make gds-top``)"),
    ("{level}/{level}.lef", "abstract of the {what}: outline, pins, and obstructions on every layer it uses, "
     "every shape clipped to the outline (SIZE)", "all", "layout tool's abstract writer (``{views_target}``), "
     "clipped by scripts/clip_lef.py (``make handoff``)"),
    ("{level}/{level}.v", "gate netlist of the routed {what}, scan chains, tree and hold buffers included", "all",
     "layout flow, last stage ({final})"),
    ("{level}/{level}_{corner}.spef", "parasitics of every signal net, extracted from the routed layout", "{corner}",
     "scripts/corner_spef.tcl (``make handoff``); the kit has one set of extraction rules, so the three corners "
     "carry the same values"),
    ("{level}/{level}_{corner}.lib", "timing view, written from the functional constraints without the input "
     "driver; SRAM arcs rest on their typical-only views (estimate)", "{corner}",
     "flow/{level}/views.tcl (``{views_target}``), one session a corner"),
    ("{level}/{level}_shift_{corner}.lib", "timing view of scan shift, written from the shift constraints without "
     "the input driver; " + SHIFT_SCAN_EN[arguments.scan_en], "{corner}",
     "flow/{level}/views.tcl (``{views_target}``), one session a corner"),
    ("{level}/{level}_{mode}.sdc", "constraints of the {mode} mode with propagated clocks; every port delay counts "
     "from the clock pin of the register nearest the mean clock arrival of the routed layout, named in the file, "
     "so it reads without any other file", "all",
     "scripts/handoff_sdc.tcl from {sdc} (``make handoff``)"),
    ("reports/timing/{level}_{mode}_summary.rpt", "setup and hold WNS and TNS of the {what}, {mode} mode", "ss, ff",
     "layout flow's final report ({final})"),
    ("reports/timing/{level}_{mode}_setup_ss_paths.rpt", "worst setup paths of each path group, {mode} mode",
     "ss", "layout flow's final report ({final})"),
    ("reports/timing/{level}_{mode}_hold_ff_paths.rpt", "worst hold paths of each path group, {mode} mode",
     "ff", "layout flow's final report ({final})"),
    ("reports/timing/flat_summary.rpt", "flat timing over both levels, both modes: WNS and TNS against each "
     "level's own", "ss, ff", "scripts/check_flat_timing.tcl (``make check-flat-timing``)"),
    ("reports/timing/flat_{mode}_setup_ss_paths.rpt", "worst setup paths over both levels, flat, {mode} mode",
     "ss", "scripts/check_flat_timing.tcl (``make check-flat-timing``)"),
    ("reports/timing/flat_{mode}_hold_ff_paths.rpt", "worst hold paths over both levels, flat, {mode} mode",
     "ff", "scripts/check_flat_timing.tcl (``make check-flat-timing``)"),
    ("reports/clock.rpt", "insertion delay from the clk pin, skew and clock-pin slew over every register and SRAM "
     "of both levels", "ss, tt, ff", "scripts/check_clock.tcl (``make check-clock``)"),
    ("reports/views/views.rpt", "each timing view against the routed database in its mode and at its corner: "
     "setup and hold at inputs, clock to output", "ss, tt, ff", "scripts/view_timing.tcl and scripts/check_views.py (``make handoff``)"),
    ("reports/views/{level}_{corner}.tsv", "the view check of the {what} at this corner, port by port", "{corner}",
     "scripts/check_views.py (``make handoff``)"),
    ("reports/views/{level}_shift_{corner}.tsv", "the check of the {what}'s shift view at this corner, port by port",
     "{corner}", "scripts/check_views.py (``make handoff``)"),
    ("reports/lef.rpt", "check that every shape of both LEF abstracts lies inside its SIZE", "all",
     "scripts/check_lef.py (``make handoff``)"),
    ("reports/sdc/sdc.rpt", "slack from the hand-off files alone (netlist, SPEF, constraints, the partition's view) "
     "against the flow's: worst setup at SS, worst hold at FF and every port's, both modes", "ss, ff",
     "scripts/handoff_timing.tcl and scripts/check_handoff_sdc.py (``make handoff``)"),
    ("reports/sdc/{level}_{mode}.tsv", "worst setup and hold slack of every port of the {what}, {mode} mode, in the "
     "flow's routed session and from the hand-off files", "ss, ff",
     "scripts/handoff_timing.tcl and scripts/check_handoff_sdc.py (``make handoff``)"),
    ("reports/scan/{level}_chains.rpt", "scan chains of the {what}: clock, length and every flip-flop in order "
     "from scan_in to scan_out", "all", "layout flow's scan stitching (flow/{level}/scan_stitch.tcl)"),
    ("reports/ir/ir.rpt", "static IR drop of each level and of both together, at peak and 1.25 x peak, with the "
     "power that each run drew", "tt", "scripts/ir_table.tcl and scripts/check_ir.py (``make check-ir``)"),
    ("reports/ir/maps/{level}_{rail}_{load}.png", "{rail} drop map of the {what} alone at {load_text}", "tt",
     "scripts/check_ir.py (``make check-ir``)"),
    ("reports/ir/maps/both_{rail}_{load}.png", "{rail} drop map of both levels together at {load_text}: each "
     "partition copy's own drop plus the top's drop at its pins", "tt", "scripts/check_ir.py (``make check-ir``)"),
    ("reports/ir/voltage/{level}_{rail}_{load}.csv", "{rail} voltage at every instance pin of the {what} at "
     "{load_text} (instance, terminal, layer, x and y in um, volts)", "tt", "scripts/ir_table.tcl (``make check-ir``)"),
]

LOADS = {"x1.00": "peak", "x1.25": "1.25 x peak"}

# Release 1.3: the metal-only ECO on the spares base
ECO2_ROWS = [
    ("reports/eco2/layers.rpt", "GDS layers that ECO 2 changed, layer by layer against the spares base: polygons, "
     "area and the area of their XOR", "all", "scripts/gds_layers.py (``make eco2-layers``)"),
    ("reports/eco2/spares_used.rpt", "spare cells that ECO 2 uses, by instance, master, function and patch cell, "
     "with their places", "all", "flow/feq_top/eco2_spares.tcl (``make eco2``)"),
    ("reports/eco2/changes.rpt", "ECO 2's change list: the pins that it cuts and every net that it routes again",
     "all", "flow/feq_top/eco2_spares.tcl (``make eco2``)"),
    ("reports/eco2/route_checks.rpt", "wiring and router rule check of the ECO's routed database", "all",
     "flow/feq_top/eco2_finish.tcl (``make eco2``)"),
    ("reports/spares/inventory.rpt", "spare inventory of both levels after ECO 2: count, mix, reach from every site, "
     "area, utilization with and without spares, used and free spares", "all",
     "scripts/spare_inventory.tcl (``make check-inventory-eco2``)"),
]

# Release 1.4: power recovery
LP_ROWS = [
    ("reports/power/recover_{level}.rpt", "power recovery after routing: targets, timing before and after, threshold "
     "voltage swaps by kind, resized cells and closure rounds", "ss, ff", "flow/common/recover.tcl (``make lp``)"),
    ("reports/power/gating_{level}.rpt", "flops behind a clock gate in each unit and each gate's fanout, from "
     "synthesis", "all",
     "scripts/gating_report.py (``make gating-report-lp``)"),
    ("reports/spares/inventory.rpt", "spare inventory of both levels: count, mix, reach from every site, area and "
     "utilization with and without spares", "all", "scripts/spare_inventory.tcl (``make check-inventory-lp``)"),
]

# Release 1.5: the compact outline, whose top recovers no power
COMPACT_ROWS = [
    ("reports/power/recover_feq_part.rpt", "the partition's power recovery after routing: targets, timing before and "
     "after, threshold voltage swaps by kind, resized cells and closure rounds", "ss, ff",
     "flow/common/recover.tcl (``make compact``)"),
    ("reports/power/gating_{level}.rpt", "flops behind a clock gate in each unit and each gate's fanout, from the "
     "routed netlist", "all", "scripts/gating_report.py (``make check-gating-compact``)"),
    ("reports/spares/inventory.rpt", "spare inventory of both levels: count, mix, reach from every site, area and "
     "utilization with and without spares", "all", "scripts/spare_inventory.tcl (``make check-inventory-compact``)"),
    ("reports/timing/hold_buffers_{level}.rpt", "hold buffers by the pin that they pad and by how the clocks of "
     "their two ends relate", "ff", "scripts/hold_split.py (``make check-hold-buffers-compact``)"),
    ("reports/timing/feq_part_layout_context.sdc", "the worst arrival and slew that the first compact top gave each "
     "partition pin group, which the partition's layout read over its constraints", "ss",
     "scripts/part_context.py (``make compact``)"),
    ("reports/timing/feq_part_layout_margins.sdc", "setup margins of the endpoints whose flat slack spread over the "
     "four instances, which the partition's layout read as well", "ss", "scripts/part_context.py (``make compact``)"),
]


# Release 1.6: the metal-only ECO on the compact top
ECO3_ROWS = [
    ("reports/eco3/layers.rpt", "GDS layers that ECO 3 changed, layer by layer against the compact top: polygons, "
     "area and the area of their XOR", "all", "scripts/gds_layers.py (``make eco3-layers``)"),
    ("reports/eco3/spares_used.rpt", "spare cells that ECO 3 uses, by instance, master, function and patch cell, "
     "with their places", "all", "flow/feq_top/eco_spares.tcl (``make eco3``)"),
    ("reports/eco3/changes.rpt", "ECO 3's change list: the pins that it cuts and every net that it routes again",
     "all", "flow/feq_top/eco_spares.tcl (``make eco3``)"),
    ("reports/eco3/route_checks.rpt", "wiring and router rule check of the ECO's routed database", "all",
     "flow/feq_top/eco_finish.tcl (``make eco3``)"),
    ("reports/eco3/patch_timing.rpt", "worst setup and hold slack through each cell of the patch at global route, "
     "before the change was routed", "ss, ff", "flow/feq_top/eco_patch_timing.tcl (``make eco3``)"),
    ("reports/eco3/status_word.rpt", "each of the status word's 21 bits from its hold register to its value "
     "register: sources, loads and the crossing's bound", "ss",
     "scripts/check_status_word.tcl (``make check-status-word-eco3``)"),
]


# Release 1.7: the register-file levels
RF_ROWS = [
    ("reports/register_files/derate.rpt", "the 10% derate on every register file's arcs, late and early, in both "
     "modes: the 40 of the flat session and the 8 of each level under its own constraints", "ss",
     "scripts/check_macro_derate.tcl (``make check-macro-derate``)"),
    ("reports/register_files/floorplan.rpt", "each register file's kind, orientation and pin edge, its halo and pin "
     "keep-out, its mask ties and the straps of both nets over its supply bars, at both levels", "all",
     "scripts/check_rf_floorplan.tcl (``make check-rf-floorplan``)"),
    ("reports/register_files/free_rows.rpt", "the partition's free rows on its first floorplan and the density of "
     "its routed cells over them, with utilization, with and without spares", "all",
     "scripts/free_rows.tcl, scripts/check_free_rows.tcl (``make check-free-rows``)"),
    ("reports/register_files/rtl_diff.rpt", "file comparison of the derivative's RTL against release 1.6's, "
     "with the wrapper's change", "all", "scripts/rtl_diff.py (``make rf-rtl-diff``)"),
]


def expand():
    """Every file that the rows name, with its row filled in."""
    expected = {}
    for pattern, content, corner, maker in ROWS:
        for level, what in LEVELS.items():
            final = arguments.part_final if level == "feq_part" else arguments.top_final
            for corner_name in CORNERS:
                for mode in ("func", "shift"):
                    for rail in ("VDD", "VSS"):
                        for load, load_text in LOADS.items():
                            values = dict(level=level, what=what, corner=corner_name, mode=mode, rail=rail,
                                          load=load, load_text=load_text, final=final,
                                          views_target=VIEW_TARGETS[level], sdc=sources[f"{level}_{mode}"])
                            name = pattern.format(**values)
                            if name.endswith(".gds") and Path(name).stem != level:
                                continue
                            expected[name] = (content.format(**values), corner.format(**values),
                                              maker.format(**values))
    return expected


expected = expand()
if arguments.eco2:
    for pattern, content, corner, maker in ECO2_ROWS:
        expected[pattern] = (content, corner, maker)
if arguments.compact:
    for pattern, content, corner, maker in COMPACT_ROWS:
        for level in LEVELS:
            expected[pattern.format(level=level)] = (content, corner, maker)
if arguments.eco3:
    for pattern, content, corner, maker in ECO3_ROWS:
        expected[pattern] = (content, corner, maker)
    expected["reports/spares/inventory.rpt"] = (
        "spare inventory of both levels after ECO 3: count, mix, reach from every site, area, utilization with and "
        "without spares, used and free spares", "all", "scripts/spare_inventory.tcl (``make check-inventory-eco3``)")
    for level in LEVELS:
        expected[f"reports/power/gating_{level}.rpt"] = (
            "flops behind a clock gate in each unit and each gate's fanout, from the routed netlist", "all",
            "scripts/gating_report.py (``make check-gating-eco3``)")
        expected[f"reports/timing/hold_buffers_{level}.rpt"] = (
            "hold buffers by the pin that they pad and by how the clocks of their two ends relate", "ff",
            "scripts/hold_split.py (``make check-hold-buffers-eco3``)")
if arguments.rf:
    for pattern, content, corner, maker in RF_ROWS:
        expected[pattern] = (content, corner, maker)
    for name, (content, corner, maker) in list(expected.items()):
        expected[name] = (content.replace("first compact top", "first register-file top"), corner,
                          maker.replace("-compact``", "-rf``").replace("``make compact``", "``make rf``"))
if arguments.lp:
    for pattern, content, corner, maker in LP_ROWS:
        for level in LEVELS:
            expected[pattern.format(level=level)] = (content, corner, maker)
found = sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path.name != "README.rst")
unknown = [name for name in found if name not in expected]
missing = [name for name in expected if name not in found]
if unknown or missing:
    for name in unknown:
        print(f"handoff: {name} is not described", file=sys.stderr)
    for name in missing:
        print(f"handoff: {name} is missing", file=sys.stderr)
    sys.exit(1)


# FIGURES FOR THE NOTES
def first_match(path, pattern, default="not found"):
    text = Path(path).read_text() if Path(path).exists() else ""
    match = re.search(pattern, text, re.MULTILINE)
    return match.group(1) if match else default


def activity_window(table):
    log = Path(table).parent.parent / "activity" / "run.log"
    start = first_match(log, r"^FIGURE peak_start_ns (\d+)")
    end = first_match(log, r"^FIGURE peak_end_ns (\d+)")
    return f"{start} to {end} ns ({log})"


# The [power] table may stand in an included file, named directly or through
# an entry of [vars] ("$power_window").
config = tomllib.loads(Path(arguments.power_config).read_text())
power = config.get("power", {})
includes = config.get("include", [])
for include in [includes] if isinstance(includes, str) else includes:
    if "workload" in power:
        break
    if include.startswith("$"):
        include = config.get("vars", {}).get(include[1:], "")
    if include and Path(include).exists():
        power = tomllib.loads(Path(include).read_text()).get("power", {})
if "workload" not in power:
    sys.exit(f"{arguments.power_config} names no workload under [power]")
checkout = describe_checkout()
def verdict(name):
    """The closing count of a check's report, such as '8 passed, 0 failed'."""
    return (root / name).read_text().splitlines()[-1].split(": ", 1)[-1]


views = verdict("reports/views/views.rpt")
lef = verdict("reports/lef.rpt")
constraints = verdict("reports/sdc/sdc.rpt")
flat = verdict("reports/timing/flat_summary.rpt")
ir_lines = Path(root / "reports/ir/ir.rpt").read_text().splitlines()
loads = [line[len("NOTE load "):] for line in ir_lines if line.startswith("NOTE load ")]
ir_verdict = verdict("reports/ir/ir.rpt")

lines = [
    "Westbury-FEQ hand-off",
    "=====================",
    "",
    f"Generated by ``make handoff`` (scripts/handoff_readme.py) on {date.today().isoformat()}, from the checkout at "
    f"{checkout}. Every file below was copied or written by that target; the table names what "
    "made each one. The partition's final database is "
    f"``{arguments.part_final}`` and the top's ``{arguments.top_final}``.",
    "",
    "Figures that rest on the SRAMs' typical-only views are estimates: every SRAM arc at SS and FF, and every "
    "power and IR figure. The constraints derate the SRAMs by 10% instead of 5% for that reason.",
    "",
    "Checks run on these files:",
    "",
    f"* Timing views of both modes against the routed databases: {views}.",
    f"* Hand-off constraints, slack from the hand-off files against the flow's: {constraints}.",
    f"* LEF shapes inside the outline: {lef}.",
    f"* Flat timing over both levels: {flat}.",
    f"* Static IR: {ir_verdict}.",
    "",
    "The IR runs draw sign-off's power of the bench run ``" + power["workload"] + "`` in its peak window, "
    f"{activity_window(arguments.power[0])} for the partition and {activity_window(arguments.power[1])} for the top. "
    f"Tables: ``{arguments.power[0]}`` and ``{arguments.power[1]}``. The top's load is the die's, with each "
    "partition copy drawing the partition's table. Loads:",
    "",
]
lines += [f"* {load}" for load in loads]
if arguments.eco3:
    lines += [
        "",
        "Integration notes for release 1.6. The top accepts at most 128 beats a symbol: once 128 beats of a symbol "
        "are accepted, every further beat without ``in_sym`` is dropped at the column stage up to the next "
        "``in_sym``, and the partitions see an idle cycle in its place. STATUS bit 4 (LONG) is set by the first "
        "dropped beat of a long symbol, cleared by ``rst_n`` and kept through ``apb_rst_n``; it is read with the rest "
        "of the status word. ID reads 0x46455103. Ports, pins, outline, clocks, port budgets and every other "
        "register field are release 1.5's; the interface specification (Long symbols, release 1.6) gives the rule.",
    ]
if arguments.rf:
    lines += [
        "",
        "Integration notes for release 1.7. Function, ports, registers, clocks, port budgets and the ID (0x46455103) "
        "are release 1.6's. Every one of the 40 macros is the kit's two-port register file fakeregfile_128x64 in "
        "place of the single-port SRAM, and the outline, pins, grid and layout are the derivative's own. A read on "
        "the edge after a write to the same address rests on the macro's simulation model, since the kit's views "
        "have no arc from the write clock to the read clock. The partition's constraints here are its layout "
        "constraints, which give the register files' write clocks 5 ps of hold uncertainty in place of 10 ps for "
        "the repairs (constraints/feq_part_rf_layout.sdc); sign-off times those checks with the full 10 ps.",
    ]
lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - file", "     - content", "     - corner",
          "     - made by"]
for name in found:
    content, corner, maker = expected[name]
    lines += [f"   * - ``{name}``", f"     - {content}", f"     - {corner}", f"     - {maker}"]
if arguments.rf:
    lines = [line.replace("the SRAMs' typical-only views", "the register files' typical-only views")
             .replace("every SRAM arc", "every register file arc").replace("derate the SRAMs", "derate the register files")
             for line in lines]
wrapped = []
for line in lines:
    if line.startswith(("* ", "   ")) or len(line) <= 100:
        wrapped.append(line)
    else:
        wrapped += textwrap.wrap(line, 100, break_on_hyphens=False)
(root / "README.rst").write_text("\n".join(wrapped) + "\n")
print(f"handoff: {len(found)} files described in {root / 'README.rst'}")
