# SURVIVORS OF THE TOP'S DRAW (RELEASE 1.7)
# The register-file top's bench left mutants 21, 32, 90, 91, 92, 100 and 104
# alive. 21 has its own target (unit-rf-survivor), and 32, 92 and 104 are
# equivalent (run record "Survivors of the register-file top's mutant
# draw"). Each of the others is made in a copy of the derivative's sources
# by tests/mutants/rf_top_survivors.py and run on the unit bench that sees
# it. The target passes only when every bench passes on the unmutated
# sources and fails its mutant in every run of both simulators.
RF_SURVIVORS := build/rf_survivors
RF_SURVIVORS_MUTANTS := 90 91 100
RF_SURVIVORS_SCRIPT := tests/mutants/rf_top_survivors.py

RF_SURVIVORS_BENCH_90 := reorder_long
RF_SURVIVORS_BENCH_91 := inv
RF_SURVIVORS_BENCH_100 := part

# BENCHES
# $(call rf_survivors_files_BENCH,SOURCES) is the bench's file list on a source folder.
rf_survivors_top_reorder_long := tb_reorder_long
rf_survivors_runs_reorder_long := "+seed=1" "+seed=2"
rf_survivors_files_reorder_long = $(abspath tests/unit/reorder/tb_reorder_long.sv) \
  $(addprefix $(abspath $(1))/,rtl/feq_reorder.sv rtl/feq_top_out.sv $(RF_SURVIVORS_WRAPPER))

# The inversion unit at the partition's multiplier count
rf_survivors_top_inv := tb_feq_inv_power
rf_survivors_runs_inv := "+seed=2" "+seed=2 +x_noise"
rf_survivors_files_inv = -GINV_MULTS=2 $(abspath $(UNIT_INV_BENCH)) \
  $(addprefix $(abspath $(1))/,$(UNIT_INV_UNIT) $(UNIT_INV_MEMORY))

rf_survivors_top_part := feq_part_tb
rf_survivors_runs_part := "+test=frame +seed=1 +period_ns=0.8333" "+test=frame +seed=2 +period_ns=0.8333"
rf_survivors_files_part = $(addprefix $(abspath $(1))/,$(RF_SURVIVORS_PART_RTL) $(RF_SURVIVORS_MODELS)) \
  $(addprefix $(abspath $(RF_SOURCES))/,model/feq_model_pkg.sv tb/feq_stim_pkg.sv tb/feq_part_tb.sv)
RF_SURVIVORS_PART_RTL = $(patsubst $(RF_SOURCES)/%,%,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/feq_part_rf.json))

RF_SURVIVORS_MODELS := sim/ICGx2_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv
RF_SURVIVORS_WRAPPER := rtl/feq_sram_sp.sv rtl/feq_clock_gate.sv $(RF_SURVIVORS_MODELS)

# $(call rf_survivors_bench,FOLDER,SOURCES,BENCH): sets status to the bench runner's exit
define rf_survivors_bench
rm -rf $(1); mkdir -p $(1); \
printf '%s\n' $(call rf_survivors_files_$(3),$(2)) > $(1)/files.f; \
status=0; \
$(call unit_bench,$(1),$(rf_survivors_top_$(3)),$(rf_survivors_runs_$(3))) > $(1)/bench.log 2>&1 || status=$$?
endef

# $(call rf_survivors_base,BENCH)
define rf_survivors_base
$(call rf_survivors_bench,$(RF_SURVIVORS)/base/$(1),$(RF_SOURCES),$(1)); \
if [ $$status -eq 0 ]; then \
  echo "PASS $(1) on the unmutated sources"; \
else \
  echo "FAIL $(1) on the unmutated sources gave $$status, see $(RF_SURVIVORS)/base/$(1)/bench.log"; failed=1; \
fi
endef

# $(call rf_survivors_mutant,NUMBER): exit 1 of the runner means that every run was built and ran
define rf_survivors_mutant
copy=$(RF_SURVIVORS)/m$(1)/src; rm -rf $$copy; mkdir -p $$copy; \
cp -r $(RF_SOURCES)/rtl $(RF_SOURCES)/sim $$copy/; \
python3 $(RF_SURVIVORS_SCRIPT) $(1) $$copy > /dev/null || exit 2; \
$(call rf_survivors_bench,$(RF_SURVIVORS)/m$(1)/$(RF_SURVIVORS_BENCH_$(1)),$$copy,$(RF_SURVIVORS_BENCH_$(1))); \
killed=1; \
[ $$status -eq 1 ] || { echo "FAIL mutant $(1): $(RF_SURVIVORS_BENCH_$(1)) gave $$status, 1 expected"; killed=0; }; \
for log in $(RF_SURVIVORS)/m$(1)/$(RF_SURVIVORS_BENCH_$(1))/logs/*_*=*.log; do \
  run=$$(basename $$log .log); \
  case $$run in verilator_*) label="verilator $${run#*_}";; *) label="four-state $${run#*_}";; esac; \
  first=$$(grep -m 1 "^ERROR" $$log) || { echo "FAIL mutant $(1): no error in the $$label run"; killed=0; continue; }; \
  echo "mutant $(1), $$label: $$first"; \
done; \
if [ $$killed -eq 1 ]; then \
  echo "KILLED mutant $(1) by $(RF_SURVIVORS_BENCH_$(1))"; \
else \
  failed=1; \
fi
endef

rf-survivors: $(RF_SOURCES)/applied $(RF_SURVIVORS_SCRIPT)
	@failed=0; \
	$(foreach bench,$(sort $(foreach mutant,$(RF_SURVIVORS_MUTANTS),$(RF_SURVIVORS_BENCH_$(mutant)))), \
	  $(call rf_survivors_base,$(bench));) \
	$(foreach mutant,$(RF_SURVIVORS_MUTANTS),$(call rf_survivors_mutant,$(mutant));) \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS the unit benches kill mutants $(RF_SURVIVORS_MUTANTS) of the top's draw"; \
	else \
	  echo "FAIL the unit benches on the top's surviving mutants"; exit 1; \
	fi

# FAULT: AN EQUIVALENT MUTANT
# Mutant 104 changes a store only in cycles that never occur, so the
# inversion unit's bench passes on it and the target must fail with that
# line.
RF_SURVIVORS_FAULT_SAYS := ^FAIL mutant 104: inv gave 0, 1 expected

rf-survivors-fault: $(RF_SOURCES)/applied $(RF_SURVIVORS_SCRIPT)
	@mkdir -p $(RF_SURVIVORS); \
	status=0; \
	$(MAKE) --no-print-directory rf-survivors RF_SURVIVORS=$(RF_SURVIVORS)/fault RF_SURVIVORS_MUTANTS=104 \
	  RF_SURVIVORS_BENCH_104=inv > $(RF_SURVIVORS)/fault.log 2>&1 || status=$$?; \
	grep "^PASS\|^FAIL\|^KILLED" $(RF_SURVIVORS)/fault.log; \
	[ $$status -ne 0 ] && grep -q "$(RF_SURVIVORS_FAULT_SAYS)" $(RF_SURVIVORS)/fault.log || \
	  { echo "FAIL rf-survivors did not fail on the equivalent mutant 104"; exit 1; }; \
	echo "PASS rf-survivors fails when a bench passes on its mutant"

.PHONY: rf-survivors rf-survivors-fault
