SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/bench.mk

export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))

# SYNTHESIS
SYNTH := build/synth
PART_SDC ?= constraints/feq_part_func.sdc
TOP_SDC  ?= constraints/feq_top_func.sdc
PART_SHIFT_SDC ?= constraints/feq_part_shift.sdc
TOP_SHIFT_SDC  ?= constraints/feq_top_shift.sdc

# scan_en in the shift constraints: held at 1 up to release 1.3, timed as an input from release 1.4.
# Timed, it is repaired for hold in shift by the layout stages and judged by the flat and view
# checks.
SCAN_EN_SHIFT ?= held
scan_en_timed = $(filter timed,$(SCAN_EN_SHIFT))

# The sources of each level. A speed grade sets them (mk/grade1200.mk).
PART_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

# Each stage reruns when the content of its inputs changes: a stamp holds the
# hash of its inputs and is rewritten only when that hash moves.
# With spares on, the setting joins the stamps of both levels' layout, and
# not those of the synthesis that the grade shares.
# Power recovery (RECOVER=power) joins them in the same way.
# The top may recover otherwise than the partition (TOP_RECOVER, release 1.5).
flow_settings = $(strip $(if $(filter-out none,$(SPARES)),spares=$(SPARES)) $(if $(filter-out none,$(1)),recover=$(1)))
level_recover = $(if $(filter $(TOP)/%,$(1)),$(TOP_RECOVER),$(RECOVER))
level_settings = $(call flow_settings,$(call level_recover,$(1)))
spare_stamp = $(if $(call level_settings,$(1)),$(if $(filter $(PART)/% $(TOP)/%,$(1)),STAMP_SETTINGS="$(call level_settings,$(1))" ))
stamp = $(call spare_stamp,$(1))scripts/stamp.sh $(1) $(filter-out FORCE,$(2))

# Synthesis reads the level's constraints, unless a derivative that shares
# another's synthesis names that one's.
PART_SYNTH_SDC ?= $(PART_SDC)
TOP_SYNTH_SDC ?= $(TOP_SDC)

