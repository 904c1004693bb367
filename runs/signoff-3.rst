Whole sign-off, run5 and run6
=============================

run5
----

``run5`` judged the layout after the token fix of ``c2cf482``, with the new views. Every check passed but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 143 s
           fail slew/func/SS: 2 pins over; worst scan_en_buffer_1_2/A 0.3378 ns (at most 0.32),
           scan_en_buffer_1_3/A 0.3328 ns (at most 0.32)
   SIGNOFF FAIL dpd (not signed off): 29 passed; failed: electrical

Both pins are inputs of the second level of the scan-enable tree, on the net from its root buffer. The slew repair on the global routes passed over that net, because the functional constraints hold ``scan_en`` at 0. The repair step now frees ``scan_en`` while it runs (commit ``4835624``), and a trial layout passed electrical and slack before the main layout was rebuilt. ``run5`` also wrote the figures of ``runs/signoff.csv``, which ``run6`` then matched within 2%.

run6
----

``run6`` is ``make signoff`` in a fresh clone of commit ``7a52db3``, with an empty ``build/`` and home folder, in 33 minutes. Every own check passed (reset, scan, clock report at SS, TT and FF, threshold flavours, floorplan, views against extraction, two copies, the drop at SS and FF), and the whole run ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32276
   die_area_um2=54537 core_area_um2=53472 cell_area_um2=7098.3 wire_length_um=2.9861e+05
   power_mw=58.182 period_ns=0.909 setup_slack_ns=0.13368 hold_slack_ns=0.00962
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

=========================== ================= =================
Figure                      run3 (18fce3f)    run6 (7a52db3)
=========================== ================= =================
Setup slack, func, SS       +132.8 ps         +133.7 ps
Hold slack, worst corner    +4.9 ps           +9.6 ps
Placed cells                42,522            41,926
Registers                   11,106            11,137
Cell area                   7,096 um2         7,098 um2
Power, workload at TT       58.2 mW           58.2 mW
Drop, worst of SS, TT, FF   1.01%             0.85%
Clock skew (own report, SS) 45.5 ps           30.3 ps
Clock insertion (SS)        260.9 ps          267.8 ps
SLVT share                  2.5%              1.8%
Mutants caught              27/30, 18/20      28/30, 17/20
Coverage, lines / branches  99.5% / 98.0%     99.4% / 98.0%
=========================== ================= =================

The drop by corner in ``run6``: SS 0.82% (VDD), TT 0.81%, FF 0.85%. The models agree with extraction within 4.3 ps, and two abutted copies close with 519 ps of chain setup and 79 ps of ring hold at the worst corner. The surviving mutants are the four that change nothing at the ports.
