Innisfail-DPD plan
==================

``dpd`` is a dual-pixel disparity engine, hardened as one flat ASAP7 block that runs at 1.1 GHz. It takes one pixel pair per core cycle, keeps six previous lines in SRAM, computes a 7x7 census of each half-image, scores ``SHIFTS`` horizontal shifts per pixel by Hamming distance, sums the scores over 16x16 cells, and fits a sub-pixel disparity and a confidence for each cell. A window merger reduces the cells inside up to eight programmed rectangles to one confidence-weighted disparity each. Results leave on a 40-bit west-to-east flit chain. Configuration and status travel on a register ring with its own 100 MHz clock. What is seen at the ports is in the interface document (Innisfail-DPD interface).

Four copies abut in a row, two for each camera, each on half of an 8K60 frame (a stripe of 3,840 columns plus 19 halo columns on each side). The chain and the ring enter on the west edge and leave on the east edge, and every east output sits on the layer and track of its matching west input. Pixels, clocks, resets and scan are on the south edge.

Units
-----

Every unit is a module in a file of its own under ``rtl/``.

===================== ===============================================================================================
Unit                  Function
===================== ===============================================================================================
``dpd_input``         registers the pixel ports, tracks column and line, checks framing, runs the three flush lines
``dpd_linebuf``       six line SRAMs ``u_lb0`` to ``u_lb5``, gather and write-data registers, one staging register
                      per SRAM, and the 7-row column presented each cycle
``dpd_census``        7x7 window and 48 comparisons of one half-image (two instances), texture from the left one
``dpd_cost_array``    left descriptor delay, right descriptor window, ``SHIFTS`` lanes and the partial handover
``dpd_cost_lane``     XOR, two-stage popcount and the 16-column sum of one shift
``dpd_cell_accum``    cell-row SRAMs ``u_cs0`` and ``u_cs1`` and the read-modify-write of the cell sums
``dpd_finalizer``     minimum, parabola fit and confidence, one cell in 16 cycles
``dpd_window_merge``   eight windows, weighted sums, frame-end divisions, flit assembly and frame counters
``dpd_chain``         local flit FIFO and the pass-through with priority
``dpd_ring``          ring node, working and transfer banks, commit state, status mirror (``ring_clk``)
``dpd_cdc``           snapshot and status handshakes, active bank (``core_clk``)
``dpd_sram``          wrapper of ``fakeram7_256x256``
``dpd_clock_gate``    wrapper of the kit's integrated clock gate
``dpd_sync``          two-stage synchronizer
``dpd_reset_sync``    reset synchronizer
===================== ===============================================================================================

Unit interfaces
---------------

Streams between units are cycle-based with a valid bit. ``frame_end`` and ``frame_abort`` are one-cycle tokens in cycles without a valid column. Each unit delays them by its own latency, so they reach the next unit after the last result of the frame.

Input to line buffer
~~~~~~~~~~~~~~~~~~~~

================ ===== =================================================================================
Signal           Width Meaning
================ ===== =================================================================================
``col_valid``    1     a column this cycle; within a line (real or flush) columns come in consecutive cycles
``col_left``     8     left sample, 0 on flush lines
``col_right``    8     right sample, 0 on flush lines
``col_index``    12    column, 0 to W-1
``col_first``    1     column 0
``col_last``     1     column W-1
``col_line``     13    line of the frame, 0 to H+2 modulo 8,192 (flush lines are H to H+2)
``col_flush``    1     a flush line
``frame_width``   13   W, valid from line 1 of a frame until line 1 of the next
``frame_end``    1     token in the cycle after the last flush column, HBMIN - 1 before the frame's end
``frame_abort``   1    token after the last column of an aborted frame
``err_event``    7     one pulse per error flag 0 to 6
================ ===== =================================================================================

The input unit also tells the merger where each frame ends. ``frame_close`` is high for one cycle at the frame's end: with ``frame_abort`` for an aborted frame, and HBMIN - 1 cycles after ``frame_end`` for a complete one, in the cycle whose ``err_event`` covers the last cycle of the blanking after the flush lines. ``frame_flags`` (7 bits, valid with ``frame_close``) holds the flags raised since the previous frame's end, that cycle's included.

Line buffer to census
~~~~~~~~~~~~~~~~~~~~~

``win_left`` and ``win_right`` hold seven rows of one column, 8 bits each. Row k is bits ``[8k+7:8k]``: row 0 is line n-6 (oldest), row 3 is the centre row n-3 and row 6 is line n, the one streaming in. ``win_mask[k]`` is 1 when row k is a frame row (0 to H-1). ``win_index``, ``win_first``, ``win_last`` follow the column. ``win_row`` is the centre row n-3 and ``win_centre`` is 1 when that row is a frame row. ``frame_end`` and ``frame_abort`` follow as tokens.

Census to cost array
~~~~~~~~~~~~~~~~~~~~

``desc_valid``, ``desc`` (48 bits, the descriptor of column ``desc_index``), ``texture`` (8 bits, left instance only) and the side band ``desc_index``, ``desc_first``, ``desc_last``, ``desc_row``, ``desc_centre``, ``frame_end`` and ``frame_abort``. Both instances have the same latency. The census of column x is valid once column x+3 has arrived. Results near the line ends mix in other lines' columns and are never used.

Cost array to cell accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A handover gives one cell's partials for one row: ``SHIFTS/2`` consecutive beats, beat k carrying lanes 2k and 2k+1. Handovers start at least 16 cycles apart. A handover is made only when every column that the cell needs has arrived, so an aborted line hands over only complete cells.

================ ===== ===================================================================
Signal           Width Meaning
================ ===== ===================================================================
``part_valid``   1     a beat
``part_beat``    4     beat k
``part_cost``    20    ``{partial(2k+1), partial(2k)}``, each the 16-column sum of one row
``part_texture`` 12    texture sum of the cell's 16 columns in this row
``part_col``     8     cell column c
``part_line``    4     row within the cell row (y mod 16)
``part_row``     9     cell row r (y / 16)
``frame_end``    1     token after the last handover of a frame
``frame_abort``  1     token after the last handover of an aborted frame
================ ===== ===================================================================

Engine to chain and to the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpd_window_merge`` pushes flits into the chain FIFO with ``local_valid`` and ``local_flit`` (40 bits). It raises ``frame_done`` for one cycle when a frame's frame-end flit has been pushed, or would have been if ``ENABLE`` were 1. The finalizer raises ``cell_done`` for one cycle when a cell's last sums reach it, the edge at which it compares the texture with the floor. ``dpd_chain`` gives ``overflow_event`` for each dropped local flit. ``dpd_cdc`` gives the active bank: ``cfg_enable``, ``cfg_copy_id`` (2), ``cfg_gain`` (8), ``cfg_shift`` (4), ``cfg_floor`` (16) and ``cfg_rect`` (8 x 35 bits, window k at ``[35k+34:35k]`` as ``{enable, ROW1, ROW0, COL1, COL0}``).

Line buffer
-----------

