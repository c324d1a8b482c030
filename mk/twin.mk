# TWIN BENCHES
# Release 1.3's top and partition with every module renamed release13_*, for
# the benches of tests/twin that simulate them beside the power copy. The
# power levels' sign-off configurations name these files in their extra
# benches, so lp-sources and lp make them.
TWIN := build/twin
TWIN_TOP_COPY := $(TWIN)/release13_feq_top.sv
TWIN_PART_COPY := $(TWIN)/release13_feq_part.sv

$(TWIN_TOP_COPY): $(ECO2_SOURCES)/applied tests/twin/rename.py designs/feq_top_eco2.json
	python3 tests/twin/rename.py --design designs/feq_top_eco2.json --source $(ECO2_SOURCES) --out $@

$(TWIN_PART_COPY): $(ECO2_SOURCES)/applied tests/twin/rename.py designs/feq_part_spares.json
	python3 tests/twin/rename.py --design designs/feq_part_spares.json --source $(ECO2_SOURCES) --out $@

twin-sources: $(TWIN_TOP_COPY) $(TWIN_PART_COPY)

lp-sources lp: twin-sources

.PHONY: twin-sources

# RUNS WITH EVERY REGISTER
# Sign-off's runs of the twin benches, with every register of the power copy
# compared as well. Both copies must start alike, so Verilator starts every
# register at 0 (four states start them unknown).
TWIN_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  designs/feq_top_lp.json)
TWIN_TOP_RUNS = "+test=update +seed=1 +period_ns=$(TWIN_PERIOD)" \
  "+test=cut +seed=2 +period_ns=$(TWIN_PERIOD)" \
  "+test=stream +seed=3 +period_ns=$(TWIN_PERIOD)"
TWIN_PART_RUNS = "+test=update +seed=1 +part=1 +period_ns=$(TWIN_PERIOD)" \
  "+test=cut +seed=2 +part=2 +period_ns=$(TWIN_PERIOD)" \
  "+test=stream +seed=3 +part=0 +period_ns=$(TWIN_PERIOD)" \
  "+test=stream +seed=4 +part=3 +period_ns=$(TWIN_PERIOD)"
TWIN_PACKAGES := $(LP_SOURCES)/model/feq_model_pkg.sv $(LP_SOURCES)/tb/feq_stim_pkg.sv

# col_held is new and col_rd_en skips reads, so the column words at u_inv
# are compared in their place
TWIN_EXCLUDE := '*u_inv.col_held' '*u_inv.col_rd_en'

# $(call twin_prepare,FOLDER,TOP,DESIGN,COPY[,PATCH])
twin_prepare = python3 tests/twin/prepare.py --top $(2) --design $(3) --source $(LP_SOURCES) $(if $(5),--patch $(5)) \
  --exclude $(TWIN_EXCLUDE) --bench $(4) $(TWIN_PACKAGES) tests/twin/$(2)_twin_tb.sv --out $(1)

twin-top: $(LP_SOURCES)/applied twin-sources
	$(call twin_prepare,$(TWIN)/top,feq_top,designs/feq_top_lp.json,$(TWIN_TOP_COPY))
	UNIT_VERILATOR_FILL=0 $(call unit_bench,$(TWIN)/top,feq_top_twin_tb,$(TWIN_TOP_RUNS))

twin-part: $(LP_SOURCES)/applied twin-sources
	$(call twin_prepare,$(TWIN)/part,feq_part,designs/feq_part_lp.json,$(TWIN_PART_COPY))
	UNIT_VERILATOR_FILL=0 $(call unit_bench,$(TWIN)/part,feq_part_twin_tb,$(TWIN_PART_RUNS))

twin: twin-top twin-part

.PHONY: twin twin-top twin-part

# FAULTS
# twin_lower_shift opens the gate of feq_avg's lower bins one step too long,
# which no port shows: every run of both benches must fail on a lower
# register in every simulator. twin_current_open leaves the rotator's current
# phasor gate open: every partition run in sign-off's form, ports alone from
# one fill as sign-off's mutant runs start, must fail at the ports.
TWIN_FAULT := $(TWIN)/fault
TWIN_LOWER_PATCH := tests/faults/twin_lower_shift.patch
TWIN_CURRENT_PATCH := tests/faults/twin_current_open.patch

