Whole sign-off, run1
====================

The first whole run of ``signoff run signoff/dpd.toml`` (15 minutes on eight cores) judged the routed layout of ``layout-1`` in both modes at SS, TT and FF. It ended in SIGNOFF FAIL with 27 checks passed and two failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 139 s
           fail unlisted/func: 392 crossings with no [[crossing]] entry: chain_rst_n (asynchronous)
           to u_chain_reset.stage1 (core_clk), core_rst_n (asynchronous) to u_core_reset.stage1
           (core_clk), ring_rst_n (asynchronous) to u_ring_reset.stage1 (ring_clk) and 12 more.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpd: run once with --record, and commit it
   PASS  slack        36 of 36 items passed, 135 s
   PASS  clocks       16 of 16 items passed, 318 s
   PASS  ir           2 of 2 items passed, 608 s
           note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
   PASS  gatesim      20 of 20 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 914 s
   SIGNOFF FAIL dpd (not signed off): 27 passed; failed: crossings, record

Both failures are in the configuration, not the design. The crossings were not yet listed: ``signoff/dpd.toml`` now names the three reset synchronizers, the four handshake levels as synchronizers, and the transfer bank and status hold register as qualified data. The record needs a run with ``--record``.

============================ ==================================
Figure                       Value
============================ ==================================
Setup slack, func, SS        +149 ps
Hold slack, func, FF         +9.0 ps
Setup slack, shift, SS       +748 ps
Clock latency (registers)    242 ps at SS
Clock skew (registers)       31 ps
Port skew                    6.4 ps
Power, workload at TT        57.9 mW, of it 32.9 mW in the SRAMs
Static drop at TT            0.77% (VDD), 0.70% (VSS)
Placed cells, cell area      39,957, 6,915 um2
Utilization                  55.0%
Coverage                     99.5% of lines, 98.0% of branches
Mutants caught               100% of 30, 100% of 20 in control
Router and DRC markers       0, and no class beyond a stock block's
============================ ==================================

The mutant check left seven survivors that the bars allow for (``function.rst``). The SRAM timing is an estimate, because the macro has a typical view only. The drop at SS and FF was not part of this run.
