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
