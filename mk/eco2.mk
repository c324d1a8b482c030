# ECO 2: PHASOR MEANING (RELEASE 1.3)
# The grade's sources with the ECO 2 patches applied after ECO 1's and the
# grade's, in name order, to a copy. The partitions do not change.
ECO2_SOURCES := build/eco2/src
ECO2_PATCHES := $(G1200_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL = $(addprefix $(ECO2_SOURCES)/,$(RTL))

$(ECO2_SOURCES)/inputs.hash: FORCE $(ECO2_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(ECO2_SOURCES)/applied: $(ECO2_SOURCES)/inputs.hash
	$(call apply_patches,$(ECO2_SOURCES),$(ECO2_PATCHES))

$(ECO2_RTL): $(ECO2_SOURCES)/applied ;

eco2-sources: $(ECO2_SOURCES)/applied

.PHONY: eco2-sources

# SYNTHESIS OF THE ECO 2 TOP
# The reference of the metal-only change, at the grade's period. The layout is
# not built from it.
ECO2_SYNTH := build/synth_eco2/feq_top
ECO2_SDC := constraints/feq_top_1200_func.sdc

$(ECO2_SYNTH)/inputs.hash: FORCE $(ECO2_RTL) $(ECO2_SDC) tools/synth.tcl tools/tools.mk
	@$(call stamp,$@,$^)

$(ECO2_SYNTH)/feq_top.v: $(ECO2_SYNTH)/inputs.hash
	mkdir -p $(@D)
	SYNTH_TOP=feq_top SYNTH_OUT=$(@D) SYNTH_SDC=$(ECO2_SDC) SYNTH_RTL="$(ECO2_RTL)" SYNTH_BLACKBOX=feq_part \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	scripts/cell_summary.sh $(@D)/cells.rpt | tee $(@D)/summary.rpt

synth-eco2: $(ECO2_SYNTH)/feq_top.v

.PHONY: synth-eco2

# COUNT OF THE CHANGE
# The registers that ECO 2 adds, by type, and the gates that serve only them,
# against the grade's synthesis: the spare grid near the change must hold
# twice as many.
ECO2_COUNT := $(ECO2_SYNTH)/eco2_count.rpt

$(ECO2_COUNT): $(ECO2_SYNTH)/feq_top.v build/synth_1200/feq_top/feq_top.v scripts/eco_count.py
	python3 scripts/eco_count.py --netlist $(ECO2_SYNTH)/feq_top.v --registers $(ECO2_SYNTH)/registers.tsv \
	  --base-registers build/synth_1200/feq_top/registers.tsv | tee $@.tmp
	mv $@.tmp $@

eco2-count: $(ECO2_COUNT)

.PHONY: eco2-count

# THE PATCH
# A hand-written netlist of spare cell types at the nets that the 64 phasor
# bits share, the meaning logic behind them and the two ID read terms, with
# the pins that it cuts.
ECO2 := build/feq_top_eco2
ECO2_PATCH := eco/eco2_4_layout.txt
ECO2_BASE := $(SPARES_TOP)
ECO2_PART := $(SPARES_PART)

eco2-proof eco2-proof%: private TOOL_THREADS := $(TOP_THREADS)

# SPARES BASE
# Built by its own rules where it is missing. The guards keep these rules out
# of the sub-makes in which the base or its partition is the level itself.
ECO2_PART_VIEWS := $(ECO2_PART)/views/feq_part.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO2_PART)/views/feq_part_$(call view_name,$(mode),$(corner)).lib))

ifneq ($(TOP),$(ECO2_BASE))
$(ECO2_BASE)/14_fill.odb $(ECO2_BASE)/14_fill.v $(ECO2_BASE)/spares.tsv $(ECO2_BASE)/feq_top.gds:
	$(MAKE) --no-print-directory spares
endif

ifneq ($(PART),$(ECO2_PART))
$(ECO2_PART_VIEWS) $(ECO2_PART)/feq_part.gds:
	$(MAKE) --no-print-directory spares
endif

# PROOF BEFORE LAYOUT
# The patch as new cells on a base's routed netlist, proved against the ECO 2
# synthesis: on the grade's top, and on the spares base, whose free spare
# flops the proof takes out.
# $(call eco2_patch_proof,NAME,NETLIST,PARTITION_LIB)
define eco2_patch_proof
$(ECO2)/proof_$(1)/patched.v: $(2) $(ECO2_PATCH) scripts/eco_patch.py
	mkdir -p $$(@D)
	python3 scripts/eco_patch.py --patch $(ECO2_PATCH) --netlist $(2) --out $$@.tmp \
	  --report $$(@D)/patch.rpt --flops $$(@D)/spare_flops.txt
	mv $$@.tmp $$@

