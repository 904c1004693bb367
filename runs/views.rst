Hand-off views
==============

``make views`` wrote the views from the routed layout of ``run3``, each Liberty model in a session with one corner loaded and the routed SPEF, from a copy of the functional constraints without ``set_driving_cell``. A second build gave identical LEF, models and pin order, so they are kept in ``views/`` under sign-off's ``rebuilt`` check.

``make check-views`` compared 4,824 figures of the models with the extracted block (setup, hold and clock-to-output of every clocked pixel, chain and ring bit, at SS, TT and FF, with ideal inputs and with the constraints' BUFx4 driver). The worst difference was 4.53 ps (SS, ``ring_in_data[9]`` setup with the driver: 30.82 ps flat, 35.35 ps in the model) against the limit of 10 ps. With ideal inputs the worst was 0.47 ps.

``make two-copies`` timed two abutted copies on the models alone, with one balanced clock, 5% derates and the stub of 0.48 um of M4 between them:

====== ================= ================ ================= ================
Corner Chain setup (ps)  Chain hold (ps)  Ring setup (ps)   Ring hold (ps)
====== ================= ================ ================= ================
SS     511.96            146.92           9630.27           129.67
FF     684.46            79.36            9784.94           70.13
====== ================= ================ ================= ================

Timing two flat copies with their boundary nets' parasitics joined agreed with the models within 3.4 ps. That comparison was a one-off and is not part of the flow. The timer cannot yet serve it with ``read_spef -path``, which left 144 drivers unannotated.

Each check was seen to fail: a LEF copy with one reserved track covered and ``chain_out_valid`` marked as an input, a model with one setup table shifted by 20 ps (``make check-views-fail``), and the two copies with the core period cut to 300 ps (``make two-copies-fail``, -97 ps of setup).

What was not done: no shift-mode model is written, and ``scan_en`` has no arcs. All three models use the one extracted SPEF, so they differ only by the cell libraries. The models leave out exceptions inside the block that use ``-through`` or ``-to``, so they are slightly pessimistic.

Shift-mode models
-----------------

``make views`` now also writes ``dpd_shift_SS.lib``, ``dpd_shift_TT.lib`` and ``dpd_shift_FF.lib`` from the shift constraints, and the functional models are renamed ``dpd_func_SS.lib``, ``dpd_func_TT.lib`` and ``dpd_func_FF.lib``. They were written from a frozen copy of the routed layout (``dpd.odb`` ``e13f90ea179ec5ae``, 2026-12-23 08:12:56 UTC). The LEF and the functional models built from it equal the ones in ``views/`` apart from the library name. A second build gave identical files.

Each shift model is written in one session with ``scan_en`` free, as the shift constraints leave it, and without ``set_driving_cell``. It holds the setup and hold of ``scan_en`` to both clocks, which the functional models lack. A session with ``set_case_analysis 1`` on ``scan_en`` was tried at SS as the source of the chain, ring and scan arcs. Its tables matched the free session's within 0.11 ps and it had no ``scan_en`` arcs, so no merge of two sessions is needed. Such a model could not be checked against the flat block either. In OpenSTA, holding ``scan_en`` at 1 stops the rising edge at every clock gate, so the flat block lost 4 of the 8 ``scan_in`` paths and 5 of the 8 ``scan_out`` paths without parasitics. With the SPEF read, every port lost its budget, because the reference pins of the port budgets lie behind clock gates.

``make check-views`` now compares both modes. In shift mode it adds every ``scan_in``, ``scan_out`` and ``scan_en`` bit, each timed against every clock that it reaches, so ``scan_en`` gets its own setup and hold to ``core_clk`` and to ``ring_clk``. 10,080 figures were compared (4,824 functional, 5,256 shift) against the limit of 10 ps:

====== ============ ============ ============ ===================================================
Corner Shift, all   ``scan_en``  ``scan_in``  ``scan_out`` (clock-to-output)
====== ============ ============ ============ ===================================================
SS     +4.27 ps     +0.26 ps     -0.34 ps     +0.59 ps
TT     +3.78 ps     +0.26 ps     +0.28 ps     +0.32 ps
FF     +3.09 ps     -0.10 ps     +0.18 ps     +0.14 ps
====== ============ ============ ============ ===================================================

The worst shift figure at each corner is the one of the functional models, the setup of ``ring_in_data[0]`` with the BUFx4 driver (SS: -17.56 ps flat, -13.29 ps in the model). With ideal inputs every shift figure agreed within 0.67 ps. Some lines of the SS comparison::

    shift SS     ideal     scan_en hold@ring_clk            -3.73      -3.83      -0.10  scan_en rise
    shift SS     ideal     scan_en setup@core_clk          339.28     339.43      +0.15  scan_en rise
    shift SS     ideal     scan_en setup@ring_clk          217.65     217.91      +0.26  scan_en rise
    shift SS     ideal     scan    output_max@core_clk     386.64     387.23      +0.59  scan_out[4] fall

``make check-views-fail`` now also shifts the setup table of ``scan_en`` to ``ring_clk`` in the SS shift model by 20 ps. It failed as it must (``FAIL shift SS ideal scan_en setup@ring_clk rise: flat 217.65 ps, model 237.91 ps``), together with the functional model's late ``chain_in_flit[5]``. A shift model replaced by the functional one also failed, at ``scan_en``, which had no path. ``make two-copies`` passed on the renamed functional models.

What was not done: the shift models are not used by ``make two-copies``, so two abutted copies are not timed in shift mode. The functional check still leaves out the scan ports. The run took 23 s for the views, 8 min 21 s for ``make check-views`` and 2 min 36 s for ``make check-views-fail``, on three cores.
