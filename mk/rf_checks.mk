# OWN CHECKS OF THE REGISTER FILES (RELEASE 1.7)
# The macros' derate in timing, their floorplan at both levels and the
# partition's free rows. Each check reads its inputs as they stand, builds
# none of them and fails on a missing one. RF_CHECK_PART and RF_CHECK_TOP name
# a level's routed database without its suffix (.odb, .v, .spef), so that
# another build can be judged.
RF_CHECK_PART ?= $(RF_PART)/14_fill
RF_CHECK_TOP ?= $(RF_TOP)/14_fill
RF_CHECK_PART_SETTINGS ?= flow/rf/feq_part.tcl
RF_CHECK_TOP_SETTINGS ?= flow/rf/feq_top.tcl
RF_CHECK_PART_SDC ?= $(RF_BASE_SDC)
RF_CHECK_PART_SHIFT_SDC ?= $(RF_BASE_SHIFT_SDC)
RF_CHECK_TOP_SDC ?= $(RF_TOP_SDC)
RF_CHECK_TOP_SHIFT_SDC ?= $(RF_TOP_SHIFT_SDC)
RF_OWN ?= $(RF_CHECKS)
RF_LEVEL_MACROS := 8
RF_FLAT_MACROS := 40

RF_OWN_CHECKS := check-macro-derate check-rf-floorplan check-free-rows
$(RF_OWN_CHECKS): private TOOL_THREADS := $(CHECK_THREADS)

define newline


endef

# MACRO DERATE
# One run a session and mode at SS: the flat session of both levels under the
# top's constraints (scripts/flat_session.tcl, which derates the register
# files itself, as the flat check does), and each level alone under its own.
RF_DERATE := $(RF_OWN)/derate
RF_DERATE_RUNS ?= flat_func flat_shift feq_part_func feq_part_shift feq_top_func feq_top_shift

rf_flat_env = DERATE_SESSION=flat DERATE_COUNT=$(RF_FLAT_MACROS) FLAT_CORNER=ss FLAT_OUT=$(RF_DERATE)/flat \
  FLAT_PART_NETLIST=$(RF_CHECK_PART).v FLAT_PART_SPEF=$(RF_CHECK_PART).spef \
  FLAT_TOP_NETLIST=$(RF_CHECK_TOP).v FLAT_TOP_SPEF=$(RF_CHECK_TOP).spef \
  FLAT_FUNC_SDC=$(RF_CHECK_TOP_SDC) FLAT_SHIFT_SDC=$(RF_CHECK_TOP_SHIFT_SDC)
# $(call rf_level_env,LEVEL,DATABASE,MODE,SDC)
rf_level_env = DERATE_SESSION=$(1) DERATE_COUNT=$(RF_LEVEL_MACROS) DERATE_MODE=$(3) DERATE_DB=$(2).odb \
  DERATE_SPEF=$(2).spef DERATE_SDC=$(4) DERATE_OUT=$(RF_DERATE)

RF_DERATE_ENV_flat_func = $(rf_flat_env) FLAT_MODE=func
RF_DERATE_ENV_flat_shift = $(rf_flat_env) FLAT_MODE=shift
RF_DERATE_ENV_feq_part_func = $(call rf_level_env,feq_part,$(RF_CHECK_PART),func,$(RF_CHECK_PART_SDC))
RF_DERATE_ENV_feq_part_shift = $(call rf_level_env,feq_part,$(RF_CHECK_PART),shift,$(RF_CHECK_PART_SHIFT_SDC))
RF_DERATE_ENV_feq_top_func = $(call rf_level_env,feq_top,$(RF_CHECK_TOP),func,$(RF_CHECK_TOP_SDC))
RF_DERATE_ENV_feq_top_shift = $(call rf_level_env,feq_top,$(RF_CHECK_TOP),shift,$(RF_CHECK_TOP_SHIFT_SDC))

rf_derate_run = $(RF_DERATE_ENV_$(1)) $(call check_session,scripts/check_macro_derate.tcl,$(RF_DERATE)/$(1).log)

check-macro-derate:
	rm -rf $(RF_DERATE) $(RF_DERATE).rpt
	mkdir -p $(RF_DERATE)
	$(foreach run,$(RF_DERATE_RUNS),$(call rf_derate_run,$(run))$(newline))
	tclsh scripts/check_summary.tcl "macro derate" $(RF_DERATE).rpt \
	  $(foreach run,$(RF_DERATE_RUNS),$(RF_DERATE)/$(patsubst flat_%,flat/%_ss,$(run)).items)

