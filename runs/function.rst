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
- ``texture_hold[5]`` and ``side_plain`` inverted: the register's hold path inverts too, so the value is read unchanged (13 flips and an inverted read, or one flip and an inverted read). No port shows them. The config run now sets the texture floor at and just above a cell's texture, which catches a real error of that bit and a ``<=`` in place of ``<``.
- ``state == IDLE`` inverted in ``col_first``: it repeats the line-start update on every column with the same values. No port shows it. The RTL's ``first_word_in_time`` assertion would, but the mutant check leaves assertions out.
- ``sum_valid & sum_last`` inverted in the finalizer: it differs only when a configuration load meets a cell's first sums. A probe of that case found the real defect fixed in ``d964d4b``. Since then no load can land in that cycle, so by reasoning, not by proof, this mutant changes nothing at the ports either.

The mutant check then caught 27 or 28 of 30 and 18 of 20 in control over several draws. The four survivors that change nothing at the ports stay listed.
