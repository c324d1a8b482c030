# FINAL DATABASES
# The last stage of each level, which every hand-off rule reads.
PART_FINAL := $(PART)/14_fill
TOP_FINAL := $(TOP)/14_fill

# TOP VIEWS
# The top's abstract and one timing view a corner, for chip integration.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/feq_top_views.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/abstract.hash: FORCE $(TOP)/14_fill.odb flow/feq_top/abstract.tcl $(TOP_COMMON)
	@$(call stamp,$@,$^)

$(TOP_VIEWS)/feq_top.lef: $(TOP)/abstract.hash
	$(TOP_ENV) $(call layout,flow/feq_top/abstract.tcl,$(TOP)/logs/abstract.log)

# $(call top_view,CORNER)
define top_view
$(TOP)/views_$(1).hash: FORCE $(TOP)/14_fill.odb $(TOP)/14_fill.spef $(TOP_VIEW_SDC) $(PART_VIEWS)/feq_part_$(1).lib \
  flow/feq_top/views.tcl $(TOP_COMMON)
	@$$(call stamp,$$@,$$^)

$(TOP_VIEWS)/feq_top_$(1).lib: $(TOP)/views_$(1).hash
	$(TOP_ENV) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_CORNER=$(1) FLOW_PART_VIEW=$(PART_VIEWS)/feq_part_$(1).lib \
	  $$(call layout,flow/feq_top/views.tcl,$(TOP)/logs/views_$(1).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

views-top: $(TOP_VIEWS)/feq_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/feq_top_$(corner).lib)

# HAND-OFF
# Databases, GDS, LEF, Liberty, netlists, SPEF and constraints of both levels,
# with the timing reports of both modes, the clock report, the check of the
# timing views and the IR maps. The folder's README lists every file and what
# made it. Everything it copies is built first, the own checks' reports
# through their own targets.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := feq_part feq_top
HANDOFF_MODES := func shift

$(HANDOFF_WORK)/%: private TOOL_THREADS := $(CHECK_THREADS)

FINAL_feq_part := $(PART_FINAL)
FINAL_feq_top := $(TOP_FINAL)
VIEWS_feq_part := $(PART_VIEWS)
VIEWS_feq_top := $(TOP_VIEWS)
VIEW_SDC_feq_part := $(PART_VIEW_SDC)
VIEW_SDC_feq_top := $(TOP_VIEW_SDC)
REPORTS_feq_part := $(PART)/reports
REPORTS_feq_top := $(TOP)/reports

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
VIEW_ENV_feq_part = $(PART_ENV) FLOW_THREADS=$(TOOL_THREADS)
VIEW_ENV_feq_top = $(TOP_ENV) VIEW_PART_LIB=$(PART_VIEWS)/feq_part_$*.lib
VIEW_INPUTS_feq_top = $(PART_VIEWS)/feq_part_%.lib

# $(call view_check,LEVEL)
define view_check
$(HANDOFF_WORK)/views/$(1)_%.items: $(VIEWS_$(1))/$(1)_%.lib $(VIEWS_$(1))/$(1).lef $(VIEW_SDC_$(1)) \
  $(HANDOFF_WORK)/spef/$(1)_%.spef $(FINAL_$(1)).odb $(VIEW_INPUTS_$(1)) scripts/view_timing.tcl scripts/check_views.py
	mkdir -p $$(@D)
	$$(VIEW_ENV_$(1)) VIEW_LEVEL=$(1) VIEW_CORNER=$$* VIEW_LIB=$$< VIEW_SDC=$(VIEW_SDC_$(1)) \
	  VIEW_SIDE=view VIEW_LEF=$(VIEWS_$(1))/$(1).lef VIEW_TABLE=$$(@D)/$(1)_$$*_view.tsv \
	  $$(call check_session,scripts/view_timing.tcl,$$(@D)/$(1)_$$*_view.log)
	$$(VIEW_ENV_$(1)) VIEW_LEVEL=$(1) VIEW_CORNER=$$* VIEW_LIB=$$< VIEW_SDC=$(VIEW_SDC_$(1)) \
	  VIEW_SIDE=routed VIEW_DB=$(FINAL_$(1)).odb VIEW_SPEF=$(HANDOFF_WORK)/spef/$(1)_$$*.spef \
	  VIEW_TABLE=$$(@D)/$(1)_$$*_routed.tsv $$(call check_session,scripts/view_timing.tcl,$$(@D)/$(1)_$$*_routed.log)
	$(PYTHON_EXE) scripts/check_views.py --level $(1) --corner $$* --view-lib $$< \
	  --view $$(@D)/$(1)_$$*_view.tsv --routed $$(@D)/$(1)_$$*_routed.tsv --table $$(@D)/$(1)_$$*.tsv \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) --asynchronous "$(VIEW_ASYNCHRONOUS_$(1))" --items $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call view_check,$(level))))

HANDOFF_VIEW_ITEMS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
  $(HANDOFF_WORK)/views/$(level)_$(corner).items))

