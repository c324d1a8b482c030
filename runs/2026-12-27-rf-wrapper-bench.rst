Register-file wrapper bench (release 1.7)
=========================================

Release 1.7 puts the kit's two-port 128x64 register file behind
``feq_sram_sp``, with a clock gate for each port and the macro's port
enables driven without a ``scan_en`` term. The wrapper must keep release
1.6's single-port behaviour in every mode (architecture, "Register files
(release 1.7)", Wrapper). We wrote a unit bench for it from that
description, without reference to the wrapper's code, and ran it on the
derivative's sources (``make rf-sources``, ``build/rf/src``) with the
register file's simulation model and the clock gate's cell model.

The bench
---------

``tests/unit/rf/tb_sram_sp.sv`` drives the wrapper's ports alone and keeps
a reference memory of its own. Inputs change 0.2 ns after a rising edge of
a 0.8333 ns clock, and ``rdata`` is checked at the same point after the
next edge:

* after a read cycle, ``rdata`` must equal the reference word of its
  address, compared in four states (``!==``), so an unknown bit fails;
* after a write or idle cycle, ``rdata`` must still hold the word of the
  last read, from the first read of the run on.

Read and idle cycles carry a random ``wdata``, and idle cycles a random
``we``, so that a stray write shows up at a later read of that address.
Every run ends with a read of all 128 words. The traffic comes from an
xorshift generator in the bench, so both simulators see the same cycles
at one seed.

=========== ======================================================================
test        content
=========== ======================================================================
directed    Back-to-back writes of every address, back-to-back reads of every
            address, idle runs, 32 writes each followed by a read of its
            address on the next edge, four writes in a row to one address, a
            read held across writes and idle cycles, alternating writes and
            reads, repeated reads of one address. ``scan_en`` is low.
scan        Each of write, read and idle with ``scan_en`` high alone between
            functional cycles (16 of each, each followed by an idle cycle and
            a read of its address), then every directed case with ``scan_en`` held high,
            2,000 random cycles with ``scan_en`` high and 2,000 with it at
            random.
random      20,000 random cycles: 35% writes, 45% reads, 20% idle, ``scan_en``
            high in 20%, and half the accesses to four addresses so that
            writes and reads of one address meet often.
=========== ======================================================================

A run also fails when its stimulus misses a case that it is meant to hold:
a cycle of each kind with the run's ``scan_en`` value, and a read on the edge
after a write of its address.

Runs
----

``make unit-rf`` runs four runs in the simulator's four states and then in
Verilator from random registers and memories, through the unit bench
runner. It took 16 s from an empty folder on two threads, nearly all of it
the Verilator build. Both simulators gave the same figures:

=================== ======= ======= ======= ============================ ==========
run                 cycles  reads   holds   scan_en 1 (write/read/idle)  result
=================== ======= ======= ======= ============================ ==========
directed, seed 1    857     456     273     0/0/0                        pass, both
scan, seed 2        4,980   2,276   2,576   1,330/1,663/662              pass, both
random, seed 3      20,256  9,159   10,969  1,431/1,798/783              pass, both
random, seed 4      20,256  9,086   11,042  1,557/1,838/784              pass, both
=================== ======= ======= ======= ============================ ==========

The reads on the edge after a write of their address were 73 in the
directed run, 102 with ``scan_en`` high in the scan run and 46 and 50 with
``scan_en`` high in the random runs. The target closed with::

    PASS the wrapper bench, every run in both simulators

Faults
------

``make unit-rf-fault`` copies the wrapper, makes its port enables follow
``scan_en`` (``wen_in = ce & we | scan_en``, ``ren_in = ce & ~we | scan_en``,
``tests/faults/rf_enables_follow_scan_en.py``) and runs the bench on the
copy. This is the wrapper that the design review's F3 describes. In scan
shift both ports act on the one address on every edge, the model's read
returns X and the write port stores ``wdata`` in read and idle cycles. The
target passes only when the bench fails, the scan run in each simulator
with its first error in a cycle with ``scan_en`` high, and the directed run
still passes. The first error line is from the four-state run, the second
from Verilator::

    first error of the scan run: ERROR cycle 130 (write, scan_en 1, address 100): rdata moved to xxxxxxxxxxxxxxxx, held dc1b77ae8af70d2f
    first error of the scan run: ERROR cycle 130 (write, scan_en 1, address 100): rdata moved to 04eafb999a94a868, held dc1b77ae8af70d2f
    PASS the wrapper bench fails the wrapper whose port enables follow scan_en

We also ran the bench by hand on three other copies of the wrapper. Error
counts are the same in both simulators:

======================================== ========== ======== ========= =========
wrapper                                  directed   scan     random 3  random 4
======================================== ========== ======== ========= =========
released derivative                      pass       pass     pass      pass
port enables follow ``scan_en``          pass       4,503    10,483    10,712
enables without ``ce`` (gates and ports) 136        1,530    6,759     6,664
port enables without ``ce``, gates kept  pass       1,252    1,840     1,818
ports swapped                            729        4,852    20,128    20,128
======================================== ========== ======== ========= =========

Without ``ce``, the first error is an idle cycle that reads and moves
``rdata`` (cycle 260 of the directed run). With the ``ce`` term dropped from
the port enables only, the gates still close in idle cycles, so the fault
shows only with ``scan_en`` high (cycle 136 of the scan run, an idle cycle).
With the ports swapped, the first read after the fill returns a word that
was never written (cycle 129, unknown in four states).

For the sign-off configuration of the derivative's partition,
``tests/faults/feq_part_rf_faults.toml`` holds the same fault as a
``[[fault]]`` entry: its build remakes the copy and damages
``build/rf/src/rtl/feq_sram_sp.sv`` in place, and ``make unit-rf`` must
then print ``(write, scan_en 1, address``. We tried both commands by hand in
a copy of the working tree and its build folder. On the clean copy
``make unit-rf`` passed without that text, and on the damaged one it
failed with exit 2 and printed it. The sign-off command's faults check was
not run.

A first version of the bench drew the address and the word of an idle cycle
as two arguments of one call. The simulators evaluate them in different
orders, so their error lines named different addresses at one cycle. Each
draw is now a statement of its own, and the two simulators' error lines
match.

Not covered
-----------

* The bench runs the RTL with the kit's simulation models and no delays.
  No synthesized or routed netlist of the wrapper was simulated.
* A read on the edge after a write of the same address passes through the
  model alone. The kit's timing views have no arc from the write clock to
  the read clock, so no timing check covers it.
* The single-port wrapper cannot drive a read and a write of one address
  on the same edge, so the model's X for that case is reached only through
  a faulty wrapper.
* Inputs change only in the high phase of ``clk``, as they do from
  registers. A change of ``ce``, ``we`` or ``scan_en`` while ``clk`` is low
  was not driven.
* The write mask is tied high in the wrapper, so partial writes were not
  exercised.
* Release 1.6's top-level, partition and unit benches on the derivative's
  sources were not run here.
