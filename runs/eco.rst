Functional ECO of release 1.1
=============================

Release 1.1 adds ``MIN_CONF`` (commit ``8c6ff63``) as a functional ECO on the routed database of release 1.0. ``doc/plan.rst`` (Functional ECO) describes the steps. This record covers the trials that shaped them, in a development build of the ECO stages, and the figures of ``eco2``: ``make final``, the clock report, the spare and floorplan checks, the views with ``check-abstract``, and sign-off's ``frozen`` check alone and its power and drop checks at SS, TT and FF, in an empty development build of commit ``a8be4d1``, whose flow, constraints and RTL are those of ``d20e4d0``. Its layout is the same byte for byte as that of the last trial, of ``eco1`` and of the clean run ``run9`` of commit ``d20e4d0`` (DEF hash ``f35af65fd4f09751``).

Start
-----

In ``eco2``, ``eco_start`` rebuilt release 1.0 from commit ``7197447`` with that commit's own flow in 73 s, synthesis included, and found the DEF hash ``4d4982c2a11f90ed`` of ``rel1``::

    eco_start: building release 1.0 (commit 7197447) in .../build/dpd/release-1.0/src
    eco_start: release 1.0 built in 73 s
    eco_start: DEF hash 4d4982c2a11f90ed, equal to release 1.0's

Patch
-----

The 1.1 netlist, synthesized with release 1.0's script and settings, has 32,232 cells against 1.0's 32,276. Synthesis restructured logic all over the block, so that 3,442 endpoints differ in the structure of their cones although only the window merger and the ring node changed. Random patterns alone would have been wrong: on the first trial they called 258 endpoints changed and let 226 more pass, because a difference that needs a window hit, a cell under the floor and one window index at once shows on about one pattern in a thousand. The solver then decided every one. From ``patch.rpt``:

.. code-block:: text

   endpoints compared       24763
     same structure         21039
     proved equal by solver 3216
     next state changed     484
     new                    24
   cone nets taken from the layout: 360 by structure, 115 by value and proof (389 candidates refuted)
   registers added          12
   gates added              592
   pins rewired             484
   cells removed            705
   gates put where a removed gate stood 484

   Changed endpoints by register group
         4  u_ring.ring_out_data[]$_DFF_P_/D
         8  u_window_merge.used[]$_SDFF_PP0_/D
       272  u_window_merge.window_gen[].disparity_sum[]$_DFFE_PP_/D
       200  u_window_merge.window_gen[].weight_sum[]$_DFFE_PP_/D

The 24 new endpoints are the clock and data pins of the 12 ``MIN_CONF`` registers (``u_ring.conf_min_conf``, ``u_ring.transfer_min_conf`` and ``u_cdc.cfg_min_conf``). Each window-sum register's hold multiplexer had to be replaced, because its select is the new enable. That accounts for most of the 592 gates and 705 removals.

Placement and routing
---------------------

The first trial placed every new gate at the centre of its connected pins. That stacked 359 of them into one 15 um square over the window sums, and the incremental global route ended with 141 gcell edges over their adjusted capacity (``GRT-9010``), where release 1.0 had none. Since each new multiplexer takes over the loads of a removed one, the script now places such a gate where the removed gate stood (484 of them). The same route then had no overflow, and every later trial was clean.

The second trial met timing with +14 ps of setup and -0.16 ps of hold after detailed routing, against +118 ps and +5.4 ps for release 1.0 in the same stage. Synthesis leaves the window enables unbuffered, with fanouts of 60 and 75, which release 1.0's layout repair had buffered. ``eco_place`` therefore repairs slew, load, setup (``ECO_SETUP_MARGIN`` 120 ps) and hold (15 ps) on the patch's own nets, with every other net and every cell of 1.0 held by dont_touch. The hold misses were two new scan links, from a chain flop straight to a new flop's SI.

======================= ============ ============ =========================================
Stage (``eco2``)        Setup (ps)   Hold (ps)    Note
======================= ============ ============ =========================================
ECO placement           +115.6       +14.9        88 buffers on the patch's nets
ECO routes, extracted   +117.9       +5.4         1,465 nets routed again, 0 violations
Timing repair           n/a          n/a          no miss on the extracted routes
Finish                  +117.8       +5.5         fill and GDS
Release 1.0, finish     +117.9       +5.5         ``rel1``
======================= ============ ============ =========================================

The flow's timer reads the router's extraction. The repair step of ``eco_repair`` found no miss and passed the database on. Its repair branch was run once on a development database with the hold uncertainty raised to 30 ps, where it repaired 8,573 hold endpoints, legalized the new cells and routed 1,073 nets again without overflow or violations.

Run time
--------

