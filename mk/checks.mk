# LANDING AND OWN CHECKS
ci:
	scripts/ci.sh

check-floorplan-part: $(PART)/8_scan_stitch.odb
	CHECK_LEVEL=feq_part CHECK_DB=$(PART)/8_scan_stitch.odb FLOW_SETTINGS=$(PART_SETTINGS) \
	  $(call layout,scripts/check_floorplan.tcl,$(PART)/logs/check_floorplan.log)

.PHONY: ci check-floorplan-part

# PICTURES FOR THE DOCUMENTS
# The committed pictures are these routed views, scaled down.
doc-images: $(PART)/reports/routed.png build/feq_top/reports/routed.png
	convert $(PART)/reports/routed.png -resize 900x doc/images/feq_part_routed.png
	convert build/feq_top/reports/routed.png -resize 900x doc/images/feq_top_routed.png

.PHONY: doc-images
