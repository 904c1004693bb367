Sign-off after the closure changes
==================================

pre7
----

``pre7`` is a whole sign-off (``signoff run``, 8 threads) of the layout rebuilt at commit ``7ab20e7``, in the working tree, with the shift constraints that leave ``scan_en`` free. The layout is byte for byte run6's, because the outline now fixed by setting is the one that run6 solved for, and the changes to global routing only clear stale markers and check the result (``overflow.rst``). Every check passed but ``record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   FAIL  record       16 of 18 items passed, 0 s
           fail exceptions: 23, recorded as 24 (within 0.02)
           fail timed_endpoints: 60272, recorded as 49050 (within 981)
   figures: ... setup_slack_ns=0.13368 hold_slack_ns=0.00962 timed_endpoints=60272 exceptions=23 ...

Both misses are the intended effect of the freed ``scan_en``. The case analysis in shift mode is gone (one exception fewer), and 11,222 endpoints behind ``scan_en`` are now timed in shift mode. The record is renewed by the next clean run with ``--record``. Setup and hold are those of run6.

Own checks on the same layout, after the changes that followed ``pre7``:

=============================== ========================================================================================================================================
Check                           Result
=============================== ========================================================================================================================================
``make scan-enable-report``     11,137 scan flip-flop SE pins, 77 clock gates and 8 SRAM ``ce_in`` pins, all timed. Worst setup 5,881.9 ps (SS), worst hold 65.3 ps (FF)
``make check-views``            10,080 figures in both modes, worst 5.59 ps (func and shift, SS)
``make two-copies``             chain setup 517.4 ps and hold 156.9 ps (SS), ring hold 80.0 ps (FF)
``make check-handoff-sdc``      func and shift at SS and FF, 0.000 ps from ``pre7``'s worst setup and hold
``make check-handoff-sdc-fail`` both bad copies fail
=============================== ========================================================================================================================================

The draw of ``pre7``'s mutant check left five survivors, among them ``fit_final`` in ``cell_col``'s load, which earlier draws had not taken (``function.rst``).

What was not run: a clean sign-off of the current commits (``run7``) and the release run.
