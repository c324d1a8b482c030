# REGISTER FILE WRITE PORTS
# Layout only: sign-off and the hand-off keep the full hold uncertainty. The
# repairs pad every hold check 15 ps beyond the 10 ps uncertainty, for the
# step to extracted wires and for what the flat check loses at the
# partition's pins. The write ports' checks lie inside the partition, and in
# the first register-file partition their data pins took 559 of its 1,301
# hold buffers, against the cap of 1,300, so their capture pins carry 5 ps
# of hold uncertainty here and the repairs stop 10 ps above sign-off's
# requirement there.
set_clock_uncertainty -hold 5 [get_pins -hierarchical */wclk]
