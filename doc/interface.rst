Westbury-FEQ interface
======================

This is what can be seen at the ports and registers of ``feq_top`` and of the
hardened partition ``feq_part``. The behaviour behind them is in the
Westbury-FEQ specification. Cycles are ``clk`` cycles unless stated. Both
speed grades, 1.125 GHz (release 1.1) and 1.2 GHz (release 1.2), behave
alike when counted in cycles of their own clocks. A bound given in
``apb_clk`` cycles comes to a different number of ``clk`` cycles in each
grade, and those counts are given for both.

Top-level ports
---------------

=============== ===== ====== ============================================================
port            dir   bits   function
=============== ===== ====== ============================================================
clk             in    1      main clock, 888.9 ps (1.125 GHz) or 833.3 ps (1.2 GHz),
                             enters at the southwest corner
rst_n           in    1      asynchronous reset of the ``clk`` domain, active low
in_valid        in    1      a beat is present
in_sym          in    1      beat 0 of a symbol
in_train        in    1      the beat belongs to a training symbol
in_data         in    128    lane q in bits ``32q+31 .. 32q``: bin ``128q + k``
out_valid       out   1      an output beat is present
out_sym         out   1      beat 0 of an output symbol
out_train       out   1      the output symbol is a training symbol
out_data        out   128    lane i of beat j: bin ``4j + i``
apb_clk         in    1      APB clock, 100 MHz, asynchronous to ``clk``
apb_rst_n       in    1      asynchronous reset of the APB domain, active low
apb_psel        in    1      APB select
apb_penable     in    1      APB enable (access phase)
apb_pwrite      in    1      APB write
apb_paddr       in    12     byte address
apb_pwdata      in    32     write data
apb_prdata      out   32     read data, valid in the access phase
apb_pready      out   1      always high: no wait states
apb_pslverr     out   1      error response, valid in the access phase
scan_en         in    1      scan shift enable; 0 in functional mode
scan_in         in    21     chain inputs: ``[4q+3:4q]`` partition q, ``[19:16]`` top ``clk``, ``[20]`` top ``apb_clk``
scan_out        out   21     chain outputs, same order
=============== ===== ====== ============================================================

A lane holds X I, X Q, Y I and Y Q, 8 bits each from bit 0 up, two's
complement, on input and output alike. Input and output beats of a symbol are
consecutive. ``in_train`` must be the same on all beats of a symbol; beat 0
decides. ``in_data``, ``in_sym`` and ``in_train`` are ignored while
``in_valid`` is low. While ``out_valid`` is low, ``out_sym`` and
``out_train`` are low and ``out_data`` is zero. This holds from the first
reset on, also around malformed symbols and later resets.

Beat j of the output of a symbol whose beat 0 was at ``in_`` in cycle ``t0``
is at ``out_`` in cycle ``t0 + 290 + j``.

Partition ports
---------------

