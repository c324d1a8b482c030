Westbury-FEQ specification
==========================

Westbury-FEQ is the channel estimator and frequency-domain equalizer of one
optical sub-band of a coherent receiver DSP. It takes the FFT's 512-bin OFDM
symbols for both polarizations, estimates the 2x2 channel of every bin from a
pair of training symbols, inverts it, equalizes every bin at line rate, removes
each polarization's common phase and hands the bins to the demapper in natural
order. It is built in ASAP7 as four identical hardened partitions
(``feq_part``, instances ``u_part0`` to ``u_part3``) and a top
(``feq_top``), in two speed grades: 1.125 GHz (888.9 ps, release 1.1) and
1.2 GHz (833.3 ps, release 1.2). The grades have the same function, cycle
counts, outline and pins, and the section Speed grade 1,200 MHz gives
what differs.

This document gives the bit-exact behaviour. Ports and registers are tabled in
the interface specification (doc/interface.rst), which also gives the outcome
wherever two requests meet on one resource.

Data flow
---------

The FFT delivers one beat per cycle while ``in_valid`` is high. A beat carries
bin ``128q + k`` of quarter ``q`` in lane ``q`` (``in_data[32q+31:32q]``),
``k = 0 .. 127``. A lane holds four signed 8-bit fields, from bit 0 up:
X in-phase, X quadrature, Y in-phase, Y quadrature. A symbol is 128
consecutive valid beats. ``in_sym`` marks beat 0, and ``in_train`` is high on
every beat of a training symbol. Gaps (``in_valid`` low) come only between
symbols. The block accepts one symbol every 128 cycles.

Each partition owns one quarter. In data-flow order it contains:

* ``feq_in``: port registers, beat counter, training-pair control and the
  PRBS reference.
* ``feq_ls``: least-squares estimate of one channel column for each bin of a
  training symbol.
* ``feq_avg``: running sum over a window of W bins and normalization. It
  writes the averaged columns into two 128x64 SRAMs (column X, column Y).
* ``feq_inv``: time-shared 2x2 zero-forcing inversion, ``INV_MULTS``
  multipliers, which writes the next coefficient bank.
* ``feq_coef``: two banks of coefficients, each two 128x64 SRAMs.
* ``feq_eq``: 2x2 complex matrix times vector at line rate.
* ``feq_pilot``: pilot correlation of each polarization.
* ``feq_delay``: 256-entry circular buffer in two two-port 128x64 SRAMs.
* ``feq_rot``: common-phase rotation, rounding and saturation to 8 bits.

The top contains the input pipeline (``feq_top_in``), the edge-bin exchange
(``feq_edge``), the common-phase unit (``feq_cpe``), the reorder buffer
(``feq_reorder``, eight 128x64 SRAMs), the output registers
(``feq_top_out``), the APB registers and the clock-domain bridge
(``feq_apb``), and the reset synchronizers.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. Saturation to N bits clips to
``[-2^(N-1), 2^(N-1) - 1]``. A complex value is written ``(re, im)``.

==================== ======== ===================================================
quantity             bits     scale
==================== ======== ===================================================
input field          8        one LSB of the FFT output
LS estimate          10       ``2 H`` in input LSBs for unit transmit amplitude
window sum           14       sum of up to 9 LS estimates
averaged column      16       6 fraction bits, ``128 H``
coefficient          12       8 fraction bits (Q4.8), ``256 W``
equalized bin        16       6 fraction bits of the output LSB
pilot correlation    21       per partition and polarization
correlation sum      23       sum of four partitions
phasor               16       14 fraction bits, magnitude 16384
output field         8        output LSB, 64 per unit transmit amplitude
==================== ======== ===================================================

Training reference
------------------

The training pattern is QPSK from a PRBS-11 with polynomial x^11 + x^9 + 1.
The state ``S`` is 11 bits, ``S_0 = 11'h7FF``. Step n outputs bit
``p_n = S_n[10]`` and moves to ``S_(n+1) = {S_n[9:0], S_n[10] ^ S_n[8]}``.
Bin ``b`` (global, 0 to 511) uses bits ``p_2b`` and ``p_(2b+1)``: its
reference is ``s_b = (sI, sQ)`` with ``sI = 1 - 2 p_2b`` and
``sQ = 1 - 2 p_(2b+1)``. Quarter q starts from ``S_(256q)`` at its bin 0 and
advances two steps a beat.

Pilots are the bins with ``k mod 16 = 15`` of every symbol, eight per quarter.
Their reference in both polarizations is the same ``s_b``.

Training pairs
--------------

A pair is two consecutive symbols with ``in_train`` set: the X symbol
(transmitted on X only) and then the Y symbol (on Y only). The training flag
of a symbol is ``in_train`` of its beat 0. Gaps between the two are allowed.
Each partition runs the same decision on every symbol start:

1. If an update is running (see below), a training symbol is dropped and
   counted. It writes nothing.
2. Otherwise, with no X symbol held, a training symbol becomes the X symbol.
   W is the value of ``cfg_window`` at the partition's pin one cycle before
   its beat 0 is in the input register.
3. Otherwise (an X symbol held), a training symbol becomes the Y symbol and
   the update starts after its last beat.
4. A non-training symbol that follows a held X symbol discards it and counts
   one dropped symbol. Nothing else happens.

A lone training symbol is therefore dropped, three in a row give one update
from the first two and a dropped third, and any training symbol that starts
while an update runs is dropped. A window change takes effect at the next X
symbol. ``cfg_window`` values 0 and 10 to 15 act as 1 and 9.

Least-squares estimate
----------------------

For each bin of an accepted training symbol and each received polarization
``r = (ri, rq)``::

    ls = (ri*sI + rq*sQ, rq*sI - ri*sQ)

Each part lies in ``[-256, 256]`` and is held in 10 bits, because a clipped
bin (``-128 - 128j`` against ``s = -1 - j``) gives +256. The X symbol gives
column X (``a`` from the X receiver, ``c`` from the Y receiver), the Y symbol
gives column Y (``b`` and ``d``). In matrix form ``H = [[a, b], [c, d]]``,
scaled by 2.

Averaging across frequency
--------------------------

For global bin ``g`` the window covers bins ``g - floor(W/2)`` to
``g + ceil(W/2) - 1``, cut to ``[0, 511]``. An even W has one bin more below
than above. With ``n`` bins in the cut window and ``sum`` the 14-bit sum of
their LS estimates (each of the four parts alone)::

    avg = (sum * RECIP[n] + 32) >>> 6
    RECIP = {1: 4096, 2: 2048, 3: 1365, 4: 1024, 5: 819, 6: 683, 7: 585, 8: 512, 9: 455}

``RECIP[n] = floor(4096 / n + 1/2)``. The result fits 16 bits. A column word
is ``{c_im, c_re, a_im, a_re}`` for column X and ``{d_im, d_re, b_im, b_re}``
for column Y, 16 bits each from bit 0 up, at address k.

Bins 0 to 3 of quarter q need the last four LS estimates of quarter q - 1, and
bins 124 to 127 need the first four of quarter q + 1. Each partition sends
both groups of four through the top after the symbol's last beat (see Edge
exchange). Bins 4 to 123 are written as the symbol streams in. Bins 124 to 127
and then bins 0 to 3 are written after the symbol, at fixed cycles. Quarter 0
cuts the window at global bin 0 and quarter 3 at bin 511 by ``part_id``, not
by the absence of edge data, and both keep the same write cycles. Each column
keeps its own copy of its first eight LS estimates, because the Y symbol's
first bins arrive before column X's bins 0 to 3 can be formed.

Zero-forcing inversion
----------------------

For every bin the inversion reads ``a, b, c, d`` (16-bit parts) from the two
column SRAMs and computes four coefficients ``W11, W12, W21, W22`` (12-bit
parts) as follows. Every product is at most 18 by 18 bits signed.

1. Determinant, 34 bits::

       det_re = (a_re*d_re - a_im*d_im) - (b_re*c_re - b_im*c_im)
       det_im = (a_re*d_im + a_im*d_re) - (b_re*c_im + b_im*c_re)

   If both parts are zero, the bin is singular and all four coefficients are
   zero.
2. Normalization. ``mag = max(|det_re|, |det_im|)``, ``L`` its bit length
   (``2^(L-1) <= mag < 2^L``) and ``sh = L - 15``, from -14 to 19.
   ``dn = det >>> sh`` for ``sh >= 0`` and ``det << -sh`` otherwise, each part
   alone, which gives 16-bit parts.
3. ``q = dn_re^2 + dn_im^2``, from 2^28 to 2^31. ``g`` is the smallest value
   in 0 to 3 with ``q << g >= 2^31``, and ``xq = (q << g) >> 16``, from 2^15
   to 2^16 - 1.
4. Reciprocal seed, with ``j = xq[14:9]``::

       y0 = floor(2^23 / (2*(64 + j) + 1))

5. One Newton step::

       e  = (2^32 - xq*y0) >> 15
       y1 = (y0 * e) >> 16

6. Scaled inverse of the determinant, 17-bit parts::

       iv_re = (dn_re * y1 + 2^15) >>> 16
       iv_im = (-(dn_im * y1) + 2^15) >>> 16

