ECO 1
=====

ECO 1 adds the CONTROL register and the stage 21 load rule to the released
top (interface specification, Common-phase control). The partitions are not
touched. The patched copy of the top was synthesized again (14,114 cells
against the release's 13,977), and an equivalence run of the released
synthesis against it, registers paired by name, listed what changed::

    compare points that differ  68
    new registers               7
    cone cells                  250
    cone inputs                 171

The 68 points are the 64 stage 21 flops, ``u_apb.apb_pslverr``,
``u_apb.set_pending`` and ``apb_prdata[1:0]``, which are combinational from
the read terms (design review, E2). The 7 new registers are CONTROL, its
read term, the settings word's two new bits and the ``clk`` side copy. The
stage 21 flops change their synthesis suffix, from ``$_DFF_P_`` to
``$_DFFE_PP_``, since they gained an enable; they are matched by register
name, so the released flops stay where they are and only their D pins move
(E6).

The script ``flow/feq_top/eco1_cones.tcl`` read the released top database,
took the fill out, created the 7 flops as scan flops on their neighbours'
clock nets, put in the 250 cone cells, moved the 68 points onto the new
logic (the output ports keep their port buffers) and swept the released
cells left without a load. The new flops joined their neighbours' chains:
two in chain 17 (``clk``) and five in chain 20 (``apb_clk``), so every chain
keeps its ports and its clock. With every released cell locked, the
detailed placer put the new cells in free sites, 40 of them more than 12
rows from where their connections pulled them, the farthest 8.1 um. Only
the 469 nets on a new cell or a moved pin lost their wires, and the
incremental route left no router violation. The post-route ECO stage then
found nothing violated, and the fill went back in unchanged.

Change
------

The frozen check of ``feq_top_eco1`` against the released top database
(keeping ports, pins, pin order, outline, placement and clock tree, with
the 72 removed cells and 7 added flops listed) reads:

=============== ======== ============ ==================================================
figure          measured goal (max)   reason for the bound
=============== ======== ============ ==================================================
cells_added     257      400          250 cone cells and 7 flops, with room for the
                                      post-route ECO stage's hold buffers
cells_removed   72       100          64 inverters on the stage 21 D pins and 8 gates of
                                      the read data and address decode
cells_resized   0        50           the post-route ECO stage sizes before it buffers
cells_moved     0        0            every released cell is locked
nets_rerouted   832      1,250        469 nets with a new or moved pin, whose routing
                                      the router's repair of neighbours about doubles
=============== ======== ============ ==================================================

Figures
-------

Sign-off figures of the released top and the ECO top, both from ``make
signoff`` in a clean checkout of commit 293607f (record "Release 1.1"); the
working build of the same commit gave the same figures. The partitions'
own run is the release's.

====================================== ============== ==============
figure                                 feq_top 1.0    feq_top_eco1
====================================== ============== ==============
setup slack, worst mode and corner     +81.0 ps       +80.9 ps
hold slack                             +12.8 ps       +6.3 ps
static IR drop at peak                 0.853%         0.859%
power in the peak window (estimate)    172.68 mW      172.71 mW
top's cell area                        2,604.1 um2    2,620.9 um2
signal wire                            210,416 um     214,301 um
clock skew at the top's registers      17.0 ps        17.7 ps
cells of all levels                    127,110        127,247
====================================== ============== ==============

The hold slack fell to +6.3 ps at FF on one new path, ``apb_psel`` through
the new cone's AND3 to ``u_apb.apb_pslverr`` (the flow's report gives
+6.7 ps). The released path to that flop ran through more logic; the new
one is shorter and kept no hold buffer. It is above zero, so the post-route
ECO stage, whose margin is 2 ps, left it alone.

The own checks on the ECO top, with the released partitions, in the same
run: flat setup +32.9 ps at SS and hold +6.7 ps at FF in both modes;
insertion delay 391.3 ps and skew 25.4 ps at SS; SLVT 16.5% over both
levels; static IR at 1.25 times peak 1.27% (VDD) and 1.34% (VSS), as in
release 1.0; scan shift through all 21 chains; no control output unknown
after reset; common-phase path 24 cycles.

Verification
------------

The whole bench on the patched copy (11 runs of the top bench, the
partition bench, the unit benches) passes. Coverage is 100% of lines and
branches; mutants 28 of 30 and 17 of 20. One survivor is in the changed
logic: ``window_write || control_write`` stuck at 1 in ``set_pending``
makes the bridge send the settings word again and again, and every word
still arrives inside the bounds that the interface specification gives, so
no test that keeps to the specification sees it at the ports. A second
survivor of a first run (``~apb_pslverr`` stuck at 1 in
``control_write``) was caught by a new case in ``control_reset``: a CONTROL
write refused at the second edge after ``apb_rst_n`` rises must do nothing.

Not run
-------

* Antennas: sign-off's check is not applicable, since the kit has no
  antenna rules.
* The incremental global route left 69 tracks of overflow on 21 gcell
  edges, each with free tracks, which the detailed router resolved with no
  violation.
* The ECO's picture of the changed cells alone was not made: the layout
  tool's image highlights did not show at the column's scale. The routed
  picture is ``doc/images/feq_top_eco1_routed.png``.
