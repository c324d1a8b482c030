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
# with the timing reports of both modes and the IR maps.
HANDOFF := build/handoff

handoff: route-part gds-part views-part route-top gds-top views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/feq_part $(HANDOFF)/feq_top $(HANDOFF)/reports/feq_part $(HANDOFF)/reports/feq_top
	cp $(PART)/14_fill.odb $(PART)/14_fill.def $(PART)/14_fill.v $(PART)/14_fill.spef $(PART)/feq_part.gds \
	  $(PART_VIEWS)/feq_part.lef $(PART_VIEWS)/feq_part_*.lib constraints/feq_part_*.sdc $(HANDOFF)/feq_part/
	cp $(TOP)/14_fill.odb $(TOP)/14_fill.def $(TOP)/14_fill.v $(TOP)/14_fill.spef $(TOP)/feq_top.gds \
	  $(TOP_VIEWS)/feq_top.lef $(TOP_VIEWS)/feq_top_*.lib constraints/feq_top_*.sdc $(HANDOFF)/feq_top/
	cp $(PART)/reports/final_*_timing.rpt $(PART)/reports/final_*_paths.rpt $(HANDOFF)/reports/feq_part/
	cp $(TOP)/reports/final_*_timing.rpt $(TOP)/reports/final_*_paths.rpt $(HANDOFF)/reports/feq_top/
	if [ -d build/checks/ir/maps ]; then cp -r build/checks/ir/maps $(HANDOFF)/reports/ir_maps; \
	  else echo "handoff: no IR maps yet, run make check-ir" >&2; exit 1; fi
	ls -R $(HANDOFF)

# WHOLE SIGN-OFF
# Every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks. The summary names every failure.
signoff: route-part gds-part views-part route-top gds-top
	scripts/signoff_all.sh

.PHONY: views-top handoff signoff
