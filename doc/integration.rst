Integration notes
=================

``dpd`` is placed four times in a row, west to east, on the application processor. Each copy takes one stripe of half a camera's 8K60 frame on its south edge, passes the flit chain and the register ring from its western neighbour to its eastern one, and leaves every third M7 track over its area free for your memory buses. This document says what you need to place, connect, clock, reset and time the copies.

Placement and abutment
----------------------

The copies abut with no gap. The chain and ring pins are on M4 on the west and east edges, and every east output lies on the same track as its matching west input, so the nets between copies are short straight stubs. Place the copies in the orientation of the LEF (R0), each one block width east of the last. The block's width is a multiple of 0.192 um, so the reserved M7 pattern, at x = 0.016 + 0.192k um from each copy's origin, continues across the row.

The LEF abstract obstructs M1 to M6 and M8 over the whole block. On M7 it holds 1,719 strips that cover everything but the reserved tracks, with ``DESIGNRULEWIDTH 0.032`` so that a wire on a reserved track keeps the ordinary 32 nm spacing to them. The supply pins ``VDD`` and ``VSS`` are 15 straps each on M9. Connect your grid to them over the whole block.

Connections
-----------

======================== ==================================================================================
Port                     Connection
======================== ==================================================================================
``pix_*``                the stripe splitter of this copy's camera, registered in its ``core_clk`` domain
``chain_in_*``           the western copy's ``chain_out_*``. Tie copy 0's ``chain_in_valid`` to 0
``chain_out_*``          the eastern copy's ``chain_in_*``. The last copy's go to the processor, which takes
                         one flit every cycle
``ring_in_*``            the western copy's ``ring_out_*``, or the ring master for copy 0
``ring_out_*``           the eastern copy's ``ring_in_*``, or back to the master from the last copy
``core_clk``             the ISP clock, 1.1 GHz, from one balanced tree for every copy
``ring_clk``             the configuration clock, 100 MHz, asynchronous to ``core_clk``
``core_rst_n``           one per camera or per copy, as software needs
``chain_rst_n``          one net for every copy, asserted together
``ring_rst_n``           one net for every copy, asserted together
``scan_en``, ``scan_*``  your test controller. Chains 0 to 6 shift on ``core_clk``, chain 7 on ``ring_clk``
======================== ==================================================================================

The ring master addresses a copy by its position: hop 0 is the first copy east of the master. It must time out a packet that does not return, because a copy in ``ring_rst_n`` drops packets. Software commits the two copies of one camera by a broadcast ``COMMIT`` with that camera's group, after it has written ``GROUP`` in each copy once after every ring reset.

Finding the release
-------------------

Your driver can ask each copy for its release by reading ``REVISION`` (0x07) at the copy's hop, with served and error 0 in the packet. Judge the reply as below.

========================= ======================================================================================
Reply                     Meaning
========================= ======================================================================================
served 1, error 0         a release with ``REVISION``. The data holds the major number in bits 7:4 and the minor
                          number in bits 3:0, so release 1.3 reads 0x13 and 1.2 reads 0x12
served 1, error 1         release 1.0 or 1.1. Neither has a register at 0x07
served 0                  no copy at that hop
no reply                  a copy on the way was in ``ring_rst_n``. Read again after the time-out
========================= ======================================================================================

``REVISION`` never changes and reads the same before and after either reset, so one read per copy is enough. Releases 1.0 to 1.2 differ from 1.3 at frame ends (``doc/interface.rst``, Protocol errors): an error of a frame that started soon after the previous frame's end could be reported in that previous frame's frame-end flit, and frames ending less than 6 cycles apart could be counted late or not at all. With 1.3 every frame-end flit carries its own frame's flags. A driver that must trust per-frame flags should read 0x13 or later. It cannot tell release 1.0 from 1.1, because both answer with error 1. If your driver needs that distinction, write ``CONF`` with ``MIN_CONF`` (bits 15:12) not 0 and read it back: release 1.1 returns the bits, and release 1.0 reads them as 0. Write the old ``CONF`` back afterwards, because a later commit would take the test value.

