Release 1.5
===========

Westbury-FEQ 1.5 is release 1.4 on a compact outline, for a DSP that places
its eight sub-band blocks in less room. The partition is
``feq_part_compact`` (149.202 x 82.08 um) and the top ``feq_top_compact``
(357.858 x 183.6 um). Function, RTL, benches, model, clocks, port budgets,
cycle counts and the ID (0x46455102) are release 1.4's: both levels are
built from release 1.4's power copy of the sources and its synthesis. The
floorplan, pins, grid, tree and layout are designed again for the smaller
die, with settings of their own in ``flow/compact/``, and ``make compact``
builds both levels; releases 1.0 to 1.4 keep theirs and build as before.

The compact levels hold cells, taps and macros at 62% of a partition's core,
where the requirements ask 53% and every earlier level keeps it. That is the
derivative's defining change (design review, Compact outline, C1).

The layouts and figures below come from a clean checkout of commit c7681ea
with an empty build folder, unless a line names a later commit.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CHAINS=5`` rebuilt releases
1.0 to 1.4, whose layouts came out identical to their signed-off ones (DEF,
and GDS apart from its dates), and built both compact levels. The compact
levels' whole runs and then their release runs::

    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_compact: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_compact: 32 passed; not applicable: antenna, rebuilt

The top's first whole run failed its faults check on three entries of the
release's own: the hold-count fault had no build step, the floor check
failed without its fault because the top's own report is written by that
run, and the view check's clean run tried to remake the partition's layout
constraints in a copy that lacks the first top. Each was mended (4d3c05f)
and the top ran again whole; no layout changed. The run record "Release
1.5" in ``runs/`` has every verdict line.

What changed
------------