=================== ===== ====== ==============================================================
port                dir   bits   function
=================== ===== ====== ==============================================================
clk                 in    1      main clock
rst_n               in    1      synchronous reset from the top, active low
part_id             in    2      quarter index q, tied at the top
in_valid            in    1      beat present, same cycle in all four partitions
in_sym              in    1      beat 0
in_train            in    1      training flag
in_data             in    32     the quarter's lane
out_valid           out   1      rotated bin present
out_sym             out   1      beat 0
out_train           out   1      training flag
out_data            out   32     the rotated bin, in the lane layout
edge_lo_out_valid   out   1      burst of bins 0 to 3
edge_lo_out_data    out   40     LS estimate ``{Y_im, Y_re, X_im, X_re}``, 10 bits each
edge_hi_out_valid   out   1      burst of bins 124 to 127
edge_hi_out_data    out   40     as ``edge_lo_out_data``
edge_lo_in_valid    in    1      lower neighbour's bins 124 to 127
edge_lo_in_data     in    40
edge_hi_in_valid    in    1      upper neighbour's bins 0 to 3
edge_hi_in_data     in    40
cpe_corr_valid      out   1      one cycle per symbol, 8 cycles after its last beat was in the input register
cpe_corr_x_re       out   21     X pilot correlation, real
cpe_corr_x_im       out   21
cpe_corr_y_re       out   21     Y pilot correlation
cpe_corr_y_im       out   21
cpe_phasor_valid    in    1      one cycle per symbol
cpe_phasor_x_re     in    16     X phasor, 14 fraction bits
cpe_phasor_x_im     in    16
cpe_phasor_y_re     in    16
cpe_phasor_y_im     in    16
cfg_window          in    4      window W, static between pairs
sts_coef_valid      out   1      the active bank holds coefficients
sts_busy            out   1      a Y symbol is accepted and its bank swap has not happened yet
sts_bank            out   1      the active bank
sts_update_done     out   1      one cycle at each bank swap
sts_drop            out   1      one cycle for each dropped training symbol
scan_en             in    1      scan shift enable
scan_in             in    4      chain inputs
scan_out            out   4      chain outputs
=================== ===== ====== ==============================================================

Every partition port is registered inside the partition. The top registers
every signal between partitions at both ends, so each crossing has a register
on each side.

As at the top, ``out_sym`` and ``out_train`` are low while ``out_valid`` is
low. Apart from the output of a malformed symbol, which is undefined,
``edge_lo_out_valid`` and ``edge_hi_out_valid`` are high only in the two
bursts that the specification places after each accepted training symbol, and
``cpe_corr_valid`` only in the cycle that the table gives for each symbol. A
reset, or input with ``in_valid`` low, raises none of these flags.

Registers
---------

The APB interface is APB3 with no wait states. ``apb_paddr[1:0]`` must be
zero. Reserved bits read as zero and ignore writes.

======= ========= ====== ============ ==================================================
offset  name      access reset        fields
======= ========= ====== ============ ==================================================
0x000   ID        RO     0x46455103   block identifier; 0x46455101 in releases 1.0 to 1.2,
                                      0x46455102 in releases 1.3 to 1.5
0x004   WINDOW    RW     0x00000005   ``[3:0]`` averaging window W; 0 acts as 1, 10 to 15 as 9
0x008   STATUS    RO     see below    state of the ``clk`` side
0x00C   CONTROL   RW     0x00000000   ``[0]`` CPE_BYPASS, ``[1]`` CPE_HOLD
======= ========= ====== ============ ==================================================

CONTROL exists from release 1.1 (ECO 1). In release 1.0 the offset 0x00C is
unmapped and answered like any other unmapped address, which is how software
tells the two apart. ID is the same in both. From release 1.3 (ECO 2) ID
reads 0x46455102, so that software can tell a top with the phasor meaning
rule below from one without it. From release 1.6 (ECO 3) ID reads 0x46455103, for
the drop of long symbols (see "Long symbols (release 1.6)").

CONTROL fields:

======= ========== =================================================================
bits    name       meaning
======= ========== =================================================================
0       CPE_BYPASS the top sends the phasor (16384, 0) to both polarizations, so the
                   rotators apply no rotation
1       CPE_HOLD   the top keeps sending the last phasor that it sent
31:2    reserved   read as zero, writes ignored
======= ========== =================================================================

BYPASS wins over HOLD. A read of CONTROL returns the APB side's register, not
the ``clk`` side's copy.

STATUS fields:

======= ========== =================================================================
bits    name       meaning
======= ========== =================================================================
0       COEF_VALID all four partitions equalize with computed coefficients
1       BUSY       a Y symbol has been accepted in some partition and its bank swap
                   has not happened yet
2       BANK       partition 0's active bank
3       MISMATCH   the four partitions' COEF_VALID, BUSY or BANK differ
4       LONG       a beat of a long symbol has been dropped since ``rst_n`` (release
                   1.6; reserved, read as zero, in earlier releases)
