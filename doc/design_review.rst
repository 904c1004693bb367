Design review
=============

The plan was read against the requirements for failures in ordinary operation, at the limits and mode changes, and in its budgets. Each finding below came with a worked failing case, and the plan and the interface document were changed as shown. The last column names the test or run that shows the fix. Bench runs are the ``+test=`` runs of ``tb/dpd_tb.sv``. Their results are in the README and ``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The kit's model of ``fakeram7_256x256`` ORs a write into the old word. Line 6 written over line 0 stores their OR, and the first line of a cell row ORs into old sums
     - high
     - The project's own model of the macro (a write replaces the word, ``rd_out`` unknown after a cycle without access), named as the macro's model in every simulation
     - ``workload`` (40 lines, two cell rows, bit-exact)
   * - 2
     - A stripe-wide window (64,800 cells) at confidence 255 weighs 16,524,000, which does not fit 23 bits
     - high
     - Window flit with a 9-bit disparity and a 24-bit saturating weight
     - ``tests/unit/merge_tb.sv``
   * - 3
     - At minimum vertical blanking, frame N's last cells and divisions finish after frame N+1 starts, so a snapshot taken at a frame edge mixes two configurations
     - high
     - The engine requests the snapshot after frame N's frame-end flit and loads it before frame N+1's first finished cell
     - ``config``
   * - 4
     - A window needs two 32-bit writes, and a snapshot between them gives a window that was never programmed
     - medium
     - ``COMMIT`` copies the working bank to the transfer bank, with a pending bit. Software commits last and waits for it
     - ``rect``
   * - 5
     - Copy 1 takes a hop-0 read, and copies 2 and 3 take it again, so the host reads copy 3's status
     - medium
     - Take only hop 0 with served clear, decrement every packet that is not taken, broadcast ignores hop
     - ``ring``
   * - 6
     - Holding one camera's copies in ``core_rst_n`` drops the other camera's pass-through flits
     - high
     - Pass-through on its own ``chain_rst_n``. ``core_rst_n`` empties only the local FIFO. The ring master times out
     - ``reset``
   * - 7
     - After power-up both banks hold random values and a random enable sends flits under a random copy ID
     - high
     - Working bank reset on ``ring_rst_n``, active bank on ``core_rst_n``. The node acknowledges only once a commit exists
     - ``idle``, four-state reset simulation
   * - 8
     - The hold multicycle on ``wd_in`` assumes no write at a load edge. In shift the write-data registers load every cycle, and a line one column past a word boundary gives two loads one cycle apart
     - medium
     - The wrapper holds ``ce_in`` low during shift. HBMIN derived from the line-end schedule
     - ``width``, the assertion in ``dpd_linebuf``, scan shift simulation. Shift mode now times ``scan_en`` to the SRAM enable gating too (``make scan-enable-report``, in ``run8`` and ``rel1``)
   * - 9
     - One row of eight SRAMs with 12 um channels needs about 804 nets through the cell pair's opening, against 708 tracks
     - high
     - Cell pair's channel widened to twice the line channels. Partials and finished sums cross the opening on narrow paths
     - Global route of the placed design, ``make channel-report``. The global routing stage now stops on any overflow, and its routes have none (``runs/overflow.rst``; the layout of ``run8`` and ``rel1``)
   * - 10
     - The middle line channel held 1,024 scan flops at about 70% density, near the 74% at which routing failed on this kit
     - medium
     - Gather and write-data registers placed below the SRAM row
     - ``make channel-report`` (22 to 37% in ``layout-1``). The placer put the registers at the top of the middle channel instead, where one gcell reaches 100% of its tracks at global routing without overflow (``runs/overflow.rst``; the layout of ``run8`` and ``rel1``)
   * - 11
     - 700 ps of logic per stage at SS leaves nothing for 80 ps skew, tree OCV and clock-gate enable setup
     - medium
     - RTL budget of about 630 ps a stage, 590 ps into clock-gate enables
     - ``make stage-paths`` (every unit over 140 ps to spare)
   * - 12
     - The limits hold no insertion delay or skew, and the sign-off clock figures leave out the SRAM clock pins
     - medium
     - The project's clock script measures insertion and skew over every sink, SRAM clock pins included
     - ``make clock-report`` at SS, TT and FF
   * - 13
     - A core reset shorter than two ring cycles lets the next status transfer complete on the old acknowledge
     - medium
     - After its reset the engine holds its requests low for 64 cycles and until it sees the acknowledge low
     - ``sweep`` (reset swept over both transfers)
   * - 14
     - A broadcast commit for one camera also commits, and after a ring reset disables, the other camera's copies
     - high
     - ``GROUP`` register (reset 0). A broadcast ``COMMIT`` acts only where ``GROUP`` equals its group field and is not 0
     - ``ring``
   * - 15
     - Unconfigured copies send frame-end flits under copy ID 0, which belongs to a real copy
     - high
     - A disabled engine sends no flit of any type. The snapshot request starts from the internal frame end
     - ``idle``
   * - 16
     - Static IR drop is checked only at the typical corner, while the limit holds at SS and FF, where 1 mW per SRAM is more current
     - medium
     - The grid is sized for SS and FF, and the drop is run at each of the three corners
     - Sign-off ``ir`` at TT, SS and FF
   * - 17
     - A full-frame window (129,283 cells at 255) saturates a 24-bit weight, and the division gives 31 for a disparity of 16
     - high
     - Weight accumulated in 25 bits and the sum in 34 bits. Only the flit field saturates
     - ``tests/unit/merge_tb.sv``, model self-check
   * - 18
     - "Commit taken" does not say which commit was loaded, so a later commit can replace one that was reported taken
     - medium
     - ``COMMIT`` carries a tag. The engine returns the tag that it loaded in ``STATUS``
     - ``rect``, ``ring``
   * - 19
     - Cells of low confidence (a texture just over the floor, a shallow cost curve) still enter the window sums, so a window over a mostly flat region reports their noise, and the processor has no way to leave them out (release 1.1)
     - medium
     - ``MIN_CONF`` (``CONF[15:12]``, reset 0): a cell enters the sums only at a confidence of at least 16 x ``MIN_CONF``. It takes effect through ``COMMIT``, and a frame keeps the value that was active at its first finished cell
     - ``config`` (ten ``MIN_CONF`` frames), ``ring``, ``tests/unit/merge_tb.sv``
   * - 20
     - Every release answers every address alike, so a driver cannot learn whether a copy takes ``MIN_CONF`` (release 1.2)
     - low
     - ``REVISION`` (0x07, read-only, 0x12 in release 1.2), made in the metal layers of 1.1 alone. Releases 1.0 and 1.1 answer a read of 0x07 with error 1, and ``doc/integration.rst`` tells the driver how to use this
     - ``ring`` (reads after the ring reset, in mid-traffic, beside 0x06 and 0x08, writes), ``reset``, ``tests/unit/ring_tb.sv``
   * - 21
     - A new synthesis for the 1.4 GHz grade lets the pin placer put the 21 pixel pins where the new netlist pulls them (one RTL fix of the cost array moved the 16 pixel data pins by about 80 um), so the grade's abstract and pin order would differ from release 1.0's
     - high
     - The floorplan places every pin of the grade at its position in release 1.0's abstract (``PIN_POSITIONS_LEF``), a setting that 1.0's floorplan never sets
     - ``make check-abstract-floorplan GRADE=1400`` (CI) and ``make check-abstract GRADE=1400`` after routing, ``make check-layout-hash`` of releases 1.0 to 1.2 in the same run
   * - 22
     - The shift constraints bound the crossings at 909 ps in five ``set_max_delay`` commands, so a grade that changed only the functional file would fail the bound in shift, and editing the base files in place could move release 1.0's DEF hash
     - medium
     - Both mode files take the period from one setting (``DPD_CORE_PERIOD``, default 909 ps) and bound the crossings at that period. The grade sets 714 ps
     - Timing sign-off of the grade, ``sdc`` items in both modes, and the DEF hashes of the three releases
   * - 23
     - The grade cannot keep release 1.1's spare cells, because the spare script centres its clusters on the placement that it finds and 1.2's edit names nets and pins of 1.1's netlist
     - medium
     - The grade places its own spares with the same script, kinds, density and reach bound, and a later fix of the grade is an ECO on its own layout
     - ``make check-spares GRADE=1400``
   * - 24
     - With the bench locked, an RTL change for timing would be shown equal to 1.2 only by a bench that reaches 98.8% of branches, and a new surviving mutant could not get a better test
     - medium
     - An RTL change of the grade is a patch on release 1.3's patched sources, proved sequentially equal to release 1.3's RTL at the ports from reset with free inputs before layout. None was needed: the grade's sources equal release 1.3's file for file
     - ``make check-grade-source GRADE=1400`` and the grade's function sign-off
   * - 25
     - The plan had the sign of the starting slack wrong: release 1.2 uses 775.4 ps of 909, so a 1.25 GHz grade would already close
     - low
     - The grade runs at 1.4 GHz (714 ps), with a per-stage budget of about 445 ps
     - ``make grade-bar GRADE=1400`` (1.2's layout at 714 ps, WNS -71.7 ps) and the grade's stage table by unit (``runs/grade-1400.rst``)
   * - 26
     - With a gate in each SRAM wrapper, every macro clock pin sits on a gated net of its own. The clock-tree stage took each SRAM pin off its net, stopped with "the SRAMs are on more than one clock net", and found the start of its SRAM tree from the root net. Removing that stop would wire the macro pins to the SRAM tree around the gates, so that every edge would reach the macros again while the clock report still passed
     - high
     - The SRAM tree's sinks are the gates' clock inputs, found as the driver of each macro's clock pin. Each gate is placed beside its leaf buffer, and the gate size and chain length are chosen on the arrival at the macro pins through the gate, at SS and FF
     - ``make clock-report GRADE=lowpower`` over every sink, the gated SRAM pins included, and the gated nets' toggle counts from the workload (``runs/lowpower.rst``)
   * - 27
     - A gate enabled by the read term alone drops every line-SRAM write edge, while ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` still come from the same registers in both designs. A miter that compares only those four pins passes, and the census then reads stale lines. It would also compare ``wd_in`` on reads, where the value is free
     - high
     - At every core edge the miter compares, for each macro, whether the edge reached it with ``ce_in`` high. On an access it compares ``addr_in`` and ``we_in``, and on a write ``wd_in``. Read data after an edge without an access is a free input of each copy
     - ``make seq-equiv GRADE=lowpower``, and ``make seq-equiv-fail GRADE=lowpower`` on a copy whose line-SRAM gates take the read term alone
   * - 28
     - A proof "from reset with free inputs" leaves ``scan_en`` free. A gate on a window-merger or finalizer register then reloads that register in a mid-frame cycle with ``scan_en`` at 1 (the gate's test enable), where release 1.2's enable mux holds it, so a patch that is correct in function mode fails the proof
     - medium
     - The proof holds ``scan_en`` at 0, as sign-off's own equivalence does. Scan shift is covered by the scan shift simulation of the final netlist
     - ``make seq-equiv GRADE=lowpower`` and ``make scan GRADE=lowpower``
   * - 29
     - The plan asked for the cell SRAMs' write data to be held around the write edge by RTL, to remove their hold buffers. It is already held (assertions ``low_data_hold`` and ``high_data_hold``), and the buffers came from the constraints, whose one-cycle-early hold on ``wd_in`` covered only the line SRAMs. An RTL write-data register would add about 500 flip-flops and change ``wd_in`` on the last line of a cell row, where the SRAM is read and not written
     - medium
     - Both mode constraints of the low-power build check hold on the cell SRAMs' ``wd_in`` one cycle early, by a setting that no release sets (``DPD_CELL_WD_HOLD``), with those assertions as the reason. The RTL does not change for it
     - Hold buffers on the cell SRAMs' ``wd_in``, 2,118 before and none after (``runs/lowpower.rst``), hold at SS, TT and FF in the whole sign-off, and the assertions in the bench
   * - 30
     - Each of the west and east edges carries 91 pin slots (41 chain pins, a gap, 49 ring pins) at 12 M4 tracks (0.576 um), a column 51.84 um tall, where the compact build's strip below the SRAM halo is 39.12 um (1.08 to 40.20 um). Centred as the floorplan centred it, the lowest pin would land at -5.28 um and the highest at 46.56 um, in the SRAM row. Placed at release 1.0's recorded heights (14.16 to 66.0 um), 45 ring pins per edge would sit beside ``u_lb0`` and ``u_cs1`` and reach the strip only over the macros or through a 0.84 um gap. Neither way of the script placed the south pins at release 1.0's positions and the edge pins at new heights
     - high
     - The compact build places the edge pins at 8 M4 tracks (0.384 um), a column of 34.56 um with centres from 3.372 to 37.932 um, and takes the south-edge pins from release 1.0's abstract, both by a setting that no earlier build sets (``SOUTH_PIN_POSITIONS_LEF``, ``EDGE_PIN_PITCH``), so their DEF hashes hold
     - ``make check-abstract GRADE=compact`` (every west and east pin below the SRAM halo, each east output on its west input's layer, track and height) and ``make check-abstract-fail GRADE=compact`` on a copy with one east pin moved by a track; ``make two-copies GRADE=compact``
   * - 31
     - The compact outline is 2.61:1 at about 68% of the core at the floorplan, where the requirements set 2:1 at 52% for the block and ``make check-floorplan`` held every die to 2:1 and that utilization, so the build would fail its own floorplan check in CI, and nothing said that the outline is the build's own target rather than a relaxed one
     - medium
     - The plan states the compact outline (330.048 x 126.360 um, 2.61:1, about 68% at the floorplan) as the build's own target, with the die area in its locked limits. ``check-floorplan`` takes the outline, aspect and utilization as settings (``grade/compact/grade.mk``), and releases 1.0 to the low-power build keep 2:1 at 52%
     - ``make check-floorplan GRADE=compact``, and ``make check-floorplan-outline-fail GRADE=compact``, which must fail on release 1.0's placed layout with the build's settings
   * - 32
     - The closure of the ``col_first`` survivor had the project's mutant check apply the mutant to the new input bench. That check copies the RTL, applies the patch and ends in an equivalence or miter verdict. It runs no bench, and sign-off's own draw runs only the top-level bench, so a record that the check failed the input bench would be false
     - medium
     - A failing-copy target applies the mutant's patch to a copy of the RTL and fails when the input bench passes on it. The mutant's proof at the block's ports stays undecided, and is recorded so
     - ``make units`` (the input bench on the RTL) and ``make units-fail``, whose input bench must fail on ``tests/cases/mutants/col_first_idle_inverted.patch``
   * - 33
     - A proof of ``floor_held`` with every input free leaves ``scan_en`` free. The active bank's gate takes ``scan_en`` as its test enable, so it loads the free transfer floor in the edge after ``cell_done``, a counterexample two cycles long. With the miters' stand-in, which passes the clock on, the clean design fails as well, and the fault that adds ``cell_done`` to the gate's enable changes nothing
     - high
     - The proof holds ``scan_en`` at 0 as the interface requires in function, asserts reset up to the first edge, takes the kit gate's model for every ``dpd_clock_gate``, and connects ``cell_done`` and the core reset as the top does. These are stated as its assumptions
     - ``make floor-held-proof``, and ``make floor-held-proof-fail`` with ``tests/faults/floor_moves_after_cell.patch``
   * - 34
     - The texture is the accumulator's high total, which changes when beat 9 reaches the accumulator's last stages, while the last sums come from beat 15. With the accumulator's beat inputs free, beat 9 right after beat 15 moves the texture in the cycle after the last sums. Beats arrive in order only because the cost array's counter counts from beat 0 to the last beat after each request, and the accumulator's ``beats_in_order`` assertion, which states it, is left out of every proof
     - high
     - The proof's scope holds the cost array, with its lanes and its beat handover, ahead of the accumulator, and leaves the cost array's inputs free, so no handover rule is assumed
     - ``make floor-held-proof`` over that scope
   * - 35
     - The only failing copy named, the fault that loads the active bank at a cell's last sums, moves the floor alone. A proof whose texture half proved nothing would still fail on it
     - medium
     - A second fault moves the texture after the last sums (``tests/faults/texture_moves_after_cell.patch``, the high total taking the row's texture one cycle after the last sums). Each fault must end in a counterexample to its own half of the property
     - ``make floor-held-proof-fail``
   * - 36
     - The low-power patches leave the crossing, the accumulator and the cost array alone, so the invariant holds there as in 1.2. The survivor's miter, the invariant's only user, had never run on the gated finalizer, whose stand-in gates do not model it, so a record that the survivor is closed in the low-power and compact builds would be wrong
     - medium
     - The survivor's miter runs on the low-power build's gated finalizer with the kit gate's model and the clock as a signal, and its outcome is recorded for each source
     - ``make mutant-proofs MUTANT_NAMES=side_capture_inverted`` on 1.2's sources, ``make floor-held-proof GRADE=lowpower``, ``make side-capture-gated-proof GRADE=lowpower`` and its failing copies ``make side-capture-gated-proof-fail GRADE=lowpower``
   * - 37
     - Found by the input unit bench, which was written from the plan's table "Input to line buffer": the table put the ``frame_end`` token at the frame's end, HBMIN after the last flush column, where the RTL and the line buffer put it in the cycle after that column, 31 cycles earlier. The table also gave ``col_line`` up to H+2, which 13 bits cannot hold for frames of 8,190 and 8,191 lines
     - low
     - The table gives the RTL's timing and says modulo 8,192. Nothing moves at the ports: error flags reach the merger directly while the token takes 43 cycles to get there, so a frame's flags are still taken after its end, and no cell uses the wrapped flush rows. The RTL does not change
     - ``make units`` (the input bench checks the token's cycle, and the frame's end through ``early_sof``)
   * - 38
     - Found after release 1.2: a frame that starts in the cycle after an abort corrupts the aborted frame's last cell. The lanes' boundary follows the column phase of the new frame's first columns, and a boundary inside the last handover of the aborted frame reloads the partials still shifting out. Inside a frame HBMIN keeps the boundaries clear, after an abort nothing did. SHIFTS of 28 to 32 are hit
     - high
     - The cost array holds off any boundary from the cycle before a handover's load until the chain has shifted its last pair (``doc/plan.rst``, Census and cost array). Release 1.3
     - ``make bench ECO=frame_ends`` (``close_aborts`` run), ``make units ECO=frame_ends`` (cost array bench, aborts 1 to 5 columns after a cell's last column with the next frame 1 to 20 cycles later)
   * - 39
     - Found after release 1.2: frames that end less than 6 cycles apart. The merger spent 6 cycles on each abort and counted waiting aborts in 8 bits, which wrap; frame-end flits came more than 128 cycles after their frame's end and frame ends were lost (144 counted of 400)
     - high
     - A 128-entry queue holds every frame from its end, and an aborted frame makes its frame-end flit in one cycle, also straight after the frame before. The worst wait is 108 cycles from the frame's end (``doc/plan.rst``, Frame ends). Release 1.3
     - ``make bench ECO=frame_ends`` (``errors`` and ``close_aborts`` runs), ``make units ECO=frame_ends`` (merger bench: bursts of 400, gaps of 1 to 6 cycles, bursts behind a frame with eight windows, the latency bound)
   * - 40
     - Found after release 1.2: an error of the next frame raised before the frame before has made its frame-end flit is reported with that frame, and its own flit shows none. The interface allowed it for 128 cycles, against the model and the rule that every aborted frame reports its own flag
     - high
     - The input unit closes each frame with the flags raised since the frame before ended, and the merger's queue carries them to the frame's own flit. Only ``fifo_overflow`` may come later. The interface's Protocol errors, the model's description and the cases now hold flags 0 to 6 to their own frame. Release 1.3
     - ``make bench ECO=frame_ends``, ``make units ECO=frame_ends`` (input bench: ``frame_close`` and ``frame_flags`` every cycle)
   * - 41
     - The constraints said that the SRAMs take twice the derate. ``set_timing_derate -cell_delay`` scales the macro's clock-to-output and not its setup and hold checks, which would need ``-cell_check``
     - low
     - The comment in both mode constraints says what is derated; the derate is unchanged
     - Reading ``constraints/func.sdc`` and ``constraints/shift.sdc``, Derates

Rechecked figures
-----------------

The same reading recomputed these and found them sound: 3,878 columns in 243 SRAM words, the 8K line period, the 19-column halo against shifts of -16 to +15 and the census radius, two SRAM accesses in 16 cycles at most, the sum widths, the 10-bit cell disparity, the 16-entry FIFO in the four-copy case, the SRAM read path (about 300 of 909 ps), the area (51.6% at 340 x 170 um), pins per edge and the periods and port budgets of the limits.

For the low-power build the reading recomputed these and found them sound: the SRAM clock-edge energy of 1.345 pJ on each edge, with no enable condition, about 23.7 mW for eight SRAMs at 1.1 GHz, the gate passing exactly the access edges because ``ce`` is registered a cycle ahead, read data used only in the cycle after a read, every ``ce`` cleared by a core reset, ``ce_in`` low in shift, and the drop falling with the power. Its estimate of 0.68 SRAM accesses per cycle measured 0.644 on the workload.

For the compact build the reading recomputed these and found them sound: the outline arithmetic (41,705 um2, 18 x 2.160 um off the height, 460 rows, the SRAM origin on an M4 track at 41.28 um), the unchanged channels and reserved-track pattern, about 40% density of the free rows against a placement density of 0.60, a horizontal demand of about 400 long wires at the worst cut against about 1,000 M4 and M6 tracks, a drop about twice the low-power build's 0.5%, power of 33.4 mW against 40.0 mW, and 429 ps for the pixel input path after its 450 ps input delay and 30 ps uncertainty. It also found that the spare-cell tiles fall to three rows of 41.4 um at the new height, whose diagonal and the legalizer's allowance exceed the script's 70 um reach bound, so the build keeps four rows (``SPARE_TILE_ROWS``), and that the abstract check must fail on a south pin moved by a track and on a reserved M7 track blocked as well.
