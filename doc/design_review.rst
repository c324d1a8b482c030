Design review
=============

The architecture was checked against the requirements before any design
work, from those two texts alone, by working concrete cases through them. A
second reading of the architecture added the last two rows. Each row gives
the failing case, its severity, the fix that the specification now carries,
and the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM Liberty charges 1.345 pJ on both clock edges with no
       condition on access, so each clock pin toggling every cycle costs
       3.0 mW at 1.125 GHz, and 48 ungated pins would draw 145 mW, twice the
       first estimate. At 1.2 GHz these are 3.2 mW and 155 mW.
     - serious
     - Keep the kit's view and gate every SRAM clock pin with its access
       enable in the wrappers. Peak SRAM power is then about 76 mW, and
       81 mW at 1.2 GHz.
     - Sign-off power on the workload's peak window, with the per-instance
       table of every SRAM (the partition's in the run record of its first
       sign-off: 17.2 mW for its eight macros).
   * - R2
     - 220 to 370 mW on 0.063 mm2 is 3.5 to 6 W/mm2. Scaled from a sparse
       mesh the drop from the bumps would be 2 to 4%, against the top's
       1.8% share.
     - serious
     - Dense M8 and M9 mesh (at least 60% of each layer), wide and close M7
       straps over the partitions, feed points on every strap crossing under
       each 16 um pad. The split stays 0.6% and 1.8% at peak.
     - Grid-only IR analysis of both levels on the first floorplan with the
       estimated power spread by area, then sign-off IR and the 1.25 times
       peak maps.
   * - R3
     - Quarter 0 has no lower neighbour, so writing its bins 0 to 3 on the
       neighbour's data would finish early and swap banks one symbol before
       the others.
     - serious
     - The inversion starts a fixed number of cycles after the Y symbol's
       last beat for every ``part_id``, and the top delivers each beat to the
       four partitions in the same cycle.
     - ``gaps``: the next symbol after a pair starts at each cycle offset
       across the swap, every output beat checked against the model.
   * - R4
     - A clipped training bin ``-128 - 128j`` against ``s = -1 - j`` gives
       +256, which wraps in 9 bits. The pilot correlator has the same case.
     - serious
     - 10-bit LS estimates and an 18-bit pilot term.
     - ``clip``: full-scale training bins at all four QPSK values and
       clipped pilots.
   * - R5
     - With the registers on the ``clk`` side an APB write during ``rst_n``
       stalls or is lost; a toggle handshake misreads ``apb_rst_n`` alone; the
       partitions left reset a cycle after the top.
     - serious
     - Registers in ``apb_clk``, held values with a request and acknowledge
       handshake, resent after either reset; both bridge halves reset by
       either reset; PSLVERR for status during ``clk`` reset; equal reset
       depth for the top's and the partitions' ``clk`` registers.
     - ``reset``, ``transfer`` and ``apb``: each reset alone and both
       together in mid-traffic, at
       the minimum length, swept over a transfer, from a random start, with
       an access in the first cycle after each reset.
   * - R6
     - A gated register whose gate enable is itself reset stays unreset, so
       control state can leave reset unknown.
     - minor
     - Every clock gate whose registers have a reset is open during reset.
     - Four-state simulation in which no control output is unknown after
       reset, and gate-level runs from random starts.
   * - R7
     - At W = 9 the last bins finish after the symbol and a single first-bins
       buffer is overwritten by the Y symbol's own first bins.
     - minor
     - Tail and head bins are written after the symbol at fixed cycles, with
       a first-bins buffer per column.
     - ``window``: back-to-back training pairs at W = 9 and W = 8.
   * - R8
     - Pairs at symbols 0 and 40 allow a swap 4,865 cycles after the Y
       symbol's last beat, one over the goal of 4,864.
     - minor
     - Goal ``bench_update_cycles`` at most 4,865, measured from the Y
       symbol's last beat at ``in_`` to the first beat equalized with the new
       bank.
     - ``workload``, which prints ``FIGURE update_cycles``.
   * - R9
     - A 175 um die leaves 5 um for the west and east channels, too few
       tracks for 131 input signals.
     - minor
     - Die height from its parts, 184 um, with 12 um channels.
     - Floorplan check in CI (channel widths, pin sides, macro orientation).
   * - S1
     - After ``rst_n`` alone the window returns from the APB side some 25 to
       35 cycles later at 888.9 ps (22 to 31 ns, which is 27 to 37 cycles at
       833.3 ps). A training pair that starts earlier would be averaged
       with the reset value and the result would depend on the clocks' phase.
     - serious
     - After ``rst_n`` the top ignores the input until the ``clk`` side has
       received the window, and then starts at the next ``in_sym``. The
       interface specification gives the longest interval.
     - ``reset``: a pair sent as early as the interface allows after
       ``rst_n`` with W = 9 programmed is averaged with W = 9.
   * - S2
     - Activity averaged over the whole sustained run counts the inversion at
       40% or less of its time, so the IR limits could pass on the average
       while the drop during an update exceeds them.
     - serious
     - The workload prints the bounds of a window in which data flows at line
       rate and every inversion unit runs, and sign-off power and IR use only
       that window.
     - ``workload`` (``FIGURE peak_start_ns`` and ``peak_end_ns``) with the
       power window set in both sign-off configurations.

