# OWN CHECKS
# The targets that sign-off does not measure, each judged on the routed
# databases of both levels (PART_FINAL and TOP_FINAL in mk/handoff.mk, the
# top being the one that the hand-off takes). Every check reruns when called
# and reads its inputs as they stand; it builds none of them, and fails on
# one that is missing. Each writes a short report under build/checks.
CHECKS := build/checks
CHECK_THREADS := 4
OWN_CHECKS := check-flat-timing check-clock check-vt check-layout check-ir
ifneq ($(SPARES),none)
OWN_CHECKS += check-inventory
endif

$(OWN_CHECKS): private TOOL_THREADS := $(CHECK_THREADS)

# $(call check_session,SCRIPT,LOG): a session in the layout tool, whose output
# stays in its log unless it fails.
check_session = $(call layout,$(1),$(2)) > /dev/null || { tail -n 20 $(2); exit 1; }

# FLAT TIMING AND CLOCK
# Both levels' routed netlists, the partition's parasitics under each of its
# four instances, and the top's constraints of the mode (TOP_SDC and
# TOP_SHIFT_SDC), one session a mode and corner. With scan_en timed, the
# shift runs also judge its paths into the partitions and the top.
FLAT_ENV = FLAT_PART_NETLIST=$(PART_FINAL).v FLAT_PART_SPEF=$(PART_FINAL).spef \
  FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
  FLAT_PART_REPORTS=$(PART)/reports FLAT_TOP_REPORTS=$(TOP_REPORTS) \
  FLAT_FUNC_SDC=$(TOP_SDC) FLAT_SHIFT_SDC=$(TOP_SHIFT_SDC) FLAT_SCAN_EN=$(SCAN_EN_SHIFT)
FLAT_TIMING_RUNS := func_ss func_ff shift_ss shift_ff
CLOCK_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff

# $(call flat_runs,SCRIPT,FOLDER,RUNS)
define flat_runs
rm -rf $(2) $(2).rpt
mkdir -p $(2)
for run in $(3); do \
  $(FLAT_ENV) FLAT_OUT=$(2) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} \
    $(call check_session,$(1),$(2)/$$run.log); \
done
endef

check-flat-timing:
	$(call flat_runs,scripts/check_flat_timing.tcl,$(CHECKS)/flat_timing,$(FLAT_TIMING_RUNS))
	tclsh scripts/check_summary.tcl "flat timing" $(CHECKS)/flat_timing.rpt \
	  $(foreach run,$(FLAT_TIMING_RUNS),$(CHECKS)/flat_timing/$(run).items)

check-clock:
	$(call flat_runs,scripts/check_clock.tcl,$(CHECKS)/clock,$(CLOCK_RUNS))
	tclsh scripts/check_summary.tcl "clock" $(CHECKS)/clock.rpt \
	  $(foreach run,$(CLOCK_RUNS),$(CHECKS)/clock/$(run).items)

# SLVT SHARE
check-vt:
	rm -rf $(CHECKS)/vt $(CHECKS)/vt.rpt
	mkdir -p $(CHECKS)/vt
	tclsh scripts/check_vt.tcl $(PART_FINAL).def $(TOP_FINAL).def $(CHECKS)/vt/levels.items
	tclsh scripts/check_summary.tcl "SLVT share" $(CHECKS)/vt.rpt $(CHECKS)/vt/levels.items

# UTILIZATION AND LAYERS
check-layout:
	rm -rf $(CHECKS)/layout $(CHECKS)/layout.rpt
	mkdir -p $(CHECKS)/layout
	CHECK_LEVEL=feq_part CHECK_DB=$(PART_FINAL).odb CHECK_ITEMS=$(CHECKS)/layout/feq_part.items \
	  FLOW_SETTINGS=$(PART_SETTINGS) $(call check_session,scripts/check_layout.tcl,$(CHECKS)/layout/feq_part.log)
	CHECK_LEVEL=feq_top CHECK_DB=$(TOP_FINAL).odb CHECK_ITEMS=$(CHECKS)/layout/feq_top.items \
	  FLOW_SETTINGS=$(TOP_SETTINGS) $(call check_session,scripts/check_layout.tcl,$(CHECKS)/layout/feq_top.log)
	tclsh scripts/check_summary.tcl "layout" $(CHECKS)/layout.rpt \
	  $(CHECKS)/layout/feq_part.items $(CHECKS)/layout/feq_top.items

# IR DROP
# With sign-off's power tables of both levels, each instance draws its
# workload power times 1.0 and 1.25. Without them the power is the estimate of
# the grid-only analysis, spread by area from the expected peak; the maps and
# figures are written, and the check fails on the missing workload power.
SIGNOFF_PART_POWER ?= build/signoff/feq_part/power/instances.tsv
SIGNOFF_TOP_POWER ?= build/signoff/feq_top/power/instances.tsv
IR_PEAK_MW ?= 370
IR_LOAD ?= peak
IR := $(CHECKS)/ir

ifeq ($(words $(wildcard $(SIGNOFF_PART_POWER) $(SIGNOFF_TOP_POWER))),2)
IR_POWER := sign-off's workload tables $(SIGNOFF_PART_POWER) and $(SIGNOFF_TOP_POWER)
IR_JUDGE :=

