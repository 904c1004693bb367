Low-power build
===============

The low-power build ``dpd_lowpower`` is release 1.2's function at 909 ps, laid out anew from synthesis with three power levers kept (``grade/lowpower``, ``doc/plan.rst``, Low-power build). Its routed layout ``lp1`` (DEF hash ``2f92399f869be5a1``, views kept at ``3f00083``) draws 33.40 mW at TT on the bench's workload, against release 1.2's 58.19 mW, and its logic 22.38 mW, 88.4% of release 1.2's 25.31 mW. Every figure below comes from the working tree of commit ``3f00083`` unless a row says otherwise.

Release 1.2 taken apart
-----------------------

``signoff run signoff/dpd_revision.toml --only power`` on release 1.2's routed layout gave 58.186 mW, equal to ``rel3``'s figure, and ``make power-breakdown ECO=revision`` took it apart (``power-1.2.rst``, generated). The groups are the timer's, and the SRAM group holds the 1 mW per macro that the limits add.

============== ======== ========= ======= ====== =======
Group (mW)     Internal Switching Leakage Stated Total
============== ======== ========= ======= ====== =======
clock          2.079    3.513     0.002          5.595
sequential     13.029   1.158     0.030          14.218
combinational  2.502    2.963     0.033          5.498
macro          23.706   0.138     1.031   8.000  32.875
total          41.317   7.771     1.097   8.000  58.186
============== ======== ========= ======= ====== =======

The SRAM clock pins see 2.00 edges a cycle, and the internal power of each macro works out at 1.347 pJ an edge, the model's 1.345 pJ. The workload makes 0.106 accesses a cycle on each cell SRAM and 0.072 on each line SRAM, 0.644 in all. By unit the line buffer draws 27.3 mW and the cell sums 10.8 mW, both mostly SRAMs, and the cost array 12.0 mW. ``power-1.2.rst`` also gives the hold buffers by the pin that they serve: 4,520 on scan inputs, 589 on flip-flop data, 2,039 on the cell SRAMs' ``wd_in``, 231 on SRAM address and control, 1.04 mW in all.

The levers, one on the other
----------------------------

Each row is a routed layout of its own, measured by sign-off's power run on the same workload. The variants were built in copies of the working tree with the settings named, on 8 threads like the build.

=========== ==================================================================== ========= ============ ============
Layout      Settings                                                             Power mW  Logic mW     Hold buffers
=========== ==================================================================== ========= ============ ============
``rel3``    release 1.2                                                          58.186    25.310       7,397
``v1``      SRAM gates alone (``GRADE_PATCHES=sram_gate.patch``, no lever 2)     36.174    25.163       7,600
``v2``      and chains by leaf, cell ``wd_in`` hold one cycle early              35.435    24.425       2,452
``v3``      and the register gates                                               33.235    22.224       2,905
``v4``      and sizing to a 25 ps floor on the global routes                     33.191    22.180       2,961
``lp1``     the build: levers 1 to 3, SRAM gates opened in shift                 33.395    22.382       2,657
=========== ==================================================================== ========= ============ ============

- Lever 1 took the SRAMs from 32.875 to 11.011 mW. Each gate's output toggles 36,000 times over the 169,422 cycles of the workload on a cell SRAM and 24,300 to 24,786 times on a line SRAM, twice its enable's duty, against 338,844 on an ungated clock pin (``power-lowpower.rst``, Gated SRAM clocks). The model charges an idle edge as much as an access, so on silicon the saving is smaller than these 21.9 mW.
- Lever 2 took the hold buffers from 7,600 (1.04 mW) to 2,452 (0.27 mW): scan-input buffers 4,545 to 1,139 and the cell SRAMs' ``wd_in`` buffers 2,118 to none, while flip-flop data took 1,023 against 711. In the build's own tree the chains' hops between clock-tree leaves fell from 4,834 to 834.
- Lever 3 took the flip-flops from 14.21 to 12.46 mW and the clock nets from 5.53 to 5.04 mW, for 29 more clock gates and 453 more hold buffers.
- Lever 4 saved 0.04 mW, resizing 907 cells, and the setup slack of the global routes fell from 117 to 50 ps. The build does not take it. ``lp1`` differs from ``v3`` in the SRAM gates' test enable and in placement, and reads 0.16 mW higher, which shows the spread between layouts.

A first ``lp1`` with the sizing stage failed sign-off's ``electrical`` check: the recovery had taken out the buffer of ``chain_rst_n`` (``port_buffers``). The stage now keeps buffers. The same layout failed ``make scan-enable-report``, because the SRAM gates' test enable was tied low. The gates now take ``scan_en`` like every other gate, and the macros stay idle in shift with ``ce_in`` low (the scan run watched 6,156 shift edges with no ``ce_in`` high).