ECO 1: common-phase control
---------------------------

The change after release 1.0 (CONTROL at 0x00C, the stage 21 load rule and
the layout of the change as a functional ECO) was checked in the same way
before its patch was written. E1 to E5 come from the first reading of the
change, E6 to E12 from a second one that had the requirements, the
specification with CONTROL and the change, and worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The stage 21 register sits behind the data clock gate, open from
       stage 8 to stage 20, so it reloads at every edge of that window and
       holds the previous symbol's phasor until stage 19. A select at stage
       20 alone makes HOLD keep P(N-1), so symbol N+1 gets P(N) and HOLD only
       delays the correction by a symbol. After ``rst_n`` the early loads
       also replace (16384, 0), and clearing BYPASS under HOLD sends P(N).
     - serious
     - The register loads only in the cycle of a symbol's valid phasor at
       stage 20, with the select in front.
     - ``control``: HOLD over symbols of distinct phase and BYPASS cleared
       under HOLD. ``control_reset``: HOLD from ``rst_n``.
   * - E2
     - ``apb_prdata`` is a combinational OR of read terms with no register
       before the port. Patching only the fan-in cones of changed registers
       leaves the released read gates, so a read of CONTROL = 0x2 returns 0
       with OKAY.
     - serious
     - Replace every compare point whose function changes, output ports
       included, as listed by an equivalence run of the released netlist
       against the new synthesis.
     - Sign-off ``equiv`` and ``rtl`` of ``feq_top_eco1``, and the CONTROL
       reads of ``apb`` and ``control_reset``, which sign-off's gate
       simulation also runs on the ECO netlist.
   * - E3
     - The top bench's APB run and the APB unit bench write 0x3 to 0x00C and
       expect PSLVERR. On the patched RTL the write sets BYPASS and HOLD, so
       the check fails and later symbols stop matching the model. A
       configuration that reused the released design file would compare the
       ECO netlist with the released RTL.
     - serious
     - The patches change the RTL, the reference model and both benches, and
       ``feq_top_eco1`` has a design file that names the patched copy.
     - The whole bench on the patched copy under ``feq_top_eco1`` (the
       released runs unchanged apart from 0x00C), and the APB unit bench.
   * - E4
     - An ECO that only places and routes the new cones adds seven plain
       flops (CONTROL, its read term, the settings word's two new bits and
       the ``clk`` side copy). The chain tracer fails on them and the tester
       cannot set the phasor select.
     - serious
     - The ECO script swaps the new flops to scan flops and stitches them
       into a chain of their own clock domain.
     - Scan shift simulation and chain trace on the ECO netlist.
   * - E5
     - ``placement`` of the frozen check fails on each removed cell and
       ``clock_tree`` on each added flop; ``netlist``, ``logic`` and
       ``base_layers`` cannot pass for a functional change. The released
       crossing names only the window as the settings word's destination, so
       the new ``clk`` side copy is an unlisted crossing.
     - minor
     - Keep ports, pins, pin order, outline, placement and clock tree, with
       an except entry for each removed cell and added flop, and add the
       CONTROL copy to the crossing's destinations.
     - ``frozen`` and ``crossings`` of ``feq_top_eco1``; ``make
       eco1-frozen-list`` holds the except list to the ECO's change reports.
   * - E6
     - Synthesis names a flop after its register and its kind, and adding an
       enable and a reset to stage 21 changes the kind. Matched by instance
       name, the 64 stage 21 flops would be removed and added again, which
       breaks the chains 16 to 19 and changes 64 sinks of the data clock.
     - serious
     - Registers are matched by their own name. The released flops stay in
       place and only their D pins move to the new logic.
     - The equivalence run lists 68 differing points and 7 new registers and
       no released register without a partner; ``frozen`` lists only the 7
       new flops as clock tree changes.
   * - E7
     - A training symbol carries pilots on one polarization only, so its
       phasor for the other one has no meaning. HOLD that takes effect after
       a training symbol's load and before the next data symbol's freezes
       that phasor until it is cleared.
     - serious
     - The interface specification states the hazard and that software sets
       HOLD while data symbols flow.
     - ``control``: HOLD landing after the load of a training symbol that
       the update drops holds that symbol's phasor for the data after it.
   * - E8
     - The model and the benches as planned test only the released runs with
       0x00C mapped, so nothing shows BYPASS, HOLD or either reset in
       mid-traffic under HOLD.
     - serious
     - The model keeps the ``clk`` side CONTROL and the phasor last sent, and
       the bench gains runs for each case.
     - The new runs of the top bench, with mutants and coverage of the
       patched copy under ``feq_top_eco1``.
   * - E9
     - "An address other than 0x000 to 0x00C" takes in the unaligned
       addresses 0x001 to 0x00B, which stay unmapped.
     - minor
     - The responses list the four addresses.
     - The unaligned-address checks of the APB run and the APB unit bench.
   * - E10
     - When a write applies was given only by when its word arrives, which
       the ports do not show.
     - minor
     - Both bounds of the word's arrival are stated at the ports, and a write
       between them applies whole to one of the two symbols.
     - ``control_sweep``: a CONTROL write swept across one symbol's load, the
       bench accepting either symbol only between the two bounds.
   * - E11
     - Writes of 3 and then 2 between two loads leave the previous phasor
       held, not (16384, 0).
     - minor
     - The rule is stated per load: HOLD keeps the last phasor sent.
     - ``control``: BYPASS set and cleared under HOLD between two loads keeps
       the phasor held before.
   * - E12
     - The new crossing destination and the write-data reason belong to the
       ECO's configuration, since the released one must stay as it is.
     - minor
     - Only ``feq_top_eco1`` names ``u_apb.cfg_control`` and CONTROL's
       writable bits.
     - Sign-off of ``feq_top`` and ``feq_top_eco1``.

