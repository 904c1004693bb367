Releases
========

======== =========== ==================== ============ =================================================
Release  Commit      Layout (DEF hash)    Run          Change
======== =========== ==================== ============ =================================================
1.0      ``7197447`` ``4d4982c2a11f90ed`` ``rel1``     first release
1.1      ``0156bb2`` ``f35af65fd4f09751`` ``rel2``     ``MIN_CONF``, a functional ECO on 1.0's layout
1.2      ``efebd17`` ``e247ad3fa30c0c98`` ``rel3``     ``REVISION``, a metal-only ECO on 1.1's layout
1400     ``747084a`` ``01a7b0a422f4e22d`` ``rel4``     1.2's function laid out anew at 714 ps
lowpower ``36d9ab7`` ``2f92399f869be5a1`` ``rel5``     1.2's function laid out anew with power levers
compact  ``c8e8528`` ``a1bb51149eabc7c3`` ``rel8``     the low-power build laid out anew, 38.88 um lower
1.3      ``42ea74d`` ``a45a8667ffd54bc7`` ``rel9``     frame-end mends on 1.2's function, laid out anew
1400     ``f147e4e`` ``11f67e7426c31623`` ``rel9b``    1.3's function at 714 ps, with a hold ECO
lowpower ``42ea74d`` ``322951c093a7776a`` ``rel9``     1.3's function with power levers
compact  ``42ea74d`` ``f8e500eb1a7456fe`` ``rel9``     the low-power build on 1.3, 38.88 um lower
======== =========== ==================== ============ =================================================

A release is named by its commit, and a row is added here with its release run. Every release builds from the checkout alone: ``make layout-1.0`` builds release 1.0 from the base design, ``make layout-1.1`` its ECO ``eco/min_conf`` on that layout (``doc/plan.rst``, Functional ECO), ``make layout-1.2`` the ECO ``eco/revision`` on 1.1's (Metal-only ECO), and ``make layout-1.3`` release 1.3 from synthesis on its patched sources (``eco/frame_ends``). Up to commit ``92624a4``, release 1.1's first ECO step rebuilt release 1.0 from commit ``7197447`` of the git history instead.

The 1.4 GHz grade
-----------------

``rel4`` is the release run of commit ``747084a``, exported with ``git archive`` into an empty folder with no ``.git``, with an empty build folder and an empty HOME. ``make signoff`` built the layouts of releases 1.0, 1.1 and 1.2 and of the grade one after another, then ran each one's own checks and whole sign-off side by side on four cores each, in 97 minutes::

   base: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   min_conf: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   revision: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   revision: check-layout-hash: dpd_revision DEF hash e247ad3fa30c0c98, equal to release 1.2's
   revision: SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   1400: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   1400: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   1400: check-layout-hash: dpd_1400 DEF hash 01a7b0a422f4e22d, equal to the 1.4 GHz grade's
   1400: SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels

The grade's abstract was checked twice, after the power grid and on the routed views, and ``check-handoff-sdc`` passed on all four. The grade's figures equal those of ``grade2``: setup +51.5 ps at SS, hold +4.5 ps at FF, 72.4 mW at TT, insertion delay 258.9 ps and skew 43.6 ps on ``core_clk`` at SS, SLVT 3.64%, drop 1.14% at SS and 1.18% at FF. Then ``signoff run signoff/dpd_1400.toml --release`` ran the release bars::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 814 s
   PASS  faults       3 of 3 items passed, 201 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=72.429 period_ns=0.714 setup_slack_ns=0.051508 hold_slack_ns=0.004497 ...
   SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels

It took 17 minutes. Nothing was open, and there is no ``signoff/pending``.

Continuous integration (``.ci/run``, ``make ci``) passed on commit ``747084a`` in a fresh clone with an empty HOME in 1,387 s, beside ``rel4``. For the grade it ran ``check-grade-source`` and its failing copy, the grade's lock, design and bench checks at 714 ps, scan-stitched placement, ``check-abstract-floorplan`` and the early sign-off on the stitched layout.

The low-power build
-------------------

``rel5`` is the release run of commit ``36d9ab7``, exported with ``git archive`` into an empty folder with no ``.git``, with an empty build folder and an empty HOME. ``make signoff`` built the layouts of releases 1.0, 1.1 and 1.2, the grade and the low-power build one after another, then ran each one's own checks and whole sign-off four side by side on four cores each. The low-power build took release 1.0's cores when its run had ended. It took 169 minutes::

   base: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   min_conf: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   revision: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   revision: check-layout-hash: dpd_revision DEF hash e247ad3fa30c0c98, equal to release 1.2's
   revision: SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   1400: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   1400: check-layout-hash: dpd_1400 DEF hash 01a7b0a422f4e22d, equal to the 1.4 GHz grade's
   1400: SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels
   lowpower: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   lowpower: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   lowpower: check-layout-hash: dpd_lowpower DEF hash 2f92399f869be5a1, equal to the low-power build's
   lowpower: PASS  record       18 of 18 items passed, 0 s
   lowpower: SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels

