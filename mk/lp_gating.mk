# CLOCK GATING OF THE POWER COPY
# The reference copy holds every power patch but the gating's, so the proof
# compares the gated copy with release 1.3's logic and release 1.4's other
# changes. The column reads change the macros' pins and have a unit bench of
# their own.
LP_GATING_PATCH := lp/lp_3_gating.patch
LP_REF_SOURCES := build/lp_ref/src
LP_REF_PATCHES := $(filter-out $(LP_GATING_PATCH),$(LP_PATCHES))
LP_REF_RTL = $(addprefix $(LP_REF_SOURCES)/,$(RTL))

$(LP_REF_SOURCES)/inputs.hash: FORCE $(LP_REF_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(LP_REF_SOURCES)/applied: $(LP_REF_SOURCES)/inputs.hash
	$(call apply_patches,$(LP_REF_SOURCES),$(LP_REF_PATCHES))

$(LP_REF_RTL): $(LP_REF_SOURCES)/applied ;

lp-ref-sources: $(LP_REF_SOURCES)/applied

# Both levels' synthesis of the power copy, as sign-off reads it, made by the
# power copy's own rules
LP_SYNTH := build/synth_lp
LP_PART_SDC := constraints/feq_part_1200_func.sdc
LP_GATING_THREADS ?= 3
LP_SYNTH_MAKE = $(LP_MAKE) TOOL_THREADS=$(TOOL_THREADS)

# PROOF
# Each level's netlist against the reference copy's RTL, every clock gate
# taken as the load enable of its flops.
LP_PROOF := build/lp_proof

lp-proof lp-proof-%: private TOOL_THREADS := $(LP_GATING_THREADS)

lp-proof-part: $(LP_SOURCES)/applied $(LP_REF_SOURCES)/applied
	$(LP_SYNTH_MAKE) synth-part
	$(call prove_gates,$(LP_SYNTH)/feq_part/feq_part.v,$(LP_SYNTH)/feq_part/stages,$(LP_PROOF)/feq_part,clk,feq_part,$(LP_REF_RTL))

lp-proof-top: $(LP_SOURCES)/applied $(LP_REF_SOURCES)/applied
	$(LP_SYNTH_MAKE) synth-top
	$(call prove_gates,$(LP_SYNTH)/feq_top/feq_top.v,$(LP_SYNTH)/feq_top/stages,$(LP_PROOF)/feq_top,clk apb_clk,feq_top,$(LP_REF_RTL))

lp-proof: lp-proof-part lp-proof-top lp-proof-stores

# BIN STORES
# The restructure of feq_inv's bin stores alone (lp/lp_2_stores.patch), its
# synthesis proved against the copy with the column read only: the same
# registers under new names, all on the ungated clock.
LP_STORES_PATCH := lp/lp_2_stores.patch
LP_COLREAD_SOURCES := build/lp_colread/src
LP_COLREAD_PATCHES := $(filter-out $(LP_STORES_PATCH) $(LP_GATING_PATCH),$(LP_PATCHES))
LP_COLREAD_RTL = $(addprefix $(LP_COLREAD_SOURCES)/,$(RTL))
LP_STORES := $(LP_PROOF)/stores

$(LP_COLREAD_SOURCES)/inputs.hash: FORCE $(LP_COLREAD_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(LP_COLREAD_SOURCES)/applied: $(LP_COLREAD_SOURCES)/inputs.hash
	$(call apply_patches,$(LP_COLREAD_SOURCES),$(LP_COLREAD_PATCHES))

$(LP_STORES)/synth/feq_part.v: private TOOL_THREADS := $(LP_GATING_THREADS)
$(LP_STORES)/synth/feq_part.v: $(LP_REF_SOURCES)/applied
	mkdir -p $(@D)
	SYNTH_TOP=feq_part SYNTH_OUT=$(@D) SYNTH_SDC=$(LP_PART_SDC) SYNTH_RTL="$(LP_REF_RTL)" \
	  SYNTH_BLACKBOX= $(SYNTHESIZE) > $(@D)/synth.log 2>&1

lp-proof-stores: $(LP_STORES)/synth/feq_part.v $(LP_COLREAD_SOURCES)/applied
	$(call prove_gates,$<,$(LP_STORES)/synth/stages,$(LP_STORES)/proof,clk,feq_part,$(LP_COLREAD_RTL))

.PHONY: lp-proof-stores

# The gated copy with one gate closed in reset, synthesized and proved. The
# target passes only when the proof finds a difference (exit 1).
LP_FAULT := $(LP_PROOF)/fault
LP_FAULT_PATCH := tests/faults/gate_closed_in_reset.patch

$(LP_FAULT)/src/applied: $(LP_SOURCES)/applied $(LP_FAULT_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SOURCES)/rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(LP_FAULT_PATCH)
	touch $@

$(LP_FAULT)/synth/feq_part.v: private TOOL_THREADS := $(LP_GATING_THREADS)
$(LP_FAULT)/synth/feq_part.v: $(LP_FAULT)/src/applied
	mkdir -p $(@D)
	SYNTH_TOP=feq_part SYNTH_OUT=$(@D) SYNTH_SDC=$(LP_PART_SDC) SYNTH_RTL="$(addprefix $(LP_FAULT)/src/,$(RTL))" \
	  SYNTH_BLACKBOX= $(SYNTHESIZE) > $(@D)/synth.log 2>&1

lp-proof-fault: $(LP_FAULT)/synth/feq_part.v $(LP_REF_SOURCES)/applied
	$(call prove_gates,$<,$(LP_FAULT)/synth/stages,$(LP_FAULT)/proof,clk,feq_part,$(LP_REF_RTL)); \
	  status=$$?; [ $$status -eq 1 ] && echo "FAULT FOUND gate closed in reset" || \
	  { echo "FAULT MISSED gate closed in reset (proof exit $$status)" >&2; exit 1; }

# GATING REPORT
# For each unit the flops behind a clock gate, and each gate's fanout. It fails
# on a bank gate with fewer than eight flops, a gate whose test enable is not
# scan_en, a gate behind another gate, or an instance that appears twice.
GATING := build/lp_gating
GATING_PART_NETLIST ?= $(LP_SYNTH)/feq_part/feq_part.v
GATING_TOP_NETLIST ?= $(LP_SYNTH)/feq_top/feq_top.v

gating-report-lp gating-report-fault: private TOOL_THREADS := $(LP_GATING_THREADS)

gating-report-lp: $(LP_SOURCES)/applied
	$(LP_SYNTH_MAKE) synth-part synth-top
	mkdir -p $(GATING)
	python3 scripts/gating_report.py --netlist $(GATING_PART_NETLIST) --top feq_part --out $(GATING)/feq_part.rpt
	python3 scripts/gating_report.py --netlist $(GATING_TOP_NETLIST) --top feq_top --out $(GATING)/feq_top.rpt

# The partition's netlist with the delay line's head gate cut to seven flops
# and one flop written twice. The target passes only when the report fails.
gating-report-fault: $(LP_SOURCES)/applied
	$(LP_SYNTH_MAKE) synth-part
	mkdir -p $(GATING)/fault
	python3 tests/faults/gate_fanout_short.py --netlist $(GATING_PART_NETLIST) --gate u_delay.u_head_gate.u_icg \
	  --out $(GATING)/fault/feq_part.v
	! python3 scripts/gating_report.py --netlist $(GATING)/fault/feq_part.v --top feq_part \
	  --out $(GATING)/fault/feq_part.rpt

.PHONY: lp-ref-sources lp-proof lp-proof-part lp-proof-top lp-proof-fault gating-report-lp gating-report-fault
