Global-route overflow
=====================

Every run from run1 to run6 listed one track of overflow at global routing. That figure came from ``build/dpd/route_global/congestion.rpt``, and the report was not the global routing stage's own. This record gives the cause, the change to the flow and the layout that shows zero overflow. The layout is that of commit ``df7818b`` with the changes of this record, rebuilt by ``make final`` with 8 threads. It is identical to run6's layout: every stage's DEF is byte for byte the same.

Cause
-----

The detailed placement stage ends with a trial global route for judging the placement. That route left one gcell edge one track over its adjusted capacity, and stored a congestion marker in the database:

.. code-block:: text

   place_detail   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
                  comment: capacity:24 usage:25 congestion:1
                  bbox = (119.7000, 151.6200) - (120.2700, 152.1900) on Layer -

The marker travelled with the database through the clock tree stage. The global routing stage's own route ended without overflow, and its report file repeated the old marker:

.. code-block:: text

   route_global   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
                  [INFO GRT-0102] Start extra iteration 5/50
                  [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in
                  category "Global route" are from an earlier global route; ... congestion.rpt, this
                  route's congestion report, holds those old markers.
                  Total ... 0 /  0 /  0
                  [INFO GRT-9011] Tightest area (118.6, 150.5) (120.8, 152.8) um: 100% of what detailed
                  routing can fill; 0.0% of the die is above 100%.

The edge is not in the ``u_cs0``/``u_cs1`` channel. It lies near the top of the middle line channel, between ``u_lb2`` and ``u_lb3``, where the 256 write-data registers and the gather slots stand (110 scan flip-flops and 92 inverters in 8 x 8 um). Their nets run to the write-data pins of all six line SRAMs, and the scan stitches join neighbours in the same cluster.

Changes
-------

- ``clear_route_markers`` drops the markers of an earlier route before each trial route and before the global routing stage's routes, so that each congestion report is the route's own.
- ``check_route_overflow`` stops the global routing stage if its first route or the incremental route after the repairs leaves any congestion marker. The router treats an edge over its adjusted capacity as routable while raw tracks are free, and does not stop by itself, so the flow's rule that detailed routing starts only without overflow is now enforced by the flow. Both routes run without ``-allow_congestion``.

The check was seen to fail: the global routing stage, run on the same clock tree database with a layer adjustment of 0.6 in place of 0.25, stopped with ``global routes: 10738 congestion markers; detailed routing starts only without overflow``.

Result
------

.. code-block:: text

   == global routes: no gcell edge over its adjusted capacity
   == incremental global routes: no gcell edge over its adjusted capacity

========================================= ============================ ============================
Figure                                    run6 layout, before          after
========================================= ============================ ============================
Overflow reported at global routing       1 track (stale marker)       0
Overflow of the stage's own routes        0                            0, checked by the stage
Trial route after detailed placement      1 track over adjusted        1 track over adjusted
Setup, hold at global route (flow)        +110.7 ps, +15.0 ps          +110.7 ps, +15.0 ps
Layout                                    run6                         identical
========================================= ============================ ============================

Setup and hold are unchanged, because the layout is.

Tried and not kept
------------------

Padding the write-data and gather registers by one site on each side, from global placement on, took the tightest gcell at global routing from 100% to 98%. The trial route's one edge moved to the ``u_cs0``/``u_cs1`` channel at (275.9, 120.8) um (24 tracks on 23), and setup in the flow's estimate fell from +148 to +54 ps at detailed placement and from +118 to +106 ps at the end. The trial route at placement is only a judgement of the placement, with raw tracks free at its one edge, so the padding was not kept.

What is open
------------

The trial route after detailed placement still finds one edge one track over its adjusted capacity. The global routing stage, which feeds detailed routing, has none.
