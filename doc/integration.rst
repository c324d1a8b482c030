Integration notes
=================

Westbury-FEQ equalizes one optical sub-band. The chip places eight copies of
``feq_top`` as a hard macro, each between its own FFT and its own demapper.
The macro is 405.486 um by 183.6 um and holds four copies of the hardened
partition ``feq_part``. The behaviour is in the Westbury-FEQ specification,
the ports and registers in the Westbury-FEQ interface specification. The
block comes in two speed grades, release 1.1 at 1.125 GHz and release 1.2 at
1.2 GHz, which fit the same place in the chip (Speed grade 1,200 MHz).

``make handoff`` builds the hand-off folder (``build/handoff``) from the
routed databases of both levels. Its README lists every file with its
content, its corner and what made it, and names the commit of the checkout
that made it. The top's files are in ``feq_top``, the partition's in
``feq_part``, and the reports in ``reports``: timing in ``reports/timing``,
the view check in ``reports/views``, the check of the hand-off constraints
in ``reports/sdc``, the LEF outline check in ``reports/lef.rpt``, the clock
in ``reports/clock.rpt``, the scan chains in ``reports/scan`` and the IR
drop with its maps at peak and at 1.25 times peak in ``reports/ir``.
Measured figures are collected in the last section, each with the run that
gave it.

Release 1.1 is handed over by ``make handoff-eco1``, which takes the top
from the ECO build ``build/feq_top_eco1``. The top is taken from
``build/feq_top`` and its stage ``14_fill`` by default. ``make handoff HANDOFF_TOP_BUILD=FOLDER HANDOFF_TOP_STAGE=STAGE``
takes it from another build, such as an ECO's, which must hold that stage's
database, DEF, netlist and SPEF, ``feq_top.gds``, and in ``reports`` the
final timing reports of both modes and the scan chains under the released
top's names. The top's views are then written into that folder's
``views``, and the own checks read the same top.

Views
-----

Both levels are handed over, so that the chip can time the block from its
views or flat from its netlists.

===================== ================================= =================================
view                  files                             content
===================== ================================= =================================
database, DEF         ``feq_top.odb``, ``.def``         final layout
GDS                   ``feq_top.gds``                   the partitions' GDS merged in
LEF abstract          ``feq_top.lef``                   outline, pins, obstructions,
                                                        clipped to the outline
gate netlist          ``feq_top.v``                     with scan, tree and hold buffers
parasitics            ``feq_top_{ss,tt,ff}.spef``       one file a corner
timing view           ``feq_top_{ss,tt,ff}.lib``        functional; SS 0.63 V 100 C,
                                                        TT 0.70 V 25 C and FF 0.77 V 0 C
shift timing view     ``feq_top_shift_{ss,tt,ff}.lib``  scan shift, the same corners
constraints           ``feq_top_{func,shift}.sdc``      both modes, port delays resolved
===================== ================================= =================================

The partition has the same set under ``feq_part``. Notes on these views:

* The SRAMs have only a typical Liberty view, which stands in at every
  corner. Every SRAM arc at SS and FF, and every figure that rests on one, is
  an estimate. The constraints derate the SRAMs by 10% instead of 5%.
* The kit's SRAMs have no layout, so their cells in the GDS are empty.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same values.
* Each timing view was written in a session of its own corner, from the
  constraints of its mode without the input driver: the functional views
  from the functional constraints, the shift views from the shift
  constraints. Its setup and hold figures already hold the block's 5%
  derates; its clock-to-output figures do not. The chip's timing must
  therefore derate the macro's cell delays by 5% early and late, as the
  block's constraints do. With that derate, every view agrees with its
  routed database within 2 ps at every port, corner and mode (see Measured
  figures). The check is ``make check-views``, and its report is in the
  hand-off.
* The view check times the view alone and the routed database with that
  corner's SPEF, both under the view's constraints without port budgets and
  uncertainty, with a 5 fF load and an ideal input slew. For each port and
  clock it compares the worst path's setup and hold figure at an input and
  the late and early clock to output at an output. It does not compare pin
  capacitances, transition limits, the clock tree latency tables or the
  minimum period, figures at other loads and input slews, or an arc that
  both sides lack (``scan_en``, and the ports below that have none). The
  asynchronous resets are listed and not judged.
* The arcs that the views give on ``rst_n`` and ``apb_rst_n`` are no budgets.
  Both resets are asynchronous and need only reach the block within one
  ``clk`` period (888.9 ps or 833.3 ps by grade, 10 ns in shift mode).