$(HANDOFF_WORK)/views.rpt: $(HANDOFF_VIEW_ITEMS)
	tclsh scripts/check_summary.tcl "timing views" $@ $^

check-views: $(HANDOFF_WORK)/views.rpt

# POWER OF THE WORKLOAD
# The IR maps draw sign-off's power tables. Where a checkout has none, the
# power check alone is run at each level, the partition first, because the
# top counts every copy with the partition's run. A table older than the
# layout is not rerun here: the IR check then fails on instances that the
# database no longer holds.
$(SIGNOFF_PART_POWER): | $(PART_FINAL).def $(PART)/feq_part.gds
	signoff run signoff/feq_part.toml --only power -j $(CHECK_THREADS) --out $(patsubst %/power/instances.tsv,%,$@)

$(SIGNOFF_TOP_POWER): | $(SIGNOFF_PART_POWER) $(TOP_FINAL).def $(TOP)/feq_top.gds $(PART_VIEWS)/feq_part.lef
	signoff run signoff/feq_top.toml --only power -j $(CHECK_THREADS) --out $(patsubst %/power/instances.tsv,%,$@)

# FILES
# SOURCE:DESTINATION pairs, the destination under the hand-off folder.
# $(call level_files,LEVEL)
level_files = \
  $(FINAL_$(1)).odb:$(1)/$(1).odb $(FINAL_$(1)).def:$(1)/$(1).def $(FINAL_$(1)).v:$(1)/$(1).v \
  $($(if $(filter feq_part,$(1)),PART,TOP))/$(1).gds:$(1)/$(1).gds $(VIEWS_$(1))/$(1).lef:$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_$(1))/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib \
    $(HANDOFF_WORK)/spef/$(1)_$(corner).spef:$(1)/$(1)_$(corner).spef \
    $(HANDOFF_WORK)/views/$(1)_$(corner).tsv:reports/views/$(1)_$(corner).tsv) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc:$(1)/$(1)_$(mode).sdc \
    $(REPORTS_$(1))/final_$(mode)_timing.rpt:reports/timing/$(1)_$(mode)_summary.rpt \
    $(REPORTS_$(1))/final_$(mode)_setup_paths.rpt:reports/timing/$(1)_$(mode)_setup_ss_paths.rpt \
    $(REPORTS_$(1))/final_$(mode)_hold_paths.rpt:reports/timing/$(1)_$(mode)_hold_ff_paths.rpt) \
  $(foreach load,x1.00 x1.25,$(foreach rail,VDD VSS,\
    $(IR)/maps/$(1)_$(rail)_$(load).png:reports/ir/maps/$(1)_$(rail)_$(load).png \
    $(IR)/$(1)/$(load)/$(rail).voltage.csv:reports/ir/voltage/$(1)_$(rail)_$(load).csv))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level))) \
  $(CHECKS)/flat_timing.rpt:reports/timing/flat_summary.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(CHECKS)/flat_timing/$(mode)_ss_setup_paths.rpt:reports/timing/flat_$(mode)_setup_ss_paths.rpt \
    $(CHECKS)/flat_timing/$(mode)_ff_hold_paths.rpt:reports/timing/flat_$(mode)_hold_ff_paths.rpt) \
  $(PART)/reports/scan_chains.rpt:reports/scan/feq_part_chains.rpt $(TOP)/reports/scan_chains.rpt:reports/scan/feq_top_chains.rpt \
  $(CHECKS)/clock.rpt:reports/clock.rpt $(HANDOFF_WORK)/views.rpt:reports/views/views.rpt \
  $(CHECKS)/ir.rpt:reports/ir/ir.rpt \
  $(foreach load,x1.00 x1.25,$(foreach rail,VDD VSS,$(IR)/maps/both_$(rail)_$(load).png:reports/ir/maps/both_$(rail)_$(load).png))

# The own checks build none of their inputs, so they run once the layouts,
# views and power tables are in place.
handoff: route-part gds-part views-part route-top gds-top views-top \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/spef/$(level)_$(corner).spef)) \
  $(HANDOFF_WORK)/views.rpt $(SIGNOFF_PART_POWER) $(SIGNOFF_TOP_POWER)
	$(MAKE) --no-print-directory check-flat-timing check-clock check-ir
	rm -rf $(HANDOFF)
	set -e; for pair in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF)/$$(dirname $${pair#*:}); cp $${pair%%:*} $(HANDOFF)/$${pair#*:}; \
	done
	$(PYTHON_EXE) scripts/handoff_readme.py --root $(HANDOFF) --part-final $(PART_FINAL) --top-final $(TOP_FINAL) \
	  --power $(SIGNOFF_PART_POWER) $(SIGNOFF_TOP_POWER) --power-config signoff/feq_top.toml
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
# Every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks. The summary names every failure.
signoff: route-part gds-part views-part route-top gds-top eco1
	scripts/signoff_all.sh

.PHONY: views-top check-views handoff handoff-excerpts doc-images-ir signoff
