Function sign-off
=================

``make signoff-function`` (design, bench, coverage, mutants) passed on the tree of commit ``ad9702d`` in 3.5 minutes. The bench runs took 7.1 s together, with ``FIGURE line_period_cycles 3910`` and ``FIGURE chain_latency_cycles 2`` from the workload. Coverage reached 99.5% of lines and 98.0% of branches.

The errors run
--------------

The errors run first failed. Frame 18, a clean frame with eight windows, ended exactly VBMIN before frame 19, which aborted 40 cycles after its first pixel:

.. code-block:: text

   errors: core edge 80272: expected frame-end count 17 flags 00, seen flags 20

The merger takes the flags when it makes the frame-end flit, after the window divisions, which ran 117 cycles past frame 18's end, so frame 19's ``bad_frame`` flag went out with frame 18. The interface document now states this: a frame ends at its aborting pixel or VBMIN after its last pixel, its flags are taken less than 128 cycles later, and a flag raised in those 128 cycles can go out with that frame or a later one, never lost. The spaced cases stayed in, and the errors run then gained three groups inside the free window: an abort 40 cycles after a clean frame with windows, a stray pixel 95 cycles after one, and four aborts 2 idle cycles apart. The expected stream marks the frame-end flits of each group, and the checker accepts a flag with its own frame or a later one of the group, never an earlier one, and requires every raised flag to be reported. ``ERRORS[31:16]`` is held to the range the outcomes allow (22 to 24; the design gave 23). All three groups used the freedom on the design, with each flag moving into the earlier flit.

Close aborts
------------

A first version of the fourth group put two aborts 4 cycles apart, and the errors run failed:

.. code-block:: text

   expected frame-end ... count 3 flags 10, seen cell ...

The cost array held one pending frame token and waited 18 cycles before passing it on, so a second token in that time replaced the first, and the two frames gave one frame-end flit. Aborting pixels up to 19 cycles apart lost a flit, and 20 apart did not. The case became the ``close_aborts`` run, which failed on the frozen RTL. The array now passes its tokens through a delay line of the same length (commit ``c2cf482``), and all twelve runs pass.

Mutant survivors
----------------

The first draw left seven survivors, within the bars (26 of 30 and 14 of 20):

============================================================ ================================================
Mutant                                                       What it changes
============================================================ ================================================
``u_cost_array.texture_hold[5]`` inverted                    one bit of a texture partial
``u_core_reset.stage2`` stuck at 1 in the hold-off counter   the 64-cycle hold-off after core reset
``u_input.last_column`` bit 3 reset value                    the reset value of a data register
``u_finalizer.side_plain`` inverted                          the finalizer's side-band hold
``~snapshot_ack`` stuck at 1 in ``u_ring.capture``            a copy into the transfer bank during a load
``sum_valid & sum_last`` inverted in ``u_finalizer``          the finalizer's side-band capture
``state == IDLE`` inverted in ``u_input.col_first``          the first-column flag
============================================================ ================================================

Each got a better test in the bench, and each was applied by hand to a copy of the RTL and run through every bench run:

- The hold-off counter: a sweep of core resets across a status transfer while no snapshot is held. The mutant leaves ``STATUS`` at ``00000001``. Caught, though only at two of 60 offsets.
- The ``last_column`` reset value: frames of 73 columns with lines one pixel short and one pixel long. The mutant misses ``short_line``. Caught.
- The transfer bank copied during a load: the ``meet`` run commits at each of 24 ring cycles after a frame end and checks that a commit met a load, waited, and was loaded at the next frame end. Caught.
- ``texture_hold[5]`` and ``side_plain`` inverted: the register's hold path inverts too, so the value is read unchanged (13 flips and an inverted read, or one flip and an inverted read). The config run now sets the texture floor at and just above a cell's texture, which catches a real error of that bit and a ``<=`` in place of ``<``.
- ``state == IDLE`` inverted in ``col_first``: it repeats the line-start update on every column with the same values. It also drops the line start of the first column after an aborted frame, because the column count is not cleared by an abort, and the line buffer then clears its row tags one column late. That column and the two after it feed no cell. The RTL's ``first_word_in_time`` assertion would catch the mutant, but the mutant check leaves assertions out.
- ``sum_valid & sum_last`` inverted in the finalizer: it differs only when a configuration load meets a cell's first sums. A probe of that case found the real defect fixed in ``d964d4b``.

