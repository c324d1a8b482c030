# POWER RECOVERY (RELEASE 1.4)
# The ECO 2 sources with the power patches of lp/ applied after ECO 1's, the
# grade's and ECO 2's, in name order, to a copy. Both levels are built from it.
LP_SOURCES := build/lp/src
LP_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL = $(addprefix $(LP_SOURCES)/,$(RTL))

$(LP_SOURCES)/inputs.hash: FORCE $(LP_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(LP_SOURCES)/applied: $(LP_SOURCES)/inputs.hash
	$(call apply_patches,$(LP_SOURCES),$(LP_PATCHES))

$(LP_RTL): $(LP_SOURCES)/applied ;

lp-sources: $(LP_SOURCES)/applied

.PHONY: lp-sources

# VARIABLES OF THE POWER COPY
# The grade's constraints in the functional mode, shift constraints of its
# own with scan_en timed and hold repaired in shift, spare groups as in
# release 1.3 and power recovery after routing.
LP_PART := build/feq_part_lp
LP_TOP := build/feq_top_lp
LP_CHECKS := build/checks_lp
LP_PART_POWER ?= build/signoff/feq_part_lp/power/instances.tsv
LP_TOP_POWER ?= build/signoff/feq_top_lp/power/instances.tsv
LP_LEVEL_VARS = SPARES=groups RECOVER=power SCAN_EN_SHIFT=timed SYNTH=build/synth_lp PART=$(LP_PART) TOP=$(LP_TOP) \
  PART_SDC=constraints/feq_part_1200_func.sdc PART_SHIFT_SDC=constraints/feq_part_lp_shift.sdc \
  TOP_SDC=constraints/feq_top_1200_func.sdc TOP_SHIFT_SDC=constraints/feq_top_lp_shift.sdc \
  PART_RTL="$(LP_RTL)" TOP_RTL="$(LP_RTL)" \
  CHECKS=$(LP_CHECKS) OWN_SIM=build/own_sim_lp OWN_RTL_REPLACE="$(LP_RTL)" \
  SIGNOFF_PART_POWER=$(LP_PART_POWER) SIGNOFF_TOP_POWER=$(LP_TOP_POWER)
LP_MAKE = $(MAKE) --no-print-directory $(LP_LEVEL_VARS)

# SYNTHESIS AND LAYOUT OF BOTH LEVELS
synth-lp: $(LP_SOURCES)/applied
	$(LP_MAKE) synth-part synth-top

place-lp: $(LP_SOURCES)/applied
	$(LP_MAKE) place-part place-top

route-part-lp: $(LP_SOURCES)/applied
	$(LP_MAKE) route-part

route-top-lp: $(LP_SOURCES)/applied
	$(LP_MAKE) route-top

lp: $(LP_SOURCES)/applied
	$(LP_MAKE) route-part gds-part views-part route-top gds-top views-top

.PHONY: synth-lp place-lp route-part-lp route-top-lp lp

# COLUMN READ BENCH
# Release 1.3's partition, its modules renamed, beside a candidate copy in one
# simulation (tests/unit/lp). The candidate is the power copy, or release 1.3
# with the bench's own filter or with the filter fault.
UNIT_LP := build/unit_lp
UNIT_LP_BENCH := $(ECO2_SOURCES)/model/feq_model_pkg.sv $(ECO2_SOURCES)/tb/feq_stim_pkg.sv tests/unit/lp/tb_colread.sv
UNIT_LP_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/feq_part_lp.json)
UNIT_LP_RUNS = "+test=updates +seed=1 +part=1 +period_ns=$(UNIT_LP_PERIOD)" \
  "+test=updates +seed=4 +part=3 +period_ns=$(UNIT_LP_PERIOD)" \
  "+test=reset_sweep +seed=2 +part=1 +period_ns=$(UNIT_LP_PERIOD)" \
  "+test=early_pair +seed=3 +part=2 +period_ns=$(UNIT_LP_PERIOD)"

# $(call unit_lp_sources,NAME,CANDIDATE,CANDIDATE_DESIGN[,PATCH])
unit_lp_sources = python3 tests/unit/lp/prepare.py --reference $(ECO2_SOURCES) \
  --reference-design designs/feq_part_spares.json --candidate $(2) --candidate-design $(3) \
  $(if $(4),--patch $(4)) --bench $(UNIT_LP_BENCH) --out $(UNIT_LP)/$(1)

unit-lp: $(ECO2_SOURCES)/applied $(LP_SOURCES)/applied
	$(call unit_lp_sources,power,$(LP_SOURCES),designs/feq_part_lp.json)
	$(call unit_bench,$(UNIT_LP)/power,tb_colread,$(UNIT_LP_RUNS))