Speed grade 1,200 MHz
---------------------

The second speed grade (``clk`` at 833.3 ps, release 1.2) was checked in the
same way before its constraints and patches were written. The reading had
the requirements, the architecture with the grade, the grade's limits beside
the release's, and the released project with its run records, benches and
make rules, and it worked the budgets through at 833.3 ps. The plan's own
figures held: on the release 1.1 layouts at 833.3 ps the partition reads
-22.7 ps, the top +18.4 ps and flat timing -22.7 ps, the stream ports keep
about +80 ps (``in_``) and +273 ps (``out_``), the SRAM access fits in the
cycle, and IR at 1.25 times a peak of about 184 mW comes to about 1.43%
(VSS).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The flat timing session reads the top's functional constraints by file
       name, the hand-off picks each level's constraints by module name,
       which the grade keeps, and the IR check at 1.25 times peak reads the
       release's power tables unless told otherwise. On the release 1.1
       layouts, which miss setup by 22.7 ps at 833.3 ps, the flat check would
       pass with +32.9 ps, and the IR check would scale 172.7 mW instead of
       about 184 mW.
     - serious
     - Every own check and hand-off step takes its constraints and power
       tables from variables whose defaults are the release's, and the
       grade's targets set them. The configuration of ``feq_top_1200`` has a
       fault that runs the grade's flat check on the release 1.1 layouts,
       which must report a setup failure.
     - That fault, in every whole run of ``feq_top_1200``, and ``make
       handoff-1200``, which compares the slack that the grade's hand-off
       constraints give with the slack of the grade's flow.
   * - G2
     - The top bench judges a STATUS read once 125 ``clk`` cycles have passed
       since a change, which is 10 ``apb_clk`` plus 12 ``clk`` cycles at
       888.9 ps. At 833.3 ps the same bound is 132 cycles, so a read between
       the two may legally return the old value, and the run fails depending
       on the seed and the clocks' phase. The ECO 1 bench sweeps a CONTROL
       write up to 102 cycles before the stage 20 load, which at 833.3 ps
       lies inside the window in which either symbol may take the write (up
       to 104 cycles), so the grade would never check which symbol a write
       applies to.
     - serious
     - A bench patch applied after ECO 1's (``grade/g1200_1_bench.patch``)
       derives the STATUS lag and the end of the sweep from the bench's
       ``clk`` period. At 888.9 ps it gives the release's values, and it
       changes nothing else.
     - The release's runs with the patch applied, which must pass unchanged,
       and the bench of ``feq_top_1200``, which runs every run at
       ``+period_ns=0.8333``, its STATUS checks and ``control_sweep``
       included.
   * - G3
     - The only stage that fails at 833.3 ps is in the partition, which is
       built from the released RTL, while the fallback for a stage that no
       layout closes is a patch to a copy. A retimed partition would then be
       compared with unretimed RTL.
     - minor
     - If the fallback is used, the grade's partition is built from the
       patched copy with a design file of its own, and the port cycles that
       the partition bench checks are held.
     - The equivalence and ``rtl`` checks of ``feq_part_1200`` against its
       own design file, and the partition bench. The fallback is not used:
       no grade patch touches the partition, so its design file names the
       released RTL and its equivalence check runs against that unchanged
       RTL.
   * - G4
     - The documents give the reset minimum as four ``apb_clk`` cycles,
       40 ns or 45 ``clk`` cycles. At 833.3 ps, 45 ``clk`` cycles last
       37.5 ns, less than the 40 ns that the bench tests. The acceptance of
       input after ``rst_n``, the scan port budget (88.9 ps), the reset wire
       bound and the arrival bounds of a CONTROL write in ``clk`` cycles are
       given at 888.9 ps only.
     - minor
     - Every document gives each such figure for both grades, converted at
       the period of the constraints and rounded up. The reset minimum is
       45 ``clk`` cycles at 888.9 ps and 48 at 833.3 ps, where 40 ns is
       48.002 cycles and the excess from giving the period to 0.1 ps is
       dropped. The specification's
       section on the grade tables them with their arithmetic.
     - The runs ``reset``, ``transfer``, ``apb`` and ``control_reset`` of the
       grade's bench, which hold each reset for the 40 ns minimum, alone
       and together and in each cycle of a transfer.