The mutant check then caught 27 or 28 of 30 and 18 of 20 in control over several draws.

Equivalence proofs of the survivors
-----------------------------------

The four survivors said to change nothing at the ports, and the fifth of the later draw (below), were each written out as a patch (``tests/cases/mutants``) and put to a sequential equivalence proof against the unmutated RTL. You run all five, and two control mutants that do change the ports, with ``make mutant-proofs``. It took 822 s on four cores and fails unless each mutant ends as recorded below.

Each proof first goes to the equivalence checker, which compares the mutant's netlist with the original RTL after a reset, for all inputs, within a budget of 120 s. It gave no answer on any of the five (an earlier attempt on ``side_plain`` at the whole top also ran out of 300 s), so each then goes to a miter of the two RTL copies built with Yosys. ABC's sequential prover (signal correspondence, then interpolation or property-directed reachability) proves the miter from a start of zeros, with every input free in every cycle, the reset included.

=================================== ============================== ============== ============== ========
Mutant                              Scope of the proof             Kind           Outcome        Run time
=================================== ============================== ============== ============== ========
``texture_hold[5]`` inverted        cost array with its stream     miter          proved         218 s
``side_plain`` inverted             finalizer                      miter          proved         2 s
``state == IDLE`` in ``col_first``  top                            after reset    undecided      110 s
``sum_valid & sum_last`` inverted   finalizer, with ``floor_held`` miter          proved (1)     1 s
``fit_final`` in ``cell_col``       finalizer, merger and chain    miter          proved         20 s
``state[2]`` in ``DIVIDE`` (2)      merger of the low-power build  miter          proved         31 s
``side_plain`` stuck at 0           finalizer                      after reset    not equivalent 1 s
``cell_col`` control                finalizer, merger and chain    miter          not equivalent 5 s
=================================== ============================== ============== ============== ========

(1) Proved under the ``floor_held`` invariant, which the bench checks but no proof covers. (2) The low-power build's survivor, proved by k-induction with ``make merge-state-proof GRADE=lowpower`` in the run ``ms-lp1`` (below, Low-power build). ``make mutant-proofs GRADE=lowpower`` has no miter for it and still ends undecided after 108 s (run ``mp-lp1``), which stays its outcome on record there. The two last rows are the control mutants.

The run times are those of the deciding step, from the run of ``make mutant-proofs`` whose log excerpts are kept in ``tools/logs/mutant-proofs.txt``. Each undecided attempt of the equivalence checker adds about 110 s. The same model of ``texture_hold[5]`` took 132 s in the first run of the target and 218 s in this one, nearly all in interpolation, so each miter now has 600 s (``MITER_SECONDS``), where that run had 300 s; a proof that runs out still ends undecided and fails the target.

``texture_hold[5]`` inverted needs the real column stream, because a gap in the descriptors between the load at phase 3 and the read 14 columns later would show it. The miter therefore drives two cost arrays ("cost array with its stream" in the table) from one pixel input stage, line buffer and census. The texture and both descriptors come from free inputs, and the line memories give free data, so the proof covers every texture the census could make. Note that ``part_cost`` is left out of the comparison. It comes from the lanes alone, which the texture registers do not reach. No compared output depends on a register behind a clock gate, so the stand-ins for the gates only pass the clock on. After signal correspondence, 224 of the 466 registers remain, and the prover closed them with an invariant of 925 clauses::

   miter: i/o = 1341/    1  lat =  224  and =   5099  lev = 48
   miter: Property UNDECIDED after interpolation.  Time =   206.27 sec
   miter: Networks are equivalent.  Time =   216.76 sec