unit-lp-filter: $(ECO2_SOURCES)/applied
	$(call unit_lp_sources,filter,$(ECO2_SOURCES),designs/feq_part_spares.json,tests/cases/colread_filter.patch)
	$(call unit_bench,$(UNIT_LP)/filter,tb_colread,$(UNIT_LP_RUNS))

# The target passes only when the bench fails the fault, and the reset sweep
# in every simulator with a column word at u_inv.
UNIT_LP_FAULT := $(UNIT_LP)/ignores_writes

unit-lp-fault: $(ECO2_SOURCES)/applied
	$(call unit_lp_sources,ignores_writes,$(ECO2_SOURCES),designs/feq_part_spares.json,tests/faults/colread_ignores_writes.patch)
	status=0; $(call unit_bench,$(UNIT_LP_FAULT),tb_colread,$(UNIT_LP_RUNS)) || status=$$?; \
	  [ $$status -eq 1 ] || { echo "FAIL the bench gave $$status on the fault, 1 expected" >&2; exit 1; }; \
	  for log in $(UNIT_LP_FAULT)/logs/*test=reset_sweep*.log; do \
	    grep -q "column . word at u_inv" $$log || { echo "FAIL no column word error in $$log" >&2; exit 1; }; \
	  done; \
	  echo "PASS the bench fails the fault"

.PHONY: unit-lp unit-lp-filter unit-lp-fault

# OWN CHECKS
# Release 1.3's own checks and the spare inventory on both levels of the
# power copy, taken as they stand.
LP_CHECK_VARS = $(LP_LEVEL_VARS) SIGNOFF_PART_CONFIG=signoff/feq_part_lp.toml SIGNOFF_TOP_CONFIG=signoff/feq_top_lp.toml
LP_OWN = $(MAKE) --no-print-directory $(LP_CHECK_VARS) SCAN_TOP_NETLIST=$(LP_TOP)/14_fill.v \
  -o $(LP_PART)/14_fill.odb -o $(LP_TOP)/14_fill.odb

own-checks-lp: $(LP_SOURCES)/applied
	$(LP_OWN) -k own-checks

check-scan-lp:
	$(LP_OWN) check-scan

check-xprop-lp: $(LP_SOURCES)/applied
	$(LP_OWN) check-xprop

check-cpe-path-lp: $(LP_SOURCES)/applied
	$(LP_OWN) check-cpe-path

# One check alone, as the faults of the power top run them
LP_ONE_CHECKS := $(addsuffix -lp,$(sort $(OWN_CHECKS) check-inventory) check-scan-part check-scan-top)

$(LP_ONE_CHECKS): %-lp:
	$(LP_OWN) $*

check-xprop-part-lp check-xprop-top-lp: %-lp: $(LP_SOURCES)/applied
	$(LP_OWN) $*

# The hand-off's view check, which with scan_en timed compares its shift arcs too
check-views-lp: $(LP_SOURCES)/applied
	$(LP_OWN) HANDOFF_WORK=build/handoff_work_lp check-views

power-part-lp:
	signoff run signoff/feq_part_lp.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_part_lp

power-top-lp:
	signoff run signoff/feq_top_lp.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_lp

.PHONY: own-checks-lp check-scan-lp check-xprop-lp check-cpe-path-lp $(LP_ONE_CHECKS) check-xprop-part-lp \
  check-xprop-top-lp check-views-lp power-part-lp power-top-lp

# SIGN-OFF OF RELEASE 1.4
signoff-1400: lp
	scripts/signoff_all.sh release14

.PHONY: signoff-1400

# LANDING CHECKS
# The power partition through global placement and scan stitching with the
# release's CI checks, and its top synthesized, for the early checks.
ci-flow-lp: $(LP_SOURCES)/applied
	$(LP_MAKE) ci-flow synth-top

.PHONY: ci-flow-lp

# HAND-OFF OF RELEASE 1.4
# The grade's hand-off with both power levels, with scan_en timed in the shift
# views, and the power reports: recovery of each level, the gating report and
# the spare inventory.
HANDOFF_1400 := build/handoff_1400
LP_HANDOFF_FILES := $(LP_PART)/reports/recover.rpt:reports/power/recover_feq_part.rpt \
  $(LP_TOP)/reports/recover.rpt:reports/power/recover_feq_top.rpt \
  build/lp_gating/feq_part.rpt:reports/power/gating_feq_part.rpt \
  build/lp_gating/feq_top.rpt:reports/power/gating_feq_top.rpt \
  $(LP_CHECKS)/inventory.rpt:reports/spares/inventory.rpt

handoff-1400: lp
	$(MAKE) --no-print-directory check-inventory-lp gating-report-lp
	$(LP_MAKE) SIGNOFF_PART_CONFIG=signoff/feq_part_lp.toml SIGNOFF_TOP_CONFIG=signoff/feq_top_lp.toml \
	  HANDOFF=$(HANDOFF_1400) HANDOFF_WORK=build/handoff_work_1400 HANDOFF_EXTRA_FILES="$(LP_HANDOFF_FILES)" \
	  HANDOFF_README_ARGS=--lp -o $(LP_PART)/14_fill.odb -o $(LP_TOP)/14_fill.odb handoff

.PHONY: handoff-1400

# PICTURES
# The routed partition and top of the power copy, and a map of each level's
# clock gates over its floorplan with the flops and macros that they clock.
LP_MAP_LEFS := $(ASAP7_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(LP_PART)/views/feq_part.lef
GATE_MAP_SCRIPTS := scripts/gate_map.py scripts/layout_image.py scripts/gating_report.py

# $(call gate_map,LEVEL,TOP,OUT[,OPTIONS])
gate_map = python3 scripts/gate_map.py --def $(1)/14_fill.def --netlist $(1)/14_fill.v --top $(2) \
  $(addprefix --lef ,$(LP_MAP_LEFS)) --title $(notdir $(1)) --out $(3) $(4)

$(LP_PART)/reports/gate_map.png: $(LP_PART)/14_fill.def $(LP_PART)/14_fill.v $(GATE_MAP_SCRIPTS)
	mkdir -p $(@D)
	$(call gate_map,$(LP_PART),feq_part,$@,--scale 8 --distances $(@D)/gate_map.tsv)

$(LP_TOP)/reports/gate_map.png: $(LP_TOP)/14_fill.def $(LP_TOP)/14_fill.v $(LP_PART)/views/feq_part.lef $(GATE_MAP_SCRIPTS)
	mkdir -p $(@D)
	$(call gate_map,$(LP_TOP),feq_top,$@,--distances $(@D)/gate_map.tsv)

doc-images-1400: lp
	$(MAKE) --no-print-directory $(LP_PART)/reports/gate_map.png $(LP_TOP)/reports/gate_map.png
	convert $(LP_PART)/reports/routed.png -resize 900x doc/images/feq_part_lp_routed.png
	convert $(LP_TOP)/reports/routed.png -resize 900x doc/images/feq_top_lp_routed.png
	convert $(LP_PART)/reports/gate_map.png -resize 1200x doc/images/feq_part_lp_gate_map.png
	convert $(LP_TOP)/reports/gate_map.png -resize 1200x doc/images/feq_top_lp_gate_map.png

# The partition's DEF without one bank gate, and its netlist with that gate's
# output cut. The target passes only when the map fails on each, with the
# message of its own fault.
GATE_MAP_FAULT := build/gate_map_fault
GATE_MAP_FAULT_GATE := u_delay.u_head_gate.u_icg

# $(call gate_map_fails,NAME,DEF,NETLIST,MESSAGE)
gate_map_fails = status=0; python3 scripts/gate_map.py --def $(2) --netlist $(3) --top feq_part \
  $(addprefix --lef ,$(LP_MAP_LEFS)) --out $(GATE_MAP_FAULT)/$(1).png 2> $(GATE_MAP_FAULT)/$(1).log || status=$$?; \
  cat $(GATE_MAP_FAULT)/$(1).log; \
  [ $$status -eq 1 ] && grep -qF "$(4): $(GATE_MAP_FAULT_GATE)" $(GATE_MAP_FAULT)/$(1).log || \
  { echo "FAIL the map gave $$status on $(1), 1 and the message '$(4)' expected" >&2; exit 1; }

gate-map-fault: $(LP_PART)/14_fill.def $(LP_PART)/14_fill.v $(GATE_MAP_SCRIPTS) tests/faults/gate_map_damage.py
	mkdir -p $(GATE_MAP_FAULT)
	python3 tests/faults/gate_map_damage.py --gate $(GATE_MAP_FAULT_GATE) --def $(LP_PART)/14_fill.def \
	  --out $(GATE_MAP_FAULT)/gate_removed.def
	python3 tests/faults/gate_map_damage.py --gate $(GATE_MAP_FAULT_GATE) --netlist $(LP_PART)/14_fill.v \
	  --out $(GATE_MAP_FAULT)/gate_cut.v
	$(call gate_map_fails,gate_removed,$(GATE_MAP_FAULT)/gate_removed.def,$(LP_PART)/14_fill.v,not placed in the DEF)
	$(call gate_map_fails,gate_cut,$(LP_PART)/14_fill.def,$(GATE_MAP_FAULT)/gate_cut.v,clock no flop and no macro)
	@echo "PASS the map fails on a gate missing from the DEF and on a gate that clocks nothing"

.PHONY: doc-images-1400 gate-map-fault
