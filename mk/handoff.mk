# FINAL DATABASES
# The last stage of each level, which every hand-off rule and own check reads.
# The top comes from HANDOFF_TOP_BUILD, whose final stage is
# HANDOFF_TOP_STAGE: the released top by default. Another source, such as an
# ECO's folder, must hold the database, DEF, netlist and SPEF of that stage,
# feq_top.gds, and in reports/ the final timing reports of both modes and the
# scan chains under the released top's names. Its views are written into its
# own views/ folder by the rules below.
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_TOP_STAGE ?= 14_fill
PART_FINAL := $(PART)/14_fill
TOP_FINAL := $(HANDOFF_TOP_BUILD)/$(HANDOFF_TOP_STAGE)
TOP_REPORTS := $(HANDOFF_TOP_BUILD)/reports

ifeq ($(HANDOFF_TOP_BUILD),$(TOP))
HANDOFF_TOP_TARGETS := route-top gds-top
else
HANDOFF_TOP_TARGETS := $(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(HANDOFF_TOP_BUILD)/feq_top.gds
endif

# TOP VIEWS
# The top's abstract and one timing view a corner and mode, for chip
# integration, each from the mode's constraints without the input driver and
# with the partition's view of the same mode and corner.
TOP_VIEWS := $(HANDOFF_TOP_BUILD)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/feq_top_views.sdc
TOP_SHIFT_VIEW_SDC := $(TOP_VIEWS)/feq_top_shift_views.sdc
TOP_VIEW_ENV = $(TOP_ENV) FLOW_BUILD=$(HANDOFF_TOP_BUILD) FLOW_STAGE=$(HANDOFF_TOP_STAGE)

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_SHIFT_VIEW_SDC): $(TOP_SHIFT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_TOP_BUILD)/abstract.hash: FORCE $(TOP_FINAL).odb flow/feq_top/abstract.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(TOP_VIEWS)/feq_top.lef: $(HANDOFF_TOP_BUILD)/abstract.hash
	mkdir -p $(HANDOFF_TOP_BUILD)/logs
	$(TOP_VIEW_ENV) $(call layout,flow/feq_top/abstract.tcl,$(HANDOFF_TOP_BUILD)/logs/abstract.log)

# $(call top_view,MODE,CORNER,SDC)
define top_view
$(HANDOFF_TOP_BUILD)/views_$(call view_name,$(1),$(2)).hash: FORCE $(TOP_FINAL).odb $(TOP_FINAL).spef $(3) \
  $(PART_VIEWS)/feq_part_$(call view_name,$(1),$(2)).lib flow/feq_top/views.tcl $(TOP_COMMON)
	@$$(call stamp,$$@,$$^)

$(TOP_VIEWS)/feq_top_$(call view_name,$(1),$(2)).lib: $(HANDOFF_TOP_BUILD)/views_$(call view_name,$(1),$(2)).hash
	mkdir -p $(HANDOFF_TOP_BUILD)/logs
	$$(TOP_VIEW_ENV) FLOW_SDC=$(3) FLOW_CORNER=$(2) FLOW_VIEW_MODE=$(1) \
	  FLOW_PART_VIEW=$(PART_VIEWS)/feq_part_$(call view_name,$(1),$(2)).lib \
	  $$(call layout,flow/feq_top/views.tcl,$(HANDOFF_TOP_BUILD)/logs/views_$(call view_name,$(1),$(2)).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,func,$(corner),$(TOP_VIEW_SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,shift,$(corner),$(TOP_SHIFT_VIEW_SDC))))

views-top: $(TOP_VIEWS)/feq_top.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/feq_top_$(call view_name,$(mode),$(corner)).lib))

# HAND-OFF
# Databases, GDS, LEF, Liberty, netlists, SPEF and constraints of both levels,
# with the timing reports of both modes, the clock report, the check of the
# timing views and the IR maps. The folder's README lists every file and what
# made it. Everything it copies is built first, the own checks' reports
# through their own targets, and the copies are then checked as they stand.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := feq_part feq_top
HANDOFF_MODES := func shift

$(HANDOFF_WORK)/%: private TOOL_THREADS := $(CHECK_THREADS)

