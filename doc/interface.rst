Innisfail-DPD interface
=======================

The ``dpd`` block takes one pair of 8-bit companded samples per ``core_clk`` cycle from the two halves of a dual-pixel sensor, and sends one result flit for each 16x16 cell of the frame, one flit for each programmed window and one flit at the end of the frame. You configure it over a register ring that runs on ``ring_clk``. This document gives everything that is visible at the ports and in the registers. The reference model in ``model/`` follows it bit for bit.

``SHIFTS`` is the number of horizontal shifts scored, an even number from 24 to 32 (default 32). Shift index ``s`` runs from 0 to ``SHIFTS - 1`` and stands for the displacement ``d = s - SHIFTS/2`` in pixels.

Ports
-----

=================== ===== ===== ====== ========== ==============================================
Port                Dir   Width Edge   Clock      Function
=================== ===== ===== ====== ========== ==============================================
``core_clk``        in    1     S                 engine and chain clock
``ring_clk``        in    1     S                 register ring clock
``core_rst_n``      in    1     S      async      engine reset, low active
``chain_rst_n``     in    1     S      async      chain pass-through reset, low active
``ring_rst_n``      in    1     S      async      register ring reset, low active
``pix_valid``       in    1     S      core_clk   a pixel pair is present
``pix_left``        in    8     S      core_clk   left half-image sample
``pix_right``       in    8     S      core_clk   right half-image sample
``pix_sof``         in    1     S      core_clk   first pixel of a frame
``pix_sol``         in    1     S      core_clk   first pixel of a line
``pix_eol``         in    1     S      core_clk   last pixel of a line
``pix_eof``         in    1     S      core_clk   last pixel of a frame
``chain_in_valid``  in    1     W      core_clk   a flit from the western copy
``chain_in_flit``   in    40    W      core_clk   flit from the western copy
``chain_out_valid`` out   1     E      core_clk   a flit to the eastern copy
``chain_out_flit``  out   40    E      core_clk   flit to the eastern copy
``ring_in_valid``   in    1     W      ring_clk   a ring packet from the west
``ring_in_data``    in    48    W      ring_clk   ring packet from the west
``ring_out_valid``  out   1     E      ring_clk   a ring packet to the east
``ring_out_data``   out   48    E      ring_clk   ring packet to the east
``scan_en``         in    1     S                 scan shift enable (0 in functional mode)
``scan_in``         in    8     S                 scan chain inputs
``scan_out``        out   8     S                 scan chain outputs
=================== ===== ===== ====== ========== ==============================================

Every input is sampled and every output is launched on the rising edge of its clock. The chain and ring ports are registered directly at the port, so a neighbouring copy sees a full-cycle path. Scan chains 0 to 6 hold ``core_clk`` flip-flops and chain 7 holds the ``ring_clk`` flip-flops. In functional mode ``scan_en`` must be 0 and ``scan_out`` carries no information.

Pixel stream
------------

Frame format
~~~~~~~~~~~~

A frame is H lines of W pixel pairs. Each line is one contiguous burst: ``pix_valid`` is high from the cycle with ``pix_sol`` to the cycle with ``pix_eol``, inclusive. ``pix_sof`` comes with ``pix_sol`` on the first pixel of the frame, and ``pix_eof`` comes with ``pix_eol`` on the last. The flags are read only in cycles with ``pix_valid`` high. The stream never stalls.

=============== ========================= ==================================================================
Item            Value                     Note
=============== ========================= ==================================================================
W               54 to 4,096               set by the first line of the frame; every line must match it
H               1 to 8,191                set by ``pix_eof``; frames of fewer than 16 lines give no cells
HBMIN           32 cycles                 idle cycles (``pix_valid`` low) between a line's last pixel and the next line's first
VBMIN           3 x (W + HBMIN) + HBMIN      idle cycles between a frame's last pixel and the next frame's first
=============== ========================= ==================================================================

After ``pix_eof`` the engine runs three flush lines of W columns internally, each after HBMIN idle cycles, and is ready for the next frame HBMIN cycles after the last flush column. VBMIN is that time. A full 8K stripe of 3,878 columns therefore has a line period of 3,910 cycles at HBMIN.

Columns 0 to 18 and W-19 to W-1 of each line are halo. They feed the census and the shifted right image but get no cell of their own.

