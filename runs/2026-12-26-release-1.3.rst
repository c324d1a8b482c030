Release 1.3
===========

A clean checkout of commit 75eed35 with an empty build folder. The sources
and syntheses were made first (``make eco1-sources grade1200-sources
eco2-sources``, then the five syntheses), the levels by three make calls
side by side at 5 threads each (release 1.0 and ECO 1, the grade, the
spares base and ECO 2; 6.3 min in all), and then ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CHAINS=3`` with the release, grade and
release 1.3 chains side by side (5, 4 and 6 threads), which found every
level built and signed off all eight configurations with the own checks of
the five tops (92.9 min). Every step passed::

    == signoff_part         SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == signoff_top          SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    == signoff_eco1         SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    == signoff_part_1200    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == signoff_top_1200     SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record
    == signoff_part_spares  SIGNOFF PASS feq_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    == signoff_top_spares   SIGNOFF PASS feq_top_spares: 31 passed; not applicable: antenna, rebuilt, record
    == signoff_eco2         SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
    all steps passed

The recorded figures equal those committed in ``runs/signoff.csv``, which
came from whole runs on the same databases, so the file did not change.
In the same checkout, the release runs, each into a folder of its own
(``--out build/signoff_release/NAME``) so that the chain's reports stayed
in place, the partition's once its chain had signed it off and the top's
beside the chain's last steps::

    signoff run signoff/feq_part_spares.toml --release
    SIGNOFF PASS feq_part_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/feq_top_eco2.toml --release
    SIGNOFF PASS feq_top_eco2: 32 passed; not applicable: antenna, rebuilt

and ``make handoff-1300`` (2.4 min, 98 files with the README, every check passing: views 48 of 48, worst 1.22 ps; hand-off constraints 20 of 20; LEF 2 of 2; flat 8 of 8; clock 12 of 12; IR 4 of 4; inventory 11 of 11).

Figures
-------

============================================= ================== ================== ==================
figure                                        feq_part_spares    feq_top_spares     feq_top_eco2
============================================= ================== ================== ==================
setup / hold slack, sign-off                  +36.5 / +11.2 ps   +78.4 / +13.1 ps   +77.4 / +13.2 ps
setup / hold slack, flow (SS / FF)            +30.0 / +12.3 ps   +73.0 / +14.1 ps   +73.6 / +14.1 ps
static IR at peak, sign-off                   0.295%             0.876%             0.876%
power in the peak window (estimate)           37.8 mW            185.7 mW (die)     185.8 mW (die)
placed cells                                  32,764             19,736             19,736
spare groups, area                            45, 64.3 um2       48, 68.6 um2       48, 68.6 um2
spare share of standard-cell area             1.33%              2.41%              2.41%
farthest site from a group (limit 15 um)      12.16 um           13.54 um           13.54 um
spares used / free                            0 / 585            0 / 624            66 / 558
frozen items                                  4 of 4             4 of 4             12 of 12
cells added, removed, moved, resized          n/a                n/a                0, 0, 0, 0
nets rerouted (at most 200)                   n/a                n/a                94
mutants caught (all / control draws)          29 of 30, 20 of 20 28 of 30, 18 of 20 28 of 30, 18 of 20
faults                                        n/a                10 of 10           10 of 10
============================================= ================== ================== ==================

Own checks of the ECO top (``build/checks_eco2``), with the spares
partition::

    flat timing   PASS setup func ss: WNS 30.0 ps; PASS hold func ff: WNS 12.3 ps; 8 passed, 0 failed
    (clock 12, SLVT 3, layout 9, IR 4 and inventory 11 passed, 0 failed each)
    clock         PASS insertion func ss: 400.1 ps late (limit 600 ps)
                  PASS skew func ss: 32.8 ps (limit 100 ps); 16.6 ps at TT, 16.3 ps at FF
    SLVT          19.4 % partition, 20.3 % top, 19.5 % both levels (limit 28 %)
    layout        utilization 53.7 % (53.2 % without spares), channels 10.80 um, layers M6 / M7 / M9
    IR 1.25 x     PASS ir VDD partition cells at 1.25 x peak: 9.97 mV, 1.425 %
                  PASS ir VSS partition cells at 1.25 x peak: 9.98 mV, 1.425 % (limit 3 %)
    inventory     NOTE use feq_top: 66 spare cells used, 558 free; 11 passed, 0 failed
    scan          SCAN PASS 21 chains, 2710 cycles of shift (the 10 used spare flops in them)
    four-state    XPROP PASS top, control outputs known for 3484.9 ns after reset
    CPE path      CPE PATH PASS 24 cycles at most, budget 24

The layer comparison of the base's and the ECO's GDS::

    layers changed 11 of 44: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing,
    M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing

Not run
-------

DRC beyond the default draw of sampled windows, at every level.