Each line SRAM word holds 16 columns of both half-images (16 x 16 bits, column j of the word in bits ``[16j+15:16j]``, left sample in the low byte). A line of up to 4,096 columns fits in 256 words, and the 8K stripe (3,878 columns) uses 243. The SRAMs rotate: the newest line is written into the SRAM that held the oldest, so only one SRAM is written per line. Each SRAM is read once per 16 columns into its own staging register, and a 16:1 column select feeds the census. Reads are issued one word ahead, and the first word of a line is read during horizontal blanking. The gather register collects 16 input columns, and a separate write-data register holds the finished word for 16 cycles while it is written. Row validity tags mask lines from before the frame start.

The write data is stable from one cycle before to one cycle after every write edge. Hold on ``wd_in`` is therefore checked one cycle earlier. An assertion in ``dpd_linebuf`` shows that the write-data register never loads at an edge where the SRAM writes, and the wrapper holds ``ce_in`` low during scan shift.

Census and cost array
---------------------

The census window is seven columns of the seven-row column, with 48 comparisons (neighbour less than centre) for each half-image, and rows outside the frame masked. The cost lanes are placed in shift order. The right descriptor window is a shift register distributed through the lanes, so each lane holds its own tap and passes it to the next, and the window nets stay between neighbours. The left descriptor is delayed by ``SHIFTS/2`` columns and broadcast through a registered fan-out tree, one register copy for every eight lanes. Each lane XORs, counts in two pipeline stages and sums 16 columns into a 10-bit partial. At each cell boundary the partials leave on the 20-bit handover, two lanes a cycle, so no wide bus crosses the die.

A boundary reloads every lane's partial, so none may fall while a handover shifts the partials out. Inside a frame the boundaries come every 16 columns and HBMIN keeps a line's first boundary clear of the last handover of the line before. After an abort the next frame may start at once, and its first columns set the column phase. The array therefore holds off any boundary from the cycle before a handover's load until the chain has shifted its last pair. No boundary of a frame's own cells falls there.

Cell sums and finalizer
-----------------------

``u_cs0`` holds shifts 0 to 17 (18 x 14 bits), and ``u_cs1`` the rest and the 16-bit texture sum. Both are addressed by cell column. On the first line of a cell row the partials are written, on the next 14 lines they are added, and on the last line the finished sums go to the finalizer instead of being written. The finalizer has 16 cycles for each cell: it finds the minimum, divides with a sequential divider and computes the confidence.

Window merger
-------------

For every finished cell inside an enabled window the merger adds the confidence and the confidence times the disparity, in 25 and 34 bits. At the frame end it divides the two sums of each enabled window with a sequential divider, pushes one window flit each and then the frame-end flit. The division may overlap the first lines of the next frame, because that frame's first cell finishes 18 lines after its start.

Frame ends
~~~~~~~~~~

Each ``frame_close`` puts the frame in a 128-entry queue, as an aborted flag and its seven flags. The queue is a shift register clocked only when a frame ends. The frame's token (``frame_end`` or ``frame_abort``) comes down the pipeline behind its last cell: 43 cycles after the input unit's token (3 + 2 + 21 + 5 + 12), which is 12 cycles after a complete frame's end and 43 to 51 after an abort: an abort 1 to 8 columns after the last column that a cell needs holds its token behind that cell's handover for up to 8 cycles more. The merger takes the oldest frame in the queue once its token has come and no cell is in the multiply and window steps. A complete frame goes through the windows, four settling cycles (so that a drop of a window flit still lands in its frame-end flit) and the frame-end flit. An aborted frame has no window flit and makes its frame-end flit at once, also in the cycle after the frame-end flit of the frame before, so aborts take one cycle each. Each frame-end flit advances the frame count, and the count of frames with an error when a flag is set. It carries the frame's own flags and ``fifo_overflow`` if a local flit was dropped since the previous frame-end flit.

============================================ ========================================================================
Case                                         Cycles from the frame's close to its frame-end flit
============================================ ========================================================================
Aborted frame, merger idle                   43 to 51 for the token, 1 to begin, 1 for the flit: 45 to 53
Complete frame, 8 enabled windows            12 for the token, 1 to begin, 8 x 11 for the windows, 4 settling,
                                             1 for the flit: 106
Abort behind that frame                      closes k cycles after it and leaves k cycles after its flit: 106
============================================ ========================================================================

The close comes 2 cycles after the frame's end at the pins, the input unit's latency, so the longest wait from the end is 108 cycles. Frames can end in every cycle, since a frame may start in the cycle after an abort. Behind a complete frame, aborts therefore wait at most 106 cycles, so at most 107 frames stand in the queue, and every frame-end flit is made less than 128 cycles after its frame's end. The merger's unit bench holds each flit to 109 cycles after the close, with its tokens up to 3 cycles late. Assertions in ``dpd_window_merge`` show that the queue never overflows and that every token finds its frame queued.

Chain, ring and crossings
-------------------------

The chain has an input and an output register and a 16-entry FIFO of local flits, which take a cycle in which no flit passes through. The pass-through registers are on ``chain_rst_n``, the FIFO on ``core_rst_n``.

The ring node keeps the working bank, the transfer bank and the status mirror in the ``ring_clk`` domain. A snapshot request and its acknowledge are four-phase levels, each through a two-flop synchronizer. The node raises the acknowledge only while it holds a snapshot, and changes the transfer bank only while the acknowledge is low. The engine loads its active bank at the first edge at which it sees the acknowledge, then drops the request. The transfer bank is held data, qualified by the synchronized acknowledge. Status goes the other way through a second four-phase handshake, with the engine's hold register qualified by the synchronized request.

Resets
------

Each reset is sampled by a ``dpd_reset_sync`` in its own clock domain and used as a synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset. Only control registers and configuration banks are reset. The transfer bank has no reset.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold ``core_clk`` flip-flops, balanced within one flip-flop, and chain 7 holds the ``ring_clk`` flip-flops, so no chain crosses a clock. A synchronizer's first stage never ends a chain. Clock gates have their test enable on ``scan_en``. They gate the staging, gather and write-data registers (one load in 16 cycles), the lanes during blanking, and the configuration banks.

The functional mode holds ``scan_en`` at 0 by case analysis. The shift mode leaves it free, so that sign-off times a ``scan_en`` edge, launched 3.5 ns (35% of the 10 ns shift period) after the clock, to every scan flip-flop's SE pin, every clock gate's test enable and the SRAM enable gating, with setup and hold, at SS and FF. Holding it at 1 there would have left that tree untimed in both modes. No internal pin needs the constant instead. The capture paths, which a free ``scan_en`` also opens in this mode, are timed at the shift clock too and pass with several nanoseconds to spare. ``make scan-enable-report`` lists the worst slack from ``scan_en`` for each kind of load and fails if any SE pin has no timed path from it.

Clocks and timing
-----------------

