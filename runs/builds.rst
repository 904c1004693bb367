Builds
======

The README gives one column of figures for each build and shows the picture of the latest one, the compact build. This record holds the rest: the other builds' pictures, the notes behind each column, how each build is chosen and checked, and the open items in full. Each column of the README is one release run from an exported tree, and the run records beside this file give its verdict lines. The drop is judged on every rail at SS, TT and FF, and the table gives the worst.

Release 1.2
-----------

.. image:: ../doc/layout.png
   :width: 600

The picture is the routed layout as ``make picture-routed`` draws it, with the eight SRAMs along the north edge. It was committed with release 1.1 (``0156bb2``) and shows that layout, on which release 1.2 changes only metal.

Release 1.2 meets every limit, with the figures of its release run ``rel3`` of commit ``efebd17`` (``release.rst``, Release 1.2). Its insertion delay and skew are those of ``make clock-report`` on ``core_clk`` at SS, over every register and SRAM clock pin, and its drop is the worst rail (VDD) at FF. ``rel5`` built the same layout again and gave the same clock report (238.2 to 272.1 ps over 10,332 sinks, skew 33.9 ps) and a drop of 0.85% at FF. The outline of the table is the fixed 330.048 x 165.240 um die, 2:1 and sized for 52% utilization at RTL freeze (``doc/plan.rst``, Floorplan), and every third M7 track stays free, with no wire on a reserved track. The models agree with the extracted block within 5.6 ps in both modes, two copies close with setup +517 ps and hold +80 ps, the scan run saw no SRAM access in shift, and the 42,371 placed cells include 457 spare cells and ties. The 32 passed checks include ``frozen``, which the other builds do not have.

Release 1.1 added ``MIN_CONF`` as a functional ECO on the layout of 1.0, and 1.2 the ``REVISION`` register as a metal-only ECO on that of 1.1 (``release.rst``, Release history).

The 1.4 GHz grade
-----------------

The grade ``dpd_1400`` meets every limit with the figures of its release run ``rel4`` of commit ``747084a`` (``release.rst``, The 1.4 GHz grade), equal to those of ``grade2``. ``grade-1400.rst`` records the grade and shows its routed layout (``doc/layout-1400.png``). Its limits differ from release 1.2's only in the core clock period, 714 ps. Its floorplan fills 52.1% of the core (``check-floorplan`` in ``rel5``), the models agree within 4.0 ps in both modes, two copies close with setup +325 ps and hold +74 ps, all 8 chains shift, and the 43,092 placed cells include 450 spare cells and ties. Its sign-off passed 31 checks, with ``frozen`` not applicable.

The low-power build
-------------------

The build ``dpd_lowpower`` meets every limit and its power goal with the figures of its release run ``rel5`` of commit ``36d9ab7`` (``release.rst``, The low-power build), equal to those of ``lp1`` (``lowpower.rst``). Its limits differ from release 1.2's only in a goal of at most 40.0 mW at TT. The plan adds a goal of at most 90% of release 1.2's logic power (``doc/plan.rst``, Low-power build of release 1.2).

The build draws 33.4 mW against release 1.2's 58.2 mW. The SRAMs' clock gates save 22.0 mW, chains ordered by clock-tree leaf and the cell SRAMs' write-data hold 0.7 mW, and clock gates on the chain FIFO, window merger and finalizer 2.2 mW (``doc/plan.rst``, Low-power build of release 1.2). The SRAM model charges an idle edge as much as an access, so on silicon the saving is smaller.

In the table the outline is release 1.0's, the models agree within 7.1 ps in both modes, two copies close with setup +511 ps and hold +77 ps, the scan run saw no SRAM access in shift (6,156 shift edges with ``ce_in`` low), and the 35,675 placed cells include 450 spare cells and ties. The logic power is 22.4 mW, 88.4% of release 1.2's 25.3 mW.

.. image:: ../doc/layout-lowpower.png
   :width: 600

The picture of this build (``doc/layout-lowpower.png``) is the one that ``make final GRADE=lowpower`` draws, with the routed layout's cells under a placement density map and no wires. ``rel5`` drew it again byte for byte.