The abstracts of the grade and of the low-power build were checked after the power grid and on the routed views, each time with the pin order, and ``check-handoff-sdc`` passed on all five. Each failing copy failed as it must, among them ``check-abstract-fail`` with ``check-abstract: FAILED, dpd.lef differs from release 1.0's``. The low-power build's own checks ran its equivalence proof on the exported sources (``seq-equiv: equivalent, proved in 398 s``) and its failing copy, whose line-SRAM gates take the read term alone. Its figures equal those of ``lp1``: setup +135.5 ps at SS, hold +5.5 ps at FF, 33.395 mW at TT, 22.38 mW of logic, 88.4% of release 1.2's.

Then ``signoff run signoff/dpd_lowpower.toml --release`` on 14 threads ran the release bars in 19 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 892 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 209 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=33.395 period_ns=0.909 setup_slack_ns=0.13546 hold_slack_ns=0.00546 ...
   SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels

Nothing was open, and there is no ``signoff/pending``.

Continuous integration (``.ci/run``, ``make ci``) passed on commit ``36d9ab7`` in a fresh clone with an empty HOME in 1,642 s, beside ``rel5``. For the low-power build it ran the lock, design and bench checks on the patched sources, scan-stitched placement, ``check-abstract-floorplan`` and the early sign-off on the stitched layout.

The compact build
-----------------

The compact build's release run is ``rel8`` of commit ``c8e8528`` (below). Before it, ``rel6`` and ``rel7`` ran ``make signoff`` on exports of commits ``883f4c3`` and ``dde36a6`` (``git archive``, empty build folder, empty HOME), for the first time with all six configurations side by side. Both stopped in the low-power build's own checks, on the failing copy of its merger state proof, which ended neither within 300 s (``rel6``, stopped at once) nor within 1,200 s (``rel7``). The miter task's engine of that copy had never started: it waited for a job slot that the failed state task did not give back, under ``make -j`` (``function.rst``, Low-power build). Commit ``e1c2ea1`` runs each task in a call of its own. ``rel7`` ran to the end for the other five configurations, in 123 minutes with the layouts::

   base: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   min_conf: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   revision: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   revision: check-layout-hash: dpd_revision DEF hash e247ad3fa30c0c98, equal to release 1.2's
   revision: SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   1400: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   1400: check-layout-hash: dpd_1400 DEF hash 01a7b0a422f4e22d, equal to the 1.4 GHz grade's
   1400: SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels
   lowpower: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   lowpower: merge-state-proof-fail: the faulty merger was not refuted (exit 2)
   compact: check-abstract: dpd.lef and dpd.pins meet the compact build's abstract rules (sha256 dd617760d13ac433 and bef23eb83ef41180)
   compact: check-layout-hash: dpd_compact DEF hash a1bb51149eabc7c3, equal to the compact build's
   compact: PASS  record       18 of 18 items passed, 0 s
   compact: SIGNOFF PASS dpd_compact: 31 passed; not applicable: frozen, antenna, levels

The low-power build's layout kept its DEF hash ``2f92399f869be5a1``, and its sequential equivalence proof, its failing copy and the merger state proof passed before the stop; its whole sign-off did not run. Every check of the other five ran, ``check-handoff-sdc`` included, and every failing copy failed as it must. The compact build's abstract was checked by its rules after the power grid and on the routed views. With as many jobs as cores, 15 in all, the six runs side by side held 30 to 40 GB of the machine's 47 GB for a quarter of an hour (peak 40.3 GB), so ``make signoff`` now gives each whole run two jobs, 12 in all.

On the same export, once ``rel7`` had ended, ``signoff run signoff/dpd_compact.toml --release`` on 12 jobs passed in 15 minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  drc          3 of 3 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 673 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 211 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=41705 ... power_mw=33.325 period_ns=0.909 setup_slack_ns=0.1151 ...
   SIGNOFF PASS dpd_compact: 31 passed; not applicable: frozen, antenna, levels

This is no release run, since the ``make signoff`` before it failed.

``rel8`` is the release run of commit ``c8e8528``, exported with ``git archive`` into an empty folder with no ``.git``, with an empty build folder and an empty HOME. ``make signoff`` built the six layouts one after another and ran each one's own checks and whole sign-off side by side on two or three cores and two jobs each, in 118.5 minutes; the machine held at most 39.1 GB of its 47 GB, read once a minute. Each configuration's lines::

   base: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   base: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   min_conf: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   min_conf: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   revision: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   revision: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   revision: check-layout-hash: dpd_revision DEF hash e247ad3fa30c0c98, equal to release 1.2's
   revision: SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   1400: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   1400: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   1400: check-layout-hash: dpd_1400 DEF hash 01a7b0a422f4e22d, equal to the 1.4 GHz grade's
   1400: SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels
   lowpower: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   lowpower: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   lowpower: check-layout-hash: dpd_lowpower DEF hash 2f92399f869be5a1, equal to the low-power build's
   lowpower: SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels
   compact: check-abstract: dpd.lef and dpd.pins meet the compact build's abstract rules (sha256 dd617760d13ac433 and bef23eb83ef41180)
   compact: check-layout-hash: dpd_compact DEF hash a1bb51149eabc7c3, equal to the compact build's
   compact: SIGNOFF PASS dpd_compact: 31 passed; not applicable: frozen, antenna, levels