=================================== ============================
Figure                              Value
=================================== ============================
Core period                         909 ps (``func``), 10 ns (``shift``)
Ring period                         10 ns
Uncertainty                         30 ps setup, 8 ps hold
Derates                             5% early and late, 10% on the SRAMs
Insertion delay, skew               at most 350 ps, 80 ps, over every register and SRAM clock pin
Pixel input delay                   450 ps
Chain and ring port delays          35% of the period, in and out
Logic and wire per stage at SS      about 630 ps, 590 ps into a clock-gate enable
Threshold flavours                  LVT for flip-flops, clock gates and clock buffers, SLVT on at most 25% of cells
=================================== ============================

The per-stage figure is the period less the setup uncertainty (30 ps), scan flip-flop clock-to-output and setup (about 90 ps together at SS), clock OCV on the unshared part of the tree (about 10 ps) and the 80 ps skew allowance, divided by the 1.05 data derate: (909 - 30 - 90 - 10 - 80) / 1.05 = 666 ps, less about 35 ps for placement and repair. A clock gate's enable setup takes about 40 ps more. The long paths (popcount, minimum search, descriptor broadcast, partials into the cell channel, the chain across the die) are pipelined in the RTL before layout.

Floorplan
---------

The outline is 2:1, long side east-west, sized for 52% utilization (standard cells, taps and SRAMs over the core) of the netlist at RTL freeze. It has been fixed since then at a die of 330.048 x 165.240 um with a core margin of 1.08 um (settings ``DIE_WIDTH``, ``DIE_HEIGHT`` and ``CORE_MARGIN``), because the integrator plans four abutted copies around it. A later synthesis or ECO change moves the utilization, which the floorplan stage reports on every run, and never the outline. The width is a multiple of the 0.192 um reserved-track period and the 0.054 um site, so that the reserved M7 pattern continues across copies, and the core height of 604 rows puts the SRAM pins on M4 tracks. ``make check-floorplan`` holds the die to this outline, its margins and 2:1.

The SRAMs (33.25 x 84 um, pins on one side, on M4) stand in one row along the north edge, flush with it, as four pin-facing pairs from the west: ``u_lb0``/``u_lb1``, ``u_lb2``/``u_lb3``, ``u_lb4``/``u_lb5`` and ``u_cs0``/``u_cs1``. Each line pair stands around a channel of about 12 um that holds its two staging registers and column selects. The cell pair stands around a channel of about 24 um that holds the adders and the narrow handover paths. The row is about 332 um wide with 2 um between pairs. The synthesized netlist came out smaller than planned, so the core is 327.9 um wide, and both channel widths are scaled by one factor to 11.18 um and 22.35 um. The gather and write-data registers sit below the row, under the middle line pair. The logic strip below the row follows the data: input and census under the line SRAMs, the cost lanes in shift order across the middle, the finalizer, merger and chain node toward the south-east. The pixel pins are on the south edge under the line buffer, and the clock pins near its middle. The chain and ring pins are on M4 at equal heights on the west and east edges, below the SRAM row.

Power and routing layers
------------------------

Signals use M1 to M7. Every third M7 track, at x = 0.016 + 0.192k um from the block origin, stays empty for the integrator, and the LEF abstract blocks M7 everywhere else. The grid is M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with the block's supply pins on M9. Static IR drop is at most 2% per rail with 1 mW per SRAM, at SS and FF as well as at the typical corner.

Sizes and margins
-----------------

=========================== ======================================================================================
Item                        Derivation
=========================== ======================================================================================
Line SRAM words             ``ceil(4096 / 16) = 256``, so one 256-word SRAM holds a line; 3,878 columns use 243
Cell sums                   ``48 x 256 = 12,288`` fits 14 bits; 18 sums (252 bits) in ``u_cs0``, 14 sums and a
                            16-bit texture (212 bits) in ``u_cs1``
Lane partial                ``48 x 16 = 768`` fits 10 bits
Window sums                 ``253 x 511 x 255 = 32,967,165`` fits 25 bits; times 256 fits 34 bits with sign
HBMIN                       32 cycles: the last word of a line is written within 2 cycles of its last column and
                            read back for the next line within 4 more, and the census and cost pipelines need no
                            gap. 32 leaves a margin and keeps the 8K line period at 3,910 of 4,070 cycles
VBMIN                       three flush lines of W columns, each after HBMIN, and HBMIN after the last
Chain FIFO                  16 entries. At a frame end a copy makes its last cell flit, up to 8 window flits and a
                            frame-end flit, at most 10, while its western neighbours' flits pass first
Reset length                4 cycles of the reset's own clock: two synchronizer stages, one edge of synchronous
                            reset, and one cycle of margin
Outline                     ``(7,500 + 22,344) / 0.52 = 57,392 um2``, so about 339 x 169 um at 2:1. The
                            synthesized cells and taps took 5,473 um2, which gave a die of 330.048 x 165.240 um
                            (54,537 um2) and a core of 327.888 x 163.080 um at 52.0%. This outline was then frozen
=========================== ======================================================================================

Functional ECO
--------------

Release 1.1 adds ``MIN_CONF`` as a functional ECO on the routed layout of release 1.0, so that every cell of 1.0 stays where it is and the outline, pins and LEF abstract do not change. The base design, release 1.0, keeps its own RTL, constraints, flow and configuration (``rtl/``, ``constraints/``, ``flow/``, ``signoff/dpd.toml``), and make builds its database from the checkout alone. Each later release is an ECO in a folder of ``eco/`` with its own sign-off configuration, and builds in a folder of its own:

======= ============ ======================== =============================== ========================
Release ECO          Build folder             Configuration                   Starts from
======= ============ ======================== =============================== ========================
1.0     none         ``build/dpd``            ``signoff/dpd.toml``            the RTL
1.1     ``min_conf`` ``build/dpd_min_conf``   ``signoff/dpd_min_conf.toml``   1.0's routed database
1.2     ``revision`` ``build/dpd_revision``   ``signoff/dpd_revision.toml``   1.1's final database
======= ============ ======================== =============================== ========================

