Runs
====

One row a run that reached a stage worth keeping. WNS and TNS are setup at
SS, hold is at FF, both in functional mode, from the flow's own reports
unless the row says sign-off. DRC is the router's marker count on routed
rows and the DRC deck's markers in its sampled windows on sign-off rows.
Area is the standard-cell area without fill and taps.

========== ========= ======= ================ ========= ======= ======== ========= ===== =========== =======================
date       level     commit  stage reached    WNS (ps)  TNS     hold     overflow  DRC   area (um2)  record
========== ========= ======= ================ ========= ======= ======== ========= ===== =========== =======================
2026-12-25 feq_part  701b9ce detail place     +18.6     0       n/a      0         n/a   4,713.5     (first placement)
2026-12-25 feq_top   6d9d5f3 detail place     +28.9     0       n/a      0         n/a   2,429.1     top-first-route
2026-12-25 feq_part  5e2dfe5 routed, GDS      +33.6     0       +9.7     0         0     4,713.1     part-first-route
2026-12-25 feq_part  5e2dfe5 sign-off         +39.6     0       +8.9     0         0     4,713.1     part-first-signoff
2026-12-25 feq_part  f5b34c4 routed, GDS      +31.2     0       +12.8    0         0     4,726.8     part-first-signoff
2026-12-25 feq_top   4ed65e7 routed, GDS      +79.0     0       +14.3    0         0     2,590.9     top-first-route
2026-12-25 feq_top   4ed65e7 sign-off         +81.0     0       +13.3    0         2,038 3,037.7     top-first-signoff
2026-12-25 feq_part  803d466 routed, GDS      +29.8     0       +13.5    0         0     4,731.0     top-second-signoff
2026-12-25 feq_part  803d466 sign-off (PASS)  +36.6     0       +13.3    0         0     4,731.0     top-second-signoff
2026-12-25 feq_top   2d64534 routed, GDS      +90.0     0       +13.3    0         0     3,099.7     top-second-signoff
2026-12-25 feq_top   2d64534 sign-off         +98.8     0       +12.0    0         1,857 3,099.7     top-second-signoff
2026-12-25 feq_part  d5acefb sign-off (PASS)  +36.6     0       +13.3    0         0     4,731.0     final-signoff
2026-12-25 feq_top   d5acefb routed, GDS      +43.3     0       +14.1    0         0     2,596.0     final-signoff
2026-12-25 feq_top   5c3c06a sign-off (OPEN)  +48.4     0       +13.7    0         2,059 2,596.0     final-signoff
========== ========= ======= ================ ========= ======= ======== ========= ===== =========== =======================

Records, one file each in this folder, by title:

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
* Also "Grid-only IR drop on the first floorplans" and "Trial synthesis:
  choice of INV_MULTS".
