# SCAN ORDER BY PLACE
# The register-file top's settings with release 1.5's chains by place alone,
# for the hold-buffer count before the order by clock gate
# (make rf-trial-top TRIAL=scan_place).
source [file dirname [info script]]/feq_top.tcl
set scan_order place
