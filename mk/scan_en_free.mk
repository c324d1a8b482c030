# SCAN ENABLE FREE IN SHIFT, RELEASES 1.0 TO 1.3
# These releases hold scan_en at 1 in their shift constraints, so neither
# their layouts nor sign-off time its own paths in shift. Each top is timed
# flat in shift at SS and FF under release 1.4's shift constraints, which
# leave scan_en free, and the flat check judges scan_en's worst slack into
# the partitions and into the top. The target fails where either misses.
SCAN_EN_FREE := build/scan_en_free
SCAN_EN_FREE_ARGS = SCAN_EN_SHIFT=timed TOP_SHIFT_SDC=constraints/feq_top_lp_shift.sdc FLAT_TIMING_RUNS="shift_ss shift_ff"

# $(call scan_en_free_run,NAME,MAKE)
define scan_en_free_run
if $(2) CHECKS=$(SCAN_EN_FREE)/$(1) $(SCAN_EN_FREE_ARGS) check-flat-timing > $(SCAN_EN_FREE)/$(1).log 2>&1; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1)"; failed=1; \
fi; \
grep -h "scan_en" $(SCAN_EN_FREE)/$(1)/flat_timing/shift_*.items | sed 's/^/    /' || { echo "    no scan_en items"; failed=1; };
endef

scan-en-free:
	@mkdir -p $(SCAN_EN_FREE); failed=0; \
	$(call scan_en_free_run,feq_top,$(MAKE) --no-print-directory) \
	$(call scan_en_free_run,feq_top_eco1,$(ECO1_OWN)) \
	$(call scan_en_free_run,feq_top_1200,$(G1200_OWN)) \
	$(call scan_en_free_run,feq_top_spares,$(SPARES_OWN)) \
	$(call scan_en_free_run,feq_top_eco2,$(ECO2_OWN)) \
	exit $$failed

.PHONY: scan-en-free
