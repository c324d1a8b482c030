# OWN CHECKS OF THE 1,200 MHZ GRADE
# The release's own checks, run by the grade's sub-make on its databases,
# constraints, power tables and copy of the RTL, into its own folders. The
# final databases of both levels are taken as they stand: the release's stage
# rules name the same files there and must not build a level of their own.
# Other power tables are named by G1200_PART_POWER and G1200_TOP_POWER, since
# the sub-make's own settings win over SIGNOFF_PART_POWER given to this make.
G1200_PART_POWER ?= build/signoff/feq_part_1200/power/instances.tsv
G1200_TOP_POWER ?= build/signoff/feq_top_1200/power/instances.tsv
G1200_CHECK_VARS = $(G1200_VARS) SIGNOFF_PART_CONFIG=signoff/feq_part_1200.toml \
  SIGNOFF_TOP_CONFIG=signoff/feq_top_1200.toml SIGNOFF_PART_POWER=$(G1200_PART_POWER) \
  SIGNOFF_TOP_POWER=$(G1200_TOP_POWER)
G1200_OWN = $(MAKE) --no-print-directory $(G1200_CHECK_VARS) SCAN_TOP_NETLIST=$(G1200_TOP)/14_fill.v \
  -o $(G1200_PART)/14_fill.odb -o $(G1200_TOP)/14_fill.odb

own-checks-1200:
	$(G1200_OWN) -k own-checks

check-scan-1200:
	$(G1200_OWN) check-scan

check-xprop-1200: $(G1200_SOURCES)/applied
	$(G1200_OWN) check-xprop

check-cpe-path-1200: $(G1200_SOURCES)/applied
	$(G1200_OWN) check-cpe-path

# One check alone, as the grade's faults run them
G1200_ONE_CHECKS := $(addsuffix -1200,$(OWN_CHECKS) check-scan-part check-scan-top)

$(G1200_ONE_CHECKS): %-1200:
	$(G1200_OWN) $*

check-xprop-part-1200 check-xprop-top-1200: %-1200: $(G1200_SOURCES)/applied
	$(G1200_OWN) $*

.PHONY: own-checks-1200 check-scan-1200 check-xprop-1200 check-cpe-path-1200 $(G1200_ONE_CHECKS) \
  check-xprop-part-1200 check-xprop-top-1200

# POWER OF THE GRADE'S TOP
# The top's IR fault reads the tables that the grade's IR check keeps, so
# make signoff runs the top's power check and that IR check ahead of the top's
# whole run, once the partition has passed its own.
power-top-1200:
	signoff run signoff/feq_top_1200.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_1200

.PHONY: power-top-1200

# HAND-OFF OF RELEASE 1.2
handoff-1200: grade1200
	$(MAKE) --no-print-directory $(G1200_CHECK_VARS) HANDOFF=build/handoff_1200 HANDOFF_WORK=build/handoff_work_1200 \
	  handoff

.PHONY: handoff-1200

# SIGN-OFF OF THE GRADE
signoff-1200: grade1200
	scripts/signoff_all.sh grade1200

.PHONY: signoff-1200

# LANDING CHECKS OF THE GRADE
# The grade's partition through global placement and scan stitching, with the
# checks and the equivalence proof of the release's CI flow, and its top
# synthesized, for the early constraint checks.
ci-flow-1200: $(G1200_SOURCES)/applied
	$(G1200_MAKE) ci-flow equiv-part synth-top

.PHONY: ci-flow-1200
