ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_inv
RTL   := $(ROOT)/rtl/feq_inv.sv $(ROOT)/rtl/feq_inv_mult.sv $(ROOT)/rtl/feq_inv_norm.sv
BENCH := $(abspath tb_feq_inv.sv)
MULTS := 1 2 3 4

.PHONY: all lint

all: lint $(addprefix sim-m,$(MULTS))

lint:
	for m in $(MULTS); do verilator --lint-only -Wall -GINV_MULTS=$$m --top-module feq_inv $(RTL) || exit 1; done

sim-m%: $(RTL) $(BENCH)
	verilator --binary --timing -j 3 -GINV_MULTS=$* --top-module tb_feq_inv -Mdir $(BUILD)/m$* -o sim $(BENCH) $(RTL)
	$(BUILD)/m$*/sim +verilator+seed+$*
