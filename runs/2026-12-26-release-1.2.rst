Release 1.2
===========

A clean checkout of commit 3b70ca7 with an empty build folder. ``make
signoff SIGNOFF_ARGS=--record`` (89.6 min, 8 threads) rebuilt release 1.0
and ECO 1, built the 1,200 MHz grade, signed off all five configurations
and ran the own checks of the three tops. Every step passed::

    == signoff_part         SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == signoff_top          SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    == signoff_eco1         SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    == signoff_part_1200    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == signoff_top_1200     SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record
    all steps passed

The recorded figures equal those committed in ``runs/signoff.csv``, which
came from whole runs on the same grade databases, so the file did not
change. Then, in the same checkout, the release runs::

    signoff run signoff/feq_part_1200.toml --release
    SIGNOFF PASS feq_part_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/feq_top_1200.toml --release
    SIGNOFF PASS feq_top_1200: 32 passed; not applicable: antenna, rebuilt

and ``make handoff-1200`` (2.0 min, 93 files, every check passing).

Grade figures
-------------

============================================= ================== ==================
figure                                        feq_part_1200      feq_top_1200
============================================= ================== ==================
setup / hold slack, sign-off                  +37.6 / +10.1 ps   +72.9 / +13.6 ps
setup / hold slack, flow (SS / FF)            +30.9 / +11.0 ps   +67.3 / +13.6 ps
static IR at peak, sign-off (release run)     0.224%             0.987%
power in the peak window (estimate)           37.5 mW            184.6 mW (die)
peak window of the workload at 833.3 ps       5,039 to 6,902 ns  5,039 to 6,902 ns
synthesized cells                             28,563             14,483
placed cells                                  32,235             18,895 (128,692 all levels)
mutants caught (all / control draws)          29 of 30, 20 of 20 28 of 30, 18 of 20
coverage, lines / branches                    100% / 100%        100% / 100%
frozen: ports, pins, pin order, outline       0 changes each     0 changes each
faults                                        n/a                10 of 10
============================================= ================== ==================

Own checks of the grade's top (``build/checks_1200``)::

    flat timing   PASS setup func ss: WNS 30.9 ps at u_part0/u_inv.g_mult[0].u_mult.sum_row[19]$_DFF_P_/D
                  PASS hold func ff: WNS 11.0 ps at u_part3/u_coef.g_ram[1].u_sram.u_ram/wd_in[1]
                  8 passed, 0 failed
    clock         PASS insertion func ss: 383.8 ps late (limit 600 ps), over 22620 register and SRAM clock pins
                  PASS skew func ss: 20.3 ps (limit 100 ps); 12.0 ps at TT, 16.3 ps at FF
                  12 passed, 0 failed
    SLVT          22.7 % partition, 19.8 % top, 22.3 % both levels (limit 28 %)
    layout        utilization 53.3 %, channels 10.80 um, layers M6 / M7 / M9: 9 passed
    IR 1.25 x     PASS ir VDD top cells at 1.25 x peak: 10.75 mV, 1.536 % (at clkbuf_0_clock_column_net); limit 3 %
                  PASS ir VSS top cells at 1.25 x peak: 9.72 mV, 1.389 % (at clock_column_2); limit 3 %
    scan          SCAN PASS 21 chains, 2686 cycles of shift
    four-state    XPROP PASS top, control outputs known for 3484.9 ns after reset
    CPE path      CPE PATH PASS 24 cycles at most, budget 24

The worst VDD point at 1.25 times peak is the column's clock root buffer,
``BUFx12f_ASAP7_75t_SL`` with eight branches in the grade's top, against
``BUFx8_ASAP7_75t_SL`` with four in release 1.1; the drop is local and
within the limit, and was left as it is.

The four survivors of the top's mutant draws are those that
``tb/README.rst`` argues no port can see: the read clock gate of a delay
memory always open, the rounding bias bit 30 in the inversion unit, the
reorder's write enable past beat 127, and the edge pass after reset. The ``set_pending`` survivor of release 1.1 is caught in both the
ECO 1 and the grade's draws.

Release 1.1 in the same run
---------------------------

``feq_part``, ``feq_top`` and ``feq_top_eco1`` passed with the same
figures as in release 1.1, apart from the ECO top's control draw, which now
catches 18 of 20 mutants (17 before). Their netlists, DEFs, SPEF and views
are byte for byte those of release 1.1 (run record "Grade 1,200 MHz
closure").

CI
--

``.ci/run`` on a clean clone of 24c3291 (3b70ca7 and a README commit) with
an empty HOME: 13 passed, 0 failed, 13.4 min, the grade's partition flow
through global placement with its equivalence proof and the early
constraint checks of both grade levels among them.

Not run
-------

DRC ran on the default draw of sampled windows only. The grade's layouts
were not run through the repeatability check.
