Twin benches against release 1.3
================================

Sign-off's mutant check on ``feq_top_lp`` caught 12 of 20 control mutants,
two fewer than its bar. The locked bench compares the ports with the model
where an output is defined, and several survivors change a gate enable or
``col_held``. We added twin benches (``tests/twin``): release 1.3's top or
partition, renamed, runs beside the power copy under the same inputs, and
both are compared in every cycle. They run as extra benches of both power
levels, and ``make twin`` runs them with every register compared as well.

The register comparison cannot count in sign-off
------------------------------------------------

Sign-off builds its mutant model from a flattened netlist of the design in
which the flops have generated names (``_05385_``), and only cells and SRAMs
keep theirs. Its rules also keep a bench from reaching inside the design. A
trial configuration that built the partition's twin bench with the register
comparison stopped the mutant check at once::

    ERROR mutants      0 of 1 items passed, 100 s
        error run: the bench does not build: %Error: build/twin/part/registers.svh:10:27:
        Can't find definition of 'reset_n' in dotted variable/method: 'dut.reset_n'

Sign-off's extra benches therefore compare the ports only, every bit in
every cycle, valid or not. The register comparison (1,578 registers and
words at the top, 337 in the partition, without ``col_held`` and
``col_rd_en``, with the column words at u_inv instead) runs in ``make
twin-top`` and ``make twin-part``, in four states and in Verilator from a
zero fill, and passes on the power copy.

Mutant figures
--------------

Both levels were run with ``--only lock,design,bench,mutants -j 3``, before
(the same sources without the extra twin bench) and after. The seeds of the
draw are sign-off's own, so the same 50 mutants were drawn each time.

=========== ========== ================= ================= ===========
level       draw       before            after             bar
=========== ========== ================= ================= ===========
feq_top_lp  all        28 of 30 (93.3%)  28 of 30 (93.3%)  26
feq_top_lp  control    12 of 20 (60%)    12 of 20 (60%)    14
feq_part_lp all        27 of 30 (90%)    28 of 30 (93.3%)  26
feq_part_lp control    15 of 20 (75%)    15 of 20 (75%)    14
=========== ========== ================= ================= ===========

The check took 263 s before and 306 s after at the top, and 269 s and
301 s in the partition. On its own, the twin bench catches 33 of the top's
50 mutants and 43 of the partition's. The one it adds is the partition's
survivor 9, the rotator's current phasor gate held open, which is kept as
``tests/faults/twin_current_open.patch``.