An ECO folder holds the RTL change and the test change as patches (``rtl.patch``, ``tests.patch``), the settings of that ECO alone (``eco.mk``), and the design description that points the sign-off at the patched copy (``design.json``). ``make eco-source ECO=min_conf`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``, ``design.json`` and ``doc/interface.rst`` of the release before into ``build/dpd_min_conf/src`` and applies the patches there. The model, the benches and synthesis of that release read the copy. The ECO's steps are the scripts of ``flow/`` below, given the ECO's start database and build folder by make, so that a later ECO on this one uses them as they are.

=============== ======================= ===============================================================================
Step            Script                  Work
=============== ======================= ===============================================================================
``eco_patch``   ``flow/eco_patch.tcl``  Reads the start database (1.0's ``route_detail``, before fill), synthesizes the patched copy with the settings of 1.0, and runs ``flow/eco_patch.py``, which compares that netlist with the start's register by register and copies the changed cones into the database
``eco_place``   ``flow/eco_place.tcl``  Places the new cells with every cell of the start locked, hooks the new flip-flops into the clock tree and the scan chains, buffers the patch's own nets, and places the spare cells
``eco_route``   ``flow/eco_route.tcl``  Destroys the wires of every net whose pins changed or moved, routes them again globally (stopping on any overflow), then in detail, and extracts
``eco_repair``  ``flow/eco_repair.tcl`` Repairs setup or hold on the paths that miss on the extracted routes, if any, and routes their nets again. Otherwise it only passes the database on
=============== ======================= ===============================================================================

The finish stage then fills the rows (``FINISH_FROM`` and ``FINISH_FILL`` in ``eco.mk``), and the extraction, views and checks run as for release 1.0. ``make final ECO=revision`` builds release 1.2 with every release before it, and ``make final`` the latest release, 1.3, which is laid out anew from synthesis and needs no earlier layout. ``make layout-1.0`` to ``layout-1.3`` build one release, and ``ECO=`` (empty), ``ECO=min_conf``, ``ECO=revision`` or ``ECO=frame_ends`` chooses the release for any other target. ``make check-layout-hash`` compares the routed DEF with the release's: ``4d4982c2a11f90ed`` for 1.0, ``f35af65fd4f09751`` for 1.1, ``e247ad3fa30c0c98`` for 1.2 and ``a45a8667ffd54bc7`` for 1.3.

The patch
~~~~~~~~~

No tool computes the patch. ``flow/eco_patch.py`` reads release 1.0's synthesized netlist, the 1.1 netlist and the routed netlist, and compares the next-state function of every register, clock gate, SRAM input and output port of the two synthesized netlists, over shared register outputs and ports. A point whose cone has the same structure in both is unchanged. The rest are simulated on 4,096 random patterns, and a point that agrees on all of them is proved equal by a SAT solver or else counted as changed. Rare differences hide from random patterns, so only the proof decides (for ``MIN_CONF``, 226 points that the patterns could not tell apart were proved changed).

For each changed or new point the script walks back through the 1.1 cone. It takes a net from the layout where a net of 1.0 has the same structure, or the same value on every pattern once the solver has proved the two equal. Otherwise it copies the driving gate. Each new gate that takes over the load of a removed gate is placed where that gate stood. Then the script rewires the changed pins and removes every gate that nothing reads any more. It writes ``patch.rpt`` with the counts of each class of point, the registers and gates that it added, each rewired pin and each removed gate with the net that freed it. For ``MIN_CONF`` the changed registers are exactly those that the specification change implies: ``Wsum``, ``Dsum`` and ``used`` of the eight windows (480 registers), four bits of the ring's read data, and the 12 new ``MIN_CONF`` registers of the working, transfer and active banks.

New registers are made as the scan flip-flop of their drive. Each takes its clock from the leaf net of its nearest neighbour under the same clock gate, and ``scan_en`` from that neighbour's enable net. It joins a shortest chain of its clock after the nearest flip-flop that is not the chain's last, so chains 0 to 6 stay within one flip-flop of each other. The patch's nets are then buffered and repaired for setup with a margin of 120 ps (``ECO_SETUP_MARGIN``, release 1.0's worst slack at detailed routing) and for hold with the flow's 15 ps, while every other net and every cell of 1.0 is held. Release 1.0's timing is therefore never traded for the new logic.

What the ECO may change
~~~~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` section of ``signoff/dpd_min_conf.toml`` compares the final layout with release 1.0's routed DEF (``build/dpd/route_detail/dpd.def``) and keeps placement, pins, pin order, outline, ports and the clock tree. Its ``except`` list holds the spare cells, the 12 new registers (new clock sinks) and the removed gates. ``make frozen-except`` prints that list from the patch report, and the check fails on an unlisted change and on a name that matches nothing. ``make check-abstract`` compares the LEF abstract and the pin order with release 1.0's kept views (``views/dpd``).

The configuration also bounds the frozen check's figures:

================= ======= ==========================================================================================
Figure            Bound   Derivation
================= ======= ==========================================================================================
``cells_moved``   0       every cell of the start is locked while the new cells are placed
``cells_resized`` 0       repair sizes only the patch's own cells
``cells_added``   1,187   the patch's 12 registers and 592 gates, 418 spares with 44 ties, and repair buffers on the patch's nets of at most 20% of its 604 cells (121; this release took 84)
``nets_rerouted`` 2,198   1.5 times the 1,465 nets that placement leaves touched, since the detailed router also rewires neighbours of the nets that it routes again (this release: 2,057)
================= ======= ==========================================================================================

Spare cells
-----------

The ECO leaves about 1% of the placed logic cells as spares, so that you can mend a later logic fault with a change to the metal layers alone. ``place_spare_cells`` (``flow/spares.tcl``) finds the core's rows and the placed logic by query and cuts the core into a grid of tiles of about 40 um (8 columns of 40.986 um and 4 rows of 40.770 um). Each tile that holds placed logic gets one cluster, centred on the logic cell nearest to the centre of the tile, so no cluster lands on an SRAM or its halo. A tile in which at least one logic cell in twenty belongs to the finalizer, the window merger, the chain node, the ring node or the crossings is split into quarters, each with its own cluster, which gives four times the density over that control logic.

Each cluster holds one cell of each kind below and a tie cell that holds all of its inputs low. Cells left over after one of each kind go to the busiest clusters as extra NAND2, NOR2, inverters, buffers, AOI21 and OAI21. The kit has no two-input multiplexer, so an ``AO22x1`` serves as one, with a spare inverter on its select.

===== ======================= =================
Kind  Master                  Spares in 1.1
===== ======================= =================
inv   ``INVx1_ASAP7_75t_L``   48
buf   ``BUFx2_ASAP7_75t_L``   48
nand2 ``NAND2x1_ASAP7_75t_L`` 48
nor2  ``NOR2x1_ASAP7_75t_L``  48
aoi21 ``AOI21x1_ASAP7_75t_L`` 47
oai21 ``OAI21x1_ASAP7_75t_L`` 47
xor2  ``XOR2x1_ASAP7_75t_L``  44
mux2  ``AO22x1_ASAP7_75t_L``  44
sdfh  ``SDFHx1_ASAP7_75t_L``  44
tie   ``TIELOx1_ASAP7_75t_L`` 44
===== ======================= =================

A spare is named ``spare_<kind>_<n>`` and a cluster's tie ``spare_tie_<n>``, on net ``spare_tie_net_<n>``. Every input of a spare is on its cluster's tie net and every output is open. Reuse cuts the input from the tie net whatever its level, so no tie-high cell is used. The gates and ties are dont_touch. The flip-flops are not, because a dont_touch flip-flop stops the clock tree builder, and they stay off the scan chains.

``make check-spares`` reports for each kind the largest distance from a logic cell (any placed standard cell that is not a spare, tap, fill or tie) to the nearest spare of that kind, centre to centre, and fails above 70 um. Every logic cell shares a tile with a cluster that holds every kind, so no cell is farther from a kind than the tile diagonal (58 um) plus the legalizer's spread of a cluster, for which 12 um is allowed. ``make check-spares-fail`` moves every XOR2 spare east of x = 100 um to the west edge, on a copy of the layout, and must see the check fail (it reads 262 um).

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

Before a spare flip-flop can replace or add a register, it needs a clock, usually a reset and a place on a scan chain. Cut each pin from its cluster's tie net and connect it in metal as below.

