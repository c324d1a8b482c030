# RELEASE 1.3
# The spares base (mk/spares.mk) and ECO 2 on its top (mk/eco2.mk), signed
# off and handed off together.

# LANDING CHECKS
# The spares partition through global placement and the scan stitch, which
# places its groups, with the release's CI checks.
ci-flow-spares: $(G1200_SOURCES)/applied
	$(SPARES_MAKE) ci-flow

.PHONY: ci-flow-spares

# SIGN-OFF OF THE THREE CONFIGURATIONS
signoff-1300: spares eco2
	scripts/signoff_all.sh release13

.PHONY: signoff-1300

# OWN CHECKS OF THE ECO 2 TOP
# The grade's own checks and the spare inventory (used and free after the
# fix) on the ECO's database with the spares partition, both taken as they
# stand.
ECO2_OWN = $(ECO2_MAKE) SIGNOFF_PART_CONFIG=signoff/feq_part_spares.toml SIGNOFF_TOP_CONFIG=signoff/feq_top_eco2.toml \
  SCAN_TOP_NETLIST=$(ECO2)/14_fill.v -o $(ECO2_PART)/14_fill.odb

own-checks-eco2:
	$(ECO2_OWN) -k own-checks

check-xprop-eco2: $(ECO2_SOURCES)/applied
	$(ECO2_OWN) check-xprop

check-cpe-path-eco2: $(ECO2_SOURCES)/applied
	$(ECO2_OWN) check-cpe-path

# One check alone, as the faults of the ECO top run them
ECO2_ONE_CHECKS := $(addsuffix -eco2,$(sort $(OWN_CHECKS) check-inventory))

$(ECO2_ONE_CHECKS): %-eco2:
	$(ECO2_OWN) $*

check-xprop-top-eco2: $(ECO2_SOURCES)/applied
	$(ECO2_OWN) check-xprop-top

power-top-eco2:
	signoff run signoff/feq_top_eco2.toml --only power -j $(CHECK_THREADS) --out build/signoff/feq_top_eco2

.PHONY: own-checks-eco2 check-xprop-eco2 check-cpe-path-eco2 $(ECO2_ONE_CHECKS) check-xprop-top-eco2 power-top-eco2

# HAND-OFF OF RELEASE 1.3
# The grade's hand-off with the spares partition and the ECO 2 top, and the
# ECO's own reports: changed layers, used spares, the change list, the route
# checks and the inventory after the fix.
HANDOFF_1300 := build/handoff_1300
ECO2_HANDOFF_FILES := $(ECO2)/reports/eco2_layers.rpt:reports/eco2/layers.rpt \
  $(ECO2)/reports/eco2_spares.rpt:reports/eco2/spares_used.rpt \
  $(ECO2)/reports/eco2_nets.rpt:reports/eco2/changes.rpt \
  $(ECO2)/reports/eco2_checks.rpt:reports/eco2/route_checks.rpt \
  build/checks_eco2/inventory.rpt:reports/spares/inventory.rpt

# ECO 2 keeps every chain as the base stitched it (the used spare flops stay
# where they are), so the base's chain report is the ECO top's. The scan
# shift check on the ECO's netlist runs those chains.
$(ECO2)/reports/scan_chains.rpt: $(SPARES_TOP)/reports/scan_chains.rpt $(ECO2)/14_fill.odb
	cp $< $@

handoff-1300: spares eco2 $(ECO2)/reports/scan_chains.rpt
	$(MAKE) --no-print-directory check-inventory-eco2
	$(MAKE) --no-print-directory $(SPARES_CHECK_VARS) TOP_RTL="$(ECO2_RTL)" OWN_RTL_REPLACE="$(ECO2_RTL)" \
	  HANDOFF_TOP_BUILD=$(ECO2) CHECKS=build/checks_eco2 SIGNOFF_TOP_CONFIG=signoff/feq_top_eco2.toml \
	  SIGNOFF_TOP_POWER=$(ECO2_TOP_POWER) HANDOFF=$(HANDOFF_1300) HANDOFF_WORK=build/handoff_work_1300 \
	  HANDOFF_EXTRA_FILES="$(ECO2_HANDOFF_FILES)" HANDOFF_README_ARGS=--eco2 \
	  -o $(SPARES_PART)/14_fill.odb -o $(SPARES_TOP)/14_fill.odb -o $(ECO2)/14_fill.odb handoff

.PHONY: handoff-1300

# PICTURES
# The routed spares partition and ECO 2 top, and the spare map of the ECO
# top: every spare cell, the ones that ECO 2 uses marked.
ASAP7_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

$(ECO2)/reports/spare_map.png: $(ECO2)/14_fill.def $(ECO2)/reports/eco2_spares.rpt $(ECO2_PART_LEF) scripts/spare_map.py \
  scripts/layout_image.py
	python3 scripts/spare_map.py --def $(ECO2)/14_fill.def $(addprefix --lef ,$(ASAP7_LEFS) $(ECO2_PART_LEF)) \
	  --used $(ECO2)/reports/eco2_spares.rpt --out $@

doc-images-1300: spares eco2 $(ECO2)/reports/spare_map.png
	convert $(SPARES_PART)/reports/routed.png -resize 900x doc/images/feq_part_spares_routed.png
	convert $(ECO2)/reports/routed.png -resize 900x doc/images/feq_top_eco2_routed.png
	convert $(ECO2)/reports/spare_map.png -resize 1200x doc/images/feq_top_eco2_spare_map.png

.PHONY: doc-images-1300
