# MALFORMED INPUT IN THE UNIT BENCHES
# The delay line's bench and the front end's, whose short-symbol runs and
# separated training pairs hold the rule of malformed input, on the release
# sources, the power copy and the register-file copy. The fault target runs
# both on the release sources with each repair taken out again, and passes
# only when each bench fails.
UNIT_MALFORMED := build/unit_malformed
UNIT_MALFORMED_MODELS = $(addprefix $(1)/sim/,ICGx2_ASAP7_75t_R.sv fakeram7_128x64.sv fakeregfile_128x64.sv)
UNIT_MALFORMED_FAULTS := delay_tail_replaced avg_head_shifted
UNIT_MALFORMED_BENCH_delay_tail_replaced := back
UNIT_MALFORMED_BENCH_avg_head_shifted := front

# $(call unit_malformed_make,BENCH,SOURCES,FOLDER)
unit_malformed_make = mkdir -p $(3) && $(MAKE) --no-print-directory -C tests/unit/$(1) ROOT=$(abspath $(2)) \
  BUILD=$(abspath $(3)) MODELS="$(call UNIT_MALFORMED_MODELS,$(abspath $(2)))" $(if $(filter back,$(1)),BENCHES=tb_delay) sim

# $(call unit_malformed_run,NAME,BENCH,SOURCES)
define unit_malformed_run
if $(call unit_malformed_make,$(2),$(3),$(UNIT_MALFORMED)/$(1)) > $(UNIT_MALFORMED)/$(1).log 2>&1; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1), see $(UNIT_MALFORMED)/$(1).log"; failed=1; \
fi; \
grep "^PASS\|^FAIL\|^X1 to X2\|%Error" $(UNIT_MALFORMED)/$(1).log | sed 's/^/    /';
endef

unit-malformed: $(LP_SOURCES)/applied $(RF_SOURCES)/applied
	@mkdir -p $(UNIT_MALFORMED); failed=0; \
	$(call unit_malformed_run,delay_release,back,.) \
	$(call unit_malformed_run,front_release,front,.) \
	$(call unit_malformed_run,delay_power,back,$(LP_SOURCES)) \
	$(call unit_malformed_run,front_power,front,$(LP_SOURCES)) \
	$(call unit_malformed_run,delay_rf,back,$(RF_SOURCES)) \
	$(call unit_malformed_run,front_rf,front,$(RF_SOURCES)) \
	exit $$failed

# Each fault on a copy of the release's rtl/ and sim/: the bench must fail on
# its checks, and a copy that cannot be patched or built fails the target.
unit-malformed-fault: $(addprefix tests/faults/,$(addsuffix .patch,$(UNIT_MALFORMED_FAULTS)))
	@mkdir -p $(UNIT_MALFORMED); failed=0; \
	for fault in $(UNIT_MALFORMED_FAULTS); do \
	  copy=$(UNIT_MALFORMED)/$$fault/src; rm -rf $$copy; mkdir -p $$copy; cp -r rtl sim $$copy/; \
	  patch -s -p1 -d $$copy < tests/faults/$$fault.patch || exit 2; \
	done; \
	$(call unit_malformed_fault_run,delay_tail_replaced) \
	$(call unit_malformed_fault_run,avg_head_shifted) \
	exit $$failed

# $(call unit_malformed_fault_run,FAULT): the bench must build, run and print FAIL
define unit_malformed_fault_run
$(call unit_malformed_make,$(UNIT_MALFORMED_BENCH_$(1)),$(UNIT_MALFORMED)/$(1)/src,$(UNIT_MALFORMED)/$(1)/build) \
  > $(UNIT_MALFORMED)/$(1).log 2>&1; \
if grep -q "^FAIL tb_" $(UNIT_MALFORMED)/$(1).log; then \
  echo "PASS $(1): the bench fails"; \
else \
  echo "FAIL $(1): the bench did not fail, see $(UNIT_MALFORMED)/$(1).log"; failed=1; \
fi; \
grep "^PASS\|^FAIL\|^X1 to X2\|%Error" $(UNIT_MALFORMED)/$(1).log | head -4 | sed 's/^/    /';
endef

.PHONY: unit-malformed unit-malformed-fault