The abstracts of the grade, the low-power build and the compact build were checked after the power grid and again on the routed views, and ``check-handoff-sdc`` passed on all six. Every failing copy failed as it must. The low-power build's own proofs, in its log::

   seq-equiv: equivalent, proved in 367 s
   seq-equiv: NOT EQUIVALENT, macro u_linebuf.u_lb0.u_ram differs at step 22, found in 54 s (part 1)
   merge-state-proof: state stays in IDLE..FINISH and the DIVIDE mutant equals the merger, proved by k-induction in 27 s
   merge-state-proof-fail: the faulty merger failed the state proof with a counterexample
   merge-state-proof-miter-fail: the faulty merger failed both proofs with a counterexample

The failing copy with both proofs ended in 151 s. ``make signoff`` ended with exit 0, and the six DEF hashes printed after it equal the table above. Then ``signoff run signoff/dpd_compact.toml --release`` on 14 jobs passed in 12.4 minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 127 s
   PASS  power        4 of 4 items passed, 475 s
   PASS  drc          3 of 3 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 157 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=41705 ... power_mw=33.325 period_ns=0.909 setup_slack_ns=0.1151 hold_slack_ns=0.012199 ...
   SIGNOFF PASS dpd_compact: 31 passed; not applicable: frozen, antenna, levels

Its figures equal ``cp2``'s record. The mutant draws of ``rel8``, in the low-power and compact builds' whole sign-off and in the release run, caught 28 of 30 (all) and 17 of 20 (control) and judged ``u_window_merge.state[2]`` stuck at 0 in ``DIVIDE`` equivalent by sign-off's own proof; the five survivors are release 1.2's. The draws of ``cp2`` and ``rel7`` had left that mutant a survivor with their bounded proof (``function.rst``). Nothing was open, and there is no ``signoff/pending``.

The commits after ``c8e8528`` change the finalizer's unit bench, its failing copy in ``tools/sim.mk`` and the records, none of which ``make signoff`` or the release run reads (``function.rst``, ``units-lp2``). Continuous integration (``.ci/run``, ``make ci``) passed on commit ``4ccdc76``, which holds them all but the records of ``rel8``, in a fresh clone with an empty HOME in 1,282 s, after ``rel8`` had ended. For the compact build it ran 8 steps; the finalizer's gate check and its failing copy ran in the low-power build's ``units-patched`` steps.

The commits from ``9b40a0a`` to ``190dfb2`` close three verification items of the released function with unit benches, proofs, their Make targets and CI steps (``function.rst``, Verification closure). They change no file under ``rtl/``, ``constraints/``, ``flow/``, ``eco/``, ``grade/``, ``signoff/``, ``views/`` or ``tb/``, so no release or build was signed off again. ``make layouts`` on an export with an empty build folder and HOME gave every DEF hash of record, ``4d4982c2a11f90ed``, ``f35af65fd4f09751``, ``e247ad3fa30c0c98``, ``01a7b0a422f4e22d``, ``2f92399f869be5a1`` and ``a1bb51149eabc7c3``, on ``76ee206`` (``lay9``, 432 s) and on ``190dfb2`` (``lay10``, 526 s). Continuous integration passed in a fresh clone with an empty HOME on ``76ee206`` in 1,507 s and on ``190dfb2`` in 1,990 s, on a machine that ran the unchanged sign-off steps about 1.3 times slower than in the first of these runs (``function.rst``).

Release 1.3 and the builds on it
--------------------------------

Release 1.3 and the three builds on it were released by ``rel9`` and ``rel9b``, each on an export of a commit with an empty HOME:

- Release 1.3, the low-power and the compact build: an export of commit ``42ea74d`` (the rows of their records in ``signoff.csv``). ``make layouts`` built all seven layouts from synthesis, each with its hash of record: ``4d4982c2a11f90ed`` (1.0), ``f35af65fd4f09751`` (1.1), ``e247ad3fa30c0c98`` (1.2), ``a45a8667ffd54bc7`` (1.3), ``11f67e7426c31623`` (the grade, with its hold ECO), ``322951c093a7776a`` (low-power) and ``f8e500eb1a7456fe`` (compact). Then ``make signoff-of-frame_ends signoff-of-lowpower signoff-of-compact`` ran their own checks and the whole sign-off with ``--release``, side by side on three or four cores each.
- The grade: its record came after the others (``f147e4e``), so its release run ``rel9b`` ran ``make signoff-of-1400`` with ``--release`` on an export of ``f147e4e`` whose build folder was that of ``rel9``: the layouts there are keyed by the content of their inputs, which the two commits share, and none was built again (``check-layout-hash`` below).

Releases 1.0 to 1.2 were not signed off again: no input of theirs changed but the comments of the mode constraints and the documents, their layouts rebuilt with their hashes of record, and continuous integration runs their bench.

