ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_front
SEEDS ?= 1 2 3

RTL := $(addprefix $(ROOT)/rtl/,feq_in.sv feq_ctrl.sv feq_ls.sv feq_avg_norm.sv feq_avg.sv feq_sram_sp.sv feq_clock_gate.sv)
MODELS := $(addprefix $(ROOT)/sim/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv)
BENCH := front_model.sv tb_front.sv

.PHONY: all lint sim

all: lint sim

lint:
	@for top in feq_in feq_ctrl feq_ls feq_avg; do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) $(MODELS) || exit 1; \
	done

$(BUILD)/obj/tb_front: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j 3 -Wno-fatal --top-module tb_front -Mdir $(BUILD)/obj -o tb_front $(MODELS) $(RTL) $(BENCH)

sim: $(BUILD)/obj/tb_front
	@for seed in $(SEEDS); do \
	  $(BUILD)/obj/tb_front +seed=$$seed >$(BUILD)/tb_front_$$seed.log; \
	  echo "seed $$seed"; grep -v "^- " $(BUILD)/tb_front_$$seed.log; \
	  grep -q "^PASS" $(BUILD)/tb_front_$$seed.log || exit 1; \
	done