eco2-proof-$(1): $(ECO2)/proof_$(1)/patched.v $(ECO2_SYNTH)/feq_top.v $(3)
	$$(call prove_netlist,$(ECO2_SYNTH)/feq_top.v,$$<,$(ECO2)/proof_$(1)/equiv,$(ECO2)/proof_$(1)/spare_flops.txt,$(3))

.PHONY: eco2-proof-$(1)
endef

$(eval $(call eco2_patch_proof,grade,build/feq_top_1200/14_fill.v,build/feq_part_1200/views/feq_part_ss.lib))
$(eval $(call eco2_patch_proof,base,$(ECO2_BASE)/14_fill.v,$(ECO2_PART)/views/feq_part_ss.lib))

# LAYOUT
# A script on the spares base's routed database, which it reads and never
# writes: the patch is mapped onto free spares and wired, only the changed
# nets are routed, in a session where every other net is held, and their
# wiring is spliced into the patched DEF. No cell is added, moved or resized.
ECO2_SDC := constraints/feq_top_1200_func.sdc
ECO2_SHIFT_SDC := constraints/feq_top_1200_shift.sdc
ECO2_PART_LEF := $(ECO2_PART)/views/feq_part.lef
ECO2_PART_LIB := $(ECO2_PART)/views/feq_part_ss.lib
ECO2_PART_LIB_FF := $(ECO2_PART)/views/feq_part_ff.lib
ECO2_SPARES ?= spare_*
ECO2_COMMON := flow/common/setup.tcl flow/common/spares.tcl flow/feq_top/config.tcl $(ECO2_SDC) $(ECO2_PART_LEF) \
  $(ECO2_PART_LIB) $(ECO2_PART_LIB_FF)
ECO2_ENV = FLOW_DESIGN=feq_top FLOW_BUILD=$(ECO2) FLOW_SDC=$(ECO2_SDC) FLOW_THREADS=$(TOOL_THREADS) FLOW_SPARES=groups \
  FLOW_PART_LEF=$(ECO2_PART_LEF) FLOW_PART_LIB=$(ECO2_PART_LIB) FLOW_PART_LIB_FF=$(ECO2_PART_LIB_FF) \
  ECO2_START_DB=$(ECO2_BASE)/14_fill.odb ECO2_PATCH=$(ECO2_PATCH) ECO2_SPARES='$(ECO2_SPARES)'

ifneq ($(TOP),$(ECO2))

$(ECO2)/%: private TOOL_THREADS := $(TOP_THREADS)

$(ECO2)/12_eco2_patch.hash: FORCE $(ECO2_BASE)/14_fill.odb $(ECO2_BASE)/spares.tsv $(ECO2_PATCH) \
  flow/feq_top/eco2_spares.tcl flow/feq_top/levels.tcl $(ECO2_COMMON)
	@$(call stamp,$@,$^)

# The base's spare record comes along, so that the stage checks of this
# folder find every spare in place and at its size.
$(ECO2)/12_eco2_patch.odb: $(ECO2)/12_eco2_patch.hash
	mkdir -p $(ECO2)/logs
	cp $(ECO2_BASE)/spares.tsv $(ECO2)/spares.tsv
	$(ECO2_ENV) $(call layout,flow/feq_top/eco2_spares.tcl,$(ECO2)/logs/12_eco2_patch.log)

$(ECO2)/12_eco2_patch.def $(ECO2)/12_eco2_patch.v $(ECO2)/12_eco2_patch.nets $(ECO2)/12_eco2_patch.flops: \
  $(ECO2)/12_eco2_patch.odb

# Nothing is routed before the patched netlist is proved.
$(ECO2)/proof_patch/proved: $(ECO2)/12_eco2_patch.v $(ECO2)/12_eco2_patch.flops $(ECO2_SYNTH)/feq_top.v
	rm -f $@
	$(call prove_netlist,$(ECO2_SYNTH)/feq_top.v,$<,$(@D),$(ECO2)/12_eco2_patch.flops,$(ECO2_PART_LIB))
	touch $@

$(ECO2)/12_eco2_route.hash: FORCE $(ECO2)/12_eco2_patch.def $(ECO2)/12_eco2_patch.nets $(ECO2)/proof_patch/proved \
  flow/feq_top/eco2_route.tcl $(ECO2_COMMON)
	@$(call stamp,$@,$^)

$(ECO2)/12_eco2_route.def: $(ECO2)/12_eco2_route.hash
	$(ECO2_ENV) $(call layout,flow/feq_top/eco2_route.tcl,$(ECO2)/logs/12_eco2_route.log)

$(ECO2)/13_eco2_route.def: $(ECO2)/12_eco2_patch.def $(ECO2)/12_eco2_route.def $(ECO2)/12_eco2_patch.nets \
  scripts/def_splice.py
	python3 scripts/def_splice.py --patched $(ECO2)/12_eco2_patch.def --routed $(ECO2)/12_eco2_route.def \
	  --nets $(ECO2)/12_eco2_patch.nets --out $@.tmp
	mv $@.tmp $@