7. Coefficients, with ``S = sh - g + 10`` (from -7 to 29) and ``u * iv`` the
   complex product (34-bit parts)::

       W11 = sat12(rs( d * iv, S))
       W12 = sat12(rs(-(b * iv), S))
       W21 = sat12(rs(-(c * iv), S))
       W22 = sat12(rs( a * iv, S))

   where ``rs(v, S) = (v + 2^(S-1)) >>> S`` for ``S > 0`` and ``v << -S``
   otherwise, each part alone. The negation applies to the full product, before
   rounding.

This gives ``W = 2^21 adj(H) / det(H)`` for the averaged columns, which is
``256 * 64 * H^-1`` in transmit units: an output of 64 LSBs for a unit
transmit amplitude. A coefficient bin word pair is ``{W12_im, W12_re, W11_im,
W11_re}`` and ``{W22_im, W22_re, W21_im, W21_re}``, 12 bits each from bit 0
up, in the low 48 bits of the bank's two SRAMs at address k.

Schedule
~~~~~~~~

The result does not depend on ``INV_MULTS`` (M, 1 to 4); only the time does.
Bins are processed in 16 groups of eight, bin order, and each group in six
phases. A phase issues its multiplies for bins 0 to 7 of the group, M a cycle,
and then waits six cycles for the results before the next phase starts:

======= ===================== ================
phase   products              per group
======= ===================== ================
1       determinant           64
2       ``q``                 16
3       ``xq * y0``           8
4       ``y0 * e``            8
5       ``iv``                16
6       coefficients          128
======= ===================== ================

A group takes ``G(M) = ceil(64/M) + ceil(16/M) + 2 ceil(8/M) + ceil(16/M) +
ceil(128/M) + 36`` cycles: 276, 156, 119 and 96 for M = 1 to 4. The update
is ready ``U(M) = 40 + 16 G(M)`` cycles after the cycle in which the Y
symbol's last beat was at ``in_``: 4456, 2536, 1944 and 1576 for M = 1 to 4.
M is 2, chosen by trial synthesis (run record "Trial synthesis: choice of
INV_MULTS").

Coefficient banks
-----------------

There are two banks, each with a flag that says it holds coefficients. Both
flags are cleared by reset, because SRAM contents are not. The update writes
the bank that is not active. A symbol whose beat 0 is at ``in_`` in cycle
``tY + U(M)`` or later, where ``tY`` is the cycle of the Y symbol's last beat
at ``in_``, is the first symbol equalized with the new bank. The swap happens
at that symbol's start, sets the new bank's flag and ends the update, so a
training symbol that starts the swap is accepted. A symbol never mixes banks.

While the active bank's flag is clear, the equalizer uses the identity
(``W11 = W22 = (256, 0)``, the others zero). The four partitions see every
beat in the same cycle and run the same schedule, so they swap at the same
symbol.

Equalization
------------

With input fields ``x_X`` and ``x_Y`` (8-bit parts)::

    acc_X = W11 * x_X + W12 * x_Y
    acc_Y = W21 * x_X + W22 * x_Y
    eq    = sat16((acc + 2) >>> 2)          each part alone

``acc`` parts are 22 bits. ``eq`` carries 6 fraction bits of the output LSB.

Common phase
------------

Each partition correlates each polarization over its eight pilot bins::

    corr = sum over pilots of (eq_re*sI + eq_im*sQ, eq_im*sI - eq_re*sQ)

Each term needs 18 bits (one more than a product of 16-bit parts and +-1,
for the same clipped case as the LS estimate) and the sum 21 bits. The top
adds the four partitions' sums to ``C`` (23 bits) and computes, for each
polarization alone, the unit phasor ``ph = conj(C) / |C|`` with 14 fraction
bits:

1. If ``C`` is zero, ``ph = (16384, 0)``.
2. ``mag = max(|C_re|, |C_im|)``, ``L`` its bit length, ``sh = L - 15``;
   ``cn = C >>> sh`` or ``C << -sh``, 16-bit parts.
3. ``m = cn_re^2 + cn_im^2``. If ``m < 2^30``, ``mm = m << 2`` and ``k = 1``,
   else ``mm = m`` and ``k = 0``. ``x = mm >> 16``, from 2^14 to 2^16 - 1.
4. Seed, with ``i = x >> 10`` (16 to 63)::

       y0 = isqrt(floor(2^37 / (2i + 1)))

   where ``isqrt`` is the integer square root, rounded down.
5. One Newton step::

       t1 = (y0 * y0) >> 16
       t2 = x * t1
       es = (3 * 2^30 - t2) >>> 14
       y1 = (y0 * es) >>> 17

6. Phasor, with ``r = 17 - k``::

       ph_re = sat16((cn_re * y1 + 2^(r-1)) >>> r)
       ph_im = sat16(-((cn_im * y1 + 2^(r-1)) >>> r))

The seed and the single Newton step leave the phasor's magnitude within 7 LSB
below and 2 LSB above 16384; its angle is exact to the rounding.

The top's phasor output register (stage 21) loads once a symbol, in the
cycle in which the symbol's unit phasor is in the stage 20 register, and holds
its value in every other cycle. In release 1.0 it was clocked through the data
clock gate, which is open from stage 8 to stage 20, and loaded in every cycle
of that window. From release 1.1 the value loaded is chosen by the ``clk``
side's copy of CONTROL in that cycle:

============ ========== ================================================
CPE_BYPASS   CPE_HOLD   phasor loaded, each polarization
============ ========== ================================================
0            0          the symbol's unit phasor
0            1          the register's own value
1            any        (16384, 0)
============ ========== ================================================

``rst_n`` sets the register to (16384, 0). The correlation sums and the
unit phasor are computed under every setting, so the next symbol after HOLD
or BYPASS is cleared gets its own phasor. The common-phase path stays at 24
cycles.

The rotator computes, for each polarization with its own phasor::

    out = sat8((eq * ph + 2^19) >>> 20)          complex product, each part alone

A symbol is rotated with the phasor from its own pilots, training symbols
included.

Latency
-------

Cycles are counted from the cycle in which a beat is at ``in_`` (cycle 0).
The partition input register holds it in cycle 3 (partition stage 0).

=========================================================== =========
step                                                        stage
=========================================================== =========
partition input register (coefficient read issued)          0
equalized bin in the equalizer's output register            5
pilot product register                                      6
pilot accumulator                                           7
``cpe_corr_*`` at the partition's output register           8
top's correlation registers                                 9
sum of four partitions                                      10, 11
unit phasor register                                        20
top's phasor output register (``cpe_phasor_*``)             21
partition's phasor input register                           22
rotator's next-phasor register                              23
bin 0 of the symbol in the rotator input register           24
=========================================================== =========

The stages in the table are counted from the cycle in which the symbol's last
beat (k = 127) is in the partition input register. Every bin reaches the
rotator input register 151 cycles after it was in the partition input
register, so bin 0 meets the new phasor 24 cycles after the last pilot
entered. This is the common-phase path budget of the requirements, registered
ports included. The rotator keeps the current and the next phasor and moves
the next into the current with bin 0, because the next phasor arrives while
the last bin of the previous symbol can still be in the rotator.

A bin leaves the partition's output register 154 cycles after its input
register. The top registers it at the column in the next cycle, writes it
into the reorder buffer in the cycle after (cycle 159 at ``in_`` time) and
reads a symbol back from the cycle after its last write. The macros' read
data passes the lane select straight into the column register of the output
path, and the port register at the east edge follows. Beat j of the output of a symbol whose beat 0 was at ``in_`` in cycle
``t0`` is at ``out_`` in cycle ``t0 + 290 + j``. The output timing is the
input timing delayed by 290 cycles, training symbols included.

Output order
------------

Output beat j carries bin ``4j + i`` in lane i, the same field layout as the
input. ``out_sym`` marks beat 0 and ``out_train`` is the symbol's training
flag on every beat.

The reorder buffer has two banks of four 128x64 SRAMs. Bank b takes the
symbols of parity b, counted in complete symbols from reset, so that a
malformed symbol never writes a bank that is being read. Bin ``128q + k`` goes to macro
``(q + k) mod 4`` of the bank at address k, in the low 32 bits of the word,
so the four writes of a beat and the four reads of an output beat each touch
four different macros.

Edge exchange
-------------

For every accepted training symbol, each partition drives two bursts of four
cycles, in partition stages 131 to 134 counted from the symbol's beat 0 in
its input register: ``edge_lo_out`` carries its LS estimates for bins 0 to 3
and ``edge_hi_out`` those for bins 124 to 127, in bin order. A 40-bit edge
word is ``{Y_im, Y_re, X_im, X_re}``, 10 bits each from bit 0 up, where X and Y
name the receiving polarization. The top registers each burst twice and
delivers partition q's ``edge_hi_out`` to partition q + 1's ``edge_lo_in`` and
partition q's ``edge_lo_out`` to partition q - 1's ``edge_hi_in``, with the
valid flag, two cycles after it left. The partition registers both inputs.
``u_part0.edge_lo_in_valid`` and ``u_part3.edge_hi_in_valid`` are tied low.
An X symbol released with the next X symbol's beat 0 within 3 cycles of its
last beat sends undefined ``edge_lo_out`` words, since no update reads them.

Settings and status
-------------------

The APB registers live in the ``apb_clk`` domain. The window reaches the
``clk`` side as a held value with a request and acknowledge handshake (two
flops at each end). It is sent after every write of WINDOW and again after
either reset ends, so the ``clk`` side holds the APB side's value.

From release 1.1 the held value is a settings word of 6 bits, ``{CPE_HOLD,
CPE_BYPASS, WINDOW[3:0]}``, and a write of WINDOW or CONTROL sends the whole
word. The ``clk`` side keeps ``cfg_window`` and its copy of CONTROL
(``cfg_control``), both captured on the synchronized request and reset with
the ``clk`` half of the bridge to 5 and 0. Status
returns in the same way, taken again after each transfer. Both halves of the
bridge are reset while either reset is active.

After ``rst_n`` the ``clk`` side ignores the input until it has captured the
first window transfer, and it then starts at the next ``in_sym``. Ignored
beats give no output. The interface specification gives the longest such
interval. A status read while the ``clk`` side is in reset gets PSLVERR; a
WINDOW write is accepted and held, and takes effect once the ``clk`` side
leaves reset.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous, active low. Each is
synchronized in its own domain by two flops and then acts synchronously,
because the kit's scan flops have no asynchronous reset. The top registers
the synchronized ``rst_n`` once more and sends that to each partition's
``rst_n``; the top's own ``clk`` registers get their reset through the same
number of stages, so every ``clk`` register leaves reset in the same cycle.
A clock gate whose registers have a reset is open during reset.

``rst_n`` alone clears the data path, the training control, both bank flags
(the equalizer returns to the identity), the phasors (to ``(16384, 0)``), the
reorder parity and the output. Symbols in flight are lost, and ``out_valid``
stays low until the first symbol after reset has passed through. The APB
registers keep their values. ``apb_rst_n`` alone sets the APB registers to
their reset values and sends them to the ``clk`` side. The data path keeps
running and a pair already started keeps its W.

Each reset must be held low for at least four ``apb_clk`` cycles (40 ns,
which is 45 ``clk`` cycles at 888.9 ps and 48 at 833.3 ps). That covers the
two-flop synchronizer in each domain, the synchronizer into the other domain
and one cycle to act. The
first APB transfer may start in the first ``apb_clk`` cycle after
``apb_rst_n`` rises. After ``rst_n`` rises, input is accepted from the
interval given in the interface specification.

Malformed input
---------------

The input must follow the framing above. A symbol with fewer or more than 128
beats between two ``in_sym`` is outside the contract: the beat counter
restarts at each ``in_sym``, and only that symbol's output is undefined.
With its beat 0 at ``in_`` in cycle ``t0``, its output, if any, lies in the
cycles ``t0 + 290`` to ``t0 + 417`` and ends before the next symbol's output
starts. ``out_valid`` is low in every other cycle that no symbol's output
takes.
From release 1.6 the top drops a long symbol's beats after the 128th (see
"Long symbols (release 1.6)"), so only a short symbol's output is undefined.
An accepted training symbol that is cut short by the next ``in_sym`` is
given up: an X symbol is released, and a Y symbol ends the update before it
starts, with no dropped symbol counted. Later symbols are unaffected.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its
level, which the constraints take from the layout through the sign-off
procedure ``at_mean_arrival``. Before the clock tree is built it is the ideal
edge. The uncertainty (25 ps setup, 10 ps hold) and the 5% derates come on top
of the budgets, and no hold budget takes credit for time outside the block
(every ``-min`` is 0). Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks
included, and every output drives 5 fF.

