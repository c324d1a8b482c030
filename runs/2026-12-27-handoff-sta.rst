Hand-off read back in a second timer
====================================

``make check-handoff`` reads the hand-off folder back in the layout tool and
requires the routed session's slack. Release 1.7 also reads it in a second
timer, OpenROAD's standalone ``sta`` (version 3.1.0), which takes Liberty,
Verilog, SPEF and SDC but no LEF or database. ``make check-handoff-sta``
runs ``scripts/handoff_timing_sta.tcl`` on each level and mode of
``HANDOFF``, with the inputs and corners of the layout tool's read-back: the
kit's Liberty at SS and FF (the older date where the kit holds two), the
register file's and the SRAM's typical Liberty at both corners, the
partition's hand-off Liberty at the top, the netlist, the SPEF of each corner
and the mode's SDC. It writes the layout tool's slack table: worst setup at
SS, worst hold at FF, and each port's worst setup and hold over both
corners. ``scripts/check_handoff_sta.py`` puts each table beside the layout
tool's table of the same folder (``HANDOFF_WORK/check`` by default, from
``check-handoff``) and writes ``HANDOFF_WORK/sta.rpt``: one PASS or FAIL
item a level and mode, the two design figures and a line a port direction,
then every port's figures from both timers with their difference.

This ``sta`` takes ``define_corners``, which it turns into one scene a
corner, ``read_liberty -corner`` and ``read_spef -corner`` as the layout
tool does, and ``worst_slack -scene``. ``define_scene`` is also there, but
the per-corner reads were kept so that both sessions read the same files in
the same order. Its report commands take ``-scenes``, and ``report_slack``
needs ``-scene`` once there are two.

Tolerance
---------

Every figure must agree within 1 ps. Where neither timer models a path
differently (below), the two delay calculators differ by at most 0.82 ps on
a port (``in_sym`` setup in the partition) and 0.44 ps on a design figure
(partition setup), and 1 ps covers that. It is well below the port budget
changes that the check is there to catch, such as the 10 ps output budget
change that ``check-handoff`` was shown to fail on.

Release 1.6's hand-off
----------------------

We ran the target on the hand-off folder of a release 1.6 build (``make
handoff-1600``), read as it stands, with ``HANDOFF_WORK`` in our own build
folder and ``HANDOFF_STA_REFERENCE`` set to the tables that the release
build's ``check-handoff`` left. In the build that made the hand-off, the
defaults find those tables::

    make check-handoff-sta HANDOFF=build/handoff_1600 HANDOFF_WORK=build/handoff_work_1600

The four sessions took 4.1 minutes on four threads, about 1.1 GB each. The
check fails at every level and mode::

    FAIL feq_part func: 0 of 2 design figures and 212 of 405 ports over 1 ps
      input ports: 194, 1 over 1 ps, largest difference +5.244 ps (setup at part_id[0])
      output ports: 211, 211 over 1 ps, largest difference +23.076 ps (setup at edge_lo_out_data[23])
    FAIL feq_top func: 1 of 2 design figures and 177 of 388 ports over 1 ps
      worst setup at SS: layout tool 66.603 ps, sta 71.022 ps, difference +4.419 ps, over tolerance
      output ports: 186, 177 over 1 ps, largest difference +32.949 ps (setup at scan_out[10])
    hand-off timing in sta: 0 passed, 4 failed

======== ===== ================= ================ ============= ============= ==================
level    mode  worst setup (ps)  worst hold (ps)  inputs over   outputs over  output difference
               layout / sta      layout / sta     1 ps          1 ps          setup / hold (ps)
======== ===== ================= ================ ============= ============= ==================
feq_part func  30.053 / 30.491   10.817 / 10.711  1 of 194      211 of 211    +19.5 to +23.1 /
                                                                              +11.2 to +13.4
feq_part shift 3619.447 /        10.817 / 10.711  1 of 194      211 of 211    as func
               3619.521
feq_top  func  66.603 / 71.022   13.782 / 13.775  0 of 202      177 of 186    +7.4 to +33.0 /
                                                                              +3.6 to +19.0
feq_top  shift 4493.887 /        13.782 / 13.775  0 of 202      177 of 186    as func
               4493.898
======== ===== ================= ================ ============= ============= ==================

Every timed output port differs; the nine top outputs within tolerance are
constant and untimed in both. In every case ``sta`` gives the larger slack.

Causes
------