``side_plain`` inverted is proved at the finalizer alone, with no condition on its inputs. Two loads in a row do give another value to ``fit_plain`` for one cycle, but the second load restarts the fit, so no port sees it::

   miter: Property proved using interpolation.  Time =     0.95 sec
   miter: Networks are equivalent.  Time =     1.24 sec

``sum_valid & sum_last`` inverted is not equivalent at the finalizer alone. With free inputs the prover finds a difference in frame 12, where the floor changes in the cycle after a cell's last sums. The proof therefore takes as given that the floor and the texture stand still in that cycle. The active bank loads only with ``~cell_done``, which is ``sum_valid & sum_last``, and the cell accumulator changes the texture only around beat 9 of a cell. This invariant is not proved for the whole design. It is written as the ``floor_held`` assertion of the finalizer, which every bench run checks and which held in all twelve runs. With ``tests/faults/floor_moves_after_cell.patch``, which also loads the active bank at each cell's last sums, the bench fails in seven runs with the assertion's message::

   [2966000] %Error: dpd_finalizer.v:241: Assertion failed in dpd_tb.dut.u_finalizer.floor_held: 'assert' failed.

The finalizer unit testbench changed its texture on the idle beats after a cell's last sums, which the accumulator never does, and the assertion stopped it. It now holds the texture from the last beat through the next beat 0.

``state == IDLE`` inverted in ``col_first`` stays undecided. The difference lives in the data of the three columns before the first cell of a frame, through the census window and the gated cost lanes, and the equivalence checker reached no answer. No miter was tried for it, because it would have to hold the census descriptors and all 32 lanes with their clock gates. It stays listed as a survivor and a weakness of the bench. The reasoning above, that no cell uses those columns, is not a proof.

The control mutant, ``side_plain`` stuck at 0, shows that the same proofs can fail: the equivalence checker ends ``NOT-EQUIVALENT (exit 1)`` in 1 s, and the miter finds a difference in frame 14. Note that both proofs start from a reset or from zeros, as the mutant check's own proofs do, and that neither checks glitches or clock crossings.

The draw of the whole sign-off on commit ``7ab20e7`` (working tree, before ``run7``) left one more survivor: ``fit_final`` stuck at 1 as the load condition of ``u_finalizer.cell_col`` (``cell_col_load_stuck``). The register then follows ``fit_col`` on every cycle. The window merger stores it only with ``cell_valid``, which follows ``fit_final`` by one cycle, when both copies hold the same value; the merger's flit to the chain takes it on every cycle, but the chain stores that flit only with ``local_valid``. An earlier draw had judged the same mutant equivalent by the mutant check's own proof.

The equivalence checker gave no answer at the top. The miter of ``tests/formal/cell_path_miter.sv`` then holds two copies of the path from the cell sums to the chain's output port: finalizer, window merger and flit chain, connected as the top connects them, one copy with the mutated finalizer. Every input is free, the cell sums, configuration, error events and the chain input included, and every output of the path is compared except the merger's flit to the chain; the chain's output flit, where a difference in it would show, is compared in full. ``cell_col`` is the only consumer's input that differs, and it goes nowhere else in the top. The prover needs no assumption::

   miter: i/o = 1455/    1  lat = 2700  and =  35125  lev = 46
   miter: Networks are equivalent.  Time =    13.47 sec

The control ``cell_col_load_control`` loads ``cell_col`` on every cycle with its low bit flipped while the fit runs, so that the cell flit carries a wrong column, and the same miter finds the difference in frame 15::

   miter: Output 0 of miter ".../cell_col_load_control/miter/miter" was asserted in frame 15. Time =     0.98 sec
   miter: Networks are not equivalent.