At a release only the design's own bench counts. Sign-off prints it with
every mutant run ("all: 93.3% by the design's own bench alone, which is what
binds at a release"), and the help says the same of ``[[extra_bench]]``
("counts for both checks, but not at a release"). The extra benches raise
none of the release figures: 93.3% and 60% at the top, 90% and 75% in the
partition.

Survivors
---------

We ran each top survivor in sign-off's own mutant model against the twin
bench in all three tests with seeds 1 to 8, from zero and from one fills
(48 runs each), and none failed. Where the change could be written as RTL,
we ran that form through the register comparison as well.

======== ===== =========== =================================================================
mutant   draw  logic       reason
======== ===== =========== =================================================================
top 26   all   new         A store gate of bin 1 is opened by another phase. The store's own
                           selects keep every field, so no register changes; a form that
                           opens the gate on any valid lane passes the register comparison.
top 27   all   release     ``state_newest`` picks the determinant's bin in other phases. Not
                           classified: the form we wrote fails at the ports, so the drawn
                           change must be narrower.
top 91   ctrl  release     The reorder keeps writing after beat 127. No run brings more than
                           128 beats of a symbol to the reorder, and the register form passes.
top 92   ctrl  new         ``col_held`` stays clear, so no read is left out. The words at
                           u_inv stay equal; only the read count, a power figure, changes.
top 93   ctrl  release     An inverse-phase select of ``store_re``. Not classified, as for 27.
top 95   ctrl  release     ``lower`` also shifts in edge steps 11 to 14. The register form
                           fails on ``u_part0.u_avg.lower``; no port shows it.
top 97   ctrl  new         The square-phase term of bin 2's store gate, most likely of lane 0,
                           whose ``wb_join`` is always 0. Dropping the term for both lanes
                           fails at the ports.
top 100  ctrl  release     Release 1.3's edge data gate opens outside bursts. The stages then
                           load the words that the partitions hold, and the register form
                           passes.
top 101  ctrl  release     ``edge_step`` resets to 1, so partition 0 runs an edge pass after
                           reset. The register form fails on ``edge_step``; no port shows it.
top 106  ctrl  release     ``wb_join`` is set in more phases, but each reader also checks for
                           the square or coefficient phase.
part 0   all   new         Lane 0's term of bin 3's store gate in the seed, Newton and inverse
                           phases. Lane 1 carries bin 3 there, so the gate opens as before.
part 6   all   new         The product gate of feq_avg is always open. The register form fails
                           on the product registers; no port shows them outside
                           ``product_valid``.
part 96  ctrl  release     A select of ``store_re`` taken for every lane. Not classified: the
                           form we wrote fails at the ports.
part 97  ctrl  release     ``u_norm.in_imag`` compares with 2 instead of 3. Not classified.
part 99  ctrl  new         Bin 0's store gate opens on every valid lane. Behind the selects no
                           register changes, and that form passes the register comparison.
part 101 ctrl  new         Bin 4's store gate is always open, as for 99.
part 109 ctrl  release     A Newton-phase write of ``store_newton`` taken in other phases.
                           Not classified.
======== ===== =========== =================================================================

Four survivors change only registers that no port shows (top 95 and 101,
partition 6) or only the column read count (top 92). A bench can see them
only from inside the design, which sign-off's model and rules do not allow.
Seven look equivalent from the RTL or keep every register (top 26, 97, 100
and 106, partition 0, 99 and 101), one is not reached by any legal stream
that we found (top 91), and five are not classified. No stimulus that we
tried reached the top's bar, so ``feq_top_lp``'s control figure stays a miss
at 12 of 20.

Faults
------

The locked benches ran with ``make twin-fault-locked`` and the twin benches
with ``make twin-fault``.

============================ ================================= ====================================
fault                        locked benches                    twin benches
============================ ================================= ====================================
``twin_lower_shift.patch``   top bench: 12 of 12 runs pass     register form: all 7 runs fail in
                                                               both simulators on ``u_avg.lower``
``twin_current_open.patch``  top bench: 12 of 12 runs pass,    ports form: all 4 partition runs
                             partition's frame runs: 2 of 2    fail in both simulators on
                             pass                              ``out_data``
============================ ================================= ====================================

Not run
-------

* Sign-off's coverage check with the extra benches, and any whole sign-off
  of the power levels.
* The project's bench runner over every extra bench (``make bench-lp`` and
  the others). The twin benches' behaviour from random starts was run by
  hand instead: Verilator with a random fill and the simulator's two-state
  random start of the design both pass, with the ports compared from cycle
  298.
* The landing checks (``scripts/ci.sh``), which now make the renamed copies
  through ``lp-sources``.

Whole sign-off
--------------

The runs above checked ``--only lock,design,bench,mutants``. In the whole
sign-off of ``feq_top_lp`` from a clean checkout (release 1.4's ``make
signoff``), the mutant check also set aside, by its rule for RAMs and
without proof, 99 control mutants that change only a RAM's idle pins,
unused reads, the order of words or scan mode, and redrew them. There it
caught 96.7% of the draw over all modules and 75% (15 of 20) in control
logic, with survivors 90 (the reorder's write index) and 91 (``col_held``'s
reset) among those left. The pending row written for the miss was taken out
again, since nothing fails under it.
