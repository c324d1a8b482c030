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
       3.0 mW, and 48 ungated pins would draw 145 mW, twice the first
       estimate.
     - serious
     - Keep the kit's view and gate every SRAM clock pin with its access
       enable in the wrappers. Peak SRAM power is then about 76 mW.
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
       35 cycles later. A training pair that starts earlier would be averaged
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
