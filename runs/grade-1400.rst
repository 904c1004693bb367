The 1.4 GHz grade
=================

The grade ``dpd_1400`` is release 1.2's function laid out anew at a 714 ps core clock, from synthesis on, with release 1.0's floorplan and pins (``doc/plan.rst``, Speed grade at 1.4 GHz). This record covers the bar that it had to beat, its first layout, which closed, and its first whole sign-off.

.. image:: ../doc/layout-1400.png
   :width: 600

The picture is the grade's routed layout (``make picture-routed GRADE=1400 ROUTED_PICTURE=doc/layout-1400.png``). Its SRAMs, pins and power grid are release 1.0's.

The bar (``bar1``)
------------------

``make grade-bar GRADE=1400`` times release 1.2's routed layout, as release 1.2 built it, with the grade's constraints on the layout's own extraction at SS. It misses 714 ps by 71.7 ps with a TNS of -8,396 ps, on the paths below.

================ ============ ================================================== ==================================================
Unit             Slack        Startpoint                                         Endpoint
================ ============ ================================================== ==================================================
cell sums        -71.7 ps     ``u_cell_accum.low_word[0]``                       ``u_cell_accum.high_word[181]``
window merger    -57.4 ps     ``u_window_merge.window[2]``                       ``u_window_merge.window_gen[3].weight_sum[23]``
input            -36.2 ps     ``u_input.column[3]``                              ``u_input.column[8]``
cost array       -29.9 ps     ``u_cost_array.lane_gen[0].u_lane.count1[1]``      ``u_cost_array.lane_gen[0].u_lane.sum[9]``
finalizer        -22.0 ps     ``u_finalizer.product[0]``                         ``u_finalizer.product[20]``
================ ============ ================================================== ==================================================

Every other unit meets 714 ps with more than 100 ps to spare. The plan had estimated -61 ps from release 1.2's sign-off slack, with the cell sums at -51 ps. The layout was placed and repaired for 909 ps, so its sizing stops where 909 ps is met, and the worst paths are the adder chains of the sums.

First layout (``grade1``)
-------------------------

The first layout of the grade ran the base flow with release 1.0's stage settings, the period at 714 ps, the pins from release 1.0's abstract and the spare cells of its own (``grade/1400/grade.mk``). Synthesis at 714 ps mapped the sums for the shorter period, and placement and repair at the grade's clock did the rest. It closed at every stage, so no closure attempt followed. ``make stage-table GRADE=1400`` times each stage's database at SS (the placement stages with ideal clocks on the placement estimate, the routed ones on their extraction), and synthesis reports its own estimate.

==================== ========= ===== =========== ========== ======= =====
Stage                WNS (ps)  TNS   Hold at SS  Overflow   Cells   SLVT
==================== ========= ===== =========== ========== ======= =====
synthesis            -56.9     n/a   n/a         n/a        32,248  2.3%
global placement     +53.1     0     +11.2       0          33,167  4.26%
detailed placement   +48.1     0     +22.7       1 edge (1) 34,482  3.05%
clock trees          +6.2      0     +24.3       n/a        42,233  1.95%
global route         +43.2     0     +32.2       0          43,092  3.64%
detailed route       +48.5     0     +13.6       0 DRC      43,092  3.64%
final, extracted     +51.2     0     +14.7       n/a        43,092  3.64%
==================== ========= ===== =========== ========== ======= =====

(1) The trial route after detailed placement finds one gcell edge one track over its adjusted capacity, as in release 1.0's flow. The global routing stage finds none.

The cells count standard cells without fill, decap and taps, with the 450 spare cells and ties. The clock trees stage is timed with the tree's latency before the timing repair of global routing, which recovers the cell sums from +6.2 ps to +83.1 ps. The worst setup path into each unit of the final layout is below, against the bar.

