# POWER BREAKDOWN OF RELEASE 1.3
# The peak-window power of the spares partition and the ECO 2 top by group,
# unit and macro, from sign-off's power tables and activity and the final
# netlists. Each level fails when its total is more than 0.1 % from sign-off's.
# BREAKDOWN_SIGNOFF and BREAKDOWN_LAYOUTS may point at a kept release build.
BREAKDOWN := build/lp_power
BREAKDOWN_SIGNOFF ?= build/signoff
BREAKDOWN_LAYOUTS ?= build
BREAKDOWN_PART_INSTANCES ?= $(BREAKDOWN_SIGNOFF)/feq_part_spares/power/instances.tsv
BREAKDOWN_TOP_INSTANCES ?= $(BREAKDOWN_SIGNOFF)/feq_top_eco2/power/instances.tsv

# $(call power_breakdown,LEVEL,POWER TABLE[,OPTIONS])
define power_breakdown
python3 scripts/power_breakdown.py --instances $(2) --report $(BREAKDOWN_SIGNOFF)/$(1)/report.json \
  --netlist $(BREAKDOWN_LAYOUTS)/$(1)/14_fill.v --activity $(BREAKDOWN_SIGNOFF)/$(1)/activity/activity.tcl $(3) \
  --out $(BREAKDOWN)/$(1).rst
endef

power-breakdown-1300:
	mkdir -p $(BREAKDOWN)
	$(call power_breakdown,feq_part_spares,$(BREAKDOWN_PART_INSTANCES))
	$(call power_breakdown,feq_top_eco2,$(BREAKDOWN_TOP_INSTANCES),--block feq_part=$(BREAKDOWN_SIGNOFF)/feq_part_spares/report.json)

# Release 1.4's levels in the same way, for the record's before and after
power-breakdown-1400:
	mkdir -p $(BREAKDOWN)
	$(call power_breakdown,feq_part_lp,$(BREAKDOWN_SIGNOFF)/feq_part_lp/power/instances.tsv)
	$(call power_breakdown,feq_top_lp,$(BREAKDOWN_SIGNOFF)/feq_top_lp/power/instances.tsv,--block feq_part=$(BREAKDOWN_SIGNOFF)/feq_part_lp/report.json)

# A partition table cut short, for the agreement check to fail on:
#   make power-breakdown-fault
#   make power-breakdown-1300 BREAKDOWN_PART_INSTANCES=build/lp_power/fault/instances.tsv
power-breakdown-fault:
	mkdir -p $(BREAKDOWN)/fault
	cp $(BREAKDOWN_SIGNOFF)/feq_part_spares/power/instances.tsv $(BREAKDOWN)/fault/instances.tsv
	python3 tests/faults/power_table_truncated.py $(BREAKDOWN)/fault/instances.tsv

.PHONY: power-breakdown-1300 power-breakdown-1400 power-breakdown-fault

# POWER WINDOWS OF RELEASE 1.4
# The workload runs again in the simulator with a probe of the training beats
# at the top's input and of the partitions' column writes. The training window
# starts at the edge that takes beat 0 of the X symbol of the pair before the
# peak window and ends at the edge of that pair's last column write. The
# average is over the whole workload run. Each window gets a [power] table of
# its own, which the runs include in place of the peak's.
POWER_WINDOWS := build/power_windows
POWER_PEAK := signoff/windows/peak.toml

$(POWER_WINDOWS)/windows.txt: $(LP_SOURCES)/applied tests/windows/window_probe.sv scripts/power_windows.py \
  designs/feq_top_lp.json $(POWER_PEAK)
	mkdir -p $(@D)
	python3 scripts/power_windows.py files --design designs/feq_top_lp.json --probe tests/windows/window_probe.sv \
	  --out $(@D)/files.f
	$(call simulate,$(@D)/files.f,feq_tb,$(@D)/workload.log) || { tail -n 20 $(@D)/workload.log; exit 1; }
	python3 scripts/power_windows.py windows --log $(@D)/workload.log --peak $(POWER_PEAK) --out $(@D)

power-windows-lp: $(POWER_WINDOWS)/windows.txt

# A run whose pair wrote no column, for the window script to fail on
POWER_WINDOWS_FAULT := $(POWER_WINDOWS)/fault