Its insertion delay and skew in the README are those of ``make clock-report`` over every register and SRAM clock pin, as for the other builds. In ``rel5`` the report gave 233.5 to 295.9 ps over 10,332 sinks at SS, a skew of 62.4 ps, and the 8 gated SRAM pins arrive at 233.5 to 235.0 ps, 26 ps before the earliest register. Sign-off's own clock figures for the same layout are 262.9 ps and 35.8 ps, against 247.7 ps and 25.1 ps for release 1.2 and 228.6 ps and 31.3 ps for the grade (``clock_latency_ns`` and ``clock_skew_ns`` of each configuration's sign-off report in ``rel5``).

The whole sign-off of ``lp1`` passed 30 checks, with ``record`` not applicable, because that run wrote the build's record. The release run ``rel5`` passed 31, with ``record`` compared against ``signoff.csv`` (18 of 18)::

   SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels

The compact build
-----------------

The build ``dpd_compact`` meets every limit of its own with the figures of its release run ``rel8`` of commit ``c8e8528`` (``release.rst``), 31 checks passed, which equal those of its whole sign-off ``cp2`` on the working tree of commit ``4d9f15a`` (``compact.rst``), the run that wrote the build's record. Its limits differ from the low-power build's only in the die area, at most 41,710 um2, and its outline of 330.048 x 126.360 um is its own target in place of 2:1 (``doc/plan.rst``, Compact build of release 1.2). The README shows its routed layout. In the table its drop is the worst rail at FF, its models agree within 9.1 ps in both modes, two copies close with setup +492 ps and hold +75 ps, and the 36,084 placed cells include 440 spare cells and ties. The logic power is the total less the SRAMs', 33.32 - 11.01 = 22.31 mW, 88.2% of release 1.2's 25.31 mW.

Choosing and checking a build
-----------------------------

Each release builds in a folder of its own, and ``ECO`` chooses the release of a target: none for the latest (1.2), ``ECO=`` for 1.0, ``ECO=min_conf`` for 1.1 and ``ECO=revision`` for 1.2. The base stages through ``route_detail`` always build release 1.0. The speed grade is built with ``GRADE=1400`` (``make final GRADE=1400``) and signed off by ``signoff/dpd_1400.toml``, the low-power build with ``GRADE=lowpower`` and ``signoff/dpd_lowpower.toml``, and the compact build with ``GRADE=compact`` and ``signoff/dpd_compact.toml``. ``make signoff-power``, ``power-breakdown`` and ``stage-power-table`` give a build's power at TT on the workload, by group, unit and cell kind, and by stage.