================ ============ ============ ==================================================
Unit             ``bar1``     ``grade1``   Worst endpoint in ``grade1``
================ ============ ============ ==================================================
cell sums        -71.7 ps     +84.8 ps     ``u_cell_accum.high_word[195]``
window merger    -57.4 ps     +51.2 ps     ``u_window_merge.product_high[12]``
input            -36.2 ps     +62.4 ps     ``u_input.in_left[3]``, from ``pix_left[3]``
cost array       -29.9 ps     +57.1 ps     ``u_cost_array.lane_gen[20].u_lane.sum[9]``
finalizer        -22.0 ps     +71.9 ps     ``u_finalizer.side_plain``
================ ============ ============ ==================================================

The worst path of the grade runs from ``u_finalizer.cell_confidence[6]`` into the merger's product register through a chain of full adders. Its launch clock arrives 42 ps after its capture clock, so the skew works against it.

Whole sign-off (``grade1``, ``grade2``)
---------------------------------------

``make signoff-release GRADE=1400`` on the working tree of commit ``4154eb5`` (``grade1``) ran every own check of the grade's layout, then the whole sign-off of ``signoff/dpd_1400.toml``. Every check passed but ``record``, since ``runs/signoff.csv`` had no row for the grade yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd_1400: run once with --record, and commit it
   SIGNOFF FAIL dpd_1400 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

``signoff run signoff/dpd_1400.toml --record`` on the working tree of commit ``05fb59b`` (``grade2``), on the same layout, wrote the record and passed::

   PASS  slack        36 of 36 items passed, 137 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 847 s
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32240 die_area_um2=54537
   core_area_um2=53472 cell_area_um2=7241.3 wire_length_um=3.0481e+05 power_mw=72.429 period_ns=0.714
   setup_slack_ns=0.051508 hold_slack_ns=0.004497 timed_endpoints=60332 exceptions=23 excepted_endpoints=4656
   max_delays_ns=0.714 multicycles=1
   SIGNOFF PASS dpd_1400: 30 passed; not applicable: frozen, antenna, levels, record

Setup is met by 51.5 ps at SS and hold by 4.5 ps at FF (10.3 ps at SS, 8.9 ps at TT). The clock report gives an insertion delay of 258.9 ps at most and a skew of 43.6 ps on ``core_clk`` at SS, and 184.9 ps and 15.4 ps on ``ring_clk``. Coverage is that of release 1.2 (99.452% of lines, 98.775% of branches). The mutant draw caught 28 of 30 (one proved equivalent) and 17 of 20 in ``grade2``, with release 1.2's five survivors. In ``grade1`` it caught 27 of 30: ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` survived there, which the mutant check's own proof found equivalent in ``grade2`` and in 1.2's runs. The bench is locked as released, so no test was added for it.

The views were written from the routed layout and kept in ``views/dpd_1400``. Their abstract and pin order equal release 1.0's (``check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)``), as the abstract of the power-grid stage already did. Liberty agrees with the extracted block within 3.97 ps (``ring_in_data[14]`` setup, driven inputs, at SS in both modes), and two copies on the models close with chain setup +324.7 ps and hold +149.3 ps at SS, +476.1 ps and +81.0 ps at FF. The spare cells (45 clusters of one each of nine kinds, ties included) reach every placed logic cell within 32.6 um at most, against 70 um, and ``check-spares-fail`` and ``check-spares-used-fail`` fail as they must.

Power and drop, on the bench's workload at 714 ps (``make signoff-ir GRADE=1400`` and the whole run at TT). The SRAMs' power comes from the macro's typical-only Liberty, and the drop takes a fixed 1 mW per SRAM, so both are estimates.

====== ========== ============ =========== ===========================
Corner Total      SRAMs        Leakage     Worst drop
====== ========== ============ =========== ===========================
SS     67.0 mW    39.4 mW      1.68 mW     1.14%
TT     72.4 mW    39.4 mW      1.10 mW     1.12%
FF     82.7 mW    39.4 mW      1.07 mW     1.18%
====== ========== ============ =========== ===========================

The power at TT is 72.4 mW against release 1.2's 58.2 mW, 24% more for 27% more clock. The drop is at most 1.18%, at FF.