Stages
------

``make stage-table GRADE=lowpower`` times each stage at SS, and ``make stage-power-table GRADE=lowpower`` estimates its power at TT with the activity of ``lp1``'s netlist and the stage's own parasitics. The placement stages have no clock tree, so their power leaves it out.

==================== ========= ===== =========== ========= ======= ===== ===========
Stage                WNS (ps)  TNS   Hold at SS  Overflow  Cells   SLVT  Power (mW)
==================== ========= ===== =========== ========= ======= ===== ===========
synthesis            -81.0     n/a   n/a         n/a       30,718  0.8%  n/a
global placement     +82.3     0     +11.0       0         31,507  0.42% 29.11
detailed placement   +125.8    0     +23.7       0         32,629  0.46% 29.26
clock trees          +104.5    0     +26.7       n/a       34,846  0.45% 33.72
global route         +130.2    0     +32.0       0         35,675  0.96% 33.84
detailed route       +132.6    0     +17.1       0 DRC     35,675  0.96% 33.52
final, extracted     +134.6    0     +13.6       n/a       35,675  0.96% 33.30
==================== ========= ===== =========== ========= ======= ===== ===========

Synthesis reports its own estimate of the layout. At 0.62 placement density, global routing left one M3 edge a track over capacity in a dense cluster of small inverters, and the build places at 0.60. The worst setup path into each unit of the final layout, on the flow's extraction:

================ ========= ==============================================================
Unit             Slack     Endpoint
================ ========= ==============================================================
input            +166.3 ps ``u_input.line[5]``
line buffer      +255.2 ps ``u_linebuf.bank_gen[2].ce``
census           +194.0 ps ``u_census_left.texture_gen.gradient[4]``
cost array       +154.9 ps ``u_cost_array.lane_gen[20].u_lane.sum[9]``
cell sums        +134.6 ps ``u_cell_accum.high_total[15]``
finalizer        +157.7 ps ``u_finalizer.remainder[11]``
window merger    +144.6 ps ``u_window_merge.window_gen[3].disparity_sum[26]``
chain            +333.1 ps ``u_chain.chain_out_flit[31]``
ring, crossing   +752.1 ps ``u_cdc.cfg_floor[1]``
================ ========= ==============================================================

Equivalence proof
-----------------

``make seq-equiv GRADE=lowpower`` (``tests/formal/seq_equiv.sh``) proves the patched RTL equal to release 1.2's in two parts, with open tools (Yosys and ABC). Each copy is first turned into an exact single-clock model: every clock gate becomes the enable of the registers and macro behind it, since a latch-based gate passes an edge exactly when its enable was high before it, and the ring-clock registers step on a free tick. Part 1 compares both copies at every step, with ``scan_en`` at 0 and the resets held for 4 cycles or released at once: every output of ``dpd``, and for each macro whether the edge reached it with ``ce_in`` high, ``addr_in`` and ``we_in`` on an access and ``wd_in`` on a write. Both copies read one shared word per macro and edge. Part 2 shows that each copy's outputs do not depend on the read data after an edge without an access: for the line buffer and the cell sums, which hold every SRAM and every reader of its data, a miter of the unit against itself gives each instance its own word after such an edge. The cell sums need a lemma, proved on each whole copy, that ``low_load`` and ``high_load`` take read data only after an access of their SRAM.

Three earlier models stayed undecided and were replaced: both clocks free on a global step with the gate as a latch (42,000 state bits, where even release 1.2 against itself did not merge), the exact single-clock model with own words in one miter, and part 2 of the cell sums with free inputs, which has a real stale read that the design never makes.

========================= ============================ ======== ====================================================
Run                       Result                       Time     Decided by
========================= ============================ ======== ====================================================
1.2 against itself        equivalent                   416 s    signal correspondence in every part
low-power against 1.2     equivalent                   392 s    the same; part 1 151 s, lemma 3 s, line buffer 30 s,
                                                                cell sums 49 s, on each copy
a gate without the write  NOT EQUIVALENT, step 22      70 s     the bounded search of part 1 (``u_lb0`` access)
========================= ============================ ======== ====================================================

