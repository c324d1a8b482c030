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
ECO2_BASE := build/feq_top_spares
ECO2_PART := build/feq_part_spares

eco2-proof%: private TOOL_THREADS := $(TOP_THREADS)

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