FINAL_feq_part := $(PART_FINAL)
FINAL_feq_top := $(TOP_FINAL)
GDS_feq_part := $(PART)/feq_part.gds
GDS_feq_top := $(HANDOFF_TOP_BUILD)/feq_top.gds
VIEWS_feq_part := $(PART_VIEWS)
VIEWS_feq_top := $(TOP_VIEWS)
VIEW_SDC_feq_part_func := $(PART_VIEW_SDC)
VIEW_SDC_feq_part_shift := $(PART_SHIFT_VIEW_SDC)
VIEW_SDC_feq_top_func := $(TOP_VIEW_SDC)
VIEW_SDC_feq_top_shift := $(TOP_SHIFT_VIEW_SDC)
REPORTS_feq_part := $(PART)/reports
REPORTS_feq_top := $(TOP_REPORTS)

# PARASITICS BY CORNER
# $(call corner_spef,LEVEL)
define corner_spef
$(HANDOFF_WORK)/spef/$(1).hash: FORCE $(FINAL_$(1)).odb scripts/corner_spef.tcl
	@$$(call stamp,$$@,$$^)

$(HANDOFF_WORK)/spef/$(1)_%.spef: $(HANDOFF_WORK)/spef/$(1).hash
	SPEF_DB=$(FINAL_$(1)).odb SPEF_CORNER=$$* SPEF_OUT=$$@ \
	  $$(call check_session,scripts/corner_spef.tcl,$$(@D)/$(1)_$$*.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call corner_spef,$(level))))

# TIMING VIEWS AGAINST THE ROUTED DATABASES
# Each view is timed alone and against the routed database with that
# corner's parasitics, under the view's own constraints without port budgets
# and uncertainty. The figures of every port must agree within 2 ps. The
# top's asynchronous resets are bounded by a maximum delay, which a view
# does not carry, so their figures are listed and not judged.
VIEW_TOLERANCE_PS := 2
VIEW_ASYNCHRONOUS_feq_part :=
VIEW_ASYNCHRONOUS_feq_top := rst_n,apb_rst_n
# With scan_en timed in shift, both levels' shift views must carry its setup and hold arcs.
view_timed = $(if $(and $(scan_en_timed),$(filter shift,$(1))),scan_en)
VIEW_ENV_feq_part = $(PART_ENV) FLOW_THREADS=$(TOOL_THREADS)
VIEW_ENV_feq_top = $(TOP_ENV)
view_file = $(1)_$(call view_name,$(2),$(3))

# $(call view_check,LEVEL,MODE,CORNER)
define view_check
$(HANDOFF_WORK)/views/$(call view_file,$(1),$(2),$(3)).items: $(VIEWS_$(1))/$(call view_file,$(1),$(2),$(3)).lib \
  $(VIEWS_$(1))/$(1).lef $(VIEW_SDC_$(1)_$(2)) $(HANDOFF_WORK)/spef/$(1)_$(3).spef $(FINAL_$(1)).odb \
  $(if $(filter feq_top,$(1)),$(PART_VIEWS)/feq_part_$(call view_name,$(2),$(3)).lib) \
  scripts/view_timing.tcl scripts/check_views.py
	mkdir -p $$(@D)
	$$(VIEW_ENV_$(1)) VIEW_LEVEL=$(1) VIEW_CORNER=$(3) VIEW_LIB=$$< VIEW_SDC=$(VIEW_SDC_$(1)_$(2)) \
	  VIEW_SIDE=view VIEW_LEF=$(VIEWS_$(1))/$(1).lef VIEW_TABLE=$$(basename $$@)_view.tsv \
	  $$(call check_session,scripts/view_timing.tcl,$$(basename $$@)_view.log)
	$$(VIEW_ENV_$(1)) VIEW_LEVEL=$(1) VIEW_CORNER=$(3) VIEW_LIB=$$< VIEW_SDC=$(VIEW_SDC_$(1)_$(2)) \
	  VIEW_PART_LIB=$(PART_VIEWS)/feq_part_$(call view_name,$(2),$(3)).lib \
	  VIEW_SIDE=routed VIEW_DB=$(FINAL_$(1)).odb VIEW_SPEF=$(HANDOFF_WORK)/spef/$(1)_$(3).spef \
	  VIEW_TABLE=$$(basename $$@)_routed.tsv $$(call check_session,scripts/view_timing.tcl,$$(basename $$@)_routed.log)
	$(PYTHON_EXE) scripts/check_views.py --level $(1) --mode $(2) --corner $(3) --view-lib $$< \
	  --view $$(basename $$@)_view.tsv --routed $$(basename $$@)_routed.tsv --table $$(basename $$@).tsv \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) --asynchronous "$(VIEW_ASYNCHRONOUS_$(1))" \
	  --timed "$$(call view_timed,$(2))" --items $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_check,$(level),$(mode),$(corner))))))

