Runs
====

One row a run that reached a stage worth keeping. WNS and TNS are setup at
SS, hold is at FF, both in functional mode, from the flow's own reports
unless the row says sign-off. DRC is the router's marker count on routed
rows and the DRC deck's markers in its sampled windows on sign-off rows.
Area is the standard-cell area without fill and taps.

========== =========== ======= ================ ========= ======= ======== ========= ===== =========== =======================
date       level       commit  stage reached    WNS (ps)  TNS     hold     overflow  DRC   area (um2)  record
========== =========== ======= ================ ========= ======= ======== ========= ===== =========== =======================
2026-12-25 feq_part    701b9ce detail place     +18.6     0       n/a      0         n/a   4,713.5     (first placement)
2026-12-25 feq_top     6d9d5f3 detail place     +28.9     0       n/a      0         n/a   2,429.1     top-first-route
2026-12-25 feq_part    5e2dfe5 routed, GDS      +33.6     0       +9.7     0         0     4,713.1     part-first-route
2026-12-25 feq_part    5e2dfe5 sign-off         +39.6     0       +8.9     0         0     4,713.1     part-first-signoff
2026-12-25 feq_part    f5b34c4 routed, GDS      +31.2     0       +12.8    0         0     4,726.8     part-first-signoff
2026-12-25 feq_top     4ed65e7 routed, GDS      +79.0     0       +14.3    0         0     2,590.9     top-first-route
2026-12-25 feq_top     4ed65e7 sign-off         +81.0     0       +13.3    0         2,038 3,037.7     top-first-signoff
2026-12-25 feq_part    803d466 routed, GDS      +29.8     0       +13.5    0         0     4,731.0     top-second-signoff
2026-12-25 feq_part    803d466 sign-off (PASS)  +36.6     0       +13.3    0         0     4,731.0     top-second-signoff
2026-12-25 feq_top     2d64534 routed, GDS      +90.0     0       +13.3    0         0     3,099.7     top-second-signoff
2026-12-25 feq_top     2d64534 sign-off         +98.8     0       +12.0    0         1,857 3,099.7     top-second-signoff
2026-12-25 feq_part    d5acefb sign-off (PASS)  +36.6     0       +13.3    0         0     4,731.0     final-signoff
2026-12-25 feq_top     d5acefb routed, GDS      +43.3     0       +14.1    0         0     2,596.0     final-signoff
2026-12-25 feq_top     5c3c06a sign-off (OPEN)  +48.4     0       +13.7    0         2,059 2,596.0     final-signoff
2026-12-25 feq_part    fca66e5 routed, GDS      +32.9     0       +11.2    0         0     4,731.0     m4-landings
2026-12-25 feq_part    0e430e6 sign-off (PASS)  +38.3     0       +11.2    0         0     4,731.0     m4-landings
2026-12-25 feq_top     0e430e6 routed, GDS      +74.1     0       +13.1    0         0     2,604.1     top-repeatability
2026-12-25 feq_top     0e430e6 sign-off, drc    n/a       n/a     n/a      n/a       0     2,604.1     m4-landings
2026-12-25 feq_part    9cf50ec release (PASS)   +38.3     0       +11.2    0         0     4,731.0     release-1.0
2026-12-25 feq_top     9cf50ec release (PASS)   +81.0     0       +12.8    0         0     2,604.1     release-1.0
2026-12-26 feq_top     293607f ECO 1 routed     +74.0     0       +6.7     69        0     2,620.9     eco1
2026-12-26 feq_top     293607f ECO 1 sign-off   +80.9     0       +6.3     n/a       0     2,620.9     release-1.1
2026-12-26 part_1200   747a8a6 placed           -22.5     -107.3  n/a      0         n/a   4,626.7     grade1200-closure
2026-12-26 part_1200   747a8a6 routed, GDS      +30.9     0       +11.0    2         0     4,764.1     grade1200-closure
2026-12-26 top_1200    747a8a6 routed, GDS      +67.3     0       +13.6    0         0     2,748.1     grade1200-closure
2026-12-26 part_1200   3b70ca7 release (PASS)   +37.6     0       +10.1    2         0     4,764.1     release-1.2
2026-12-26 top_1200    3b70ca7 release (PASS)   +72.9     0       +13.6    0         0     2,748.1     release-1.2
2026-12-26 part_spares 2142d7d routed, GDS      +30.0     0       +12.3    2         0     4,823.2     spares-base
2026-12-26 top_spares  2142d7d routed, GDS      +73.0     0       +14.1    0         0     2,840.2     spares-base
2026-12-26 part_spares 2142d7d sign-off, part   +36.5     0       +11.2    n/a       n/a   4,823.2     spares-base
2026-12-26 top_spares  2142d7d sign-off, part   +78.4     0       +13.1    n/a       n/a   2,840.2     spares-base
2026-12-26 top_eco2    d2cbcbf ECO 2 routed     +73.6     0       +14.1    0         0     2,840.2     eco2-layout
2026-12-26 top_eco2    d2cbcbf sign-off, part   +77.4     0       +13.2    n/a       n/a   2,840.2     eco2-layout
2026-12-26 part_spares 75eed35 release (PASS)   +36.5     0       +11.2    2         0     4,823.2     release-1.3
2026-12-26 top_spares  75eed35 sign-off (PASS)  +78.4     0       +13.1    0         0     2,840.2     release-1.3
2026-12-26 top_eco2    75eed35 release (PASS)   +77.4     0       +13.2    0         0     2,840.2     release-1.3
2026-12-26 part_try    f6fb3f9 routed, views    +34.5     0       +11.6    1         0     4,829.7     scan-enable-shift
2026-12-26 top_try     f6fb3f9 routed, views    +28.6     0       +14.7    0         0     2,758.6     scan-enable-shift
2026-12-26 part_lp     d76b549 routed, GDS      +20.5     0       +3.5     2         0     4,808.1     power-recovery
2026-12-26 part_lp     d76b549 power only       n/a       n/a     n/a      n/a       n/a   4,808.1     power-recovery
2026-12-26 part_lp     8c264f7 routed, GDS      +22.1     0       +11.1    2         0     n/a         power-recovery
2026-12-26 top_lp      8c264f7 routed, GDS      +22.3     0       +13.9    0         0     n/a         power-recovery
2026-12-26 part_lp     a8bbb20 power windows    n/a       n/a     n/a      n/a       n/a   4,659.0     power-windows
2026-12-26 top_lp      a8bbb20 power windows    n/a       n/a     n/a      n/a       n/a   2,882.5     power-windows
2026-12-26 part_lp     09bc240 routed, GDS      +22.8     0       +11.7    0         0     4,786.7     release-1.4
2026-12-26 top_lp      09bc240 routed, GDS      +23.1     0       +10.2    0         0     2,801.5     release-1.4
2026-12-26 part_lp     09bc240 sign-off (PASS)  +25.0     0       +11.3    0         0     4,786.7     release-1.4
2026-12-26 top_lp      f9da68f sign-off (PASS)  +28.7     0       +10.4    0         0     2,801.5     release-1.4
2026-12-26 part_lp     f9da68f release (PASS)   +25.0     0       +11.3    0         0     4,786.7     release-1.4
2026-12-26 top_lp      f9da68f release (PASS)   +28.7     0       +10.4    0         0     2,801.5     release-1.4
2026-12-26 part_cmp    5624006 routed, GDS      +31.7     0       +14.2    2         0     n/a         compact-margin
2026-12-26 top_cmp     5624006 routed, GDS      +64.3     0       +13.7    0         0     n/a         compact-margin
2026-12-26 part_cmp1   c7fdd0b routed, GDS      +41.1     0       +12.1    1         0     4,678.4     compact-margin
2026-12-26 top_cmp1    c7fdd0b routed, GDS      +71.4     0       +13.2    0         0     2,849.3     compact-margin
2026-12-26 part_cmpp   c7fdd0b routed, GDS      +31.3     0       +13.9    0         0     4,638.5     compact-margin
2026-12-26 part_cmp    c7fdd0b routed, GDS      +31.9     0       +13.3    0         0     4,632.1     compact-floorplan
2026-12-26 top_cmp     c7fdd0b routed, GDS      +60.1     0       +12.0    0         0     3,230.0     compact-floorplan
2026-12-26 part_cmp    c7681ea routed, GDS      +30.1     0       +10.8    0         0     4,684.5     release-1.5
2026-12-26 top_cmp     c7681ea routed, GDS      +66.6     0       +13.8    0         0     2,776.0     release-1.5
2026-12-26 part_cmp    c7681ea sign-off (PASS)  +35.1     0       +11.9    0         0     4,684.5     release-1.5
2026-12-26 top_cmp     4d3c05f sign-off (PASS)  +73.0     0       +13.2    0         0     2,776.0     release-1.5
2026-12-26 part_cmp    c7681ea release (PASS)   +35.1     0       +11.9    0         0     4,684.5     release-1.5
2026-12-26 top_cmp     4d3c05f release (PASS)   +73.0     0       +13.2    0         0     2,776.0     release-1.5
2026-12-27 top_eco3    fa293fe routed, local    +81.0     0       +14.1    0         0     2,786.5     eco3-layout
2026-12-27 top_eco3    6f5152c routed, local    +81.0     0       +14.1    0         0     2,786.5     eco3-layout
2026-12-27 top_eco3    92660a2 routed, GDS      +66.6     0       +13.8    0         0     2,776.0     eco3-layout
2026-12-27 top_eco3    4434ab0 sign-off (PASS)  +73.0     0       +13.2    0         0     2,776.0     release-1.6
2026-12-27 top_eco3    4434ab0 release (PASS)   +73.0     0       +13.2    0         0     2,776.0     release-1.6
2026-12-27 part_rf1    b56edd9 routed, GDS      +32.1     0       +13.2    1         0     4,701.4     rf-floorplan
2026-12-27 top_rf1     b56edd9 routed, local    +63.4     0       +9.8     0         0     n/a         rf-floorplan
2026-12-27 top_rf1     3a28324 routed, GDS      +59.9     0       +14.0    0         0     2,768.9     rf-closure
2026-12-27 part_rfp    3a28324 routed, GDS      +29.2     0       +14.2    0         0     4,681.3     rf-closure
2026-12-27 part_rf     3a28324 routed, GDS      +31.9     0       +15.0    0         0     n/a         rf-closure
2026-12-27 part_rf     e2c1dcd routed, GDS      +31.6     0       +13.7    0         0     4,683.0     rf-closure
2026-12-27 top_rf      e2c1dcd routed, GDS      +55.0     0       +14.3    0         0     2,760.7     rf-closure
2026-12-27 part_rf     d2df57b sign-off (PASS)  +33.6     0       +10.7    0         0     4,683.0     release-1.7
2026-12-27 top_rf      d2df57b sign-off (FAIL)  +59.4     0       +14.1    0         0     2,760.7     release-1.7
2026-12-27 top_rf      24d9d93 sign-off (PASS)  +59.4     0       +14.1    0         0     2,760.7     release-1.7
2026-12-27 part_rf     d2df57b release (PASS)   +33.6     0       +10.7    0         0     4,683.0     release-1.7
2026-12-27 top_rf      24d9d93 release (PASS)   +59.4     0       +14.1    0         0     2,760.7     release-1.7
2026-12-27 feq_part    c774d65 routed, GDS      +31.6     0       +8.6     0         0     4,705.8     malformed-input
2026-12-27 feq_top     c774d65 routed, GDS      +76.1     0       +12.9    0         0     2,597.9     malformed-input
2026-12-27 top_eco1    c774d65 routed, GDS      +76.1     0       +5.2     74        0     2,614.7     malformed-input
2026-12-27 part_1200   c774d65 routed, GDS      +31.4     0       +13.6    0         0     4,792.0     malformed-input
2026-12-27 top_1200    c774d65 routed, GDS      +26.8     0       +13.5    0         0     2,733.5     malformed-input
2026-12-27 part_spares c774d65 routed, GDS      +30.0     0       +11.0    0         0     4,858.3     malformed-input
2026-12-27 top_spares  c774d65 routed, GDS      +20.2     0       +13.4    0         0     2,812.3     malformed-input
2026-12-27 top_eco2    a66ea33 routed, GDS      +20.2     0       +13.4    0         0     2,812.3     malformed-input
2026-12-27 part_lp     c774d65 routed, GDS      +23.0     0       +12.3    0         0     4,774.2     malformed-input
2026-12-27 top_lp      c774d65 routed, GDS      +16.4     0       +12.9    0         0     3,194.1     malformed-input
2026-12-27 part_cmp    c774d65 routed, GDS      +31.8     0       +12.9    0         0     4,640.1     malformed-input
2026-12-27 top_cmp     c774d65 routed, GDS      +76.9     0       +14.6    0         0     2,780.6     malformed-input
2026-12-27 top_eco3    b415a6f routed, GDS      +40.7     0       +14.6    0         0     2,780.6     malformed-input
2026-12-27 part_rf     c774d65 routed, GDS      +31.8     0       +9.6     0         0     4,698.3     malformed-input
2026-12-27 top_rf      c774d65 routed, GDS      +53.5     0       +14.8    0         0     2,758.0     malformed-input
2026-12-28 feq_part    8368adc sign-off (PASS)  +37.2     0       +8.3     0         0     4,705.8     malformed-input
2026-12-28 feq_top     8368adc sign-off (PASS)  +76.1     0       +12.8    0         0     2,597.9     malformed-input
2026-12-28 top_eco1    c943b9a sign-off (PASS)  +76.0     0       +5.2     0         0     2,614.7     malformed-input
2026-12-28 part_1200   8368adc sign-off (PASS)  +36.3     0       +13.4    0         0     4,792.0     malformed-input
2026-12-28 top_1200    8368adc sign-off (PASS)  +32.2     0       +12.7    0         0     2,733.5     malformed-input
2026-12-28 part_spares c53d2d2 sign-off (PASS)  +35.5     0       +10.6    0         0     4,858.3     malformed-input
2026-12-28 top_spares  c53d2d2 sign-off (PASS)  +35.7     0       +12.9    0         0     2,812.3     malformed-input
2026-12-28 part_lp     c53d2d2 sign-off (PASS)  +26.6     0       +12.1    0         0     4,774.2     malformed-input
2026-12-28 top_lp      c53d2d2 sign-off (FAIL)  +26.1     0       +11.9    0         0     3,194.1     malformed-input
2026-12-28 part_cmp    1a81f52 sign-off (PASS)  +30.2     0       +13.0    0         0     4,640.1     malformed-input
2026-12-28 top_cmp     1a81f52 sign-off (FAIL)  +81.4     0       +14.3    0         0     2,780.6     malformed-input
2026-12-28 part_rf     1a81f52 sign-off (PASS)  +34.3     0       +8.7     0         0     4,698.3     malformed-input
2026-12-28 top_eco2    c943b9a sign-off (PASS)  +35.7     0       +12.9    0         0     2,812.3     malformed-input
2026-12-28 top_rf      59adc14 sign-off (PASS)  +62.9     0       +14.4    0         0     2,758.0     malformed-input
2026-12-28 top_lp      8cdee2e routed, GDS      +16.3     0       +12.9    0         0     3,203.1     shift-slew-and-view
2026-12-28 top_lp      8cdee2e sign-off (PASS)  +26.1     0       +11.8    0         0     3,203.1     shift-slew-and-view
2026-12-28 part_cmp    8cdee2e routed, GDS      +31.5     0       +12.9    0         0     4,640.1     shift-slew-and-view
2026-12-28 part_cmp    8cdee2e sign-off (PASS)  +25.7     0       +13.0    0         0     4,640.1     shift-slew-and-view
2026-12-28 top_cmp     8cdee2e routed, GDS      +72.9     0       +14.6    0         0     2,846.5     shift-slew-and-view
2026-12-28 top_cmp     8cdee2e sign-off (FAIL)  +78.4     0       +14.4    0         0     2,846.5     shift-slew-and-view
2026-12-28 top_eco3    358f0f1 routed, GDS      +72.9     0       +14.6    0         0     2,846.5     shift-slew-and-view
2026-12-28 top_eco3    358f0f1 sign-off (FAIL)  +78.4     0       +14.4    0         0     2,846.5     shift-slew-and-view
2026-12-28 top_lp      a917398 routed, GDS      +16.3     0       +12.9    0         0     3,203.1     compact-input-floor
2026-12-28 top_lp      a917398 sign-off (PASS)  +26.0     0       +11.8    0         0     3,203.1     compact-input-floor
2026-12-28 part_cmp    a917398 routed, GDS      +31.1     0       +12.9    0         0     4,640.2     compact-input-floor
2026-12-28 part_cmp    a917398 sign-off (PASS)  +30.4     0       +13.0    0         0     4,640.2     compact-input-floor
2026-12-28 top_cmp     c6d5e66 routed, GDS      +64.7     0       +14.2    0         0     2,786.7     compact-input-floor
2026-12-28 top_cmp     c6d5e66 sign-off (FAIL)  +72.5     0       +14.2    0         0     2,786.7     compact-input-floor
2026-12-28 top_eco3    4803181 routed, GDS      +64.7     0       +14.2    0         0     2,786.7     compact-input-floor
2026-12-28 top_eco3    4803181 sign-off (PASS)  +72.5     0       +14.2    0         0     2,786.7     compact-input-floor
========== =========== ======= ================ ========= ======= ======== ========= ===== =========== =======================

