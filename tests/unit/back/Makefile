ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_back
SEEDS ?= 1 2 3

MODELS   := $(addprefix $(ROOT)/sim/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv fakeregfile_128x64.sv)
WRAPPERS := $(addprefix $(ROOT)/rtl/,feq_clock_gate.sv feq_sram_sp.sv feq_sram_tp.sv)
RTL      := $(addprefix $(ROOT)/rtl/,feq_coef.sv feq_eq.sv feq_pilot.sv feq_delay.sv feq_rot.sv feq_rot_multiply.sv)
UNITS    := feq_coef feq_eq feq_pilot feq_delay feq_rot
BENCHES  := tb_macros tb_coef_eq tb_pilot tb_delay tb_rot tb_back
SOURCES  := $(MODELS) $(WRAPPERS) $(RTL) feq_back_model.sv

.PHONY: all lint sim

all: lint sim

lint:
	for top in $(UNITS); do \
	  verilator --lint-only -Wall --top-module $$top $(MODELS) $(WRAPPERS) $(RTL) || exit 1; \
	done

$(BUILD)/%/sim: $(SOURCES) %.sv
	verilator --binary --timing -j 3 -Wno-fatal --top-module $* -Mdir $(BUILD)/$* -o sim $(SOURCES) $*.sv

sim: $(addprefix $(BUILD)/,$(addsuffix /sim,$(BENCHES)))
	for bench in $(BENCHES); do \
	  for seed in $(SEEDS); do \
	    $(BUILD)/$$bench/sim +verilator+seed+$$seed > $(BUILD)/$${bench}_$$seed.log; \
	    grep "^PASS\|^FAIL" $(BUILD)/$${bench}_$$seed.log; \
	    grep -q "^PASS" $(BUILD)/$${bench}_$$seed.log || exit 1; \
	  done; \
	done
