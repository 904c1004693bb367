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