Top-level ports, with a column for each grade where the figure follows the
period. In shift mode both clocks run at 10 ns in either grade.

================================== ======== ============ ============ ========== =============== ===============
ports                              clock    outside,     outside,     outside,   left inside,    left inside,
                                            func,        func,        shift      func,           func,
                                            1.125 GHz    1.2 GHz                 1.125 GHz       1.2 GHz
================================== ======== ============ ============ ========== =============== ===============
``in_*``                           clk      400 ps       400 ps       400 ps     463.9 ps        408.3 ps
``out_*``                          clk      355 ps       355 ps       355 ps     508.9 ps        453.3 ps
``apb_psel`` to ``apb_pwdata``     apb_clk  5 ns         5 ns         5 ns       4975 ps         4975 ps
``apb_prdata`` to ``apb_pslverr``  apb_clk  5 ns         5 ns         5 ns       4975 ps         4975 ps
``scan_en``, ``scan_*[19:0]``      clk      88.9 ps      83.3 ps      4 ns
``scan_*[20]``                     apb_clk  1 ns         1 ns         4 ns
``rst_n``, ``apb_rst_n``           none     888.9 ps     833.3 ps     10 ns      asynchronous    asynchronous
================================== ======== ============ ============ ========== =============== ===============

The resets are asynchronous: their figure is the longest delay from the port
to the synchronizers, with no hold check. The scan ports carry nothing in
functional mode. They keep a tenth of their
clock's period outside, so that every path stays constrained without an
exception. In shift mode the tester takes 4 ns each way.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so each crossing is a wire
from a register in one level to a register in the other. The long part of that
wire lies in the top: the partitions' pins face the central column, and the
top's registers for them stand in the column. The farthest such register is
across the column (59 um) and halfway along a partition's inner edge (41 um),
about 100 um of wire.

At the slow corner a register-to-register hop of 100 um, with two
``BUFx4_ASAP7_75t_R`` repeaters and the kit's wire values, takes 80 ps from
clock to output, 135 ps of repeaters and wire and 12 ps of setup, 227 ps in
all. The 5% late derate makes it 238 ps, and up to 50 ps of skew between the
top's register and the partition's mean arrival (half the skew limit) makes
288 ps. We give the top 400 ps of each crossing, 45% of the period, which
leaves 112 ps for a less direct route. The partition keeps
888.9 - 400 - 25 = 463.9 ps from its pin to its port register, which stands
beside the pin, and the same from its output register to its pin. At
833.3 ps the same rule gives the top 375 ps, which leaves 87 ps, and the
partition 433.3 ps.

====================================== ============ ============ ============ ============
ports                                  outside,     outside,     outside,     outside,
                                       func,        func,        shift,       shift,
                                       1.125 GHz    1.2 GHz      1.125 GHz    1.2 GHz
====================================== ============ ============ ============ ============
``rst_n``, ``part_id``, ``cfg_window`` 400 ps       375 ps       400 ps       375 ps
``sts_*``                              400 ps       375 ps       400 ps       375 ps
``in_*``, ``out_*``                    400 ps       375 ps       400 ps       375 ps
``edge_*_in_*``, ``edge_*_out_*``      400 ps       375 ps       400 ps       375 ps
``cpe_phasor_*``, ``cpe_corr_*``       400 ps       375 ps       400 ps       375 ps
``scan_en``, ``scan_in``, ``scan_out`` 88.9 ps      83.3 ps      5 ns         5 ns
====================================== ============ ============ ============ ============

In shift mode the partition's scan ports get the tester's 4 ns and 1 ns for the
top's wire from its scan pins at the south edge. The functional ports keep
their functional budgets in shift mode, since the wires do not change with the
clock.

Floorplan
---------

The die is 405.49 um by 183.6 um. From the south: a 6.48 um channel for the
clock trunk, the lower row of partitions (82.08 um), a 10.8 um channel, the
upper row (82.08 um) and a 2.16 um margin. Each partition is 173.07 um wide,
and the central column between the west and east pairs is 59.35 um wide.
West partitions stand R0 and east ones MY, so that every partition's pins face
the column. The column holds the reorder SRAMs, the common-phase unit, the edge
exchange and the APB unit. Inputs enter at the west channel's mouth and outputs
leave at the east channel's mouth, because M7 is the only signal layer above a
partition and runs north-south. Partitions and SRAMs stand on a 2.16 um grid in
y, so that their M4 pins meet the top's tracks; the channels are therefore
10.8 um, the largest multiple within the 12 um limit, which still carries 131
signals on M2 to M7 with room for the port registers.

The partition is sized for 53% utilization of cells, taps and macros over its
core. Its six single-port SRAMs (16.72 um by 21.6 um, 361 um2 each) and two
two-port ones (8.36 um by 33.6 um, 281 um2 each) take 2,729 um2. The first
synthesis of the whole partition gave 31,246 cells in 4,452 um2, which set
the first core at 166.27 um by 82.08 um. Scan flops, the clock tree and hold
buffers then raised the routed partition to 55.2%. At RTL freeze the routed
partition holds 4,727 um2 of cells, 73 um2 of taps and the macros, 7,528 um2
in all, which at 53% needs 14,204 um2: the core is 173.07 um (3,205 sites)
by 82.08 um (152 row pairs), and the die 405.49 um by 183.6 um.

Clocking
--------

``clk`` enters at the southwest corner. The trunk runs along the south channel
to the foot of the column, up the column to the die's centre and branches in
balance to the four partition clock pins (at the middle of each inner edge),
the column's registers and SRAMs, and along the channels to the port
registers. Insertion delay is at most 600 ps from the corner pin and skew at
most 100 ps over every register and SRAM clock pin of both levels. The top's
branches to the partitions are shorter by the partitions' own insertion
delay, which their timing views state. ``apb_clk`` reaches only the APB unit.

