ECO 1: common-phase control
===========================

Release 1.1 adds the CONTROL register (0x00C) and the stage 21 load rule to
the released top as a functional ECO. The released sources in ``rtl/``,
``model/``, ``tb/`` and ``tests/`` stay as they are, so that ``make`` still
rebuilds release 1.0. The change is three patches, which ``make
eco1-sources`` applies in name order to a copy of those folders under
``build/eco1/src``:

======================== ==========================================================
patch                    content
======================== ==========================================================
``eco1_1_rtl.patch``     CONTROL and its read term in ``feq_apb``, the 6-bit
                         settings word with its ``clk`` side copy ``cfg_control``,
                         the wiring in ``feq_top``, and the stage 21 register's
                         load enable and select in ``feq_cpe``
``eco1_2_model.patch``   the reference model's ``clk`` side CONTROL, the phasor
                         last sent and the load rule
``eco1_3_bench.patch``   the top bench (0x00C mapped, runs ``control``,
                         ``control_sweep`` and ``control_reset``) and the unit
                         benches ``tb_apb`` and ``tb_cpe``
======================== ==========================================================

The model and bench patches were written from the interface specification,
not from the RTL patch. The patched copy
is what ``designs/feq_top_eco1.json`` names, so the sign-off configuration
``signoff/feq_top_eco1.toml`` tests it, and what the top is synthesized from
again (``make synth-eco1``).

The layout is a script on the released top database, not a new build:
``make eco1`` lists the changed compare points (``build/feq_top_eco1/compare``),
puts their cones into the released database (``flow/feq_top/eco1_cones.tcl``)
and then runs the release's post-route ECO and fill stages in
``build/feq_top_eco1``. The run record "ECO 1" in ``runs/`` has the figures.