Records, one file each in this folder, by title:

* malformed-input: "Malformed input: the delay line's start queue and the
  head copies", the two repairs with their unit benches before and after,
  every level laid out again from the repaired sources, ECO 2 and ECO 3
  mapped onto the rebuilt tops, and the sign-off of that rebuild.
* shift-slew-and-view: "Scan enable slew and the compact partition's input
  view", design rules repaired in shift after routing, ``in_sym``'s buffer
  moved to its pin, ECO 3 mapped again, and the sign-off of the changed
  levels.
* compact-input-floor: "Setup floor of the compact partition's inputs",
  threshold-voltage swaps that keep their wires, the compact partition's
  inputs repaired under a guard, the compact top's design rules in shift
  repaired on the violating nets alone, ECO 3 mapped again, and the
  sign-off of the changed levels.
* scan-enable-free: "Scan enable free in shift, releases 1.0 to 1.3", the
  tops of releases 1.0 to 1.3 timed flat in shift with ``scan_en`` free.
* part-first-route: "Partition: first routed database", the stacked-SRAM
  spacing fix.
* part-first-signoff: "Partition: first whole sign-off", the grid and
  mutant-check fixes.
* top-first-route: "Top: first placement and first route", the crossing at
  the column and the south pins.
* top-first-signoff: "Top: first whole sign-off" and its fixes.
* top-second-signoff: "Top: second whole sign-off, and the partition's
  passing run".
