# SPARE CELLS (BASE OF RELEASE 1.3)
# The 1,200 MHz grade with spare groups in both levels: the grade's sources,
# synthesis, constraints and flow settings, run by the grade's sub-make with
# SPARES=groups into folders of its own. The top reads this partition's
# views.
SPARES_PART := build/feq_part_spares
SPARES_TOP := build/feq_top_spares
SPARES_CHECKS := build/checks_spares
SPARES_PART_POWER ?= build/signoff/feq_part_spares/power/instances.tsv
SPARES_TOP_POWER ?= build/signoff/feq_top_spares/power/instances.tsv
SPARES_LEVEL_VARS = SPARES=groups SYNTH=build/synth_1200 PART=$(SPARES_PART) TOP=$(SPARES_TOP) \
  PART_SDC=constraints/feq_part_1200_func.sdc PART_SHIFT_SDC=constraints/feq_part_1200_shift.sdc \
  TOP_SDC=constraints/feq_top_1200_func.sdc TOP_SHIFT_SDC=constraints/feq_top_1200_shift.sdc \
  TOP_RTL="$(G1200_RTL)" \
  CHECKS=$(SPARES_CHECKS) OWN_SIM=build/own_sim_spares OWN_RTL_REPLACE="$(G1200_RTL)" \
  SIGNOFF_PART_POWER=$(SPARES_PART_POWER) SIGNOFF_TOP_POWER=$(SPARES_TOP_POWER)
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_LEVEL_VARS)

# LAYOUT OF BOTH LEVELS
place-spares: $(G1200_SOURCES)/applied
	$(SPARES_MAKE) place-part place-top

route-part-spares:
	$(SPARES_MAKE) route-part

route-top-spares: $(G1200_SOURCES)/applied
	$(SPARES_MAKE) route-top

spares: $(G1200_SOURCES)/applied
	$(SPARES_MAKE) route-part gds-part views-part route-top gds-top views-top

.PHONY: place-spares route-part-spares route-top-spares spares

# OWN CHECKS
# The grade's own checks and the spare inventory on these databases, as the
# grade's are run: the final databases are taken as they stand.
SPARES_CHECK_VARS = $(SPARES_LEVEL_VARS) SIGNOFF_PART_CONFIG=signoff/feq_part_spares.toml \
  SIGNOFF_TOP_CONFIG=signoff/feq_top_spares.toml
SPARES_OWN = $(MAKE) --no-print-directory $(SPARES_CHECK_VARS) SCAN_TOP_NETLIST=$(SPARES_TOP)/14_fill.v \
  -o $(SPARES_PART)/14_fill.odb -o $(SPARES_TOP)/14_fill.odb

own-checks-spares:
	$(SPARES_OWN) -k own-checks

check-scan-spares:
	$(SPARES_OWN) check-scan

check-xprop-spares: $(G1200_SOURCES)/applied
	$(SPARES_OWN) check-xprop

check-cpe-path-spares: $(G1200_SOURCES)/applied
	$(SPARES_OWN) check-cpe-path

# One check alone, as the faults of the spares top run them
SPARES_ONE_CHECKS := $(addsuffix -spares,$(sort $(OWN_CHECKS) check-inventory) check-scan-part check-scan-top)

$(SPARES_ONE_CHECKS): %-spares:
	$(SPARES_OWN) $*

check-xprop-part-spares check-xprop-top-spares: %-spares: $(G1200_SOURCES)/applied
	$(SPARES_OWN) $*

power-top-spares:
	signoff run signoff/feq_top_spares.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_spares

.PHONY: own-checks-spares check-scan-spares check-xprop-spares check-cpe-path-spares $(SPARES_ONE_CHECKS) \
  check-xprop-part-spares check-xprop-top-spares power-top-spares