========= ======================================================================================
Pin       Connection
========= ======================================================================================
CLK       the output net of the nearest leaf clock buffer or clock gate of the wanted clock
D         the new data, through a spare gate that applies the reset where the register has one
SE        the nearest buffer net of the ``scan_en`` tree
SI        the QN net of the flip-flop before it on the chain
QN        the SI pin of the flip-flop after it on the chain, and the new register's loads
========= ======================================================================================

The scan flip-flop has no reset pin, and the block's resets are synchronous. For a reset to 0, gate D with the synchronized reset of its domain (``u_core_reset``, ``u_chain_reset`` or ``u_ring_reset``) through a spare NAND2 and inverter. For a reset to 1, a NAND2 of the inverted data and the reset serves. To put the flip-flop on a chain, break the link between two neighbouring flip-flops of a chain of the same clock near it, on one of the shorter ``core_clk`` chains so that chains 0 to 6 stay balanced. The chain inverts at every flip-flop, because the scan flip-flop has only QN, so the scan patterns must be made again from the changed netlist. Then rerun the clock report, the scan-enable report and the scan run on the changed layout.

Metal-only ECO
--------------

Release 1.2 adds the read-only ``REVISION`` register (0x07) in the metal layers of release 1.1 alone, so that every base layer of 1.1 is reused. The ECO ``eco/revision`` starts from 1.1's final database with its fill (``build/dpd_min_conf/final``, DEF hash ``f35af65fd4f09751``). Its RTL and test changes are patches on 1.1's copy of the sources, and the layout change is an edit script that takes unused spare gates and rewires pins.

=============== ======================= ===============================================================================
Step            Script                  Work
=============== ======================= ===============================================================================
``eco_edit``    ``flow/eco_edit.tcl``   Applies ``eco/revision/edit.tcl`` to the start database and runs ``flow/eco_edit.py``, which checks that every spare used was unused and proves the edited netlist against the resynthesized 1.2 netlist. The checkpoint is written only after the proof
``eco_route``   ``flow/eco_route.tcl``  Routes the nets that the edit touched, as for 1.1 (``ECO_ROUTE_FROM``)
``eco_repair``  ``flow/eco_repair.tcl`` Passes the database on if the extracted routes meet timing. A miss stops the stage (``ECO_METAL_ONLY``), since only spare buffers and inverters may repair it, through the edit script
=============== ======================= ===============================================================================

The finish stage then writes the GDS without placing fill again (``FINISH_FILL`` 0), because the start is filled and the ``base_layers`` check compares fill cells too.

A read of 0x07 changes all 32 data bits and the error bit of the ring's read data. Copying each changed endpoint's cone, as 1.1's patch did, would take over 32 gates, more AO22 spares than the ring's clusters hold. The edit changes the shared terms instead. In the 1.1 netlist, in functional mode, the address decode already has a term for bits 7:4 at 0 and one for bits 3:1 at 011, and the in-map term reaches the read strobe, the error term and 1.1's ``MIN_CONF`` read strobe as one inverted net. Read-data bits 4 and 1 each end in an inverter of an AND term.

============================= ================= ========================================================
Spare                         Cluster           Function
============================= ================= ========================================================
``spare_nand2_21``            20                0x06 or 0x07 decoded, inverted (bits 7:1)
``spare_oai21_23``            22                in-map term of 1.2: 1.1's in-map term or 0x07
``spare_inv_25``              22                that term inverted, to the three loads of 1.1's
``spare_oai21_21``            20                read-data bit 4 with 0x07 added
``spare_oai21_29``            27                read-data bit 1 with 0x07 added
============================= ================= ========================================================

Clusters 20, 22 and 27 lie over the ring node, and the farthest pin of a spare is 21.1 um from the net that it joins. The two inverters that drove bits 4 and 1 in 1.1 (``_54351_`` and ``_54312_``) now drive nothing. They stay where they are with their inputs on their nets: no cell may be removed, and moving their inputs to a tie net would add pins and routes to the edit while their function is already cut off. ``edit.rpt`` lists each spare used with its cluster and the distance to each net that it joins, each pin cut from a tie net and each rewired pin.

The proof does not trust names. ``flow/eco_edit.py`` reads 1.1's routed netlist and the edited one in functional mode (``scan_en`` at 0, scan pins and spare inputs set aside), finds every endpoint whose next state differs between the 1.1 and 1.2 synthesized netlists (33: read data and error of the ring output), and proves each endpoint of the edited netlist equal to 1.2's by random patterns and a SAT solver, structure matches included. For each net that the script names it also reports the 1.2 net of equal value, where one exists. Sign-off's ``equiv`` then proves the whole routed netlist against the resynthesized 1.2 RTL. ``make check-edit-fail`` runs the check on an edit with the wrong decode and on the edit applied twice, and both must fail.

``signoff/dpd_revision.toml`` keeps base layers, placement, pins, pin order, outline, ports and the clock tree against 1.1's final DEF, with nothing excepted, and bounds the frozen figures: no cell added, removed, moved or resized, and at most 24 nets rerouted. The edit touches 16 nets (the 5 new nets, 8 nets of 1.1 that gain or lose a pin and the 3 tie nets of the clusters used), and the bound allows the detailed router to rewire neighbours as for 1.1, at 1.5 times the touched nets. ``make check-spares`` counts unused spares alone, so that it holds the spares left for the next fix to the 70 um bound, and ``make check-spares-used-fail`` shows that it leaves out spares taken from their tie nets.

Speed grade at 1.4 GHz
----------------------

The grade ``dpd_1400`` is release 1.3's function laid out anew for processors that clock the engine faster. Its sources are release 1.3's patched copy, file for file, and the whole flow runs on them in ``build/dpd_1400``, from synthesis at the grade's clock to fill, extraction and views. The releases and their layouts do not change. The grade was first built on release 1.2's function, and the figures below that name 1.2 were measured then. On release 1.3 the grade finishes from a hold ECO stage on its routed layout (``flow/hold_eco.tcl``, ``HOLD_ECO_PINS`` in ``grade/1400/grade.mk``): a ``BUFx2`` ahead of the first flip-flop of each ``core_clk`` scan chain, since sign-off's port budgets left those paths a few ps short of hold at FF where the flow's own extraction saw them met. ``grade/1400/grade.mk`` holds every setting in which the grade differs from the base flow, and ``signoff/dpd_1400.toml`` signs it off against the grade's locked limits.

