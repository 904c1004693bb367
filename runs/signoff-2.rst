Whole sign-off, run2 and run3
=============================

run2
----

``run2`` judged the layout after the finalizer change of ``d964d4b``, with the crossings listed. Crossings passed, and two checks failed on the layout:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 150 s
           fail slew/func/SS: 2 pins over; worst rebuffer1032/Y 0.3326 ns (at most 0.32),
           rebuffer942/Y 0.3296 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 153 s
           fail hold/func/FF: -0.001506 ns (at least 0), pix_eof to u_input.in_eof$_DFF_P_/D;
           3 of 24362 endpoints miss, by 0.003388 ns in all
   SIGNOFF FAIL dpd (not signed off): 27 passed; failed: slack, electrical

Both nets over the slew limit were made by the setup repair on the global routes, after the last ``repair_design`` of the flow at detailed placement. The three hold misses are input-port paths at FF, where the flow's estimate on the routes read 9 ps more slack than extraction. The flow now repairs slew and load on the global routes with a 15% margin (``SLEW_MARGIN``, ``CAP_MARGIN``) and hold with 15 ps (``HOLD_MARGIN``, from 10). A trial layout with both changes passed slack and electrical before the main layout was rebuilt.

run3
----

``run3`` judged the rebuilt layout of commit ``18fce3f`` and gave SIGNOFF PASS. Its figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  crossings    8 of 8 items passed, 171 s
   PASS  gatesim      22 of 22 items passed, 744 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

========================== ============ ============
Figure                     run2         run3
========================== ============ ============
Setup slack, func, SS      +132.8 ps    +132.8 ps
Hold slack, worst corner   -1.5 ps      +4.9 ps
Slew misses at SS          2            0
Placed cells               40,345       42,522
Cell area                  6,939 um2    7,096 um2
Utilization                55.0%        55.3%
Power, workload at TT      57.9 mW      58.2 mW
Static drop at TT          0.90%        0.92% (VSS)
Clock latency (registers)  n/a          232 ps at SS
Clock skew (registers)     n/a          37 ps
Coverage                   99.5%, 98.0% 99.5%, 98.0%
Mutants caught             27 of 30,    27 of 30,
                           18 of 20     18 of 20
========================== ============ ============

The worst setup path of run3 runs inside the finalizer's divider (``best_below[0]`` to ``remainder[12]``) and the worst hold path from ``scan_in[2]`` into the first flop of chain 2. The surviving mutants are the four that change nothing at the ports (``function.rst``). The SRAM timing and the drop are estimates, because the macro has a typical view and a fixed power only. The ``rebuilt`` check was not yet configured in run3. It was added with the views and passes on its own (``--only rebuilt``).

Drop at every corner
--------------------

``make signoff-ir`` ran the power and drop checks at SS and FF on the layout of ``run3``, beside the typical corner of the whole run. Each supply is fed over its 15 M9 straps, with 1 mW for each SRAM.

====== ============== ========== ==========
Corner Workload power VDD drop   VSS drop
====== ============== ========== ==========
SS     54.1 mW        0.81%      0.90%
TT     58.2 mW        0.81%      0.92%
FF     66.0 mW        0.85%      1.01%
====== ============== ========== ==========

The worst spots are the SRAM clock buffer at the top of the ``u_lb0``/``u_lb1`` channel (VDD) and a core clock leaf buffer in the middle of the die (VSS). The limit is 2% per rail. The SRAMs' 1 mW is a fixed figure, so the drop is an estimate.