Spare cells and ECO 2
---------------------

Release 1.3 (spare cells in the 1,200 MHz grade, and ECO 2 as a metal-only
change of the top) was checked the same way before any script was written.
The reading had the requirements, the architecture with its release 1.3
plan, the released specification, interface and integration notes, and the
layout tool's notes on ECOs, scan and frozen checks. It worked the fix, the
spare grid and the frozen check through, and found nothing to show in IR,
timing at 833.3 ps, the layer restrictions, the spares' scan role or the
frozen table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The meaning logic changes the next state of all 64 phasor flops, so an
       equivalence run names all 64, and gate names differ between the
       netlists, so rebuilding each changed cone rebuilds every per-bit
       select. ECO 1 did that on the same flops (250 cells added, 832 nets
       rerouted). A spare group holds 10 gates, the new netlist's cells
       (AO22, NAND3) have no spare twin, and each bit's D, input and Q nets
       change, at least 192 nets before the shared logic.
     - serious
     - The patch is designed by hand at the nets that the 64 bits share (the
       stage 21 hold and load term, the meaning logic, the two ID read
       terms), keeps every released per-bit cell, is written as a netlist of
       spare types, is placed on spares by a script, and is proved equal to
       the ECO 2 synthesis before routing.
     - That proof; the equivalence and frozen checks of ``feq_top_eco2``
       and its goals on nets rerouted (at most 200) and cells added,
       removed, moved and resized (none).
   * - S2
     - The top has rows along the 10.8 um middle channel (173 um from each
       mouth to the column) and the 6.5 um south channel. A site midway
       along the west channel is 70 to 95 um from any group at a mouth or in
       the column, so the distance rule fails as planned. Covering the
       channels takes about 24 more groups, 61 to 76 um2 with the column's,
       2.2% to 2.8% of the top's 2,748 um2 of cells, over a 2% cap.
     - serious
     - At the top the distance rule and the inventory cover the column and
       the register rows at the channel mouths only. The channels hold
       repeaters and clock buffers and get no groups. The area bound is
       0.5% to 3%, measured on the built layout.
     - The spare inventory of ``feq_top_spares`` and its fault (a base with
       one group removed).
   * - S3
     - At a symbol's load (about 150 cycles after its beat 0) the top holds
       no class for it. The correlation ports carry none, the next symbol can
       start 128 cycles after beat 0, and the reorder sees the flags some
       cycles after the load. Carrying the class to the load, with a beat
       count for malformed symbols, takes about 10 flops and 20 to 30 gates,
       a third of the column's spare flops at one flop a group.
     - minor
     - The ECO 2 RTL is written and synthesized before the spares base, its
       flops and gates are counted by type, and the groups within 30 um of
       the logic that it changes must hold twice that count, or the grid is
       made denser there. The RTL takes the cheaper of carrying the class to
       the load and marking the meaning when the reorder sees the class, and
       the specification states the cycle of the mark.
     - The count in the specification against the spare inventory of
       ``feq_top_spares``, and the HOLD sweeps of the ECO 2 benches around
       training, long and cut symbols' loads.