* The hand-off constraints read without any other file. The block's own
  constraints take every port delay's clock from the sign-off procedure
  ``at_mean_arrival``, which is not handed over. It returns the clock with
  ``-reference_pin`` set to the clock pin of the register nearest the mean
  clock arrival at SS and FF, so every port delay counts from that
  register's clock. ``make handoff`` reads the constraints on the routed
  layout as the flow's final report does, and writes them again with that
  pin named and the clocks propagated. A session that reads only hand-off
  files (the netlist, the SPEF of each corner, the constraints, the kit's
  Liberty and SRAM views, and at the top the partition's functional views)
  gives the flow's worst setup slack at SS, worst hold slack at FF and every
  port's worst slack in both modes within 0.1 ps. That comparison runs in
  every ``make handoff`` and fails it otherwise (``reports/sdc``).
* The layout tool's ``write_sdc`` was not used for the hand-off constraints:
  it names the slow library in ``set_driving_cell``, which a session of
  another corner lacks, and drops the comments that give the reasons for
  the exceptions.
* The functional views hold ``scan_en`` at 0 and the shift views hold it
  at 1, as the constraints of each mode do, so neither carries an arc on
  it, and the switching of ``scan_en`` between shift and capture must be
  timed flat. The two sets differ by less than 1 ps (the minimum period and
  one falling clock-tree latency table), because the timer keeps the scan
  flip-flops' data and scan checks in both modes. Ports that reach no
  register (``apb_pwdata[31:4]``) or are driven by a constant
  (``apb_pready`` and the ``apb_prdata`` bits that read zero in every
  register) have no arcs either.
* Flat timing reads ``feq_part.v`` with ``feq_top.v``, the top's SPEF, and
  the partition's SPEF once for each of ``u_part0`` to ``u_part3``, as
  ``make check-flat-timing`` does. It also needs the kit's LEF and typical
  Liberty of ``fakeram7_128x64`` (eight in the top, six in each partition)
  and ``fakeregfile_128x64`` (two in each partition), which are not in the
  hand-off.

Pins
----

The block obstructs every layer from M1 to M9 over its whole outline, so
chip wiring passes around it. The abstract writer widens the obstructions by
the layers' spacing, 23 nm beyond the north and south edges. The hand-off
LEF of each level is clipped to its outline (``SIZE``), and ``make handoff``
fails on any shape outside it. The partition's LEF that the top's own flow
reads is left as written, 23 nm over the edges, so that the released top
rebuilds unchanged; the top's router reached every partition pin through
it. M8 and M9 inside the block carry only its own supply mesh.

======== ====================================== ======= =====================
edge     ports                                  layer   position (um)
======== ====================================== ======= =====================
west     ``clk``                                M4      y = 3.23
west     ``in_valid``, ``in_sym``,              M4, M6  y = 89.1 to 98.8
         ``in_train``, ``in_data``
east     ``out_valid``, ``out_sym``,            M4, M6  y = 89.1 to 98.8
         ``out_train``, ``out_data``
south    ``rst_n``, ``apb_clk``, ``apb_rst_n``  M5      x = 173.8 to 211.9
         and the APB ports
south    ``scan_en``, ``scan_in``,              M5      x = 212.4 to 231.7
         ``scan_out``
======== ====================================== ======= =====================

The data ports face each other at the mouths of the block's middle channel,
so that the FFT sits to the west and the demapper to the east.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's
registers. Uncertainty (25 ps setup, 10 ps hold) and the 5% derates come on
top of the budgets, and no hold budget takes time outside the block.

================================== ======== ================ ================ ================
ports                              clock    outside, func,   outside, func,   outside, shift
                                            1.125 GHz        1.2 GHz
================================== ======== ================ ================ ================
``in_*`` from the FFT              clk      400 ps           400 ps           400 ps
``out_*`` to the demapper          clk      355 ps           355 ps           355 ps
``apb_psel`` to ``apb_pwdata``     apb_clk  5 ns             5 ns             5 ns
``apb_prdata`` to ``apb_pslverr``  apb_clk  5 ns             5 ns             5 ns
``scan_en``, ``scan_*[19:0]``      clk      88.9 ps          83.3 ps          4 ns
``scan_*[20]``                     apb_clk  1 ns             1 ns             4 ns
``rst_n``, ``apb_rst_n``           none     888.9 ps         833.3 ps         10 ns
================================== ======== ================ ================ ================

The resets are asynchronous: their figure is the longest wire to the
synchronizers, and they have no hold check.

The stream ports are registered at the channel mouths, next to their pins.
Every input is driven by ``BUFx4_ASAP7_75t_R`` in the block's own
constraints and every output drives 5 fF. The timing views state what these
budgets leave as setup, hold and clock-to-output figures against the ``clk``
pin, with the block's insertion delay included (see Measured figures).

Clock
-----

``clk`` enters at the southwest corner, where the receiver's clock spine ends
beside the FFT. The block's tree runs from there along the south channel and
up the central column to all four partitions and the top's own registers.
Its insertion delay and skew over every register and SRAM clock pin of both
levels are in Measured figures. The latency of a clock pin is taken midway
between its early and late arrival, so that the derates do not count as
skew. The insertion delay is the latest late arrival over all pins.

The chip's spine must deliver the FFT's launch clock and the demapper's
capture clock at the block's mean clock arrival, because the port budgets
count from it. At SS that is the middle of the latency range, about 353 ps
after the edge at the ``clk`` pin. The views' clock tree tables give this
latency for the chip's own balancing.

``apb_clk`` (100 MHz, from chip management) is asynchronous to ``clk`` and
reaches only the APB unit in the column. In scan shift both clocks run at
100 MHz.

Power
-----

VDD and VSS enter only through bumps over the block. The bumps stand on a
50 um grid of 8 columns and 4 rows, the first centred at (27.743, 16.8) um
from the block's lower left corner. Counting rows from the south edge and
columns from the west edge, both from 0, a bump is VDD where its row and
column numbers add to an even number and VSS elsewhere, so the lower left
bump is VDD and each net has 16. Each lands as a 16 um pad on the M9 straps
of its net. In the LEF every bump is one port of its net, made of the three
2 um strap pieces under the pad. The chip's bump map must keep this pattern
over each copy of the block, and the chip's grid must carry the current at
1.25 times peak in Measured figures through these bumps, since the block's
IR budget is set at that load.

The block's static IR budget is 3% of the supply at 1.25 times its peak
power. It is shared as 0.75% inside a partition and 2.25% from the bumps to
the partitions' pins and the top's cells (0.6% and 1.8% at peak). The drop from the bumps into the
package is not part of it. The peak power comes from the bench's sustained
workload in the window in which data flows at line rate and every
inversion unit runs an update. It rests on the SRAMs' typical views and is
an estimate.

The maps show the drop at 1.25 times peak, from none (blue) to the level's
share of the limit (red). The top alone runs to 2.25% (15.75 mV), both
levels together to the whole 3% (21 mV).

.. image:: images/ir_feq_top_VDD_x1.25.png
   :alt: VDD drop of the top alone at 1.25 times peak

.. image:: images/ir_feq_top_VSS_x1.25.png
   :alt: VSS drop of the top alone at 1.25 times peak

.. image:: images/ir_both_VDD_x1.25.png
   :alt: VDD drop of both levels together at 1.25 times peak

.. image:: images/ir_both_VSS_x1.25.png
   :alt: VSS drop of both levels together at 1.25 times peak

Resets and APB
--------------

* ``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and may be
  asserted in any order. Each must be held low for at least four ``apb_clk``
  cycles (40 ns), which is 45 ``clk`` cycles at 888.9 ps and 48 at
  833.3 ps.
* After ``rst_n`` rises, the block ignores its input until the window has
  arrived from the APB side. A symbol whose beat 0 reaches ``in_`` at least
  5 ``apb_clk`` plus 8 ``clk`` cycles (57.1 ns or 65 ``clk`` cycles at
  888.9 ps, 56.7 ns or 68 ``clk`` cycles at 833.3 ps) after ``rst_n`` rose is
  accepted, where the interval counts from the rise of ``apb_rst_n`` instead
  if that reset is low at any time in it, so the FFT must send the first
  training pair after that interval. An earlier symbol is output whole or not at all (interface
  specification, Resets; design review, S1).
* The APB interface is APB3 with no wait states. A transfer whose setup
  phase is sampled from the third rising edge of ``apb_clk`` after
  ``apb_rst_n`` falls up to the second edge after it rises gets PSLVERR and
  has no effect. The first transfer carried out is one sampled at the third
  edge after the rise.
* A STATUS read gets PSLVERR from the third rising edge of ``apb_clk`` after
  ``apb_rst_n`` falls, or the fourth after ``rst_n`` falls, until the first
  status transfer after the reset has completed.
* From release 1.1, CONTROL at 0x00C holds CPE_BYPASS (bit 0) and CPE_HOLD
  (bit 1), reset 0. BYPASS sends the phasor (16384, 0), so the output is the
  equalized constellation without the common-phase correction. HOLD keeps
  the last phasor sent, to freeze the correction while the link is probed. A
  write applies to the symbol whose phasor is loaded at least 8 ``apb_clk``
  plus 8 ``clk`` cycles after its access phase (98 ``clk`` cycles at
  888.9 ps, 104 at 833.3 ps), that is to every symbol
  whose output starts at ``out_`` 140 ``clk`` cycles after that. HOLD should
  be set while data symbols flow, since a training symbol's phasor has no
  meaning for the polarization it does not carry. Release 1.0 answers 0x00C
  with PSLVERR, which is how software tells the releases apart.

Scan
----

Every flip-flop is a scan flip-flop. ``scan_en`` high selects shift in both
clock domains, and the chains are listed in ``scan_in`` and ``scan_out``
order in the interface specification.

========= ======================== ============ ========= =========
chains    where                    clock        length    polarity
========= ======================== ============ ========= =========
0 to 15   partition q: 4q to 4q+3  clk          1,215     inverted
16, 19    top                      clk          848       true
17, 18    top                      clk          717       inverted
20        top                      apb_clk      44        true
========= ======================== ============ ========= =========

The kit's scan flip-flop has only an inverted output, so a chain through an
odd number of them returns the complement of what was shifted in. Shift runs
at 100 MHz on both clocks. Lengths and polarity are those that the shift
simulation of every chain traced and measured (``make check-scan-top``,
2026-12-25). The flip-flops of each chain, in order from ``scan_in`` to
``scan_out``, are listed in ``reports/scan`` of the hand-off, as the scan
stitching wrote them.

Switching between shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 both levels time ``scan_en`` as an input in shift, so that
the chip can time the switch between shift and capture through the views.

* The shift views carry setup and hold arcs on ``scan_en`` against ``clk``,
  and the top's also against ``apb_clk``, because ``scan_en`` reaches chain
  20 and the top's two ``apb_clk`` spare flops too. The functional views
  hold it at 0 and carry no arc on it.
* The top's shift constraints give ``scan_en`` an input delay on each
  clock, from 0 to 4 ns after that clock's mean arrival at the registers,
  the budget of the scan inputs. The partition's allow 5 ns, which is the
  tester's 4 ns and 1 ns of the top's wire. The delay of ``scan_en`` on
  one clock into the other clock's flops is bounded like the functional
  crossings, with no hold check.
* The tester runs both clocks at 100 MHz in shift. It must change
  ``scan_en`` no earlier than the rising edge of each clock and no later
  than 4 ns after it, both counted at the block's registers. The views
  give the matching setup and hold figures against the clock pins, with the
  insertion delay included.
* The layout flow repairs hold in shift as well, since in release 1.3's
  layouts ``scan_en`` missed hold into a spare flop beside its pin. The
  flat check times the partitions' ``scan_en`` arcs in shift at SS and FF.

On release 1.4's layouts from the clean checkout of 09bc240 the flat check
times ``scan_en`` in shift with hold at +190.8 ps into the partitions and
+29.8 ps into the top at FF, and the view check compares the shift views'
``scan_en`` arcs on both clocks with the routed timing, 60 of 60 items
(run record "Release 1.4"). Release 1.4's shift views carry these arcs, so
the chip can time the switch through them. The views of releases 1.0 to 1.3
hold ``scan_en`` at 1 and carry none, and for them the switch is timed flat
only, as the note under Views says.

Speed grade 1,200 MHz
---------------------

Release 1.2 is the block of release 1.1, CONTROL included, with ``clk`` at
833.3 ps (1.2 GHz) for the DSP's faster product. It takes the same place in
the chip floorplan: outline, pins, pin order and partition placement are the
release's at both levels, and the bumps keep their pattern. Everything else
in these notes holds for both grades, apart from what follows.

Every latency is the same number of ``clk`` cycles, so its time shrinks
with the period:

=============================================== ================== ============ ============
interval                                        cycles             888.9 ps     833.3 ps
=============================================== ================== ============ ============
``in_`` to ``out_``, every symbol               290                257.8 ns     241.7 ns
one symbol                                      128                113.8 ns     106.7 ns
common-phase path                               24                 21.3 ns      20.0 ns
update ready after the Y symbol's last beat     2,536              2.254 us     2.113 us
input accepted after ``rst_n`` rises            5 ``apb_clk``      57.1 ns      56.7 ns
                                                plus 8 ``clk``
CONTROL write to its latest arrival             8 ``apb_clk``      87.1 ns      86.7 ns
                                                plus 8 ``clk``
=============================================== ================== ============ ============

``apb_clk`` stays at 100 MHz, and shift runs at 100 MHz on both clocks in
either grade.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make handoff-1200`` builds the grade's hand-off from its own layouts, with
the same set of files and checks as ``make handoff-eco1`` builds for release
1.1. The modules keep their names, so the files do too (``feq_top.lef``,
``feq_top_ss.lib`` and so on), and the chip must take every view of a level
from one grade. The two grades' views name the same cells and cannot be read
into one session.

=================== =========================================== ===========================================
view                1.125 GHz (release 1.1)                     1.2 GHz (release 1.2)
=================== =========================================== ===========================================
LEF abstract        405.486 um by 183.6 um, pins on the edges   the same size, pins, pin order and layers,
                    and layers as in Pins                       held by the grade's frozen check
timing views        timed with ``clk`` at 888.9 ps              timed with ``clk`` at 833.3 ps, with the
                                                                grade's own setup, hold, clock to output
                                                                and clock tree tables
constraints         ``clk`` 888.9 ps, ``scan_*[19:0]`` 88.9 ps, ``clk`` 833.3 ps, ``scan_*[19:0]`` 83.3 ps,
                    resets and crossings 888.9 ps               resets and crossings 833.3 ps
netlist, SPEF, GDS  the release's layouts                       the grade's own layouts
=================== =========================================== ===========================================

In both grades the stream ports keep 400 ps and 355 ps outside and the APB
ports 5 ns, and the shift views are timed with both clocks at 10 ns.

Power of the grade
~~~~~~~~~~~~~~~~~~

The grade's own workload, run at 833.3 ps, puts its peak window from 5,039
to 6,902 ns. Sign-off's power over that window and the own IR check at 1.25
times it read, beside release 1.1 (release 1.2 run of its clean checkout):

=========================================== ====================== ======================
figure                                      release 1.1            release 1.2
=========================================== ====================== ======================
power in the peak window, die (estimate)    172.7 mW               184.6 mW
one partition (estimate)                    35.2 mW                37.5 mW
top's own cells and SRAMs (estimate)        32.1 mW                34.5 mW
leakage, die (estimate)                     5.4 mW                 5.5 mW
supply current at peak, 0.70 V (estimate)   247 mA, 15.4 mA a bump 264 mA, 16.5 mA a bump
supply current at 1.25 x peak (estimate)    308 mA, 19.3 mA a bump 330 mA, 20.6 mA a bump
static IR, both levels, 1.25 x peak         1.27% VDD, 1.34% VSS   1.54% VDD, 1.39% VSS
static IR, top, at peak (sign-off)          0.859%                 0.987%
=========================================== ====================== ======================

Dynamic power rose by the ratio of the clocks, as estimated before the run
(183.9 mW). The VDD drop rose more than the power: the grade's top is a
layout of its own, whose column clock root is a larger buffer
(``BUFx12f_ASAP7_75t_SL`` driving eight branches, against ``BUFx8`` and
four in release 1.1), and the worst VDD point sits at that buffer. All these
figures rest on the SRAMs' typical views. The chip's grid for the faster
product must carry the grade's current at 1.25 times peak through the same
bumps.

Release 1.3: spare cells and ECO 2
----------------------------------

Release 1.3 is the 1,200 MHz grade with spare cells at both levels and ECO 2
made on the top in metal alone. The chip sees the grade of release 1.2 with
three differences:

* ID reads 0x46455102, so software can tell the fixed top.
* CPE_HOLD keeps only a phasor with meaning. HOLD set after a training or
  long symbol's load no longer holds that symbol's phasor: the next
  well-formed data symbol's own phasor is loaded and then held (interface
  specification, Phasor meaning). Software may set HOLD at any time.