.. code-block:: text

   frame_ends: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   frame_ends: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   frame_ends: check-layout-hash: dpd_frame_ends DEF hash a45a8667ffd54bc7, equal to release 1.3's
   frame_ends: PASS  record       18 of 18 items passed, 0 s
   frame_ends: SIGNOFF PASS dpd_frame_ends: 31 passed; not applicable: frozen, antenna, levels
   compact: check-abstract: dpd.lef and dpd.pins meet the compact build's abstract rules (sha256 dd617760d13ac433 and bef23eb83ef41180)
   compact: check-layout-hash: dpd_compact DEF hash f8e500eb1a7456fe, equal to the compact build's
   compact: PASS  record       18 of 18 items passed, 0 s
   compact: SIGNOFF PASS dpd_compact: 31 passed; not applicable: frozen, antenna, levels
   lowpower: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   lowpower: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   lowpower: check-layout-hash: dpd_lowpower DEF hash 322951c093a7776a, equal to the low-power build's
   lowpower: PASS  record       18 of 18 items passed, 0 s
   lowpower: SIGNOFF PASS dpd_lowpower: 31 passed; not applicable: frozen, antenna, levels
   1400: check-layout-hash: dpd_1400 DEF hash 11f67e7426c31623, equal to the 1.4 GHz grade's
   1400: check-abstract: dpd.lef equal to release 1.0's (sha256 4b05add495208edb)
   1400: check-abstract: dpd.pins equal to release 1.0's (sha256 e3ced43ac598873b)
   1400: PASS  record       18 of 18 items passed, 0 s
   1400: SIGNOFF PASS dpd_1400: 31 passed; not applicable: frozen, antenna, levels

``rel9`` took 6,810 s and ``rel9b`` 5,576 s, beside two runs of continuous integration. Each figure equals that of the configuration's record run (``frame-ends.rst``), and ``check-handoff-sdc`` passed in each. The mutant draws left the survivors on record (``frame-ends.rst``). The commits from ``f147e4e`` to ``c2de90e`` change the lists of ``make layouts`` and ``make signoff``, which now leave out the ECO releases, and documents, but no input of these runs. Continuous integration passed on ``f147e4e`` and ``c2de90e`` (``frame-ends.rst``), on ``2bab0a8`` (``ci-lp1``, ``lowpower.rst``) and on ``f74895c`` (``ci-doc1``: a fresh clone with an empty build folder and HOME, 2,306 s). The commits after ``c2de90e`` add the low-power build's coverage and mutants to continuous integration and change documents and records, and none of them changes a layout or a figure of these runs.

Release history
---------------

Release 1.2 (commit ``efebd17``, DEF hash ``e247ad3fa30c0c98``, ``rel3``) adds the read-only ``REVISION`` register at ring address 0x07. It reads 0x12, so that a driver can tell a part that takes ``MIN_CONF``, and in releases 1.0 and 1.1 a read of 0x07 is answered with error 1 (``doc/interface.rst``, Register map, and ``doc/integration.rst``, Finding the release). The layout is a metal-only ECO on the final layout of release 1.1. Five unused spare gates over the ring node were wired in and five pins rewired, 16 nets were rerouted, and no cell was added, removed, moved or resized (``doc/plan.rst``, Metal-only ECO, and ``eco-revision.rst``). Every base layer of 1.1 with its fill was kept, and so were the outline, the pins, the pin order and the LEF abstract, which is still that of 1.0. Setup, hold, the ``core_clk`` insertion delay and skew and the drop are those of 1.1. The ``ring_clk`` insertion delay is 0.1 ps later at SS, at the register where it was latest in 1.1. The models and hand-off SDCs were written again from the new layout, and 413 spare cells remain.

Release 1.1 (commit ``0156bb2``, DEF hash ``f35af65fd4f09751``, ``rel2``) turns ``CONF[15:12]``, unused in release 1.0 (commit ``7197447``, DEF hash ``4d4982c2a11f90ed``, ``rel1``), into ``MIN_CONF``. A finished cell enters the window sums only if its confidence is at least 16 x ``MIN_CONF``, and the reset value 0 keeps the function of 1.0 (``doc/interface.rst``, Windows). The layout is a functional ECO on the routed database of release 1.0. 592 gates and 12 registers were added and 705 gates removed, no cell of 1.0 was moved or resized, and 418 spare cells in 44 clusters were left for metal-only fixes (``doc/plan.rst``, Functional ECO, and ``eco.rst``). The outline, the pins, the pin order and the LEF abstract are byte for byte those of 1.0 (``make check-abstract``). The Liberty models and hand-off SDCs were written again from the new layout. The scan chains grew, as four ``core_clk`` flip-flops went to chains 3 to 6 and eight ``ring_clk`` flip-flops to chain 7 (``doc/integration.rst``). Setup lost 0.04 ps against ``run8`` of release 1.0, on a path that the ECO did not touch. Hold and the ``core_clk`` insertion delay and skew did not change, and the ``ring_clk`` insertion delay and skew grew by 2.8 ps at a new register, to 183.1 ps and 16.4 ps at SS (``eco.rst``, Margins against release 1.0).

Release 1.2 closed every target in Targets and results of the README and SIGNOFF PASS of each configuration and of the release run. This includes the ``frozen`` check of 1.2 against the base layers of 1.1 and of 1.1 against the layout of 1.0, and the proof of the edit and of the routed netlist against the resynthesized 1.2 netlist. Release 1.1 closed every target and SIGNOFF PASS of the whole sign-off, with the ``frozen`` check of the ECO against the layout of release 1.0. It also closed the equivalence of the routed netlist with the resynthesized 1.1 netlist and with the RTL, the outline, pins and abstract of 1.0, the reach of the spare cells (36.2 um at most against 70 um), zero overflow in every global route of the ECO, and the hand-off views for both modes with stand-alone SDCs.

