# LANDING AND OWN CHECKS
ci:
	scripts/ci.sh

check-floorplan-part: $(PART)/8_scan_stitch.odb
	CHECK_LEVEL=feq_part CHECK_DB=$(PART)/8_scan_stitch.odb $(call layout,scripts/check_floorplan.tcl,$(PART)/logs/check_floorplan.log)

.PHONY: ci check-floorplan-part