Output delays against a reference pin. The hand-off SDC gives each port
budget with ``-reference_pin`` at the register nearest the mean clock
arrival. The layout tool times that pin's clock arrival as a capture clock
path, early for setup and late for hold, with the reconvergence credit
against the launching register's clock path. ``sta`` takes the arrival of
the data path's own kind (late for setup, early for hold) and gives no
credit. At ``edge_lo_out_data[23]`` in the partition, at SS::

    layout tool   969.98 ^ u_avg.g_part[1].u_norm.product_high[9]$_DFF_P_/CLK    3.31 clock reconvergence pessimism    562.39 data required time
    sta           996.32 ^ u_avg.g_part[1].u_norm.product_high[9]$_DFF_P_/CLK    0.00 clock reconvergence pessimism    585.42 data required time

The difference is about a tenth of the reference pin's clock latency (5%
derate each way), so 23 ps at the partition and 33 ps at the top, whose
clock enters at the corner, in setup, and 13 and 19 ps in hold at FF. The
APB outputs, on a short tree, differ by 7.5 and 3.6 ps. Input delays against
the same pins launch on the data path's own kind in both timers and agree.
An integrator who times the hand-off SDC in this ``sta`` sees every output
budget 7 to 33 ps easier than the layout tool and the sign-off do.

Inputs that switch together. The layout tool adds its term for inputs that
switch together (run record "Flat check: the spread between partition
instances") where two inputs of a cell share one net, and ``sta`` has no
such term. ``part_id[0]`` reaches the AO221 ``_50824_``, whose A1 and A2 are
both ``_27658_``: the table gives 45.9 ps rising in both timers, and the
layout tool adds 4.90 ps, so 53.30 ps against 48.14 ps after the 5% derate.
The top's worst setup path meets the OA331 ``_24784_``, whose A1 and B1 are
both ``_13012_`` (51.83 ps against 47.23 ps), and arrives 5.4 ps later in
the layout tool. Its endpoint ``u_cpe.g_pol[0].s15_square[11]`` reads
66.60 ps in the layout tool and 72.03 ps in ``sta``, whose worst is another
path at 71.02 ps.

Ports without a timed path. ``sta`` gives such a port the slack of its
arrival against a required time of zero, for example -5043.1 ps setup on
the unconnected ``apb_pwdata[9]`` (5,000 ps budget plus the reference pin's
latency), where the layout tool gives none. ``report_checks`` finds no
path from them. The script writes such a port INF once a path search from
or to it finds nothing at either corner: ``scan_en`` in the partition's
functional mode, and at the top 28 unconnected ``apb_pwdata`` bits, eight
constant ``apb_prdata`` bits, ``apb_pready`` and, in the functional mode,
``scan_en``. The layout tool reads every one of them as INF.

Faults
------

``make check-handoff-sta-fault`` runs the check on damaged copies of the
partition's hand-off files (links to the originals with one file changed or
left out), functional mode only, against the undamaged folder's layout tool
table. Each run must fail with the line given::

    PASS fault late_inputs: in_valid              input      154.957          135.252       -19.705              19.908          19.952       +0.044              over tolerance
    PASS fault missing_spef: FAIL feq_part func: no table from sta: Error: handoff_timing_sta.tcl, 25 missing input build/handoff_sta_faults/missing_spef/handoff/feq_part/feq_part_ff.spef
    PASS fault unreadable: FAIL feq_part func: build/handoff_sta_faults/unreadable/reference/feq_part_func_handoff.tsv line 3: cannot read 'port cfg_window[0]	slack	26.665'

``late_inputs`` moves the partition's ``in_*`` budget from 427.1 ps to
447.1 ps (``tests/faults/handoff_late_inputs.py``). All 35 ``in_*`` ports
then differ by about 20 ps, and the worst setup falls to 20.79 ps. The
third fault reuses the first one's ``sta`` table. The target took one
minute.

Not checked
-----------

* The check fails on release 1.6 for the two timer differences above, and
  it will fail on any hand-off whose output budgets refer to a pin, until
  either the SDC or the tolerance's scope changes. No change was made here.
* ``check-handoff-sta`` is not part of ``make handoff``, whose recipe
  serves the released hand-offs, and its report is not copied into the
  folder.
* The top reads the partition's functional views in both modes, as the
  layout tool's read-back does. The typical corner and the shift views are
  not read.
* At FF the kit's RVT SIMPLE library (dated 211120, named 250407 inside)
  has XOR and half-adder arcs that its SS library lacks. The two timers pass
  over different sets of them. No figure beyond 0.2 ps was traced to it.
* The sub-picosecond differences were not traced path by path.
