# ECO 3: LONG SYMBOLS (RELEASE 1.6)
# The power copy's sources with the ECO 3 patches applied after all of the
# power copy's, in name order, to a copy. The partitions do not change.
ECO3_SOURCES := build/eco3/src
ECO3_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_RTL = $(addprefix $(ECO3_SOURCES)/,$(RTL))

$(ECO3_SOURCES)/inputs.hash: FORCE $(ECO3_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(ECO3_SOURCES)/applied: $(ECO3_SOURCES)/inputs.hash
	$(call apply_patches,$(ECO3_SOURCES),$(ECO3_PATCHES))

$(ECO3_RTL): $(ECO3_SOURCES)/applied ;

eco3-sources: $(ECO3_SOURCES)/applied

.PHONY: eco3-sources

# SYNTHESIS OF THE ECO 3 TOP
# The reference of the metal-only change, at the grade's period. The layout is
# not built from it.
ECO3_SYNTH := build/synth_eco3/feq_top
ECO3_SDC := constraints/feq_top_1200_func.sdc

$(ECO3_SYNTH)/inputs.hash: FORCE $(ECO3_RTL) $(ECO3_SDC) tools/synth.tcl tools/tools.mk
	@$(call stamp,$@,$^)

$(ECO3_SYNTH)/feq_top.v: $(ECO3_SYNTH)/inputs.hash
	mkdir -p $(@D)
	SYNTH_TOP=feq_top SYNTH_OUT=$(@D) SYNTH_SDC=$(ECO3_SDC) SYNTH_RTL="$(ECO3_RTL)" SYNTH_BLACKBOX=feq_part \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	scripts/cell_summary.sh $(@D)/cells.rpt | tee $(@D)/summary.rpt

synth-eco3: $(ECO3_SYNTH)/feq_top.v

.PHONY: synth-eco3

# COUNT OF THE CHANGE
# The registers that ECO 3 adds, by type, and the gates that serve only them,
# against the power copy's synthesis.
ECO3_COUNT := $(ECO3_SYNTH)/eco3_count.rpt

$(ECO3_COUNT): $(ECO3_SYNTH)/feq_top.v build/synth_lp/feq_top/feq_top.v scripts/eco_count.py
	python3 scripts/eco_count.py --netlist $(ECO3_SYNTH)/feq_top.v --registers $(ECO3_SYNTH)/registers.tsv \
	  --base-registers build/synth_lp/feq_top/registers.tsv | tee $@.tmp
	mv $@.tmp $@

eco3-count: $(ECO3_COUNT)

.PHONY: eco3-count

# THE PATCH
# A hand-written netlist of spare cell types at the column stage's accept
# term, the common-phase unit's class registers and the APB read terms, with
# the pins that it cuts (eco/eco3_4_layout.txt, format in eco/README.rst).
ECO3 := build/feq_top_eco3
ECO3_PATCH := eco/eco3_4_layout.txt
ECO3_BASE := $(COMPACT_TOP)
ECO3_PART := $(COMPACT_PART)
ECO3_SHIFT_SDC := constraints/feq_top_lp_shift.sdc
ECO3_PART_LEF := $(ECO3_PART)/views/feq_part.lef
ECO3_PART_LIB := $(ECO3_PART)/views/feq_part_ss.lib
ECO3_PART_LIB_FF := $(ECO3_PART)/views/feq_part_ff.lib
ECO3_PART_VIEWS := $(ECO3_PART_LEF) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO3_PART)/views/feq_part_$(call view_name,$(mode),$(corner)).lib))
ECO3_SPARES ?= spare_*

# COMPACT BASE
# Built by its own rules where it is missing. The guards keep these rules out
# of the sub-makes in which the base or its partition is the level itself.
ifneq ($(TOP),$(ECO3_BASE))
$(ECO3_BASE)/14_fill.odb $(ECO3_BASE)/14_fill.v $(ECO3_BASE)/spares.tsv $(ECO3_BASE)/feq_top.gds:
	$(MAKE) --no-print-directory compact
endif

ifneq ($(PART),$(ECO3_PART))
$(ECO3_PART_VIEWS) $(ECO3_PART)/feq_part.gds:
	$(MAKE) --no-print-directory compact
endif