$(SYNTH)/feq_part/inputs.hash: FORCE $(PART_RTL) $(PART_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@$(call stamp,$@,$^)

$(SYNTH)/feq_part/feq_part.v: $(SYNTH)/feq_part/inputs.hash
	mkdir -p $(@D)
	SYNTH_TOP=feq_part SYNTH_OUT=$(@D) SYNTH_SDC=$(PART_SYNTH_SDC) SYNTH_RTL="$(PART_RTL)" SYNTH_BLACKBOX= \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	scripts/cell_summary.sh $(@D)/cells.rpt | tee $(@D)/summary.rpt

$(SYNTH)/feq_top/inputs.hash: FORCE $(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@$(call stamp,$@,$^)

$(SYNTH)/feq_top/feq_top.v: $(SYNTH)/feq_top/inputs.hash
	mkdir -p $(@D)
	SYNTH_TOP=feq_top SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=feq_part \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log
	scripts/cell_summary.sh $(@D)/cells.rpt | tee $(@D)/summary.rpt

synth-part: $(SYNTH)/feq_part/feq_part.v
synth-top: $(SYNTH)/feq_top/feq_top.v

# SPARE CELLS
# Spare groups go into both levels with SPARES=groups (mk/spares.mk). The
# releases build with none.
SPARES ?= none

# POWER RECOVERY
# Release 1.4 gives setup slack above a target to power after routing
# (RECOVER=power, mk/lp.mk). The releases build with none.
RECOVER ?= none
TOP_RECOVER ?= $(RECOVER)

# LAYOUT SETTINGS
# A derivative with its own outline, floorplan or repair targets names a file
# of settings for each level, which the level's config.tcl reads after its
# defaults (release 1.5). The releases name none.
PART_SETTINGS ?=
TOP_SETTINGS ?=

# PARTITION LAYOUT
PART := build/feq_part
PART_NETLIST := $(SYNTH)/feq_part/feq_part.v
PART_COMMON := flow/common/setup.tcl flow/common/spares.tcl flow/feq_part/config.tcl $(PART_SDC) $(PART_SETTINGS)
PART_ENV := FLOW_DESIGN=feq_part FLOW_BUILD=$(PART) FLOW_SDC=$(PART_SDC) FLOW_NETLIST=$(PART_NETLIST) \
  FLOW_THREADS=$(TOOL_THREADS) FLOW_SPARES=$(SPARES) FLOW_RECOVER=$(RECOVER) $(if $(scan_en_timed),FLOW_SHIFT_SDC=$(PART_SHIFT_SDC)) \
  $(if $(PART_SETTINGS),FLOW_SETTINGS=$(PART_SETTINGS))

# The stages that repair hold, and with scan_en timed the shift constraints that they then read.
PART_HOLD := flow/common/shift_hold.tcl $(if $(scan_en_timed),$(PART_SHIFT_SDC))

# A derivative may name its own script for a stage (PART_SCRIPT_macros=FILE,
# release 1.7); the releases name none.
part_script = $(or $(PART_SCRIPT_$(1)),flow/feq_part/$(1).tcl)

# $(call part_stage,STAGE,SCRIPT,UPSTREAM)
define part_stage
$(PART)/$(1).hash: FORCE $(3) $(call part_script,$(2)) $(PART_COMMON)
	@$$(call stamp,$$@,$$^)

$(PART)/$(1).odb: $(PART)/$(1).hash
	mkdir -p $(PART)/logs
	$(PART_ENV) $$(call layout,$(call part_script,$(2)),$(PART)/logs/$(1).log)
endef

$(eval $(call part_stage,1_floorplan,floorplan,$(PART_NETLIST)))
$(eval $(call part_stage,2_macros,macros,$(PART)/1_floorplan.odb))
$(eval $(call part_stage,3_pins,pins,$(PART)/2_macros.odb))
$(eval $(call part_stage,4_taps,taps,$(PART)/3_pins.odb))
$(eval $(call part_stage,5_pdn,pdn,$(PART)/4_taps.odb))
$(eval $(call part_stage,6_scan_swap,scan_swap,$(PART)/5_pdn.odb))
$(eval $(call part_stage,7_global_place,global_place,$(PART)/6_scan_swap.odb))
$(eval $(call part_stage,8_scan_stitch,scan_stitch,$(PART)/7_global_place.odb flow/common/spare_groups.tcl))
$(eval $(call part_stage,9_detail_place,detail_place,$(PART)/8_scan_stitch.odb))

$(eval $(call part_stage,10_cts,cts,$(PART)/9_detail_place.odb flow/common/reports.tcl $(PART_HOLD)))
$(eval $(call part_stage,11_global_route,global_route,$(PART)/10_cts.odb flow/common/reports.tcl $(PART_HOLD)))
$(eval $(call part_stage,12_detail_route,detail_route,$(PART)/11_global_route.odb flow/common/reports.tcl))
$(eval $(call part_stage,13_eco,eco,$(PART)/12_detail_route.odb flow/common/reports.tcl flow/common/eco.tcl \
  flow/common/recover.tcl $(PART_HOLD)))
$(eval $(call part_stage,14_fill,fill,$(PART)/13_eco.odb))

$(PART)/14_fill.def $(PART)/14_fill.v: $(PART)/14_fill.odb

# ROUTED REPORTS
# Timing on extracted wires in each mode at SS and FF; the functional run
# writes the SPEF that the shift run and the views read. A derivative whose
# layout constraints hold lines for the layout alone names the constraints
# without them for these reports, the views and the hand-off (release 1.7).
PART_REPORT_SDC ?= $(PART_SDC)
PART_REPORT_SHIFT_SDC ?= $(PART_SHIFT_SDC)

$(PART)/final_report.hash: FORCE $(PART)/14_fill.odb flow/feq_part/final_report.tcl flow/common/reports.tcl \
  $(PART_COMMON) $(PART_REPORT_SDC)
	@$(call stamp,$@,$^)

$(PART)/reports/final_summary.rpt: $(PART)/final_report.hash
	$(PART_ENV) FLOW_SDC=$(PART_REPORT_SDC) FLOW_MODE=func \
	  $(call layout,flow/feq_part/final_report.tcl,$(PART)/logs/final_report_func.log)

$(PART)/14_fill.spef: $(PART)/reports/final_summary.rpt

$(PART)/final_shift.hash: FORCE $(PART)/14_fill.spef flow/feq_part/final_report.tcl flow/common/reports.tcl \
  $(PART_SHIFT_SDC) $(PART_COMMON) $(PART_REPORT_SHIFT_SDC)
	@$(call stamp,$@,$^)

$(PART)/reports/final_shift_timing.rpt: $(PART)/final_shift.hash
	$(PART_ENV) FLOW_SDC=$(PART_REPORT_SHIFT_SDC) FLOW_MODE=shift \
	  $(call layout,flow/feq_part/final_report.tcl,$(PART)/logs/final_report_shift.log)

$(PART)/routed_image.hash: FORCE $(PART)/14_fill.def flow/common/image.tcl
	@$(call stamp,$@,$^)

$(PART)/reports/routed.png: $(PART)/routed_image.hash
	mkdir -p $(@D)
	mkdir -p build/gui && chmod 700 build/gui
	XDG_RUNTIME_DIR=$(abspath build/gui) QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PART)/14_fill.def FLOW_IMAGE=$@ \
	  openroad -no_splash -exit flow/common/image.tcl 2>&1 | tee $(PART)/logs/routed_image.log

# PARTITION GDS
# The SRAMs have no layout in the kit, so their cells stay empty.
PYTHON_EXE ?= python3

$(PART)/gds.hash: FORCE $(PART)/14_fill.def flow/common/stream_gds.py
	@$(call stamp,$@,$^)

$(PART)/feq_part.gds: $(PART)/gds.hash
	FLOW_HOME=$(FLOW_HOME) GDS_DEF=$(PART)/14_fill.def GDS_OUT=$@ GDS_TOP=feq_part GDS_ALLOW_EMPTY='^fake(ram|regfile)' \
	  $(PYTHON_EXE) flow/common/stream_gds.py 2>&1 | tee $(PART)/logs/gds.log

# PARTITION VIEWS
# An abstract for the top's floorplan, and a timing view for each corner and
# mode, each written in a session of its own from the mode's constraints
# without the input driver. The top's flow reads the functional views.
PART_VIEWS := $(PART)/views
PART_VIEW_SDC := $(PART_VIEWS)/feq_part_views.sdc
PART_SHIFT_VIEW_SDC := $(PART_VIEWS)/feq_part_shift_views.sdc
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

$(PART_VIEW_SDC): $(PART_REPORT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PART_SHIFT_VIEW_SDC): $(PART_REPORT_SHIFT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PART)/abstract.hash: FORCE $(PART)/14_fill.odb flow/feq_part/abstract.tcl $(PART_COMMON)
	@$(call stamp,$@,$^)

$(PART_VIEWS)/feq_part.lef: $(PART)/abstract.hash
	$(PART_ENV) $(call layout,flow/feq_part/abstract.tcl,$(PART)/logs/abstract.log)

# A view's name is its corner in functional mode, and mode and corner in the
# others: feq_part_ss, feq_part_shift_ss.
view_name = $(if $(filter func,$(1)),$(2),$(1)_$(2))

# $(call part_view,MODE,CORNER,SDC)
define part_view
$(PART)/views_$(call view_name,$(1),$(2)).hash: FORCE $(PART)/14_fill.odb $(PART)/14_fill.spef $(3) flow/feq_part/views.tcl \
  flow/common/reports.tcl $(PART_COMMON)
	@$$(call stamp,$$@,$$^)

$(PART_VIEWS)/feq_part_$(call view_name,$(1),$(2)).lib: $(PART)/views_$(call view_name,$(1),$(2)).hash
	$(PART_ENV) FLOW_SDC=$(3) FLOW_CORNER=$(2) FLOW_VIEW_MODE=$(1) \
	  $$(call layout,flow/feq_part/views.tcl,$(PART)/logs/views_$(call view_name,$(1),$(2)).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call part_view,func,$(corner),$(PART_VIEW_SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call part_view,shift,$(corner),$(PART_SHIFT_VIEW_SDC))))

