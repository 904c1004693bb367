Synthesis size
==============

The first full synthesis of the RTL was run for every even ``SHIFTS`` from 24 to 32, with the registers kept and the instantiated clock gates held (``make -f tools/tools.mk synth-sweep``).

====== ======= ==========
SHIFTS Cells   SLVT share
====== ======= ==========
24     28,886  0.9%
26     29,644  0.7%
28     30,589  0.7%
30     31,435  0.8%
32     32,363  1.0%
====== ======= ==========

Each pair of shifts adds about 400 cells, so 50,000 placed cells is out of reach inside the accepted range. ``SHIFTS`` stays at 32, the full search range of the plan. The routed layout of ``run1`` holds 39,957 placed cells: taps, about 5,400 hold buffers (mostly on scan-in pins and the cell SRAMs' write data), the clock trees and repair make up the difference. The size limit (``cells`` in the limits, a ceiling of twice the estimate) passes with 32,346 of 100,000.

The cost array dominates: 12,337 cells at ``SHIFTS`` = 32 in the unit's own synthesis, 303 cells a lane.