Continuous integration (``make ci``) checks the function of each release, with the input unit bench in both simulators, runs the unit benches' failing copies and the ring's coverage and proves the ``floor_held`` property with its two failing copies on release 1.2's sources, and takes the base design through scan-stitched placement with its early checks. For the grade it shows that the grade's sources equal release 1.2's, runs its bench at 714 ps, and takes it through scan-stitched placement with the abstract check after the power grid and the early sign-off. Release 1.2's run of the model, unit benches, coverage, mutants and reset check stands for the grade's, since the sources are the same. For the low-power build it runs the bench and the merger and finalizer unit benches (``make units-patched``, with a failing copy), the ``floor_held`` proof and the survivor's gated finalizer miter with its failing copies on its patched sources and takes it through scan-stitched placement with the same checks. For the compact build it shows that the sources equal the low-power build's, file for file, so that the low-power build's bench, unit benches and synthesis stand for its own, runs its ``lock`` and ``design`` checks, and takes it through scan-stitched placement with its floorplan check on its own outline (and on release 1.0's, which must fail), its abstract rules after the power grid with their three failing copies, and the early sign-off. Its equivalence proof against release 1.2 (``make seq-equiv GRADE=lowpower``, about seven minutes), the merger's state proof (``make merge-state-proof``) and their failing copies run in ``make signoff``, with its coverage, mutants, reset run and scan shift.

========================== ===============================================================
Target                     Result
========================== ===============================================================
``make final``             the routed layout with GDS, picture and SPEF
``make layout-1.0``        the layout of release 1.0 (also ``layout-1.1``, ``layout-1.2``)
``make check-layout-hash`` the hash of the routed DEF against the released one
``make signoff``           every release's layout, own checks and whole sign-off
``make signoff-release``   the own checks and whole sign-off of one release
``make eco-source``        the patched sources of an ECO release
``make views``             the hand-off views (``keep-views`` keeps them in ``views/``)
``make bench``             the top-level bench (``units`` for the unit benches)
``make mutant-proofs``     the equivalence proofs of the mutant survivors
``make units-fail``        the input and ring unit benches on their four failing copies
``make ring-coverage``     the ring node's line and branch coverage from its unit bench
``make floor-held-proof``  the ``floor_held`` proof (``-fail``: its two faults, ``floor-held-cover``)
========================== ===============================================================

The kept views of the compact build are in ``views/dpd_compact``, of the low-power build in ``views/dpd_lowpower``, of the grade in ``views/dpd_1400``, of 1.2 in ``views/dpd_revision``, of 1.1 in ``views/dpd_min_conf`` and of 1.0 in ``views/dpd``. The ``Makefile`` holds the other checks, among them ``check-spares``, ``check-abstract``, ``check-edit-fail``, ``check-floorplan``, ``check-handoff-sdc`` and ``stage-paths``. Every layout stage runs again only when the content of its inputs changes, and everything generated goes to ``build/``.

Open items
----------

Each item names the record that holds its detail.

- The timing, power and drop of the SRAM rest on a typical-only view, with a 10% derate on the clock-to-output alone, and a fixed 1 mW (``release.rst``, Release 1.0, and ``doc/integration.rst``).
- The survivor ``state == IDLE`` inverted in ``u_input.col_first`` is caught by the input unit bench (``make units-fail``), but its proof at the block's ports stays undecided, so sign-off's draw still lists it (``function.rst``, Verification closure).
- The ``CTRL`` arms of the ring edge that captures a snapshot are covered by the ring unit bench alone, not by the top-level bench whose coverage sign-off reports (``function.rst``, Verification closure).
- The input unit bench learns its error latency apart from its column latency, and runs the tallest frames at the smallest width (``function.rst``, Verification closure).
- The trial route after detailed placement of 1.0 finds one gcell edge one track over capacity, where global routing finds none (``overflow.rst``).
- Placed cells are 42,371 against about 50,000, with ``SHIFTS`` at its maximum (``synthesis.rst``).
- The design rule deck leaves 15 stock markers more on 1.2 than on 1.1, in rules that it does not judge. Each lies within 1 um of a wire of a net that the edit touched, and they stay in the layout (``release.rst``, Design rule markers against release 1.1).
- The mutant ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` survived the draw of ``grade1`` (27 of 30 caught, against a bar of 26), where the mutant check's own proof found it equivalent in ``grade2``, ``rel4`` and 1.2's runs. The bench is locked as released, so no test was added (``grade-1400.rst``). In ``rel5`` the sign-off reports of release 1.0 and of the low-power build list it among the survivors.
- The low-power build's equivalence proof starts every register without a reset at zero in both copies, sets undefined RTL values to 0, and lets ring-clock edges fall only on core-clock edges. Its lemma on the cell sums' loads is proved but was not seen to fire within 120 cycles (``lowpower.rst``).
- The low-power build's mutant draw left ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` alive, as the grade's first draw did (27 of 30 caught, against a bar of 26), beside release 1.2's five survivors, and the compact build's draws in ``cp2`` and ``rel7`` did the same; the draws of ``rel8`` judged it equivalent by sign-off's own proof. The bench is locked, so no test was added. ``make merge-state-proof GRADE=lowpower`` proves by k-induction that the merger's state stays in IDLE to FINISH and that the mutant equals the merger (``ms-lp1``, 32 s), while the project's own mutant proof stays undecided and sign-off's proof is bounded (``function.rst``). The unit benches of the window merger and finalizer run on the patched sources in CI (``make units-patched``), and the finalizer's bench checks in every cycle that its search and fit gates open and close with their enables (``units-lp2``, ``function.rst``).
- The compact build's Liberty models agree with its extraction within 9.1 ps, against a bound of 10 ps (``compact.rst``).
- The low-power build's hold margin at FF is 5.5 ps, and its SRAM clock pins arrive 26 ps before the earliest register (skew 62.4 ps over every sink, against 80).
- Four of the eleven nets that the edit script of 1.2 names have no equal in the resynthesized netlist, and their use rests on the proof of the 33 changed endpoints and on the ``equiv`` check of the sign-off (``eco-revision.rst``).
