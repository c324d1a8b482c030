# TEAM TOOLS
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

TOOL_THREADS := 8

# SYNTHESIS
# Called with the environment of the synthesis rule (SYNTH_TOP, SYNTH_OUT,
# SYNTH_SDC, SYNTH_RTL, SYNTH_BLACKBOX).
SYNTHESIZE = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -no_splash -threads $(TOOL_THREADS) -exit -log $(2) $(1)

# EQUIVALENCE
# $(call equivalence,NETLIST,STAGES,WORK)
equivalence = EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck.sh $(1) $(2) $(3)

# $(call compare_netlists,GOLDEN,CANDIDATE,WORK,BLOCK_LIBS)
COMPARE_NETLISTS_SCRIPT := tools/eqcheck_netlists.sh
compare_netlists = EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck_netlists.sh $(1) $(2) $(3) $(4)

# $(call prove_netlist,GOLDEN,CANDIDATE,WORK,SPARE_FLOPS,BLOCK_LIBS)
PROVE_NETLIST_SCRIPT := tools/eqcheck_proof.sh
prove_netlist = EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck_proof.sh $(1) $(2) $(3) "$(4)" $(5)

# $(call prove_gates,NETLIST,STAGES,WORK,CLOCKS,TOP,REFERENCE_RTL)
PROVE_GATES_SCRIPT := tools/eqcheck_gates.sh
prove_gates = EQUIV_TOP=$(5) EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck_gates.sh $(1) $(2) $(3) "$(4)" $(6)
