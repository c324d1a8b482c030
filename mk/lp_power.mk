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

power-breakdown-1300:
	mkdir -p $(BREAKDOWN)
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_PART_INSTANCES) \
	  --report $(BREAKDOWN_SIGNOFF)/feq_part_spares/report.json \
	  --netlist $(BREAKDOWN_LAYOUTS)/feq_part_spares/14_fill.v \
	  --activity $(BREAKDOWN_SIGNOFF)/feq_part_spares/activity/activity.tcl \
	  --out $(BREAKDOWN)/feq_part_spares.rst
	python3 scripts/power_breakdown.py --instances $(BREAKDOWN_TOP_INSTANCES) \
	  --report $(BREAKDOWN_SIGNOFF)/feq_top_eco2/report.json \
	  --netlist $(BREAKDOWN_LAYOUTS)/feq_top_eco2/14_fill.v \
	  --block feq_part=$(BREAKDOWN_SIGNOFF)/feq_part_spares/report.json \
	  --activity $(BREAKDOWN_SIGNOFF)/feq_top_eco2/activity/activity.tcl \
	  --out $(BREAKDOWN)/feq_top_eco2.rst

# A partition table cut short, for the agreement check to fail on:
#   make power-breakdown-fault
#   make power-breakdown-1300 BREAKDOWN_PART_INSTANCES=build/lp_power/fault/instances.tsv
power-breakdown-fault:
	mkdir -p $(BREAKDOWN)/fault
	cp $(BREAKDOWN_SIGNOFF)/feq_part_spares/power/instances.tsv $(BREAKDOWN)/fault/instances.tsv
	python3 tests/faults/power_table_truncated.py $(BREAKDOWN)/fault/instances.tsv

.PHONY: power-breakdown-1300 power-breakdown-fault
