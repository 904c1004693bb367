Releases
========

======= =========== ==================== ============ =============================================
Release Commit      Layout (DEF hash)    Run          Change
======= =========== ==================== ============ =============================================
1.0     ``7197447`` ``4d4982c2a11f90ed`` ``rel1``     first release
======= =========== ==================== ============ =============================================

A release is named by its commit, and a row is added here with its release run. To build release 1.0 itself, check out commit ``7197447`` and run ``make final``. Release 1.1's ``make final`` does the same inside its first ECO step (``eco_start``) and starts from that layout.

Release 1.0
-----------

``rel1`` is the release run of commit ``7197447``. It ran from a clean clone with an empty build folder and an empty HOME, on 8 threads: ``make signoff``, which rebuilt everything from the RTL and ran every own check and the whole sign-off, and then ``signoff run signoff/dpd.toml --release``, where nothing may be open. Both ended in SIGNOFF PASS (logs kept outside the repository). The layout is the one of ``run8`` and ``run6``, byte for byte (DEF hash ``4d4982c2a11f90ed``), and the release commit differs from ``run8``'s only in the record, the provenance of the kept views and the documents.

The release run's verdict lines:

.. code-block:: text

   signoff 1.6d: dpd (block, asap7); logs in build/signoff/dpd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  drc          3 of 3 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 174 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32276 die_area_um2=54537
     core_area_um2=53472 cell_area_um2=7098.3 wire_length_um=2.9861e+05 power_mw=58.182 period_ns=0.909
     setup_slack_ns=0.13368 hold_slack_ns=0.00962 timed_endpoints=60272 exceptions=23 excepted_endpoints=4640
     max_delays_ns=0.909 multicycles=1
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

The three checks that did not apply: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules) and ``levels`` (no macro is a hardened block). The whole sign-off of ``make signoff`` before it gave the same figures and verdict, with ``record`` compared against ``runs/signoff.csv`` (18 of 18).

The own checks of ``make signoff`` in this run gave the figures of ``run8`` (``signoff-4.rst``): all 8 chains shift, no unknown control output after reset, ``core_clk`` insertion 272.1 ps and skew 33.9 ps at SS, ``scan_en`` timed to all 11,222 loads, SLVT 1.80%, the fixed outline, the models within 5.59 ps of the extracted block in both modes, two copies closing at SS and FF, and the hand-off SDCs 0.000 ps from sign-off. The views written from the release commit equal the kept ones (``rebuilt``).

The release run's notes say what it estimated or left out: the SRAM paths, power and drop rest on the macro's typical-only view and a fixed 1 mW; the drop is static with ideal supplies at the 15 M9 straps of each rail; the design rule deck ran on 116 of the die's 578 windows, and 84,532 markers in 11 rules that stock blocks also break are not judged; equivalence and the RTL check compare with ``scan_en`` at 0, and the crossing check takes the scan inputs at 0; one set of RC rules serves the slow and the fast corner; the multicycle path at line 95 of each mode's constraints rests on the project's assertion in ``dpd_linebuf``. The mutant check listed the five survivors of ``function.rst``; four are proved equivalent there, and ``col_first`` is undecided.

What was not run for the release: ``make mutant-proofs`` (about 14 minutes, last run recorded in ``function.rst``) and continuous integration, which runs on the commit that records this run.