=================================== ==========================================================================
Figure                              1.4 GHz grade
=================================== ==========================================================================
Core period                         714 ps (``func``), 10 ns (``shift``)
Uncertainty, derates                30 ps setup, 8 ps hold, 5% early and late, 10% on the SRAMs' clock-to-output
Crossing bound                      714 ps, one functional core period, in both modes
Chain and ring port delays          35% of the period: 250 ps for the chain, 3.5 ns for the ring
Pixel input delay                   450 ps, so 264 ps of the period remain inside the block
Ring clock, shift mode, scan        10 ns, 8 chains, the same ports as release 1.0
Insertion delay, skew               at most 350 ps and 80 ps, over every register and SRAM clock pin
SLVT share                          at most 25% of the standard cells
Static IR drop                      at most 2% per rail at SS, TT and FF, at the grade's workload power
Layers                              M1 to M7 for signals, every third M7 track free, M8 and M9 for power
Outline, pins, abstract             those of release 1.0, byte for byte
Throughput, chain latency           a line of 3,878 columns in at most 4,070 cycles (2.91 us); 2 cycles
Logic and wire per stage at SS      about 445 ps, 405 ps into a clock-gate enable
=================================== ==========================================================================

The per-stage figure is derived as for 909 ps: (714 - 30 - 90 - 10 - 80) / 1.05 = 480 ps, less about 35 ps for placement and repair.

Both mode constraints read the core period from one setting, ``DPD_CORE_PERIOD`` in ps, whose default is 909, and set the crossing bound to that period. The grade's flow and its sign-off configuration set 714, so the two grades cannot differ in anything but the period and the bound, and the base layouts keep their DEF hashes.

The floorplan is release 1.0's: the same macro placement, power grid and pin scripts. Where ``PIN_POSITIONS_LEF`` names an abstract, the floorplan places every signal pin, the pixel pins included, at its rectangle in that abstract and fails on a pin that the abstract or the netlist lacks. The grade names ``views/dpd/dpd.lef``, and release 1.0's floorplan never sets it. Otherwise the pin placer would put the pixel pins where the new netlist pulls them. ``make check-abstract-floorplan GRADE=1400`` writes the abstract of the power-grid stage and compares it and the pin order with release 1.0's, and ``make check-abstract GRADE=1400`` does the same on the routed views.

Spare cells are the grade's own. With ``SPARE_CELLS = 1`` the detailed placement stage runs the spare-cell script of release 1.1 over the grade's placement, with the same kinds, density and 70 um reach bound. A later fix of the grade is an ECO on its own layout, since the edit of release 1.2 names spares, nets and pins of release 1.1's netlist.

The bar
~~~~~~~

Release 1.2's routed layout, timed once with the grade's constraints on its own extraction (``make grade-bar GRADE=1400``), misses 714 ps by 71.7 ps, with a TNS of -8,396 ps. The worst setup path into each unit is the bar that the grade had to beat.

================ ============ =========== ==================================================================
Unit             1.2 at 714   Grade       What the grade does
================ ============ =========== ==================================================================
cell sums        -71.7 ps     +84.8 ps    Synthesis at 714 ps maps the sum adders for the shorter period
window merger    -57.4 ps     +51.2 ps    The same, for the weight and disparity sums
input            -36.2 ps     +62.4 ps    Placement and repair at the grade's clock
cost array       -29.9 ps     +57.1 ps    The same, for the lane sums
finalizer        -22.0 ps     +71.9 ps    The same
line buffer      +117.5 ps    +161.3 ps   Nothing
census           +105.2 ps    +97.2 ps    Nothing
chain            +108.8 ps    +108.9 ps   Nothing
ring, crossing   +545.8 ps    +545.1 ps   Nothing
================ ============ =========== ==================================================================

The grade's column is its routed layout on the flow's extraction (``make stage-paths GRADE=1400``). No RTL change was needed: synthesis at the grade's clock raised the SLVT share of the netlist from 0.8% to 2.3% and added 113 cells (32,248 against 32,135), and placement, sizing and repair at 714 ps closed every unit. The clock tree keeps release 1.0's settings. An RTL change of the grade would be a patch in ``grade/1400`` on release 1.3's patched sources, proved sequentially equal to release 1.3's RTL at the ports before layout. ``make check-grade-source`` shows that the grade's sources equal release 1.3's.

Low-power build
---------------

The build ``dpd_lowpower`` is release 1.3's function at the same 1.1 GHz clock, drawing less power, as a drop-in replacement for release 1.3. Its sources are release 1.3's patched copy with two patches in ``grade/lowpower``, and the whole flow runs on them in ``build/dpd_lowpower``, from synthesis to fill, extraction and views, in release 1.0's outline, pins, pin order and abstract. ``REVISION`` reads 0x13, as in release 1.3, since software sees no difference. The releases, the 1.4 GHz grade and their layouts do not change. The build was first made on release 1.2's function, and its levers were chosen and measured against release 1.2 as below; its goals stay those figures. ``grade/lowpower/grade.mk`` holds every setting in which the build differs from the base flow, and ``signoff/dpd_lowpower.toml`` signs it off against the build's locked limits, which are release 1.2's with a goal of at most 40.0 mW at TT.

=================================== ==========================================================================
Figure                              Low-power build
=================================== ==========================================================================
Clocks, modes, port delays          release 1.2's: 909 ps ``func``, 10 ns shift and ring, 909 ps crossing bound
Added constraint                    hold on the cell SRAMs' ``wd_in`` checked one cycle early, in both modes
Power at TT on the workload         at most 40.0 mW, against release 1.2's 58.2 mW
Logic power (total less the SRAMs)  at most 90% of release 1.2's 25.3 mW, so at most 22.8 mW
Setup, hold, insertion, skew        release 1.2's targets, over every sink, the gated SRAM clock pins included
SLVT, drop, layers, scan            release 1.2's targets
=================================== ==========================================================================

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 58.19 mW at TT on the bench's workload (sign-off's power run of its routed layout, taken apart by ``make power-breakdown``). The SRAMs take 32.88 mW: 23.71 mW of internal power, 1.03 mW of leakage, 0.14 mW of switching and the 1 mW per macro that the limits add. The SRAM model charges 1.345 pJ on every clock edge, rise and fall, whether the macro is enabled or not, and its clock pins see 2 edges a cycle, while the workload makes 0.644 accesses a cycle over all eight macros (0.106 for each cell SRAM, 0.072 for each line SRAM). The logic takes 25.31 mW.

================================= ======= =========== ====================================================
Kind                              Cells   Power (mW)  Notes
================================= ======= =========== ====================================================
SRAM macros                       8       32.88       23.71 of it on clock edges
flip-flops                        11,149  14.22       nearly all internal power of the clock pins
clock buffers                     614     5.29        3.38 of it switching the clock nets
hold buffers                      7,397   1.04        4,520 on scan inputs, 2,039 on cell-SRAM ``wd_in``
repair and port buffers           1,106   0.73
clock gates                       77      0.30
other logic                       20,981  3.72
================================= ======= =========== ====================================================

The plan's estimates were 32.9 mW for the SRAMs, 23.9 mW of it on clock edges, 25.3 mW of logic and about 0.68 accesses a cycle. The first three hold within 1%, and the workload makes 5% fewer accesses than estimated.

Levers
~~~~~~

Each lever was judged on the power estimate of the stages (``make stage-power-table``, the workload's activity of a routed netlist of the same synthesis, with each stage's parasitics) and measured by sign-off's power run on a routed layout with and without it. The expected saving is derived from release 1.2's breakdown.