Power recovery
--------------

Release 1.4 (power recovery of the 1,200 MHz product with ECO 1 and ECO 2
in its RTL and spare cells at both levels) was read the same way before
any change. The reading had the requirements, the architecture with its
release 1.4 plan and the released RTL, constraints, configurations and run
records, and worked the gating, the column memories, the scan enable
constraints, the goals and the recovery margin through. It ran nothing, so
two points stayed open for the runs: whether scan_en hold closes at FF in
the partition's shift mode, and whether the training pair draws more than
the peak window once gating is in.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate on all of feq_avg keyed to the training flag closes while the
       edge bins 124 to 127 and 0 to 3 are still being written (about 18
       cycles after the last training beat, from the neighbours' words of
       edge steps 7 to 10), and while feq_inv reads the column memories
       through the update. Eight bins are left a quarter unwritten.
     - serious
     - No unit is gated whole on a symbol flag. Each register bank of eight
       flops or more gets a gate with its own load enable, and the SRAM
       wrappers keep their access gates.
     - The locked benches on the power copy (training, window and workload
       runs among them) and the equivalence proof of the power copy against
       release 1.3's (``make lp-proof``).
   * - P2
     - The top's flow and sign-off read only the partition's functional
       views, and both levels' shift constraints held scan_en at 1, so no
       run timed scan_en from the top's port into the partitions, and the
       top's own shift view had no arc on it. A clk input delay alone would
       also put its apb_clk loads (chain 20 and the apb_clk spare flops)
       under the clock crossing exceptions.
     - serious
     - Both levels time scan_en in shift, at the top with input delays on
       clk and apb_clk within the tester's 4 ns. Hold is repaired in shift
       too, and the flat check times the partitions' scan_en arcs at SS and
       FF.
     - Sign-off's timing and crossing checks of ``feq_top_lp`` in shift, the
       flat check's shift runs with the fault ``scan_en_held``, and the
       hand-off view check on the scan_en arcs with the fault
       ``view_scan_en_held``.
   * - P3
     - Release 1.3's top alone drew 185.78 - 4 x 37.79 = 34.64 mW. With the
       first goals (35.5 mW a partition, 176.5 mW the die), four partitions
       at their goal left the die at 176.64 mW.
     - minor
     - With the column read in, the goals are 34.5 mW a partition and
       172.5 mW the die, which leaves 34.5 mW for the top, 0.14 mW under
       release 1.3's.
     - The goals of ``feq_part_lp`` and ``feq_top_lp`` and the run record
       of the breakdown.
   * - P4
     - feq_inv reads the newest bin again in every issue cycle of the
       determinant and coefficient phases, so each column macro is clocked
       in about 61% of the peak window's cycles where an update needs each
       bin once a phase. Skipping the repeat saves about 3.2 mW a partition
       at 1.2 GHz, which the first goals left out.
     - minor
     - The column read skips a read of the address last read, any write to
       that memory since then forcing the read, and the goals include the
       saving. The words at feq_inv's operands are unchanged in every cycle.
     - The column read bench (``make unit-lp``: updates, a reset swept over
       an update, the earliest training pair) with the fault
       ``colread_ignores_writes``, and the power figures against the
       breakdown.
   * - P5
     - Sign-off reads higher than the flat check on the same layouts
       (partition +36.5 ps against flat +30.0 ps in release 1.3), so
       recovering the partition to +20 ps in sign-off would leave about
       +13.5 ps in the only figure that times both levels together.
     - minor
     - Recovery stops where the lowest of the sign-off, flow and flat setup
       figures at SS reaches 20 ps. The flow keeps 22 ps.
     - The setup goal of each level and the flat check's figure in the
       release record.
   * - P6
     - The benches compare ports only and sign-off's proofs compare the
       netlist with the new RTL, so a gate with a wrong enable on a
       register that is read passes as long as no run reaches the read.
     - minor
     - The equivalence tool proves the power copy against release 1.3's
       with each gate taken as its registers' load enable.
     - That proof (``make lp-proof``) with its fault, a gate closed in
       reset, and the locked benches on the power copy.

