Power recovery after routing
============================

Release 1.4 gives the setup slack that a routed level has above its target
back to power: cells off the clock network take a slower threshold voltage,
and then a smaller size. The stage runs inside the post-route ECO of both
levels when ``RECOVER=power`` (``flow/common/recover.tcl``, settings in each
level's ``config.tcl``). We tried it first on the power copy without its RTL
patches, whose partition is release 1.3's spares partition cell for cell
(WNS +30.0 ps, hold +12.3 ps before the stage), so every difference below is
the stage's.

The layout tool's own recovery
------------------------------

``repair_timing -recover_power 100``, with and without a setup margin, ran
its setup table, changed no cell, and took the detailed wires off 15 to 22
nets that it reported as changed. We wrote our own stage instead.

Trials on the partition
-----------------------

=========================================== ========= ========= ===================== ============== ==========
trial                                       WNS after hold      changes               nets routed    power
=========================================== ========= ========= ===================== ============== ==========
release 1.3 spares partition                +30.0     +12.3     none                  none           37.786 mW
Vt only, no routing, exploration            +22.5     n/a       7,508 Vt              none           n/a
Vt and size (fanout 2, 24 ps), lp build 1   +20.5     +3.5      7,508 Vt, 657 smaller 1,389 (ours)   37.383 mW
size at 32 ps, hold floor, swaps in session -11.7     +10.9     7,508 Vt, 251 smaller 13,847         n/a
swaps before the incremental session        +16.2     +11.0     7,508 Vt, 251 smaller 592            n/a
with closure rounds at 22 ps                +22.1     +11.0     4 taken back          592            n/a
=========================================== ========= ========= ===================== ============== ==========

WNS and hold are the flow's, at SS and FF, on extracted wires before the
post-route repair. Power is sign-off's, in the peak window
(``signoff run signoff/feq_part_lp.toml --only power`` on the first
build), and fell by 0.40 mW, 1.1%. Sign-off's figure for the SLVT share
fell from 19.4% to 9.8% of the partition's cells.

* The swaps are timed one cell at a time at the cell's outputs and at the
  outputs that drive its inputs. Swaps along one path still added up to
  1.5 ps more than each check saw (+22.5 ps for a 24 ps target).
* The first build let sizing take cells down to 24 ps next to port and hold
  buffers. A downsized port buffer made the scan input's hold path faster,
  and hold fell to +3.5 ps. Port and hold buffers now keep their sizes, and
  sizing must leave hold at FF above 5 ps on the cell's and its drivers'
  outputs.
* Threshold voltage swaps keep the cell's footprint and pins, so their
  wires stay. Made inside the incremental global route session, they
  counted as changed pins, and the session took the detailed wires off
  13,847 nets. The router then left the partition at -11.7 ps. The swaps
  now come before the session opens.
* Even so the resized cells' paths came out at +16.2 ps. Closure rounds
  after routing find every path under 22 ps and take back each changed cell
  on it: four cells in the first round gave +22.1 ps, and a second round
  found none.

Settings
--------

========================= ====== =====================================================
setting                   value  reason
========================= ====== =====================================================
``recover_setup_target``  24 ps  Vt swaps, 2 ps above the final target for their drift
``recover_size_target``   32 ps  resized cells are routed again
``recover_final_target``  22 ps  2 ps over the release's 20 ps for sign-off and flat
``recover_size_fanout``   2      longer nets broke slew limits in the exploration
``recover_hold_floor``    5 ps   the post-route repair would pad hold again below it
========================= ====== =====================================================

Not yet run: the stage on the power copy with its RTL patches, and the
flat check's reading after it. Sizing saves little here: in the exploration
1,475 resized cells gave 0.04 mW, against 0.37 mW for the swaps.
