# SPEED GRADE 1,200 MHZ (RELEASE 1.2)
# The release 1.1 function with clk at 833.3 ps, on the release's outline,
# partition placement, pins and pin order. The grade is the release's make
# rules run again with the variables below: its own sources, constraints and
# folders. The release's flow settings close it as they stand. The release's defaults stay as they are, so
# release 1.0 and ECO 1 build as before.

# SOURCES
# The released files with the ECO 1 patches and then the grade's own, in
# name order, applied to a copy.
G1200_SOURCES := build/grade1200/src
G1200_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade/g1200_*.patch))
G1200_RTL = $(addprefix $(G1200_SOURCES)/,$(RTL))

$(G1200_SOURCES)/inputs.hash: FORCE $(G1200_PATCHES) $(ECO1_COPIED)
	@$(call stamp,$@,$^)

$(G1200_SOURCES)/applied: $(G1200_SOURCES)/inputs.hash
	$(call apply_patches,$(G1200_SOURCES),$(G1200_PATCHES))

$(G1200_RTL): $(G1200_SOURCES)/applied ;

grade1200-sources: $(G1200_SOURCES)/applied

.PHONY: grade1200-sources

# VARIABLES OF THE GRADE
G1200_PART := build/feq_part_1200
G1200_TOP := build/feq_top_1200
G1200_CHECKS := build/checks_1200
G1200_VARS = SYNTH=build/synth_1200 PART=$(G1200_PART) TOP=$(G1200_TOP) \
  PART_SDC=constraints/feq_part_1200_func.sdc PART_SHIFT_SDC=constraints/feq_part_1200_shift.sdc \
  TOP_SDC=constraints/feq_top_1200_func.sdc TOP_SHIFT_SDC=constraints/feq_top_1200_shift.sdc \
  TOP_RTL="$(G1200_RTL)" \
  CHECKS=$(G1200_CHECKS) OWN_SIM=build/own_sim_1200 OWN_RTL_REPLACE="$(G1200_RTL)" \
  SIGNOFF_PART_POWER=build/signoff/feq_part_1200/power/instances.tsv \
  SIGNOFF_TOP_POWER=build/signoff/feq_top_1200/power/instances.tsv
G1200_MAKE = $(MAKE) --no-print-directory $(G1200_VARS)

# LAYOUT OF BOTH LEVELS
synth-1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) synth-part synth-top

place-part-1200:
	$(G1200_MAKE) place-part

route-part-1200:
	$(G1200_MAKE) route-part

views-part-1200:
	$(G1200_MAKE) views-part gds-part

place-top-1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) place-top

route-top-1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) route-top

grade1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) route-part gds-part views-part route-top gds-top views-top

.PHONY: synth-1200 place-part-1200 route-part-1200 views-part-1200 place-top-1200 route-top-1200 grade1200

# PLACED REPORTS AND PICTURES
place-1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) place-part place-top

doc-images-1200: grade1200
	convert $(G1200_PART)/reports/routed.png -resize 900x doc/images/feq_part_1200_routed.png
	convert $(G1200_TOP)/reports/routed.png -resize 900x doc/images/feq_top_1200_routed.png

.PHONY: place-1200 doc-images-1200