Power
-----

Supply enters through VDD and VSS bumps on a 50 um checkerboard, landing on
16 um squares of M9. M9 and M8 carry power only. The static IR budget of 3% at
1.25 times peak power is 2.4% at peak, shared as 0.6% inside a partition and
1.8% from the bumps to the partition pins and the top's cells.

Speed grade 1,200 MHz
---------------------

The DSP's faster product runs each sub-band at 1.2 GHz, so release 1.2
builds the block a second time with ``clk`` at 833.3 ps. The function is
that of release 1.1, CONTROL included, and every cycle count in this
specification holds for both grades: one symbol every 128 cycles, 24 cycles
on the common-phase path and 290 cycles from ``in_`` to ``out_``. Outline,
partition placement, pins and pin order are the release's at both levels,
so a chip floorplan takes either grade.

* The sign-off names are ``feq_part_1200`` and ``feq_top_1200``. The modules
  stay ``feq_part`` and ``feq_top``, and the clocks, the modes and the port
  prefixes are the release's.
* ``clk`` is 833.3 ps in functional mode. ``apb_clk`` stays at 10 ns, and
  both clocks run at 10 ns in shift mode.
* Uncertainty (25 ps setup, 10 ps hold), the 5% derates, the SRAMs' 10% and
  the corners are unchanged.
* The partition is built from the released RTL, which ECO 1 does not touch,
  and the top from the ECO 1 copy, both synthesized for 833.3 ps. The grade
  has constraint files and build folders of its own and runs the release's
  flow scripts and settings, so release 1.0 and ECO 1 build as before.

Budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~

The FFT's and the demapper's port timing does not shrink with our period, so
``in_`` keeps 400 ps and ``out_`` 355 ps outside. Every other budget that
follows the period is derived again by the release's rule:

=============================================== ============================ ============================
budget                                          1.125 GHz                    1.2 GHz
=============================================== ============================ ============================
``in_*`` to the first register                  888.9 - 400 - 25 = 463.9 ps  833.3 - 400 - 25 = 408.3 ps
last register to ``out_*``                      888.9 - 355 - 25 = 508.9 ps  833.3 - 355 - 25 = 453.3 ps
top's share of a partition crossing (45%)       0.45 x 888.9 = 400 ps        0.45 x 833.3 = 375 ps
top's share over the 288 ps hop                 400 - 288 = 112 ps           375 - 288 = 87 ps
partition pin to its port register              888.9 - 400 - 25 = 463.9 ps  833.3 - 375 - 25 = 433.3 ps
scan ports in functional mode (a tenth)         88.9 ps                      83.3 ps
reset wire to the synchronizers (one period)    888.9 ps                     833.3 ps
settings and status crossing (one period)       888.9 ps                     833.3 ps
=============================================== ============================ ============================

The stream budgets are less the register's setup and the skew. Both stream
ports stay single register-to-port hops, as in the release. The partition
crossing keeps its 288 ps hop at the slow corner with 87 ps to spare.

Figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A count of cycles is the same in both grades, and its time follows the
period. A bound that is set in ns or in ``apb_clk`` cycles comes to a
different number of ``clk`` cycles in each grade. We convert it at the
period of the constraints and round a minimum length or an upper bound up to
whole cycles, after dropping an excess under 0.01 cycle.

=========================================== ==================== ========================== ==========================
figure                                      rule                 888.9 ps                   833.3 ps
=========================================== ==================== ========================== ==========================
symbol interval                             128 cycles           113.8 ns                   106.7 ns
throughput                                  one symbol in 128    1.125 GHz / 128 =          1.2 GHz / 128 =
                                            cycles               8.79 M symbols/s           9.375 M symbols/s
                                                                 (4.50 G bins/s)            (4.80 G bins/s)
``in_`` to ``out_``                         290 cycles           257.8 ns                   241.7 ns
common-phase path                           24 cycles            21.3 ns                    20.0 ns
update ready at M = 2, ``U(2)``             2,536 cycles         2.254 us                   2.113 us
update goal                                 4,865 cycles         4.324 us                   4.054 us
training pairs 40 symbols apart             5,120 cycles         4.551 us                   4.267 us
reset minimum                               4 ``apb_clk``        40 / 0.8889 = 44.999,      40 / 0.8333 = 48.002,
                                            cycles (40 ns)       so 45 cycles               so 48 cycles
input accepted after ``rst_n`` rises        5 ``apb_clk`` plus   50 / 0.8889 + 8 = 64.249,  50 / 0.8333 + 8 = 68.002,
                                            8 ``clk`` cycles     so 65 cycles (57.1 ns)     so 68 cycles (56.7 ns)
settings word arrives, earliest             more than 1          10 / 0.8889 + 2 = 13.25    10 / 0.8333 + 2 = 14.0005
                                            ``apb_clk`` plus 2
                                            ``clk`` cycles
settings word arrives, latest               8 ``apb_clk`` plus   80 / 0.8889 + 8 = 97.999,  80 / 0.8333 + 8 = 104.004,
                                            8 ``clk`` cycles     so 98 cycles               so 104 cycles
STATUS shows a change of the ``clk`` side   10 ``apb_clk`` plus  100 / 0.8889 = 112.499,    100 / 0.8333 = 120.005,
                                            12 ``clk`` cycles    so 113 + 12 = 125 cycles   so 120 + 12 = 132 cycles
=========================================== ==================== ========================== ==========================

The settings word's arrival at the ``clk`` side is counted from the end of
the access phase of a WINDOW or CONTROL write. Its latest arrival is the
bound that decides which symbol a CONTROL write applies to (interface
specification, Where requests meet). The STATUS figure is the age at which the testbench judges a STATUS
read: 10 ``apb_clk`` cycles for the transfer and 12 ``clk`` cycles for the
input stages and status registers.

The period is given to 0.1 ps, so 833.3 ps is 0.03 ps shorter than a
period of exactly 1.2 GHz, and 10 ns comes to 12.0005 cycles. The excess of
a few thousandths of a cycle is dropped before rounding up, so the counts at
833.3 ps are those of 1.2 GHz. The testbench derives its STATUS lag and its
sweep of a CONTROL write from its own clk period by the same rule, and gets
the release's counts at 888.9 ps.

SRAM access within the cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path out of a macro ends at the first register, and every path into
one starts at a register, so the macros' access and setup are budgeted and
not closed by moving logic. The kit's Liberty views of ``fakeram7_128x64``
and ``fakeregfile_128x64`` give the same figures for both macros and for
both ports of the two-port one:

=================================== ============================== ==========================
figure                              Liberty (typical view)         in the constraints
=================================== ============================== ==========================
clock to read data                  218 ps at every slew and load  239.8 ps (10% late derate)
setup of address, data and enables  50 ps                          50 ps
hold of address, data and enables   50 ps                          50 ps
read data transition                9 ps at 5 fF, 227 ps at 500 fF
minimum clock period                157 ps
=================================== ============================== ==========================

The constraints derate the macros' delays and not their checks, so setup and
hold keep 50 ps. What is left of the cycle after 25 ps of uncertainty:

====================================== ============================== ==============================
path                                   888.9 ps                       833.3 ps
====================================== ============================== ==============================
macro read data to the first register  888.9 - 25 - 239.8 = 624.1 ps  833.3 - 25 - 239.8 = 568.5 ps
register to a macro input              888.9 - 25 - 50 = 813.9 ps     833.3 - 25 - 50 = 758.3 ps
====================================== ============================== ==============================