HANDOFF_VIEW_ITEMS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(HANDOFF_WORK)/views/$(call view_file,$(level),$(mode),$(corner)).items)))

$(HANDOFF_WORK)/views.rpt: $(HANDOFF_VIEW_ITEMS)
	tclsh scripts/check_summary.tcl "timing views" $@ $^

check-views: $(HANDOFF_WORK)/views.rpt

# HAND-OFF CONSTRAINTS
# Each mode's constraints with every port delay resolved: a routed session
# like the flow's final report reads the flow's constraints and writes them
# again with the reference pin that at_mean_arrival chose, and the worst
# slack of the design and of every port. The check below then reads the
# hand-off folder alone and must give the same slack, within
# HANDOFF_SDC_TOLERANCE_PS of the routed session and of the flow's report.
HANDOFF_SDC_TOLERANCE_PS := 0.1
SDC_ENV_feq_part = $(PART_ENV)
SDC_ENV_feq_top = $(TOP_ENV) SDC_PART_LIB_SS=$(PART_VIEWS)/feq_part_ss.lib SDC_PART_LIB_FF=$(PART_VIEWS)/feq_part_ff.lib
SDC_INPUTS_feq_top = $(PART_VIEWS)/feq_part_ss.lib $(PART_VIEWS)/feq_part_ff.lib

SDC_SOURCE_feq_part_func = $(PART_REPORT_SDC)
SDC_SOURCE_feq_part_shift = $(PART_REPORT_SHIFT_SDC)
SDC_SOURCE_feq_top_func = $(TOP_SDC)
SDC_SOURCE_feq_top_shift = $(TOP_SHIFT_SDC)

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc: $(SDC_SOURCE_$(1)_$(2)) $(FINAL_$(1)).odb $(FINAL_$(1)).spef $(SDC_INPUTS_$(1)) \
  scripts/handoff_sdc.tcl scripts/slack_table.tcl
	mkdir -p $$(@D)
	$$(SDC_ENV_$(1)) SDC_LEVEL=$(1) SDC_SOURCE=$$< SDC_DB=$(FINAL_$(1)).odb SDC_SPEF=$(FINAL_$(1)).spef \
	  SDC_OUT=$$@.tmp SDC_TABLE=$$(basename $$@)_flow.tsv $$(call check_session,scripts/handoff_sdc.tcl,$$(basename $$@).log)
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# HAND-OFF LEF
# The abstract writer widens the obstructions by the layers' spacing, past the
# outline. The hand-off's copies are clipped to SIZE; the LEF that the top's
# flow reads stays as written, so that the released top rebuilds unchanged.
# $(call handoff_lef,LEVEL)
define handoff_lef
$(HANDOFF_WORK)/lef/$(1).lef: $(VIEWS_$(1))/$(1).lef scripts/clip_lef.py
	$(PYTHON_EXE) scripts/clip_lef.py $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_lef,$(level))))

# CHECKS OF THE HAND-OFF FOLDER
# They read the folder as it stands and build nothing: every LEF shape inside
# its SIZE, and in each level and mode, the flow's slack from the hand-off's
# netlist, SPEF, constraints and views alone.
# $(call handoff_timing,LEVEL,MODE)
define handoff_timing
TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_HANDOFF=$(HANDOFF) TIMING_TABLE=$(HANDOFF_WORK)/check/$(1)_$(2)_handoff.tsv \
  $(call check_session,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/check/$(1)_$(2).log)
$(PYTHON_EXE) scripts/check_handoff_sdc.py --level $(1) --mode $(2) --flow-report $(REPORTS_$(1))/final_$(2)_timing.rpt \
  --flow $(HANDOFF_WORK)/sdc/$(1)_$(2)_flow.tsv --handoff $(HANDOFF_WORK)/check/$(1)_$(2)_handoff.tsv \
  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --table $(HANDOFF_WORK)/check/$(1)_$(2).tsv \
  --items $(HANDOFF_WORK)/check/$(1)_$(2).items