In ``eco2``, on 8 threads, the ECO steps took 28 s (patch, most of it the solver), 13 s (placement and repair), 8 s (routing) and 3 s (timing check), 52 s in all, besides the 73 s of ``eco_start``. Release 1.0's own flow, in the same ``eco_start``, took 48 s from its netlist to the same point, the routed database, and 67 s with finish (stage times from its build log). This router is fast enough that the ECO saves little time. What it saves is the placement, the clock tree and the pins of release 1.0, which a new layout would have moved.

Frozen check
------------

The ``[frozen]`` check of ``eco2`` (``signoff run signoff/dpd.toml --only frozen``) compared the final layout with release 1.0's routed DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 705 changes
           note: clock_tree: frozen.except allows 56 changes
   cells_added 1150  cells_removed 705  cells_resized 0  cells_moved 0  nets_rerouted 2057

The 705 placement changes are the removed gates, and the 56 clock-tree changes are the 12 new registers and the 44 spare flip-flops. No cell of release 1.0 was moved or resized. The cells added are the 592 gates and 12 registers of the patch, the repair's buffers and the 418 spares with their 44 ties. That is 4 fewer than the sum of the counts in the logs (1,154), because the repair at placement also removed and rebuilt a few of the patch's own cells.

LEF abstract and pin order
--------------------------

``make check-abstract`` in ``eco2`` compared the views written from the ECO layout with those of release 1.0, which ``eco_start`` takes from the release commit::

    check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
    check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)

``make check-abstract-fail`` moves one pin of a copy by one M4 track and sees the check fail. The Liberty models were written again, since the ring's read data and the clock leaves under the new registers changed. ``check-views`` holds them within 10 ps of the extracted block.

Margins against release 1.0
---------------------------

=================================== ================ ================ ======================================
Figure                              ``run8`` (1.0)   1.1              Note
=================================== ================ ================ ======================================
Setup, SS                           +133.68 ps       +133.64 ps       0.04 ps less, on the same path
Hold, FF                            +9.62 ps         +9.62 ps         the same path
``core_clk`` insertion delay, SS    272.1 ps         272.1 ps
``core_clk`` skew, SS               33.9 ps          33.9 ps
``ring_clk`` insertion delay, SS    180.3 ps         183.1 ps         2.8 ps more, at a new register
``ring_clk`` skew, SS               13.6 ps          16.4 ps          2.8 ps more, the same register
Worst drop, SS and FF               0.82%, 0.85%     0.82%, 0.85%     VDD at FF, 0.849% in 1.1
=================================== ================ ================ ======================================

For 1.1, setup and hold are those of the whole sign-off of ``eco1`` and of the record that ``run9`` wrote, the clock figures those of ``make clock-report`` in ``eco2`` and ``run9``, and the drop that of ``make signoff-ir`` in ``run9`` and of the power and drop checks in ``eco2``. The ``ring_clk`` figures of release 1.0 come from ``make clock-report`` on its layout as ``eco_start`` rebuilds it; ``run8`` reported only its ``core_clk`` figures in the documents.

The worst setup path of both releases is ``u_cell_accum.low_word[0]`` to ``u_cell_accum.high_word[181]``, which the patch did not touch. It lost 0.04 ps to the coupling of wires routed again near it. The new register ``u_ring.conf_min_conf[0]`` is now the latest ``ring_clk`` sink, 183.1 ps at SS, at the end of the leaf net of the working bank's clock gate that it joined, which adds 2.8 ps to the ring clock's insertion delay and skew (limits 350 ps and 80 ps). These are the only margins given away.

Own checks added for the ECO
----------------------------

Each was seen to fail on a bad input:

- ``check-spares`` reads 36.2 um at most against 70 um. ``check-spares-fail`` moves the XOR2 spares east of 100 um to the west edge on a copy and reads 262 um (``check-spares: FAILED xor2 261.9 um over 70 um``).
- ``check-floorplan-final`` holds the ECO layout to release 1.0's floorplan and to the scan rules, with a new item for the spare flip-flops. On a copy with one cluster's tie cell taken off its net it reported ``FAIL spare flops: 44 spare flops, 4 inputs not tied low``.
- ``check-abstract`` and ``check-abstract-fail``, above.
- ``equiv-final`` proves the ECO's routed netlist equal to the 1.1 RTL in functional mode (``EQUIVALENT (exit 0)``).

The clock report, the scan-enable report and the scan run leave out the 44 spare flip-flops, whose pins are tied low, and say so in their logs.

Release run
-----------

The release run ``rel2`` (``release.rst``) built the same layout from a clean checkout of commit ``0156bb2``: ``eco_start`` in 80 s with the DEF hash of ``rel1``, then 26 s, 10 s, 7 s and 2 s for the patch, placement, routing and timing check, and ``finish`` in 19 s, to the DEF hash ``f35af65fd4f09751``. Its ``frozen`` check, clock report, spare, floorplan and abstract checks gave the figures above, and its whole sign-off those of ``eco1``.