The first is what the wire, the reorder's lane select and the register's
setup may take, and the second what the register's clock to output and the
wire may take. Both are further reduced by the skew between the macro's
clock pin and the register's, at most 100 ps. The access takes less than a
third of the grade's cycle. Hold at the macro inputs does not depend on the period. The
macros have only a typical view, which stands in at every corner, so every
SRAM figure at SS and FF is an estimate.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade runs the same cycles with the same activity, so the dynamic energy
of a cycle is unchanged and dynamic power rises with the frequency. Leakage
does not. In release 1.1 the peak window drew 172.7 mW over the die, of
which the per-instance table of sign-off power gives 5.4 mW of leakage
(1.1 mW in the top's own cells and 1.1 mW in each partition)::

    dynamic at 1.125 GHz     172.7 - 5.4            = 167.3 mW
    dynamic at 1.2 GHz       167.3 x 1.2 / 1.125    = 178.5 mW
    peak at 1.2 GHz          178.5 + 5.4            = 183.9 mW, about 184 mW

Static drop is proportional to the current at a fixed supply, so the
release's drops scale by 183.9 / 172.7 = 1.065:

=========================================== ================ ================ ========
static IR drop                              release 1.1      1.2 GHz          limit
                                            (measured)       (estimate)
=========================================== ================ ================ ========
both levels, 1.25 x peak, VDD               1.27%            1.35%            3%
both levels, 1.25 x peak, VSS               1.34%            1.43%            3%
partition at peak                           0.281%           0.30%            0.6%
top at peak                                 0.859%           0.91%            1.8%
=========================================== ================ ================ ========

Every figure rests on the SRAMs' typical view and is an estimate. The
grade's own peak comes from its own workload run at 833.3 ps, and the IR
check at 1.25 times that peak must stay within 3% per rail, shared between
the levels as in the release.

Closing the partition at 833.3 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed flat at 833.3 ps, the release 1.1 layouts miss setup by 22.7 ps at
SS on the rotator multiplier (``phasor_current`` to ``s152_re_low``) inside
a partition. Every path loses 55.6 ps against 888.9 ps, so the top's own
worst path of +74.0 ps in the release (the common-phase squaring, ``s13``
to ``s14``) would keep +18.4 ps. The partition must find about
25 ps, 22.7 ps to reach zero and a small margin, and most of it lies in the
rotator's and the equalizer's products. We plan to take it from the layout,
in this order:

* SLVT cells on the critical stages. The release uses 16.5% over both
  levels, and the ceiling is 28%.
* Useful skew where a stage has slack on one side, by launching it earlier
  or capturing it later.
* The rotator's multipliers placed against their phasor and data registers,
  and the equalizer's against theirs.
* Clock gates placed at their flops.

Logic moves between register stages only where a report shows a stage that
no layout closes. Such a move changes no latency at any port and keeps the
common-phase path at 24 cycles, because the testbench and the model are held
as released, and the port cycles that the partition bench checks stay as
they are. It is a patch applied after ECO 1's to a copy of the sources, and
the grade's partition is then built from that copy with a design file of its
own.

Closure
~~~~~~~

None of these steps and no logic move were needed. Synthesis given the
shorter period maps the products' critical stages to faster cells (18.8% of
the partition's synthesized cells are SLVT, against 16.0% at 888.9 ps), and
the release's own repair at the clock tree and global route closes the rest.
At the partition's slow corner the worst slack goes from -22.5 ps after
placement (ideal clocks, no repair) to +17.5 ps after the clock tree,
+24.4 ps after global route and +30.9 ps on the routed database. The top
closes at +67.3 ps, the flat check of both levels at +30.9 ps (setup, SS)
and +11.0 ps (hold, FF), and SLVT cells are 22.3% of both levels' cells
against the ceiling of 28%. The run record "Grade 1,200 MHz closure" has the
stages and paths, and the sign-off figures are in the release notes of
release 1.2.

Spare cells and ECO 2 (release 1.3)
-----------------------------------

Before the 1,200 MHz grade goes to a mask set, both of its levels get spare
cells, so that later fixes can be made in metal alone. The first such fix is
ECO 2, which removes the hazard that releases 1.1 and 1.2 only specify: HOLD
set after a training or malformed symbol's load held a phasor without
meaning. Release 1.3 is the grade with spares (``feq_part_spares``,
``feq_top_spares``) and ECO 2 made on the spares top's routed database
(``feq_top_eco2``). Sources, constraints, clocks, modes, port prefixes and
limits are the grade's, and so are every target and cycle count. Spares are a
flow setting whose default is none, so releases 1.0 to 1.2 build as before.

Phasor meaning
~~~~~~~~~~~~~~

The rule is in the interface specification (Phasor meaning). The top must
know, at each load of the stage 21 register, whether the symbol behind it is
a well-formed data symbol. The partitions' correlation ports carry no class,
a load comes 23 cycles after the symbol's 128th beat at ``in_``, and the next
symbol may start before it. Two ways were weighed:

* Carry the class to the load. A 7-bit beat count at the column stage
  follows the partitions' own, so the top sees each 128th beat, 21 cycles
  before the load it causes. The class is taken there (training from beat
  0's flag) and set bad when a 129th beat follows before the load. That is
  10 flops: the count, the class of the current symbol, the class of the
  load under way and the mark.
* Mark the meaning when the reorder sees the class. The reorder sees a
  symbol's beat 0 eight cycles after its load, and its 129th beat about 285
  cycles after beat 0, later than the next symbol's load (278 cycles for
  symbols back to back). A long symbol would then be held once before its
  mark is cleared, which breaks the rule, and a flag is still needed to tell
  whether the register took that symbol's phasor.

The first is the cheaper that meets the rule, so ECO 2 carries the class.
The logic sits in ``feq_cpe`` and reads the column stage that feeds the
partitions (``u_top_in.part_valid``, ``part_sym``, ``part_train``):

=================== ===== ====================================================
register            bits  content
=================== ===== ====================================================
``beat_count``      7     index of the last beat at the column stage, as the
                          partitions count it (cleared by ``in_sym``)
``symbol_bad``      1     the current symbol is a training one or has had a
                          129th beat
``load_bad``        1     class of the load under way: taken at the 128th
                          beat, set by a 129th before the load
``phasor_meaning``  1     the stage 21 register's mark, set by ``rst_n``
=================== ===== ====================================================

HOLD as the stage 21 register sees it becomes
``CPE_HOLD & (phasor_meaning | load_bad)``, and at each load the mark takes
``CPE_BYPASS | (hold ? phasor_meaning : ~load_bad)``. Loads are at least 128
cycles apart and the class is taken 21 cycles before each, so one
``load_bad`` serves every load. Every other register and all 64 phasor bits'
per-bit logic stay as they are.

The count
~~~~~~~~~

The ECO 2 copy synthesized at 833.3 ps adds 10 flops (``DFFHQNx1``) and 43
gates that serve only them (14 INV, 8 AO32, 5 OA211, 3 AO21, 3 NAND2, 2 AND2,
2 AND3 and one each of AND4, AND5, AO33, OAI22, OR3 and XOR2), and one NAND2
that joins the new hold into the stage 21 load term (``make eco2-count``).
The metal-only patch maps the same logic onto spare types by hand:

=========== ===== ============== ==========================================
type        patch needed near    use
                  the change
=========== ===== ============== ==========================================
scan flop   10    20             ``beat_count``, ``symbol_bad``,
                                 ``load_bad``, ``phasor_meaning``
INV         14    28             polarities and the meaning's reset
NAND2       11    22             the count's step and carry, the beat
                                 decodes, the mark, ID bit 1
NOR2        11    22             products of count bits, resets
OAI22       7     14             the count's next state
AOI22       6     12             the class, mark and hold terms
XOR2        5     10             the count's sums
BUF         2     4              the two nets that reach all six upper
                                 count bits
=========== ===== ============== ==========================================

The groups within 30 um of the cells that ECO 2 changes must hold twice the
patch's count of each type, so a second fix of the same size can follow.

Spare cells
~~~~~~~~~~~

A group holds two each of NAND2, NOR2 and INV, one each of BUF, AOI22, OAI22
and XOR2, one scan flop, and a TIELO and a TIEHI: 13 cells and 1.43 um2. The
flow takes the threshold and drive that most of the level's logic cells have
(RVT at x1 at both levels, 50% and 55% RVT, 73% and 75% x1); the kit has no
BUFx1, so the buffer is BUFx2, and the flop is the scan flop that the scan
swap uses (``SDFHx1``).

* Every gate input is tied through the group's own tie cell by a short wire
  (NAND2 and AOI22 inputs high, the rest low), so a fix cuts and adds short
  wires only. Gates and ties are ``dont_touch``, so repair and buffering
  leave them in place.
* A spare flop is clocked from the tree's free branch, not through a clock
  gate, with D tied low, SE on ``scan_en``, and SI and SO in the level's
  chains of its clock, so it is shifted, balanced and timed like any other
  flop. The two groups nearest the APB logic hold an ``apb_clk`` flop and
  join the ``apb_clk`` chain. Flops are left free for the tree builder. The
  kit's scan flops have no asynchronous reset, so a used spare flop gets its
  synchronous reset from spare gates, as every register of the design does.
* Groups are placed on a grid after global placement and before the scan
  stitch, legalized and fixed. Every stage from the stitch on stops when a
  spare has been removed or resized.
* Partition: a grid of 17.31 um by 16.42 um over the whole core outside the
  macros and their halos, 45 groups, 64.3 um2 or 1.33% of the standard-cell
  area; utilization rises from 53.2% to 53.7%.
* Top: a grid of 19.78 um by 18.36 um over the column and the register rows
  at each channel mouth, half steps within 10 um of the cells that ECO 2
  changes, extra groups about the APB, common-phase and reorder control, and
  groups that close the gaps: 48 groups, 68.6 um2 or 2.41% of the top's
  standard cells. The long channels hold only repeaters and clock buffers,
  so they get no groups, and a fix there uses the nearest mouth or column
  group.
* Distance: every standard-cell site of the covered region (the whole core
  of the partition, the column and the mouths' register rows at the top)
  lies within 15 um of a group. Spare area is 0.5% to 3% of the level's
  standard-cell area, measured on the built layout.

The spare inventory (``scripts/spare_inventory.tcl``) runs in the own checks
of every level with spares. It reads the final database and checks the
count and mix of every group, the flops' clock, scan enable and chain, the
largest distance from a site of the covered region to the nearest group,
the spare area, utilization with and without spares, the used and free
spares, and the count near the ECO 2 logic against the table above.

Metal-only change
~~~~~~~~~~~~~~~~~

ECO 2 is made on ``feq_top_spares``' routed database. The ECO 2 synthesis is
the reference, not the patch: its changed compare points include all 64
phasor flops, and rebuilding their cones would take hundreds of cells. The
patch is made by hand at the nets that the 64 bits share. The stage 21 load
term takes the new hold in place of CPE_HOLD (one input pin is cut), the
meaning logic is built on spares, and the ID read terms of bits 0 and 1 are
changed. Every released per-bit cell is kept. A script places the patch's
cells on free spares found by query, nearest first, and connects them; the
equivalence checker proves the patched netlist equal to the ECO 2 synthesis
before routing. Only the changed nets are routed, every other net held as
it is, so no cell is added, removed, moved or resized, fill stays, and M7 to
M9 with V6 to V9 do not change.

Power recovery (release 1.4)
----------------------------

Release 1.4 (``feq_part_lp``, ``feq_top_lp``) is the 1,200 MHz grade with
ECO 1 and ECO 2 in its RTL, built for lower power. Its function, cycle counts,
ports and registers are those of release 1.3, and ID reads 0x46455102. The
power changes are patches of their own (``lp/``), applied after ECO 2's to a
copy of the sources, so releases 1.0 to 1.3 build as before.

Column read
~~~~~~~~~~~

In every issue cycle of the determinant and coefficient phases the inversion
needs the words of the group's newest bin, which its operand multiplexers take
straight from both column SRAM outputs. The sequencer asks for that bin two
cycles ahead, and ``col_rd_en`` and ``col_rd_addr`` carry the read to the
SRAMs one cycle ahead. Release 1.3 reads in every such cycle, so at
``INV_MULTS`` = 2 each bin is read 4 times running in the determinant phase
and 8 times in the coefficient phase. An SRAM keeps its read data until its
next read, so release 1.4 drops a read of the address that was read last. The
SRAM's clock gate then stays closed, and the words at the inversion's operand
inputs are the same in every cycle as in release 1.3.

The two units share three signals:

=============== =============================== ===================================================
signal          source                          meaning
=============== =============================== ===================================================
``col_wr``      ``feq_avg`` (``wr_valid``)      a column SRAM is written in this cycle
``col_wr_next`` ``feq_avg`` (``product_valid``) a column SRAM is written in the next cycle
``col_held``    ``feq_inv``, register           both SRAM outputs hold the words at ``col_rd_addr``
=============== =============================== ===================================================

At the end of a cycle both outputs hold the words at ``col_rd_addr`` when the
cycle has no column write and either reads (``col_rd_en``) or started with
``col_held`` set. ``col_held`` takes that value at every clock edge and is
cleared by ``rst_n``. A read that the sequencer asks for is dropped, and
``col_rd_en`` stays low in its cycle, when all three hold:

* its address is ``col_rd_addr``,
* both outputs hold the words at that address at the end of the current cycle,
* ``col_wr_next`` is low, so no column write falls in the read's own cycle.

A dropped read leaves ``col_rd_addr`` as it is. The cases are these:

* Write since the last read. A write to either SRAM clears ``col_held``,
  because it can change the held word, so the next read goes to both SRAMs.
  One flag serves both SRAMs because column writes come only while a training
  pair is averaged. A training symbol that starts during an update is
  dropped, and the last edge-bin write comes about 18 cycles after the Y
  symbol's last beat, before the update starts 40 cycles after it. A flag per
  SRAM would therefore save no read.
* Read in a write cycle. The write takes the address of both SRAMs, so the
  written SRAM loses the read and keeps its output, and the other one reads
  at the write address. Such a read is never dropped, so both happen as in
  release 1.3, and ``col_held`` is cleared.
* Reset. ``rst_n`` clears ``col_held`` and ``col_rd_en`` at any time, so the
  first read after reset always goes to the SRAMs, whatever a cut update left
  at their outputs.
* Address change. A new bin, a new group and the start of an update (bin 0
  of group 0, also when a start pulse restarts an update) are read.
* Phase boundaries. The square, seed, Newton and inverse phases read nothing
  and leave ``col_held`` set. The determinant phase ends at bin 7 and the
  coefficient phase starts at bin 0 of the same group, and the next group
  starts at a new address, so the first read of every phase goes to the SRAMs.

Each phase that reads takes each of its group's eight bins once, so an update
reads each column SRAM 16 times a group and 256 times in all, for every
``INV_MULTS``. At ``INV_MULTS`` = 2 that is 256 of the update's 2,496 cycles
(10.3%), against 1,536 (61.5%) in release 1.3. With the first partition
sign-off's SRAM figures at 1.125 GHz (0.13 mW idle, 3.16 mW with a read in
every cycle), each column SRAM falls from about 1.99 mW to 0.44 mW in the peak
window. A partition saves about 3.1 mW at 1.125 GHz and 3.3 mW at 1.2 GHz
(estimates, typical-only SRAM views).

Clock gating
~~~~~~~~~~~~

Every register bank of eight or more flops that loads under an enable in
release 1.3 is clocked through a gate of its own, the project's wrapper
``feq_clock_gate`` (``lp/lp_3_gating.patch``). The gate's enable is the
condition under which the bank loads in release 1.3, so every register holds
the value of release 1.3 in every cycle and no reader can see the change.
Banks that load under one enable share a gate. Where the bank's fields load
under several conditions (a bin's store in ``feq_inv``), the gate is open on
any of them and the fields keep their own selects behind it. No unit is
gated as a whole on a symbol flag, and the SRAM wrappers and the data gates
of ``feq_cpe`` and ``feq_edge`` stay as they are.

=========== ================================================ ========================================== ====== =====
unit        bank                                             enable (load condition of release 1.3)     flops  gates
=========== ================================================ ========================================== ====== =====
feq_in      ``s0_k``, ``s0_ref``, ``prbs_next``              ``in_valid``                               20     1
feq_ls      ``ls_col_y``, ``ls_k``, ``ls_data``              ``s0_valid & train_valid``                 48     1
feq_avg     ``line``                                         ``line_shift``                             520    1
feq_avg     ``head_x``, ``head_y``                           ``head_x_shift``, ``head_y_shift``         640    2
feq_avg     ``lower_port``, ``upper_port``                   ``edge_lo_in_valid``, ``edge_hi_in_valid`` 80     2
feq_avg     ``lower``                                        ``lower_load | head_shift``                160    1
feq_avg     ``upper``                                        ``upper_load``                             120    1
feq_avg     ``edge_lo_out_data``, ``edge_hi_out_data``       ``burst_step``                             80     1
feq_avg     sum stage and the parts' ``group_sum``           ``slot_valid``                             165    1
feq_avg     total stage and the parts' ``window_sum``        ``sum_valid``                              77     1
feq_avg     product stage and the parts' products            ``total_valid``                            132    1
feq_avg     ``wr_addr`` and the parts' ``average``           ``product_valid``                          71     1
feq_inv     sequencer (``run`` to ``wait_count``)            ``start | run``, or reset                  18     1
feq_inv     one bin's store (``store_re`` to ``store_seed``) a write of any field of the bin            71     8
feq_inv     one field of ``coef_wr_data``                    a write of that field                      12     8
feq_inv     ``pair_hold``                                    a first pair sum of a determinant          34     1
feq_inv     ``u_norm.det_re``                                ``in_valid & ~in_imag``                    34     1
feq_pilot   ``s7_sum``                                       ``s6_first | s6_pilot``                    84     1
feq_pilot   ``cpe_corr_*``                                   ``s7_last``                                84     1
feq_rot     ``phasor_next``                                  ``phasor_in_valid``, or reset              64     1
feq_rot     ``phasor_current``                               ``d150_sym``, or reset                     64     1
feq_delay   ``head_time``, ``head_train``                    ``pop | push & ~head_valid``               9      1
feq_delay   ``tail_time``, ``tail_train``                    ``push``                                   9      1
feq_apb     ``updates``                                      ``update_done``, or reset                  8      1
feq_apb     ``dropped``                                      ``drop`` below 255, or reset               8      1
feq_apb     ``status_hold``                                  ``clk_bridge_rst_n & status_start``        20     1
feq_apb     ``status_value`` (``apb_clk``)                   ``apb_bridge_rst_n``, request, no ack      20     1
=========== ================================================ ========================================== ====== =====

A partition gets 39 gates and the top 4. The flops behind a gate, counted
on the synthesized netlists by ``make gating-report-lp``, are these:

=========== ===== ===== ====== ====================================
unit        flops gated share  left without a gate
=========== ===== ===== ====== ====================================
u_avg       2,139 2,045 95.6%  edge steps, slot and lag registers
u_inv       1,274 750   58.9%  the plan, issue, multiplier and sum
                               pipelines, which load every cycle
u_eq        410   0     0%     every stage loads every cycle
u_rot       438   128   29.2%  port, product and output registers
u_pilot     248   168   67.7%  the pilot terms ``s6_term``
u_delay     125   18    14.4%  counters and output registers
u_coef      98    0     0%     loads every cycle
u_in        55    20    36.4%  port registers
u_ls        49    48    98.0%  ``ls_valid``
u_ctrl      24    0     0%     no bank of eight
partition   4,861 3,177 65.4%
u_cpe       1,745 1,722 98.7%  release 1.3's data gate
u_edge      492   480   97.6%  release 1.3's data gate
u_apb       108   56    51.9%  no bank of eight
u_reorder   311   0     0%     loads every cycle at line rate
u_top_in    263   0     0%     loads every cycle at line rate
u_top_out   262   0     0%     loads every cycle at line rate
u_reset     10    0     0%     synchronizers
top         3,191 2,258 70.8%
=========== ===== ===== ====== ====================================

Three banks that could load less often were kept on their release 1.3
enables, because their value would then differ from release 1.3 in cycles
that nothing reads, and the proof below would need more than the gates as
enables: the pilot terms ``s6_term`` (72 flops, read only on a pilot), the
phasor port register ``phasor_in`` (64 flops, read only under
``phasor_in_valid``) and the reorder write data (128 flops). ``feq_cpe``'s
stage 21 register keeps its load enable inside the unit's data gate, which
is open for 13 cycles a symbol.

Reset and scan. Registers reset synchronously, so a gate whose flops have a
reset has ``~rst_n`` in its enable and is open for the whole reset. Every
gate has its test enable on ``scan_en``, so shift clocks every flop in both
clock domains. ``u_apb``'s ``status_value`` gate runs on ``apb_clk``, so
``scan_en`` reaches an ``apb_clk`` gate as well as flops. In functional mode
``scan_en`` is 0 and each gate follows its enable. The common-phase path
keeps its 24 cycles (``make check-cpe-path-lp``).

Proof. ``make lp-proof`` proves each level's synthesized netlist of the power
copy equal to the RTL of the reference copy, which has every patch of
``lp/`` but the gating's, with every clock gate taken as the load enable of
the flops that it clocks. ``scan_en`` is held at 0, registers pair by
behaviour, and every power-up state of the netlist must act as one of the
reference's. The top's proof lists both clocks, so it
does not check the crossings, which sign-off's crossing check covers. The
column read patch changes the column macros' pins, so this proof does not
cover it. Its own unit bench does. ``make lp-proof-fault`` synthesizes the
copy with the gate of ``phasor_next`` closed in reset
(``tests/faults/gate_closed_in_reset.patch``) and passes only when the proof
finds the difference. The locked benches pass with that fault, because the
first phasor always arrives before the rotator reads ``phasor_next``.

Gating report. ``make gating-report-lp`` writes each unit's share of gated
flops and each gate's fanout in ``build/lp_gating``, from
``build/synth_lp`` or a routed netlist (``GATING_PART_NETLIST``,
``GATING_TOP_NETLIST``). It fails on a gate that clocks no macro and fewer
than eight flops, a gate whose test enable does not come from ``scan_en``, a
gate behind another gate, and an instance written twice.
``make gating-report-fault`` runs it on a netlist with the delay line's
head gate cut to seven flops and one flop written twice, and passes only when
it fails.

Layout and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels keep release 1.3's outline, pins, pin order, macro placement and
spare grid, and are built by the release's flow with three settings of
their own (``make lp``): spare groups (``SPARES=groups``), hold repaired in
shift too (``SCAN_EN_SHIFT=timed``), and power recovery after routing
(``RECOVER=power``).

The clock gates are placed by the placer with their flops, and the tree
builder balances the gated subtrees against the ungated flops, so the gates'
clock pins sit about 100 ps up the tree from the flops that they feed. The
enable paths therefore end about 100 ps earlier than a register's, which the
layout's setup figures include.

Recovery runs on the routed database, ahead of the post-route repair. Every
cell off the clock network whose setup slack at SS stays at 24 ps or more
takes a slower threshold voltage (SLVT to RVT or LVT, LVT to RVT). The kit
draws a cell alike at every threshold voltage, so these swaps keep their
wires. Cells with a few loads whose slack stays at 32 ps or more then take a
smaller size of the same threshold voltage, and their nets are routed again.
Each change is timed at once, on the cell's paths and its drivers', and is
taken back if a setup slack falls under its target, a hold slack at FF under
5 ps, or a slew on its nets over 80 ps. Closure rounds after routing take
back every changed cell on a path under 22 ps. Spares, clock gates, flops,
ties, port buffers and hold buffers keep their cells.

The goal is the lowest of sign-off's, the flow's and the flat check's setup
figures at SS, which must stay at 20 ps or more. The flat check reads about
the flow's figure, and sign-off about 6 ps more, so the flow keeps 22 ps. The
stage's report is ``reports/recover.rpt`` of each level, and the run record
"Power recovery after routing" gives the trials that set its targets.

Compact outline (release 1.5)
-----------------------------

Release 1.5 builds release 1.4's power copy, unchanged, on a smaller outline
(``make compact``, ``feq_part_compact`` and ``feq_top_compact``). Function,
ports, registers, clocks, port budgets and cycle counts are release 1.4's.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

A partition is 149.202 um by 82.08 um (2,763 sites by 304 rows) and holds
its cells, taps and macros at 62% of its core, against 53% in every earlier
release. The die is 357.858 um by 183.6 um in release 1.4's arrangement,
with 10.8 um west and east channels. The settings that differ from the
release's are in ``flow/compact/``: outline, coefficient bank position,
placement target, global route reserves, scan order, SRAM clock gates, grid
offsets of the top and the setup margins.

Setup floor
~~~~~~~~~~~

Each level keeps at least 30 ps of setup slack at SS in the functional mode
on its flow's routed report, on sign-off's figure and on the flat timing
paths that end in it (``make check-floor-compact``). The top gets there
through its repair target after global routing and recovers no power. The
partition recovers to the floor, with the context that a first compact top
gives its pins (the latest arrival and largest slew of each pin group over
the four instances) and with margins at the endpoints whose flat slack
differs between the instances, in its layout constraints.

Hold buffers
~~~~~~~~~~~~

The partition holds at most 1,300 hold buffers
(``make check-hold-buffers-compact``). Its scan chains run through the flops
of one clock gate before the next, and the clock gates of its SRAMs take
their clock one stage higher in the tree than the tree builder left them.

Long symbols (release 1.6)
--------------------------

Release 1.6 is ECO 3 on the routed compact top (``feq_top_eco3``), with the
compact partition's database and views unchanged. The rule is in the
interface specification (Long symbols). Function, registers, clocks, port
budgets and cycle counts are release 1.5's apart from the drop, STATUS.LONG
and ID 0x46455103.

Column stage
~~~~~~~~~~~~

The column stage in ``feq_top_in`` already takes each beat from the port
registers only after the start. It now also drops a beat without ``in_sym``
when the symbol at the column stage has 128 accepted beats. That count is
the 7-bit ``beat_count`` that ECO 2 put into ``feq_cpe``, which follows the
column stage's output one cycle behind its input, so ``feq_cpe`` gives the
column stage ``beat_full``:

=================== ============================================================
signal              meaning
=================== ============================================================
``beat_full``       128 beats of the symbol are accepted: ``beat_count`` is 127
                    and no ``in_sym`` beat is at the column stage's output, or
                    it is 126 and a beat without ``in_sym`` is there
``beat_drop``       ``port_valid & ~port_sym & started & beat_full``, the beat
                    at the column stage's input is dropped
=================== ============================================================

A dropped beat leaves ``part_valid``, ``part_sym`` and ``part_train`` low,
so the partitions never count past 128 and the top's own beat count never
wraps. ECO 2's 129th-beat term in ``feq_cpe`` (``beat_over``), which can no
longer occur, becomes ``beat_drop`` registered once (``drop_seen``), which
is high in the cycle in which the dropped beat would have been at the
column stage's output. The class registers therefore see a dropped beat in
the same cycle as ECO 2 saw a 129th beat, and the rule of the class (a beat
dropped at ``in_`` no later than ``t + 20``) is release 1.3's.

Status word
~~~~~~~~~~~

The status word grows from 20 to 21 bits, with LONG as bit 20 of the word
and bit 4 of STATUS. Its handshake and timing are unchanged.

=================== ====== ========= =============================================
register            bits   clock     content
=================== ====== ========= =============================================
``long_symbol``     1      ``clk``   LONG, set by ``beat_drop``, cleared by the
                                     ``clk`` side's ``rst_n``
``long_hold``       1      ``clk``   bit 20 of the word, loaded with the other
                                     20 bits when a transfer starts
``long_value``      1      ``apb``   bit 20 on the APB side, loaded with the
                                     other 20 bits from ``long_hold``
``drop_seen``       1      ``clk``   ``beat_drop`` one cycle later, for the class,
                                     cleared by ``rst_n``
=================== ====== ========= =============================================

The two word bits are loaded by an enable of their own, from the same
load conditions as the 20 gated bits, because a spare flop is clocked
straight from the tree.

Metal-only change
~~~~~~~~~~~~~~~~~

The ECO 3 copy synthesized at 833.3 ps adds 4 flops and 9 gates that serve
only them (``make eco3-count``). The change is made on the compact top's
spare groups as a hand-written patch of 27 spare cells: 4 scan flops (one of
the ``apb_clk`` group near the APB logic), 6 INV, 6 NAND2, 6 NOR2, 3 AOI22
and 2 OAI22, of the compact top's 598 spare cells in 46 groups. The patch
reads the column stage's refusal term and the class registers' old load
enable in place of the start flag and the beat decode, whose nets have
wires on M7, so that the change stays on M1 to M6. ``eco/README.rst``
lists its cells and cuts.

Register files (release 1.7)
----------------------------

Release 1.7 builds release 1.6's function with every one of its 40 macros a
two-port 128x64 register file of the kit (``fakeregfile_128x64``, 8.36 um by
33.6 um) in place of the single-port SRAM (``fakeram7_128x64``, 16.72 um by
21.6 um). Six macros of each partition and the eight reorder macros of the
top change, and the two delay macros of each partition were register files
already. The levels are ``feq_part_rf`` and ``feq_top_rf`` (``make rf``).
Function, ports, registers, clocks, port budgets and cycle counts are
release 1.6's, and ID reads 0x46455103. The RTL is the power copy with the
ECO 3 patch and one patch of the derivative's own (``rf/``), which changes
only the single-port wrapper ``feq_sram_sp``. ``make rf-rtl-diff`` compares
every RTL file with the ECO 3 copy and fails when any other file differs.

Wrapper
~~~~~~~

``feq_sram_sp`` keeps its ports and its behaviour: a write cycle writes the
word and leaves ``rdata`` unchanged, a read cycle returns the word on the
next cycle, and an idle cycle leaves ``rdata`` unchanged. A write drives the
register file's write port and a read its read port, each clocked through a
clock gate of its own. The macro's port enables carry the same terms as the
gates' enables and no ``scan_en`` term:

=========== =========== ============ =========== ============ ============ ==================================
cycle       ``ce, we``  write gate   read gate   ``wen_in``   ``ren_in``   result
=========== =========== ============ =========== ============ ============ ==================================
write       1, 1        open         closed      1            0            word written, ``rdata`` unchanged
read        1, 0        closed       open        0            1            word on ``rdata`` after the edge
idle        0, any      closed       closed      0            0            nothing changes
scan shift  any         open         open        ``ce & we``  ``ce & ~we`` at most one port acts
=========== =========== ============ =========== ============ ============ ==================================

The write gate's enable is ``ce & we`` and the read gate's ``ce & ~we``, and
``scan_en`` opens both. In scan shift both clocks therefore pulse on every
edge, while the port enables follow whatever ``ce`` and ``we`` the shifted
flops hold, so the macro does at most one operation an edge, as the
single-port SRAM did. The write mask (``wmask_in``) is tied high, because
every write carries a whole word. In the layout each register file's 64
mask pins are held by two tie cells of its own, 32 pins each, placed
outside its halo and pin keep-out and kept from the repairs.

A read and a write of one address on the same edge are undefined in the
macro, and its simulation model returns X for them. The wrapper never
drives both ports on one edge. A read on the edge after a write to the same
address returns the written word in the model. The kit's timing views have
no arc from ``wclk`` to ``rclk``, so no timing check covers that case, and
it rests on the macro's simulation model alone. The wrapper's unit bench
(``make unit-rf``) drives every row of the table, and ``make unit-rf-fault``
shows it failing a wrapper whose port enables follow ``scan_en``.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is 144.342 um by 82.08 um (2,673 sites by 304 rows,
11,847.6 um2). Its outline is derived from the density of the free rows (the
core less the macros, their halos, the pin keep-outs and the rows too short
for a tap) and not from utilization, which counts the macros. Release 1.5's
cells and taps fill 55.5% of its free rows, and would fill 55.6% of the
register-file partition's 8,553 um2. Utilization comes to about 59% and is
reported, not targeted. The placement target stays at release 1.5's 0.70.

The pin keep-out beyond each macro's halo is 1.62 um, against 2.16 um in
release 1.5. The register file's pins stand as densely along its edge as
the SRAM's did, and release 1.5's congestion map showed no crowding at any
pin edge, so the narrower strip gives the rows back release 1.5's density.
Since 33.6 um is 124.4 rows of 0.27 um, a register file counts as 125 rows,
and the upper macro of a stack stands 34.56 um above the lower one on the
2.16 um grid. Every macro has its pins (one long edge, M4) toward the logic
that it serves:

============================== ====== ========= ============== ===========================
macros                         orient x (um)    y (um)         pins face
============================== ====== ========= ============== ===========================
``u_avg.u_col_x``, ``u_col_y`` MY     0         6.48, 41.04    ``feq_avg`` and ``feq_inv``
``u_coef.g_ram[0]``, ``[1]``   MY     70.416    0, 34.56       the bank channel
``u_coef.g_ram[2]``, ``[3]``   R0     96.768    0, 34.56       the bank channel
``u_delay.g_ram[0]``, ``[1]``  MY     107.136   12.96, 47.52   ``feq_rot`` and the ports
============================== ====== ========= ============== ===========================

The coefficient banks stand against the south edge with an 18.36 um channel
between them, which holds the bank select, the coefficient register and the
equalizer. The delay stack stands against the north edge beside the second
bank's halo, so that rows run past the open end of each stack.

Top floorplan
~~~~~~~~~~~~~

The die is 344.358 um by 183.6 um (63,224 um2) in release 1.5's arrangement.
The column between the partitions is 55.674 um wide, against 59.454 um in
release 1.5. The west and east channels are 10.8 um, the south channel
6.48 um and the north margin 2.16 um. Each reorder bank is a 2 x 2 block of
register files, a west stack at MY and an east stack at R0, with every pin
facing the lane of about 8.5 um between the stacks, where the reorder's
registers stand. The lane lies on the column's middle line, so the tree's
trunk runs up the column through it. Bank 0 stands at y = 17.28 um, below
the level of the channels, and bank 1 at y = 101.52 um, above it, so that
both read out into the band where the output leaves for the east channel.

A register file's signal pins end 0.024 um from its M4 supply bars, so a
via landing from M5 onto a pin runs into the bar. For the detailed route
alone, M5 is blocked over each register file's pin column, and the router
reaches every pin along M4. The blockage stands only while the detailed
router runs. Placed earlier, it made the repairs at global route take it as
a block that the nets over it must cross, and buffer them.

Clock, scan and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition, each clock gate in front of a register file (two a
macro) takes its clock one stage higher in the tree, as in release 1.5. At
the top the tree's sink groups take both clock pins of every reorder
register file, each in the group of its clock gate. The top's chains are
ordered by clock gate within each of its four ``clk`` bands, as the
partition's have been since release 1.5, so that a shift path crosses from
one gated subtree into another only at a group's end. The partition holds
at most 1,300 hold buffers, and the top's count is reported
(``make check-hold-buffers-rf``).

Constraints
~~~~~~~~~~~

The constraints of both levels are the compact levels' line for line,
except the macro derate, which names the register file alone: 0.90 early
and 1.10 late on its cell delays, because it has only a typical view.
``make check-macro-derate`` times the clock-to-output arcs of every register
file in both modes and confirms the derate on all 40 in the flat session
and on the 8 of each level under its own constraints.

The partition's layout constraints, besides the context and the margins,
give the register files' write clocks (``wclk``) 5 ps of hold uncertainty
in place of 10 ps (``constraints/feq_part_rf_layout.sdc``). The repairs pad
every hold check 15 ps beyond the uncertainty, for the step to extracted
wires and for what the flat check loses at the partition's pins, and the
write ports' checks lie inside the partition. With the full uncertainty the
first partition held 1,301 hold buffers, 559 of them into the register
files' write data, against the cap of 1,300; with the line it holds 1,080.
Sign-off times the write ports with the full 10 ps.

Setup floor
~~~~~~~~~~~

The build follows release 1.5's order. A first partition without recovery
and a first top on it give the partition's context at each pin group, a
probe partition recovered under that context is timed flat under the first
top, endpoints whose slack spreads over the four instances get margins, and
the final partition is recovered with context and margins, after which the
top is built again with no recovery. Each level keeps at least 30 ps of
setup slack at SS on its flow's routed report, on sign-off's figure and on
the flat paths that end in it (``make check-floor-rf``), and hold at FF in
both modes.

Grid
~~~~

The partition keeps the release's grid, whose wide M5 straps every 1.35 um
over each macro cross the register files' 8.26 um M4 supply bars with
straps of both nets. The top's reorder register files get a grid of their
own, with M5 straps at the core's 2.7 um pitch that put three of each net
over every bar and meet the core grid's M6. ``make check-rf-floorplan``
confirms a VDD and a VSS strap with V4 cuts over every register file of
both levels. The bumps stay on the 50 um checkerboard centred on the die,
which holds 7 by 4, 28 bumps (14 of each net), as the top's grid stage
reports.

The grid is held to the kit's view, in which every toggling macro clock pin
costs 1.345 pJ on each edge. Through the wrapper one clock pin of a register
file toggles in an access cycle, as the SRAM's one pin did, so the macros'
share of peak power is release 1.6's. In scan shift both pins toggle. Static
IR drop at 1.25 times each level's own peak and training window must stay
within 3% per rail, shared as 0.6% inside a partition and 1.8% from the
bumps (``make check-ir-rf`` and ``make check-ir-train-rf``).