``SHIFTS`` is 32, the largest value that the search range allows. Synthesis of the 1.1 RTL gives 32,232 cells. The 1.2 RTL gives 32,127, which serve only the proofs, since 1.2 keeps the cells of 1.1. Taps, the clock trees and repair bring the layout to 42,371 cells besides taps and fill (release 1.0 had 41,926). 462 of them are the spare cells of the ECO and their ties, of which 457 stay unused in release 1.2. This is short of the planned 50,000, as the size is set by the function, and ``synthesis.rst`` gives the count for each value of ``SHIFTS``. The RTL was frozen at commit ``d964d4b`` and changed twice since, at ``c2cf482`` for a failing bench run and at ``8c6ff63`` for ``MIN_CONF``. ``REVISION`` is a patch on that RTL in ``eco/revision`` (``doc/plan.rst``).

The base design in ``rtl/``, ``constraints/`` and ``flow/`` is release 1.0, signed off by ``signoff/dpd.toml``. Release 1.1 is the ECO in ``eco/min_conf``. Its RTL and test changes are patches that make applies to a copy of the sources in ``build/dpd_min_conf/src``, and ``signoff/dpd_min_conf.toml``, with the same locked limits, signs it off with a ``[frozen]`` table against the routed database of 1.0 and bounds on the size of the ECO (``doc/plan.rst``, Functional ECO). Release 1.2 is the metal-only ECO in ``eco/revision`` on the final database of 1.1, signed off by ``signoff/dpd_revision.toml``. These layouts do not change, so releases 1.0 and 1.1 stay named by their release commits. The checkout builds without its git history. In ``export1``, ``make signoff`` from a ``git archive`` of commit ``e0556cd`` with an empty build folder and an empty HOME rebuilt releases 1.0 and 1.1 with their released DEF hashes and gave SIGNOFF PASS for both configurations (Both releases from an exported tree, below).

Release 1.2
-----------

``rel3`` is the release run of commit ``efebd17``, exported with ``git archive`` into an empty folder with no ``.git``, with an empty build folder and an empty HOME: ``make signoff``, which built releases 1.0, 1.1 and 1.2 one on the other, wrote the views of each and ran every own check on each layout and the whole sign-off of each configuration, three side by side on five cores each (80 minutes), and then ``signoff run signoff/dpd_revision.toml --release`` on 14 threads, where nothing may be open (14 minutes). Every configuration and the release run ended in SIGNOFF PASS, and each layout came out with its release's DEF hash:

.. code-block:: text

   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: PASS  rebuilt      8 of 8 items passed, 2 s
   base: PASS  equiv        6 of 6 items passed, 183 s
   base: PASS  goals        3 of 3 items passed, 0 s
   base: PASS  faults       3 of 3 items passed, 191 s
   base: PASS  record       18 of 18 items passed, 0 s
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   base: check-handoff-sdc: passed
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: PASS  rebuilt      8 of 8 items passed, 1 s
   min_conf: PASS  frozen       7 of 7 items passed, 174 s
   min_conf: PASS  equiv        6 of 6 items passed, 232 s
   min_conf: PASS  goals        7 of 7 items passed, 0 s
   min_conf: PASS  faults       3 of 3 items passed, 178 s
   min_conf: PASS  record       18 of 18 items passed, 0 s
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   min_conf: check-handoff-sdc: passed
   revision: check-layout-hash: dpd_revision DEF hash e247ad3fa30c0c98, equal to release 1.2's
   revision: PASS  rebuilt      8 of 8 items passed, 2 s
   revision: PASS  frozen       7 of 7 items passed, 178 s
   revision: PASS  equiv        6 of 6 items passed, 260 s
   revision: PASS  goals        8 of 8 items passed, 0 s
   revision: PASS  faults       3 of 3 items passed, 193 s
   revision: PASS  record       18 of 18 items passed, 0 s
   revision: SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   revision: check-handoff-sdc: passed

The release run's verdict lines:

.. code-block:: text

   signoff 1.6d: dpd_revision (block, asap7); logs in build/signoff/dpd_revision
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  drc          3 of 3 items passed, 638 s
           note: 84971 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 166 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_revision: 32 passed; not applicable: antenna, levels
   figures: ... setup_slack_ns=0.13364 hold_slack_ns=0.009618 timed_endpoints=60332 exceptions=23 ...
   (report.json) cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The own checks passed on each layout as in ``export1``, and on release 1.2's also ``check-edit-fail``, which saw the edit check fail on a wrong decode and on the edit applied twice, and ``check-spares-used-fail``. The views of 1.2 were written from its layout and equal the kept ones (``rebuilt``), and ``check-views`` (5.59 ps at most), ``two-copies`` and ``check-handoff-sdc`` passed on them. The frozen figures, the spares used and the margins against ``rel2`` are those of ``rev1`` (``eco-revision.rst``): no cell added, removed, moved or resized, 16 nets rerouted, setup and hold as in 1.1, and the ``ring_clk`` insertion delay 0.1 ps later at SS. The ECO's own steps took 34 s for the edit with its proofs, 7 s for routing, 2 s for the timing check and 20 s for the finish, 63 s in all, on 8 threads.

