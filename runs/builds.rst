Builds
======

The README gives one column of figures for each build on release 1.3's function and shows the picture of release 1.3. This record holds the rest: the builds' pictures, the notes behind each column, how each build is chosen and checked, and the open items in full. The drop is judged on every rail at SS, TT and FF, and the table gives the worst.

Release 1.3
-----------

Release 1.3 meets every limit, with the figures of its whole sign-off ``fe-rec13`` (``frame-ends.rst``), which its release run ``rel9`` repeated with 31 checks passed (``release.rst``). It is release 1.2's function with three mends of frame ends and ``REVISION`` 0x13, laid out anew from synthesis with the base flow, its pins at release 1.0's positions and its own spare cells. Its insertion delay and skew are those of ``make clock-report`` on ``core_clk`` at SS, 234.4 to 279.6 ps over 11,371 sinks with a skew of 45.1 ps (sign-off's own figures: 248.6 ps and 35.2 ps); the drop is the worst rail at FF, 0.88% (0.84% at SS, 0.82% at TT). The floorplan fills 52.8% of the core (``check-floorplan``), every third M7 track stays free, the models agree with the extracted block within 3.3 ps in both modes, two copies close with chain setup +507 ps at SS and hold +67 ps at FF (ring), all 8 chains shift 1,623 or 1,624 flip-flops on ``core_clk`` and 825 on ``ring_clk``, and the 45,673 placed cells include the spare cells and ties. The power at TT is 58.4 mW, of which the SRAMs take 32.9 mW and the window merger 1.2 mW with its frame queue (``make power-breakdown``). Its sign-off has no ``frozen`` check, since it is no ECO.

.. image:: ../doc/layout-1.3.png
   :width: 600

The picture is the routed layout as ``make picture-routed ECO=frame_ends`` draws it, with the eight SRAMs along the north edge.

Release 1.2
-----------

Release 1.2 stays as released; release 1.3 mends its frame ends (``frame-ends.rst``).

.. image:: ../doc/layout.png
   :width: 600

The picture is the routed layout as ``make picture-routed`` draws it, with the eight SRAMs along the north edge. It was committed with release 1.1 (``0156bb2``) and shows that layout, on which release 1.2 changes only metal.

Release 1.2 meets every limit, with the figures of its release run ``rel3`` of commit ``efebd17`` (``release.rst``, Release 1.2). Its insertion delay and skew are those of ``make clock-report`` on ``core_clk`` at SS, over every register and SRAM clock pin, and its drop is the worst rail (VDD) at FF. ``rel5`` built the same layout again and gave the same clock report (238.2 to 272.1 ps over 10,332 sinks, skew 33.9 ps) and a drop of 0.85% at FF. The outline of the table is the fixed 330.048 x 165.240 um die, 2:1 and sized for 52% utilization at RTL freeze (``doc/plan.rst``, Floorplan), and every third M7 track stays free, with no wire on a reserved track. The models agree with the extracted block within 5.6 ps in both modes, two copies close with setup +517 ps and hold +80 ps, the scan run saw no SRAM access in shift, and the 42,371 placed cells include 457 spare cells and ties. The 32 passed checks include ``frozen``, which the other builds do not have.

Release 1.1 added ``MIN_CONF`` as a functional ECO on the layout of 1.0, and 1.2 the ``REVISION`` register as a metal-only ECO on that of 1.1 (``release.rst``, Release history).

The 1.4 GHz grade
-----------------

The grade ``dpd_1400`` is release 1.3's function at a 714 ps core clock and meets every limit of its own with the figures of its whole sign-off ``fe-rec1400b`` (``frame-ends.rst``), repeated by its release run ``rel9b`` with 31 checks passed, after a hold ECO of seven buffers on its scan inputs (``frame-ends.rst``, The 1.4 GHz grade's hold ECO). Its limits differ from release 1.3's only in the core clock period. Its floorplan fills 52.9% of the core, the models agree within 3.2 ps in both modes, two copies close with setup +312 ps and hold +70 ps, all 8 chains shift, and the 45,196 placed cells include its spare cells, ties and the seven hold ECO buffers. ``make clock-report`` gave 216.7 to 265.9 ps over 11,371 sinks at SS, a skew of 49.2 ps. Its hold margin at FF is 0.2 ps, on the pixel inputs, whose input delay counts from the register nearest the mean clock arrival.

.. image:: ../doc/layout-1400-1.3.png
   :width: 600

The low-power build
-------------------

