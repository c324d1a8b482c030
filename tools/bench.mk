# TESTBENCH
# Every run of the bench entry in designs/feq_top.json, from random start states.
.PHONY: bench bench-poppy bench-verilator model-selftest

bench:
	tools/run_bench.sh two-state

bench-poppy:
	tools/run_bench.sh poppy

# The sign-off command runs the bench in Verilator
bench-verilator:
	tools/run_bench.sh verilator

model-selftest:
	tools/run_bench.sh selftest
