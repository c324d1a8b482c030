Flat check: the spread between partition instances
==================================================

The flat check times the partition's routed netlist under each of the four
instances of the top, with the partition's SPEF read once per instance
(``scripts/flat_session.tcl``). Since release 1.4 it has read ``u_inv``'s
sum register 33 in ``u_part1`` well below the same endpoint in the other
three instances, and the compact release carries margins at that spread
(run record "Margin and recovery of the compact levels").

The cause is the layout tool's timer. In ``u_part1`` alone it takes three
different nets around the AO32 ``_42524_`` for one signal, and adds its term
for inputs that switch together to the arcs of the two gates that read them.
Which instance is hit follows the instance's name. The session reads the
libraries, netlists, parasitics and constraints correctly, and a second timer
reads the four instances alike. The check and the margins stay as they are.

Layouts and session
-------------------

We timed release 1.5's layouts as built, nothing rebuilt: the probe
partition under the first top (``build/feq_part_compact_probe``,
``build/feq_top_compact_first``), from which the margins came, and the final
levels (``build/feq_part_compact``, ``build/feq_top_compact``), each from
its ``14_fill`` netlist and SPEF, at SS in the functional mode with
``constraints/feq_top_1200_func.sdc``. Every session sourced
``scripts/flat_session.tcl`` unchanged, with the environment of the make
rule, on four threads. ``make check-flat-timing-compact``, with its check
folder moved out of the build, passed 12 of 12 on the final layouts::

    PASS setup func ss: WNS 31.6 ps, TNS 0.0 ps at u_part1/u_pilot.s6_term[0][14]$_DFF_P_/D; partition 31.6 ps, top 81.0 ps, flat +0.0 ps from the worse level
    PASS hold func ff: WNS 12.7 ps, TNS 0.0 ps at u_part2/u_coef.rd_data[38]$_DFF_P_/SI; partition 12.6 ps, top 14.1 ps, flat +0.1 ps from the worse level

What is the same in every instance
----------------------------------

For ``_42524_`` in ``u_part0`` to ``u_part3``, on both pairs of layouts:

* ``report_net`` of its nets ``_18469_`` (B2), ``_18470_`` (A2 and A3) and
  ``_18471_`` (Y) lists the same pins and capacitances, and ``report_dcalc``
  the same reduced model on Y (final layouts: ``Pi model C2=0.02 Rpi=0.04
  C1=0.55, Ceff=0.58``). The annotation check finds no driver annotated in
  part.
* The slews at all five inputs are equal to 0.01 ps, early and late (final
  layouts, late rise and fall: A1 24.95 and 19.80 ps, A2 and A3 40.41 and
  31.15 ps, B1 27.72 and 24.08 ps, B2 21.63 and 18.13 ps).
* ``report_constant`` gives X on every pin, ``report_disabled_edges`` lists
  no edge of the gate, and ``report_edges`` lists the same seven arcs from
  B2, one without a condition and six on A1, A2, A3 and B1.
* The arrivals at the inputs differ only by each instance's clock offset
  (on the probe ``u_part1`` is 0.5 ps ahead of ``u_part0`` on every pin).
  All four inputs start at ``u_inv.g_mult[1].u_mult``'s carry and sum row
  registers, whose clock arrivals differ by the same offset.

Where the instances differ
--------------------------

``report_edges -to _42524_/Y``, arc from B2 without a condition, early and
late delay in ps, final layouts::

    u_part0  B2 -> Y combinational
               ^ -> ^ 33.56:35.68
               v -> v 43.73:45.55
    u_part1  B2 -> Y combinational
               ^ -> ^ 20.78:42.36
               v -> v 28.73:54.34

Both instances look up the same table value (45.55 ps falling). In
``u_part1`` the timer then adds its term for inputs that switch together:
6.7 ps rising and 8.8 to 10.1 ps falling on all seven B2 arcs, and 4.8 to
5.7 ps instead of 0.4 ps on the falling arcs of A2 and A3. The next gate,
the AO21 ``_42525_``, reads the same three nets (A1 ``_18469_``, A2
``_18470_``, B ``_18471_``) and gets the term on all three inputs in
``u_part1`` only. Along the sum register's path::

    u_part0  0.6   16.9   47.9  805.5 v u_part0/_42524_/Y (AO32x1_ASAP7_75t_R)
             2.1   29.6   44.6  850.1 v u_part0/_42525_/Y (AO21x1_ASAP7_75t_R)
    u_part1  0.6   18.2   57.1  814.9 v u_part1/_42524_/Y (AO32x1_ASAP7_75t_R)
             2.1   30.7   52.2  867.1 v u_part1/_42525_/Y (AO21x1_ASAP7_75t_R)