power-windows-fault: $(POWER_WINDOWS)/windows.txt
	mkdir -p $(POWER_WINDOWS_FAULT)
	sed 's/ writes [0-9]* [0-9]* / writes -1 -1 /' $(POWER_WINDOWS)/workload.log > $(POWER_WINDOWS_FAULT)/workload.log
	if python3 scripts/power_windows.py windows --log $(POWER_WINDOWS_FAULT)/workload.log --peak $(POWER_PEAK) \
	  --out $(POWER_WINDOWS_FAULT) > $(POWER_WINDOWS_FAULT)/windows.out 2>&1; then \
	  echo "FAIL a pair without column writes was taken" >&2; exit 1; fi
	grep "writes from cycle -1" $(POWER_WINDOWS_FAULT)/windows.out

# The top counts each partition at the power of the partition's own run only
# where that run is whole, and these runs check power alone. So the top's
# table gives the partition's figure of the same window as its macro power.
# $(call window_power,WINDOW[,RELEASE]): RELEASE is lp (the default) or compact
define window_power
signoff run signoff/feq_part_$(or $(2),lp).toml --only power -j $(CHECK_THREADS) -D power_window=$(POWER_WINDOWS)/$(1).toml \
  --out build/signoff/feq_part_$(or $(2),lp)_$(1)
python3 scripts/power_windows.py top-table --table $(POWER_WINDOWS)/$(1).toml \
  --part-report build/signoff/feq_part_$(or $(2),lp)_$(1)/report.json --out $(POWER_WINDOWS)/$(1)_$(or $(2),lp)_top.toml
signoff run signoff/feq_top_$(or $(2),lp).toml --only power -j $(CHECK_THREADS) \
  -D power_window=$(POWER_WINDOWS)/$(1)_$(or $(2),lp)_top.toml \
  -D part_report=build/signoff/feq_part_$(or $(2),lp)_$(1)/report.json --out build/signoff/feq_top_$(or $(2),lp)_$(1)
endef

power-train-lp: $(POWER_WINDOWS)/windows.txt
	$(call window_power,train)

power-average-lp: $(POWER_WINDOWS)/windows.txt
	$(call window_power,average)

# The peak window through the same runs, for a table from one build
power-peak-window-lp: $(POWER_WINDOWS)/windows.txt
	$(call window_power,peak)

.PHONY: power-windows-lp power-windows-fault power-train-lp power-average-lp power-peak-window-lp

# Each level's power in the three windows, and whether IR is due at the training window
power-windows-table:
	python3 scripts/power_windows.py compare --windows $(POWER_WINDOWS)/windows.txt

# IR AT THE TRAINING WINDOW
# Where the training window draws more than the peak, IR is checked at 1.25
# times it too, from the window's power tables, in a folder of its own.
check-ir-train-lp:
	$(MAKE) --no-print-directory check-ir-lp LP_PART_POWER=build/signoff/feq_part_lp_train/power/instances.tsv \
	  LP_TOP_POWER=build/signoff/feq_top_lp_train/power/instances.tsv LP_CHECKS=build/checks_lp_train \
	  IR_LOAD="the training window"

# The training window's partition table in milliwatts, for the check to fail on
IR_TRAIN_FAULT := build/checks_lp_train_fault

check-ir-train-lp-fault:
	mkdir -p $(IR_TRAIN_FAULT)
	cp build/signoff/feq_part_lp_train/power/instances.tsv $(IR_TRAIN_FAULT)/feq_part.tsv
	python3 tests/faults/power_in_milliwatts.py $(IR_TRAIN_FAULT)/feq_part.tsv
	if $(MAKE) --no-print-directory check-ir-lp LP_PART_POWER=$(IR_TRAIN_FAULT)/feq_part.tsv \
	  LP_TOP_POWER=build/signoff/feq_top_lp_train/power/instances.tsv LP_CHECKS=$(IR_TRAIN_FAULT) \
	  IR_LOAD="the training window" > $(IR_TRAIN_FAULT)/check.log 2>&1; then \
	  echo "FAIL the IR check passed a table in milliwatts" >&2; exit 1; fi
	grep "FAIL ir VDD partition cells at 1.25 x the training window" $(IR_TRAIN_FAULT)/check.log

.PHONY: power-windows-table check-ir-train-lp check-ir-train-lp-fault