# The tables read are kept beside the check, where a later sign-off run's
# faults check finds them: each run of the command empties its own folder.
IR_TABLES := $(CHECKS)/ir_power
define ir_keep
mkdir -p $(IR_TABLES)
[ $(SIGNOFF_PART_POWER) -ef $(IR_TABLES)/feq_part.tsv ] || cp $(SIGNOFF_PART_POWER) $(IR_TABLES)/feq_part.tsv
[ $(SIGNOFF_TOP_POWER) -ef $(IR_TABLES)/feq_top.tsv ] || cp $(SIGNOFF_TOP_POWER) $(IR_TABLES)/feq_top.tsv
endef

# $(call ir_run,LEVEL,DATABASE,TABLE,SCALE)
ir_run = IR_LEVEL=$(1) IR_DB=$(2) IR_TABLE=$(3) IR_SCALE=$(4) IR_BLOCK_TABLE=$(SIGNOFF_PART_POWER) \
  IR_OUT=$(IR)/$(1)/x$(4) $(call check_session,scripts/ir_table.tcl,$(IR)/$(1)_x$(4).log)

define ir_runs
$(call ir_run,feq_top,$(TOP_FINAL).odb,$(SIGNOFF_TOP_POWER),1.00)
$(call ir_run,feq_top,$(TOP_FINAL).odb,$(SIGNOFF_TOP_POWER),1.25)
$(call ir_run,feq_part,$(PART_FINAL).odb,$(SIGNOFF_PART_POWER),1.00)
$(call ir_run,feq_part,$(PART_FINAL).odb,$(SIGNOFF_PART_POWER),1.25)
endef
else
IR_POWER := ESTIMATE by area from $(IR_PEAK_MW) mW at peak for the die (the grid-only method), no sign-off power table yet
IR_JUDGE := --estimate
ir_keep :=

# The partition draws the share of the top's run at the same load. The
# grid-only script's own limit is set out of reach, so that every map is
# written; the levels' sum is judged afterwards.
# $(call ir_estimate,LEVEL,DATABASE,SCALE,ENVIRONMENT)
ir_estimate = IR_LEVEL=$(1) IR_DB=$(2) IR_OUT=$(IR)/$(1)/x$(3) IR_LIMIT_PCT=100 $(4) \
  $(call check_session,scripts/grid_ir.tcl,$(IR)/$(1)_x$(3).log)
ir_share = $$(awk '$$1 == "u_part0" { print $$2 }' $(IR)/feq_top/x$(1)/grid_ir.rpt | grep . || echo missing)

define ir_runs
$(call ir_estimate,feq_top,$(TOP_FINAL).odb,1.00,IR_PEAK_MW=$(IR_PEAK_MW))
$(call ir_estimate,feq_top,$(TOP_FINAL).odb,1.25,IR_PEAK_MW=$$(awk "BEGIN { print $(IR_PEAK_MW) * 1.25 }"))
$(call ir_estimate,feq_part,$(PART_FINAL).odb,1.00,IR_POWER_MW=$(call ir_share,1.00))
$(call ir_estimate,feq_part,$(PART_FINAL).odb,1.25,IR_POWER_MW=$(call ir_share,1.25))
endef
endif

check-ir:
	rm -rf $(IR) $(CHECKS)/ir.rpt
	mkdir -p $(IR)
	$(ir_keep)
	$(ir_runs)
	$(PYTHON_EXE) scripts/check_ir.py --root $(IR) --items $(IR)/levels.items --power "$(IR_POWER)" $(IR_JUDGE) \
	  --top-def $(TOP_FINAL).def --part-def $(PART_FINAL).def --load "$(IR_LOAD)"
	tclsh scripts/check_summary.tcl "IR drop" $(CHECKS)/ir.rpt $(IR)/levels.items

# SPARE INVENTORY
# Count, mix, reach and area of the spare groups of both levels, and which
# are used, against the record that the flow wrote when it made them.
check-inventory: private TOOL_THREADS := $(CHECK_THREADS)
check-inventory:
	rm -rf $(CHECKS)/inventory $(CHECKS)/inventory.rpt
	mkdir -p $(CHECKS)/inventory
	CHECK_LEVEL=feq_part CHECK_DB=$(PART_FINAL).odb CHECK_ITEMS=$(CHECKS)/inventory/feq_part.items \
	  FLOW_SETTINGS=$(PART_SETTINGS) $(call check_session,scripts/spare_inventory.tcl,$(CHECKS)/inventory/feq_part.log)
	CHECK_LEVEL=feq_top CHECK_DB=$(TOP_FINAL).odb CHECK_ITEMS=$(CHECKS)/inventory/feq_top.items \
	  FLOW_SETTINGS=$(TOP_SETTINGS) $(call check_session,scripts/spare_inventory.tcl,$(CHECKS)/inventory/feq_top.log)
	tclsh scripts/check_summary.tcl "spare inventory" $(CHECKS)/inventory.rpt \
	  $(CHECKS)/inventory/feq_part.items $(CHECKS)/inventory/feq_top.items

own-checks: $(OWN_CHECKS)

.PHONY: $(OWN_CHECKS) check-inventory own-checks