# REGISTER-FILE FLOORPLAN
# Each level's database with its own settings: macro kind, orientation and
# pin edge, halos and pin keep-outs, mask ties and the supply straps.
RF_FLOORPLAN := $(RF_OWN)/rf_floorplan
RF_FLOORPLAN_LEVELS ?= feq_part feq_top
RF_FLOORPLAN_DB_feq_part = $(RF_CHECK_PART).odb
RF_FLOORPLAN_DB_feq_top = $(RF_CHECK_TOP).odb
RF_FLOORPLAN_SETTINGS_feq_part = $(RF_CHECK_PART_SETTINGS)
RF_FLOORPLAN_SETTINGS_feq_top = $(RF_CHECK_TOP_SETTINGS)

rf_floorplan_run = CHECK_LEVEL=$(1) CHECK_DB=$(RF_FLOORPLAN_DB_$(1)) CHECK_COUNT=$(RF_LEVEL_MACROS) \
  CHECK_ITEMS=$(RF_FLOORPLAN)/$(1).items FLOW_SETTINGS=$(RF_FLOORPLAN_SETTINGS_$(1)) \
  $(call check_session,scripts/check_rf_floorplan.tcl,$(RF_FLOORPLAN)/$(1).log)

check-rf-floorplan:
	rm -rf $(RF_FLOORPLAN) $(RF_FLOORPLAN).rpt
	mkdir -p $(RF_FLOORPLAN)
	$(foreach level,$(RF_FLOORPLAN_LEVELS),$(call rf_floorplan_run,$(level))$(newline))
	tclsh scripts/check_summary.tcl "register-file floorplan" $(RF_FLOORPLAN).rpt \
	  $(foreach level,$(RF_FLOORPLAN_LEVELS),$(RF_FLOORPLAN)/$(level).items)

# FREE ROWS
# The routed partition's cells over the free rows of the first floorplan at
# its taps stage, where the pin keep-outs still stand. Density and
# utilization with and without spares are reported; the density with the
# hold-buffer cap is held to FREE_ROWS_LIMIT.
RF_FREE_FLOORPLAN ?= $(RF_PART_FIRST)/4_taps.odb
RF_FREE := $(RF_OWN)/free_rows
FREE_ROWS_LIMIT ?= 57.0
RF_HOLD_CAP ?= $(COMPACT_HOLD_LIMIT)
RF_CELL_LEFS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

check-free-rows:
	rm -rf $(RF_FREE) $(RF_FREE).rpt
	mkdir -p $(RF_FREE)
	FREE_DB=$(RF_FREE_FLOORPLAN) FREE_OUT=$(RF_FREE)/floorplan.rpt FLOW_SETTINGS=$(RF_CHECK_PART_SETTINGS) \
	  $(call check_session,scripts/free_rows.tcl,$(RF_FREE)/floorplan.log)
	FREE_DB=$(RF_CHECK_PART).odb FREE_ROWS_REPORT=$(RF_FREE)/floorplan.rpt FREE_OUT=$(RF_FREE)/routed.rpt \
	  FLOW_SETTINGS=$(RF_CHECK_PART_SETTINGS) $(call check_session,scripts/free_rows.tcl,$(RF_FREE)/routed.log)
	tclsh scripts/check_free_rows.tcl $(RF_FREE)/routed.rpt $(RF_FREE)/floorplan.rpt $(RF_CHECK_PART).v \
	  $(FREE_ROWS_LIMIT) $(RF_HOLD_CAP) $(RF_FREE)/feq_part.items $(RF_CELL_LEFS)
	tclsh scripts/check_summary.tcl "free rows" $(RF_FREE).rpt $(RF_FREE)/feq_part.items

rf-macro-checks: $(RF_OWN_CHECKS)

.PHONY: $(RF_OWN_CHECKS) rf-macro-checks

# FAULTS
# Each check run on bad inputs in a folder of its own, where it must fail
# and print the line given. The compact levels of release 1.5 hold
# single-port SRAMs; the other faults damage a copy of the partition's
# database or constraints.
RF_FAULTS := $(RF_OWN)/faults

# $(call rf_fault,NAME,FILE): the check with RF_FAULT_ARGS_NAME must fail, and
# FILE of its folder must hold RF_FAULT_LINE_NAME.
define rf_fault
@if $(MAKE) --no-print-directory RF_OWN=$(RF_FAULTS)/$(1) $(RF_FAULT_ARGS_$(1)) > $(RF_FAULTS)/$(1).out 2>&1; then \
  echo "FAIL fault $(1): the check passed" >&2; exit 1; fi
