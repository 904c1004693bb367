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

``run7``
--------

``run7`` was ``make signoff`` with ``--record`` from a clean clone of commit ``bf0cce4`` with an empty build folder and an empty HOME. It was stopped, with every other run on the machine, while its whole sign-off was at the ``rtl`` check, so it has no verdict and recorded nothing. Its ``make signoff-ir`` had finished: SS 54.1 mW and 0.82%, FF 66.0 mW and 0.85%, the same as ``run8``'s below.

``run8``
--------

``run8`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``57e8d8c`` with an empty build folder and an empty HOME, on 8 threads (log kept outside the repository). It rebuilt everything from the RTL: synthesis, the layout, the views, every own check and the whole sign-off. Since ``pre7`` only the proofs of the mutant survivors and the documents had changed, and the layout is again byte for byte run6's (the same DEF hash, ``4d4982c2a11f90ed``, and layout key). It ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 159 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32276 die_area_um2=54537
     core_area_um2=53472 cell_area_um2=7098.3 wire_length_um=2.9861e+05 power_mw=58.182 period_ns=0.909
     setup_slack_ns=0.13368 hold_slack_ns=0.00962 timed_endpoints=60272 exceptions=23 excepted_endpoints=4640
     max_delays_ns=0.909 multicycles=1
   SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` now holds these figures; against run6's record the exceptions fell from 24 to 23 and the timed endpoints rose from 49,050 to 60,272, both from the freed ``scan_en``. The mutant check caught 28 of 30 (one more proved equivalent) and 17 of 20 in control, with the same draw as ``pre7``; its five survivors are those of ``function.rst``, where four are proved equivalent and ``col_first`` stays undecided.

Own checks of ``make signoff`` in the same run:

=============================== ========================================================================================================================================
Check                           Result
=============================== ========================================================================================================================================
``make scan``                   all 8 chains shift, 1,474 to 1,475 flip-flops on ``core_clk`` and 817 on ``ring_clk``
``make xreset``                 no unknown control output after reset
``make clock-report``           ``core_clk`` insertion 272.1 ps and skew 33.9 ps at SS (SRAM pins included), 24.1 and 24.0 ps of skew at TT and FF
``make scan-enable-report``     11,137 scan flip-flop SE pins, 77 clock gates and 8 SRAM ``ce_in`` pins, all timed. Worst setup 5,882.9 ps (SS, a clock gate), worst hold 63.2 ps (FF, a scan flip-flop)
``make check-vt``               SLVT 1.80% of cells; flip-flops, clock gates and clock buffers all LVT
``make check-floorplan``        die 330.048 x 165.240 um (1.997:1) at floorplan and placed, 52.0% at floorplan, 1,719 of 1,719 reserved M7 tracks blocked
``make check-views``            10,080 figures in both modes, worst 5.59 ps (func and shift, SS)
``make two-copies``             chain setup 517.4 ps and hold 156.9 ps (SS), ring hold 80.0 ps (FF)
``make signoff-ir``             SS 54.1 mW, drop 0.82%; FF 66.0 mW, drop 0.85% (TT 58.2 mW, 0.81%, in the whole sign-off)
``make check-handoff-sdc``      func and shift at SS and FF, 0.000 ps apart from this run's worst setup and hold (func SS setup 133.681 ps, FF hold 9.620 ps)
=============================== ========================================================================================================================================

The views that this run wrote are equal to the kept ones, and ``views/provenance.txt`` now comes from it (source commit ``57e8d8c``, no file changed against it).

What was not run here: the release run (``--release``), which belongs to the release commit and is recorded after it in the table of ``README.rst``. ``make mutant-proofs`` is not part of ``make signoff``; its last run is recorded in ``function.rst``.