# $(call twin_expect_failure,FOLDER,TOP,RUNS,PATTERN)
twin_expect_failure = status=0; $(call unit_bench,$(1),$(2),$(3)) || status=$$?; \
  [ $$status -eq 1 ] || { echo "FAIL $(2) gave $$status on the fault, 1 expected" >&2; exit 1; }; \
  for log in $(1)/logs/*test=*.log; do \
    grep -q "$(4)" $$log || { echo "FAIL no error on $(4) in $$log" >&2; exit 1; }; \
  done

twin-fault: $(LP_SOURCES)/applied twin-sources
	$(call twin_prepare,$(TWIN_FAULT)/lower_top,feq_top,designs/feq_top_lp.json,$(TWIN_TOP_COPY),$(TWIN_LOWER_PATCH))
	$(call twin_prepare,$(TWIN_FAULT)/lower_part,feq_part,designs/feq_part_lp.json,$(TWIN_PART_COPY),$(TWIN_LOWER_PATCH))
	$(call twin_prepare,$(TWIN_FAULT)/current_top,feq_top,designs/feq_top_lp.json,$(TWIN_TOP_COPY),$(TWIN_CURRENT_PATCH))
	$(call twin_prepare,$(TWIN_FAULT)/current_part,feq_part,designs/feq_part_lp.json,$(TWIN_PART_COPY),$(TWIN_CURRENT_PATCH))
	mkdir -p $(TWIN_FAULT)/current_part/ports
	cp $(TWIN_FAULT)/current_part/ports.f $(TWIN_FAULT)/current_part/ports/files.f
	export UNIT_VERILATOR_FILL=0; \
	  $(call twin_expect_failure,$(TWIN_FAULT)/lower_top,feq_top_twin_tb,$(TWIN_TOP_RUNS),register .*u_avg.lower.[0-3]. differs); \
	  $(call twin_expect_failure,$(TWIN_FAULT)/lower_part,feq_part_twin_tb,$(TWIN_PART_RUNS),register .*u_avg.lower.[0-3]. differs)
	export UNIT_VERILATOR_FILL=1; \
	  $(call twin_expect_failure,$(TWIN_FAULT)/current_part/ports,feq_part_twin_tb,$(TWIN_PART_RUNS),ports differ: out_data)
	@echo "PASS the twin benches fail both faults"

# The locked top bench on each fault copy, and the partition's own extra bench
# on the rotator fault, in Verilator. The target passes when every run passes,
# which shows that these benches miss both faults. Each build of the top bench
# takes about ten minutes.
TWIN_LOCKED_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(chr(34) + run + chr(34) \
  for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/feq_top_lp.json)
TWIN_FRAME_RUNS = "+test=frame +seed=1 +period_ns=$(TWIN_PERIOD)" "+test=frame +seed=2 +period_ns=$(TWIN_PERIOD)"

twin-fault-locked: twin-fault
	for fault in lower current; do \
	  mkdir -p $(TWIN_FAULT)/locked_$$fault; \
	  { cat $(TWIN_FAULT)/$${fault}_top/design.f; printf '%s\n' $(TWIN_PACKAGES) $(LP_SOURCES)/tb/feq_tb.sv; } \
	    > $(TWIN_FAULT)/locked_$$fault/files.f; \
	  UNIT_SIMULATORS=verilator $(call unit_bench,$(TWIN_FAULT)/locked_$$fault,feq_tb,$(TWIN_LOCKED_RUNS)) || exit 1; \
	done
	mkdir -p $(TWIN_FAULT)/frame_current
	{ cat $(TWIN_FAULT)/current_part/design.f; printf '%s\n' model/feq_model_pkg.sv tb/feq_stim_pkg.sv tb/feq_part_tb.sv; } \
	  > $(TWIN_FAULT)/frame_current/files.f
	UNIT_SIMULATORS=verilator $(call unit_bench,$(TWIN_FAULT)/frame_current,feq_part_tb,$(TWIN_FRAME_RUNS))
	@echo "PASS the locked benches pass both faults"

.PHONY: twin-fault twin-fault-locked