Compact outline
---------------

Release 1.5 (release 1.4 on a smaller outline at both levels) was read the
same way before any change. The reading had the requirements, the
architecture with its release 1.5 plan and the released floorplan, macro,
pin and grid scripts, configurations and run records, and worked the
outline, the free-row density, the grid snapping of the die, the margin and
the order of recovery through. It ran nothing, and left the bump count and
IR of the smaller die to the grid analysis on the first floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Release 1.4's 7,589 um2 of cells, taps and macros needs 14,319 um2 at
       the requirements' 53% and 12,240 um2 at 62%. Even with the hold
       buffers capped the saving is under 100 um2, so the outline cannot
       shrink at 53%.
     - serious
     - No change: the smaller outline is the derivative's defining change.
       Every earlier level keeps 53%; the compact levels report against
       62%, and the README names the difference.
     - The utilization check of every level (``check-layout``), with the
       compact levels' own target (``make check-layout-compact``).
   * - C2
     - The density figure left out the macros' halos, pin keep-outs and end
       cells (about 949 um2 that do not shrink). Over the free rows the
       cells and taps fill 46.2% in release 1.4 and 56.7% at 12,250 um2,
       against which the release's placement target of 0.60 was set at 47%.
     - minor
     - The compact partition's target is derived again from the free-row
       density: 0.70, the release's 13 points of headroom.
     - The floorplan record and the compact partition's congestion map at
       global route (``make compact-congestion``).
   * - C3
     - With 12,250 um2 partitions and the release's column, a height of
       82.08 um and 2,763 sites give a die of 65,703 um2, over a first goal
       of 65,700, and a height off the 2.16 um grid widens the channels.
     - minor
     - The partition's height is a multiple of 2.16 um and its width whole
       sites (82.08 x 149.202 um); the die goal is 65,750 um2.
     - The die_area_um2 goal of ``feq_top_compact`` and the channel check.
   * - C4
     - The top did not lose its margin to recovery: its figure comes from
       its repair at global route. A floor on the lowest of all figures
       would have stopped the partition's recovery before it began.
     - minor
     - Each level keeps 30 ps on its own flow and sign-off figures and on
       the flat paths that end in it. The top reaches it through a repair
       target of 40 ps at global route and runs no recovery.
     - The floor check of both levels (``make check-floor-compact``, with
       the fault ``floor_report_low``) and the flat check.
   * - C5
     - Recovery ran in the partition before any top gave its context, and
       the compact top has other pins, column and tree, so release 1.4's
       arrivals do not apply.
     - minor
     - A first compact top on the unrecovered partition gives the worst
       arrival and slew of each pin group over the four instances, which
       the partition's constraints take (``scripts/part_context.py``).
       Flat timing of a recovered probe under that top adds margins at the
       endpoints whose slack differs between the instances. Recovery,
       views and the final top follow.
     - The flat check on the final layouts against the 30 ps floor
       (``make check-floor-compact``).

