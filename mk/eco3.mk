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
  ECO_SPARES='$(ECO3_SPARES)'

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

eco3-proof: $(ECO3)/14_fill.v $(ECO3)/12_eco3_patch.flops $(ECO3_SYNTH)/feq_top.v
	$(call prove_netlist,$(ECO3_SYNTH)/feq_top.v,$<,$(ECO3)/proof_final,$(ECO3)/12_eco3_patch.flops,$(ECO3_PART_LIB))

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

# ECO 3
eco3: route-eco3 gds-eco3 views-eco3 eco3-proof eco3-layers
	@head -n 1 $(ECO3)/reports/eco3_spares.rpt
	@head -n 1 $(ECO3)/reports/eco3_layers.rpt

.PHONY: eco3-layers eco3
