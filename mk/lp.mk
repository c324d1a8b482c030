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
# own, spare groups as in release 1.3 and power recovery after routing.
LP_PART := build/feq_part_lp
LP_TOP := build/feq_top_lp
LP_CHECKS := build/checks_lp
LP_PART_POWER ?= build/signoff/feq_part_lp/power/instances.tsv
LP_TOP_POWER ?= build/signoff/feq_top_lp/power/instances.tsv
LP_LEVEL_VARS = SPARES=groups RECOVER=power SYNTH=build/synth_lp PART=$(LP_PART) TOP=$(LP_TOP) \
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