The build ``dpd_lowpower`` is release 1.3's function with its power levers and meets every limit and its power goal with the figures of its whole sign-off ``fe-reclp`` (``frame-ends.rst``), which its release run ``rel9`` repeated with 31 checks passed. Its limits differ from release 1.3's only in a goal of at most 40.0 mW at TT, and the plan adds a goal of at most 90% of release 1.2's logic power (``doc/plan.rst``, Low-power build). It draws 33.2 mW at TT, and its logic 33.15 - 11.00 = 22.15 mW, 87.5% of release 1.2's 25.31 mW. Its global placement aims at 95% of a gcell edge's capacity (``frame-ends.rst``). The outline is release 1.0's, the models agree within 3.8 ps in both modes, two copies close with setup +508 ps and hold +70 ps, all 8 chains shift, and the 38,421 placed cells include its spare cells and ties. ``make clock-report`` gave 255.3 to 287.3 ps over 11,371 sinks at SS, a skew of 32.1 ps. Its hold margin at FF is 3.8 ps. The SRAM model charges an idle edge as much as an access, so on silicon the saving is smaller.

.. image:: ../doc/layout-lowpower-1.3.png
   :width: 600

The compact build
-----------------

The build ``dpd_compact`` has the low-power build's sources and netlist in an outline of 330.048 x 126.360 um and meets every limit of its own with the figures of its whole sign-off ``fe-reccmp`` (``frame-ends.rst``), which its release run ``rel9`` repeated with 31 checks passed. Its limits differ from the low-power build's only in the die area, at most 41,710 um2 (``doc/plan.rst``, Compact build). Its floorplan fills 68.9% of its core against its own band of 67% to 69%. Its drop is the worst rail at FF, 0.55%; its models agree within 0.7 ps in both modes, two copies close with setup +377 ps and hold +133 ps, and the 39,146 placed cells include its spare cells and ties. ``make clock-report`` gave 249.2 to 308.9 ps over 11,371 sinks at SS, a skew of 59.6 ps. The logic power is 33.41 - 11.01 = 22.41 mW, 88.5% of release 1.2's.

.. image:: ../doc/layout-compact-1.3.png
   :width: 600

The pictures are the routed layouts as ``make picture-routed`` draws them for each build. The records of the grade's and the compact build's first layouts, on release 1.2's function, keep their own pictures (``grade-1400.rst``, ``compact.rst``).

Choosing and checking a build
-----------------------------

Each release builds in a folder of its own, and ``ECO`` chooses the release of a target: none for the latest (1.3), ``ECO=`` for 1.0, ``ECO=min_conf`` for 1.1, ``ECO=revision`` for 1.2 and ``ECO=frame_ends`` for 1.3. The base stages through ``route_detail`` build release 1.0, and release 1.3 takes the same stages on its own sources in ``build/dpd_frame_ends``. The three grades build on release 1.3's sources. The speed grade is built with ``GRADE=1400`` (``make final GRADE=1400``) and signed off by ``signoff/dpd_1400.toml``, the low-power build with ``GRADE=lowpower`` and ``signoff/dpd_lowpower.toml``, and the compact build with ``GRADE=compact`` and ``signoff/dpd_compact.toml``. ``make signoff-power``, ``power-breakdown`` and ``stage-power-table`` give a build's power at TT on the workload, by group, unit and cell kind, and by stage.

Continuous integration (``make ci``) checks the function of each release, with the input unit bench in both simulators: sign-off's lock, design and bench checks for releases 1.0 to 1.2, whose sources are frozen, and those with coverage and mutants for release 1.3. On release 1.3's sources it runs the unit benches' failing copies and the ring's coverage and proves the ``floor_held`` property with its two failing copies, and it takes the base design through scan-stitched placement with its early checks. For the grade it shows that the grade's sources equal release 1.3's, runs its bench at 714 ps, and takes it through scan-stitched placement with the abstract check after the power grid and the early sign-off. Release 1.3's run of the model, unit benches, coverage, mutants and reset check stands for the grade's, since the sources are the same. For the low-power build it runs the bench, coverage and mutants, the merger and finalizer unit benches (``make units-patched``, with a failing copy), the ``floor_held`` proof and the survivor's gated finalizer miter with its failing copies on its patched sources and takes it through scan-stitched placement with the same checks. For the compact build it shows that the sources equal the low-power build's, file for file, so that the low-power build's bench, coverage, mutants, unit benches and synthesis stand for its own, runs its ``lock`` and ``design`` checks, and takes it through scan-stitched placement with its floorplan check on its own outline (and on release 1.0's, which must fail), its abstract rules after the power grid with their three failing copies, and the early sign-off. Its equivalence proof against release 1.3 (``make seq-equiv GRADE=lowpower``, about seven minutes), the merger's state proof (``make merge-state-proof``) and their failing copies run in ``make signoff``, with its reset run and scan shift.