15:8    UPDATES    bank swaps since ``rst_n``, modulo 256
23:16   DROPPED    training symbols dropped since ``rst_n``, saturating at 255
======= ========== =================================================================

BUSY also clears when the Y symbol is cut short.

Responses:

=============================================================== ==========================
access                                                          response
=============================================================== ==========================
read or write of an address other than 0x000, 0x004, 0x008 and  PSLVERR, no effect, read 0
0x00C
write of ID or STATUS                                           PSLVERR, no effect
read of STATUS with no status taken since the last reset of      PSLVERR, read 0
either domain (this covers the ``clk`` side's reset)
any access whose setup phase is sampled while the APB registers PSLVERR, no effect, read 0
are in reset (see Resets)
write of WINDOW or CONTROL while the ``clk`` side is in reset   OKAY; sent after the reset
any other access                                                OKAY
=============================================================== ==========================

Where requests meet
-------------------

* Two WINDOW writes in quick succession: the register holds the last one, and
  the ``clk`` side receives it. A transfer in progress is finished and the
  new value is sent after it.
* WINDOW and CONTROL travel in one settings word, and a write of either
  sends the whole word. Writes of both in quick succession reach the ``clk``
  side in order, and the last word carries the last value of each.
* The settings word is sent after a write of WINDOW or CONTROL and after
  either reset ends, and at no other time. A transfer of the word starts at
  an ``apb_clk`` edge, delivers the word at most 3 ``clk`` cycles later, and
  leaves the bridge free at most 5 ``apb_clk`` plus 6 ``clk`` cycles after it
  started. A write starts its transfer at the first ``apb_clk`` edge after
  its access phase ends, or, while a transfer runs or waits, at most 1
  ``apb_clk`` cycle after the bridge is free again. The transfer after a
  reset starts at most 3 ``apb_clk`` cycles after the reset ends. So a write
  that finds the bridge free reaches the ``clk`` side at most 1 ``apb_clk``
  plus 3 ``clk`` cycles after its access phase ends.
* A CONTROL write and a symbol: the symbol's output is rotated with the
  phasor that the CONTROL value held on the ``clk`` side selects in the cycle
  in which that symbol's unit phasor is in the stage 20 register. For a symbol
  whose beat 0 was at ``in_`` in cycle ``t0`` that is cycle ``t0 + 150``, and
  its output starts at ``out_`` in cycle ``t0 + 290``. A write reaches the
  ``clk`` side more than 1 ``apb_clk`` plus 2 ``clk`` cycles and at most 8
  ``apb_clk`` plus 8 ``clk`` cycles after its access phase ends. A write whose
  access phase ends at least that upper bound before cycle ``t0 + 150``
  applies to the symbol, one that ends after cycle ``t0 + 150`` applies from
  the next symbol on, and one in between applies to one of the two. Both bits
  always apply together. In ``clk`` cycles the bounds are more than 13.25 and
  at most 98 at 888.9 ps, and more than 14.0 and at most 104 at 833.3 ps.
* A WINDOW write and the start of an X symbol: the X symbol takes the value
  that the ``clk`` side holds in cycle ``t0 + 2``, where ``t0`` is the cycle
  of its beat 0 at ``in_``. A write reaches the ``clk`` side at most
  8 ``apb_clk`` plus 8 ``clk`` cycles after its access phase.
* A STATUS read during a status transfer returns the old or the new value as
  a whole, never a mix. A transfer completes every 6 ``apb_clk`` cycles, so a
  read shows the ``clk`` side as it was at most 10 ``apb_clk`` cycles before
  its access phase ended.
* A STATUS read whose setup phase is sampled at the first, second or third
  rising edge of ``apb_clk`` after ``rst_n`` falls can still return the last
  status with OKAY, because the APB side learns of the reset through a
  synchronizer. From the fourth edge until the first status transfer after
  the reset it returns PSLVERR. That transfer has completed by the fifth
  rising edge of ``apb_clk`` after the later of the two resets rises, so a
  STATUS read whose setup phase is sampled at that edge or later is answered
  OKAY.
* A training symbol that starts in the cycle of a bank swap is accepted as an
  X symbol.
* The reorder buffer's writes and reads never meet on one macro, by the
  placement of bins in the specification.

Resets
------

============ =================================== ============================================
reset        minimum length                      effect
============ =================================== ============================================
rst_n        4 ``apb_clk`` cycles, which is 45   ``clk`` side: data path, training control,
             ``clk`` cycles at 888.9 ps and 48   bank flags, phasors, counters; both bridge
             at 833.3 ps                         halves; the phasor sent becomes (16384, 0)
apb_rst_n    4 ``apb_clk`` cycles, as above      APB registers to reset values, both bridge
                                                 halves; the ``clk`` side's window returns
                                                 to 5 and its CONTROL copy to 0
============ =================================== ============================================

After ``rst_n`` rises, the ``clk`` side ignores input until it has received
the window, and starts at the next ``in_sym``. Every symbol whose beat 0 is
at ``in_`` at least 5 ``apb_clk`` plus 8 ``clk`` cycles after ``rst_n``
rose is accepted, which is 65 ``clk`` cycles at 888.9 ps and 68 at
833.3 ps. If ``apb_rst_n`` is low at any time in that interval, the interval
counts from its rise instead. An earlier symbol is output whole or not at
all. A stream beat may be presented in the first ``clk`` cycle after ``rst_n`` rises, under
the rule above.

The APB registers see ``apb_rst_n`` through a two-flop synchronizer, both
when it falls and when it rises. A transfer whose setup phase is sampled at
the first or second rising edge of ``apb_clk`` after ``apb_rst_n`` falls is
answered OKAY, and the reset then clears its effect with every register. A
transfer whose setup phase is sampled from the third edge after the fall up
to the second edge after the rise is answered with PSLVERR, has no effect
and reads zero. The first transfer carried out after the reset is one whose
setup phase is sampled at the third rising edge after ``apb_rst_n`` rises,
which is the first ``apb_clk`` cycle after the reset ends. If ``apb_rst_n``
falls again before the second rising edge after its rise, the transfers
sampled up to that edge get PSLVERR. After ``apb_rst_n`` the active bank is
unchanged; after ``rst_n`` the active bank is 0 and STATUS.BANK reads 0.

Common-phase control
--------------------

The top's phasor output register loads once a symbol, in the cycle in which
that symbol's unit phasor is in the stage 20 register. It then takes the
symbol's own phasor when CONTROL is 0, (16384, 0) under CPE_BYPASS, and its
own value under CPE_HOLD alone. The correlation sums and the unit phasor run
on under either bit, so clearing HOLD or BYPASS takes effect with the next
symbol's own phasor.

* Training symbols are rotated like any other symbol, so a training pair's
  outputs follow CONTROL. The channel estimate is taken before the rotator
  and does not depend on CONTROL.
* HOLD keeps the last phasor sent, whatever symbol it came from. After a
  symbol loaded under BYPASS that is (16384, 0), so clearing BYPASS while HOLD
  stays set holds (16384, 0). If BYPASS is set and cleared again between two
  loads, the register keeps the phasor that it had.
* Releases 1.1 and 1.2: a training symbol carries pilots on one polarization
  only, so its phasor for the other one has no meaning, and neither has a
  malformed symbol's. HOLD set after such a symbol's load and before the next
  data symbol's holds that phasor until HOLD is cleared. Software sets HOLD
  while data symbols flow and not in the cycles after a training pair.
  Release 1.3 removes this hazard: see "Phasor meaning (release 1.3)" below.
* ``cpe_phasor_valid`` pulses once a symbol under every setting, and a held
  phasor is kept across a bank swap.
* ``rst_n`` sets the phasor register to (16384, 0) and the ``clk`` side's
  CONTROL copy to 0. The APB side keeps CONTROL and sends it again after the
  reset, before the first symbol is accepted. Under HOLD the phasor then stays
  (16384, 0) until HOLD is cleared.
* ``apb_rst_n`` clears CONTROL, and the ``clk`` side's copy as soon as the
  reset reaches that side through its synchronizer, at the same time as the
  window returns to 5. Later symbols get their own phasor. The phasor register
  keeps its value through ``apb_rst_n``.

Phasor meaning (release 1.3)
----------------------------

From release 1.3 (ECO 2) HOLD keeps only a phasor with meaning. Everything
else in "Common-phase control" stands, and so do the correlation sums, the
24-cycle common-phase path and every other behaviour of release 1.2.

Loads. The phasor register loads in the cycle in which a symbol's unit phasor
is in the stage 20 register: cycle ``t + 23``, where ``t`` is the cycle in
which the symbol's 128th beat (beat ``k = 127``) is at ``in_``. For a symbol
whose beats are consecutive that is ``t0 + 150``. A symbol cut short by the
next ``in_sym`` before its 128th beat makes no load: the register and its
mark stay as they were. In releases 1.3 to 1.5 a symbol with more than 128
beats loads 23 cycles after its 128th beat and again 23 cycles after its
256th, 384th and so on, each time with the phasor of the pilots in the 128
beats before; release 1.6 drops its beats after the 128th, so it loads once
(see "Long symbols (release 1.6)"). Symbols
that the ``clk`` side does not accept (before the start after ``rst_n``)
reach no partition and make no load.

Class of a load. A load is of a well-formed data symbol unless either holds:

* the symbol is a training symbol (``in_train`` on its beat 0);
* the symbol is long, and its 129th beat (a beat without ``in_sym`` after
  the 128th) is at ``in_`` no later than cycle ``t + 20``;
* the load is a long symbol's second or later one (releases 1.3 to 1.5).

A long symbol whose 129th beat comes later than ``t + 20`` (which takes a gap
inside a symbol, already outside the contract) counts as well-formed at its
first load, and its later loads are not.

Meaning mark. The register carries a mark: the phasor has meaning. ``rst_n``
sets the mark, with the register at (16384, 0). At each load, with the
CONTROL copy that the ``clk`` side holds in the load cycle:

============ ========== ====== =================== =============================== =========
CPE_BYPASS   CPE_HOLD   mark   class of the load   register after the load          mark after
============ ========== ====== =================== =============================== =========
1            any        any    any                 (16384, 0)                      set
0            0          any    well-formed data    the symbol's own phasor         set
0            0          any    training or long    the symbol's own phasor         clear
0            1          set    any                 its own value                   set
0            1          clear  well-formed data    the symbol's own phasor         set
0            1          clear  training or long    its own value                   clear
============ ========== ====== =================== =============================== =========

The mark changes at the end of the load cycle, with the register, and at no
other time apart from ``rst_n``. So under CPE_HOLD alone the register keeps a
phasor only if it has meaning (loaded from a well-formed data symbol, under
CPE_BYPASS or by ``rst_n``). While it holds a training or long symbol's
phasor, the next well-formed data symbol's own phasor is loaded and then held.

HOLD writes around a load. A CONTROL value applies to a load if the ``clk``
side holds it in the load cycle, with the bounds of "Where requests meet".
For a training pair X, Y between data symbols D0 before and D1 after it,
with HOLD reaching the ``clk`` side in cycle ``h`` and staying set:

=================================== ========================================
``h``                               phasor held from D1's load on
=================================== ========================================
up to X's load cycle                D0's (X and Y find the mark set)
after X's load, up to Y's           D1's (Y finds the mark clear; D1 loads)
after Y's load, up to D1's          D1's (D1 finds the mark clear; loads)
after D1's load                     D1's (loaded before HOLD came)
=================================== ========================================

Around a long symbol L between D0 and D1 the table is the same with L's
loads in place of X's and Y's. A symbol cut short between D0 and D1 makes no
load, so the phasor held is D0's for ``h`` up to D1's load cycle and D1's
after it. After ``rst_n`` the register holds (16384, 0) with the mark set,
so HOLD set then holds (16384, 0) until it is cleared, as in release 1.2.
A held phasor is kept across a bank swap, and ``apb_rst_n`` leaves both the
register and the mark as they are.

Long symbols (release 1.6)
--------------------------

From release 1.6 (ECO 3) the top accepts at most 128 beats a symbol. A
symbol with more, such as one whose next ``in_sym`` was lost upstream, is
handled as its first 128 beats followed by idle input. Everything else in
releases 1.3 to 1.5 stands, with the counts below taken from the 128th
accepted beat.

Accepted and dropped beats. A beat (``in_valid`` high) is accepted when the
``clk`` side passes it to the partitions. Before the start after ``rst_n``
(see "Resets") no beat is accepted. From the start on, every beat is
accepted except those that are dropped: once 128 beats of a symbol have been
accepted, every further beat with ``in_sym`` low is dropped, up to the next
beat with ``in_sym`` high, which is accepted and starts a symbol as before. A
beat is dropped at the column stage, two cycles after its cycle at ``in_``,
and the partitions see an idle cycle in its place. Every other beat keeps
its cycle, so the output, the training decisions, the reorder's banks and
the bank swaps of a stream with long symbols are those of the same stream
with ``in_valid`` low in the cycle of each dropped beat. A symbol cut short
by the next ``in_sym`` before its 128th beat is handled as before
(undefined output, no load).

Counts. Every cycle that this document and the specification count from a
symbol's last beat is counted from its 128th accepted beat: the load cycle
``t`` (the cycle in which beat ``k = 127`` is at ``in_``), the start of a
channel update after a Y symbol, and the bank swap at its end. The beats
that follow do not move any of them.

Loads. A long symbol loads the phasor register once, in cycle ``t + 23``,
with the phasor of the pilots in its 128 accepted beats. Its later beats
make no load. Class of a load, in place of the list in "Phasor meaning
(release 1.3)". A load is of a well-formed data symbol unless either holds:

* the symbol is a training symbol (``in_train`` on its beat 0);
* a beat of the symbol was dropped and was at ``in_`` no later than cycle
  ``t + 20``.

The second class stays because a long symbol may hold an inserted beat, and
then its first 128 beats are not one symbol and their phasor has no meaning.
A symbol whose first dropped beat is at ``in_`` later than ``t + 20`` (which
takes a gap inside the symbol) counts as well-formed. The mark and the
table of "Phasor meaning (release 1.3)" apply to the load unchanged, and
around a long symbol L between D0 and D1 the table of HOLD writes is that of
a training pair with L's one load in place of X's and Y's.

LONG. STATUS bit 4 is set in the ``clk`` domain at the end of the cycle in
which the first beat of a long symbol is dropped, and stays set until
``rst_n``. ``apb_rst_n`` leaves it as it is. Beats that are not accepted
before the start after ``rst_n`` do not set it. LONG travels in the status
word with the other fields, so a STATUS read returns it from the same
transfer as the rest of the word, with the bounds of "Where requests meet":
a dropped beat shows in every read whose access phase ends at least 10
``apb_clk`` plus 3 ``clk`` cycles after the beat's cycle at ``in_``. After either reset a
read gets PSLVERR until the first status transfer, as before, and that
transfer carries LONG as the ``clk`` side then holds it.

ID reads 0x46455103.

Register files (release 1.7)
----------------------------

Release 1.7 is release 1.6 with the kit's two-port register file in place
of every single-port SRAM inside both levels. Nothing at the ports changes.
Ports, registers, ID (0x46455103), resets, cycle counts and every outcome in
this document are release 1.6's, so a stream gives the same output, STATUS
and timing, long symbols included. The memories cannot be seen at the ports.
The outline of the block and of the partition and the positions of their
pins change, and the integration notes give them.
