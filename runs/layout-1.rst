First layout pass
=================

The first pass took the real synthesized netlist (32,355 cells) through every stage to GDS in 57 s on eight threads.

Floorplan
---------

The die is 330.048 x 165.240 um (2.00:1), 1,719 reserved-M7 periods wide, with a core of 327.888 x 163.080 um. At the floorplan 5,488 um2 of cells and taps and 22,344 um2 of SRAM fill 52.1% of the core. The netlist is smaller than the plan's 7,500 um2, so the core is narrower than 340 um, and the channels were scaled to 11.18 um (line pairs) and 22.35 um (cell pair) to keep both 2:1 and 52%.

Channels
--------

``make channel-report`` on the placed layout, with the congestion markers of the global route:

============== ======== ====== ======== =======
Channel        Width um Cells  Density  Markers
============== ======== ====== ======== =======
u_lb0/u_lb1    11.18    771    21.8%    0
u_lb2/u_lb3    11.18    987    26.4%    0
u_lb4/u_lb5    11.18    1545   37.3%    0
u_cs0/u_cs1    22.35    3401   28.7%    1
============== ======== ====== ======== =======

The one marker in the cell pair's channel is at 100% of its tracks, not over. The global route ended with one track over on one M3 gcell edge, and detailed routing with no violation. A first try with hard placement blockages down the middle of each channel cost about 70 ps at global route, and partial blockages were taken as hard by the legalizer, which moved channel cells by up to 99 um, so the final flow has no channel blockage.

Timing by stage
---------------

============== ========== ============== ======
Stage          Setup WNS  Hold WNS       TNS
============== ========== ============== ======
Global place   +66 ps     -20 ps (ideal) 0
Detailed place +164 ps    -15 ps (ideal) 0
Clock trees    +67 ps     +10 ps         0
Global route   +132 ps    +10 ps         0
Detailed route +143 ps    +9.4 ps        0
============== ========== ============== ======

Worst setup path into each unit after routing (``make stage-paths``, SS):

================ ========= ======================================================================
Unit             Slack ps  Path
================ ========= ======================================================================
u_input          201.5     ``column[2]`` to ``line[7]``
u_linebuf        249.8     ``u_input.col_index[2]`` to the write-data clock gate's enable
u_census_left    285.9     ``window[248]`` to ``texture_gen.gradient[2]``
u_census_right   388.6     ``scan_in[0]`` to ``window[5]/SI``
u_cost_array     167.6     lane 31 ``count1[1]`` to ``sum[9]`` (popcount sum and 16-column add)
u_cell_accum     143.6     ``low_word[14]`` to ``high_word[195]``
u_finalizer      162.6     ``fit_curvature[1]`` to ``product[20]`` (curvature times gain)
u_window_merge   161.7     ``u_finalizer.cell_confidence[2]`` to ``product_low[13]``
u_chain          245.7     ``fifo_count[4]`` to ``overflow_count[14]``
u_ring           755.4     crossing ``u_cdc.status_data[37]`` to ``status_mirror[37]`` (909 ps bound)
u_cdc            743.6     crossing ``u_ring.transfer_floor[11]`` to ``cfg_floor[11]`` (909 ps bound)
================ ========= ======================================================================

Every stage meets the period with over 140 ps to spare, so the RTL budget of 630 ps a stage held.

Clock trees
-----------

The SRAM clock pins are taken off the core clock before the tree is built and hung on a short tree of their own from the clock port, whose length is chosen so that the SRAMs arrive with the registers' mean at both corners. Tapping the register tree's branches instead moved registers by up to 30 ps. After routing, core_clk arrives in 228 to 282 ps at SS with 40 to 42 ps of skew over all sinks, SRAM clock pins included, and ring_clk has 22 to 25 ps of skew.

A lead of 20 ps on the SRAM clocks saved a third of the hold buffers on their write-data pins but took the skew past 80 ps after global routing, so the lead is 0.

Electrical repair
-----------------

The first sign-off electrical check on this layout failed on the slew of the scan-enable tree and on ten ports with no buffer. The scan-enable tree is now clustered with a root buffer, each ``scan_out`` has its own buffer, and every port is buffered. The rerun passed, and ``run1`` includes it.