Clocks and resets
-----------------

Both clocks must run while their resets are low. ``core_clk`` can run slower than its rated frequency, down to the frequency of ``ring_clk``. Hold each reset low for at least four cycles of its own clock. A port opens at the fourth rising edge of its clock after its reset pin rises. The reset pins are synchronized inside the block, so you can drive them from any clock or from a pad.

Timing at the boundary
----------------------

The functional Liberty models (``dpd_func_SS.lib``, ``_TT`` and ``_FF``) carry the block's clock latency, so you can time the block as a cell against your own clock tree. Each was written from the routed layout and its extracted parasitics with one corner loaded (SS, TT or FF), and its port setup, hold and clock-to-output agree with the extracted block within 5.6 ps (the limit is 10 ps, ``make check-views`` on the layout of ``run9``, release 1.1). Time the top with propagated clocks and set the 5% early and late derates yourself: the models' clock-to-output and latency arcs carry no derate, while their setup and hold arcs include the block's own. With ideal clocks the timer strips the model's latency and reports about 49 ps more slack at SS than the copies have. Exceptions inside the block that use ``-through`` or ``-to`` are left out of the models, so they are slightly pessimistic.

========================== ===================================== ==========================================
Interface                  Budget inside the block               What is left for you
========================== ===================================== ==========================================
``pix_*``                  the rest of the cycle after 450 ps    450 ps from your register to the pin
``chain_*``, ``ring_*``    35% of the period in and out          30% of the period for the stub between copies
Resets                     bounded at 909 ps                     asynchronous
``scan_en`` (shift)        35% of the 10 ns shift period         65% of the period, see Scan test
========================== ===================================== ==========================================

Between two abutted copies the chain output register of the western copy drives the chain input register of the eastern copy through two pins and a stub of 0.48 um of M4. ``make two-copies`` times two copies on the models alone, with one balanced clock: the chain closes with 507 ps of setup and 144 ps of hold slack at SS and 670 ps and 78 ps at FF, and the ring with 120 ps and 67 ps of hold at SS and FF (release 1.3, ``fe-rec13``).

For scan shift, time the top with the shift models (``dpd_shift_SS.lib``, ``_TT`` and ``_FF``), written from the shift constraints with both clocks at 100 MHz. Leave ``scan_en`` free in your shift constraints, as the block's are: the models then hold its setup and hold to each clock, besides the setup and hold of ``scan_in`` and the clock-to-output of ``scan_out``. The chain, ring and pixel arcs are those of shift: a model written with ``scan_en`` held at 1 gave the same tables. Do not hold ``scan_en`` at 1 when you time the top in OpenSTA, because it then passes no rising edge through a clock gate whose test enable is 1, and the registers behind the gates lose their clock. The latency, derates and exceptions are as in the functional models.

Scan test
---------

Every flip-flop but the spares is on one of eight chains, and both clocks shift at 100 MHz in the shift mode. A chain enters at ``scan_in[k]`` and leaves at ``scan_out[k]``, both on the south edge. ``scan_out`` is taken from the inverting output of the last scan flip-flop, so compare it with the pattern as ``make scan`` does. The lengths below are those of release 1.3 (``fe-rec13``), whose chains are stitched on its own layout, so the patterns of earlier releases do not fit it:

========= =========== ============ =====================================
Chain     Clock       Flip-flops   Shift time of one load at 100 MHz
========= =========== ============ =====================================
0, 1      core_clk    1,624 each   16.24 us
2 to 6    core_clk    1,623 each   16.23 us
7         ring_clk    825          8.25 us
========= =========== ============ =====================================

The spare flip-flops (``spare_sdfh_*``, 47 in release 1.3) are on no chain, with every input tied low. ``doc/plan.rst`` (Spare cells) says how a metal-only fix puts one on a chain.