* Outline: the partition keeps release 1.4's height and inner edge and
  loses 23.87 um of width (2,763 sites). The die follows in the release's
  arrangement with 10.8 um channels (run record "Floorplan of the compact
  outline").
* Floorplan: the coefficient banks stand at 71.28 um, where the regions
  west and east of them get the same density; the placement target is 0.70,
  from the free-row density; the global router holds back 0.05 less of M2
  and M4. The top's M5 and M7 grid offsets keep the straps off the east
  edge's pins.
* Hold buffers: scan chains ordered by clock gate within the placement, and
  the SRAMs' clock gates one stage higher in the tree (run record "Hold
  buffers of the gated partition").
* Margin: a first top gives the partition its context (worst arrival and
  slew per pin group over the four instances), a recovered probe timed flat
  under it gives margins at the endpoints whose slack differs between the
  instances, and the partition recovers to a 30 ps floor against both; the
  top keeps 30 ps through its repair target and recovers nothing (run record
  "Margin and recovery of the compact levels").
* Checks: the own checks of release 1.4 on both compact levels, with the
  utilization target of 62%, and new ones for the hold-buffer count
  (``make check-hold-buffers-compact``), the floor of each level
  (``make check-floor-compact``) and the gating report of the routed
  netlists (``make check-gating-compact``), each with its fault in
  ``signoff/feq_top_compact.toml``; the grid analysis of the first
  floorplans (``make compact-grid-ir``).

Figures
-------

============================================ ======================== ==========================================
target                                       limit                    release 1.5
============================================ ======================== ==========================================
clk period                                   833.3 ps                 833.3 ps
throughput                                   128 cycles a symbol      128
channel update                               at most 4,865 cycles     2,561
top's own cells at synthesis                 about 15,000             14,641
cells of all levels                          about 127,000            126,462
partition outline                            at most 12,250 um2       12,246.5 um2 (149.202 x 82.08 um)
die outline                                  at most 65,750 um2       65,702.7 um2 (357.858 x 183.6 um)
partition utilization                        62% (this release)       61.1% with spares, 60.6% without
partition setup / hold (sign-off)            0 or more                +35.1 / +11.9 ps
top setup / hold (sign-off)                  0 or more                +73.0 / +13.2 ps
setup floor, partition                       at least 30 ps at SS     flow +30.1, sign-off +35.1, flat +30.1 ps
setup floor, top                             at least 30 ps at SS     flow +66.6, sign-off +73.0, flat +66.6 ps
flat setup at SS / hold at FF                0 or more                +30.1 / +13.2 ps
hold buffers, partition / top                at most 1,300 / none     1,113 / 1,445
insertion delay, skew at SS                  600 ps, 100 ps           414.7 ps, 53.2 ps
skew at TT                                   at most 100 ps           46.6 ps
clock-pin slew at typical                    60 ps                    38.0 ps (own clock check)
SLVT share                                   at most 28%              11.5% (partition 11.0%, top 14.7%)
top channels                                 at most 12 um            10.8 um
power in the peak window, die / partition    172.5 / 34.5 mW          147.0 / 28.1 mW
power in the training window                 reported                 158.6 / 31.0 mW
static IR at peak, partition / top           0.6% / 1.8%              0.288% / 0.859%
static IR, 1.25 x peak                       at most 3%               1.33% VDD, 1.31% VSS
static IR, 1.25 x the training window        at most 3%               1.39% VDD, 1.38% VSS
common-phase path                            at most 24 cycles        24
line / branch coverage                       90%                      99.9% / 99.7%
flops behind a clock gate                    reported                 64.8% partition, 69.8% top (routed)
mutants, partition / top draw                85%, 70%                 29 of 30, 20 of 20 / 29 of 30, 15 of 20
scan shift                                   every chain              21 chains, 2,710 cycles
spares, partition / top                      0.5% to 3%, 15 um        1.34%, 12.11 um / 2.37%, 13.62 um
spare groups, partition / top                reported                 44 / 46
router markers, DRC                          none                     0 / 0; 0 in the default draw
============================================ ======================== ==========================================

Power and IR rest on the SRAMs' typical-only views and are estimates. The
flow, flat and clock figures are the own checks of ``make signoff``
(``own-checks-compact``, ``check-scan-compact``, ``check-xprop-compact``,
``check-cpe-path-compact``); the grid on the first floorplans passed at
1.25 times release 1.4's training window (run record "Floorplan of the
compact outline"). STATUS bit 4 is reserved. The status word has 20
bits, and its crossing is covered by sign-off's crossing check alone.

Pictures
--------

Release 1.5's routed levels are ``doc/images/feq_part_compact_routed.png``
and ``doc/images/feq_top_compact_routed.png``, with the partition's
congestion map at global route in
``doc/images/feq_part_compact_congestion.png`` (``make doc-images-1500``).

Open items
----------

* Laid out again from the repaired sources of c774d65 (run record "Malformed
  input: the delay line's start queue and the head copies"),
  ``feq_top_compact`` first failed sign-off's slew limit on 39 pins of the
  ``scan_en`` tree and its view check at ``in_sym`` (8cdee2e moved that
  input's buffer to its pin, run record "Scan enable slew and the compact
  partition's input view"), and then the partition's setup floor: its
  sign-off read +25.7 ps at SS from ``part_id[1]``. The post-route stage
  now keeps the wires of cells that change threshold voltage alone and
  times the partition's inputs with 8 ps of guard against the floor
  (a917398), and repairs the top's design rules in shift on the violating
  nets alone (c6d5e66), since a repair free to buffer every net took setup
  to +8.2 ps (run record "Setup floor of the compact partition's inputs").
  ``feq_part_compact`` then gave SIGNOFF PASS (29 passed; setup +30.4 ps,
  hold +13.0 ps) and the top's flow reads +64.7 / +14.2 ps. The top's
  whole run passed 30 checks and failed the faults check alone, whose
  clean run of ``power_in_milliwatts`` read the IR table of the layout
  before; a faults-only run after ``make check-ir-compact`` passed 15 of
  15, and the whole run was not repeated. Its own checks, scan shift,
  x-propagation and common-phase path passed on this layout. The figures
  above are those of the earlier layout.
* The flat timing of one instance reads some endpoints up to 13 ps below
  the others with the same cells, parasitics and slews (``u_inv``'s sum
  register 33 in ``u_part1``). We did not find the cause; the partition's
  constraints carry margins at the measured spread with a 10 ps guard.
* The partition stands at the floor: +30.1 ps on its flow and in the flat
  check. Its hold buffers stand at 1,113 against 1,300, about 490 of them on
  the port registers' inputs, which hold takes against a sharp edge.
* The top's chains are stitched by place, so 368 of its 1,445 hold buffers
  pad scan paths between gated subtrees; the top has no cap.
* The top's repair at global route reaches its 40 ps target by sizing most
  of its cells together, and in one local build added 5,518 buffers; its
  cell count moves by that much from build to build.
* The whole workload's power window was not run for this release, only the
  peak and the training window.
* The hand-off constraints and views are read back only in the layout
  tool's own timer; no second timer reads them.
* The open items of release 1.4 that concern its RTL and benches hold here
  too (release notes of release 1.4, Open items).
