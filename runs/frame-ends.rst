Release 1.3: frame ends and aborted frames
==========================================

Release 1.2's RTL had three faults at frame ends. Each is mended at its cause in ``eco/frame_ends/rtl.patch`` on 1.2's sources, and release 1.3 is that function laid out anew, with the 1.4 GHz grade, the low-power build and the compact build laid out anew on it. ``doc/plan.rst`` (Census and cost array, Frame ends) describes the mends, and ``doc/design_review.rst`` rows 38 to 41 the findings.

The faults
----------

1. A frame that started in the cycle after an abort could corrupt the aborted frame's last cell. The lanes' boundary strobe follows the column phase, and the next frame's first descriptors set that phase while the aborted frame's last handover still shifted its 16 beats out. A boundary there reloaded the partials in flight with the next frame's sums. HBMIN keeps this from happening inside a frame. It was hit with SHIFTS of 28 to 32 (BOUNDARY_PHASE 0 to 2), an abort 1 to 5 columns after the last column that a cell needs, and the next frame within about 8 cycles.
2. The merger took 6 cycles for each abort (IDLE, four SETTLE cycles, FINISH) and counted the waiting aborts in 8 bits, which wrapped past 255. Frames that ended less than 6 cycles apart got their frame-end flits more than 128 cycles after their end. With 400 frames ending in consecutive cycles, ``STATUS`` counted 144.
3. The input unit's error events went straight to the merger, whose frame-end flit took the flags when it was made, up to about 90 cycles after the frame's token arrived. An error of the next frame raised before then was reported with the frame before, and the failed frame's own flit showed none.

The specification's text on these cases changed with the mends: the interface's Protocol errors now gives every frame its own flags 0 to 6, and ``fifo_overflow`` the first frame-end flit made after the drop. ``REVISION`` reads 0x13.

Tests and their results
-----------------------

Each new test was run on release 1.2's RTL and failed, and on 1.3's and passed. The failing runs were made on scratch copies that are not kept.

``fe-b0`` and ``fe-b1``: top-level bench. The generator no longer writes free groups, so every frame-end entry of ``expect.hex`` is exact (``tests/cases/README.rst``). New cases:

- ``errors``: a clean 54 x 1 frame, VBMIN idle cycles, then a frame that fails 1 to 97 cycles after the clean frame's end, eight ways (``valid_gap`` in its second cycle, ``bad_frame`` three ways, ``missing_eol``, ``missing_sol``, ``short_line``), with an ``ERRORS`` read; 100 one-pixel frames 3, 4 and 5 cycles apart with ``STATUS`` reads; 56 frames of 80 columns cut on line 18 by a ``pix_sol`` 1 to 5 columns after column 52 or 68, each followed 1 to 8 cycles later by the next cut frame.
- ``close_aborts``, now under ``ENABLE`` 0: the pair of aborts 4 cycles apart; 400 one-pixel frames in consecutive cycles; 100 each at 2, 3, 4 and 5 cycles apart; 150 starting in the cycle after a complete frame with all eight windows enabled. ``STATUS`` and ``ERRORS`` are read after each burst.

On 1.2, each case run alone fails, for example:

.. code-block:: text

   next-frame errors  local flit ...: expected frame-end copy 3 count 1 flags 00, seen ... flags 04
   spaced bursts      expected ... count 44 flags 20 (b002c00020), seen ... flags 00
   cut chain          local flit 1: expected frame-end copy 3 count 1 flags 10, seen cell copy 3 row 0 col 0 ...
   400 burst          assertion abort_room in dpd_window_merge; with +verilator+noassert:
                      register 04 reads 01420090, the model gives 01420190 (144 frames, not 400)
   gaps 2 to 5        register 05 reads 001a0020, the model gives 00640020
   behind 8 windows   register 05 reads 00080020, the model gives 00960020

On 1.3 all 12 runs pass (``fe-b1``, 6.1 s of simulation). Release 1.2's ``ring`` and ``reset`` runs read ``REVISION`` 0x12 where the cases now want 0x13.

``fe-u0`` and ``fe-u1``: unit benches.

