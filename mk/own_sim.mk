# OWN SIMULATION CHECKS
include tools/own_sim.mk

OWN_SIM := build/own_sim
OWN_MODELS := sim/ICGx2_ASAP7_75t_R.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv

# A file listed in OWN_RTL_REPLACE stands in for the RTL file of the same name.
OWN_RTL_REPLACE ?=
OWN_RTL = $(filter-out $(addprefix rtl/,$(notdir $(OWN_RTL_REPLACE))),$(RTL)) $(OWN_RTL_REPLACE)

# The benches below run clk at the period of the top's functional constraints,
# in ns. They stop when it is missing.
OWN_SIM_PERIOD = +period_ns=$(shell awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 / 1000 }' $(TOP_SDC))

# $(call own_result,LOG,PASS_WORDS): the run's report lines, and success only
# with exit 0 and the pass line.
own_result = status=$$?; grep -v '^- \|warning:' $(1) | tail -n 60; \
  [ $$status -eq 0 ] && grep -q '^$(2)' $(1) || { echo "FAIL, see $(1)" >&2; exit 1; }

# SCAN SHIFT
# The top is checked on its final netlist once it exists, and on the stitched
# placement until then. Its partitions take the partition's final netlist.
SCAN := $(OWN_SIM)/scan
SCAN_PART_NETLIST ?= $(PART)/14_fill.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP)/14_fill.v),$(TOP)/14_fill.v,$(TOP)/8_scan_stitch.v)
SCAN_SCRIPTS := tests/scan/trace_chains.py tests/scan/cell_models.py tests/scan/scan_tb.sv $(OWN_MODELS)

$(SCAN)/part/inputs.hash: FORCE $(SCAN_PART_NETLIST) $(SCAN_SCRIPTS)
	@$(call stamp,$@,$^)

$(SCAN)/part/files.f: $(SCAN)/part/inputs.hash
	python3 tests/scan/trace_chains.py --netlist $(SCAN_PART_NETLIST) --top feq_part \
	  --report $(@D)/chains.rpt --include $(@D)/chains.svh
	python3 tests/scan/cell_models.py --netlist $(SCAN_PART_NETLIST) --skip fakeram7_128x64 --skip fakeregfile_128x64 \
	  --skip ICGx2_ASAP7_75t_R --out $(@D)/cells.v
	printf '%s\n' -I$(@D) tests/scan/scan_tb.sv $(SCAN_PART_NETLIST) $(@D)/cells.v $(OWN_MODELS) > $@

$(SCAN)/top/inputs.hash: FORCE $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_SCRIPTS)
	@$(call stamp,$@,$^)

$(SCAN)/top/files.f: $(SCAN)/top/inputs.hash
	python3 tests/scan/trace_chains.py --netlist $(SCAN_TOP_NETLIST) --top feq_top \
	  --block feq_part=$(SCAN_PART_NETLIST) --report $(@D)/chains.rpt --include $(@D)/chains.svh
	python3 tests/scan/cell_models.py --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) --skip feq_part \
	  --skip fakeram7_128x64 --skip fakeregfile_128x64 --skip ICGx2_ASAP7_75t_R --out $(@D)/cells.v
	printf '%s\n' -I$(@D) tests/scan/scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(@D)/cells.v $(OWN_MODELS) > $@

check-scan-part: $(SCAN)/part/files.f
	$(call simulate,$<,scan_part_tb,$(SCAN)/part/shift.log); $(call own_result,$(SCAN)/part/shift.log,SCAN PASS)

check-scan-top: $(SCAN)/top/files.f
	@echo "top netlist $(SCAN_TOP_NETLIST), partition netlist $(SCAN_PART_NETLIST)"
	$(call simulate,$<,scan_top_tb,$(SCAN)/top/shift.log); $(call own_result,$(SCAN)/top/shift.log,SCAN PASS)

check-scan: check-scan-part check-scan-top

# FOUR-STATE CHECK AFTER RESET
XPROP := $(OWN_SIM)/xprop

$(XPROP)/files.f: FORCE
	mkdir -p $(@D)
	printf '%s\n' $(OWN_RTL) $(OWN_MODELS) tests/xprop/xprop_tb.sv $(OWN_SIM_PERIOD) > $@

check-xprop-top: $(XPROP)/files.f
	$(call simulate,$<,xprop_top_tb,$(XPROP)/top.log); $(call own_result,$(XPROP)/top.log,XPROP PASS)

check-xprop-part: $(XPROP)/files.f
	$(call simulate,$<,xprop_part_tb,$(XPROP)/part.log); $(call own_result,$(XPROP)/part.log,XPROP PASS)

check-xprop: check-xprop-top check-xprop-part

# COMMON-PHASE PATH
CPE_PATH := $(OWN_SIM)/cpe_path

check-cpe-path:
	mkdir -p $(CPE_PATH)
	printf '%s\n' $(OWN_RTL) $(OWN_MODELS) tests/cpe_path/cpe_path_tb.sv $(OWN_SIM_PERIOD) > $(CPE_PATH)/files.f
	$(call simulate,$(CPE_PATH)/files.f,cpe_path_tb,$(CPE_PATH)/sim.log); $(call own_result,$(CPE_PATH)/sim.log,CPE PATH PASS)

.PHONY: check-scan check-scan-part check-scan-top check-xprop check-xprop-top check-xprop-part check-cpe-path