$(PART)/placed_report.hash: FORCE $(PART)/9_detail_place.odb flow/feq_part/placed_report.tcl $(PART_COMMON)
	@$(call stamp,$@,$^)

$(PART)/reports/placed_summary.rpt: $(PART)/placed_report.hash
	$(PART_ENV) $(call layout,flow/feq_part/placed_report.tcl,$(PART)/logs/placed_report.log)

$(PART)/8_scan_stitch.v: $(PART)/8_scan_stitch.odb

$(PART)/placed_image.hash: FORCE $(PART)/9_detail_place.def flow/common/image.tcl
	@$(call stamp,$@,$^)

$(PART)/reports/placed.png: $(PART)/placed_image.hash
	mkdir -p $(@D)
	mkdir -p build/gui && chmod 700 build/gui
	XDG_RUNTIME_DIR=$(abspath build/gui) QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PART)/9_detail_place.def FLOW_IMAGE=$@ \
	  openroad -no_splash -exit flow/common/image.tcl 2>&1 | tee $(PART)/logs/placed_image.log

floorplan-part: $(PART)/5_pdn.odb
place-part: $(PART)/9_detail_place.odb $(PART)/reports/placed_summary.rpt $(PART)/reports/placed.png
cts-part: $(PART)/10_cts.odb
route-part: $(PART)/14_fill.odb $(PART)/reports/final_summary.rpt $(PART)/reports/final_shift_timing.rpt \
  $(PART)/reports/routed.png
