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
