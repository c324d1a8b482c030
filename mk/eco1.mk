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

# $(call apply_patches,FOLDER,PATCHES): a fresh copy with the patches applied
define apply_patches
rm -rf $(1)/rtl $(1)/model $(1)/tb $(1)/sim $(1)/tests
mkdir -p $(1)
cp --parents $(ECO1_COPIED) $(1)/
for patch in $(2); do \
  patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
printf "%s\n" $(2) > $(1)/applied
endef

$(ECO1_SOURCES)/applied: $(ECO1_SOURCES)/inputs.hash
	$(call apply_patches,$(ECO1_SOURCES),$(ECO1_PATCHES))

eco1-sources: $(ECO1_SOURCES)/applied

.PHONY: eco1-sources

# SYNTHESIS OF THE PATCHED TOP
ECO1_SYNTH := $(SYNTH)/feq_top_eco1

$(ECO1_RTL): $(ECO1_SOURCES)/applied ;

$(ECO1_SYNTH)/inputs.hash: FORCE $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	@$(call stamp,$@,$^)

$(ECO1_SYNTH)/feq_top.v: $(ECO1_SYNTH)/inputs.hash
	mkdir -p $(@D)
	SYNTH_TOP=feq_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL="$(ECO1_RTL)" SYNTH_BLACKBOX=feq_part \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	scripts/cell_summary.sh $(@D)/cells.rpt | tee $(@D)/summary.rpt

synth-eco1: $(ECO1_SYNTH)/feq_top.v

# CHANGED COMPARE POINTS
# The released synthesis against the new one, register by register: every
# register's next state and every output port whose function differs, and the
# registers that are new. Their fan-in cones in the new synthesis are what the
# layout puts into the released database.
RELEASED_TOP := build/feq_top
ECO1 := build/feq_top_eco1
ECO1_LEFS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PART_LEF)

$(ECO1)/compare/inputs.hash: FORCE $(SYNTH)/feq_top/feq_top.v $(ECO1_SYNTH)/feq_top.v $(PART_LIB) $(COMPARE_NETLISTS_SCRIPT)
	@$(call stamp,$@,$^)

$(ECO1)/compare/report.json: $(ECO1)/compare/inputs.hash
	$(call compare_netlists,$(ECO1_SYNTH)/feq_top.v,$(SYNTH)/feq_top/feq_top.v,$(@D),$(PART_LIB))

$(ECO1)/cones.hash: FORCE $(ECO1)/compare/report.json $(ECO1_SYNTH)/feq_top.v scripts/eco_cones.py $(PART_LEF)
	@$(call stamp,$@,$^)

$(ECO1)/cones.tcl: $(ECO1)/cones.hash
	python3 scripts/eco_cones.py --netlist $(ECO1_SYNTH)/feq_top.v --report $(ECO1)/compare/report.json \
	  $(addprefix --lef ,$(ECO1_LEFS)) --out $@ --summary $(ECO1)/cones.rpt

# LAYOUT
# Left out of the sub-make below, where this folder is the top's and the
# release's stage rules name the same files.
ifneq ($(TOP),$(ECO1))

# The cones go into the released database with every released cell locked,
# and only the nets whose pins change are routed again. The post-route ECO and
# fill stages are the release's own scripts, run in this folder.
ECO1_ENV = $(TOP_ENV) FLOW_BUILD=$(ECO1) ECO_START_DB=$(RELEASED_TOP)/14_fill.odb ECO_CONES=$(ECO1)/cones.tcl

$(ECO1)/%: private TOOL_THREADS := $(TOP_THREADS)

$(ECO1)/12_detail_route.hash: FORCE $(RELEASED_TOP)/14_fill.odb $(ECO1)/cones.tcl flow/feq_top/eco1_cones.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(ECO1)/12_detail_route.odb: $(ECO1)/12_detail_route.hash
	mkdir -p $(ECO1)/logs
	$(ECO1_ENV) $(call layout,flow/feq_top/eco1_cones.tcl,$(ECO1)/logs/12_detail_route.log)