- Merger: frames queued in close order; each frame-end flit with exactly its own flags; ``fifo_overflow`` in the first flit made after the event (1,038 events fell in a flit's own cycle and went to the next); aborts one a cycle; bursts of 400, 150 at each gap of 2 to 6 cycles, 400 at random gaps, bursts of 2 to 120 aborts 1 to 110 cycles behind a frame with eight windows; ``ENABLE`` 0 bursts. Each frame-end flit must be made at most 109 cycles after the frame's close. On 1.2 (the new inputs left open): ``frame-end flit of frame 1 flags 04, expected 00``, ``111 cycles after its close, bound 109`` (worst 1,018), ``aborted frame 2 finished 6 cycles after the frame before``, and ``256 frame ends never came, frame_count 144, expected 400``.
- Input unit: ``frame_close`` and ``frame_flags`` in every cycle. On 1.2, with its frame tokens standing in for the close, the close came 31 cycles early and ``early_sof`` landed on the next frame (``frame_flags 96, expected 32``).
- Cost array: aborts 1 to 5 columns after the last column of cell 0 or 1, the next frame 1 to 8, 12 or 20 cycles later, 100 cases at each of SHIFTS 32 and 24. On 1.2 at SHIFTS 32: ``beat 6 cost 25082 ...`` in 37 of the 40 cases for each cell with the next frame 1 to 8 cycles later, none at 12 or 20. At SHIFTS 24 1.2 passes, as expected (BOUNDARY_PHASE 14).
- Checks that 1.2 never tripped were each seen to fail on a bad copy of 1.3: ``ENABLE`` forced to 1 or 0, tokens fed at the close, ``err_event`` a cycle late, overflow events cut.

On 1.3 all eight unit benches pass (``make units ECO=frame_ends``), and the merger bench with seeds 1, 2, 3 and 7.

Listed gaps:

- The locked top-level bench has no timing check on local flits, so the 128-cycle bound is checked by the merger's unit bench alone, from the close that the input unit bench checks.
- The ``errors`` run's western traffic leaves no room for a frame-end flit in every cycle, so the top-level bench checks the bursts of one frame a cycle by the counts under ``ENABLE`` 0, and flit by flit only at 3 to 5 cycles apart. The merger's unit bench checks them flit by flit.
- ``close_aborts`` checked the flits of its pair of aborts under ``ENABLE`` 1 before. Now it counts them. The ``errors`` run's aborts 2 idle cycles apart check such flits.
- Of the 80 cut positions and delays, the ``errors`` run takes 56, within its watchdog. Whether a cut corrupts the cell on 1.2 depends on the samples: 35 of the 56 fail alone.
- The cut frames' cells are marked optional, as the prefix rule allows. A design that sent none of them would pass; 1.3 sends them all.
- The merger bench's bound of 109 cycles after the close is met exactly by a complete frame with eight windows. The queue's 128 entries are never filled (110 waited at most).
- No bench changes the configuration while frames wait in the queue.
- No committed bench checks which configuration an aborted frame without a finished cell carries near a frame end, or the rule by which an aborted frame's cells are finished (the interface, Configuration timing and Protocol errors). A directed simulation of 1.3's RTL, not kept in the repository, found both as stated: the old ``COPY_ID`` up to 66 ``core_clk`` plus 3 ``ring_clk`` cycles after frame N's end, and the finished cells in 617 aborts. Nor does one check how long a read can show the counters from before a core reset (the interface, Status). A scratch simulation of 1.3's RTL, not kept either, gave at most 65.97 ``core_clk`` plus 3 ``ring_clk`` cycles from the pin's rise to the restarted mirror in 8,700 resets of 4 to 300 cycles.
- In that simulation an abort 1 to 8 columns after a cell's last needed column held its token up to 8 cycles behind the cell's handover, so its frame-end flit came up to 53 cycles after the close (the plan, Frame ends). The merger bench's tokens of at most 3 cycles late leave this out.

``fe-ms1``: ``make merge-state-proof`` on release 1.3's merger proves its state in IDLE..FINISH and the DIVIDE mutant equal to it (140 s), and on the low-power build's (99 s). The failing copy still ends in a counterexample (step 7).

``fe-sf1``: ``make signoff-function ECO=frame_ends`` passed lock, design, bench, coverage and mutants (281 s for mutants). The draw's survivors: ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` (equal by ``fe-ms1``), ``texture_hold[5]`` inverted, ``side_plain`` inverted, ``sum_valid & sum_last`` inverted and ``col_first``'s ``state == IDLE`` inverted, the known survivors of ``function.rst``.

Layouts
-------

``fe-lay1``: release 1.3 and the three builds from synthesis, 8 threads (SS setup, hold at FF):

============== ========================== =========================== =========================== ==========================
Stage          Release 1.3                1.4 GHz grade               Low-power (``fe-lp5``)      Compact
============== ========================== =========================== =========================== ==========================
place_global   +64.0 / +7.6, 35,836       +22.5 / +2.6, 35,867        +43.8 / +3.7, 34,135        +78.3 / -0.9 (ideal), 34,430
cts            +23.5 / +32.7, 44,871      +9.7 / +23.9, 44,354        +92.1 / +32.9, 37,709       +83.3 / +20.8, 38,296
route_global   +120.1 / +32.7, 0 overflow +29.9 / +26.0, 0            +92.1 / +32.9, 0            +99.7 / +33.0, 0
final          +127.3 / +6.6, 45,673      +37.1 / +13.6, 45,189       +105.1 / +13.7, 38,421      +103.8 / +23.4, 39,146
============== ========================== =========================== =========================== ==========================

Release 1.3 has 3,302 cells more than 1.2 (42,371): the frame queue's 1,024 flip-flops and their read multiplexer, with the buffers that they take. The merger's worst path is still the divider (+129.8 ps). Synthesis gave 34,875 cells with 12,188 registers.

``fe-lp1`` to ``fe-lp5``: the low-power build's global routing.

======== ================================== ==========================================================
Run      Setting                            Global routing
======== ================================== ==========================================================
fe-lp1   density 0.60 (the build's)         1 track over on M4 near (280, 50) um, by the window sums
fe-lp2   density 0.58                       2 tracks over near (118, 147) um, in the line channel
fe-lp3   density 0.62                       1 track over near (121, 150) um, in the line channel
fe-lp4   placer's routes for congestion     the same as fe-lp1: the placer already judges by routes
fe-lp5   routability target 0.95            no overflow, tightest area 95%
======== ================================== ==========================================================

Each overflow was one or two tracks over the adjusted capacity with raw tracks free, which the flow does not route (``overflow.rst``). The placer's routability mode swells cells until demand is 100% of capacity. ``PLACE_ROUTABILITY_TARGET = 0.95`` makes it aim at 95%, and the build keeps that.

``fe-lay2``: the first ``make layouts`` on these sources stopped in release 1.0's global routing, one track over in the line channel. Release 1.3's ``eco.mk`` exports ``PIN_POSITIONS_LEF`` and ``SPARE_CELLS``, and ``make layouts`` runs with the latest release's settings, so release 1.0's sub-make inherited both and placed spares. Exports of ``319713d`` and of this tree with either of the other two flow changes left out gave 1.0's recorded hash, which ruled those out. ``flow/config.mk`` now gives the three settings empty defaults.

``fe-lay3``: ``make layouts`` after that gave every release its recorded hash and the builds the hashes of ``fe-lay1``:

============== ==================== ==================
Layout         DEF hash             Note
============== ==================== ==================
1.0            ``4d4982c2a11f90ed`` recorded
1.1            ``f35af65fd4f09751`` recorded
1.2            ``e247ad3fa30c0c98`` recorded
1.3            ``a45a8667ffd54bc7`` new
1400           ``8a635008daace226`` new
lowpower       ``322951c093a7776a`` new
compact        ``f8e500eb1a7456fe`` new
============== ==================== ==================

The 1.4 GHz grade's hold ECO
----------------------------

``fe-rec1400``: the grade's first whole sign-off on the layout ``8a635008daace226`` failed in ``slack``, with one port path short of hold in both modes at every corner:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 506 s
         fail hold/func/FF: -0.004415 ns (at least 0), scan_in[0] to u_linebuf.win_right[48]$_DFF_P_/SI; 2 of 26527 endpoints miss
         fail hold/func/SS: -0.002813 ns (at least 0), scan_in[0] to u_linebuf.win_right[48]$_DFF_P_/SI; 1 of 26527 endpoints miss

The input delay of ``scan_in[0]`` counts from the register nearest the mean clock arrival, ``u_window_merge.window_gen[1].weight_sum[19]`` at 127.5 ps at FF on sign-off's extraction. The chain's first flip-flop is clocked 18.0 ps later, at 145.5 ps, so with the 8 ps uncertainty and its 6 ps hold time it needs the data to arrive after 159.5 ps. Through the input buffer the data arrives at 155.1 ps. The flow times the same constraints on its own extraction and saw the path met, so none of its hold repairs took it. The run was stopped by its process group once the check had failed.

The fix is the scripted stage ``hold_eco`` (``flow/hold_eco.tcl``) on the routed database, ahead of fill: a delay buffer ahead of each load pin that the build names in ``HOLD_ECO_PINS``, the new cells legalized alone and their nets routed again. A ``BUFx2`` ahead of that pin alone (``fe-hold1``) moved the reference register, and the path from ``scan_in[2]`` came out 0.6 ps short at FF (``signoff run --only slack``). The build now puts a ``BUFx2`` ahead of the first flip-flop of each of the seven ``core_clk`` chains (``fe-hold2``): 7 buffers, 14 nets routed again with no violation, layout ``11f67e7426c31623``, and ``signoff run --only slack`` passed 36 of 36. Setup stayed at +37.1 ps on the flow's extraction. ``ring_clk``'s chain, whose input delay is against a 10 ns clock, is left as it was.

Whole sign-off with ``--record``
--------------------------------

Each configuration that changed ran its own checks (``make signoff-release``) and the whole sign-off with ``--record`` on the working tree of commit ``3e08a37`` (the grade's, ``fe-rec1400b``, on ``042440a``, after its hold ECO), three or four CPUs each, side by side with continuous integration. Each wrote its rows of ``signoff.csv``, so ``record`` did not apply:

.. code-block:: text

   fe-rec13    SIGNOFF PASS dpd_frame_ends: 30 passed; not applicable: frozen, antenna, levels, record
   fe-reclp    SIGNOFF PASS dpd_lowpower: 30 passed; not applicable: frozen, antenna, levels, record
   fe-reccmp   SIGNOFF PASS dpd_compact: 30 passed; not applicable: frozen, antenna, levels, record
   fe-rec1400b SIGNOFF PASS dpd_1400: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed in each: the DEF hash, the abstract against release 1.0's (the compact build's against its rules), the floorplan, spare-cell and abstract checks with their failing copies, ``xreset``, the scan shift of all eight chains, the clock report, the scan-enable report, the threshold-voltage check, the equivalence of the routed netlist, the views against the extracted block, the two-copy check and the drop at SS and FF. The low-power build also passed its sequential equivalence with its failing copy and ``merge-state-proof`` with its two failing copies.

============================ =============== =============== =============== ===============
Figure                       ``fe-rec13``    ``fe-rec1400b`` ``fe-reclp``    ``fe-reccmp``
============================ =============== =============== =============== ===============
Setup WNS at SS              +129.8 ps       +37.5 ps        +105.4 ps       +108.3 ps
Hold WNS (FF)                +5.6 ps         +0.2 ps         +3.8 ps         +8.5 ps
Power at TT                  58.36 mW        71.7 mW         33.15 mW        33.41 mW
Worst drop                   0.88% (FF)      1.01% (FF)      0.64% (FF)      0.55% (FF)
Cell area                    7,691 um2       7,720 um2       7,080 um2       7,145 um2
Placed cells                 45,673          45,196          38,421          39,146
Liberty vs. extraction       3.3 ps          3.2 ps          3.8 ps          0.7 ps
============================ =============== =============== =============== ===============

The mutant draws caught enough in each (``mutants`` passed). Their survivors are ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE``, ``texture_hold[5]`` inverted, ``side_plain`` inverted, ``sum_valid & sum_last`` inverted and ``col_first``'s ``state == IDLE`` inverted, the survivors on record (``function.rst``). On release 1.3's sources ``make mutant-proofs`` gave every outcome on record once the cell path miter drove the merger's new inputs and the miters had 1,800 s (``tools/logs/mutant-proofs-frame_ends.txt``), and ``make merge-state-proof`` proved the ``DIVIDE`` mutant equal to the merger (``fe-ms1``). ``col_first``'s stays undecided at the ports and is caught by the input unit bench (``make units-fail ECO=frame_ends``).

Continuous integration
----------------------

``ci-fe1``: ``.ci/run`` in a fresh clone of commit ``3e08a37`` with an empty build folder and HOME passed in 1,868 s, while the four record runs took most of the cores. It ran lock, design and bench for releases 1.0 to 1.2, and for release 1.3 the model, unit benches, the input bench in both simulators, lock, design, bench, coverage, mutants and the reset run; on 1.3's sources the unit benches' failing copies, the ring's coverage and the floor proof with its two failing copies; the base flow through scan-stitched placement; and each build's steps.

``ci-fe2`` passed on commit ``f147e4e`` (the grade's hold ECO, the cell path miter and the miters' time) in 1,855 s, and ``ci-fe3`` on ``c2de90e`` (``make layouts`` and ``make signoff`` without the ECO releases, the plan) in 1,812 s, each in a fresh clone with an empty HOME while the release runs took most of the cores.