Long symbols
------------

Release 1.6 (ECO 3 on the compact top) was read the same way before its RTL
was written. The reading had the requirements, the architecture with its
release 1.6 plan and the released specification and interface
specification, and worked long data and training symbols, their
neighbours, the resets, the start gate, the status crossing, the meaning
rule, the spare count and the column stage's timing through. It read no
RTL or scripts and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - An X symbol, a 300-beat Y symbol, then data symbols back to back at
       two multipliers. With the 172 extra beats deleted from the
       reference stream, every later symbol starts 172 cycles sooner, the
       bank swap lands on symbol 20 instead of 19, and a reset or APB write
       in those beats falls in another symbol.
     - serious
     - The reference is the same stream with ``in_valid`` low in each
       dropped beat's cycle and every other event in its own cycle; every
       count that starts at a symbol's last beat starts at its 128th
       accepted beat (interface specification, Long symbols).
     - The ECO 3 bench's long cases in the run ``hold`` (groups
       ``long_lengths``, ``long_training``, ``long_reset``), judged against
       the model at the output, in training decisions and bank swaps, and
       ``tb_top``'s check that no beat past the 128th reaches a partition.
   * - L2
     - A training pair leaves the mark clear, CPE_HOLD is set, and a
       129-beat data symbol follows whose extra beat repeats beat 60. With
       the class taken from beat 0, the register loads the meaningless
       phasor, sets the mark and holds it.
     - serious
     - The long class stays: a load is long when a beat of its symbol was
       dropped at ``in_`` no later than ``t + 20``. The drop, registered
       once, takes the place of ECO 2's 129th-beat term.
     - The group ``long_inserted`` and the meaning check of every load in
       ``hold``; ``tb_cpe``'s sweep, which a class that ignores dropped
       beats fails at 577 points.
   * - L3
     - ECO 2's long run drives a 300-beat symbol and checks two loads and
       their classes; under the drop there is one load.
     - minor
     - The ECO 3 bench patch rewrites that run to one load; ECO 2's bench
       stays as it is for ``feq_top_eco2``.
     - The rewritten long sweep of ``hold`` on ``feq_top_eco3``.
   * - L4
     - Every released reset case runs with LONG at 0, while the
       requirements ask for each reset alone and both together in each
       cycle of a transfer between clocks.
     - minor
     - ``rst_n`` and ``apb_rst_n`` together during a long symbol, and each
       reset in each cycle of a status transfer with LONG set; ``rst_n``
       clears LONG, ``apb_rst_n`` leaves it, and it is read with its word.
     - The groups ``long_reset`` and ``long_status`` (138 sweep points),
       ``tb_apb``'s reads held to the status history, and the status word
       check of the routed top (``make check-status-word-eco3``, with its
       fault ``status_bit_unheld``).

Register files
--------------