$(ECO1)/13_eco.hash: FORCE $(ECO1)/12_detail_route.odb flow/feq_top/eco.tcl $(TOP_ROUTED) flow/common/eco.tcl \
  flow/common/shift_hold.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(ECO1)/13_eco.odb: $(ECO1)/13_eco.hash
	$(ECO1_ENV) $(call layout,flow/feq_top/eco.tcl,$(ECO1)/logs/13_eco.log)

$(ECO1)/14_fill.hash: FORCE $(ECO1)/13_eco.odb flow/feq_top/fill.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(ECO1)/14_fill.odb: $(ECO1)/14_fill.hash
	$(ECO1_ENV) $(call layout,flow/feq_top/fill.tcl,$(ECO1)/logs/14_fill.log)

$(ECO1)/14_fill.def $(ECO1)/14_fill.v: $(ECO1)/14_fill.odb

endif

# REPORTS, GDS AND VIEWS
# The release's rules, run on this folder as the top's. The final database
# is taken as it stands, so nothing above it is built again there.
ECO1_MAKE = $(MAKE) --no-print-directory TOP=$(ECO1) -o $(ECO1)/14_fill.odb

route-eco1: $(ECO1)/14_fill.odb
	$(ECO1_MAKE) $(ECO1)/reports/final_summary.rpt $(ECO1)/reports/final_shift_timing.rpt $(ECO1)/reports/routed.png
	@cat $(ECO1)/reports/eco1_changes.rpt | head -n 1
	@cat $(ECO1)/reports/final_summary.rpt

gds-eco1: $(ECO1)/14_fill.odb
	$(ECO1_MAKE) $(ECO1)/feq_top.gds

views-eco1: $(ECO1)/14_fill.odb
	$(ECO1_MAKE) views-top

eco1: route-eco1 gds-eco1 views-eco1

.PHONY: synth-eco1 route-eco1 gds-eco1 views-eco1 eco1

# FROZEN LIST
# The except list of the ECO's [frozen] table must name exactly the cells
# that the change reports remove and the flops that they add.
eco1-frozen-list: $(ECO1)/14_fill.odb
	python3 scripts/eco_frozen_list.py --config signoff/feq_top_eco1.toml \
	  --report $(ECO1)/reports/eco1_changes.rpt --report $(ECO1)/reports/eco.rpt

.PHONY: eco1-frozen-list

# HAND-OFF OF RELEASE 1.1
# The release's hand-off with the ECO top in place of the released one.
handoff-eco1: eco1
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_BUILD=$(ECO1) CHECKS=build/checks_eco1 \
	  SIGNOFF_TOP_POWER=build/signoff/feq_top_eco1/power/instances.tsv SIGNOFF_TOP_CONFIG=signoff/feq_top_eco1.toml

.PHONY: handoff-eco1

# PICTURE
doc-images-eco1: route-eco1
	convert $(ECO1)/reports/routed.png -resize 900x doc/images/feq_top_eco1_routed.png

.PHONY: doc-images-eco1

# OWN CHECKS OF THE ECO TOP
# The release's own checks, on this folder as the top's and on the patched
# RTL, each into folders of their own. The final database is taken as it
# stands: the release's stage rules, which name the same files there, must
# not build a top of their own into this folder.
ECO1_OWN = $(ECO1_MAKE) CHECKS=build/checks_eco1 OWN_SIM=build/own_sim_eco1 \
  SIGNOFF_TOP_POWER=build/signoff/feq_top_eco1/power/instances.tsv OWN_RTL_REPLACE="$(ECO1_RTL)"

own-checks-eco1:
	$(ECO1_OWN) -k own-checks

check-scan-eco1: $(ECO1)/14_fill.odb
	$(ECO1_OWN) check-scan-top

check-xprop-eco1: $(ECO1_SOURCES)/applied
	$(ECO1_OWN) check-xprop-top

check-cpe-path-eco1: $(ECO1_SOURCES)/applied
	$(ECO1_OWN) check-cpe-path

.PHONY: own-checks-eco1 check-scan-eco1 check-xprop-eco1 check-cpe-path-eco1