Drive ``scan_en`` from your test controller on ``core_clk``. In the shift constraints its input delay is at most 3.5 ns (35% of the shift period) and at least 0 after the mean clock arrival, and it reaches every scan flip-flop's SE pin, the test enable of all 78 clock gates and the enable gating of the eight SRAMs within the cycle. ``make scan-enable-report`` on the layout of release 1.3 (``fe-rec13``) gave its worst setup slack as 5.89 ns at SS and its worst hold slack as 62 ps at FF. Raise ``scan_en`` at least one shift cycle before the first shift edge and hold it for the whole load. While it is high every clock gate is open and no SRAM is accessed. Lower it at least one shift cycle before a capture pulse, and run capture at the functional period with the functional constraints. Hold the three resets high during shift and capture, or the synchronous resets take over after the first capture edge.

Timing models by mode
---------------------

========================== ================================= ==================================================
Model                      Mode                              What it leaves out
========================== ================================= ==================================================
``dpd_func_SS.lib`` etc.   functional, ``scan_en`` at 0      ``scan_en`` arcs, exceptions with ``-through`` or
                                                             ``-to``, derates on latency and clock-to-output
``dpd_shift_SS.lib`` etc.  shift, both clocks at 100 MHz     capture at the functional period, the same
                                                             exceptions and derates
``dpd_func_SS.sdc`` etc.   functional constraints, resolved  recovery, removal and clock-gating checks, which
                                                             you must turn on in your timer
``dpd_shift_SS.sdc`` etc.  shift constraints, resolved       the same
========================== ================================= ==================================================

Every model and SDC exists at SS, TT and FF. The SRAM arcs inside them rest on the macro's typical-only view, with a 10% derate on its clock-to-output and none on its setup and hold checks, so they are estimates.

Power
-----

On the bench's sustained workload at 909 ps, sign-off gave the power below for release 1.3: the TT row from its whole sign-off ``fe-rec13``, the SS and FF rows from sign-off's power and drop checks alone at that corner (``make signoff-ir``) on the same layout. The SRAMs' power comes from the macro's typical-only Liberty, and the drop takes a fixed 1 mW per SRAM, so both are estimates. The drop is static, with the supply fed over the 15 M9 straps of each rail, and it is the block's own: yours adds to it, within the 2% that the specification shares between the levels.

====== ========== ================ ===================== ============
Corner Total      of which SRAMs   Leakage               Worst drop
====== ========== ================ ===================== ============
SS     54.3 mW    32.9 mW          1.66 mW               0.84%
TT     58.4 mW    32.9 mW          1.10 mW               0.82%
FF     66.3 mW    32.9 mW          1.07 mW               0.88%
====== ========== ================ ===================== ============

Hand-off views
--------------