* final-signoff: "Final sign-off of both levels at RTL freeze", with the
  verdict lines of both runs.
* m4-landings: "Top DRC: M4 landings over the SRAM supply bars", the fix
  that closed the top's only DRC class.
* top-repeatability: "Top flow: repeatability and the channel's repair
  buffers".
* "Post-route ECO stage", with its test on a database made to fail.
* "DRC beyond the default draw", two more seeds at each level.
* release-1.0: "Release 1.0", the clean-checkout sign-off and release runs
  with their verdict lines.
* "Hand-off timing excerpts", generated by ``make handoff-excerpts``.
* handoff-fixes: "Hand-off: self-contained constraints, shift views, clipped
  LEF", with the failing runs of its checks.
* eco1: "ECO 1", the common-phase control change on the released top
  (``feq_top_eco1``): changed compare points, cells and nets, goals.
* release-1.1: "Release 1.1", the clean-checkout sign-off of all three
  configurations and the release runs.
* grade1200-bench: "Speed grade 1,200 MHz: bench", the grade's bench patch
  and the settings handshake check that catches the last ECO 1 survivor.
* grade1200-closure: "Grade 1,200 MHz closure", the grade's synthesis and
  flow at 833.3 ps by stage, and the release builds unchanged.
* release-1.2: "Release 1.2", the clean-checkout sign-off of all five
  configurations, the grade's release runs and hand-off.