# PROOF BEFORE LAYOUT
# The patch as new cells on the base's routed netlist, proved against the
# ECO 3 synthesis, with the base's free spare flops taken out.
eco3-proof-base eco3-proof-patch eco3-proof: private TOOL_THREADS := $(TOP_THREADS)

$(ECO3)/proof_base/patched.v: $(ECO3_BASE)/14_fill.v $(ECO3_PATCH) scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --patch $(ECO3_PATCH) --netlist $< --out $@.tmp --prefix eco3_ \
	  --report $(@D)/patch.rpt --flops $(@D)/spare_flops.txt
	mv $@.tmp $@

eco3-proof-base: $(ECO3)/proof_base/patched.v $(ECO3_SYNTH)/feq_top.v $(ECO3_PART_LIB)
	$(call prove_netlist,$(ECO3_SYNTH)/feq_top.v,$<,$(ECO3)/proof_base/equiv,$(ECO3)/proof_base/spare_flops.txt,$(ECO3_PART_LIB))

.PHONY: eco3-proof-base

# LAYOUT
# A script on the compact top's routed database, which it reads and never
# writes: the patch is mapped onto free spares and wired, only the changed
# nets are routed, in a session where every other net is held, and their
# wiring is spliced into the patched DEF. No cell is added, moved or resized.
ECO3_COMMON := flow/common/setup.tcl flow/common/spares.tcl flow/feq_top/config.tcl flow/compact/feq_top.tcl \
  $(ECO3_SDC) $(ECO3_PART_LEF) $(ECO3_PART_LIB) $(ECO3_PART_LIB_FF)
