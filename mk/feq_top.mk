# TOP LAYOUT
TOP := build/feq_top
TOP_NETLIST := $(SYNTH)/feq_top/feq_top.v
TOP_THREADS := 4

# Top runs use a fixed thread count of their own; the partition keeps the
# common one.
$(TOP)/%: private TOOL_THREADS := $(TOP_THREADS)
$(PART)/abstract/%: private TOOL_THREADS := $(TOP_THREADS)

# PARTITION ABSTRACT
# The top was placed against the placed partition until its routed views
# existed: an abstract LEF and a slow-corner timing view with ideal clocks.
PART_ABSTRACT := $(PART)/abstract
PART_ABSTRACT_LEF := $(PART_ABSTRACT)/feq_part.lef
PART_ABSTRACT_LIB := $(PART_ABSTRACT)/feq_part_ss.lib

$(PART_ABSTRACT)/inputs.hash: FORCE $(PART)/9_detail_place.odb flow/feq_top/part_abstract.tcl flow/common/setup.tcl \
    $(PART_SDC)
	@$(call stamp,$@,$^)

$(PART_ABSTRACT_LIB): $(PART_ABSTRACT)/inputs.hash
	mkdir -p $(PART_ABSTRACT)
	FLOW_DESIGN=feq_part FLOW_BUILD=$(PART_ABSTRACT) FLOW_SDC=$(PART_SDC) FLOW_THREADS=$(TOOL_THREADS) \
	  FLOW_PART_DB=$(PART)/9_detail_place.odb \
	  $(call layout,flow/feq_top/part_abstract.tcl,$(PART_ABSTRACT)/part_abstract.log)

$(PART_ABSTRACT_LEF): $(PART_ABSTRACT_LIB)

# PARTITION VIEWS
# The top takes the routed partition's LEF and a timing view of each corner,
# whose clock latency its tree balances against. With TOP_PART_VIEWS=placed
# it goes back to the placed abstract, whose one view stands for both
# corners and carries no clock latency.
TOP_PART_VIEWS ?= routed
ifeq ($(TOP_PART_VIEWS),routed)
PART_LEF := $(PART_VIEWS)/feq_part.lef
PART_LIB := $(PART_VIEWS)/feq_part_ss.lib
PART_LIB_FF := $(PART_VIEWS)/feq_part_ff.lib
else
PART_LEF := $(PART_ABSTRACT_LEF)
PART_LIB := $(PART_ABSTRACT_LIB)
PART_LIB_FF := $(PART_ABSTRACT_LIB)
endif

# STAGES
TOP_COMMON := flow/common/setup.tcl flow/common/spares.tcl flow/feq_top/config.tcl $(TOP_SDC) $(PART_LEF) $(PART_LIB) \
  $(PART_LIB_FF) $(TOP_SETTINGS)
TOP_ENV = FLOW_DESIGN=feq_top FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_NETLIST=$(TOP_NETLIST) \
  FLOW_THREADS=$(TOOL_THREADS) FLOW_PART_LEF=$(PART_LEF) FLOW_PART_LIB=$(PART_LIB) FLOW_PART_LIB_FF=$(PART_LIB_FF) \
  FLOW_SPARES=$(SPARES) FLOW_RECOVER=$(TOP_RECOVER) $(if $(scan_en_timed),FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC)) \
  $(if $(TOP_SETTINGS),FLOW_SETTINGS=$(TOP_SETTINGS))
TOP_ROUTED := flow/feq_top/levels.tcl flow/common/reports.tcl
TOP_HOLD := flow/common/shift_hold.tcl $(if $(scan_en_timed),$(TOP_SHIFT_SDC))

# A derivative may name its own script for a stage (TOP_SCRIPT_macros=FILE,
# release 1.7); the releases name none.
top_script = $(or $(TOP_SCRIPT_$(1)),flow/feq_top/$(1).tcl)

# The pictures and the GDS merge read the macros' LEF; a derivative with
# other macros names its own scripts (release 1.7).
TOP_PLACED_IMAGE_SCRIPT ?= flow/feq_top/image.tcl
TOP_ROUTED_IMAGE_SCRIPT ?= flow/feq_top/routed_image.tcl
TOP_GDS_SCRIPT ?= flow/feq_top/merge_gds.py

# $(call top_stage,STAGE,SCRIPT,UPSTREAM)
define top_stage
$(TOP)/$(1).hash: FORCE $(3) $(call top_script,$(2)) $(TOP_COMMON)
	@$$(call stamp,$$@,$$^)

