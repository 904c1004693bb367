Runs
====

Each row is a run that decided something. Setup figures are at SS with 5% OCV, hold at FF, both with the specification's uncertainty. The records beside this file give the cause and the fix. ``builds.rst`` gives the notes behind each column of the project's README and its open items in full.

============== ======== ================ ========= ======= ========= ========== ===== ============== ==============================
Run            Commit   Stage reached    WNS (ps)  TNS     Hold (ps) Overflow   DRC   Cell area um2  Record
============== ======== ================ ========= ======= ========= ========== ===== ============== ==============================
synth-sweep    f48e73a  synthesis        n/a       n/a     n/a       n/a        n/a   n/a            ``synthesis.rst``
layout-1 gpl   cf3ce8a  global placement +66       0       -20 (1)   0.10 (2)   n/a   n/a            ``layout-1.rst``
layout-1 dpl   cf3ce8a  detailed place   +164      0       -15 (1)   n/a        n/a   n/a            ``layout-1.rst``
layout-1 cts   cf3ce8a  clock trees      +67       0       +10       n/a        n/a   n/a            ``layout-1.rst``
layout-1 grt   cf3ce8a  global route     +132      0       +10       1 track    n/a   n/a            ``layout-1.rst``
layout-1 drt   cf3ce8a  detailed route   +143      0       +9.4      0          0     7,060          ``layout-1.rst``
run1           cf3ce8a  whole sign-off   +149      0       +9.0      1 track    0     6,915          ``signoff-1.rst``
run2           d964d4b  whole sign-off   +133      0       -1.5      1 track    0     6,939          ``signoff-2.rst``
run3           18fce3f  whole sign-off   +133      0       +4.9      1 track    0     7,096          ``signoff-2.rst``
run4           f95c8ba  clean make       +133      0       +4.9      1 track    0     7,096          ``signoff-clean.rst``
run5           c2cf482  whole sign-off   +133      0       +9.4      1 track    0     7,099          ``signoff-3.rst``
run6           7a52db3  clean make       +134      0       +9.6      1 track    0     7,098          ``signoff-3.rst``
pre7           7ab20e7  whole sign-off   +134      0       +9.6      0          0     7,098          ``signoff-4.rst``
run7           bf0cce4  clean make (3)   n/a       n/a     n/a       0          n/a   n/a            ``signoff-4.rst``
run8           57e8d8c  clean make       +134      0       +9.6      0          0     7,098          ``signoff-4.rst``
rel1           7197447  release          +134      0       +9.6      0          0     7,098          ``release.rst``
eco trial 1    (4)      ECO global route n/a       n/a     n/a       141 edges  n/a   n/a            ``eco.rst``
eco trial 2    (4)      ECO detail route +14       0       -0.16     0          0     n/a            ``eco.rst``
eco1           1ccb07c  whole sign-off   +134      0       +9.6      0          0     7,162          ``eco.rst``
run9           d20e4d0  clean make (5)   +134      0       +9.6      0          0     7,162          ``eco.rst``
eco2           a8be4d1  ECO finish (4)   +118      0       +5.5      0          0     n/a            ``eco.rst``
rel2           0156bb2  release          +134      0       +9.6      0          0     7,162          ``release.rst``
split1 1.0     (6)      whole sign-off   +134      0       +9.6      0          0     7,098          ``release.rst``
split1 1.1     (6)      whole sign-off   +134      0       +9.6      0          0     7,162          ``release.rst``
export1 1.0    e0556cd  exported tree    +134      0       +9.6      0          0     7,098          ``release.rst``
export1 1.1    e0556cd  exported tree    +134      0       +9.6      0          0     7,162          ``release.rst``
rev1 1.2       (7)      whole sign-off   +134      0       +9.6      0          0     7,162          ``eco-revision.rst``
rel3           efebd17  release          +134      0       +9.6      0          0     7,162          ``release.rst``
bar1           (8)      1.2 at 714 ps    -72       -8,396  +19 (9)   n/a        n/a   n/a            ``grade-1400.rst``
grade1 gpl     4154eb5  global placement +53       0       +11 (1)   0          n/a   n/a            ``grade-1400.rst``
grade1 dpl     4154eb5  detailed place   +48       0       +23 (1)   1 edge     n/a   n/a            ``grade-1400.rst``
grade1 cts     4154eb5  clock trees      +6        0       +24 (9)   n/a        n/a   n/a            ``grade-1400.rst``
grade1 grt     4154eb5  global route     +43       0       +32 (9)   0          n/a   n/a            ``grade-1400.rst``
grade1 drt     4154eb5  detailed route   +49       0       +14 (9)   0          0     n/a            ``grade-1400.rst``
grade1         (10)     whole sign-off   +51.5     0       +4.5      0          0     7,241          ``grade-1400.rst``
grade2         (10)     whole sign-off   +51.5     0       +4.5      0          0     7,241          ``grade-1400.rst``
rel4           747084a  release          +51.5     0       +4.5      0          0     7,241          ``release.rst``
lp v1          (11)     power run        n/a       n/a     n/a       0          0     n/a            ``lowpower.rst``
lp v2          (11)     power run        n/a       n/a     n/a       0          0     n/a            ``lowpower.rst``
lp v3          (11)     power run        n/a       n/a     n/a       0          0     n/a            ``lowpower.rst``
lp v4          (11)     power run        n/a       n/a     n/a       0          0     n/a            ``lowpower.rst``
lp1            3f00083  whole sign-off   +135.5    0       +5.5      0          0     6,595          ``lowpower.rst``
rel5           36d9ab7  release          +135.5    0       +5.5      0          0     6,595          ``release.rst``
lay6           (12)     six layouts      n/a       n/a     n/a       n/a        n/a   n/a            ``compact.rst``
cp1 gpl        c02a92a  global placement +85.7     0       -0.9 (1)  0          n/a   n/a            ``compact.rst``
cp1 dpl        c02a92a  detailed place   +131.3    0       +16.4 (9) 0          n/a   n/a            ``compact.rst``
cp1 cts        c02a92a  clock trees      +97.7     0       +31.9 (9) n/a        n/a   n/a            ``compact.rst``
cp1 grt        c02a92a  global route     +101.8    0       +35.4 (9) 0          n/a   n/a            ``compact.rst``
cp1            bcbc5b0  whole sign-off   +115.1    0       +12.2     0          0     6,591          ``compact.rst``
cp2            4d9f15a  whole sign-off   +115.1    0       +12.2     0          0     6,591          ``compact.rst``
rel6           883f4c3  release (13)     n/a       n/a     n/a       n/a        n/a   n/a            ``release.rst``
rel7           dde36a6  release (13)     +115.1    0       +12.2     0          0     6,591          ``release.rst``
rel8           c8e8528  release          +115.1    0       +12.2     0          0     6,591          ``release.rst``
fe-lay1 1.3    (14)     routed           +127.3    0       +6.6      0          n/a   n/a            ``frame-ends.rst``
fe-lay1 1400   (14)     routed           +37.1     0       +13.6     0          n/a   n/a            ``frame-ends.rst``
fe-lp1..4      (14)     global route     n/a       n/a     n/a       1-2 tracks n/a   n/a            ``frame-ends.rst``
fe-lp5         (14)     routed           +105.1    0       +13.7     0          n/a   n/a            ``frame-ends.rst``
fe-lay1 cmp    (14)     routed           +103.8    0       +23.4     0          n/a   n/a            ``frame-ends.rst``
fe-lay2        (15)     make layouts     n/a       n/a     n/a       1 track    n/a   n/a            ``frame-ends.rst``
fe-lay3        0791388  make layouts     n/a       n/a     n/a       0          n/a   n/a            ``frame-ends.rst``
fe-rec13       3e08a37  whole sign-off   +129.8    0       +5.6      0          0     7,691          ``frame-ends.rst``
fe-rec1400     3e08a37  whole sign-off   n/a       n/a     -4.4      0          0     n/a            ``frame-ends.rst``
fe-hold2       (16)     hold ECO, slack  +37.1     0       met       0          0     n/a            ``frame-ends.rst``
fe-rec1400b    042440a  whole sign-off   +37.5     0       +0.2      0          0     7,720          ``frame-ends.rst``
fe-reclp       3e08a37  whole sign-off   +105.4    0       +3.8      0          0     7,080          ``frame-ends.rst``
fe-reccmp      3e08a37  whole sign-off   +108.3    0       +8.5      0          0     7,145          ``frame-ends.rst``
rel9           42ea74d  release          +129.8    0       +5.6      0          0     7,691          ``release.rst``
rel9b          f147e4e  release          +37.5     0       +0.2      0          0     7,720          ``release.rst``
============== ======== ================ ========= ======= ========= ========== ===== ============== ==============================