Protocol errors
~~~~~~~~~~~~~~~

Every protocol error aborts the current frame. The engine then ignores the pixel ports until a pixel with ``pix_sof`` and ``pix_sol`` arrives while it is idle. An aborted frame sends the cell flits that were finished before the abort (a prefix of the flits that the complete frame would have sent, in the same order), no window flit, and one frame-end flit with the error's flag set. Cell (r, c) is finished when column 36 + 16c + SHIFTS/2 of line 16r+18 arrived before the cycle that aborted the frame. No flush lines run after an abort, and the frame counts as ended.

===== ============== ====================================================================================
Flag  Name           Cause
===== ============== ====================================================================================
0     short_line     ``pix_eol`` before column W-1 (line 1 onwards)
1     long_line      a pixel in column W (no ``pix_eol`` at column W-1), or a first line longer than 4,096
2     valid_gap      ``pix_valid`` low after ``pix_sol`` and before ``pix_eol``
3     missing_sol    ``pix_valid`` high inside a frame but outside a line, without ``pix_sol``
4     missing_eol    ``pix_sol`` inside a line
5     bad_frame      a first line shorter than 54 columns, a frame of more than 8,191 lines, ``pix_sof`` inside a frame, or ``pix_eof`` without ``pix_eol``
6     early_sof      ``pix_sof`` during the flush lines or the blanking after them
7     fifo_overflow  a local flit was dropped because the chain FIFO was full
===== ============== ====================================================================================

A ``pix_sof`` that causes ``bad_frame`` or ``early_sof`` starts no frame. An ``early_sof`` does not abort the frame being flushed. A pixel without ``pix_sof`` during the flush lines or the blanking after them is ignored and raises no flag. The pixels of a frame that was never started are ignored and send nothing.

A frame ends at its aborting pixel, or VBMIN cycles after its last pixel, so an ``early_sof`` is reported with the frame being flushed. The frame-end flit is made less than 128 cycles after the frame's end. It reports the flags raised after the previous frame's end up to its own end, except ``fifo_overflow``, which goes in the first frame-end flit made after the drop.

Results
-------

Census and cost
~~~~~~~~~~~~~~~

For a centre pixel at column x and row y of one half-image, the census descriptor has 48 bits, one for each neighbour in the 7x7 window around it, taken row by row from the top-left (dy = -3, dx = -3) to the bottom-right (dy = +3, dx = +3) with the centre skipped. Bit i is the i-th neighbour in that order, and it is 1 when the neighbour's sample is less than the centre's. A neighbour in a row outside the frame (row below 0 or at H and above) gives 0. Columns are never outside the frame for any result.

``CL(x, y)`` and ``CR(x, y)`` are the left and right descriptors. The cost of shift s at a pixel is

``cost(x, y, s) = popcount(CL(x, y) XOR CR(x + s - SHIFTS/2, y))``, from 0 to 48.

The texture of a pixel is ``|L(x+1, y) - L(x-1, y)|`` of the left samples, from 0 to 255.

Cells
~~~~~

Cell (r, c) covers rows 16r to 16r+15 and columns 19+16c to 34+16c. A frame has ``floor(H/16)`` cell rows of ``floor((W - 38)/16)`` cells (1 to 253 cells, 0 to 511 rows). For every cell the engine sums ``S(s)``, the cost of shift s over its 256 pixels (0 to 12,288, 14 bits), and ``T``, the texture over its 256 pixels (0 to 65,280, 16 bits).

Each finished cell gives one result:

1. ``s0`` is the smallest s at which ``S(s)`` is least. ``edge`` is 1 when ``s0`` is 0 or ``SHIFTS - 1``.
2. If ``edge`` is 0: ``cm = S(s0-1)``, ``c0 = S(s0)``, ``cp = S(s0+1)`` and ``curv = cm + cp - 2*c0`` (0 to 24,576). ``offset = trunc(8*(cm - cp) / curv)`` when ``curv`` is not 0, else 0. Because ``s0`` is the first least sum, ``cm`` is greater than ``c0``, so ``curv`` is at least 1 and the offset lies from -7 to +8.
3. If ``edge`` is 1: ``offset = 0`` and ``curv = 0``.
4. ``disparity = 16*(s0 - SHIFTS/2) + offset``, in sixteenths of a pixel, from -256 to +240.
5. ``confidence = min(255, (curv * GAIN) >> SHIFT)``, and 0 when ``edge`` is 1 or ``T < TEXTURE_FLOOR``.

