# OWN CHECKS IN THE SIMULATOR
# Four-state runs: registers and memories start unknown, and $error ends the
# run with exit 1. The RTL has no time unit of its own.
OWN_SIM_THREADS := 3

# $(call simulate,FILE_LIST,TOP,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(OWN_SIM_THREADS) \
  --build-threads $(OWN_SIM_THREADS) > $(3) 2>&1