* Both levels carry spare groups (45 in the partition, 48 in the top's
  column and channel mouths), so that a later fix can be made in metal
  alone. ECO 2 used 66 of the top's 624 spare cells.

Outline, pins, pin order, partition placement, bumps and every port budget
are those of release 1.2, which the frozen checks of both levels hold. The
partition is the grade's function with spares, and the top's timing views
are written again from the ECO's layout, so the chip takes every view of a
level from release 1.3 and none from 1.2. The timing figures move by a few
picoseconds (Measured figures). ECO 2 changed metal 1 to metal 6 and vias 1
to 5 of the top only. The cell layers, metal 7 to 9 and vias 6 to 9 are
those of the spares base, so a mask set of the base needs new masks for
those eleven layers alone.

``make handoff-1300`` builds the release's hand-off, with the grade's files
and checks and the ECO's own reports: the changed layers
(``reports/eco2/layers.rpt``), the used spares by instance and function
(``reports/eco2/spares_used.rpt``), the change list
(``reports/eco2/changes.rpt``), the route checks and the spare inventory of
both levels after the fix (``reports/spares/inventory.rpt``).

Release 1.4: clock gates
------------------------

Release 1.4 clocks most register banks of both levels through clock gates
(the specification, Power recovery, Clock gating). Each gate's test enable
is ``scan_en``, so every gate is open while ``scan_en`` is high and shift
clocks every flop, on ``apb_clk`` as well as on ``clk``. Gates whose flops
have a reset are open while that reset is asserted, so the reset lengths of
release 1.3 still clear every register. The gates sit inside both levels,
so the block keeps its clock pins, and its insertion delay and skew are held
to the limits of release 1.3.