========================== ===============================================================
Target                     Result
========================== ===============================================================
``make final``             the routed layout with GDS, picture and SPEF
``make layout-1.0``        the layout of release 1.0 (also ``layout-1.1`` to ``layout-1.3``)
``make check-layout-hash`` the hash of the routed DEF against the released one
``make signoff``           the layouts of 1.0, 1.3 and the grades, own checks and whole sign-off
``make signoff-release``   the own checks and whole sign-off of one release
``make eco-source``        the patched sources of an ECO release
``make views``             the hand-off views (``keep-views`` keeps them in ``views/``)
``make bench``             the top-level bench (``units`` for the unit benches)
``make mutant-proofs``     the equivalence proofs of the mutant survivors
``make units-fail``        the input and ring unit benches on their four failing copies
``make ring-coverage``     the ring node's line and branch coverage from its unit bench
``make floor-held-proof``  the ``floor_held`` proof (``-fail``: its two faults, ``floor-held-cover``)
========================== ===============================================================

The kept views of the compact build are in ``views/dpd_compact``, of the low-power build in ``views/dpd_lowpower``, of the grade in ``views/dpd_1400``, of 1.3 in ``views/dpd_frame_ends``, of 1.2 in ``views/dpd_revision``, of 1.1 in ``views/dpd_min_conf`` and of 1.0 in ``views/dpd``. The ``Makefile`` holds the other checks, among them ``check-spares``, ``check-abstract``, ``check-edit-fail``, ``check-floorplan``, ``check-handoff-sdc`` and ``stage-paths``. Every layout stage runs again only when the content of its inputs changes, and everything generated goes to ``build/``.

Open items
----------

Each item names the record that holds its detail.

- The timing, power and drop of the SRAM rest on a typical-only view, with a 10% derate on the clock-to-output alone, and a fixed 1 mW (``release.rst``, Release 1.0, and ``doc/integration.rst``).
- The survivor ``state == IDLE`` inverted in ``u_input.col_first`` is caught by the input unit bench (``make units-fail``), but its proof at the block's ports stays undecided, so sign-off's draw still lists it (``function.rst``, Verification closure; ``frame-ends.rst``).
- The ``CTRL`` arms of the ring edge that captures a snapshot are covered by the ring unit bench alone, not by the top-level bench whose coverage sign-off reports (``function.rst``, Verification closure).
- The input unit bench learns its error latency apart from its column latency, runs the tallest frames at the smallest width, and never resets between a complete frame's ``frame_end`` token and its close (``function.rst``, Verification closure; ``frame-ends.rst``).
- The bound of 128 cycles from a frame's end to its frame-end flit is checked by the merger's unit bench alone, from the close that the input unit bench checks; the locked top-level bench has no timing check of local flits and checks bursts of one frame a cycle by their counts under ``ENABLE`` 0 (``frame-ends.rst``).
- The trial route after detailed placement of 1.0 finds one gcell edge one track over capacity, where global routing finds none (``overflow.rst``).
- Placed cells are 45,673 in release 1.3 against about 50,000, with ``SHIFTS`` at its maximum (``synthesis.rst``).
- The design rule deck leaves 15 stock markers more on 1.2 than on 1.1, in rules that it does not judge. Each lies within 1 um of a wire of a net that the edit touched, and they stay in the layout (``release.rst``, Design rule markers against release 1.1).
- The mutant ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` survives some of sign-off's draws, release 1.3's among them (``fe-sf1``). ``make merge-state-proof`` proves it equal to the merger on release 1.3's sources and on the low-power build's (``frame-ends.rst``; ``grade-1400.rst``, ``function.rst`` for the earlier draws).
- The low-power build's equivalence proof starts every register without a reset at zero in both copies, sets undefined RTL values to 0, and lets ring-clock edges fall only on core-clock edges. Its lemma on the cell sums' loads is proved but was not seen to fire within 120 cycles (``lowpower.rst``).
- The low-power build's hold margin at FF is 3.8 ps (``frame-ends.rst``).
- The 1.4 GHz grade meets hold on its scan inputs through a scripted hold ECO of seven buffers, because the flow's own extraction saw those port paths met. Its pixel inputs meet hold at FF by 0.2 ps, from the same port budget (``frame-ends.rst``).
- Four of the eleven nets that the edit script of 1.2 names have no equal in the resynthesized netlist, and their use rests on the proof of the 33 changed endpoints and on the ``equiv`` check of the sign-off (``eco-revision.rst``).
