# WRAPPER BENCH (RELEASE 1.7)
# The single-port wrapper of the derivative against the register file's
# model, with its clock gates, in the simulator's four states and in
# Verilator (tests/unit/rf).
UNIT_RF := build/unit_rf
UNIT_RF_RUNS := "+test=directed +seed=1" "+test=scan +seed=2" "+test=random +seed=3" "+test=random +seed=4"
UNIT_RF_MODELS = $(addprefix $(RF_SOURCES)/,rtl/feq_clock_gate.sv sim/ICGx2_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv)

# $(call unit_rf_files,FOLDER,WRAPPER)
unit_rf_files = mkdir -p $(1) && rm -rf $(1)/logs && \
  printf '%s\n' $(2) $(UNIT_RF_MODELS) tests/unit/rf/tb_sram_sp.sv > $(1)/files.f

unit-rf: $(RF_SOURCES)/applied
	@$(call unit_rf_files,$(UNIT_RF)/wrapper,$(RF_SOURCES)/rtl/feq_sram_sp.sv)
	@$(call unit_bench,$(UNIT_RF)/wrapper,tb_sram_sp,$(UNIT_RF_RUNS)) || \
	  { echo "FAIL the wrapper bench, see $(UNIT_RF)/wrapper/logs"; exit 1; }
	@echo "PASS the wrapper bench, every run in both simulators"

# FAULT: PORT ENABLES WITH SCAN_EN
# A copy of the wrapper whose port enables follow scan_en. The target passes
# only when the bench fails it, the scan run in every simulator with a first
# error in a cycle with scan_en high, and the directed run, which keeps
# scan_en low, still passes. Exit 1 of the runner means that every simulator
# ran every run, so each left a scan log.
UNIT_RF_FAULT := $(UNIT_RF)/enables_follow_scan_en
UNIT_RF_FAULT_SAYS := ^ERROR cycle [0-9]* ([a-z]*, scan_en 1, address [0-9]*): rdata

unit-rf-fault: $(RF_SOURCES)/applied
	@$(call unit_rf_files,$(UNIT_RF_FAULT),$(UNIT_RF_FAULT)/feq_sram_sp.sv)
	@cp $(RF_SOURCES)/rtl/feq_sram_sp.sv $(UNIT_RF_FAULT)/feq_sram_sp.sv
	@python3 tests/faults/rf_enables_follow_scan_en.py $(UNIT_RF_FAULT)/feq_sram_sp.sv
	@status=0; $(call unit_bench,$(UNIT_RF_FAULT),tb_sram_sp,$(UNIT_RF_RUNS)) > $(UNIT_RF_FAULT)/bench.log || status=$$?; \
	  sed -n '/^ *[0-9.]* s  \(PASS\|FAIL\)/p' $(UNIT_RF_FAULT)/bench.log; \
	  [ $$status -eq 1 ] || { echo "FAIL the bench gave $$status on the fault, 1 expected"; exit 1; }; \
	  for log in $(UNIT_RF_FAULT)/logs/*_test=scan,*.log; do \
	    first=$$(grep -m 1 "^ERROR" $$log 2>/dev/null); \
	    echo "$$first" | grep -q "$(UNIT_RF_FAULT_SAYS)" || { echo "FAIL $$log: first error '$$first'"; exit 1; }; \
	    echo "first error of the scan run: $$first"; \
	  done; \
	  for log in $(UNIT_RF_FAULT)/logs/*_test=directed,*.log; do \
	    [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] || { echo "FAIL the directed run fails on the fault too, see $$log"; exit 1; }; \
	  done; \
	  echo "PASS the wrapper bench fails the wrapper whose port enables follow scan_en"

.PHONY: unit-rf unit-rf-fault

# SURVIVOR OF THE TOP'S DRAW
# The top's draw left mutant 21 of release 1.7 alive: '~we' stuck at 1 in the
# wrapper's read enable, so a write cycle reads the address that it writes.
# The top's bench never reads a column word in the cycle after a column
# write. The wrapper bench checks rdata across every write cycle, and the
# target passes only when it fails that copy of the wrapper.
UNIT_RF_SURVIVOR := $(UNIT_RF)/read_enable_without_we

unit-rf-survivor: $(RF_SOURCES)/applied
	@$(call unit_rf_files,$(UNIT_RF_SURVIVOR),$(UNIT_RF_SURVIVOR)/feq_sram_sp.sv)
	@sed 's/assign read_enable  = ce & ~we;/assign read_enable  = ce \& 1'"'"'b1;/' $(RF_SOURCES)/rtl/feq_sram_sp.sv \
	  > $(UNIT_RF_SURVIVOR)/feq_sram_sp.sv
	@! cmp -s $(RF_SOURCES)/rtl/feq_sram_sp.sv $(UNIT_RF_SURVIVOR)/feq_sram_sp.sv || \
	  { echo "FAIL the mutant did not apply to $(RF_SOURCES)/rtl/feq_sram_sp.sv"; exit 1; }
	@status=0; $(call unit_bench,$(UNIT_RF_SURVIVOR),tb_sram_sp,$(UNIT_RF_RUNS)) > $(UNIT_RF_SURVIVOR)/bench.log || status=$$?; \
	  sed -n '/^ *[0-9.]* s  \(PASS\|FAIL\)/p' $(UNIT_RF_SURVIVOR)/bench.log; \
	  [ $$status -eq 1 ] || { echo "FAIL the bench gave $$status on the mutant, 1 expected"; exit 1; }; \
	  echo "first error: $$(grep -h -m 1 '^ERROR' $(UNIT_RF_SURVIVOR)/logs/*_test=directed,*.log | head -n 1)"; \
	  echo "PASS the wrapper bench kills the top's surviving mutant 21 (read enable without ~we)"

.PHONY: unit-rf-survivor