Release 1.5: compact outline
----------------------------

Release 1.5 is release 1.4 on a smaller outline, for a chip floorplan with
less room: the macro is 357.858 um by 183.6 um (65,702.7 um2 against
74,447.2 um2) and each partition 149.202 um by 82.08 um. Function, ports,
registers, clocks, port budgets, cycle counts and the ID are release 1.4's,
and so is the arrangement: partitions two by two beside the central column,
the clock pin at the south-west corner, the stream ports on the west and
east edges at the middle channel's mouths, APB and scan on the south edge.
The hand-off is ``make handoff-1500`` (``build/handoff_1500``), with the
views, constraints, timing reports and IR maps of the release, and these
pin positions:

======== ====================================== ======= =====================
edge     ports                                  layer   position (um)
======== ====================================== ======= =====================
west     ``clk``                                M4      y = 3.23
west     ``in_valid``, ``in_sym``,              M4, M6  y = 89.1 to 98.8
         ``in_train``, ``in_data``
east     ``out_valid``, ``out_sym``,            M4, M6  y = 89.1 to 98.8
         ``out_train``, ``out_data``
south    ``rst_n``, ``apb_clk``, ``apb_rst_n``  M5      x = 149.9 to 188.1
         and the APB ports
south    ``scan_en``, ``scan_in``,              M5      x = 188.6 to 207.9
         ``scan_out``
