Repair count of the compact top
===============================

The compact top runs no recovery. Its setup figure comes from the repair
after global routing, whose target is 40 ps. The run record "Margin and
recovery of the compact levels (release 1.5)", section Top, notes that in
one local build this repair added 5,518 buffers (24,637 cells of the top's
own against 18,814 in the clean-checkout build). The flow repeats exactly
at pinned thread counts ("Top flow: repeatability and the channel's repair
buffers"), so we looked for what differed in that build.

Which build
-----------

The local build folder no longer holds it. Its top is a later build with
19,250 cells, whose netlist and placement hashes equal those that the
console log of the 22:19 build wrote. The 5,518 build is the one listed in
the run table at c7fdd0b (``top_cmp``, +60.1 ps, 3,230.0 um2). Its console
log still holds the repair::

    final |  0 |  8814 |  5518 |  0 |  630 |  +0.8% |  58.749 |  0.0 |  0 | scan_out[9]
    [INFO RSZ-0040] Inserted 5518 buffers.
    cells              24637 of the top's own (flops 3238, buffers 9098)

Every local build of the compact levels on that evening kept its console
log, and so did the clean-checkout build:

=========================== =============== ========= ========== =========== ========= =========
build of the top            partition       SS slack  endpoints  hold ends   buffers   top's own
                            cells (hold     before    under      in setup    added by  cells
                            buffers)        repair    40 ps      repair      repair
=========================== =============== ========= ========== =========== ========= =========
local, ended 21:35          31,240 (678)    +30.7 ps  6          24          0         19,242
local, ended 21:47          31,479 (826)    +28.1 ps  31         19          55        18,970
local, c7fdd0b, 22:00       31,525 (770)    +30.8 ps  23         216         5,518     24,637
local, ended 22:19 (kept)   31,805 (1,256)  +32.5 ps  2          12          0         19,250
clean checkout, c7681ea     31,821 (1,113)  +35.7 ps  6          14          0         18,814
=========================== =============== ========= ========== =========== ========= =========

The kept local build and the clean build differ by 436 cells, nearly all
buffers (3,713 against 3,288), and by 181 hold buffers of the top.

Thread counts
-------------

Every top stage of all five builds ran at 4 threads (``FLOW_THREADS=4``
and the same count on the layout tool's command line) and every partition
stage at 8. The command line of the top's global route stage, with its
environment, is the same text in all five builds.

Two pairs of builds in different folders show that equal inputs still give
equal layouts at these counts. The first partition and first top of the
5,518 build have the same netlist hashes as those of the clean checkout's
first build at b880181, which was stopped in the probe. The kept local
build equals, at every stage of both levels, the build that the clean
checkout's folder made in the same quarter hour. A thread count is not the
cause, so the top's global route was not run again.

Inputs
------

A stage hash holds one digest of its inputs' names and contents, not a
list. We recomputed the floorplan stage's digest input by input, reading
the sources at c7681ea and the build files from each folder. Both digests
equal the stored ones, and only two inputs differ:

========================================= ============== ==============
input of every top stage                  kept local     clean
========================================= ============== ==============
top netlist of synthesis                  bad88c759256   bad88c759256
partition LEF                             62863427bde0   62863427bde0
partition timing view, SS                 c94094736a28   d359321eec57
partition timing view, FF                 50ac7ed9d83c   b0921c382134
top scripts, settings and constraints     equal          equal
========================================= ============== ==============

The top's scripts, settings and constraints did not change between
5cc39d9, which was committed before the 5,518 build started, and c7681ea.
That build's own views were overwritten, so for it the logs give the
evidence instead. In all five builds the floorplan, macro, pin, tap, grid
and scan swap stages wrote DEFs of the same hash. The first to differ is
global placement, which is timing-driven and reads the partition's timing
view. The partition's routed netlist has another hash in each build
(0c8b2eac for the 5,518 build, 806a8166 for the kept one, 454e997a for the
clean one).

The partition differed because its constraints and settings changed
between the builds. After the 5,518 build only the context and what
follows it were built again, with the context's hold rule of d5f6141 (a
sharp edge at the partition's inputs), and the partition's hold buffers
went from 770 to 1,256. The clean build then took the port strip of
12.96 um (c7681ea), which builds every partition again.

Cause
-----

The 5,518 buffers follow an input, the partition's timing views, and not a
thread count. The top's repair at global route answers strongly to those
views. In the 5,518 build the repair met 216 hold endpoints inside its
setup repair, against 12 to 24 in the other builds, and its last step,
which sizes the cells together, ended at ``scan_out[9]`` instead of a
common-phase register. How these views led that step to add 5,518 buffers
was not found: the build's database is gone, and no level was built again.

The earlier builds with few partition hold buffers (678 and 826) did not
show the jump, so the hold change of d5f6141 alone does not explain it.
The count can move by thousands whenever the partition is built again. The
release figures rest on the clean-checkout build.