* release-1.3: "Release 1.3", the clean-checkout sign-off of all eight
  configurations, the release runs of the spares partition and the ECO 2
  top, and the hand-off.
* spares-base: "Spare cells: the base of release 1.3", the spare groups of
  both levels, the scan enable's slew fix in the partition, timing by stage
  against the grade and the checks seen to fail.
* eco2-layout: "ECO 2: the metal-only fix on the spares base", the patch
  on spares, the ripple version's setup miss, the proofs, frozen figures and
  changed layers.
* eco2-bench: "ECO 2: model and bench", the phasor meaning cases failing on
  the release 1.2 copy and passing on the ECO 2 copy, the HOLD sweeps in one
  run, and sign-off's function checks on the ECO 2 design file.
* release-1.4: "Release 1.4", the clean-checkout sign-off of all ten
  configurations, the runs again after the full disk, the release runs of
  both power levels, and the flat check's open item.
* power-breakdown: "Power breakdown of release 1.3", the peak-window power
  of both levels by group, unit and macro against sign-off's figures, and
  the savings expected for release 1.4 line by line.
* clock-gating: "Clock gating of the power copy", the gates of both levels
  in synthesis, their proof against release 1.3 with the column read, the
  two forms that the proof could not decide, and the checks seen to fail.
* power-recovery: "Power recovery after routing", the layout tool's own
  recovery, the trials of our stage on the partition and its settings.