======== ====================================== ======= =====================

The west and east ports keep their heights, so the FFT and the demapper
meet the block as before; the south ports move west with the column. The
bumps stand on the same 50 um checkerboard centred on the smaller die: 7
columns and 4 rows, the first centred at (28.929, 16.8) um from the lower
left corner, VDD where row and column numbers add to an even number, 14 of
each net. The partition keeps its pins on the inner edge at release 1.4's
heights. The compact levels fill 62% of a partition's core against 53% in
every earlier release.

Release 1.6: long symbols
-------------------------

Release 1.6 is release 1.5 with ECO 3 made in metal on the compact top's
spare cells. The macro, its pins, bumps, views' ports, clocks and port
budgets are release 1.5's, and so is the partition, which was not rebuilt.
What software and the chip see change in three places:

============================ ================================================
item                         release 1.6
============================ ================================================
long symbols                 at most 128 beats a symbol are accepted; every
                             further beat without ``in_sym`` is dropped at the
                             column stage up to the next ``in_sym``, and the
                             partitions see an idle cycle in its place
STATUS bit 4, LONG           set by the first dropped beat of a long symbol,
                             cleared by ``rst_n``, kept through ``apb_rst_n``,
                             read with the rest of the status word
ID                           0x46455103 (release 1.5: 0x46455102)
============================ ================================================

A stream that keeps to 128 beats a symbol gives the same output, STATUS and
timing as release 1.5; a long symbol's output is that of its first 128 beats
(interface specification, Long symbols). Software that polls STATUS can
read LONG to learn that the FFT lost a symbol start. The hand-off is ``make
handoff-1600`` (``build/handoff_1600``): release 1.5's set with the ECO top,
and the ECO's layer comparison, used spares, change list, route checks, the
paths through the patch and the status word's crossing under
``reports/eco3``.

Release 1.7: register files
---------------------------

