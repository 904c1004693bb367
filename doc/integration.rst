Integration notes
=================

``dpd`` is placed four times in a row, west to east, on the application processor. Each copy takes one stripe of half a camera's 8K60 frame on its south edge, passes the flit chain and the register ring from its western neighbour to its eastern one, and leaves every third M7 track over its area free for your memory buses. This document says what you need to place, connect, clock, reset and time the copies.

Placement and abutment
----------------------

The copies abut with no gap. The chain and ring pins are on M4 on the west and east edges, and every east output lies on the same track as its matching west input, so the nets between copies are short straight stubs. Place the copies in the orientation of the LEF (R0), each one block width east of the last. The block's width is a multiple of 0.192 um, so the reserved M7 pattern, at x = 0.016 + 0.192k um from each copy's origin, continues across the row.

The LEF abstract obstructs M1 to M6 and M8 over the whole block. On M7 it holds 1,719 strips that cover everything but the reserved tracks, with ``DESIGNRULEWIDTH 0.032`` so that a wire on a reserved track keeps the ordinary 32 nm spacing to them. The supply pins ``VDD`` and ``VSS`` are 15 straps each on M9. Connect your grid to them over the whole block.

Connections
-----------

======================== ==================================================================================
Port                     Connection
======================== ==================================================================================
``pix_*``                the stripe splitter of this copy's camera, registered in its ``core_clk`` domain
``chain_in_*``           the western copy's ``chain_out_*``. Tie copy 0's ``chain_in_valid`` to 0
``chain_out_*``          the eastern copy's ``chain_in_*``. The last copy's go to the processor, which takes
                         one flit every cycle
``ring_in_*``            the western copy's ``ring_out_*``, or the ring master for copy 0
``ring_out_*``           the eastern copy's ``ring_in_*``, or back to the master from the last copy
``core_clk``             the ISP clock, 1.1 GHz, from one balanced tree for every copy
``ring_clk``             the configuration clock, 100 MHz, asynchronous to ``core_clk``
``core_rst_n``           one per camera or per copy, as software needs
``chain_rst_n``          one net for every copy, asserted together
``ring_rst_n``           one net for every copy, asserted together
``scan_en``, ``scan_*``  your test controller. Chains 0 to 6 shift on ``core_clk``, chain 7 on ``ring_clk``
======================== ==================================================================================

The ring master addresses a copy by its position: hop 0 is the first copy east of the master. It must time out a packet that does not return, because a copy in ``ring_rst_n`` drops packets. Software commits the two copies of one camera by a broadcast ``COMMIT`` with that camera's group, after it has written ``GROUP`` in each copy once after every ring reset.

Clocks and resets
-----------------

Both clocks must run while their resets are low. Hold each reset low for at least four cycles of its own clock. A port opens at the fourth rising edge of its clock after its reset pin rises. The reset pins are synchronized inside the block, so you can drive them from any clock or from a pad.

Timing at the boundary
----------------------

The functional Liberty models (``dpd_func_SS.lib``, ``_TT`` and ``_FF``) carry the block's clock latency, so you can time the block as a cell against your own clock tree. Each was written from the routed layout and its extracted parasitics with one corner loaded (SS, TT or FF), and its port setup, hold and clock-to-output agree with the extracted block within 4.3 ps (the limit is 10 ps). Time the top with propagated clocks and set the 5% early and late derates yourself: the models' clock-to-output and latency arcs carry no derate, while their setup and hold arcs include the block's own. With ideal clocks the timer strips the model's latency and reports about 49 ps more slack at SS than the copies have. Exceptions inside the block that use ``-through`` or ``-to`` are left out of the models, so they are slightly pessimistic.

========================== ===================================== ==========================================
Interface                  Budget inside the block               What is left for you
========================== ===================================== ==========================================
``pix_*``                  the rest of the cycle after 450 ps    450 ps from your register to the pin
``chain_*``, ``ring_*``    35% of the period in and out          30% of the period for the stub between copies
Resets, ``scan_en``        bounded at 909 ps                     asynchronous
========================== ===================================== ==========================================

Between two abutted copies the chain output register of the western copy drives the chain input register of the eastern copy through two pins and a stub of 0.48 um of M4. ``make two-copies`` times two copies on the models alone, with one balanced clock: the chain closes with 519 ps of setup and 162 ps of hold slack at SS and 686 ps and 86 ps at FF, and the ring with 154 ps and 79 ps of hold at SS and FF.

For scan shift, time the top with the shift models (``dpd_shift_SS.lib``, ``_TT`` and ``_FF``), written from the shift constraints with both clocks at 100 MHz. Leave ``scan_en`` free in your shift constraints, as the block's are: the models then hold its setup and hold to each clock, besides the setup and hold of ``scan_in`` and the clock-to-output of ``scan_out``. The chain, ring and pixel arcs are those of shift: a model written with ``scan_en`` held at 1 gave the same tables. Do not hold ``scan_en`` at 1 when you time the top in OpenSTA, because it then passes no rising edge through a clock gate whose test enable is 1, and the registers behind the gates lose their clock. The latency, derates and exceptions are as in the functional models.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/dpd/views`` from the routed layout: GDS, the netlist, SPEF, the SDC of each mode, the LEF abstract, the functional and shift Liberty models at SS, TT and FF, and the pin order (``dpd.pins``: edge, layer, position and direction of every pin, in order along each edge, then the supply straps). ``make check-views`` holds the LEF to the port list and the reserved tracks and the models to the extracted block. The LEF, the models and the pin order are also kept in ``views/``, and sign-off holds those copies equal to a fresh build. ``scan_en`` has arcs in the shift models only, because the functional constraints hold it at 0.