The last two rows are ``make seq-equiv seq-equiv-fail GRADE=lowpower`` on the working tree of ``3f00083`` with the proof's files, and the first a run of the script beside them. ``make seq-equiv-fail GRADE=lowpower`` runs the proof on a copy with ``tests/faults/lowpower_gate_read_only.patch``, whose line-SRAM gates take the read request alone. The model starts every register without a reset at zero in both copies, sets undefined values to 0, and lets ring edges fall only on core edges. The lemma's main case, a load that takes read data, was not reached within 120 steps of the whole design, so the lemma is proved but not seen to fire. The runs used 4 cores beside other work.

Sign-off
--------

``signoff run signoff/dpd_lowpower.toml --record`` on ``lp1`` (working tree of ``3f00083``) passed and wrote the build's record in ``signoff.csv``::

   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 596 s
   PASS  bench        16 of 16 items passed, 719 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 213 s
   figures: ... power_mw=33.395 period_ns=0.909 setup_slack_ns=0.13546 hold_slack_ns=0.00546 ...
   SIGNOFF PASS dpd_lowpower: 30 passed; not applicable: frozen, antenna, levels, record

``record`` did not apply, because this run wrote the record. The release run ``rel5`` of commit ``36d9ab7`` compared its figures with that record (18 of 18) and passed 31 checks, ``SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels`` (``release.rst``, The low-power build).

Coverage on the patched sources is 99.45% of lines and 98.24% of branches, and the mutants 90% (27 of 30) and 85% (17 of 20). Every own check passed on ``lp1``: scan shift through all 8 chains, the four-state reset run, the clock report, the scan-enable report, SLVT, floorplan, abstract after the power grid and after routing (both equal to release 1.0's), spares and their failing copies, ``equiv-final``, ``check-views`` and ``two-copies``.

============================== ======================================================================
Figure                         ``lp1``
============================== ======================================================================
Setup at SS, hold              +135.5 ps, hold +5.5 ps at FF (+16.2 at SS, +10.8 at TT)
core_clk insertion, skew at SS 233.5 to 295.9 ps over 10,332 sinks, 62.4 ps, the 8 gated SRAM pins at 233.5 to 235.0 ps
Power at SS, TT, FF            29.76, 33.40, 40.33 mW (SRAMs 11.01 mW at each, leakage 1.55, 1.09, 1.06)
Drop                           0.48% at SS and TT, 0.53% at FF
SLVT share, cells              0.96%, 35,675 placed cells with 450 spares and ties, 6,595 um2
Liberty against extraction     within 7.1 ps, ``ring_in_data[18]`` setup at SS, both modes
Two copies on the models       chain setup +510.5, hold +173.8 ps at SS, +678.7 and +89.4 ps at FF; ring hold +161.0 and +76.8 ps
Spares                         45 clusters of 9 kinds, farthest reach 33.69 um against 70 um
============================== ======================================================================

The hold margin at FF is 5.5 ps, as thin as release 1.2's 9.6 ps and the grade's 4.5 ps. The SRAM clock pins arrive 26 ps before the earliest register, which the skew bound allows. The power of the SRAMs rests on their typical-only model and the 1 mW per macro of the limits.

Coverage and mutants in continuous integration
----------------------------------------------

Until commit ``f778f58`` continuous integration ran only sign-off's lock, design and bench checks for the low-power build, although its patches change the RTL of the SRAM clocks, the chain FIFO, the window merger and the finalizer. ``CI_GRADE_FUNCTION`` in ``grade/lowpower/grade.mk`` now adds coverage and mutants. The compact build's sources equal the low-power build's, so this run stands for both.

``lpf1``: ``make signoff-function GRADE=lowpower`` with these five checks on the build's patched sources of release 1.3, 8 jobs, 307 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 304 s

============ ====================================================================
Check        ``lpf1``
============ ====================================================================
Coverage     99.78% of lines (921 of 923), 98.51% of branches (396 of 402)
Mutants      27 of 30 caught, control 18 of 20 (1 set aside by sign-off's rule)
Survivors    ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE``, ``texture_hold[5]`` inverted, ``side_plain`` inverted, ``sum_valid & sum_last`` inverted, ``col_first``'s ``state == IDLE`` inverted
============ ====================================================================

The survivors are the five of release 1.3's draw (``frame-ends.rst``), whose proofs and tests ``function.rst`` gives. On these sources the gated finalizer miter settles ``sum_valid & sum_last`` in CI, and the merger's state proof the ``DIVIDE`` mutant in ``make signoff``.

``ci-lp1``: ``.ci/run`` in a fresh clone of commit ``2bab0a8`` with an empty build folder and HOME passed in 2,279 s, against 1,812 to 1,908 s before. The low-power build's function checks took 79 s for the bench, 80 s for coverage and 316 s for mutants at 8 jobs, with the same figures as ``lpf1``.