Release 1.7 carries release 1.6's function (ID 0x46455103) with every one
of the 40 macros the kit's two-port 128x64 register file
(``fakeregfile_128x64``, 8.36 um by 33.6 um) in place of the single-port
SRAM. Ports, registers, clocks, port budgets and cycle counts are release
1.6's; the outline, pins, grid, tree and layout are its own (``make rf``,
levels ``feq_part_rf`` and ``feq_top_rf``). The macro is 344.358 um by
183.6 um (63,224.1 um2 against release 1.5's 65,702.7 um2), each partition
144.342 um by 82.08 um, in release 1.5's arrangement with a column of
55.674 um. The hand-off is ``make handoff-1700`` (``build/handoff_1700``),
with the views, constraints, timing reports and IR maps of the release and
the register files' own reports under ``reports/register_files``, and these
pin positions:

======== ====================================== ======= =====================
edge     ports                                  layer   position (um)
======== ====================================== ======= =====================
west     ``clk``                                M4      y = 3.23
west     ``in_valid``, ``in_sym``,              M4, M6  y = 89.1 to 98.8
         ``in_train``, ``in_data``
east     ``out_valid``, ``out_sym``,            M4, M6  y = 89.1 to 98.8
         ``out_train``, ``out_data``
south    ``rst_n``, ``apb_clk``, ``apb_rst_n``  M5      x = 145.1 to 180.8
         and the APB ports
south    ``scan_en``, ``scan_in``,              M5      x = 181.3 to 199.3
         ``scan_out``
======== ====================================== ======= =====================

The west and east ports keep release 1.5's heights; the south ports move
4.8 um west with the narrower column. The bumps stay on the 50 um
checkerboard centred on the die: 7 columns and 4 rows, the first centred
at (22.179, 16.8) um, 14 of each net. The register files stand as follows
(lower left corner, um):

======================================== ======= =================================
macros                                   stands  places
======================================== ======= =================================
partition, column X and Y                MY      x 0, y 6.48 and 41.04
partition, coefficient banks, 1st bank   MY      x 70.416, y 0 and 34.56
partition, coefficient banks, 2nd bank   R0      x 96.768, y 0 and 34.56
partition, delay line                    MY      x 107.136, y 12.96 and 47.52
top, reorder bank 0, west and east       MY, R0  x 159.408 and 176.408, y 17.28
                                                 and 51.84
top, reorder bank 1, west and east       MY, R0  x 159.408 and 176.408, y 101.52
                                                 and 136.08
======================================== ======= =================================

A read on the edge after a write to the same address rests on the macro's
simulation model, since the kit's timing views have no arc from the write
clock to the read clock. The partition's hand-off constraints, timing
reports and views come from its constraints without the layout's own line,
which gives the register files' write clocks 5 ps of hold uncertainty for
the repairs (``constraints/feq_part_rf_layout.sdc``), so they carry the full
10 ps as sign-off does. A second timer (OpenROAD's ``sta``) reads the hand-off constraints
as well (``make handoff-sta-1700``): it times an output budget given against
a reference pin with that pin's late arrival and no reconvergence credit,
so it read every timed output of release 1.6's hand-off 7 to 33 ps easier
than sign-off does (run record "Hand-off read back in a second timer").

Known limits
------------

* DRC runs on sampled windows: each draw checks 36 of the partition's 162
  windows and 156 of the top's 779. Three draws at each level were clean
  (run record "DRC beyond the default draw"); the rest of the die was not
  checked.
* The SRAM views are typical only, and every SRAM timing figure at SS and FF
  and every power and IR figure is an estimate.
* Activity for power comes from a simulation without cell delays, so glitch
  power is left out.
* The views of releases 1.0 to 1.3 carry no arc on ``scan_en``, and the
  view check cannot see an arc that both sides lack (see Views). Release
  1.4's shift views carry them, and its view check requires them (see
  Switching between shift and capture).

Measured figures
----------------

The first table holds release 1.1, at 1.125 GHz, and the second release 1.2,
at 1.2 GHz. The release 1.1 figures come from the layouts built from
commit 293607f in
a clean checkout, its ``make signoff`` and release runs (run record
"Release 1.1"), and ``make handoff-eco1`` on the same layouts, with the ECO
top. A row marked 1.0 comes from release 1.0's hand-off and was not read
again; the ECO moved no cell on those paths.

========================================== ========================== =====================================
figure                                     value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +32.9 ps                   release 1.1, check-flat-timing
hold slack, flat over both levels, FF      +6.7 ps                    release 1.1, check-flat-timing
setup / hold slack, top, sign-off          +80.9 / +6.3 ps            release 1.1
setup / hold slack, partition, sign-off    +38.3 / +11.2 ps           release 1.1
clock latency range, SS                    340.6 to 365.9 ps          release 1.1, check-clock
clock latency range, TT                    266.5 to 277.6 ps          release 1.1, check-clock
clock latency range, FF                    220.7 to 235.0 ps          release 1.1, check-clock
late insertion delay, SS (limit 600 ps)    391.3 ps                   release 1.1, check-clock
skew, SS / TT / FF (limit 100 ps)          25.4 / 11.0 / 14.2 ps      release 1.1, check-clock
view clock tree latency at 20 ps slew, SS  329 to 367 ps (rise)       1.0, ``make handoff`` (``feq_top_ss.lib``)
``in_*`` setup / hold at the clk pin, SS   at most -25.3 / +199.3 ps  ``make handoff-eco1`` (view check)
``in_*`` setup / hold at the clk pin, FF   at most -75.1 / +162.5 ps  ``make handoff-eco1`` (view check)
``out_*`` clock to output, SS              428.1 to 533.5 ps          ``make handoff-eco1`` (view check)
``out_*`` clock to output, FF              267.2 to 321.5 ps          ``make handoff-eco1`` (view check)
views against routed timing, worst         0.86 ps (limit 2 ps)       ``make handoff-eco1`` (view check)
shift views against routed timing, worst   0.86 ps (limit 2 ps)       ``make handoff-eco1`` (view check)
hand-off constraints, slack against flow   0.000 ps at every port     ``make handoff-eco1`` (``reports/sdc``)
power in the peak window, die (estimate)   172.7 mW                   release 1.1
power in the peak window, one partition    35.2 mW                    release 1.1
peak window of the workload                5,370 to 7,357 ns          release 1.1
supply current at peak, 0.70 V (estimate)  247 mA, 15.4 mA a bump     from the power above
supply current at 1.25 x peak (estimate)   308 mA, 19.3 mA a bump     from the power above
static IR, both levels, 1.25 x peak        1.27% VDD, 1.34% VSS       release 1.1, check-ir
static IR, both levels, peak               1.02% VDD, 1.07% VSS       release 1.1, check-ir
========================================== ========================== =====================================

The release 1.2 figures come from the layouts built from commit 3b70ca7 in
a clean checkout, its ``make signoff`` and release runs (run record
"Release 1.2") and ``make handoff-1200`` on the same layouts.

========================================== ========================== =====================================
figure, release 1.2                        value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +30.9 ps                   check-flat-timing-1200
hold slack, flat over both levels, FF      +11.0 ps                   check-flat-timing-1200
setup / hold slack, top, sign-off          +72.9 / +13.6 ps           release run of ``feq_top_1200``
setup / hold slack, partition, sign-off    +37.6 / +10.1 ps           release run of ``feq_part_1200``
clock latency range, SS                    337.5 to 357.8 ps          check-clock-1200
clock latency range, TT                    263.0 to 275.0 ps          check-clock-1200
clock latency range, FF                    217.2 to 233.5 ps          check-clock-1200
late insertion delay, SS (limit 600 ps)    383.8 ps                   check-clock-1200
skew, SS / TT / FF (limit 100 ps)          20.3 / 12.0 / 16.3 ps      check-clock-1200
``in_*`` setup / hold at the clk pin, SS   at most -53.2 / +198.1 ps  ``make handoff-1200`` (view check)
``in_*`` setup / hold at the clk pin, FF   at most -86.5 / +160.9 ps  ``make handoff-1200`` (view check)
``out_*`` clock to output, SS              421.9 to 528.6 ps          ``make handoff-1200`` (view check)
``out_*`` clock to output, FF              264.7 to 320.1 ps          ``make handoff-1200`` (view check)
views against routed timing, worst         0.79 ps (limit 2 ps)       ``make handoff-1200`` (view check)
hand-off constraints, slack against flow   within 0.1 ps at every     ``make handoff-1200`` (``reports/sdc``)
                                           port
power in the peak window, die (estimate)   184.6 mW                   release run of ``feq_top_1200``
power in the peak window, one partition    37.5 mW                    release run of ``feq_part_1200``
peak window of the workload                5,039 to 6,902 ns          the grade's bench at 833.3 ps
static IR, both levels, 1.25 x peak        1.54% VDD, 1.39% VSS       check-ir-1200
static IR, both levels, peak               1.23% VDD, 1.11% VSS       check-ir-1200
========================================== ========================== =====================================

The release 1.3 figures come from the layouts built from commit 75eed35 in
a clean checkout, its ``make signoff`` and release runs (run record
"Release 1.3") and ``make handoff-1300`` on the same layouts, with the
spares partition and the ECO 2 top.

========================================== ========================== =====================================
figure, release 1.3                        value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +30.0 ps                   check-flat-timing of the ECO top
hold slack, flat over both levels, FF      +12.3 ps                   check-flat-timing of the ECO top
setup / hold slack, top, sign-off          +77.4 / +13.2 ps           ``feq_top_eco2``
setup / hold slack, partition, sign-off    +36.5 / +11.2 ps           ``feq_part_spares``
clock latency range, SS                    341.6 to 374.4 ps          check-clock of the ECO top
late insertion delay, SS (limit 600 ps)    400.1 ps                   check-clock of the ECO top
skew, SS / TT / FF (limit 100 ps)          32.8 / 16.6 / 16.3 ps      check-clock of the ECO top
``in_*`` setup at the clk pin, SS / TT     -48.9 / -74.7 ps at        ``make handoff-1300`` (view check)
                                           ``in_valid``
views against routed timing, worst         1.22 ps (limit 2 ps)       ``make handoff-1300`` (view check)
hand-off constraints, slack against flow   within 0.1 ps at every     ``make handoff-1300`` (``reports/sdc``)
                                           port
power in the peak window, die (estimate)   185.8 mW                   ``feq_top_eco2``
power in the peak window, one partition    37.8 mW                    ``feq_part_spares``
static IR, both levels, 1.25 x peak        1.43% VDD, 1.43% VSS       check-ir of the ECO top
static IR, both levels, peak               1.14% VDD, 1.14% VSS       check-ir of the ECO top
spare cells used and free, top             66 used, 558 free          spare inventory of the ECO top
spare cells free, partition                585 of 585                 spare inventory
========================================== ========================== =====================================

The port figures are the views' own, timed with an ideal input slew and a
5 fF load, derated 5%, without uncertainty. A setup figure is how long
before the ``clk`` edge at the pin the input must be stable (negative: after
it), a hold figure how long after the edge it must stay.

Release 1.4 figures come from ``make signoff`` in a clean checkout of 09bc240
(run record "Release 1.4", the top's sign-off from its run again at
f9da68f) and ``make handoff-1400`` on the same layouts, with both power
levels.

========================================== ========================== =====================================
figure, release 1.4                        value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +14.5 ps                   check-flat-timing-lp
hold slack, flat over both levels, FF      +10.2 ps                   check-flat-timing-lp
``scan_en`` hold in shift, FF              +190.8 ps into the         check-flat-timing-lp
                                           partitions, +29.8 ps into
                                           the top
setup / hold slack, top, sign-off          +28.7 / +10.4 ps           ``feq_top_lp``
setup / hold slack, partition, sign-off    +25.0 / +11.3 ps           ``feq_part_lp``
late insertion delay, SS (limit 600 ps)    441.5 ps                   check-clock-lp
skew, SS / TT / FF (limit 100 ps)          34.4 / 23.2 / 21.7 ps      check-clock-lp
clock pins held by a constant gate enable  80 (edge banks of          check-clock-lp
                                           partitions 0 and 3)
views against routed timing, worst         1.39 ps (limit 2 ps),      ``make handoff-1400`` (view check)
                                           ``scan_en`` arcs included
hand-off constraints, slack against flow   within 0.1 ps at every     ``make handoff-1400`` (``reports/sdc``)
                                           port
power in the peak window, die (estimate)   147.8 mW                   ``feq_top_lp``
power in the peak window, one partition    28.3 mW                    ``feq_part_lp``
power in the training window, die          159.7 mW                   ``make power-train-lp``
static IR, both levels, 1.25 x peak        1.45% VDD, 1.49% VSS       check-ir-lp
static IR, 1.25 x the training window      1.47% VDD, 1.51% VSS       check-ir-train-lp
========================================== ========================== =====================================

Release 1.5 figures come from ``make signoff`` in a clean checkout of
c7681ea (run record "Release 1.5", the top's sign-off from its whole run
again at 4d3c05f) and ``make handoff-1500`` on the same layouts, with both
compact levels.

========================================== ========================== =====================================
figure, release 1.5                        value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +30.1 ps                   check-flat-timing-compact
hold slack, flat over both levels, FF      +13.2 ps                   check-flat-timing-compact
``scan_en`` hold in shift, FF              +231.7 ps into the         check-flat-timing-compact
                                           partitions, +64.0 ps into
                                           the top
setup / hold slack, top, sign-off          +73.0 / +13.2 ps           ``feq_top_compact``
setup / hold slack, partition, sign-off    +35.1 / +11.9 ps           ``feq_part_compact``
late insertion delay, SS (limit 600 ps)    414.7 ps                   check-clock-compact
skew, SS / TT / FF (limit 100 ps)          53.2 / 46.6 / 43.2 ps      check-clock-compact
views against routed timing, worst         1.40 ps (limit 2 ps),      ``make handoff-1500`` (view check)
                                           ``scan_en`` arcs included
hand-off constraints, slack against flow   within 0.1 ps at every     ``make handoff-1500`` (``reports/sdc``)
                                           port
power in the peak window, die (estimate)   147.0 mW                   ``feq_top_compact``
power in the peak window, one partition    28.1 mW                    ``feq_part_compact``
power in the training window, die          158.6 mW                   ``make power-train-compact``
static IR, both levels, 1.25 x peak        1.33% VDD, 1.31% VSS       check-ir-compact
static IR, 1.25 x the training window      1.39% VDD, 1.38% VSS       check-ir-train-compact
========================================== ========================== =====================================

Release 1.6 figures come from the same clean checkout at 4434ab0 (run
record "Release 1.6") and ``make handoff-1600`` on the same layouts, with
the ECO 3 top and release 1.5's partition.

========================================== ========================== =====================================
figure, release 1.6                        value                      run
========================================== ========================== =====================================
setup slack, flat over both levels, SS     +30.1 ps                   check-flat-timing-eco3
hold slack, flat over both levels, FF      +13.2 ps                   check-flat-timing-eco3
setup / hold slack, top, sign-off          +73.0 / +13.2 ps           ``feq_top_eco3``
late insertion delay, SS (limit 600 ps)    414.7 ps                   check-clock-eco3
skew, SS / TT / FF (limit 100 ps)          53.2 / 46.6 / 43.2 ps      check-clock-eco3
views against routed timing                60 of 60 within 2 ps,      ``make handoff-1600`` (view check)
                                           ``scan_en`` arcs included
hand-off constraints, slack against flow   20 of 20 checks            ``make handoff-1600`` (``reports/sdc``)
power in the peak window, die (estimate)   147.0 mW                   ``feq_top_eco3``
power in the training window, die          158.65 mW                  ``make power-train-eco3``
static IR, both levels, 1.25 x peak        1.33% VDD, 1.31% VSS       check-ir-eco3
static IR, 1.25 x the training window      1.39% VDD, 1.38% VSS       check-ir-train-eco3
status word, 21 bits                       each from its own hold     check-status-word-eco3
                                           register
========================================== ========================== =====================================
