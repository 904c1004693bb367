Metal-only ECO of release 1.2
=============================

Release 1.2 adds the read-only ``REVISION`` register (0x07, reading 0x12) in the metal layers of release 1.1 alone. ``doc/plan.rst`` (Metal-only ECO) describes the edit and its steps. This record covers ``rev1``, the first build of the ECO with its whole sign-off on the working tree (``make final`` and ``make signoff-release ECO=revision SIGNOFF_ARGS=--record``), which wrote the record of ``dpd_revision`` in ``signoff.csv``.

Edit
----

The edit takes five spares from the three clusters over the ring node and rewires five pins. From ``edit.rpt``::

    spares used             5
    pins cut from tie nets  12
    pins rewired            5
    new nets                5
    cells added, removed, moved or resized  0 (the edited netlist has the start's cells and masters)
    endpoints changed from 1.1 to 1.2      33
    endpoints the edit reaches             33
    endpoints proved equal to 1.2          33 of 33
    changed endpoints the edit misses      0

================== ======= ================================================ ============
Spare              Cluster Inputs, output                                   Farthest pin
================== ======= ================================================ ============
``spare_nand2_21`` 20      ``_14072_``, ``_14158_``; ``rev_select_high_n``  6.4 um
``spare_oai21_23`` 22      ``rev_select_high_n``, ``net216``,               21.1 um
                           ``_33161_``; ``rev_readable``
``spare_inv_25``   22      ``rev_readable``; ``rev_unreadable``             11.0 um
``spare_oai21_21`` 20      ``rev_select_high_n``, ``net216``,               11.6 um
                           ``_33245_``; ``rev_read_data_4``
``spare_oai21_29`` 27      ``rev_select_high_n``, ``net216``,               19.6 um
                           ``_33206_``; ``rev_read_data_1``
================== ======= ================================================ ============

The rewired pins are ``_54267_/C``, ``_54529_/B2`` and ``eco_cell_14/C`` (the read strobe, the error term and 1.1's ``MIN_CONF`` read strobe, from ``_33161_`` to ``rev_unreadable``), ``_54352_/A1`` (from ``_33246_`` to ``rev_read_data_4``) and ``_54313_/A1`` (from ``_33207_`` to ``rev_read_data_1``). The inverters ``_54351_`` and ``_54312_`` that drove ``_33246_`` and ``_33207_`` now drive nothing and stay in place with their inputs on their nets.

Of the eleven nets that the script names, seven equal a net of the resynthesized 1.2 netlist by value and proof. The other four have no equal there: ``_33161_``, ``_33245_`` and ``_33206_`` are terms of 1.1's logic that 1.2's synthesis built another way, and ``rev_read_data_1`` is a new term of the same kind. Their use rests on the proof of the 33 endpoints that they reach, and on sign-off's ``equiv``. ``make check-edit-fail`` saw the check fail on an edit with the decode of bits 3:1 taken from another term (33 endpoints differ) and on the edit applied twice (a spare in use).

Routing and timing
------------------

Global routing of the 16 touched nets left no gcell edge over its adjusted capacity, and detailed routing ended with 0 violations. ``eco_repair`` found no miss on the extracted routes (setup 117.8 ps, hold 5.5 ps, against 117.8 ps and 5.5 ps for 1.1 in its own flow), so it repaired nothing. The DEF hash of the layout is ``e247ad3fa30c0c98`` in every build of it, at five, seven and eight threads. On 8 threads the edit with its proofs took 39 s, routing 7 s, the timing check 3 s and the finish 23 s.

Frozen check
------------

The ``frozen`` check of ``rev1`` compared the final layout with release 1.1's final DEF, fill included, and kept base layers, placement, pins, pin order, outline, ports and the clock tree, with nothing excepted::

    PASS  frozen       7 of 7 items passed, 177 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The 16 rerouted nets are exactly the 16 that the edit touched, so the detailed router rewired no neighbour (the bound is 24). ``make check-abstract`` found the LEF abstract and the pin order equal to release 1.0's, and ``equiv`` proved the routed netlist equal to the resynthesized 1.2 netlist (6 of 6 items).

Margins against release 1.1
---------------------------

=================================== ================== ================== ======================================
Figure                              1.1 (``rel2``)     1.2 (``rev1``)     Where
=================================== ================== ================== ======================================
Setup at SS                         +133.64 ps         +133.64 ps         unchanged
Hold                                +9.617 ps          +9.618 ps          unchanged
``core_clk`` insertion, skew at SS  272.1 ps, 33.9 ps  272.1 ps, 33.9 ps  unchanged
``ring_clk`` insertion, skew at SS  183.1 ps, 16.4 ps  183.2 ps, 16.4 ps  0.1 ps later at ``u_ring.conf_min_conf[0]``
Drop at SS, TT and FF               0.82%, 0.81%,      0.82%, 0.81%,      unchanged
                                    0.85%              0.85%
=================================== ================== ================== ======================================

The only figure given away is the ``ring_clk`` insertion delay at SS, 0.1 ps later at the same register as in 1.1. The edit changed no clock net or cell, so this is a change in the extracted load or coupling of that leaf, which was not traced further. The paths through the new gates are ``ring_clk`` paths with at least 9,030 ps of setup slack at SS and 81 ps of hold slack at FF on the router's extraction.

Spare cells
-----------

``check-spares`` counts unused spares alone. Every kind keeps its reach, since the farthest logic cell from each kind lies at the south-west corner, away from the ring:

===== ============ ============ ================= =================
Kind  Spares 1.1   Spares 1.2   Reach 1.1 (um)    Reach 1.2 (um)
===== ============ ============ ================= =================
inv   48           47           35.37             35.37
buf   48           48           35.41             35.41
nand2 48           47           35.46             35.46
nor2  48           48           35.53             35.53
aoi21 47           47           35.60             35.60
oai21 47           44           35.43             35.43
xor2  44           44           35.55             35.55
mux2  44           44           35.95             35.95
sdfh  44           44           36.19             36.19
===== ============ ============ ================= =================

``check-spares-used-fail`` renames the tie nets of clusters 10 and up on a copy of the layout, so that their 327 spares read as in use, and the check then fails at 216 um.
