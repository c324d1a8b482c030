# INVERSION UNIT BENCH ON THE POWER RTL
# tests/unit/feq_inv_power at every multiplier count, with the column memories
# of the same source folder: the power copy (releases 1.4 to 1.6) and the
# register-file derivative (release 1.7). Each count is linted as the released
# bench does, then run twice in every simulator of the unit benches, the second
# time with X in place of the noise words.
UNIT_INV := build/unit_inv_power
UNIT_INV_MULTS := 1 2 3 4
UNIT_INV_BENCH := tests/unit/feq_inv_power/tb_feq_inv_power.sv
UNIT_INV_UNIT := rtl/feq_inv.sv rtl/feq_inv_mult.sv rtl/feq_inv_norm.sv rtl/feq_clock_gate.sv sim/ICGx2_ASAP7_75t_R.sv
UNIT_INV_MEMORY := rtl/feq_sram_sp.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv

# $(call unit_inv_files,SOURCES,FOLDER): the bench's file list at the count in $$mults
unit_inv_files = mkdir -p $(2); \
  printf '%s\n' -GINV_MULTS=$$mults $(abspath $(UNIT_INV_BENCH) $(addprefix $(1)/,$(UNIT_INV_UNIT) $(UNIT_INV_MEMORY))) \
    > $(2)/files.f

# $(call unit_inv_runs,NAME,SOURCES): lint and runs at every count, exit 1 when one fails
define unit_inv_runs
failed=0; \
for mults in $(UNIT_INV_MULTS); do \
  folder=$(UNIT_INV)/$(1)/m$$mults; \
  $(call unit_inv_files,$(2),$$folder); \
  if verilator --lint-only -Wall -GINV_MULTS=$$mults --top-module feq_inv $(addprefix $(2)/,$(UNIT_INV_UNIT)) \
      > $$folder/lint.log 2>&1; then \
    echo "PASS lint INV_MULTS=$$mults"; \
  else \
    echo "FAIL lint INV_MULTS=$$mults, see $$folder/lint.log"; failed=1; \
  fi; \
  $(call unit_bench,$$folder,tb_feq_inv_power,"+seed=$$mults" "+seed=$$mults +x_noise") || failed=1; \
done; \
if [ $$failed -eq 0 ]; then \
  echo "PASS $(1): the feq_inv bench at INV_MULTS $(UNIT_INV_MULTS)"; \
else \
  echo "FAIL $(1): the feq_inv bench, logs in $(UNIT_INV)/$(1)" >&2; exit 1; \
fi
endef

unit-inv-power: $(LP_SOURCES)/applied
	@$(call unit_inv_runs,power,$(LP_SOURCES))

# The derivative changes the memory wrapper alone, which the comparison shows.
unit-inv-rf: $(LP_SOURCES)/applied $(RF_SOURCES)/applied
	@for file in $(UNIT_INV_UNIT) $(UNIT_INV_MEMORY); do \
	  if cmp -s $(LP_SOURCES)/$$file $(RF_SOURCES)/$$file; then \
	    echo "SAME $$file as in the power copy"; \
	  else \
	    echo "DIFFERS $$file from the power copy"; \
	  fi; \
	done
	@$(call unit_inv_runs,rf,$(RF_SOURCES))

# FAULTS
# Each patch of tests/faults is applied to a copy of the power unit, and the
# bench must fail it at every count in every simulator with the errors named.
# inv_read_pairs_bins skips the read of every odd bin, so the coefficients,
# the operand words and the read count are all wrong.
# inv_read_ignores_writes keeps its record of the last read through reset and
# never sees a write, so the update after the reset that follows the read of
# bin 0 (run 34, RUNS + 1) skips that read and takes the old words. The
# coefficients can still come out right where the old and new bin 0 are both
# singular, so the read count is the line expected.
UNIT_INV_FAULTS := inv_read_pairs_bins inv_read_ignores_writes
UNIT_INV_EXPECT_inv_read_pairs_bins := "^ERROR run .*: .* of 128 bins wrong" "^ERROR cycle .*: column words at the unit" \
  "^ERROR run .*: [0-9]* column reads, expected 256"
UNIT_INV_EXPECT_inv_read_ignores_writes := "^ERROR run 34: 255 column reads, expected 256"

# $(call unit_inv_fault,FAULT): sets failed=1 unless every run fails with every expected line
define unit_inv_fault
copy=$(UNIT_INV)/fault_$(1)/src; rm -rf $$copy; \
for file in $(UNIT_INV_UNIT) $(UNIT_INV_MEMORY); do \
  mkdir -p $$copy/$$(dirname $$file); cp $(LP_SOURCES)/$$file $$copy/$$file; \
done; \
patch -s -p1 -d $$copy < tests/faults/$(1).patch || exit 2; \
for mults in $(UNIT_INV_MULTS); do \
  folder=$(UNIT_INV)/fault_$(1)/m$$mults; rm -rf $$folder/logs; \
  $(call unit_inv_files,$$copy,$$folder); \
  status=0; $(call unit_bench,$$folder,tb_feq_inv_power,"+seed=$$mults") > $$folder/runs.log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then \
    echo "FAIL $(1) INV_MULTS=$$mults: the bench gave $$status, 1 expected"; failed=1; continue; \
  fi; \
  for log in $$folder/logs/*_seed=*.log; do \
    for pattern in $(UNIT_INV_EXPECT_$(1)); do \
      line=$$(grep -m 1 "$$pattern" $$log) || { echo "FAIL $(1): no line '$$pattern' in $$log"; failed=1; continue; }; \
      echo "$(1) m$$mults $$(basename $$log .log): $$line"; \
    done; \
  done; \
done
endef

unit-inv-fault: $(LP_SOURCES)/applied $(addprefix tests/faults/,$(addsuffix .patch,$(UNIT_INV_FAULTS)))
	@failed=0; \
	$(foreach fault,$(UNIT_INV_FAULTS),$(call unit_inv_fault,$(fault));) \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS the feq_inv bench fails every fault with the errors expected"; \
	else \
	  exit 1; \
	fi

.PHONY: unit-inv-power unit-inv-rf unit-inv-fault