ECO3_ENV = FLOW_DESIGN=feq_top FLOW_BUILD=$(ECO3) FLOW_SDC=$(ECO3_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_SPARES=groups \
  FLOW_SETTINGS=flow/compact/feq_top.tcl FLOW_PART_LEF=$(ECO3_PART_LEF) FLOW_PART_LIB=$(ECO3_PART_LIB) \
  FLOW_PART_LIB_FF=$(ECO3_PART_LIB_FF) ECO_NAME=eco3 ECO_START_DB=$(ECO3_BASE)/14_fill.odb ECO_PATCH=$(ECO3_PATCH) \
  ECO_SPARES='$(ECO3_SPARES)' ECO_HELD_LAYERS='M7 M8 M9'

ifneq ($(TOP),$(ECO3))

$(ECO3)/%: private TOOL_THREADS := $(TOP_THREADS)

$(ECO3)/12_eco3_patch.hash: FORCE $(ECO3_BASE)/14_fill.odb $(ECO3_BASE)/spares.tsv $(ECO3_PATCH) \
  flow/feq_top/eco_spares.tcl flow/feq_top/levels.tcl $(ECO3_COMMON)
	@$(call stamp,$@,$^)

# The base's spare record comes along, so that the stage checks of this
# folder find every spare in place and at its size.
$(ECO3)/12_eco3_patch.odb: $(ECO3)/12_eco3_patch.hash
	mkdir -p $(ECO3)/logs
	cp $(ECO3_BASE)/spares.tsv $(ECO3)/spares.tsv
	$(ECO3_ENV) $(call layout,flow/feq_top/eco_spares.tcl,$(ECO3)/logs/12_eco3_patch.log)

$(ECO3)/12_eco3_patch.def $(ECO3)/12_eco3_patch.v $(ECO3)/12_eco3_patch.nets $(ECO3)/12_eco3_patch.flops: \
  $(ECO3)/12_eco3_patch.odb

# Nothing is routed before the patched netlist is proved.
$(ECO3)/proof_patch/proved: $(ECO3)/12_eco3_patch.v $(ECO3)/12_eco3_patch.flops $(ECO3_SYNTH)/feq_top.v
	rm -f $@
	$(call prove_netlist,$(ECO3_SYNTH)/feq_top.v,$<,$(@D),$(ECO3)/12_eco3_patch.flops,$(ECO3_PART_LIB))
	touch $@

# The paths through the patch are read at global route before the change is
# routed.
$(ECO3)/reports/eco3_patch_timing.rpt: $(ECO3)/12_eco3_patch.odb flow/feq_top/eco_patch_timing.tcl
	$(ECO3_ENV) $(call layout,flow/feq_top/eco_patch_timing.tcl,$(ECO3)/logs/12_eco3_patch_timing.log) > /dev/null
	@tail -n 1 $@

$(ECO3)/12_eco3_route.hash: FORCE $(ECO3)/12_eco3_patch.def $(ECO3)/12_eco3_patch.nets $(ECO3)/proof_patch/proved \
  $(ECO3)/reports/eco3_patch_timing.rpt flow/feq_top/eco_route.tcl $(ECO3_COMMON)
	@$(call stamp,$@,$^)

$(ECO3)/12_eco3_route.def: $(ECO3)/12_eco3_route.hash
	$(ECO3_ENV) $(call layout,flow/feq_top/eco_route.tcl,$(ECO3)/logs/12_eco3_route.log)

$(ECO3)/13_eco3_route.def: $(ECO3)/12_eco3_patch.def $(ECO3)/12_eco3_route.def $(ECO3)/12_eco3_patch.nets \
  scripts/def_splice.py
	python3 scripts/def_splice.py --patched $(ECO3)/12_eco3_patch.def --routed $(ECO3)/12_eco3_route.def \
	  --nets $(ECO3)/12_eco3_patch.nets --out $@.tmp
	mv $@.tmp $@

$(ECO3)/14_fill.hash: FORCE $(ECO3)/13_eco3_route.def flow/feq_top/eco_finish.tcl $(ECO3_COMMON)
	@$(call stamp,$@,$^)

$(ECO3)/14_fill.odb: $(ECO3)/14_fill.hash
	$(ECO3_ENV) $(call layout,flow/feq_top/eco_finish.tcl,$(ECO3)/logs/14_fill.log)

$(ECO3)/14_fill.def $(ECO3)/14_fill.v: $(ECO3)/14_fill.odb

endif

# REPORTS, GDS AND VIEWS
# The compact release's rules, run on this folder as the top's, with the
# compact partition's views and GDS, taken as they stand.
ECO3_TOP_POWER ?= build/signoff/feq_top_eco3/power/instances.tsv
ECO3_VARS = $(COMPACT_LEVEL_VARS) TOP=$(ECO3) TOP_RTL="$(ECO3_RTL)" CHECKS=build/checks_eco3 OWN_SIM=build/own_sim_eco3 \
  OWN_RTL_REPLACE="$(ECO3_RTL)" SIGNOFF_TOP_POWER=$(ECO3_TOP_POWER)
ECO3_MAKE = $(MAKE) --no-print-directory $(ECO3_VARS) -o $(ECO3)/14_fill.odb -o $(ECO3_PART)/14_fill.odb \
  -o $(ECO3_PART)/feq_part.gds $(addprefix -o ,$(ECO3_PART_VIEWS)) -o $(COMPACT_PART_SDC) -o $(COMPACT_PART_SHIFT_SDC)

route-eco3: $(ECO3)/14_fill.odb
	$(ECO3_MAKE) $(ECO3)/reports/final_summary.rpt $(ECO3)/reports/final_shift_timing.rpt $(ECO3)/reports/routed.png
	@head -n 1 $(ECO3)/reports/eco3_spares.rpt
	@head -n 1 $(ECO3)/reports/eco3_nets.rpt
	@cat $(ECO3)/reports/final_summary.rpt

gds-eco3: $(ECO3)/14_fill.odb
	$(ECO3_MAKE) $(ECO3)/feq_top.gds

views-eco3: $(ECO3)/14_fill.odb
	$(ECO3_MAKE) views-top

.PHONY: route-eco3 gds-eco3 views-eco3

# PROOFS OF THE LAYOUT
# The patched netlist before routing and the final one, each against the
# ECO 3 synthesis, with the used spare flops named after their registers.
eco3-proof-patch: $(ECO3)/proof_patch/proved

# The final proof takes the layout and the synthesis as they stand, so that
# a copy of the project with a fault in them builds nothing; make eco3 runs
# it after the layout.
ECO3_PROOF_INPUTS := $(ECO3)/14_fill.v $(ECO3)/12_eco3_patch.flops $(ECO3_SYNTH)/feq_top.v $(ECO3_PART_LIB)

eco3-proof:
	@for input in $(ECO3_PROOF_INPUTS); do \
	  [ -f $$input ] || { echo "PROOF FAIL missing $$input (make eco3)" >&2; exit 1; }; done
	@echo "proving $(ECO3)/14_fill.v against $(ECO3_SYNTH)/feq_top.v"
	@$(call prove_netlist,$(ECO3_SYNTH)/feq_top.v,$(ECO3)/14_fill.v,$(ECO3)/proof_final,$(ECO3)/12_eco3_patch.flops,$(ECO3_PART_LIB)) || \
	  { echo "PROOF FAIL $(ECO3)/14_fill.v differs from $(ECO3_SYNTH)/feq_top.v" >&2; exit 1; }
	@echo "PROOF PASS $(ECO3)/14_fill.v equals $(ECO3_SYNTH)/feq_top.v"

.PHONY: eco3-proof-patch eco3-proof

# LAYERS THAT CHANGED
# The base's and the ECO's GDS compared layer by layer. A metal-only change
# shows on metal and via layers alone, and on none from V6 up.
$(ECO3)/reports/eco3_layers.rpt: $(ECO3_BASE)/feq_top.gds $(ECO3)/feq_top.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py --base $(ECO3_BASE)/feq_top.gds --eco $(ECO3)/feq_top.gds --top feq_top \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@.tmp
	mv $@.tmp $@

ifneq ($(TOP),$(ECO3))
$(ECO3)/feq_top.gds: $(ECO3)/14_fill.odb
	$(ECO3_MAKE) $@
endif

eco3-layers: $(ECO3)/reports/eco3_layers.rpt
	@cat $<

# The same table on the routed database with its extracted parasitics.
$(ECO3)/reports/eco3_routed_timing.rpt: $(ECO3)/14_fill.odb $(ECO3)/14_fill.spef flow/feq_top/eco_patch_timing.tcl
	$(ECO3_ENV) ECO_TIMING_ROUTED=1 $(call layout,flow/feq_top/eco_patch_timing.tcl,$(ECO3)/logs/eco3_routed_timing.log) > /dev/null
	@tail -n 1 $@

# ECO 3
eco3: route-eco3 gds-eco3 views-eco3 eco3-layers $(ECO3)/reports/eco3_routed_timing.rpt $(ECO3_SYNTH)/feq_top.v
	$(MAKE) --no-print-directory eco3-proof
	@head -n 1 $(ECO3)/reports/eco3_spares.rpt
	@head -n 1 $(ECO3)/reports/eco3_layers.rpt

.PHONY: eco3-layers eco3

# OWN CHECKS OF THE ECO 3 TOP
# The compact release's own checks on the ECO's database with the compact
# partition, both taken as they stand: flat timing with hold in both modes,
# clock, SLVT, layout, IR, the spare inventory (used and free after the fix),
# hold buffers, the setup floor on the ECO top's flow, sign-off and flat
# figures, and the gating report.
ECO3_CHECKS := build/checks_eco3
ECO3_CHECK_VARS = $(ECO3_VARS) HOLD_LIMIT=$(COMPACT_HOLD_LIMIT) FLOOR_PS=$(COMPACT_FLOOR_PS) \
  SIGNOFF_PART_CONFIG=signoff/feq_part_compact.toml SIGNOFF_TOP_CONFIG=signoff/feq_top_eco3.toml \
  FLOOR_TOP_SIGNOFF=build/signoff/feq_top_eco3/report.json
ECO3_OWN = $(MAKE) --no-print-directory $(ECO3_CHECK_VARS) SCAN_TOP_NETLIST=$(ECO3)/14_fill.v \
  STATUS_FLOPS=$(ECO3)/12_eco3_patch.flops \
  -o $(ECO3_PART)/14_fill.odb -o $(ECO3)/14_fill.odb -o $(COMPACT_PART_SDC) -o $(COMPACT_PART_SHIFT_SDC)

own-checks-eco3: $(ECO3_SOURCES)/applied
	$(ECO3_OWN) -k own-checks check-hold-buffers check-floor check-gating check-status-word

check-scan-eco3: $(ECO3)/reports/scan_chains.rpt
	$(ECO3_OWN) check-scan

check-xprop-eco3: $(ECO3_SOURCES)/applied
	$(ECO3_OWN) check-xprop

check-cpe-path-eco3: $(ECO3_SOURCES)/applied
	$(ECO3_OWN) check-cpe-path

ECO3_ONE_CHECKS := $(addsuffix -eco3,$(sort $(OWN_CHECKS) check-inventory check-hold-buffers check-floor \
  check-gating check-status-word) check-scan-part check-scan-top)

$(ECO3_ONE_CHECKS): %-eco3:
	$(ECO3_OWN) $*

check-xprop-part-eco3 check-xprop-top-eco3: %-eco3: $(ECO3_SOURCES)/applied
	$(ECO3_OWN) $*

check-views-eco3: $(ECO3_SOURCES)/applied
	$(ECO3_OWN) HANDOFF_WORK=build/handoff_work_eco3 check-views

.PHONY: own-checks-eco3 check-scan-eco3 check-xprop-eco3 check-cpe-path-eco3 $(ECO3_ONE_CHECKS) \
  check-xprop-part-eco3 check-xprop-top-eco3 check-views-eco3

# ECO 3 keeps every chain as the base stitched it (the used spare flops stay
# in their chains, only their D moves), so the base's chain report is the
# ECO top's. The scan shift check on the ECO's netlist runs those chains.
$(ECO3)/reports/scan_chains.rpt: $(ECO3_BASE)/reports/scan_chains.rpt $(ECO3)/14_fill.odb
	cp $< $@

# POWER AND IR
# The peak window as sign-off runs it, and the training window with the
# compact partition's run of that window as the partitions' power.
power-top-eco3:
	signoff run signoff/feq_top_eco3.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_eco3

power-train-eco3: $(POWER_WINDOWS)/windows.txt
	@[ -f build/signoff/feq_part_compact_train/report.json ] || \
	  { echo "FAIL power-train-eco3: no training window run of the compact partition (make power-train-compact)" >&2; exit 1; }
	python3 scripts/power_windows.py top-table --table $(POWER_WINDOWS)/train.toml \
	  --part-report build/signoff/feq_part_compact_train/report.json --out $(POWER_WINDOWS)/train_eco3_top.toml
	signoff run signoff/feq_top_eco3.toml --only power -j $(CHECK_THREADS) \
	  -D power_window=$(POWER_WINDOWS)/train_eco3_top.toml \
	  -D part_report=build/signoff/feq_part_compact_train/report.json --out build/signoff/feq_top_eco3_train

ECO3_TRAIN_PART_POWER ?= build/signoff/feq_part_compact_train/power/instances.tsv
ECO3_TRAIN_TOP_POWER ?= build/signoff/feq_top_eco3_train/power/instances.tsv

check-ir-train-eco3:
	$(ECO3_OWN) check-ir SIGNOFF_PART_POWER=$(ECO3_TRAIN_PART_POWER) SIGNOFF_TOP_POWER=$(ECO3_TRAIN_TOP_POWER) \
	  CHECKS=build/checks_eco3_train IR_LOAD="the training window"

.PHONY: power-top-eco3 power-train-eco3 check-ir-train-eco3

# FROZEN LIST
# The except list of the ECO's [frozen] table must name exactly the cells
# that the change reports give: the used spares and the cells whose pins the
# patch cuts.
eco3-frozen-list:
	python3 scripts/eco_frozen_list.py --config signoff/feq_top_eco3.toml \
	  --spares $(ECO3)/reports/eco3_spares.rpt --cuts $(ECO3)/reports/eco3_nets.rpt

.PHONY: eco3-frozen-list

# STATUS WORD CROSSING
# Each bit of the status word crosses from its own hold register, loaded when
# a transfer starts, to its own value register, loaded on the synchronized
# request, within the constraints' bound. STATUS_FLOPS names the used spare
# flops' registers.
STATUS_WIDTH ?= 21
STATUS_FLOPS ?=

check-status-word: private TOOL_THREADS := $(CHECK_THREADS)
check-status-word:
	rm -rf $(CHECKS)/status_word $(CHECKS)/status_word.rpt
	mkdir -p $(CHECKS)/status_word
	$(FLAT_ENV) FLAT_OUT=$(CHECKS)/status_word FLAT_MODE=func FLAT_CORNER=ss STATUS_WIDTH=$(STATUS_WIDTH) \
	  STATUS_FLOPS=$(STATUS_FLOPS) $(call check_session,scripts/check_status_word.tcl,$(CHECKS)/status_word/func_ss.log)
	tclsh scripts/check_summary.tcl "status word" $(CHECKS)/status_word.rpt $(CHECKS)/status_word/func_ss.items

.PHONY: check-status-word

# SIGN-OFF OF RELEASE 1.6
# The compact levels' chain, then the ECO top's.
signoff-1600: compact eco3
	scripts/signoff_all.sh release15 release16

.PHONY: signoff-1600

# HAND-OFF OF RELEASE 1.6
# The compact release's full hand-off with the ECO top in place of the
# compact one, and the ECO's own reports: changed layers, used spares, the
# change list, the route checks, the paths through the patch at global
# route, the status word's crossing and the inventory after the fix.
HANDOFF_1600 := build/handoff_1600
ECO3_HANDOFF_FILES := $(COMPACT_PART)/reports/recover.rpt:reports/power/recover_feq_part.rpt \
  $(ECO3_CHECKS)/gating/feq_part.rpt:reports/power/gating_feq_part.rpt \
  $(ECO3_CHECKS)/gating/feq_top.rpt:reports/power/gating_feq_top.rpt \
  $(ECO3_CHECKS)/inventory.rpt:reports/spares/inventory.rpt \
  $(ECO3_CHECKS)/hold/feq_part.rpt:reports/timing/hold_buffers_feq_part.rpt \
  $(ECO3_CHECKS)/hold/feq_top.rpt:reports/timing/hold_buffers_feq_top.rpt \
  $(COMPACT_CONTEXT):reports/timing/feq_part_layout_context.sdc \
  $(COMPACT_MARGINS):reports/timing/feq_part_layout_margins.sdc \
  $(ECO3)/reports/eco3_layers.rpt:reports/eco3/layers.rpt \
  $(ECO3)/reports/eco3_spares.rpt:reports/eco3/spares_used.rpt \
  $(ECO3)/reports/eco3_nets.rpt:reports/eco3/changes.rpt \
  $(ECO3)/reports/eco3_checks.rpt:reports/eco3/route_checks.rpt \
  $(ECO3)/reports/eco3_patch_timing.rpt:reports/eco3/patch_timing.rpt \
  $(ECO3_CHECKS)/status_word.rpt:reports/eco3/status_word.rpt

handoff-1600: compact eco3 $(ECO3)/reports/scan_chains.rpt
	$(MAKE) --no-print-directory -k check-inventory-eco3 check-gating-eco3 check-hold-buffers-eco3 \
	  check-status-word-eco3 eco3-layers
	$(ECO3_OWN) HANDOFF=$(HANDOFF_1600) HANDOFF_WORK=build/handoff_work_1600 HANDOFF_EXTRA_FILES="$(ECO3_HANDOFF_FILES)" \
	  HANDOFF_README_ARGS="--compact --eco3" handoff

# Timing excerpts of the release 1.6 hand-off, for the run records
handoff-excerpts-1600:
	$(PYTHON_EXE) scripts/timing_excerpts.py --handoff $(HANDOFF_1600) --out runs/handoff-timing-1600.rst \
	  --target handoff-excerpts-1600 --title "Hand-off timing excerpts, release 1.6"

.PHONY: handoff-1600 handoff-excerpts-1600

# PICTURES
# The routed ECO top and its spare map: every spare cell, the ones that ECO 3
# uses marked.
$(ECO3)/reports/spare_map.png: $(ECO3)/14_fill.def $(ECO3)/reports/eco3_spares.rpt $(ECO3_PART_LEF) scripts/spare_map.py \
  scripts/layout_image.py
	python3 scripts/spare_map.py --def $(ECO3)/14_fill.def $(addprefix --lef ,$(ASAP7_LEFS) $(ECO3_PART_LEF)) \
	  --used $(ECO3)/reports/eco3_spares.rpt --out $@

doc-images-1600: eco3 $(ECO3)/reports/spare_map.png
	convert $(ECO3)/reports/routed.png -resize 600x doc/images/feq_top_eco3_routed.png
	convert $(ECO3)/reports/spare_map.png -resize 1200x doc/images/feq_top_eco3_spare_map.png

.PHONY: doc-images-1600
