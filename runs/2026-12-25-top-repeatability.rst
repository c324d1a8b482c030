Top flow: repeatability and the channel's repair buffers
========================================================

The top's cell count had moved by thousands of repair buffers between
earlier runs (22,775 top cells at the first route, 17,474 after it). We
looked for a source of chance in the flow and found none.

* Thread count. Top stages run at ``TOP_THREADS`` (4), the partition's at
  8, and every log states it. ``make repeat-top`` builds the top a second
  time in ``build/repeat/feq_top`` and compares netlist and DEF. At commit
  0beec9b both were equal to the first build's at 4 threads, and also at 8
  threads (``REPEAT_THREADS=8``). Global placement alone, run three times
  from one checkpoint, gave one DEF.
* Checkpoints. Each stage reruns when the content of its inputs changes,
  never on dates.
* Partition views. These are inputs of every top stage, and any change to
  the partition's layout changes them. The partition's grid change of
  commit fca66e5 altered no logic, yet the top built on its new views came
  out with 3,309 buffers (1,380 for hold) against 3,160 (1,210) before. With
  the partition's TT view read in place of its FF view, ``make repeat-top``
  fails: 3,276 buffers (1,347 for hold), and the netlists differ.

So the count follows its inputs and nothing else. The large steps of the
first runs came with changes to the flow (pin layers, the clock trunk) and to
the partition.

Repair buffers of the top
-------------------------

In the build of commit 0e430e6 the top has 3,309 buffers, 3,092 of them
added by repair. By the driver at the root of each buffered net:

======================================== ======= ===========================
buffers                                  count   where
======================================== ======= ===========================
hold, in_data ports to west registers    664     west mouth
hold, reorder and common-phase unit      507     column
hold, other                              209     column and channel
design rules, west registers to column   335     west half of the channel
design rules, column to east registers   269     east half of the channel
design rules, scan_en                    114     everywhere
design rules, other nets                 440     column and channel
long wire, partition pins to column      205     column
port buffers                             349     at the pins
======================================== ======= ===========================

The two stream halves are the long nets between the port mouths and the
column. Each of the 128 ``in_data`` register outputs, for example, carries
three BUFx2 at about x = 21, 72 and 140 um on its own lane. We tried planned
repeaters in place of them: a script in the scan-stitch stage found the 263
nets from a mouth register to the column, or from the column to a mouth
register, and put a chain of repeaters on each at even steps along the
register's lane, ahead of the design-rule repair.

============================= ========== ========== ============== ========
variant (placement stage)     planned    repair     worst setup    TNS
============================= ========== ========== ============== ========
repair only                   0          1,351      +31.0 ps       0
BUFx2 every 45 um             805        748        +5.1 ps        0
BUFx4 every 60 um             542        748        -4.9 ps        -23.9 ps
============================= ========== ========== ============== ========

The repair puts its first buffer beside the weak scan flop and sizes each
stage for its load, which evenly spaced chains do not, and the worst path
(column to ``u_top_out.out_data``) lost 26 to 36 ps with them. A pin or
placement change cannot shorten these nets, since the port registers must
stand at the mouths for the port budgets and the pipeline stage and the
reorder stand in the column. The hold buffers at the west mouth come from the
input budget (0 ps minimum delay at the mean clock arrival), not from wire.
The flow therefore keeps the repair on these nets, and the script was not
kept.