(1) Ideal clocks, before hold repair. (2) Placement overflow at the last iteration of global placement. The "1 track" of global-route overflow in runs 1 to 6 was an old congestion marker of the trial route after detailed placement, which the global routing stage's report repeated. On run6's layout that stage's own routes have no overflow (``overflow.rst``). (3) Stopped while the whole sign-off ran; no verdict. (4) Timing from the flow's own extraction; the trials ran in the working tree before commit ``47bea7a``. ``eco1`` ran every check of the whole sign-off but ``rebuilt`` and ``record`` on the development build, before the views were kept. ``eco2`` rebuilt the ECO layout in an empty development build and ran the clock report, the spare, floorplan and abstract checks, the ``frozen`` check alone and the power and drop checks at each corner; its layout is that of ``eco1`` and ``run9`` byte for byte. (5) Every own check passed, and the whole sign-off wrote the record (``signoff.csv``) with the figures shown, equal to ``eco1``'s. The machine was replaced before its verdict lines were copied, so no verdict is on record; the release run ``rel2`` compares its figures with that record. (6) ``make signoff`` of both releases on the working tree of commit ``e0556cd`` before it was made. (7) The metal-only ECO of release 1.2 and its whole sign-off with ``--record``, on a working tree of commit ``cec7d9e``; it wrote the record of ``dpd_revision``. (8) Release 1.2's routed layout as ``rel3`` built it, timed once with the grade's constraints at 714 ps (``make grade-bar GRADE=1400``). (9) Hold at SS alone, on the stage's database. (10) ``grade1``: own checks and whole sign-off of the 1.4 GHz grade on the working tree of commit ``4154eb5``, failed only in ``record``, which had no row yet. ``grade2``: the whole sign-off again with ``--record`` on the working tree of commit ``05fb59b``, SIGNOFF PASS; it wrote the record of ``dpd_1400``. The grade's WNS is against 714 ps. (11) Routed layouts of the low-power build with some of its levers, each measured by sign-off's power check alone (``signoff run signoff/dpd_lowpower.toml --only power``), built in copies of the working tree between commits ``bd0779b`` and ``1f852c5``. ``lp1``: every own check and the whole sign-off with ``--record`` of the build's layout ``2f92399f869be5a1``, SIGNOFF PASS with 30 checks passed; it wrote the record of ``dpd_lowpower``, so ``record`` did not apply. ``rel5`` passed 31, with ``record`` compared. (12) ``make layouts`` of all six layouts in an export of the working tree before commit ``c02a92a``, with an empty build folder: each earlier DEF hash equal to its release's, the compact build's equal to ``cp1``'s. ``cp1``: the compact build's first layout, judged at global route and routed with no change (``c02a92a`` holds its scripts), then its whole sign-off on the working tree of commit ``bcbc5b0``, which failed only in ``record`` for want of a row. ``cp2``: every own check and the whole sign-off with ``--record`` on the same layout, working tree of commit ``4d9f15a``, SIGNOFF PASS with 30 checks passed; it wrote the record of ``dpd_compact``. (13) ``make signoff`` of an export, all six configurations side by side. ``rel6`` was stopped when the low-power build's own checks failed, and ``rel7`` failed in the same check but ran the other five to SIGNOFF PASS; the figures are the compact build's. Neither is a release. ``rel8``: the compact build's release run, ``make signoff`` of an export of all six configurations and ``signoff run signoff/dpd_compact.toml --release``, both passed; the figures are the compact build's. (14) Release 1.3 and the 1.4 GHz grade, low-power and compact builds on it, laid out from synthesis in the working tree of the sources of commit ``ea498a5``, timed on the flow's extraction. ``fe-lp1`` to ``fe-lp4`` are the low-power build's global routes at placement densities of 0.60, 0.58 and 0.62 and with the placer told to judge congestion by routes; ``fe-lp5`` its layout with the routability target of 0.95. (15) ``make layouts`` in which release 1.0's sub-make inherited release 1.3's settings; it stopped in 1.0's global routing. (16) The grade's hold ECO stage and ``signoff run --only slack`` on the working tree before commit ``f3f01c8``; setup from the flow's extraction. ``fe-rec1400`` failed in ``slack`` and was stopped; ``fe-rec1400b`` is the grade's whole sign-off after the ECO. Each ``fe-rec`` run wrote its configuration's record and passed 30 checks. ``rel9``: the release run of release 1.3, the low-power and the compact build, whose figures the row gives for release 1.3; ``rel9b``: the grade's.