The design rule deck left 84,971 markers in 12 rules that stock blocks also break, which it does not judge, 15 more than the 84,956 of release 1.1. Where they lie is traced in Design rule markers against release 1.1, below. Continuous integration (``make ci``, now the function checks of all three releases) passed on commit ``efebd17`` in a fresh clone with an empty HOME in 1,144 s, while ``rel3`` ran on the same machine.

What was not run for the release: ``make mutant-proofs`` on the 1.2 RTL, since its survivors are those of 1.1, and the design rule deck on windows other than the 116 that sign-off draws.

Design rule markers against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 15 extra markers were traced with ``scripts/drc_compare.py`` on the deck's reports and the final layouts of 1.1 and 1.2 from the build folder of ``rel3``. The edit adds no cell, so the script was given the 16 touched nets of the edit and its five spare cells in place of a patch report. It held each count to its run's report and matched the markers of the two runs by rule and place, as in the trace of 1.1 against 1.0 (Release 1.1):

.. code-block:: sh

   python3 scripts/drc_compare.py --old-name 1.1 --new-name 1.2 \
       --old-drc build/signoff/dpd_min_conf/drc --old-report build/signoff/dpd_min_conf/report.json \
       --new-drc build/signoff/dpd_revision/drc --new-report build/signoff/dpd_revision/report.json \
       --old-def build/dpd_min_conf/final/dpd.def --new-def build/dpd_revision/final/dpd.def \
       --touched-nets build/dpd_revision/eco_edit/touched_nets.txt \
       --changed-cells spare_nand2_21 spare_oai21_23 spare_inv_25 spare_oai21_21 spare_oai21_29

84,956 markers match exactly, and no marker of 1.1 is gone. The 15 that match nothing are all new in 1.2 and lie in two wire rules:

================ ======== ======== ======== ===== ================
Rule             1.1      1.2      Exact    New   Within 1 um
================ ======== ======== ======== ===== ================
``M4.S.5``       1,178    1,180    1,178    2     2
``V5.M6.AUX.2``  7,442    7,455    7,442    13    13
other 10 rules   76,336   76,336   76,336   0     0
Total            84,956   84,971   84,956   15    15
================ ======== ======== ======== ===== ================

Every new marker lies within 1 um of a wire of a touched net on the rule's own layers, and none lies outside that area. The 13 ``V5.M6.AUX.2`` markers touch a wire of a touched net. The same command with ``--margin 0.25`` left no marker outside, and with ``--margin 0`` it left out only the two ``M4.S.5`` markers, at (239.442, 52.056) and (239.442, 52.080) um, which lie within 0.25 um of a touched net's M4 wire without touching it. The area of the edit holds 2.7% of the markers of 1.1 (2,310 of 84,956) and covers 2.2% of the area of the checked windows. The supply wiring is identical in both layouts, and the 11 nets of both layouts whose routing changed are all touched nets, the other five being new in 1.2. The markers stay in the layout, since the deck does not judge these rules.

Both releases from an exported tree
-----------------------------------

``export1`` built and signed off both releases from commit ``e0556cd``, exported with ``git archive`` into an empty folder with no ``.git``, with an empty build folder and an empty HOME. ``make signoff`` synthesized the base design, laid out release 1.0, made the patched copy of ``eco/min_conf``, synthesized it and built the ECO on 1.0's routed database, and then ran every own check and the whole sign-off of both configurations side by side, on seven cores each (68 minutes). Both layouts came out as released, and each configuration ended in SIGNOFF PASS:

.. code-block:: text

   base: check-layout-hash: dpd DEF hash 4d4982c2a11f90ed, equal to release 1.0's
   base: PASS  rebuilt      8 of 8 items passed, 2 s
   base: PASS  equiv        6 of 6 items passed, 88 s
   base: PASS  drc          3 of 3 items passed, 1372 s
   base: PASS  goals        3 of 3 items passed, 0 s
   base: PASS  faults       3 of 3 items passed, 201 s
   base: PASS  record       18 of 18 items passed, 0 s
   base: SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels
   base: check-handoff-sdc: passed
   min_conf: check-layout-hash: dpd_min_conf DEF hash f35af65fd4f09751, equal to release 1.1's
   min_conf: PASS  rebuilt      8 of 8 items passed, 2 s
   min_conf: PASS  frozen       7 of 7 items passed, 161 s
   min_conf: PASS  equiv        6 of 6 items passed, 238 s
   min_conf: PASS  drc          3 of 3 items passed, 1637 s
   min_conf: PASS  goals        7 of 7 items passed, 0 s
   min_conf: PASS  faults       3 of 3 items passed, 206 s
   min_conf: PASS  record       18 of 18 items passed, 0 s
   min_conf: SIGNOFF PASS dpd_min_conf: 32 passed; not applicable: antenna, levels
   min_conf: check-handoff-sdc: passed

