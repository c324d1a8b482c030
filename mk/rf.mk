# REGISTER FILES (RELEASE 1.7)
# Release 1.6's function in RTL: the power copy with the ECO 3 patches, then
# the derivative's own patches of rf/, which change only the single-port
# wrapper, applied to a copy. Both levels are synthesized and laid out from
# it, with the settings and stage scripts of flow/rf/.
RF_SOURCES := build/rf/src
RF_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard rf/*.patch))
RF_RTL = $(addprefix $(RF_SOURCES)/,$(RTL))

$(RF_SOURCES)/inputs.hash: FORCE $(RF_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(RF_SOURCES)/applied: $(RF_SOURCES)/inputs.hash
	$(call apply_patches,$(RF_SOURCES),$(RF_PATCHES))

$(RF_RTL): $(RF_SOURCES)/applied ;

rf-sources: $(RF_SOURCES)/applied

# The partition's configuration runs release 1.3's partition beside it.
rf-sources rf: twin-sources

.PHONY: rf-sources

# RTL AGAINST RELEASE 1.6
# A comparison of every RTL file of the derivative against the ECO 3 copy;
# it fails when a file other than the wrapper differs.
RF_RTL_DIFF := rf/rtl_diff.rpt

$(RF_RTL_DIFF): $(RF_SOURCES)/applied $(ECO3_SOURCES)/applied scripts/rtl_diff.py
	python3 scripts/rtl_diff.py --base $(ECO3_SOURCES)/rtl --derivative $(RF_SOURCES)/rtl --allow feq_sram_sp.sv \
	  --out $@.tmp
	mv $@.tmp $@

rf-rtl-diff: $(RF_RTL_DIFF)

.PHONY: rf-rtl-diff

# LEVELS
# The build follows release 1.5's order: a first partition without recovery
# and its views, a first top on it, the partition's context from that top,
# a probe partition recovered under it and timed flat under the first top,
# margins where an endpoint spreads over the four instances, the partition
# built again with context and margins and recovered, and the top again on
# it without recovery.
RF_PART_FIRST := build/feq_part_rf_first
RF_TOP_FIRST := build/feq_top_rf_first
RF_PART_PROBE := build/feq_part_rf_probe
RF_PART := build/feq_part_rf
RF_TOP := build/feq_top_rf
RF_CHECKS := build/checks_rf
RF := build/rf
RF_CONTEXT := $(RF)/feq_part_context.sdc
RF_SHIFT_CONTEXT := $(RF)/feq_part_context_shift.sdc
RF_PROBE_SDC := $(RF)/feq_part_probe_func.sdc
RF_MARGINS := $(RF)/feq_part_margins.sdc
RF_PART_SDC := $(RF)/feq_part_rf_func.sdc
RF_PART_SHIFT_SDC := $(RF)/feq_part_rf_shift.sdc
RF_REPORT_SDC := $(RF)/feq_part_rf_handoff_func.sdc
RF_REPORT_SHIFT_SDC := $(RF)/feq_part_rf_handoff_shift.sdc
RF_BASE_SDC := constraints/feq_part_rf_func.sdc
RF_BASE_SHIFT_SDC := constraints/feq_part_rf_shift.sdc
RF_TOP_SDC := constraints/feq_top_rf_func.sdc
RF_TOP_SHIFT_SDC := constraints/feq_top_rf_shift.sdc
RF_PART_POWER ?= build/signoff/feq_part_rf/power/instances.tsv
RF_TOP_POWER ?= build/signoff/feq_top_rf/power/instances.tsv

RF_COMMON_VARS = SPARES=groups SCAN_EN_SHIFT=timed SYNTH=build/synth_rf PART_SYNTH_SDC=$(RF_BASE_SDC) \
  TOP_SDC=$(RF_TOP_SDC) TOP_SHIFT_SDC=$(RF_TOP_SHIFT_SDC) PART_RTL="$(RF_RTL)" TOP_RTL="$(RF_RTL)" \
  PART_SETTINGS=flow/rf/feq_part.tcl TOP_SETTINGS=flow/rf/feq_top.tcl \
  PART_SCRIPT_macros=flow/rf/part_macros.tcl TOP_SCRIPT_macros=flow/rf/top_macros.tcl \
  TOP_SCRIPT_pdn=flow/rf/top_pdn.tcl TOP_SCRIPT_scan_stitch=flow/rf/top_scan_stitch.tcl \
  TOP_SCRIPT_detail_route=flow/rf/top_detail_route.tcl \
  TOP_PLACED_IMAGE_SCRIPT=flow/rf/top_image.tcl TOP_ROUTED_IMAGE_SCRIPT=flow/rf/top_routed_image.tcl \
  TOP_GDS_SCRIPT=flow/rf/top_merge_gds.py
RF_FIRST_VARS = $(RF_COMMON_VARS) RECOVER=none PART=$(RF_PART_FIRST) TOP=$(RF_TOP_FIRST) \
  PART_SDC=$(RF_BASE_SDC) PART_SHIFT_SDC=$(RF_BASE_SHIFT_SDC)
RF_LEVEL_VARS = $(RF_COMMON_VARS) RECOVER=power TOP_RECOVER=none PART=$(RF_PART) TOP=$(RF_TOP) \
  PART_SDC=$(RF_PART_SDC) PART_SHIFT_SDC=$(RF_PART_SHIFT_SDC) \
  PART_REPORT_SDC=$(RF_REPORT_SDC) PART_REPORT_SHIFT_SDC=$(RF_REPORT_SHIFT_SDC) \
  CHECKS=$(RF_CHECKS) OWN_SIM=build/own_sim_rf OWN_RTL_REPLACE="$(RF_RTL)" \
  SIGNOFF_PART_POWER=$(RF_PART_POWER) SIGNOFF_TOP_POWER=$(RF_TOP_POWER)
RF_FIRST_MAKE = $(MAKE) --no-print-directory $(RF_FIRST_VARS)
RF_MAKE = $(MAKE) --no-print-directory $(RF_LEVEL_VARS)

# SYNTHESIS
synth-rf: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) synth-part synth-top

# FIRST PARTITION AND FIRST TOP
rf-first-part: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) route-part views-part

rf-first-top: rf-first-part
	$(RF_FIRST_MAKE) route-top

floorplan-rf: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) floorplan-part

place-rf-first: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) place-part

.PHONY: synth-rf rf-first-part rf-first-top floorplan-rf place-rf-first

# CONTEXT
$(RF)/context.hash: FORCE $(RF_TOP_FIRST)/11_global_route.odb scripts/part_context.tcl scripts/part_context.py
	@$(call stamp,$@,$^)

$(RF)/context.tsv: $(RF)/context.hash
	mkdir -p $(RF)/logs
	FLOW_DESIGN=feq_top FLOW_BUILD=$(RF_TOP_FIRST) FLOW_SDC=$(RF_TOP_SDC) FLOW_NETLIST=unused \
	  FLOW_THREADS=$(TOP_THREADS) FLOW_SETTINGS=flow/rf/feq_top.tcl \
	  FLOW_PART_LIB=$(RF_PART_FIRST)/views/feq_part_ss.lib FLOW_PART_LIB_FF=$(RF_PART_FIRST)/views/feq_part_ff.lib \
	  FLOW_PART_LEF=$(RF_PART_FIRST)/views/feq_part.lef CONTEXT_OUT=$@ CONTEXT_STAGE=11_global_route \
	  $(call layout,scripts/part_context.tcl,$(RF)/logs/context.log)

$(RF_CONTEXT) $(RF_SHIFT_CONTEXT) &: $(RF)/context.tsv scripts/part_context.py
	python3 scripts/part_context.py --table $< --budget 375 --driver BUFx4_ASAP7_75t_R \
	  --source "$(RF_TOP_FIRST)/11_global_route.odb on $(RF_PART_FIRST)'s views" \
	  --out $(RF_CONTEXT).tmp --shift-out $(RF_SHIFT_CONTEXT).tmp > /dev/null
	@$(call keep_if_same,$(RF_CONTEXT))
	@$(call keep_if_same,$(RF_SHIFT_CONTEXT))

# The layout constraints of the register files' write ports join both modes'
# files (constraints/feq_part_rf_layout.sdc, which gives the reason).
RF_LAYOUT_SDC := constraints/feq_part_rf_layout.sdc

$(RF_PROBE_SDC): $(RF_CONTEXT) $(RF_LAYOUT_SDC) $(RF_BASE_SDC)
	$(call with_context,$@,$(RF_BASE_SDC),$(RF_CONTEXT) $(RF_LAYOUT_SDC))

$(RF_PART_SHIFT_SDC): $(RF_SHIFT_CONTEXT) $(RF_LAYOUT_SDC) $(RF_BASE_SHIFT_SDC)
	$(call with_context,$@,$(RF_BASE_SHIFT_SDC),$(RF_SHIFT_CONTEXT) $(RF_LAYOUT_SDC))

# PROBE AND FLAT MARGINS
# As in release 1.5: where an endpoint's slack spreads over the four
# instances of the probe under the first top, the spread and a guard become
# a margin of the final partition's constraints.
RF_PROBE_VARS = $(RF_COMMON_VARS) RECOVER=power PART=$(RF_PART_PROBE) TOP=build/feq_top_rf_unused \
  PART_SDC=$(RF_PROBE_SDC) PART_SHIFT_SDC=$(RF_PART_SHIFT_SDC)

rf-probe: rf-context
	$(MAKE) --no-print-directory $(RF_PROBE_VARS) route-part

$(RF)/flat_context.hash: FORCE $(RF_TOP_FIRST)/14_fill.v $(RF_TOP_FIRST)/14_fill.spef \
  $(RF_PART_PROBE)/14_fill.v $(RF_PART_PROBE)/14_fill.spef scripts/part_flat_context.tcl scripts/flat_session.tcl \
  $(RF_TOP_SDC)
	@$(call stamp,$@,$^)

$(RF)/flat_context.tsv: private TOOL_THREADS := $(TOP_THREADS)
$(RF)/flat_context.tsv: $(RF)/flat_context.hash
	mkdir -p $(RF)/logs
	FLAT_PART_NETLIST=$(RF_PART_PROBE)/14_fill.v FLAT_PART_SPEF=$(RF_PART_PROBE)/14_fill.spef \
	  FLAT_TOP_NETLIST=$(RF_TOP_FIRST)/14_fill.v FLAT_TOP_SPEF=$(RF_TOP_FIRST)/14_fill.spef \
	  FLAT_FUNC_SDC=$(RF_TOP_SDC) FLAT_OUT=$(RF)/flat CONTEXT_WINDOW_PS=$(COMPACT_FLAT_WINDOW) \
	  CONTEXT_OUT=$@ $(call layout,scripts/part_flat_context.tcl,$(RF)/logs/flat_context.log)

$(RF_MARGINS): $(RF)/context.tsv $(RF)/flat_context.tsv scripts/part_context.py
	python3 scripts/part_context.py --table $< --budget 375 --driver BUFx4_ASAP7_75t_R \
	  --flat $(RF)/flat_context.tsv --window $(COMPACT_FLAT_WINDOW) --uncertainty 25 --guard $(COMPACT_FLAT_GUARD) \
	  --source "$(RF_TOP_FIRST)" --flat-source "$(RF_PART_PROBE) under $(RF_TOP_FIRST), timed flat" \
	  --margins-out $@.tmp > /dev/null
	@$(call keep_if_same,$@)

$(RF_PART_SDC): $(RF_CONTEXT) $(RF_MARGINS) $(RF_LAYOUT_SDC) $(RF_BASE_SDC)
	$(call with_context,$@,$(RF_BASE_SDC),$(RF_CONTEXT) $(RF_MARGINS) $(RF_LAYOUT_SDC))

# The routed reports, the views and the hand-off read both modes' files
# without the layout line.
$(RF_REPORT_SDC): $(RF_CONTEXT) $(RF_MARGINS) $(RF_BASE_SDC)
	$(call with_context,$@,$(RF_BASE_SDC),$(RF_CONTEXT) $(RF_MARGINS))

$(RF_REPORT_SHIFT_SDC): $(RF_SHIFT_CONTEXT) $(RF_BASE_SHIFT_SDC)
	$(call with_context,$@,$(RF_BASE_SHIFT_SDC),$(RF_SHIFT_CONTEXT))

rf-context:
	$(MAKE) --no-print-directory rf-first-top
	$(MAKE) --no-print-directory $(RF_PROBE_SDC) $(RF_PART_SHIFT_SDC)

rf-margins: rf-probe
	$(MAKE) --no-print-directory $(RF_PART_SDC) $(RF_REPORT_SDC) $(RF_REPORT_SHIFT_SDC)

# BOTH LEVELS
rf-part: rf-margins
	$(RF_MAKE) route-part gds-part views-part

rf: rf-part
	$(RF_MAKE) route-top gds-top views-top

.PHONY: rf-context rf-probe rf-margins rf-part rf

# GRID ON THE FIRST FLOORPLAN
# The grid-only analysis of both first floorplans, before any placement:
# release 1.6's training window (158.65 mW, more than its peak) and 1.25 times
# it spread by area, with each reorder register file held to the kit's view,
# one clock pin toggling every cycle at 1.345 pJ an edge (3.23 mW).
RF_GRID_MW := 158.65
RF_MACRO_PIN_MW := 3.23

rf-grid-ir: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) $(RF_PART_FIRST)/5_pdn.odb $(RF_TOP_FIRST)/5_pdn.odb
	-$(RF_FIRST_MAKE) check-ir CHECKS=$(RF)/grid_ir SIGNOFF_PART_POWER=none SIGNOFF_TOP_POWER=none \
	  IR_PEAK_MW=$(RF_GRID_MW) IR_MACRO_PIN_MW=$(RF_MACRO_PIN_MW) PART_FINAL=$(RF_PART_FIRST)/5_pdn TOP_FINAL=$(RF_TOP_FIRST)/5_pdn
	@# The check fails on the estimate by design (no workload power yet); the grid passes when
	@# all four rail and level figures at 1.25 times the load are within the limit.
	@passed=$$(grep -c '^PASS ir .* at 1.25 x peak' $(RF)/grid_ir/ir.rpt); \
	  [ "$$passed" -eq 4 ] && echo "PASS grid on the first floorplan: 4 of 4 figures at 1.25 x $(RF_GRID_MW) mW" || \
	  { echo "FAIL grid on the first floorplan: $$passed of 4 figures at 1.25 x $(RF_GRID_MW) mW within the limit" >&2; exit 1; }

.PHONY: rf-grid-ir

# TRIALS
# A top on the first partition with other settings or stage scripts, in a
# folder of its own, for the run records: make rf-trial-top TRIAL=NAME
# TRIAL_VARS="VARIABLE=VALUE ..." [RF_TRIAL_TARGET=route-top]
RF_TRIAL_TARGET ?= route-top

rf-trial-top: $(RF_SOURCES)/applied
	@[ -n "$(TRIAL)" ] || { echo "FAIL rf-trial-top: no TRIAL name given" >&2; exit 1; }
	$(RF_FIRST_MAKE) TOP=build/trial_rf_top_$(TRIAL) TOOL_THREADS=$(or $(TRIAL_THREADS),4) $(TRIAL_VARS) $(RF_TRIAL_TARGET)

# Release 1.5's scan order by place on the register-file top, the hold
# buffers' count before the order by clock gate.
rf-scan-place: $(RF_SOURCES)/applied
	$(MAKE) --no-print-directory rf-trial-top TRIAL=scan_place TRIAL_VARS="TOP_SETTINGS=flow/rf/trial_scan_place.tcl"

.PHONY: rf-trial-top rf-scan-place

# OWN CHECKS
# The compact levels' own checks on both register-file levels, with the
# release's hold-buffer cap and setup floor, the gating report, the status
# word's crossing (release 1.6's 21 bits, its registers by their RTL names
# here) and the register files' own checks of mk/rf_checks.mk.
RF_HOLD_LIMIT := 1300
RF_FLOOR_PS := 30
RF_CHECK_VARS = $(RF_LEVEL_VARS) HOLD_LIMIT=$(RF_HOLD_LIMIT) FLOOR_PS=$(RF_FLOOR_PS) \
  SIGNOFF_PART_CONFIG=signoff/feq_part_rf.toml SIGNOFF_TOP_CONFIG=signoff/feq_top_rf.toml \
  FLOOR_PART_SIGNOFF=build/signoff/feq_part_rf/report.json FLOOR_TOP_SIGNOFF=build/signoff/feq_top_rf/report.json
RF_OWN_MAKE = $(MAKE) --no-print-directory $(RF_CHECK_VARS) SCAN_TOP_NETLIST=$(RF_TOP)/14_fill.v \
  -o $(RF_PART)/14_fill.odb -o $(RF_TOP)/14_fill.odb -o $(RF_PART_SDC) -o $(RF_PART_SHIFT_SDC) \
  -o $(RF_REPORT_SDC) -o $(RF_REPORT_SHIFT_SDC)

own-checks-rf: $(RF_SOURCES)/applied
	$(RF_OWN_MAKE) -k own-checks check-hold-buffers check-floor check-gating check-status-word
	$(MAKE) --no-print-directory -k check-macro-derate check-rf-floorplan check-free-rows

check-scan-rf:
	$(RF_OWN_MAKE) check-scan

check-xprop-rf: $(RF_SOURCES)/applied
	$(RF_OWN_MAKE) check-xprop

check-cpe-path-rf: $(RF_SOURCES)/applied
	$(RF_OWN_MAKE) check-cpe-path

RF_ONE_CHECKS := $(addsuffix -rf,$(sort $(OWN_CHECKS) check-inventory check-hold-buffers check-floor \
  check-gating check-status-word) check-scan-part check-scan-top)

$(RF_ONE_CHECKS): %-rf:
	$(RF_OWN_MAKE) $*

check-xprop-part-rf check-xprop-top-rf: %-rf: $(RF_SOURCES)/applied
	$(RF_OWN_MAKE) $*

check-views-rf: $(RF_SOURCES)/applied
	$(RF_OWN_MAKE) HANDOFF_WORK=build/handoff_work_rf check-views

.PHONY: own-checks-rf check-scan-rf check-xprop-rf check-cpe-path-rf $(RF_ONE_CHECKS) check-xprop-part-rf \
  check-xprop-top-rf check-views-rf

# POWER AND IR
# The peak window as sign-off runs it, the training window and the average
# over the whole workload, each with the partition's run of that window as the
# partitions' power at the top. The windows are release 1.4's, whose
# workload gives the same cycles on this function.
power-part-rf:
	signoff run signoff/feq_part_rf.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_part_rf

power-top-rf:
	signoff run signoff/feq_top_rf.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_rf

power-train-rf: $(POWER_WINDOWS)/windows.txt
	$(call window_power,train,rf)

power-average-rf: $(POWER_WINDOWS)/windows.txt
	$(call window_power,average,rf)

check-ir-train-rf:
	$(RF_OWN_MAKE) check-ir SIGNOFF_PART_POWER=build/signoff/feq_part_rf_train/power/instances.tsv \
	  SIGNOFF_TOP_POWER=build/signoff/feq_top_rf_train/power/instances.tsv CHECKS=build/checks_rf_train \
	  IR_LOAD="the training window"

.PHONY: power-part-rf power-top-rf power-train-rf power-average-rf check-ir-train-rf

# LANDING CHECKS
# The first register-file partition (its base constraints, no recovery)
# through global placement, scan stitching and detailed placement, with the
# release's CI checks on the stitched database, the proof of its stitched
# netlist against the derivative's synthesis, and the floorplan and scan check
# of the legalized placement against its settings; and the top's synthesis
# for the early checks. The proof takes every spare flop as free and holds
# scan_en low; its control rule is off, since the stitched netlist's only
# new readers of registers are the next flops' scan inputs.
ci-flow-rf: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) ci-flow synth-top $(RF_PART_FIRST)/9_detail_place.odb

$(RF)/spare_flops.txt: $(RF_PART_FIRST)/8_scan_stitch.v
	mkdir -p $(@D)
	grep -o 'SDFH[^ ]* spare_[0-9_]*flop' $< | awk '{ print "free", $$2 }' > $@
	@[ -s $@ ] || { echo "FAIL no spare flop found in $<" >&2; exit 1; }

equiv-part-rf: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) $(RF_PART_FIRST)/8_scan_stitch.v synth-part
	$(MAKE) --no-print-directory $(RF)/spare_flops.txt
	EQUIV_TOP=feq_part EQUIV_CLOCKS=clk EQUIV_CONTROL_RULE=off \
	  $(call prove_netlist,build/synth_rf/feq_part/feq_part.v,$(RF_PART_FIRST)/8_scan_stitch.v,$(RF)/proof,$(RF)/spare_flops.txt)

check-floorplan-part-rf: $(RF_SOURCES)/applied
	$(RF_FIRST_MAKE) $(RF_PART_FIRST)/9_detail_place.odb
	CHECK_LEVEL=feq_part CHECK_DB=$(RF_PART_FIRST)/9_detail_place.odb FLOW_SETTINGS=flow/rf/feq_part.tcl \
	  $(call layout,scripts/check_floorplan.tcl,$(RF_PART_FIRST)/logs/check_floorplan.log)

.PHONY: ci-flow-rf equiv-part-rf check-floorplan-part-rf

# A partition with other settings, with the final constraints and recovery,
# in a folder of its own: make rf-trial-part TRIAL=NAME TRIAL_VARS="..."
rf-trial-part: $(RF_SOURCES)/applied
	@[ -n "$(TRIAL)" ] || { echo "FAIL rf-trial-part: no TRIAL name given" >&2; exit 1; }
	$(RF_MAKE) PART=build/trial_rf_part_$(TRIAL) TOOL_THREADS=$(or $(TRIAL_THREADS),4) $(TRIAL_VARS) route-part

.PHONY: rf-trial-part

# PICTURES
# The routed register-file partition and top, the partition's floorplan with
# its register files, keep-outs and mask ties, and its congestion map at
# global route from the router's guides.
$(RF_PART)/reports/congestion.png: $(RF_PART)/11_global_route.odb scripts/write_guides.tcl \
  scripts/congestion_map.py scripts/layout_image.py
	GUIDES_DB=$(RF_PART)/11_global_route.odb GUIDES_OUT=$(RF_PART)/11_global_route.guides \
	  $(call layout,scripts/write_guides.tcl,$(RF_PART)/logs/guides.log) > /dev/null
	python3 scripts/congestion_map.py --guides $(RF_PART)/11_global_route.guides \
	  --def $(RF_PART)/11_global_route.def --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --title feq_part_rf --out $@ --table $(RF_PART)/reports/congestion.rpt

rf-congestion: $(RF_PART)/reports/congestion.png

doc-images-1700: rf
	$(MAKE) --no-print-directory $(RF_PART)/reports/congestion.png
	$(RF_MAKE) $(RF_PART)/reports/placed.png
	convert $(RF_PART)/reports/routed.png -resize 900x doc/images/feq_part_rf_routed.png
	convert $(RF_PART)/reports/placed.png -resize 900x doc/images/feq_part_rf_floorplan.png
	convert $(RF_TOP)/reports/routed.png -resize 600x doc/images/feq_top_rf_routed.png
	convert $(RF_PART)/reports/congestion.png -resize 450x -colors 96 doc/images/feq_part_rf_congestion.png

.PHONY: rf-congestion doc-images-1700

# SIGN-OFF OF RELEASE 1.7
signoff-1700: rf
	scripts/signoff_all.sh release17

.PHONY: signoff-1700

# HAND-OFF OF RELEASE 1.7
# The compact release's full hand-off of both register-file levels, and the
# derivative's reports: the partition's recovery, the gating report, hold
# buffers and inventory of the routed levels, the context and margins that
# the partition was laid out against, the register files' own checks and the
# file comparison of the RTL.
HANDOFF_1700 := build/handoff_1700
RF_HANDOFF_FILES := $(RF_PART)/reports/recover.rpt:reports/power/recover_feq_part.rpt \
  $(RF_CHECKS)/gating/feq_part.rpt:reports/power/gating_feq_part.rpt \
  $(RF_CHECKS)/gating/feq_top.rpt:reports/power/gating_feq_top.rpt \
  $(RF_CHECKS)/inventory.rpt:reports/spares/inventory.rpt \
  $(RF_CHECKS)/hold/feq_part.rpt:reports/timing/hold_buffers_feq_part.rpt \
  $(RF_CHECKS)/hold/feq_top.rpt:reports/timing/hold_buffers_feq_top.rpt \
  $(RF_CONTEXT):reports/timing/feq_part_layout_context.sdc \
  $(RF_MARGINS):reports/timing/feq_part_layout_margins.sdc \
  $(RF_CHECKS)/derate.rpt:reports/register_files/derate.rpt \
  $(RF_CHECKS)/rf_floorplan.rpt:reports/register_files/floorplan.rpt \
  $(RF_CHECKS)/free_rows.rpt:reports/register_files/free_rows.rpt \
  $(RF_RTL_DIFF):reports/register_files/rtl_diff.rpt

handoff-1700: rf
	$(MAKE) --no-print-directory -k check-inventory-rf check-gating-rf check-hold-buffers-rf check-macro-derate \
	  check-rf-floorplan check-free-rows rf-rtl-diff
	$(RF_OWN_MAKE) HANDOFF=$(HANDOFF_1700) HANDOFF_WORK=build/handoff_work_1700 HANDOFF_EXTRA_FILES="$(RF_HANDOFF_FILES)" \
	  HANDOFF_README_ARGS="--compact --rf" handoff

# Timing excerpts of the release 1.7 hand-off, for the run records
handoff-excerpts-1700:
	$(PYTHON_EXE) scripts/timing_excerpts.py --handoff $(HANDOFF_1700) --out runs/handoff-timing-1700.rst \
	  --target handoff-excerpts-1700 --title "Hand-off timing excerpts, release 1.7"

.PHONY: handoff-1700 handoff-excerpts-1700

# The hand-off read back in the second timer as well (mk/handoff_sta.mk),
# against the layout tool's read-back that handoff-1700 leaves.
handoff-sta-1700:
	$(MAKE) --no-print-directory check-handoff-sta HANDOFF=$(HANDOFF_1700) HANDOFF_WORK=build/handoff_work_1700

.PHONY: handoff-sta-1700

# FROZEN STARTS
# The configurations hold the register-file levels' ports and pin order to
# the compact levels'. Their DEFs name the single-port SRAM, whose LEF the
# register-file designs do not read, so the starts are those DEFs without
# the SRAMs (scripts/strip_macros.py), written again on every call and kept
# where unchanged.
RF_STARTS := $(RF)/feq_part_compact_start.def $(RF)/feq_top_compact_start.def

$(RF)/feq_%_compact_start.def: FORCE scripts/strip_macros.py
	@[ -f build/feq_$*_compact/14_fill.def ] || $(MAKE) --no-print-directory compact
	mkdir -p $(@D)
	python3 scripts/strip_macros.py --def build/feq_$*_compact/14_fill.def --master fakeram7_128x64 --out $@.tmp
	@$(call keep_if_same,$@)

rf-starts: $(RF_STARTS)

rf: rf-starts

.PHONY: rf-starts
