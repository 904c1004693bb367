Own checks
==========

The project's own scripts cover what the sign-off command does not measure. Each was run on the layout of ``run3`` and seen to fail once on a bad input. Bad inputs were made in ``build/`` and not kept, except the planted reset fault, which sign-off's ``faults`` check applies on every whole run.

=========================== ========================================= ============================================= ==============================================
Check                       Result on the layout                      Bad input                                     Result on the bad input
=========================== ========================================= ============================================= ==============================================
``make xreset``             XRESET PASS                               ``tests/faults/chain_count_no_reset.patch``   ``chain_out_valid unknown``, XRESET FAIL
``make scan``               SCAN PASS, 8 chains (1,470 x 6, 1,469,    chain 3 with two SI pins swapped; chain 7     860 mismatches, the pattern out after 1,469
                            817), no SRAM access during shift         with one SI tied low; one SRAM enable's       shifts; no pattern at all; ``ce_in`` high at
                                                                      ``scan_en`` input tied low                    3,774 of 6,136 edges
``make clock-report``       core_clk 45.5 ps skew, 260.9 ps at most   one SRAM clock pin moved to the root net;     143.9 ps of skew, FAIL; 2,723 ps of
                            at SS; ring_clk 10.3 ps                   the placed layout before the tree             insertion, FAIL
``make check-vt``           2.5% SLVT, every flop, clock gate and     a copy with flops, buffers and a clock gate   39.4% SLVT and each LVT rule FAIL
                            clock buffer LVT                          renamed to SLVT
``make check-floorplan``    every item passes                         ``chain_out_flit[5]`` one M4 track up         east pin not opposite its west pin, FAIL
                                                                      (``make check-floorplan-fail``, in CI)
``make check-floorplan``    no cell in an SRAM's keep-out ring        a buffer moved 0.5 um west of ``u_lb1``       one cell inside a keep-out, FAIL
Flow: global placement      every endpoint constrained, 8 macros      the constraints without the chain output      41 unconstrained endpoints, the stage fails
                            legal, every supply pin connected         delays
Flow: every stage           no constraint names nothing               a ``set_max_delay`` to ``u_nothing/stage1*``  "a constraint matches nothing", the stage fails
=========================== ========================================= ============================================= ==============================================

Clock figures by corner, registers and SRAM clock pins together (``make clock-report``):

====== ========= ====== ======= ======= ======= ======
Corner Clock     Sinks  Min ps  Mean ps Max ps  Skew
====== ========= ====== ======= ======= ======= ======
SS     core_clk  10,297 215.4   236.6   260.9   45.5
SS     ring_clk  817    176.9   183.2   187.2   10.3
TT     core_clk  10,297 161.2   172.6   193.0   31.8
TT     ring_clk  817    129.3   134.3   137.4   8.1
FF     core_clk  10,297 129.4   137.0   155.2   25.8
FF     ring_clk  817    100.7   106.5   109.3   8.7
====== ========= ====== ======= ======= ======= ======

The 58 clock gates of core_clk sit earlier on the tree (115 to 219 ps at SS). Their clock pins are nodes of the tree, not sinks, and their enables are held by the gating check of sign-off's ``slack``.

The two checks of the hand-off views (``views.rst``) were run on the same layout.

What these checks leave out: the scan simulation has no delays and does not simulate capture, and it ran with the resets held high only. The reset run watches the control outputs with no traffic. The clock report leaves out derates, which sign-off applies on top.
