Top: second whole sign-off, and the partition's passing run
===========================================================

The partition's whole sign-off on the 53% outline (layout of commit 803d466)
gave SIGNOFF PASS with 27 checks passed; its figures are the first rows of
``runs/signoff.csv``. The top's second whole run (layout of commit 2d64534,
RTL of commit 9df2629) passed 24 checks and failed four, with DRC open on
the listed item.

Figures
-------

================================ ================ ================
figure                           feq_part         feq_top
================================ ================ ================
setup slack, worst mode/corner   +36.6 ps         +98.8 ps
hold slack                       +13.3 ps         +12.0 ps
clock latency (own registers)    152 ps           352 ps
clock skew (own registers)       10.7 ps          12.5 ps
power in the peak window         35.1 mW          173.7 mW (die)
static IR drop                   0.303%           0.943%
utilization                      53.0%            n/a
cells, all levels                31,746 placed    127,114
================================ ================ ================

Failing items
-------------

::

    FAIL  structure   constant_output: 10 ... apb_prdata[24], apb_prdata[27] ...
                      unread_input: 28 ... apb_pwdata[10], apb_pwdata[11] ...
    FAIL  electrical  slew/func/SS: 116 pins over; worst u_edge.lo_data[1][26]$_DFF_P_/SE
                      0.3761 ns (at most 0.32)
    FAIL  crossings   unlisted/func: 32 crossings with no [[crossing]] entry: apb_rst_n
                      (asynchronous) to u_reset.u_sync_apb_rst.meta (apb_clk) ...
    FAIL  levels      feq_part: build/signoff/feq_part/report.json says PASS, but
                      changed since: rtl/feq_apb.sv
    OPEN  drc         rule/M4.W.3: 1857 ... [open: tool: ...]

Diagnosis and fixes
-------------------

* Structure: the reserved APB bits read zero and ignore writes, as the
  interface specification says. They are listed under ``[[allow]]`` with that
  reason.
* Electrical: the design repair after the tree left the scan enable's nets
  alone, because scan_en is under case analysis in the functional
  constraints. The repair now includes them (commit of this record's fixes).
* Crossings: the netlist could not be read in the first run, so this was the
  first search. The two reset synchronizers, the handshake flags and the two
  held words of the APB bridge are now listed with their schemes.
* Levels: the partition's run reads the top's RTL through its bench, and the
  APB fix changed one of those files after the partition's run. The partition
  is run again after the last RTL change.
* The bump pads on the M9 straps cleared M9's width rule; DRC's only item is
  the listed one.