$(TOP)/$(1).odb: $(TOP)/$(1).hash
	mkdir -p $(TOP)/logs
	$$(TOP_ENV) $$(call layout,$(call top_script,$(2)),$(TOP)/logs/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_macros,macros,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pins,pins,$(TOP)/2_macros.odb))
$(eval $(call top_stage,4_taps,taps,$(TOP)/3_pins.odb))
$(eval $(call top_stage,5_pdn,pdn,$(TOP)/4_taps.odb))
$(eval $(call top_stage,6_scan_swap,scan_swap,$(TOP)/5_pdn.odb))
$(eval $(call top_stage,7_global_place,global_place,$(TOP)/6_scan_swap.odb))
$(eval $(call top_stage,8_scan_stitch,scan_stitch,$(TOP)/7_global_place.odb flow/common/spare_groups.tcl))
$(eval $(call top_stage,9_detail_place,detail_place,$(TOP)/8_scan_stitch.odb))

$(eval $(call top_stage,10_cts,cts,$(TOP)/9_detail_place.odb $(TOP_ROUTED) $(TOP_HOLD)))
$(eval $(call top_stage,11_global_route,global_route,$(TOP)/10_cts.odb $(TOP_ROUTED) $(TOP_HOLD)))
$(eval $(call top_stage,12_detail_route,detail_route,$(TOP)/11_global_route.odb $(TOP_ROUTED)))
$(eval $(call top_stage,13_eco,eco,$(TOP)/12_detail_route.odb $(TOP_ROUTED) flow/common/eco.tcl \
  flow/common/recover.tcl $(TOP_HOLD)))
$(eval $(call top_stage,14_fill,fill,$(TOP)/13_eco.odb))

$(TOP)/9_detail_place.def: $(TOP)/9_detail_place.odb
$(TOP)/14_fill.def $(TOP)/14_fill.v: $(TOP)/14_fill.odb

# PLACED REPORTS
$(TOP)/placed_report.hash: FORCE $(TOP)/9_detail_place.odb flow/feq_top/placed_report.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(TOP)/reports/placed_summary.rpt: $(TOP)/placed_report.hash
	$(TOP_ENV) $(call layout,flow/feq_top/placed_report.tcl,$(TOP)/logs/placed_report.log)

$(TOP)/placed_check.hash: FORCE $(TOP)/9_detail_place.odb scripts/check_floorplan.tcl flow/feq_top/config.tcl \
  $(TOP_SETTINGS)
	@$(call stamp,$@,$^)

$(TOP)/reports/placed_check.rpt: $(TOP)/placed_check.hash
	mkdir -p $(@D)
	CHECK_LEVEL=feq_top CHECK_DB=$(TOP)/9_detail_place.odb FLOW_PART_LEF=$(PART_LEF) FLOW_SETTINGS=$(TOP_SETTINGS) \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/placed_check.log) \
	  | grep -E '^(PASS|FAIL|NOTE|floorplan check)' | tee $@.tmp
	mv $@.tmp $@

$(TOP)/placed_image.hash: FORCE $(TOP)/9_detail_place.def $(PART_LEF) $(TOP_PLACED_IMAGE_SCRIPT)
	@$(call stamp,$@,$^)

$(TOP)/reports/placed.png: $(TOP)/placed_image.hash
	mkdir -p $(@D)
	mkdir -p build/gui && chmod 700 build/gui
	XDG_RUNTIME_DIR=$(abspath build/gui) QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/9_detail_place.def \
	  FLOW_PART_LEF=$(PART_LEF) FLOW_IMAGE=$@ \
	  openroad -no_splash -exit $(TOP_PLACED_IMAGE_SCRIPT) 2>&1 | tee $(TOP)/logs/placed_image.log

# ROUTED REPORTS
# Timing on extracted wires in each mode at SS and FF, with the clock groups
# of both levels and the partition crossings. The functional run writes the
# SPEF that the shift run reads.
$(TOP)/final_report.hash: FORCE $(TOP)/14_fill.odb flow/feq_top/final_report.tcl $(TOP_ROUTED) $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(TOP)/reports/final_summary.rpt: $(TOP)/final_report.hash
	$(TOP_ENV) FLOW_MODE=func $(call layout,flow/feq_top/final_report.tcl,$(TOP)/logs/final_report_func.log)

$(TOP)/14_fill.spef: $(TOP)/reports/final_summary.rpt