Release 1.7 (the kit's two-port register file in place of every single-port
SRAM at both levels) was read the same way before any change. The reading
had the requirements, the architecture with its release 1.7 plan and the
kit's abstracts and timing views of both macros, and worked the outline and
row arithmetic, the macro power under the grid's rule, the wrapper in every
mode and the constraints on the new macro through. It read no RTL or
scripts and ran nothing. F4 gathers the minor findings, one row each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - An outline of 11,470 um2 taken from release 1.5's utilization
       removes 788 um2 while the macros free 481.5 um2, so release 1.5's
       cells would fill at least 57.5% of the free rows against its 55.5%.
     - serious
     - The outline keeps release 1.5's free-row density, with the
       register files' keep-outs measured on the first floorplan. The goals
       are 11,850 um2 a partition and 63,300 um2 for the die, and
       utilization (about 59%) is reported.
     - The free-row check (``make check-free-rows``, with the faults
       ``free_rows_limit`` and ``free_rows_before_taps`` of
       ``make rf-checks-faults``), the locked die_area_um2 goals of
       ``feq_part_rf`` and ``feq_top_rf``, and the partition's congestion
       map at global route.
   * - F2
     - Counted at 1.5 mW a register file, the macros draw about 37 mW at
       peak, while the kit's view (1.345 pJ on each edge of a toggling
       clock pin) gives about 80 mW, so a grid at 1.8% would read about
       2.3% at sign-off.
     - serious
     - The grid stays held to the kit's view, with one clock pin of a
       register file toggling in an access cycle through the wrapper, as
       in release 1.6.
     - The IR checks at 1.25 times peak and training window
       (``make check-ir-rf``, ``make check-ir-train-rf``) and sign-off's
       power and IR. On the first floorplans, ``make rf-grid-ir`` with each
       reorder register file at 3.23 mW.
   * - F3
     - In scan shift ``scan_en`` opens both clock gates, and with port
       enables that follow the gates every edge writes and reads one
       address, so the model's read data is X when shift ends.
     - serious
     - The macro's port enables are ``ce & we`` and ``ce & ~we`` with no
       ``scan_en`` term, so at most one port acts on an edge in every mode.
     - The wrapper's unit bench with ``scan_en`` (``make unit-rf``), its
       fault ``make unit-rf-fault`` (port enables that follow ``scan_en``,
       first error in a scan write cycle), and the scan shift and
       four-state simulations of both levels (``make check-scan-rf``,
       ``make check-xprop-rf``).
   * - F4a
     - Release 1.5's column was given as both 59.2 um and 59.45 um.
     - minor
     - The plan uses 59.45 um between the partitions.
     - The top's outline, whose column of 55.674 um is compared with
       release 1.5's 59.454 um in the run record "Floorplan of the
       register-file derivative (release 1.7)".
   * - F4b
     - The plan left the smaller die's bump count open, and about 345 um by
       184 um still holds 7 by 4 on a centred 50 um grid.
     - minor
     - The count is reported.
     - The top's grid stage, which reports 28 bumps (14 of each net).
   * - F4c
     - The register file's M4 supply pins are 8.26 um long, half the
       SRAM's, so a strap pitch that suited the SRAM can miss one net.
     - minor
     - The M5 strap pitch and the macros' x positions put a VDD and a VSS
       strap over every register file.
     - ``make check-rf-floorplan`` (straps and V4 cuts of both nets over
       each macro), with its fault ``rf_strap_removed``.
   * - F4d
     - The 64 write-mask pins of each register file add 384 tie
       connections a partition and 512 at the top.
     - minor
     - Two tie cells a register file hold its mask pins, placed outside
       its halo and pin keep-out and kept from the repairs.
     - ``make check-rf-floorplan`` (shared ties outside the keep-outs),
       with its fault ``rf_mask_tie_shared``.
   * - F4e
     - 33.6 um is 124.4 rows of 0.27 um, so a stack's pitch cannot come
       from the macro's height alone.
     - minor
     - Stacking counts each register file as 125 rows, which puts the
       upper macro 34.56 um above the lower on the 2.16 um grid.
     - The macro placement of both levels (``flow/rf/part_macros.tcl``,
       ``flow/rf/top_macros.tcl``), which derives the pitch from the
       macro's size and stops on an overlap.
   * - F4f
     - Constraints that name the single-port SRAM's cell or pins would
       match nothing on the derivative, and its macros would lose their
       derate.
     - minor
     - Every such line is rewritten for the register file, and the derate
       names it alone.
     - ``make check-macro-derate`` (the derate on all 40 flat and on the 8
       of each level, in both modes), with the faults ``derate_compact``
       and ``rf_derate_dropped``.
   * - F4g
     - The kit's views have no arc from the write clock to the read clock,
       so no timing check covers a read on the edge after a write to the
       same address.
     - minor
     - The specification states that this case rests on the macro's
       simulation model.
     - The specification (Register files, Wrapper) and the unit bench's
       reads after a write of their address (``make unit-rf``).