``trunc`` rounds toward zero.

Windows
~~~~~~~

Window k (0 to 7) covers cells with ``COL0 <= c <= COL1`` and ``ROW0 <= r <= ROW1`` from its two registers. A finished cell enters the sums of the windows that contain it only if its confidence is at least ``16 x MIN_CONF`` (``CONF[15:12]``). Cell flits still carry every cell. ``MIN_CONF`` at 0, its reset value, takes every cell. For every enabled window the engine sums, over the finished cells inside it that reach this floor, the weight ``Wsum = sum(confidence)`` (25 bits: 129,283 cells of 255 at most) and ``Dsum = sum(confidence * disparity)`` (34 bits, signed). After the frame's last cell, window k's disparity is ``trunc(Dsum / Wsum)`` (9 bits, signed), or 0 when ``Wsum`` is 0, as it is for a window whose every cell falls below the floor. The flit carries ``min(Wsum, 16,777,215)`` as its weight. An aborted frame sends no window flit.

Flits
~~~~~

======= ===================== ====================== ===================================
Bits    Cell flit             Window flit            Frame-end flit
======= ===================== ====================== ===================================
39:38   0                     1                      2
37:36   copy ID               copy ID                copy ID
35:27   cell row r            35:33 window k         35:20 frame count
26:19   cell column c         32:24 disparity        19:8 zero
18:9    disparity (signed)    23:0 weight            7:0 error flags
8:1     confidence
0       edge
======= ===================== ====================== ===================================

Type 3 is never sent. A frame sends its cell flits in row order and column order, then one window flit for each enabled window in index order, then its frame-end flit. The frame count is the number of frames ended since the last core reset, this one included, modulo 65,536. The error flags are those of Protocol errors, raised since the previous frame ended (or the core reset).

While ``ENABLE`` is 0 the engine still tracks frames, counts them and reports status, but it sends no flit of any kind. A frame's flits use the configuration that was active at its first finished cell. A frame without one uses the configuration active when each of its flits is made (see Configuration timing).

Flit chain
----------

Copies are chained west to east. ``chain_in`` of copy 0 is tied off by the integrator, and ``chain_out`` of the last copy goes to the processor, which takes a flit every cycle. There is no back-pressure.

A flit from the west is registered at ``chain_in``, registered again at ``chain_out``, and is seen by the eastern copy at the second rising edge after this copy sampled it: the pass-through latency is 2 cycles. Pass-through flits always win. A local flit waits in a 16-entry FIFO and is sent in the first cycle in which no pass-through flit needs the output register. Local flits leave in the order in which they were made.

A local flit that finds the FIFO full is dropped, sets ``fifo_overflow`` in the next frame-end flit and the sticky bit ``STATUS.overflow``, and counts in ``OVERFLOW``. No pass-through flit is ever lost. The plan shows that four copies in a row need at most 11 entries.

Register ring
-------------

Packets
~~~~~~~

A ring packet is one 48-bit beat with ``ring_*_valid`` high.

======= ============ ====================================================
Bits    Field        Meaning
======= ============ ====================================================
47      served       a node has taken the packet
46      error        a node could not carry out the access
45:42   hop          node count to the target
41      broadcast    a write to every node
40      write        1 for a write, 0 for a read
39:32   address      register address
31:0    data         write data, or read data on return
======= ============ ====================================================

Each node registers a packet at ``ring_in``, changes it as below, and registers it at ``ring_out``: a packet leaves 2 ``ring_clk`` cycles after it arrived, whether taken or not.

- An addressed packet (broadcast 0) with hop 0 and served 0 is taken: served becomes 1 and the access is made. A read puts the register's value in data. A write to an address that is not in the map or is read-only, and a read of an address that is not in the map, set error to 1 and change nothing; the packet is still served.
- Every other addressed packet passes with its hop decremented by one, modulo 16.
- A broadcast write lands in every node and sets served. A broadcast write to an address that is not writable sets error in that node. A broadcast read sets error and is not served. The hop of a broadcast packet is not changed.
- A broadcast write of ``COMMIT`` acts only in a node whose ``GROUP`` is not 0 and equals the packet's group field. A node where it does not act passes it unchanged.