$(TOP)/final_shift.hash: FORCE $(TOP)/14_fill.spef flow/feq_top/final_report.tcl $(TOP_ROUTED) \
  $(TOP_SHIFT_SDC) $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(TOP)/reports/final_shift_timing.rpt: $(TOP)/final_shift.hash
	$(TOP_ENV) FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_MODE=shift \
	  $(call layout,flow/feq_top/final_report.tcl,$(TOP)/logs/final_report_shift.log)

$(TOP)/routed_image.hash: FORCE $(TOP)/14_fill.def $(PART_LEF) $(TOP_ROUTED_IMAGE_SCRIPT)
	@$(call stamp,$@,$^)

$(TOP)/reports/routed.png: $(TOP)/routed_image.hash
	mkdir -p $(@D)
	mkdir -p build/gui && chmod 700 build/gui
	XDG_RUNTIME_DIR=$(abspath build/gui) QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/14_fill.def \
	  FLOW_PART_LEF=$(PART_LEF) FLOW_IMAGE=$@ \
	  openroad -no_splash -exit $(TOP_ROUTED_IMAGE_SCRIPT) 2>&1 | tee $(TOP)/logs/routed_image.log

# TOP GDS
# The top's layout with the kit's cells and the routed partition's GDS in
# place of its abstract. The SRAMs have no layout in the kit.
$(TOP)/gds.hash: FORCE $(TOP)/14_fill.def $(PART)/feq_part.gds $(PART_LEF) $(TOP_GDS_SCRIPT)
	@$(call stamp,$@,$^)

$(TOP)/feq_top.gds: $(TOP)/gds.hash
	FLOW_HOME=$(FLOW_HOME) GDS_DEF=$(TOP)/14_fill.def GDS_PART=$(PART)/feq_part.gds GDS_PART_LEF=$(PART_LEF) \
	  GDS_OUT=$@ GDS_TOP=feq_top GDS_ALLOW_EMPTY='^fake(ram|regfile)' \
	  $(PYTHON_EXE) $(TOP_GDS_SCRIPT) 2>&1 | tee $(TOP)/logs/gds.log

# TARGETS
part-abstract: $(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB)

floorplan-top: $(TOP)/5_pdn.odb
	@cat $(TOP)/reports/outline.rpt

place-top: $(TOP)/9_detail_place.odb $(TOP)/reports/placed_summary.rpt $(TOP)/reports/placed_check.rpt \
  $(TOP)/reports/placed.png
	@cat $(TOP)/reports/placed_summary.rpt

check-floorplan-top: $(TOP)/reports/placed_check.rpt
	@cat $<

cts-top: $(TOP)/10_cts.odb
	@cat $(TOP)/reports/cts_groups.rpt $(TOP)/reports/cts_timing.rpt

route-top: $(TOP)/14_fill.odb $(TOP)/reports/final_summary.rpt $(TOP)/reports/final_shift_timing.rpt \
  $(TOP)/reports/routed.png
	@cat $(TOP)/reports/final_summary.rpt $(TOP)/reports/final_func_timing.rpt $(TOP)/reports/final_shift_timing.rpt

gds-top: $(TOP)/feq_top.gds

clean-top:
	rm -rf $(TOP)

.PHONY: part-abstract floorplan-top place-top check-floorplan-top cts-top route-top gds-top clean-top

# REPEATABILITY
# A second build of the top from the same inputs, in a folder of its own, must
# give the same netlist and the same layout as the first. REPEAT_THREADS and
# REPEAT_ARGS change the second build's thread count or settings, to see what
# the result depends on.
REPEAT_TOP := build/repeat/feq_top
REPEAT_THREADS ?= $(TOP_THREADS)
REPEAT_ARGS ?=

repeat-top: $(TOP)/14_fill.odb $(TOP)/14_fill.v
	rm -rf $(REPEAT_TOP)
	mkdir -p $(REPEAT_TOP)
	$(MAKE) --no-print-directory TOP=$(REPEAT_TOP) TOP_THREADS=$(REPEAT_THREADS) $(REPEAT_ARGS) $(REPEAT_TOP)/14_fill.odb \
	  > $(REPEAT_TOP)/make.log 2>&1 || { tail -n 20 $(REPEAT_TOP)/make.log; exit 1; }
	cmp $(TOP)/14_fill.v $(REPEAT_TOP)/14_fill.v
	cmp <(grep -v '^#' $(TOP)/14_fill.def) <(grep -v '^#' $(REPEAT_TOP)/14_fill.def)
	@echo "repeat-top: netlist and DEF of the second build equal the first's"

.PHONY: repeat-top