* scan-enable-shift: "Scan enable timed in shift", release 1.3's layouts
  under release 1.4's shift constraints, hold repair in shift, trial
  layouts with it and the faults of the flat and view checks.
* power-windows: "Power of the training window and of the whole
  workload", the windows from the workload, both levels' power in each
  beside the peak, and IR at 1.25 times the training window.
* twin-benches: "Twin benches against release 1.3", the power levels'
  mutant figures with the twin benches, why their register comparison
  cannot count in sign-off, each survivor's reason and the faults.
* release-1.5: "Release 1.5", the clean-checkout sign-off of all twelve
  configurations, the comparison of releases 1.0 to 1.4 with their
  signed-off layouts, the compact top's faults mended and its runs again,
  and the release runs of both compact levels.
* compact-floorplan: "Floorplan of the compact outline (release 1.5)", the
  outline, the bank position from the data flow, the placement target, the
  grid on the first floorplans, the congestion at global route with the
  reserve trials, and the top's grid offsets.
* hold-buffers: "Hold buffers of the gated partition (release 1.5)",
  release 1.4's hold buffers split by mode and path, the scan order by
  gate, the SRAM clock gates, the trials and the final counts.
* compact-margin: "Margin and recovery of the compact levels (release
  1.5)", the build order with the first top's context and the probe's flat
  margins, the flat check before and after, and recovery.
