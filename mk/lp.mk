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
