# MACRO CLOCK GATES TWO STAGES UP
# The register-file partition's settings with the macros' clock gates taking
# their clock two stages higher in the tree, a trial on the hold buffers at
# the register files' inputs (make rf-trial-part TRIAL=lift2).
source [file dirname [info script]]/feq_part.tcl
set sram_clock_lift 2