@grep -F -q -- '$(RF_FAULT_LINE_$(1))' $(RF_FAULTS)/$(1)/$(2) || \
  { echo "FAIL fault $(1): no line '$(RF_FAULT_LINE_$(1))' in $(RF_FAULTS)/$(1)/$(2)" >&2; exit 1; }
@echo "PASS fault $(1): $$(grep -F -m 1 -- '$(RF_FAULT_LINE_$(1))' $(RF_FAULTS)/$(1)/$(2))"
endef

# $(call rf_damaged,NAME): a copy of the partition's database with the fault script's damage
define rf_damaged
mkdir -p $(RF_FAULTS)/$(1)
cp $(RF_CHECK_PART).odb $(RF_FAULTS)/$(1)/14_fill.odb
FAULT_DB=$(RF_FAULTS)/$(1)/14_fill.odb $(call check_session,tests/faults/$(1).tcl,$(RF_FAULTS)/$(1)/fault.log)
endef

# The faults, each as its arguments of the check and the line that it must print.
RF_FAULT_ARGS_derate_compact = check-macro-derate RF_DERATE_RUNS=flat_func RF_CHECK_PART=$(COMPACT_PART)/14_fill \
  RF_CHECK_TOP=$(COMPACT_TOP)/14_fill RF_CHECK_TOP_SDC=constraints/feq_top_1200_func.sdc
RF_FAULT_LINE_derate_compact = FAIL count flat func: 8 register files of 40
RF_FAULT_ARGS_rf_derate_dropped = check-macro-derate RF_DERATE_RUNS=feq_part_func \
  RF_CHECK_PART_SDC=$(RF_FAULTS)/feq_part_rf_func.sdc
RF_FAULT_LINE_rf_derate_dropped = FAIL derate feq_part func u_avg.u_col_x.u_ram (fakeregfile_128x64): late 1.050
RF_FAULT_ARGS_floorplan_compact = check-rf-floorplan RF_FLOORPLAN_LEVELS=feq_part RF_CHECK_PART=$(COMPACT_PART)/14_fill
RF_FAULT_LINE_floorplan_compact = FAIL count feq_part: 2 register files of 8
RF_FAULT_ARGS_rf_strap_removed = check-rf-floorplan RF_FLOORPLAN_LEVELS=feq_part \
  RF_CHECK_PART=$(RF_FAULTS)/rf_strap_removed/14_fill
RF_FAULT_LINE_rf_strap_removed = FAIL straps feq_part u_coef.g_ram[0].u_sram.u_ram: no M5 VSS strap
RF_FAULT_ARGS_rf_mask_tie_shared = check-rf-floorplan RF_FLOORPLAN_LEVELS=feq_part \
  RF_CHECK_PART=$(RF_FAULTS)/rf_mask_tie_shared/14_fill
RF_FAULT_LINE_rf_mask_tie_shared = u_coef.g_ram[0].u_sram.u_ram_mask_tie0 also holds
RF_FAULT_ARGS_free_rows_limit = check-free-rows FREE_ROWS_LIMIT=50.0
RF_FAULT_LINE_free_rows_limit = FAIL density with the hold-buffer cap
RF_FAULT_ARGS_free_rows_before_taps = check-free-rows RF_FREE_FLOORPLAN=$(RF_PART_FIRST)/3_pins.odb
RF_FAULT_LINE_free_rows_before_taps = has no taps

rf-checks-faults: private TOOL_THREADS := $(CHECK_THREADS)
rf-checks-faults:
	rm -rf $(RF_FAULTS)
	mkdir -p $(RF_FAULTS)
	$(call rf_fault,derate_compact,derate.rpt)
	patch -s -o - constraints/feq_part_rf_func.sdc tests/faults/rf_derate_dropped.patch > $(RF_FAULTS)/feq_part_rf_func.sdc
	$(call rf_fault,rf_derate_dropped,derate.rpt)
	$(call rf_fault,floorplan_compact,rf_floorplan.rpt)
	$(call rf_damaged,rf_strap_removed)
	$(call rf_fault,rf_strap_removed,rf_floorplan.rpt)
	$(call rf_damaged,rf_mask_tie_shared)
	$(call rf_fault,rf_mask_tie_shared,rf_floorplan.rpt)
	$(call rf_fault,free_rows_limit,free_rows.rpt)
	$(call rf_fault,free_rows_before_taps,free_rows/floorplan.log)

.PHONY: rf-checks-faults