A copy's address is therefore its position east of the master's entry point. A packet that returns with served 0 was taken by no copy. While ``ring_rst_n`` holds a node in reset, ``ring_out_valid`` is low and packets that reach it are lost, so the master needs a time-out.

Register map
~~~~~~~~~~~~

Unlisted bits read as 0 and are ignored on write. Every register but ``REVISION`` resets to 0. ``REVISION`` is a constant, which no reset changes.

============= ========= ====== ================================================================================
Address       Name      Access Fields
============= ========= ====== ================================================================================
0x00          CTRL      RW     [0] ENABLE, [5:4] COPY_ID
0x01          CONF      RW     [7:0] GAIN, [11:8] SHIFT, [15:12] MIN_CONF, [31:16] TEXTURE_FLOOR
0x02          COMMIT    RW     write: [7:0] tag, [11:8] group (broadcast only). read: [7:0] last tag written, [8] pending, [9] snapshot held
0x03          GROUP     RW     [3:0] commit group of this copy, 0 for none
0x04          STATUS    RO     [15:0] frame count, [23:16] loaded tag, [24] loaded, [25] overflow
0x05          ERRORS    RO     [7:0] error flags seen since the core reset, [31:16] frames ended with an error
0x06          OVERFLOW  RO     [15:0] local flits dropped
0x07          REVISION  RO     [7:4] major release number, [3:0] minor release number (0x13 in release 1.3)
0x10 + 2k     RECTk_COL RW     [7:0] COL0, [15:8] COL1, [31] window enable (k = 0 to 7)
0x11 + 2k     RECTk_ROW RW     [8:0] ROW0, [24:16] ROW1 (k = 0 to 7)
============= ========= ====== ================================================================================

CTRL, CONF and the RECT registers form the working bank. The engine never reads it directly.

Committing a configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``COMMIT`` records its tag and sets ``pending``. The node then copies the whole working bank and the tag into the transfer bank, at the first ``ring_clk`` edge at which the engine is not reading the transfer bank, and clears ``pending`` and sets ``snapshot held`` in the same edge. Once ``pending`` reads 0, you can rewrite the working bank without changing that snapshot. Writes that arrive while ``pending`` is 1 join the snapshot.

The engine asks for a snapshot after every frame end and once after its own reset. The request stays open until the node holds a snapshot, and the engine then loads the transfer bank into its active bank. If a cell of a newer frame begins its fit first, the engine withdraws the request and asks again at the next frame end. A cell begins its fit when its last sums are complete, so every cell is computed with one configuration. After a load it returns the tag in ``STATUS``, with ``loaded`` set.

To change a copy's configuration:

1. Write its registers.
2. Write ``COMMIT`` with a new tag (addressed, or broadcast with the group of the copies that you are changing).
3. Read ``COMMIT`` until ``pending`` is 0 before you write again.
4. To know that the engine uses it, read ``STATUS`` until the loaded tag equals your tag.

A later commit can replace a snapshot that the engine has not loaded yet. If every configuration must be applied, wait for step 4 before the next commit.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Every field of the active bank is first used at the first finished cell of a frame, 18 lines after its first pixel. A snapshot committed (``pending`` 0) before the last pixel of frame N is therefore active for the whole of frame N+1 if that frame has a finished cell, at any blanking from HBMIN and VBMIN up, and never changes in the middle of a frame. Frame N's window flits and frame-end flit still use frame N's configuration. An aborted frame without a finished cell that ends less than 67 ``core_clk`` cycles plus 3 ``ring_clk`` cycles after frame N's end can still send its frame-end flit with frame N's configuration.

Status
~~~~~~

``STATUS``, ``ERRORS`` and ``OVERFLOW`` are a mirror in the ring domain of counters in the engine. The engine sends a new copy after every change. A read shows a value that was true in the engine at most 10 ``ring_clk`` cycles plus 6 ``core_clk`` cycles earlier. The engine counts a frame in ``STATUS`` and ``ERRORS`` when it makes the frame-end flit, and sets each flag of ``ERRORS`` when the flag is raised. After ``ring_rst_n`` the mirror reads 0 until the engine sends a change. After ``core_rst_n`` the counters restart from 0. A read can show their values from before the reset until 67 ``core_clk`` cycles plus 3 ``ring_clk`` cycles after the reset pin rises.

