Release 1.4
===========

Westbury-FEQ 1.4 is the 1,200 MHz grade with ECO 1 and ECO 2 in its RTL and
spare cells at both levels, built for lower power. The partition is
``feq_part_lp`` and the top ``feq_top_lp``. Function, cycle counts, ports,
registers and the ID (0x46455102) are those of release 1.3, and so are
outline, pins, pin order, partition placement, clocks, port budgets and
limits. Releases 1.0 to 1.3 stay as they are, and ``make signoff`` still
rebuilds them. The layouts and every figure below come from commit 09bc240,
built from a clean checkout, unless a line names a later commit.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CHAINS=4`` rebuilt releases
1.0 to 1.3 and built both power levels, then ran the sign-off command on all
ten configurations and the own checks of every top, the four chains side by
side. The run record "Release 1.4" in ``runs/`` has its verdict lines, the
release runs and what ran again after it.

What changed
------------

* Column reads: ``feq_inv`` drops a read of the column address that it read
  last, and any column write since then forces the read
  (``lp/lp_1_colread.patch``). Each column SRAM is read 256 times an update
  instead of 1,536, and the words at the inversion's operands are the same
  in every cycle as in release 1.3 (specification, Power recovery, Column
  read).
* Bin stores: each bin's store registers in ``feq_inv`` are declared in the
  bin's own block (``lp/lp_2_stores.patch``), so that no array is written
  on several clocks.
* Clock gating: every register bank of eight flops or more that loads under
  an enable is clocked through the project's gate wrapper with the bank's
  own load enable of release 1.3, open in reset where its flops have one,
  and opened by ``scan_en`` (``lp/lp_3_gating.patch``, 39 gates in a
  partition and 4 at the top). No unit is gated whole.
* Layout: recovery after routing gives setup slack above 24 ps to slower
  threshold voltages, and above 32 ps to smaller cells, with closure rounds
  at 22 ps (specification, Layout and power recovery).
* Scan enable: both levels' shift constraints time ``scan_en`` as an input
  (at the top on ``clk`` and ``apb_clk``), hold is repaired in shift, the
  shift views carry ``scan_en`` arcs, and the flat and view checks time
  them (integration notes, Switching between shift and capture).
* Checks: the column read bench (``make unit-lp``), the proofs of the gates
  and of the bin stores (``make lp-proof``), the gating report, the twin
  benches (``make twin``), the power windows and IR at 1.25 times the
  training window.
