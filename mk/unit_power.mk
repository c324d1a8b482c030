# UNIT BENCHES ON THE POWER COPY
# The released unit benches of feq_inv and of the partition's back and front
# ends, unchanged, with the power copy as their source folder and a build
# folder each. The power feq_inv instantiates the clock gate, so its list
# takes the gate and the cell model too.
UNIT_POWER := build/unit_power
UNIT_POWER_SOURCES = $(abspath $(LP_SOURCES))
UNIT_POWER_GATE = $(addprefix $(UNIT_POWER_SOURCES)/,rtl/feq_clock_gate.sv sim/ICGx2_ASAP7_75t_R.sv)
UNIT_POWER_INV_RTL = $(addprefix $(UNIT_POWER_SOURCES)/rtl/,feq_inv.sv feq_inv_mult.sv feq_inv_norm.sv) \
  $(UNIT_POWER_GATE)

# $(call unit_power_make,BENCH,FOLDER[,VARIABLES])
unit_power_make = $(MAKE) --no-print-directory -C tests/unit/$(1) ROOT=$(UNIT_POWER_SOURCES) BUILD=$(abspath $(2)) $(3)

# $(call unit_power_run,BENCH[,VARIABLES]): one bench, its result and the lines that matter
define unit_power_run
mkdir -p $(UNIT_POWER)/$(1); \
if $(call unit_power_make,$(1),$(UNIT_POWER)/$(1),$(2)) > $(UNIT_POWER)/$(1).log 2>&1; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1), see $(UNIT_POWER)/$(1).log"; failed=1; \
fi; \
grep "^PASS\|^FAIL\|^feq_inv\|%Error\|%Warning-PINMISSING" $(UNIT_POWER)/$(1).log | sed 's/^/    /'
endef

unit-power: $(LP_SOURCES)/applied
	@failed=0; \
	$(call unit_power_run,feq_inv,RTL="$(UNIT_POWER_INV_RTL)"); \
	$(call unit_power_run,back); \
	$(call unit_power_run,front); \
	exit $$failed

# FEQ_INV BEHIND THE MACRO HOLD
# The feq_inv bench drives noise at the column inputs in a cycle after no
# read, where a macro keeps the word of its last read. The bench runs again
# with the power unit under the released ports and that hold added
# (tests/unit/power/feq_inv.sv), and then without the hold at the same
# seeds. The target passes when the first passes at every multiplier count
# and the second fails at every one on coefficient words.
UNIT_POWER_HELD := $(UNIT_POWER)/feq_inv_held
UNIT_POWER_HELD_RTL = $(abspath tests/unit/power/feq_inv.sv $(UNIT_POWER_HELD)/feq_inv_power.sv) \
  $(addprefix $(UNIT_POWER_SOURCES)/rtl/,feq_inv_mult.sv feq_inv_norm.sv) $(UNIT_POWER_GATE)
UNIT_POWER_MULTS := 1 2 3 4

unit-power-held: $(LP_SOURCES)/applied
	mkdir -p $(UNIT_POWER_HELD)
	sed 's/^module feq_inv #(/module feq_inv_power #(/' $(LP_SOURCES)/rtl/feq_inv.sv > $(UNIT_POWER_HELD)/feq_inv_power.sv
	$(call unit_power_make,feq_inv,$(UNIT_POWER_HELD),RTL="$(UNIT_POWER_HELD_RTL)") > $(UNIT_POWER_HELD)/held.log 2>&1 || \
	  { grep "^ERROR\|^FAIL\|%Error" $(UNIT_POWER_HELD)/held.log | head -n 20; \
	    echo "FAIL the bench with the macro hold, see $(UNIT_POWER_HELD)/held.log" >&2; exit 1; }
	@grep "^feq_inv\|^NOTE" $(UNIT_POWER_HELD)/held.log
	@for mults in $(UNIT_POWER_MULTS); do \
	  log=$(UNIT_POWER_HELD)/no_hold_m$$mults.log; status=0; \
	  $(call unit_rerun,$(UNIT_POWER_HELD)/m$$mults/sim,$$mults,+no_hold,$$log) || status=$$?; \
	  grep "^feq_inv" $$log; \
	  [ $$status -ne 0 ] && grep -q "^ERROR run .* got .* expected" $$log || \
	    { echo "FAIL INV_MULTS=$$mults without the hold gave $$status and no coefficient error" >&2; exit 1; }; \
	done
	@echo "PASS the feq_inv bench passes the power unit behind the macro hold and fails it without"

.PHONY: unit-power unit-power-held
