# HAND-OFF TIMING IN A SECOND TIMER
# OpenROAD's standalone sta reads the hand-off folder as check-handoff's
# session does (netlist, SPEF of both corners, the mode's constraints, the
# kit's Liberty and, at the top, the partition's view) and writes the same
# slack table. Every figure must agree with the layout tool's table of the
# same folder, which check-handoff leaves in HANDOFF_STA_REFERENCE.
# The tolerance of 1 ps is above the spread of the two delay calculators
# (0.8 ps at most on release 1.6's hand-off, where neither timer models the
# path differently) and well below any port budget change worth catching.
HANDOFF_STA_REFERENCE ?= $(HANDOFF_WORK)/check
HANDOFF_STA_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_STA_MODES ?= $(HANDOFF_MODES)
HANDOFF_STA_TOLERANCE_PS := 1
HANDOFF_STA_WORK = $(HANDOFF_WORK)/check_sta
HANDOFF_STA_PAIRS = $(foreach level,$(HANDOFF_STA_LEVELS),$(foreach mode,$(HANDOFF_STA_MODES),$(level):$(mode)))

# $(call handoff_sta,LEVEL,MODE)
# A session that stops leaves no table, which the comparison reports as a
# failure of that level and mode, so the other sessions still run.
define handoff_sta
TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_HANDOFF=$(HANDOFF) TIMING_TABLE=$(HANDOFF_STA_WORK)/$(1)_$(2)_sta.tsv \
  sta -no_splash -threads $(TOOL_THREADS) -exit scripts/handoff_timing_sta.tcl > $(HANDOFF_STA_WORK)/$(1)_$(2).log 2>&1 || \
  tail -n 5 $(HANDOFF_STA_WORK)/$(1)_$(2).log

endef

check-handoff-sta: private TOOL_THREADS := $(CHECK_THREADS)
check-handoff-sta:
	rm -rf $(HANDOFF_STA_WORK) $(HANDOFF_WORK)/sta.rpt
	mkdir -p $(HANDOFF_STA_WORK)
	$(foreach pair,$(HANDOFF_STA_PAIRS),$(call handoff_sta,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))
	$(PYTHON_EXE) scripts/check_handoff_sta.py --handoff $(HANDOFF) --reference $(HANDOFF_STA_REFERENCE) \
	  --work $(HANDOFF_STA_WORK) --pairs "$(HANDOFF_STA_PAIRS)" --tolerance-ps $(HANDOFF_STA_TOLERANCE_PS) \
	  --report $(HANDOFF_WORK)/sta.rpt

# FAULTS
# The check on damaged copies of the hand-off, each a folder of links to the
# original files with one file changed or left out. Each run must fail and
# its report must hold the line given. The partition's functional mode alone
# is timed, against the layout tool's tables of the undamaged folder.
HANDOFF_STA_FAULTS := build/handoff_sta_faults
HANDOFF_STA_FAULT_LINE_late_inputs := ^in_valid +input .*over tolerance$$
HANDOFF_STA_FAULT_LINE_missing_spef := ^FAIL feq_part func: no table from sta: .*missing input .*feq_part_ff\.spef
HANDOFF_STA_FAULT_LINE_unreadable := ^FAIL feq_part func: .*cannot read

# $(call handoff_sta_copy,NAME,LEFT_OUT): links to every partition file but LEFT_OUT
define handoff_sta_copy
mkdir -p $(HANDOFF_STA_FAULTS)/$(1)/handoff/feq_part
for file in $(abspath $(HANDOFF))/feq_part/*; do \
  case $$(basename $$file) in $(2)) ;; *) ln -s $$file $(HANDOFF_STA_FAULTS)/$(1)/handoff/feq_part/ ;; esac; \
done
endef

# $(call handoff_sta_fault,NAME): the report must hold the fault's line
define handoff_sta_fault
@grep -E -q -- '$(HANDOFF_STA_FAULT_LINE_$(1))' $(HANDOFF_STA_FAULTS)/$(1)/sta.rpt || \
  { echo "FAIL fault $(1): no line '$(HANDOFF_STA_FAULT_LINE_$(1))' in $(HANDOFF_STA_FAULTS)/$(1)/sta.rpt" >&2; exit 1; }
@echo "PASS fault $(1): $$(grep -E -m 1 -- '$(HANDOFF_STA_FAULT_LINE_$(1))' $(HANDOFF_STA_FAULTS)/$(1)/sta.rpt)"
endef

# $(call handoff_sta_run,NAME): the check on the fault's copy must fail
define handoff_sta_run
@if $(MAKE) --no-print-directory check-handoff-sta HANDOFF=$(HANDOFF_STA_FAULTS)/$(1)/handoff \
  HANDOFF_WORK=$(HANDOFF_STA_FAULTS)/$(1) HANDOFF_STA_REFERENCE=$(abspath $(HANDOFF_STA_REFERENCE)) \
  HANDOFF_STA_LEVELS=feq_part HANDOFF_STA_MODES=func > $(HANDOFF_STA_FAULTS)/$(1).out 2>&1; then \
  echo "FAIL fault $(1): the check passed" >&2; exit 1; fi
endef

check-handoff-sta-fault:
	rm -rf $(HANDOFF_STA_FAULTS)
	# The functional inputs from the FFT arrive 20 ps later than the hand-off says.
	$(call handoff_sta_copy,late_inputs,feq_part_func.sdc)
	$(PYTHON_EXE) tests/faults/handoff_late_inputs.py $(HANDOFF)/feq_part/feq_part_func.sdc \
	  $(HANDOFF_STA_FAULTS)/late_inputs/handoff/feq_part/feq_part_func.sdc --ports 'in_*' --picoseconds 20
	$(call handoff_sta_run,late_inputs)
	$(call handoff_sta_fault,late_inputs)
	# The fast corner's parasitics are missing.
	$(call handoff_sta_copy,missing_spef,feq_part_ff.spef)
	$(call handoff_sta_run,missing_spef)
	$(call handoff_sta_fault,missing_spef)
	# A line of the layout tool's table that cannot be read, against the first fault's sta table.
	mkdir -p $(HANDOFF_STA_FAULTS)/unreadable/reference
	sed '3s/\t[-0-9.]*\t/\tslack\t/' $(HANDOFF_STA_REFERENCE)/feq_part_func_handoff.tsv \
	  > $(HANDOFF_STA_FAULTS)/unreadable/reference/feq_part_func_handoff.tsv
	@if $(PYTHON_EXE) scripts/check_handoff_sta.py --handoff $(HANDOFF) --reference $(HANDOFF_STA_FAULTS)/unreadable/reference \
	  --work $(HANDOFF_STA_FAULTS)/late_inputs/check_sta --pairs feq_part:func --tolerance-ps $(HANDOFF_STA_TOLERANCE_PS) \
	  --report $(HANDOFF_STA_FAULTS)/unreadable/sta.rpt > $(HANDOFF_STA_FAULTS)/unreadable.out 2>&1; then \
	  echo "FAIL fault unreadable: the check passed" >&2; exit 1; fi
	$(call handoff_sta_fault,unreadable)

.PHONY: check-handoff-sta check-handoff-sta-fault