Only A2 and A3 of ``_42524_`` share a net. The other three instances give
them the same term (5.2 ps rising, 0.4 ps falling), and every instance gives
A1 and B1 0.4 ps. The gate's early delay falls as well (20.8 ps rising from
B2 against 33.6 ps), so hold through it reads optimistic in ``u_part1``.
The tool's lines are in ``tools/README.rst`` ("Flat timing").

The instance follows the name
-----------------------------

We copied the first top's netlist and SPEF out of the build and changed only
instance names, then timed the probe under each copy:

============================ ================ =========================================
names in the copy            sum register 33  worst flat setup
============================ ================ =========================================
as built                     +17.9            +17.9, the sum register in ``u_part1``
``u_part0`` and ``u_part1``  +17.9            +17.9, the sum register in the instance
swapped                                       named ``u_part1``, at ``u_part0``'s place
``u_part1`` renamed to one   +31.8 to +32.3   +31.6 in each
of ten other names
``u_part1`` renamed to       +32.3            +29.1 at ``u_inv.g_store[0].bin_scale[4]``
``U_part1``                                   in ``U_part1``, +32.6 in the others
============================ ================ =========================================

The sum register's column is its slack in the instance that carries the new
name. The ten other names were ``u_part4`` to ``u_part9``, ``u_part01``,
``u_part11``, ``u_partA`` and ``u_quarter1``. For the swap, ``u_part9`` and
``U_part1`` we also listed every register endpoint under 90 ps in all four
instances. Apart from the group sums below, the swap spreads the sum register
alone by 0.2 ps or more, ``u_part9`` spreads nothing and ``U_part1`` spreads
``bin_scale[4]`` alone, which it no longer does with the term off.

Renaming ``_42524_`` or the five nets at its pins in copies of the
partition's netlist and SPEF left the spread as it was, and so did reading
the SPEF files in reverse order, the top's last, on one or two threads, or
with the top's clock alone as constraint. Release 1.4's record names the same
gate in the same instance, from the same synthesis and so the same names.

Figures
-------

Sum register 33 in each instance and the worst flat setup, at SS in the
functional mode, ps. "Term off" is the same session with the layout tool's
term for inputs that switch together turned off; the second timer is
OpenROAD's ``sta`` on the same files.

=========================== ============== ========= ========= ========= ========= =========
layouts                     timing         u_part0   u_part1   u_part2   u_part3   worst
=========================== ============== ========= ========= ========= ========= =========
probe under the first top   flat check     +32.3     +17.9     +32.1     +32.3     +17.9
probe under the first top   term off       +32.4     +32.4     +32.4     +32.4     +31.9
probe under the first top   second timer   +32.4     +32.4     +32.4     +32.4     +31.9
final levels                flat check     +57.9     +42.9     +56.4     +57.9     +31.6
final levels                term off       +58.4     +58.4     +58.4     +58.4     +32.0
final levels                second timer   +58.3     +58.3     +58.4     +58.4     +32.0
=========================== ============== ========= ========= ========= ========= =========

On the final levels ``u_part2`` reads the register 1.5 ps low as well, which
the term also explains: it is gone with the term off. Flat hold at FF is
+12.7 ps with the term and without it.

Margins
-------

The cause is in the timer, so the margins stay: the margin step and the
flat check both time in the layout tool with the term as it is. Of the
probe's ten margins, the sum register's pays for the term. The other nine
(``u_avg``'s group sums) come from ``u_part3`` reading 5 to 38 ps better
than the other three, or beyond the 90 ps window, while those three agree
within 0.1 ps. The top ties ``u_part3``'s ``edge_hi_in_valid`` low, its
upper port registers (``u_avg.upper_port``) have no clock arrival there,
and the worst paths into these nine registers start at those registers in
the other instances.

Not checked
-----------

* How the timer picks the instance beyond the renaming above, and whether
  the term on the shared A2 and A3 net matches what sign-off would time.
* Endpoints were compared instance by instance only for setup at SS in the
  functional mode, under 90 ps. Hold at FF was compared by its worst slack
  alone, and the shift mode not at all.
* Sign-off's own timing session was not run. The second timer is the
  standalone ``sta``.
* Release 1.4's layouts and the first compact partition, which had shown
  no spread, were not timed again.