endef

check-handoff: private TOOL_THREADS := $(CHECK_THREADS)
check-handoff:
	rm -rf $(HANDOFF_WORK)/check $(HANDOFF_WORK)/lef.rpt $(HANDOFF_WORK)/sdc.rpt
	mkdir -p $(HANDOFF_WORK)/check
	# The summary judges the LEF items, so that a failure is reported the same way as the others.
	$(PYTHON_EXE) scripts/check_lef.py $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef) \
	  --items $(HANDOFF_WORK)/check/lef.items || true
	tclsh scripts/check_summary.tcl "LEF outline" $(HANDOFF_WORK)/lef.rpt $(HANDOFF_WORK)/check/lef.items
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_timing,$(level),$(mode))))
	tclsh scripts/check_summary.tcl "hand-off constraints" $(HANDOFF_WORK)/sdc.rpt \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check/$(level)_$(mode).items))

# POWER OF THE WORKLOAD
# The IR maps draw sign-off's power tables. Where a checkout has none, the
# power check alone is run at each level, the partition first, because the
# top counts every copy with the partition's run. A table older than the
# layout is not rerun here: the IR check then fails on instances that the
# database no longer holds.
SIGNOFF_PART_CONFIG ?= signoff/feq_part.toml
SIGNOFF_TOP_CONFIG ?= signoff/feq_top.toml

$(SIGNOFF_PART_POWER): | $(PART_FINAL).def $(GDS_feq_part)
	signoff run $(SIGNOFF_PART_CONFIG) --only power -j $(CHECK_THREADS) --out $(patsubst %/power/instances.tsv,%,$@)

$(SIGNOFF_TOP_POWER): | $(SIGNOFF_PART_POWER) $(TOP_FINAL).def $(GDS_feq_top) $(PART_VIEWS)/feq_part.lef
	signoff run $(SIGNOFF_TOP_CONFIG) --only power -j $(CHECK_THREADS) --out $(patsubst %/power/instances.tsv,%,$@)

# FILES
# SOURCE:DESTINATION pairs, the destination under the hand-off folder.
# $(call level_files,LEVEL)
level_files = \
  $(FINAL_$(1)).odb:$(1)/$(1).odb $(FINAL_$(1)).def:$(1)/$(1).def $(FINAL_$(1)).v:$(1)/$(1).v \
  $(GDS_$(1)):$(1)/$(1).gds $(HANDOFF_WORK)/lef/$(1).lef:$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/spef/$(1)_$(corner).spef:$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_$(1))/$(call view_file,$(1),$(mode),$(corner)).lib:$(1)/$(call view_file,$(1),$(mode),$(corner)).lib \
      $(HANDOFF_WORK)/views/$(call view_file,$(1),$(mode),$(corner)).tsv:reports/views/$(call view_file,$(1),$(mode),$(corner)).tsv)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(1)_$(mode).sdc:$(1)/$(1)_$(mode).sdc \
    $(REPORTS_$(1))/final_$(mode)_timing.rpt:reports/timing/$(1)_$(mode)_summary.rpt \
    $(REPORTS_$(1))/final_$(mode)_setup_paths.rpt:reports/timing/$(1)_$(mode)_setup_ss_paths.rpt \
    $(REPORTS_$(1))/final_$(mode)_hold_paths.rpt:reports/timing/$(1)_$(mode)_hold_ff_paths.rpt) \
  $(REPORTS_$(1))/scan_chains.rpt:reports/scan/$(1)_chains.rpt \
  $(foreach load,x1.00 x1.25,$(foreach rail,VDD VSS,\
    $(IR)/maps/$(1)_$(rail)_$(load).png:reports/ir/maps/$(1)_$(rail)_$(load).png \
    $(IR)/$(1)/$(load)/$(rail).voltage.csv:reports/ir/voltage/$(1)_$(rail)_$(load).csv))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level))) \
  $(CHECKS)/flat_timing.rpt:reports/timing/flat_summary.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(CHECKS)/flat_timing/$(mode)_ss_setup_paths.rpt:reports/timing/flat_$(mode)_setup_ss_paths.rpt \
    $(CHECKS)/flat_timing/$(mode)_ff_hold_paths.rpt:reports/timing/flat_$(mode)_hold_ff_paths.rpt) \
  $(CHECKS)/clock.rpt:reports/clock.rpt $(HANDOFF_WORK)/views.rpt:reports/views/views.rpt \
  $(CHECKS)/ir.rpt:reports/ir/ir.rpt \
  $(foreach load,x1.00 x1.25,$(foreach rail,VDD VSS,$(IR)/maps/both_$(rail)_$(load).png:reports/ir/maps/both_$(rail)_$(load).png))