The miter script now maps memories to registers (Yosys's ``memory``), since the chain's FIFO is one; the other harnesses hold no memory and build the same model as before.

Release 1.1
-----------

The ``MIN_CONF`` frames at the end of the ``config`` run (``tests/cases/README.rst``) were written from the specification and the model. Before the sign-off, the bench was run on ten copies of the RTL with a planted fault in the new logic. The ``config`` run, or the ``ring`` run for the read-back and the register store, failed on nine: ``>`` for ``>=`` in the floor, the window logic reading ``MIN_CONF`` from the transfer bank or from the working bank, each of four stuck bits of the active ``MIN_CONF``, the field missing from the read-back, and one bit not stored on a write. The tenth, a ``CONF`` write in the ring edge that captures the snapshot not joining it, passes the top-level bench, and only the ring unit bench catches it. The same arm of the other transfer-bank fields was already uncovered in release 1.0.

The whole sign-off of ``eco1`` (``eco.rst``) and both sign-off runs of the release run ``rel2`` (``release.rst``) gave for the bench, coverage and mutants:

.. code-block:: text

   coverage lines 99.451 % (at least 90), 906 of 911 covered
   coverage branches 97.783 % (at least 90), 397 of 406 covered; not ... rtl/dpd_ring.v:232 (cond_then),
     rtl/dpd_ring.v:233 (cond_then) and 5 more
   mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The uncovered branches are those of release 1.0 and the capture arm of ``transfer_min_conf`` (``dpd_ring.v`` line 237), the case of the tenth planted fault above. The five survivors are those of release 1.0, none in the new logic. ``make mutant-proofs`` on the 1.1 RTL, with ``MIN_CONF`` as a free input of the cell path miter, gave every outcome on record in 793 s (``tools/logs/mutant-proofs-min_conf.txt``): four survivors equivalent, ``col_first`` undecided, and both controls not equivalent.

Release 1.2
-----------

The ``REVISION`` cases (``tests/cases/README.rst``) were written from the specification and the model. The ``ring`` run reads ``REVISION`` in mid-traffic beside 0x06 and 0x08 and after an addressed and a broadcast write to it, and the ``reset`` run reads it in the first ring cycle after a ring reset and after a core reset alone. On release 1.1's RTL, which has no register at 0x07, both runs and the ring unit bench failed on every ``REVISION`` read (``register 07 reads 00000000, the model gives 00000012``, served with error 1), and the other ten runs passed.

The ``ring`` run also writes ``CONF`` in the ring edge that copies the working bank into the transfer bank, the case that release 1.1's top-level bench missed. The frame after next is checked against the model, and the generator asserts that each ``CONF`` field changes that frame's flits if the copy missed the write. A copy of the RTL whose transfer bank ignores a ``CONF`` write in that edge fails the run (window 0 flit with weight 922 where 698 is expected). The capture arms of ``GAIN``, ``SHIFT``, ``MIN_CONF`` and ``TEXTURE_FLOOR`` are now covered, and those of ``CTRL`` (``dpd_ring.v`` lines 237 and 238) remain uncovered, as in releases 1.0 and 1.1.

``make signoff-function ECO=revision`` and the whole sign-off of ``rev1`` (``eco-revision.rst``) gave 99.452% of lines and 98.775% of branches, and 28 of 30 mutants (all) and 17 of 20 (control), with the same five survivors as before. The draw put no mutant in the new logic. ``make mutant-proofs`` was not run on the 1.2 RTL, since no survivor changed.

Low-power build
---------------

The low-power build gates the clocks of registers in the window merger and the finalizer, and both units gain a ``scan_en`` input, the test enable of their gates. Their unit benches had only run on release 1.2's ungated RTL. ``make units-patched GRADE=lowpower`` runs both benches on the build's patched copy (``build/dpd_lowpower/src``, written by ``make eco-source GRADE=lowpower``) in the simulator, with the ``dpd_clock_gate`` wrapper and the model of the kit's ``ICGx1_ASAP7_75t_L`` cell in ``tb/models``. The benches connect ``scan_en`` when ``SCAN_EN_PORT`` is defined and hold it low, as in function. The target fails when a bench fails, when the source folder or one of its files is missing, and when the merger or the finalizer has no ``scan_en`` port (``make units-patched ECO=revision`` fails that way). Its logs go to ``build/units-patched``.

=================== ============================================= ============================================================ ======
Run                 Command                                                 Result                                       Time
=================== ============================================= ============================================================ ======
``units-lp1``       ``make units-patched GRADE=lowpower``         merger: 464,890 flits and 66,125 frame ends, 0 errors;       2.4 s
                                                                  finalizer: 10,798 and 10,670 cells at 32 and 24 shifts,
                                                                  0 errors; both pass
``units-lp1-fail``  ``make units-patched-fail GRADE=lowpower``    the faulty merger fails with 1,555 errors, the copy          2.6 s
                                                                  without the gate model fails on the missing file
``units-lp2``       ``make units-patched GRADE=lowpower``         as ``units-lp1``; the finalizer's gate check: search         1.7 s
                                                                  clocked in 172,768 and fit in 107,980 of 204,450 cycles
                                                                  at 32 shifts (128,040 and 106,700 of 202,806 at 24), each
                                                                  as its enable; both pass
``units-lp2-fail``  ``make units-patched-fail GRADE=lowpower``    as ``units-lp1-fail``, and the finalizer with its fit gate   2.3 s
                                                                  held open fails the gate check in 96,471 and 96,107
                                                                  cycles, its cells all right
=================== ============================================= ============================================================ ======

``units-lp1`` and ``units-lp1-fail`` were made on the working tree of ``c02a92a`` with these changes, ``units-lp2`` and ``units-lp2-fail`` on that of ``c8e8528`` with the gate check below, all with seed 1. The failing copy takes ``tests/faults/lowpower_divide_gate_no_load.patch``, whose divide gate leaves ``LOAD`` out of its enable, so that each window's division starts from the registers of the window before::

   ERROR: flit 5Xxxfc22e0, expected 51f9fc22e0
   merge_tb: 464890 flits and 66125 frame ends checked, 1555 errors
   units-patched: merge FAILED (exit 1) in 3 s
   units-patched: no build/units-patched/fail/copy/tb/models/ICGx1_ASAP7_75t_L.v
   units-patched-fail: the faulty merger and the copy without the gate model failed

The benches must drive ``scan_en``. With the port left open, every gate latch takes an unknown enable in the simulator's four states, and the merger bench failed on the stripe frame (window 0 weight 2805 against 16524000). The finalizer bench passed all the same. With ``scan_en`` held high, which opens every gate, the merger bench failed with 234 errors, because all eight windows' sums then load at once, and the finalizer bench again passed. Shift mode has no function to check, so no run raises ``scan_en``. The finalizer's cells come out the same with its search and fit registers clocked on every cycle, so until ``units-lp2`` its bench could not see whether those gates close. With ``SCAN_EN_PORT`` the bench now keeps its own copy of both enables, made from the sums that it sends (the search in the cycle after each sum beat, the fit from the cycle after a cell's last pair through its nine fit steps), and checks in every cycle that each gated clock rises exactly when its enable was high over the low phase before; a gate that never closes or never opens fails it as well. The counts match the stimulus: 16 search cycles and 10 fit cycles for each of 10,798 cells at 32 shifts, 12 and 10 for each of 10,670 at 24. ``tests/faults/lowpower_fit_gate_open.patch`` holds the fit gate open; its cells all come out right, and the check fails it (``units-lp2-fail``)::

   ERROR: fit clock rose in a cycle whose enable was 0
   finalizer_tb: SHIFTS 32: 10798 cells and 112 tokens checked, 96471 errors
   units-patched: finalizer FAILED (exit 1) in 0 s
   units-patched-fail: the faulty merger, the copy without the gate model and the open fit gate failed