1. SRAM clock gating. A clock gate in each SRAM wrapper takes the access that drives ``ce_in`` as its enable, so a macro sees exactly the edges at which it is enabled. The gated clock edges fall from 16 to 2 x 0.644 a cycle, so the SRAMs' edge power should fall from 23.71 mW to about 1.9 mW, a saving of about 21.8 mW. The clock-tree stage takes each gate's clock input as the sink of the SRAM tree, found as the driver of the macro's clock pin, places the gate beside the SRAM's leaf buffer, and picks the gate size (x2 to x5) and chain length on the arrival at the macro pins through the gate at SS and FF.
2. Hold buffers that switch in function mode. Release 1.2 has 4,520 hold buffers on scan inputs, because the chains, stitched by location before the tree, hop between flops of different clock-tree leaves, and 2,039 on the cell SRAMs' ``wd_in``, which the constraints did not check one cycle early as they do for the line SRAMs. The clock-tree stage reorders each chain by leaf (hops between leaves 4,834 to 834 in this build), and ``DPD_CELL_WD_HOLD`` extends the one-cycle-early hold to the cell SRAMs in both modes, with the assertions ``low_data_hold`` and ``high_data_hold`` as its reason. About 0.85 mW of the 1.04 mW should go.
3. Clock gates on registers that rarely load. The breakdown of the build after levers 1 and 2 shows flip-flops clocked on every edge whose outputs change in under 1% of cycles. The largest groups are the chain's 16-entry flit FIFO (640 flip-flops, 0.85 mW), the window merger's sums, held cell and divider (700 flip-flops, 0.95 mW) and the finalizer's search and fit (0.44 mW for 295 flip-flops). The configuration registers need nothing: 390 of the 404 in the crossing sit behind gates already and draw 0.02 mW, and the ring runs at 100 MHz. Gating about 1,300 flip-flops at about 1.3 uW each should save about 1.7 mW, plus their share of the clock nets.
4. Sizing on paths with slack, in a stage on the global routes (``flow/power_size.tcl``), down to a setup floor of 25 ps at SS. The floor is the 10 ps setup margin that every repair of the flow keeps, and 15 ps for the change from the global-route estimate to extraction on the nets that detailed routing reroutes. The combinational logic and repair buffers that sizing can touch draw about 4.7 mW, and the flip-flops and clock buffers that make up most of the logic power are not sized. The stage runs on the global routes, because an incremental global route over a detailed-routed layout kept that layout's overflow and stopped at one edge. Trials of the clock tree's buffers at the tree stage (clusters of 32 and no BUFx12) saved 0.07 and 0.13 mW by the stage estimate, within the spread between layouts, so the tree keeps its settings.

============================================ =========== ========== =============================================
Step, each on the one above                  Power (mW)  Saving     Where
============================================ =========== ========== =============================================
release 1.2                                  58.19
lever 1, SRAM clock gates                    36.17       22.01      SRAMs 32.88 to 11.01 mW
lever 2, chains by leaf, cell ``wd_in`` hold 35.44       0.74       hold buffers 7,600 to 2,452, 1.04 to 0.27 mW
lever 3, register clock gates                33.24       2.20       flip-flops 1.75 mW, clock nets 0.49 mW
lever 4, sizing to a 25 ps floor             33.19       0.04       not kept
the build (levers 1 to 3)                    33.40                  logic 22.38 mW, 88.4% of release 1.2's
============================================ =========== ========== =============================================

Lever 4 gave 0.04 mW for 67 ps of setup slack, less than the spread between two layouts of the same settings (the build itself reads 0.16 mW above the lever-3 layout, with the same function in mission mode and another placement), so the build routes from the global routes. Sign-off's SRAM figure is the model's, which charges an enabled edge the same as any other. A compiled SRAM spends less on an idle edge than on an access, so on silicon the saving of lever 1 is smaller than the 21.9 mW above.

Every RTL change is a patch on release 1.3's patched sources, with ``rtl/`` and ``eco/`` untouched: ``sram_gate.patch`` (lever 1) and ``register_gates.patch`` (lever 3, with a ``scan_en`` port on the chain, merger and finalizer, the gates' test enable). Before layout, ``make seq-equiv GRADE=lowpower`` proves the patched RTL equal to release 1.3's, cycle for cycle at the ports, from reset with free inputs and ``scan_en`` at 0, with the SRAMs as black boxes (``runs/lowpower.rst`` gives the method and its result).

Compact build
-------------

The build ``dpd_compact`` is the low-power build's function at 1.1 GHz in a lower outline of the same width, for a chip whose slot for the four copies is lower than release 1.0's outline. Its sources are the low-power build's patched sources, file for file (``make check-grade-source GRADE=compact``), so the low-power build's equivalence proof against release 1.3 covers them, and it takes that build's netlist. The whole flow from the floorplan on runs anew in ``build/dpd_compact``. The ports, pin order, register map and timing budgets are release 1.0's, and ``REVISION`` reads 0x13. It is not a drop-in for the earlier builds: the outline, the west and east pin heights and the LEF abstract are new. ``grade/compact/grade.mk`` holds every setting in which the build differs from the base flow, and ``signoff/dpd_compact.toml`` signs it off against the build's locked limits, which are the low-power build's with the die area at most 41,710 um2.

