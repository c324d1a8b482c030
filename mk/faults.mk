# FAULTS
# A damaged copy of a final database for the sign-off command's faults check,
# written in the layout tool by a script under tests/faults. The check runs it
# only in its own copy of the project and the build. FAULT_DB names another
# level's database than the release's, such as the grade's.
FAULTS := build/faults
FAULT_DB ?=

fault-%: private TOOL_THREADS := 2

fault-%: tests/faults/%.tcl
	mkdir -p $(FAULTS)
	FAULT_DB=$(FAULT_DB) $(call layout,$<,$(FAULTS)/$*.log) > /dev/null || { tail -n 20 $(FAULTS)/$*.log; exit 1; }