The own checks passed on each layout: scan shift through all 8 chains, the four-state reset run, clock insertion and skew, ``scan_en`` to every load, the SLVT share, the floorplan (placed for 1.0, routed for 1.1), the spare cells' reach and its failing copy, the abstract against 1.0's and its failing copy, the equivalence of 1.1's routed netlist with its RTL, the models against extraction, two abutted copies, the drop at SS and FF, and the hand-off SDCs against the sign-off run. Each configuration's ``faults`` check planted its three faults, and those of ``dpd_min_conf`` reached the patched copy through ``make eco-source``. Its ``goals`` check held the frozen figures to the bounds of ``doc/plan.rst`` (1,150 cells added against 1,187, 2,057 nets rerouted against 2,198, none moved or resized). ``split1``, the same ``make signoff`` on the working tree before the commit, also gave SIGNOFF PASS for both configurations, in 57 minutes.

The base design against release 1.0 (``git diff --stat 7197447 e0556cd`` over ``rtl``, ``constraints``, ``design.json``, ``tb``, ``model``, ``tests``, ``flow`` and ``signoff/dpd.toml``):

=================================== =============== ==================================================================================
Path                                Lines           Reason
=================================== =============== ==================================================================================
``rtl/``, ``constraints/``,         equal           the base design is release 1.0
``design.json``, ``tb/``,
``model/``, ``tests/cases``,
``tests/unit``, ``tests/formal``,
``flow/config.mk``
``flow/finish.tcl``                 +5 -3           the stage it starts from and whether it fills are settings, ``route_detail`` and 1 for 1.0
``flow/eco_*``, ``flow/spares.tcl`` 1,513 added     the ECO steps, new files that 1.0's flow does not run
``signoff/dpd.toml``                +7 -7           each release keeps its own views (``views/dpd``), and the fault commands name the release (``ECO=``)
``tests/scan/``                     +13 -7          the scan run leaves spare flip-flops off the chains and writes into the release's build folder
=================================== =============== ==================================================================================

The Makefile gained the choice of release and its targets, and ``scripts/`` the spare-cell checks that only an ECO's layout needs. Both leave release 1.0's stages and settings as they were, which the DEF hash shows.

Release 1.1
-----------

``rel2`` is the release run of commit ``0156bb2``. It ran from a clean clone with an empty build folder and an empty HOME, on 8 threads: ``make signoff``, which synthesized the 1.1 RTL, rebuilt release 1.0 from commit ``7197447`` inside ``eco_start``, ran the ECO stages, wrote the views and ran every own check and the whole sign-off (54 minutes), and then ``signoff run signoff/dpd.toml --release``, where nothing may be open (24 minutes). Both ended in SIGNOFF PASS (logs kept outside the repository). ``equiv`` compared the routed netlist with the 1.1 netlist that this run synthesized again. The layout is that of ``run9``, ``eco1`` and ``eco2`` byte for byte (DEF hash ``f35af65fd4f09751``), and the release commit differs from ``run9``'s commit ``d20e4d0`` only in the record, the documents, a free input of one mutant-proof miter and the log of the mutant proofs.

The release run's verdict lines:

.. code-block:: text

   signoff 1.6d: dpd (block, asap7); logs in build/signoff/dpd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  frozen       7 of 7 items passed, 171 s
           note: placement: frozen.except allows 705 changes
           note: clock_tree: frozen.except allows 56 changes
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 199 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32232 die_area_um2=54537
     core_area_um2=53472 cell_area_um2=7162 wire_length_um=3.0045e+05 power_mw=58.185 period_ns=0.909
     setup_slack_ns=0.13364 hold_slack_ns=0.009617 timed_endpoints=60332 exceptions=23 excepted_endpoints=4656
     max_delays_ns=0.909 multicycles=1
   SIGNOFF PASS dpd: 32 passed; not applicable: antenna, levels

Its ``equiv`` items: the same port bits, 90 of 90 outputs, 11,149 of 11,149 registers' next states, clocks and resets, and 2,136 of 2,136 SRAM inputs proved equal to the synthesized netlist. Its ``frozen`` figures: ``cells_added 1150 cells_removed 705 cells_resized 0 cells_moved 0 nets_rerouted 2057``, and ``placed_cells 42371``. The two checks that did not apply: ``antenna`` (the kit has no antenna rules) and ``levels`` (no macro is a hardened block). The whole sign-off of ``make signoff`` before it gave the same figures and verdict, with ``record`` compared against the record of ``run9`` in ``runs/signoff.csv`` (18 of 18).

The own checks of ``make signoff`` in this run: all 8 chains shift with 0 mismatches (1,475, 1,475, 1,474, 1,475, 1,475, 1,475, 1,475 and 825 flip-flops); no unknown control output after reset; ``core_clk`` insertion 272.1 ps and skew 33.9 ps, ``ring_clk`` 183.1 ps and 16.4 ps at SS; ``scan_en`` timed to all 11,234 loads, worst setup 5,882.8 ps at SS and hold 63.3 ps at FF; SLVT 1.78%; the outline, pins, reserved M7 tracks, chains and spare flip-flops of ``check-floorplan-final``; the spare cells within 36.2 um of every logic cell; the LEF abstract and pin order equal to release 1.0's, sha256 ``4b05add495208edb`` and ``e3ced43ac598873b`` (``check-abstract``), with ``check-spares-fail`` and ``check-abstract-fail`` failing as they must; the routed netlist equivalent to the RTL (``equiv-final``); the models within 5.59 ps of the extracted block in both modes (10,080 figures); two copies closing at SS and FF; the drop at SS and FF within 0.85%; and the hand-off SDCs 0.000 ps from sign-off's worst setup and hold in both modes at SS and FF. The views written from the release commit equal the kept ones (``rebuilt``).