Revision
~~~~~~~~

``REVISION`` gives the release of the design, and reads 0x13 in release 1.3 (0x12 in release 1.2). A read of it is served with error 0 from the first packet that the node takes after ``ring_rst_n``, and neither ``core_rst_n`` nor ``ring_rst_n`` changes it. A write to it, addressed or broadcast, sets error and changes nothing, as for every read-only register. Releases 1.0 and 1.1 have no register at 0x07, so there a read of it returns error 1. ``doc/integration.rst`` says how a driver uses this.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================ ===================================================================================
Case                                             Outcome
================================================ ===================================================================================
Ring write to the working bank during a snapshot The engine loads the transfer bank, which the write does not touch
load
Commit while the engine reads the transfer bank  The copy waits until the read is over (``pending`` stays 1), then the next request
                                                 loads it
Two commits before a copy                        One copy is made, with the second tag and all writes up to it
Working bank write in the ``ring_clk`` edge      The write joins the copy. So does a write in the ring cycle right after a ``COMMIT``
that makes the copy                              write while the engine is not reading the transfer bank, because the copy is made in
                                                 the edge that takes it. A write in a later edge stays out of the copy
Commit while the engine is in reset              The copy is made at once, and the engine loads it at its first request after reset
Broadcast commit reaching copies at different    Each copy takes it on its own ring cycle. Copies can take it at different frame ends
times                                            if a frame end falls between, so commit at least 8 ring cycles times the number of
                                                 copies before the frame end if copies must change together
Pass-through flit and local flit in one cycle    The pass-through flit is sent, the local flit waits in the FIFO
Local flit made while the FIFO is full           The new flit is dropped and counted, the FIFO contents leave unchanged
Status change during a status transfer           The next transfer carries it
================================================ ===================================================================================

Resets
------

Each reset pin is asserted asynchronously, synchronized by two flip-flops in its own clock domain and used as a synchronous reset inside. Its clock must run while it is low. Only control registers and the configuration banks are reset. Data registers and the SRAMs keep whatever they held.

================ ============================================= ================ ========================================
Reset            Clears                                        Minimum length   Ports closed while low
================ ============================================= ================ ========================================
``core_rst_n``   pixel framing, line buffer control, cost and  4 ``core_clk``   ``pix_*``, local flits
                 cell control, finalizer, window merger,       cycles
                 local FIFO, counters, active bank (enable 0),
                 engine side of both handshakes
``chain_rst_n``   chain input and output registers             4 ``core_clk``   ``chain_in_*``, ``chain_out_valid`` low
                                                               cycles
``ring_rst_n``   ring node, working bank, ``GROUP``, commit    4 ``ring_clk``   ``ring_in_*``, ``ring_out_valid`` low
                 state, status mirror, node side of both       cycles
                 handshakes
================ ============================================= ================ ========================================

A port can still take input and launch output at the first three rising edges of its clock after its reset pin falls, and is closed from the fourth. It reopens at its clock's fourth rising edge after its reset pin rises: a pixel, flit or packet sampled at that edge or later is taken. ``chain_out_valid`` and ``ring_out_valid`` stay low until then. After ``core_rst_n`` the engine waits for a ``pix_sof``.

Each reset acts alone:

- ``core_rst_n`` stops this copy's flits and empties its FIFO. Flits of other copies keep passing, because the pass-through runs on ``chain_rst_n``. The ring node keeps the working bank and transfer bank, and the engine asks for a snapshot after the reset.
- ``chain_rst_n`` is asserted on every copy together by the integrator. A flit inside the pass-through registers is lost. Local flits wait in the FIFO and are sent after the reset.
- ``ring_rst_n`` is common to every copy. The engine keeps running on its active bank. The transfer bank has no reset, so a ring reset never changes it under a load, but no snapshot is held until the next commit.

After ``core_rst_n`` the engine holds both of its requests low for 64 ``core_clk`` cycles, and then until it sees the node's acknowledge low, before it starts a new transfer. A reset of the engine shorter than a ring cycle therefore never completes a transfer on the node's old level. The node needs no such wait: after ``ring_rst_n`` it holds no snapshot until the next commit, and the engine's status hold register does not change while its request is high.
