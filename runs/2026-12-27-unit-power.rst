Unit benches on the power copy
==============================

Releases 1.4 and 1.5 are built from the power copy of the RTL: the released
``rtl/`` with the patches of ECO 1, the 1,200 MHz grade, ECO 2 and then
``lp/`` applied in name order (``make lp-sources``, ``build/lp/src``). The
unit benches of ``feq_inv`` and of the partition's back and front ends
(``tests/unit/feq_inv``, ``back`` and ``front``) had only run on the
released RTL. We ran them on the power copy, unchanged, each with its own
Makefile and a build folder of its own under ``build/unit_power``:

* ``make unit-power`` runs all three with the copy as their source folder.
  The power ``feq_inv`` instantiates ``feq_clock_gate``, so that bench's
  file list also takes the gate and the cell model from the copy.
* ``make unit-power-held`` runs the ``feq_inv`` bench again with the power
  unit behind the column macros' output hold (below).

The copy was made by the same make rule as the releases' and is equal, file
by file, to the one that release 1.5 was built from.

Results
-------

We ran the benches on the released RTL first, from the same Makefiles and
seeds, and all passed.

============ ============================= ========================= ===============================
bench        runs                          released RTL              power copy
============ ============================= ========================= ===============================
``feq_inv``  lint and 34 updates at each   pass (4 of 4)             build fails (ports)
             ``INV_MULTS`` 1 to 4
``back``     6 benches, seeds 1 to 3       pass (18 of 18)           pass (18 of 18)
``front``    ``tb_front``, seeds 1 to 3    pass (3 of 3)             pass (3 of 3)
============ ============================= ========================= ===============================

``make unit-power`` therefore fails, and ``feq_inv``'s bench stays a listed
miss. With the bench's own file list the lint step stops first, since no
file holds the clock gate::

    %Error-MODMISSING: build/lp/src/rtl/feq_inv.sv:117:3: Cannot find file containing module: 'feq_clock_gate'

With the gate added, lint passes at every multiplier count, and the bench's
build stops on the two inputs that release 1.4's column read added to the
unit, which the bench does not connect. Its Makefile makes warnings fatal
there::

    %Warning-PINMISSING: tests/unit/feq_inv/tb_feq_inv.sv:21:5: Instance has missing pin: 'col_wr'
    %Warning-PINMISSING: tests/unit/feq_inv/tb_feq_inv.sv:21:5: Instance has missing pin: 'col_wr_next'
    %Error: Exiting due to 2 warning(s)

The back and front benches leave the new ``scan_en`` inputs of ``feq_pilot``,
``feq_rot``, ``feq_in``, ``feq_ls`` and ``feq_avg`` open, which is a warning
only in their builds. An open input starts at 0 in Verilator when the run
sets no random fill, as these runs do, so every clock gate followed its own
enable and the benches saw the gated units as they work. Their figures
equal those on the released RTL, for example::

    PASS tb_delay: 23467 beats of 184 symbols checked, 23684 writes, 23530 reads
    PASS tb_back: 5120 bins and 40 correlations checked through the phase loop

The front bench leaves ``feq_avg``'s new outputs ``col_wr`` and
``col_wr_next`` open and does not check them. The column read bench
(``make unit-lp``) covers them.

Why the feq_inv bench fails
---------------------------

The bench models the two column memories itself. In a cycle after a read it
gives the word read, and in any other cycle it gives random words
(``col_x_rdata = read_valid ? read_x : noise_x``). The macro (and its model
in ``sim/``) keeps the word of its last read at its output while it is not
accessed. Release 1.4 relies on that hold: ``feq_inv`` skips a read of the
address that it read last (``col_rd_en`` stays low) and takes the held word.
In the bench every skipped read therefore brings noise.

To separate that expectation from a fault we ran the unchanged bench on the
power unit behind a small module (``tests/unit/power/feq_inv.sv``) that has
the released ports, ties ``col_wr`` and ``col_wr_next`` low (the bench
writes no column memory) and adds only the macro's output hold. With
``+no_hold`` the bench's own words pass unchanged. Both runs use the same
seeds:

=============== ============== ================= ================= ======================
``INV_MULTS``   column reads   reads skipped     with the hold     without the hold
=============== ============== ================= ================= ======================
1               8,792          96,680            0 errors          4,352 of 4,352 bins
2               8,792          43,944            0 errors          4,352 of 4,352 bins
3               8,792          26,915            0 errors          4,352 of 4,352 bins
4               8,792          17,576            0 errors          4,352 of 4,352 bins
=============== ============== ================= ================= ======================

With the hold, the bench passes at every multiplier count, and its
statistics lines (singular bins, saturated fields, the range of S, the
gains) equal those of the released RTL line for line. Without it, every bin
of every update is wrong::

    ERROR run 0 kind 0 bin 0: x 32d5f011d860290a y b51ab24a78acfc53 got 01401903d009005026fea00d expected f67f61fcaf39004e2d138eea
    feq_inv INV_MULTS=2: 34 updates, 4352 bins checked, 4352 errors

The failure is the bench's expectation and not a fault of the power RTL.
Its memory model breaks the column read skipping that release 1.4 intended,
and its port list misses the two inputs that came with it. The store
restructure and the clock gates of the unit pass the bench's model
comparison once the hold is in place. We changed neither the bench nor the
RTL.

Not run
-------

* The back and front benches were not run with a random start or in the
  simulator's four states. Their Makefiles run neither, and an open
  ``scan_en`` would be unknown in four states.
* The hold module ties ``col_wr`` and ``col_wr_next`` low, so this run does
  not cover a write that clears the held word. The column read bench covers
  that in the partition.
