# TESTBENCH
# Every run of the bench entry in designs/feq_top.json, from random start states.
.PHONY: bench bench-poppy bench-verilator bench-eco1 bench-1200 bench-eco2 unit-eco2 bench-lp bench-eco3 unit-eco3 \
  model-selftest

bench:
	tools/run_bench.sh two-state

bench-poppy:
	tools/run_bench.sh poppy

# The sign-off command runs the bench in Verilator
bench-verilator:
	tools/run_bench.sh verilator

model-selftest:
	tools/run_bench.sh selftest

# The ECO 1 copy, the 1,200 MHz grade, ECO 2, the power copy and ECO 3, each on its patched copy of the sources
# and at its own design's clk period, in folders of their own
BENCH_SIMULATOR ?= two-state

bench-eco1:
	$(MAKE) --no-print-directory eco1-sources
	BENCH_DESIGN=designs/feq_top_eco1.json BENCH_BUILD=build/tb_eco1 tools/run_bench.sh $(BENCH_SIMULATOR)

bench-1200:
	$(MAKE) --no-print-directory grade1200-sources
	BENCH_DESIGN=designs/feq_top_1200.json BENCH_BUILD=build/tb_1200 tools/run_bench.sh $(BENCH_SIMULATOR)

bench-eco2:
	$(MAKE) --no-print-directory eco2-sources
	BENCH_DESIGN=designs/feq_top_eco2.json BENCH_BUILD=build/tb_eco2 tools/run_bench.sh $(BENCH_SIMULATOR)

bench-lp:
	$(MAKE) --no-print-directory lp-sources
	BENCH_DESIGN=designs/feq_top_lp.json BENCH_BUILD=build/tb_lp tools/run_bench.sh $(BENCH_SIMULATOR)

bench-eco3:
	$(MAKE) --no-print-directory eco3-sources
	BENCH_DESIGN=designs/feq_top_eco3.json BENCH_BUILD=build/tb_eco3 tools/run_bench.sh $(BENCH_SIMULATOR)

# The top's unit benches on the ECO 2 copy, which builds them under its own build folder
unit-eco2:
	$(MAKE) --no-print-directory eco2-sources
	build/eco2/src/tests/unit/top/run.sh $(UNIT_BENCHES)

# The same on the ECO 3 copy
unit-eco3:
	$(MAKE) --no-print-directory eco3-sources
	build/eco3/src/tests/unit/top/run.sh $(UNIT_BENCHES)

# UNIT BENCHES
# $(call unit_bench,FOLDER,TOP,RUNS): every run in poppy's four states, then in Verilator from a
# random start (UNIT_VERILATOR_FILL=0 starts every register at 0 instead)
UNIT_THREADS := 2
unit_bench = UNIT_THREADS=$(UNIT_THREADS) tools/run_unit.sh $(1) $(2) $(3)

# $(call unit_rerun,BINARY,SEED,PLUSARGS,LOG): a built Verilator bench run again at a seed, with plusargs of its own
unit_rerun = $(1) +verilator+seed+$(2) $(3) > $(4) 2>&1
