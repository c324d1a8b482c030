# TESTBENCH
# Every run of the bench entry in designs/feq_top.json, from random start states.
.PHONY: bench bench-poppy model-selftest

bench:
	tools/run_bench.sh verilator

bench-poppy:
	tools/run_bench.sh poppy

model-selftest:
	tools/run_bench.sh selftest