The release run's notes are those of release 1.0 with one change: the design rule deck, on the same 116 of 578 windows, left 84,956 markers in 12 rules that stock blocks also break, which it does not judge (release 1.0: 84,532 in 11). The deck alone on release 1.0's layout, as ``eco_start`` rebuilds it, gave those 84,532 markers in 11 rules. The twelfth rule, ``LIG.LISD.S.7``, has 68 markers, all inside the ``TIELOx1`` cells that tie the spare cells' inputs, four in each of the 17 ties in the sampled windows: they lie in the kit's own drawing of that cell, which release 1.0 did not place. The other 11 rules hold 356 markers more than in release 1.0, net. ``scripts/drc_compare.py`` traced them on the reports of ``rel2`` and of the deck's run on release 1.0, matching the markers of both runs by rule and place and holding each count to the run's report: 84,103 match exactly and 40 more within 0.1 um. Of the 1,202 markers that match nothing in the 12 rules (813 new, 389 gone), 1,201 lie within 1 um of a cell that the ECO added or removed or of a net that it routed again, an area that holds 17% of release 1.0's markers. The cell rules grew by 72 (``LIG.S.4-5`` +27 and ``M1.S.2`` +28 on the new and spare scan flip-flops, ``V0.S.1`` +17 on the spare ties), and the wire rules by 284, on the rerouted nets' own layers (``V5.M6.AUX.2`` +238, ``M4.S.5`` +48). The one marker outside that area is a ``V5.M6.AUX.2`` marker at (198.636, 50.000) um, beside net ``_04732_``, which the detailed router rewired although the ECO did not touch it. With a margin of 0.25 um in place of 1 um, 26 markers fall outside, all of that rule. The mutant check listed the same five survivors (``function.rst``).

What was not run for the release: ``make mutant-proofs`` (last run on the 1.1 RTL in 793 s, ``tools/logs/mutant-proofs.txt``). Continuous integration (``make ci``) passed on commit ``0156bb2`` in a fresh clone with an empty HOME in 374 s.

Release 1.0
-----------

``rel1`` is the release run of commit ``7197447``. It ran from a clean clone with an empty build folder and an empty HOME, on 8 threads: ``make signoff``, which rebuilt everything from the RTL and ran every own check and the whole sign-off, and then ``signoff run signoff/dpd.toml --release``, where nothing may be open. Both ended in SIGNOFF PASS (logs kept outside the repository). The layout is the one of ``run8`` and ``run6``, byte for byte (DEF hash ``4d4982c2a11f90ed``), and the release commit differs from ``run8``'s only in the record, the provenance of the kept views and the documents.

The release run's verdict lines:

.. code-block:: text

   signoff 1.6d: dpd (block, asap7); logs in build/signoff/dpd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  drc          3 of 3 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 174 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_period_cycles=3910 bench_chain_latency_cycles=2 synth_cells=32276 die_area_um2=54537
     core_area_um2=53472 cell_area_um2=7098.3 wire_length_um=2.9861e+05 power_mw=58.182 period_ns=0.909
     setup_slack_ns=0.13368 hold_slack_ns=0.00962 timed_endpoints=60272 exceptions=23 excepted_endpoints=4640
     max_delays_ns=0.909 multicycles=1
   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, antenna, levels

The three checks that did not apply: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules) and ``levels`` (no macro is a hardened block). The whole sign-off of ``make signoff`` before it gave the same figures and verdict, with ``record`` compared against ``runs/signoff.csv`` (18 of 18).

The own checks of ``make signoff`` in this run gave the figures of ``run8`` (``signoff-4.rst``): all 8 chains shift, no unknown control output after reset, ``core_clk`` insertion 272.1 ps and skew 33.9 ps at SS, ``scan_en`` timed to all 11,222 loads, SLVT 1.80%, the fixed outline, the models within 5.59 ps of the extracted block in both modes, two copies closing at SS and FF, and the hand-off SDCs 0.000 ps from sign-off. The views written from the release commit equal the kept ones (``rebuilt``).

The release run's notes say what it estimated or left out: the SRAM paths, power and drop rest on the macro's typical-only view and a fixed 1 mW; the drop is static with ideal supplies at the 15 M9 straps of each rail; the design rule deck ran on 116 of the die's 578 windows, and 84,532 markers in 11 rules that stock blocks also break are not judged; equivalence and the RTL check compare with ``scan_en`` at 0, and the crossing check takes the scan inputs at 0; one set of RC rules serves the slow and the fast corner; the multicycle path at line 95 of each mode's constraints rests on the project's assertion in ``dpd_linebuf``. The mutant check listed the five survivors of ``function.rst``; four are proved equivalent there, and ``col_first`` is undecided.

What was not run for the release: ``make mutant-proofs`` (about 14 minutes, last run recorded in ``function.rst``) and continuous integration, which runs on the commit that records this run.