$(ECO2)/14_fill.hash: FORCE $(ECO2)/13_eco2_route.def flow/feq_top/eco2_finish.tcl $(ECO2_COMMON)
	@$(call stamp,$@,$^)

$(ECO2)/14_fill.odb: $(ECO2)/14_fill.hash
	$(ECO2_ENV) $(call layout,flow/feq_top/eco2_finish.tcl,$(ECO2)/logs/14_fill.log)

$(ECO2)/14_fill.def $(ECO2)/14_fill.v: $(ECO2)/14_fill.odb

endif

# REPORTS, GDS AND VIEWS
# The release's rules, run on this folder as the top's, with the spares
# partition's views and GDS. The final database and the spares partition are
# taken as they stand, so nothing above them is built again there.
ECO2_TOP_POWER ?= build/signoff/feq_top_eco2/power/instances.tsv
ECO2_VARS = SPARES=groups SYNTH=build/synth_1200 PART=$(ECO2_PART) TOP=$(ECO2) \
  PART_SDC=constraints/feq_part_1200_func.sdc PART_SHIFT_SDC=constraints/feq_part_1200_shift.sdc \
  TOP_SDC=$(ECO2_SDC) TOP_SHIFT_SDC=$(ECO2_SHIFT_SDC) TOP_RTL="$(ECO2_RTL)" \
  CHECKS=build/checks_eco2 OWN_SIM=build/own_sim_eco2 OWN_RTL_REPLACE="$(ECO2_RTL)" \
  SIGNOFF_PART_POWER=$(SPARES_PART_POWER) \
  SIGNOFF_TOP_POWER=$(ECO2_TOP_POWER)
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_VARS) -o $(ECO2)/14_fill.odb -o $(ECO2_PART)/feq_part.gds \
  $(addprefix -o ,$(ECO2_PART_VIEWS))

route-eco2: $(ECO2)/14_fill.odb
	$(ECO2_MAKE) $(ECO2)/reports/final_summary.rpt $(ECO2)/reports/final_shift_timing.rpt $(ECO2)/reports/routed.png
	@head -n 1 $(ECO2)/reports/eco2_spares.rpt
	@head -n 1 $(ECO2)/reports/eco2_nets.rpt
	@cat $(ECO2)/reports/final_summary.rpt

gds-eco2: $(ECO2)/14_fill.odb
	$(ECO2_MAKE) $(ECO2)/feq_top.gds

views-eco2: $(ECO2)/14_fill.odb
	$(ECO2_MAKE) views-top

.PHONY: route-eco2 gds-eco2 views-eco2

# PROOFS OF THE LAYOUT
# The patched netlist before routing and the final one, each against the
# ECO 2 synthesis, with the used spare flops named after their registers.
eco2-proof-patch: $(ECO2)/proof_patch/proved

eco2-proof: $(ECO2)/14_fill.v $(ECO2)/12_eco2_patch.flops $(ECO2_SYNTH)/feq_top.v
	$(call prove_netlist,$(ECO2_SYNTH)/feq_top.v,$<,$(ECO2)/proof_final,$(ECO2)/12_eco2_patch.flops,$(ECO2_PART_LIB))

.PHONY: eco2-proof-patch eco2-proof

# SCAN SHIFT
# The release's shift simulation through every chain of the ECO top, the
# used spare flops among them, with the spares partition as it stands.
check-scan-eco2: $(ECO2)/14_fill.odb
	$(ECO2_MAKE) -o $(ECO2_PART)/14_fill.v SCAN_TOP_NETLIST=$(ECO2)/14_fill.v check-scan-top

.PHONY: check-scan-eco2

# LAYERS THAT CHANGED
# The base's and the ECO's GDS compared layer by layer. A metal-only change
# shows on metal and via layers alone, and on none from V6 up.
$(ECO2)/reports/eco2_layers.rpt: $(ECO2_BASE)/feq_top.gds $(ECO2)/feq_top.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py --base $(ECO2_BASE)/feq_top.gds --eco $(ECO2)/feq_top.gds --top feq_top \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@.tmp
	mv $@.tmp $@

ifneq ($(TOP),$(ECO2))
$(ECO2)/feq_top.gds: $(ECO2)/14_fill.odb
	$(ECO2_MAKE) $@
endif

eco2-layers: $(ECO2)/reports/eco2_layers.rpt
	@cat $<

# ECO 2
eco2: route-eco2 gds-eco2 views-eco2 eco2-proof eco2-layers
	@head -n 1 $(ECO2)/reports/eco2_spares.rpt
	@head -n 1 $(ECO2)/reports/eco2_layers.rpt

.PHONY: eco2-layers eco2
