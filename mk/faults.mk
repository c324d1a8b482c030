# FAULTS
# A damaged copy of a final database for the sign-off command's faults check,
# written in the layout tool by a script under tests/faults. The check runs it
# only in its own copy of the project and the build.
FAULTS := build/faults

fault-%: private TOOL_THREADS := 2

fault-%: tests/faults/%.tcl
	mkdir -p $(FAULTS)
	$(call layout,$<,$(FAULTS)/$*.log) > /dev/null || { tail -n 20 $(FAULTS)/$*.log; exit 1; }
