Whole sign-off from a clean checkout, run4
==========================================

``make signoff`` ran in a fresh clone of commit ``f95c8ba`` with an empty ``build/`` and an empty home folder. It synthesized the RTL, laid out the block to GDS, wrote the hand-off views, ran every own check (reset, scan, clock report, threshold flavours, floorplan, views against extraction, two copies, the drop at SS and FF) and then the whole sign-off, in 40 minutes on eight cores.

.. code-block:: text

   SCAN PASS
   XRESET PASS
   clock report at SS: PASS
   check-views: PASS every figure within 10 ps
   two-copies: PASS at SS, chain and ring close between the copies
   two-copies: PASS at FF, chain and ring close between the copies
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32274
   die_area_um2=54537 core_area_um2=53472 cell_area_um2=7095.9 wire_length_um=2.9525e+05
   power_mw=58.163 period_ns=0.909 setup_slack_ns=0.13276 hold_slack_ns=0.004876
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

The layout, the figures and the hand-off views came out equal to those of ``run3``: ``rebuilt`` held the committed LEF, models and pin order equal to the fresh build, and ``record`` held the figures within 2% of ``runs/signoff.csv``. The flow is deterministic at its pinned thread counts.