The check compares the gated clocks with the bench's model of the enables, which follows the RTL's enable terms; it shows that the gates close when the finalizer has nothing to do, not that a smaller enable would also be correct. The merger's gates need no such check: held open, its cells go wrong.

``make units`` still runs the release benches in Verilator without the define. The merger and finalizer benches passed there on release 1.0's RTL and on release 1.2's copy after the change. A scratch Verilator build of both benches on the low-power copy also passed, which is not part of any target.

The survivor in the merger
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw of ``lp1`` (``lowpower.rst``) left ``u_window_merge.state[2]`` stuck at 0 in the ``DIVIDE`` item of the logic of ``window`` (27 of 30, against 26). The item then compares ``{1'b0, state[1:0]}`` with ``DIVIDE``, so the mutant differs only in state code 6, where ``window`` holds instead of clearing. ``tests/cases/mutants/window_divide_state_stuck.patch`` writes it out against the low-power merger as a condition on the clear in the default arm. For ``GRADE=lowpower``, ``make mutant-proofs`` runs this mutant alone, with the merger as the scope. In ``mp-lp1`` (``make mutant-proofs GRADE=lowpower MUTANT_CPUS=12-14``) the equivalence checker found no relation between the registers within its budget, and the target has no miter for the merger::

   window_divide_state_stuck: UNDECIDED, as on record; it stays a survivor
   mutant-proofs: 0 differ from the record, 110 s

A budget of 600 s gave no answer either. Neither did the unmutated merger against its own RTL, in the low-power build or in release 1.2, each with 150 s. The proof after reset cannot decide anything at the merger, whatever the mutant.

No test can catch this mutant, since state code 6 never occurs after a reset: every assignment to ``state`` is one of the six codes from ``IDLE`` to ``FINISH``. ``make merge-state-proof GRADE=lowpower`` proves this, and the mutant's equivalence, by k-induction with SymbiYosys (``tests/formal/merge_state.sby``, driven by ``tests/formal/merge_state.sh``). Both proofs take the merger of ``build/dpd_lowpower/src`` with its ``dpd_clock_gate`` wrappers and the model of ``ICGx1_ASAP7_75t_L`` in ``tb/models``. The clock is a free input of the proof, so the gated registers step only on the edges that their gates let through. Reset is asserted up to the first clock edge, ``scan_en`` is held at 0 as in the sequential equivalence proof of the build, and every other input is free in every step. The merger's own assertions on its inputs are left out, so the inputs range wider than the design allows.

==================== ====================================================================== ==================== ====
Proof                Property after the first clock edge                                    Verdict              Time
==================== ====================================================================== ==================== ====
``state``            ``state`` is one of ``IDLE`` to ``FINISH`` (0 to 5)                    proved, depth 3      0 s
``miter``            the merger and the mutant, started with the same register values,      proved, depth 3      31 s
                     have every port and every register equal, with ``state`` in 0 to 5
                     as a lemma
==================== ====================================================================== ==================== ====

The miter takes each register of both copies, gate latches included, out to a port and compares them all, which makes the comparison inductive. The lemma is needed: without it the induction step of a scratch run failed at depth 3, since it may start from code 6. The miter compares the mutant itself with the merger, so the proof does not rest on the argument that the patch changes only the default arm. The mutant is therefore equivalent, by proof.

``make merge-state-proof-miter-fail GRADE=lowpower`` runs the same proofs with ``tests/faults/merge_load_state_six.patch``, whose ``LOAD`` arm sends a window with its rectangle enabled to code 6 in place of ``DIVIDE``. The state proof takes the faulty merger, and the miter compares the clean merger with a mutant that carries the fault as well. Their base case is 8 steps long, where the passing proofs need 3. Both end in a counterexample at step 7, the fourth clock edge: reset, a frame end, ``LOAD`` of window 0 with its rectangle enabled, then code 6 (against ``DIVIDE`` in the miter's clean copy). ``make merge-state-proof-fail GRADE=lowpower`` runs the state proof alone on the faulty merger, which ends in the same counterexample in about a second. In the release runs ``rel6`` and ``rel7`` the miter's failing copy ended neither within 300 s nor within 1,200 s and failed the low-power build's own checks. Its engine had never started: with both tasks in one call, the second task's engine waited for a job slot that the first task did not give back once it had failed, under ``make -j`` and on a single core alike, where the run ``ms-lp1-fail`` had three cores free. ``tests/formal/merge_state.sh`` now runs each task in a call of its own with the make job server hidden, and the miter's failing copy then ended in its counterexample in 194 s on one shared core (``ms-lp2-fail``). ``make signoff`` runs all three targets among the low-power build's own checks. Each target fails on anything else, an undecided proof, a time-out (300 s, ``MERGE_STATE_SECONDS``, and 1,200 s for the miter's failing copy) or a missing tool or file included. ``make merge-state-proof ECO=revision`` fails that way, since release 1.2's merger has no ``scan_en`` port.

=================== ======================================================= ============================================ ======
Run                 Command                                                 Result                                       Time
=================== ======================================================= ============================================ ======
``ms-lp1``          ``make merge-state-proof GRADE=lowpower``               both proved by k-induction                   32 s
``ms-lp1-fail``     ``make merge-state-proof-miter-fail GRADE=lowpower``    both fail with a counterexample at step 7    154 s
``ms-lp2-fail``     ``make merge-state-proof-miter-fail GRADE=lowpower``    both fail with a counterexample at step 7    194 s
=================== ======================================================= ============================================ ======

The first two runs were made on cores 12 to 14, on the working tree of ``4d9f15a`` with these changes, and ``ms-lp2-fail`` on core 14 beside a release run, with the files of ``e1c2ea1``::

   merge-state: state: proved by k-induction
   merge-state: miter: proved by k-induction
   merge-state-proof: state stays in IDLE..FINISH and the DIVIDE mutant equals the merger, proved by k-induction in 32 s

   merge-state: state_fault: counterexample, merge_state.sv:73.13-73.37 at step 7
   merge-state: miter_fault: counterexample, merge_state_miter.sv:65.13-65.29 at step 7
   merge-state-proof-fail: the faulty merger failed both proofs with a counterexample

The proof is one of the RTL with the testbench's gate model, not of the netlist or the kit's gate cell, and it leaves out shift mode, since ``scan_en`` is held at 0. None of these targets is part of CI, and ``make mutant-proofs`` does not call them. ``ms-lp1-fail`` ran the target under its earlier name, ``merge-state-proof-fail``, which then ran both proofs. The merger bench passed on the mutated copy with seeds 1 to 4, and no test was added.

Sign-off's own check then ran once on the low-power build (``mut-lp1``, ``signoff run signoff/dpd_lowpower.toml --only mutants -j 3`` on cores 12 to 14, same tree)::

   PASS  mutants      2 of 2 items passed, 442 s
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is that of ``lp1``, with the same six survivors, this mutant among them. Its own proof of this mutant takes the whole top and reached its limit of 8 frames without a difference. That proof is bounded, so sign-off still lists the mutant as a survivor, although the proof above shows it equivalent.

The same draw in the release run ``rel8`` (``release.rst``), in the whole sign-off of the low-power and compact builds and in the compact build's ``--release`` run, judged the mutant equivalent by sign-off's own proof: ``28 of 30 caught (1 others proved equivalent)`` and 17 of 20 in control, with release 1.2's five survivors. The project's proof above stands either way; why sign-off's proof decided there and not in ``cp2`` or ``rel7`` is not known.

The five other survivors of the draw were not proved again on the low-power sources. Their miters stand in for each clock gate with a plain clock, which does not model the gated finalizer. The whole sign-off was not run.