``make views`` writes the hand-off set of the latest release, 1.3, into ``build/dpd_frame_ends/views`` from its routed layout (``make views ECO=revision`` writes release 1.2's into ``build/dpd_revision/views``, ``ECO=min_conf`` release 1.1's into ``build/dpd_min_conf/views``, and ``ECO=`` release 1.0's into ``build/dpd/views``): GDS, the netlist, the SPEF (extracted as sign-off extracts it), the hand-off SDC of each mode and corner, the LEF abstract, the functional and shift Liberty models at SS, TT and FF, and the pin order (``dpd.pins``: edge, layer, position and direction of every pin, in order along each edge, then the supply straps). ``make check-views`` holds the LEF to the port list and the reserved tracks and the models to the extracted block. The LEF, the models and the pin order are also kept in ``views/dpd_frame_ends`` (``views/dpd_revision`` for 1.2, ``views/dpd_min_conf`` for 1.1 and ``views/dpd`` for 1.0), and sign-off holds those copies equal to a fresh build. ``scan_en`` has arcs in the shift models only, because the functional constraints hold it at 0.

The hand-off SDCs (``dpd_func_SS.sdc``, ``_TT``, ``_FF`` and the same three for ``shift``) are each mode's constraints with every value written out, so you need nothing but the netlist, the SPEF and the kit's Liberty files of that corner, with ``fakeram7_256x256.lib``. Times are in ps and loads in fF. The port delays count from the clock arrival at one register clock pin, given by ``-reference_pin``. That pin is the register nearest the mean clock arrival at the corner, so it differs between corners, and you must read each corner's file with that corner's Liberty. A comment above the port delays gives the mean arrival of each clock. The files set propagated clocks and on-chip variation. Turn on recovery, removal and clock-gating checks in your timer. Fill, decap and tap cells have no timing view, and the timer's black-box warnings for them can be ignored. ``make check-handoff-sdc`` times these files in a session of their own and holds the worst setup and hold at SS and FF to sign-off's within 1 ps. ``provenance.txt`` beside the kept views names the commit and layout that they come from.

The 1.4 GHz grade
-----------------

The grade ``dpd_1400`` has release 1.3's function and register map, so ``REVISION`` reads 0x13, and it takes the same place in the row: its outline, pins, pin order and LEF abstract are release 1.0's, byte for byte. You can swap a grade copy for a release 1.3 copy without moving a wire. Only its timing and power differ.

========================== ============================================ ==========================================
Item                       1.4 GHz grade                                Release 1.3
========================== ============================================ ==========================================
``core_clk``               714 ps (1.4 GHz)                             909 ps (1.1 GHz)
``ring_clk``, shift        10 ns, both modes at 10 ns in shift          the same
``pix_*``                  450 ps for you, 264 ps inside the block      450 ps for you, 459 ps inside
``chain_*`` port budget    250 ps inside, 214 ps for the stub           319 ps inside, 271 ps for the stub
Reset and crossing bound   714 ps in both modes                         909 ps in both modes
Power at TT, workload      71.7 mW (SS 66.4, FF 81.8), drop 1.01%       58.4 mW
========================== ============================================ ==========================================

Clock the grade's ``core_clk`` at 714 ps or slower. The bench and the line period are counted in cycles, so a line of 3,878 columns takes at most 4,070 cycles, or 2.91 us at 714 ps, and the chain passes a flit in 2 cycles as before.

The grade's hand-off views are its own, in ``views/dpd_1400`` and ``build/dpd_1400/views`` (``make views GRADE=1400``). Its Liberty models carry its clock latency and agree with its extracted layout within 3.2 ps in both modes at SS, TT and FF (``make check-views GRADE=1400``). On those models alone two abutted grade copies close the chain with 311.8 ps of setup and 165.1 ps of hold slack at SS and 481.6 ps and 85.4 ps at FF, and the ring with 135.6 ps and 70.3 ps of hold at SS and FF (``make two-copies GRADE=1400``). The hand-off SDCs are written at 714 ps, so use the grade's files with the grade's models. Do not mix them with release 1.3's, whose crossing bound and port budgets are at 909 ps.

The grade has spare cells of its own, of the same kinds as release 1.1's, and a later fix of the grade is a metal-only ECO on its own layout. Its hold on the scan inputs rests on seven buffers of a scripted hold ECO after routing (``runs/frame-ends.rst``), and its pixel inputs meet hold at FF by 0.2 ps against the budget's least input delay of 0 after the mean clock arrival.

The low-power build
-------------------

The build ``dpd_lowpower`` is a drop-in replacement for release 1.3 that draws less power at the same clock. It has release 1.3's function, ports, register map and timing budgets, so ``REVISION`` reads 0x13, and its outline, pins, pin order and LEF abstract are release 1.0's, byte for byte. You can swap it for a release 1.3 copy without moving a wire or changing the driver.

========================== ============================================ ==========================================
Item                       Low-power build                              Release 1.3
========================== ============================================ ==========================================
``core_clk``, ``ring_clk`` 909 ps, 10 ns                                the same
Port budgets, crossings    release 1.3's                                the same
Power at TT, workload      33.2 mW (SS 29.6, FF 40.0), drop 0.64%       58.4 mW, drop 0.88%
Clock insertion at SS      266 ps                                       249 ps
========================== ============================================ ==========================================

Each SRAM is clocked only at the edges where it is enabled, and the chain FIFO, the window merger and the finalizer clock their registers only when they load. The power figure is sign-off's, from the SRAM model, which charges an idle edge as much as an access. A compiled SRAM spends less on an idle edge, so on silicon the build saves less against release 1.3 than the 25.2 mW shown.

The build's hand-off views are its own, in ``views/dpd_lowpower`` and ``build/dpd_lowpower/views`` (``make views GRADE=lowpower``). Its Liberty models carry its clock latency and agree with its extracted layout within 3.8 ps in both modes at SS, TT and FF. On those models alone two abutted copies close the chain with 507.8 ps of setup and 162.3 ps of hold slack at SS and 672.9 ps and 86.4 ps at FF, and the ring with 144.0 ps and 70.0 ps of hold at SS and FF (``make two-copies GRADE=lowpower``). Its hand-off SDCs are release 1.3's, with one more line in each mode that checks hold on the cell SRAMs' write data a cycle early. That line acts inside the block only, so use the build's models and SDCs together.

The build has spare cells of its own, of the same kinds as release 1.1's, and a later fix of the build is a metal-only ECO on its own layout.

The compact build
-----------------

The build ``dpd_compact`` has the low-power build's function, ports, pin order, register map and timing budgets in a lower outline of the same width, for a slot that is lower than release 1.0's outline. ``REVISION`` reads 0x13. It is not a drop-in for the other builds: its outline, the heights of its west and east pins and its LEF abstract are its own.

========================== ============================================ ==========================================
Item                       Compact build                                Low-power build
========================== ============================================ ==========================================
Outline                    330.048 x 126.360 um, 41,705 um2             330.048 x 165.240 um, 54,540 um2
SRAM row                   along the north edge, from y = 41.28 um      along the north edge, from y = 80.16 um
West and east pins         M4, 8 tracks (0.384 um) apart, centres       M4, 12 tracks (0.576 um) apart, centres
                           3.372 to 37.932 um                           14.172 to 66.012 um
South pins                 release 1.0's positions and layers           the same
``core_clk``, ``ring_clk`` 909 ps, 10 ns                                the same
Port budgets, crossings    release 1.3's                                the same
Power at TT, workload      33.4 mW (SS 29.8, FF 40.3), drop 0.55%       33.2 mW, drop 0.64%
Clock insertion at SS      275 ps                                       266 ps
========================== ============================================ ==========================================

The west and east pins keep release 1.0's order, and each east output sits on the layer, M4 track and height of its west input, so copies of the compact build abut in a row as the other builds do, with the reserved M7 tracks continuing across them. A compact copy does not abut a copy of another build, because its edge pins stand at other heights. Your routes to the south pins do not move against release 1.0's.

The build's hand-off views are its own, in ``views/dpd_compact`` and ``build/dpd_compact/views`` (``make views GRADE=compact``). Its Liberty models carry its clock latency and agree with its extracted layout within 0.7 ps in both modes at SS, TT and FF. On those models alone two abutted copies close the chain with 377.3 ps of setup and 269.2 ps of hold slack at SS and 612.0 ps and 137.6 ps at FF, and the ring with 261.4 ps and 133.2 ps of hold at SS and FF (``make two-copies GRADE=compact``). Its hand-off SDCs are the low-power build's, with the same line that checks hold on the cell SRAMs' write data a cycle early, so use the build's models and SDCs together. The build has spare cells of its own, and a later fix of the build is a metal-only ECO on its own layout.