* unit-power: "Unit benches on the power copy", the released unit benches
  of ``feq_inv`` and the partition's back and front ends on the power copy,
  and the ``feq_inv`` bench behind the column macros' output hold.
* inv-unit-bench: "Inversion unit bench on the power RTL", the ``feq_inv``
  bench brought to the column read's ports and run on the power copy and
  the register-file derivative at every multiplier count, and its two
  faults.
* top-repair-count: "Repair count of the compact top", the local build
  whose repair added 5,518 buffers, with its thread counts and inputs
  against the other builds of that evening.
* flat-spread: "Flat check: the spread between partition instances", the
  layout tool's term for inputs that switch together on ``u_part1``'s
  ``_42524_``, the renaming runs that tie it to the instance's name, the
  second timer's figures and the margins that stay.
* eco3-layout: "ECO 3: long symbols on the compact top's spares", the
  patch on free spares, the four layouts before the final one (slew at the
  port registers, wires on M7, the local base, one inverter's fanout) and
  the paths through the patch at global route and routed.
* release-1.6: "Release 1.6", the earlier chains again in the clean
  checkout, the ECO 3 chain with its stopped starts, and the verdicts and
  figures; "Hand-off timing excerpts, release 1.6" (handoff-timing-1600)
  holds the hand-off's timing reports.
* eco3-bench: "ECO 3: model and bench", the long-symbol cases in the run
  ``hold``, their failures on the power copy and on four hand-made faults,
  and the mutant check without the twin bench.
* rf-wrapper-bench: "Register-file wrapper bench (release 1.7)", the unit
  bench of the single-port wrapper on the register file, its runs in both
  simulators, and its failures on the wrapper with port enables that follow
  ``scan_en`` and on three other faulty copies.
* rf-survivors: "Survivors of the register-file top's mutant draw", each
  survivor of ``feq_top_rf``'s draw made in a copy of the sources and run on
  its unit bench, the new long-symbol reorder bench that kills 90, and why
  32, 92 and 104 are equivalent.
* release-1.7: "Release 1.7", the clean checkout's chains, the runs that
  the machine's memory killed and their second runs, every verdict, the
  hand-off and its reading in a second timer.
* handoff-timing-1700: "Hand-off timing excerpts, release 1.7", generated
  by ``make handoff-excerpts-1700``.
* rf-closure: "Closure of the register-file levels (release 1.7)", the
  build order's runs, the partition's hold buffers over the cap and the
  write ports' layout hold line, and the top's scan order by clock gate.
* rf-floorplan: "Floorplan of the register-file derivative (release 1.7)",
  the partition's free rows with release 1.5's and the narrower pin
  keep-out, the outline, the macro stacks, the reorder block centred on the
  column for the tree's trunk, M5 blocked over the pins for the detailed
  route alone, and the grid on the first floorplans.
* handoff-sta: "Hand-off read back in a second timer", release 1.6's
  hand-off in ``sta`` against the layout tool's read-back, the output
  budgets against a reference pin and the inputs that switch together that
  make the two differ, and the check's three faults.
* Also "Grid-only IR drop on the first floorplans" and "Trial synthesis:
  choice of INV_MULTS".
