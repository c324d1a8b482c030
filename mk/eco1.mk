# ECO 1: COMMON-PHASE CONTROL
# The released sources stay as they are. The change is a set of patches in
# eco/, applied in order to a copy of the RTL, the reference model and the
# benches, from which the top is synthesized again. The layout is a script on
# the released top database.
ECO1_SOURCES := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := $(RTL) $(wildcard model/*.sv tb/*.sv sim/*.sv tests/unit/top/*)
ECO1_RTL = $(addprefix $(ECO1_SOURCES)/,$(RTL))

$(ECO1_SOURCES)/inputs.hash: FORCE $(ECO1_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(ECO1_SOURCES)/applied: $(ECO1_SOURCES)/inputs.hash
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/model $(ECO1_SOURCES)/tb $(ECO1_SOURCES)/sim $(ECO1_SOURCES)/tests
	mkdir -p $(ECO1_SOURCES)
	cp --parents $(ECO1_COPIED) $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCES) < $$patch || exit 1; \
	done
	printf "%s\n" $(ECO1_PATCHES) > $@

eco1-sources: $(ECO1_SOURCES)/applied

.PHONY: eco1-sources