# Reports of the checks on the folder itself, added once they have passed.
HANDOFF_CHECK_FILES := $(HANDOFF_WORK)/lef.rpt:reports/lef.rpt $(HANDOFF_WORK)/sdc.rpt:reports/sdc/sdc.rpt \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(HANDOFF_WORK)/check/$(level)_$(mode).tsv:reports/sdc/$(level)_$(mode).tsv))

copy_pairs = set -e; for pair in $(1); do \
  mkdir -p $(HANDOFF)/$$(dirname $${pair\#*:}); cp $${pair%%:*} $(HANDOFF)/$${pair\#*:}; \
done

# The own checks build none of their inputs, so they run once the layouts,
# views and power tables are in place.
# A release may add reports of its own: HANDOFF_EXTRA_FILES are SOURCE:DESTINATION
# pairs, which the README describes when HANDOFF_README_ARGS names them.
HANDOFF_EXTRA_FILES ?=
HANDOFF_README_ARGS ?=

handoff: route-part gds-part views-part $(HANDOFF_TOP_TARGETS) views-top $(foreach pair,$(HANDOFF_EXTRA_FILES),$(firstword $(subst :, ,$(pair)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/spef/$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/lef/$(level).lef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc)) \
  $(HANDOFF_WORK)/views.rpt $(SIGNOFF_PART_POWER) $(SIGNOFF_TOP_POWER)
	$(MAKE) --no-print-directory check-flat-timing check-clock check-ir
	rm -rf $(HANDOFF)
	$(call copy_pairs,$(HANDOFF_FILES))
	$(MAKE) --no-print-directory check-handoff
	$(call copy_pairs,$(HANDOFF_CHECK_FILES) $(HANDOFF_EXTRA_FILES))
	$(PYTHON_EXE) scripts/handoff_readme.py --root $(HANDOFF) --part-final $(PART_FINAL) --top-final $(TOP_FINAL) \
	  $(HANDOFF_README_ARGS) --scan-en $(SCAN_EN_SHIFT) \
	  --power $(SIGNOFF_PART_POWER) $(SIGNOFF_TOP_POWER) --power-config $(SIGNOFF_TOP_CONFIG) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),--sdc $(level)_$(mode)=$(SDC_SOURCE_$(level)_$(mode))))
	du -ah $(HANDOFF) | sort -k2

# RECORDS FROM THE HAND-OFF
# Both read the hand-off folder as it stands: the timing excerpts for the run
# records, and the top's IR maps at 1.25 x peak, alone and with both levels,
# scaled down for the documents.
handoff-excerpts:
	$(PYTHON_EXE) scripts/timing_excerpts.py --handoff $(HANDOFF) --out runs/handoff-timing.rst

DOC_IR_MAPS := feq_top_VDD_x1.25 feq_top_VSS_x1.25 both_VDD_x1.25 both_VSS_x1.25

doc-images-ir:
	set -e; for map in $(DOC_IR_MAPS); do \
	  convert $(HANDOFF)/reports/ir/maps/$$map.png -resize 600x doc/images/ir_$$map.png; \
	done

# WHOLE SIGN-OFF
# Every level from its sources to GDS, ECO 1, the 1,200 MHz grade, its spares
# base, ECO 2, the power copy and the compact outline included, then the
# sign-off command at each level and the project's own checks. The summary
# names every failure. Chains of levels that share nothing run side by side,
# SIGNOFF_CHAINS at a time; the power windows' simulation, which two chains
# read, comes first.
signoff: route-part gds-part views-part route-top gds-top eco1 grade1200 spares eco2 lp compact eco3 power-windows-lp rf
	scripts/signoff_all.sh

.PHONY: views-top check-views check-handoff handoff handoff-excerpts doc-images-ir signoff