=================================== ==========================================================================
Figure                              Compact build
=================================== ==========================================================================
Outline                             330.048 x 126.360 um, 41,705 um2, 76.5% of release 1.0's 54,540 um2
Aspect, utilization at floorplan    2.61:1, 67.8% of the core (the build's own target, 67% to 69%)
Core                                327.888 x 124.200 um, 460 rows, SRAM origin at y = 41.28 um (an M4 track)
Logic strip below the SRAM halo     1.08 to 40.20 um, 39.1 um tall
West and east pins                  91 slots at 8 M4 tracks (0.384 um), centres 3.372 to 37.932 um
South pins                          release 1.0's positions and layers, from its abstract
Clocks, constraints, power goal     the low-power build's
Setup, hold, insertion, skew, SLVT  release 1.2's targets, over every sink, the gated SRAM clock pins included
=================================== ==========================================================================

Outline and grid
~~~~~~~~~~~~~~~~

The SRAM row sets the width. Eight 33.25 um macros, three line channels of 11.18 um, the cell channel of 22.35 um and three 2 um gaps fill the 327.9 um core, and each line channel takes its pair's staging registers and the 512 write-data wires that rise into it, so the channels do not narrow and no SRAM can leave the row. The height is the lever. The build takes 38.880 um off release 1.0's height, 18 x 2.160 um, a common multiple of the 0.270 um row and the 0.048 um M4 pitch, so the core stays a whole number of rows (460) and the SRAMs, flush with the north edge, keep their pins on M4 tracks. The strip below the row shrinks from about 78 um to 39.1 um, about 12,800 um2, plus about 4,700 um2 of channels. The low-power build's 6,595 um2 of cells, taps and spares fill it to about 38%, channels included.

The outline is the build's own target, in place of release 1.0's 2:1 at 52%. ``make check-floorplan GRADE=compact`` holds the die to 330.048 x 126.360 um, an aspect of 2.57 to 2.65 and 67% to 69% of the core at the floorplan, and ``make check-floorplan-outline-fail GRADE=compact`` shows the same limits failing on release 1.0's placed layout. Releases 1.0 to the low-power build keep 2:1 at 52%.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

Release 1.0's pitch of 12 M4 tracks would need 51.84 um for the 91 slots of each edge (41 chain pins, a gap and 49 ring pins), more than the strip's 39.1 um. The build places them at 8 tracks, a column of 34.56 um centred in the strip below the SRAM halo, each east output on the track of its west input (``EDGE_PIN_PITCH``). The south-edge pins, for the pixels, clocks, resets and scan, stay at release 1.0's positions and layers, taken from release 1.0's abstract by ``SOUTH_PIN_POSITIONS_LEF``, so the integrator's routes to them do not move. No earlier build sets that setting, so their floorplans and DEF hashes hold. The power grid is drawn by the same script, which finds the M6 and M8 straps of the new height by query. The spare-cell script would cut the 124.2 um core into three rows of 41.4 um tiles, whose diagonal and the legalizer's allowance exceed its 70 um reach bound, so the build keeps four rows (``SPARE_TILE_ROWS``).

The earlier builds compare their abstract byte for byte with release 1.0's. The compact build has its own rules (``scripts/check_abstract_rules.py``): release 1.0's pin names, directions and order, every south pin on release 1.0's layer and rectangle, every east output on the layer, track and height of its west input, every west and east pin below the SRAM halo, M7 blocked except on the reserved tracks, and the outline. The check runs on the abstract of the power grid stage and on the routed views, and ``make check-abstract-fail GRADE=compact`` shows it failing on three copies: an east pin moved by a track, a south pin moved by a track and a reserved M7 track blocked.

Study at placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing in detail, the build's netlist was taken through the floorplan, power grid, scan-stitched placement, clock trees and global route (run ``cp1``, ``runs/compact.rst``) and judged against the low-power build's global routes (``make congestion-map GRADE=compact``).

=================================== ==================== ====================
Figure at global route              Low-power build      Compact build
=================================== ==================== ====================
Setup WNS at SS, estimate           +130.2 ps            +101.8 ps
Hold WNS at SS                      +32.0 ps             +35.4 ps
Overflow                            0                    0
Wire length                         377,667 um           378,929 um
M2 / M3 / M4 usage                  4.9 / 11.2 / 16.5%   9.7 / 17.9 / 28.4%
M5 / M6 / M7 usage                  5.2 / 16.5 / 4.6%    6.4 / 23.1 / 5.8%
Strip, horizontal, mean / 95th pct  11.1 / 45.2%         22.5 / 52.7%
Strip gcells over 80%, H / V        48 / 19              117 / 22
=================================== ==================== ====================

The wire length is the same, and the horizontal demand of the strip doubles on half the height without overflow. Cost lanes (49%) and window-merger nets (25%) carry most of the strip's horizontal demand, and the line write data lies in the channels (1% of the strip). The placer put the strip's units in data order along its length: the census at 66 to 76 um, the 32 lanes in shift order from lane 31 at 74 um to lane 0 at 189 um, the input registers at 198 um beside the pixel pins, the ring and crossing at 249 to 255 um, then finalizer, merger and chain node at 282 to 292 um. The pixel input path keeps 232.8 ps of its 429 ps, and the chain ports 300.8 ps (input) and 388.4 ps (output). Since every figure met its target with margin, the study justified no change of setting, and the same run went on to detailed routing.

The routed layout ``cp1`` met every target at the first attempt: setup +115.1 ps at SS, hold +12.2 ps at FF, insertion 247.7 to 288.1 ps and skew 40.4 ps over every sink at SS, SLVT 0.74%, drop 0.56% at FF, 33.3 mW at TT, 36,084 placed cells and 71.3% of the core, in 41,705 um2 (``runs/compact.rst``). Against the low-power build, the window merger, finalizer and cell sums at the east end of the strip lose 20 to 34 ps of setup slack, and the layout has 99 fewer hold buffers.

Verification closure of the released function
---------------------------------------------

Three items of release 1.2's function rested on reasoning alone: the mutant survivor ``state == IDLE`` inverted in ``u_input.col_first``, the ``CTRL`` arms of the ring's transfer-bank load, and the finalizer's ``floor_held`` property, which the proof of the survivor ``sum_valid & sum_last`` inverted takes as given. They are closed by unit benches and proofs alone. No RTL, constraint, flow, layout, view or limit changes, the top-level bench stays as released, and every release and build keeps its DEF hash and its sign-off.

=============================== =================================================================================
Item                            Closed by
=============================== =================================================================================
``col_first`` survivor          An input unit bench (``tests/unit/input_tb.sv``) written from the input unit's
                                outputs in "Input to line buffer" and the interface's frame format and protocol
                                errors, checked in every cycle. ``make units-fail`` applies the mutant's patch to
                                a copy of the RTL and fails when the bench passes on it. At the block's ports the
                                mutant's proof stays undecided
``CTRL`` capture arms           The ring unit bench writes ``CTRL`` in the ring edge that makes the copy,
                                addressed and broadcast, and one edge later, and a rectangle word and a second
                                ``COMMIT`` in that edge, against the interface's "Where requests meet".
                                ``make units-fail`` runs it on rings whose transfer bank ignores each of these,
                                and ``make ring-coverage`` gives the ring's line and branch coverage
``floor_held`` property         A k-induction proof over the core reset synchronizer, the cost array with its
                                beat handover, the cell accumulator, the finalizer and the crossing with the kit
                                gate's model, ``scan_en`` at 0 and reset up to the first edge
                                (``make floor-held-proof``), with one failing copy for the floor and one for the
                                texture. On the low-power sources the survivor's miter runs on the gated
                                finalizer with the gate model (``make side-capture-gated-proof GRADE=lowpower``)
=============================== =================================================================================

``runs/function.rst`` gives each run, its scope and assumptions, and the outcome for each source.

RTL freeze
----------

The RTL is frozen at commit ``d964d4b``, after the whole sign-off had passed the bench, coverage (99.5% of lines, 98.0% of branches) and mutants on it, and the scan and reset runs had passed. From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Two changes have been made since. Commit ``c2cf482`` passes the cost array's frame tokens through a delay line, because the ``close_aborts`` bench run found that two aborts less than 20 cycles apart gave one frame-end flit. Commit ``8c6ff63`` adds ``MIN_CONF`` for release 1.1, a change of the specification (review finding 19), and is built as the functional ECO above. Release 1.2 adds ``REVISION`` (review finding 20) as a patch in ``eco/revision`` on the RTL of 1.1, built as the metal-only ECO above. Release 1.3 mends three faults of frame ends, found after release 1.2 by cases that the bench did not have (review findings 38 to 40), as a patch in ``eco/frame_ends`` on the RTL of 1.2, laid out anew: the cost array's boundary hold-off, the frame queue of the merger (Frame ends) and the input unit's frame close. ``REVISION`` reads 0x13.
