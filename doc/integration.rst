Integration notes
=================

Westbury-FEQ is one sub-band's equalizer. The DSP carries eight of them, one
per optical sub-band, each fed by its own FFT and feeding its own demapper.
These notes are for the chip integrator. The behaviour is in the
Westbury-FEQ specification and the ports and registers in the Westbury-FEQ
interface.

Placement and pins
------------------

* The block is a hard macro of 405.49 um by 183.6 um. Its outline, pins and
  blockages are in its LEF (``make handoff``).
* ``clk`` enters at the southwest corner, where the receiver's clock spine
  ends beside the FFT. Place the block with that corner toward the spine.
* ``in_*`` pins sit on the west edge at the mouth of the west channel, facing
  the FFT. ``out_*`` pins sit on the east edge at the mouth of the east
  channel, facing the demapper.
* ``apb_*`` and ``scan_*`` pins are on the south edge.
* Signals inside the block use M1 to M7. M8 and M9 over the block are the
  block's own power mesh and must not be crossed by chip signals.

Power
-----

* VDD and VSS enter only through bumps on a 50 um checkerboard centred on the
  block, each landing on a 16 um square of M9. The chip's bump map must keep
  that pattern over the block.
* The block's static IR budget is 3% of the supply at 1.25 times its peak
  power. The drop from the bumps into the chip's package and board is not
  part of it.

Clocks and resets
-----------------

* ``clk`` is 1.125 GHz. The block's insertion delay from the corner pin is at
  most 600 ps and its skew at most 100 ps, so that the FFT's launch and the
  demapper's capture see the block's port registers near the pin's clock.
  The Liberty view states the insertion delay.
* ``apb_clk`` is 100 MHz from chip management and is asynchronous to
  ``clk``.
* ``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and may be
  asserted in any order. Each must be held low for at least four ``apb_clk``
  cycles. Software must not expect ``clk``-side status until the first status
  transfer after ``rst_n`` has completed (STATUS reads answer PSLVERR until
  then).

Port timing
-----------

======================== ======================= =================================
interface                budget                  note
======================== ======================= =================================
``in_*`` from the FFT    400 ps input delay      against the mean clock arrival
``out_*`` to demapper    355 ps output delay     against the mean clock arrival
``apb_*``                5 ns each way           on ``apb_clk``
======================== ======================= =================================

Test
----

* Modes are functional (``scan_en`` low) and scan shift (``scan_en`` high,
  10 ns on both clocks). Every flip-flop is a scan flip-flop.
* The chains are listed in ``scan_in`` and ``scan_out`` order in the interface
  specification. Each chain holds one clock domain.