gds-part: $(PART)/feq_part.gds
views-part: $(PART_VIEWS)/feq_part.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/feq_part_$(call view_name,$(mode),$(corner)).lib))

# CI FLOW
# The partition through global placement and scan stitching, then the checks
# that stop a landing: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supply pins.
ci-flow: $(PART)/8_scan_stitch.odb
	$(PART_ENV) $(call layout,flow/feq_part/ci_checks.tcl,$(PART)/logs/ci_checks.log)

# EQUIVALENCE
equiv-part: $(PART)/8_scan_stitch.v $(SYNTH)/feq_part/feq_part.v
	$(call equivalence,$(PART)/8_scan_stitch.v,$(SYNTH)/feq_part/stages,$(PART)/equiv)

equiv-synth-part: $(SYNTH)/feq_part/feq_part.v
	$(call equivalence,$(SYNTH)/feq_part/feq_part.v,$(SYNTH)/feq_part/stages,$(SYNTH)/feq_part/equiv)

clean-part:
	rm -rf $(PART)

clean-synth:
	rm -rf $(SYNTH)

FORCE:

.PHONY: FORCE synth-part synth-top floorplan-part place-part ci-flow equiv-part equiv-synth-part \
  cts-part route-part gds-part views-part clean-part clean-synth

include mk/feq_top.mk
include mk/checks.mk
include mk/own_sim.mk
include mk/own_checks.mk
include mk/handoff.mk
include mk/handoff_sta.mk
include mk/faults.mk
include mk/eco1.mk
include mk/grade1200.mk
include mk/grade1200_checks.mk
include mk/spares.mk
include mk/eco2.mk
include mk/release13.mk
include mk/lp.mk
include mk/unit_power.mk
include mk/lp_power.mk
include mk/lp_gating.mk
include mk/twin.mk
include mk/compact.mk
include mk/eco3.mk
include mk/rf.mk
include mk/rf_unit.mk
include mk/rf_checks.mk
include mk/unit_inv.mk
include mk/unit_malformed.mk
include mk/scan_en_free.mk
include mk/rf_survivors.mk
