Run 34: release 1.3 survivors against the intent checks
=======================================================

The mutant check of the release 1.3 sign-off run left five survivors. Four
are in control logic and were last shown to be reached inside the design by
the intent checks of runs/24, on RTL that has since gained gated stage
registers and in-place column assembly. This run planted each of the four
exactly as the check draws it, on commit c5e96bb, whose RTL is the release's
(673d389), and ran the intent bench (``tests/intent/tb_intent.sv`` around the
unchanged top-level bench) in the four-state simulator and in Verilator.

The drawn change was read from the mutated netlist of the release run, where
each mutant is a term gated by its select bit. The check stops a condition
in the logic of the register it names, so a case match stuck at 1 means that
the register loads under the inner condition in every state of the case.

=========================  ============================================  ============================  ==========
Survivor                   Planted change                                Intent result                 Bench
=========================  ============================================  ============================  ==========
96 engine ``stop``         ``if (rst)`` at ncp_engine.sv:269, for both   fails in workload (54), and   pass
                           ``a_valid`` and ``a_load`` (shared select)    in every run but xstate
103 control ``sym_mask``   loads ``job_mask`` on ``job_valid`` in every  passes in workload; fails in  pass
                           state                                         resets (3) and ncp_errors (2)
108 packer ``symbol``      loads ``g_symbol`` on a first group while     fails in backpressure (2)     pass
                           the pipeline stands                           and fft4k (6)
109 reader ``bits``        loads on ``sym_start`` in every set-up state  passes in all 12 runs         pass
=========================  ============================================  ============================  ==========

Intent failures are counted in the four-state simulator. Verilator gave the
same counts in workload, resets, ncp_errors, backpressure and cross_16qam. The bench passed every run with each mutant.
The messages were ``engine: a_valid or a_load set after a stop``, ``control:
sym_base or sym_mask changed without a symbol start`` and ``packer: profile
or symbol changed while the pipeline stood``.

Faults against drawn mutants
----------------------------

The engine's and the packer's faults in the Makefile plant byte for byte the
files planted here. The control's fault loaded ``sym_mask`` in every IDLE
cycle, that is ``job_valid`` stuck at 1 inside the IDLE arm, where the drawn
mutant drops the IDLE match and keeps ``job_valid``. The reader's fault loaded
``bits`` in every idle cycle of the set-up, where the drawn mutant drops the
``init_state`` match and keeps ``sym_start``. Both old faults are wider than
their survivors, and their runs (workload, cross_16qam) still caught them.

Control ``sym_mask`` (103). The mutant differs only in a cycle where a job is
offered to a busy control with a mask other than the held one. Jobs queued
behind a symbol share its mask, because a register write waits for every
buffer word to be released. In the twelve runs the condition arises only
when an NCP job with another mask aborts a PLC decode in P_DEC, three times in
resets and twice in ncp_errors, and never in workload. The existing check catches it
there, since ``sym_mask`` then changes one cycle before the symbol start.

Reader ``bits`` (109). The control raises ``sym_start`` only in IDLE and then
waits in S_INIT for ``sym_ready``, which the reader gives only when its
set-up returns to idle. A start therefore never finds the set-up busy, and the
mutant's ``bits`` equals the RTL's in every cycle. No check in simulation can
tell them apart.

Changes to the tests
--------------------

- The control's fault now plants survivor 103 as drawn and runs in resets.
  Its reached count is now the offer of a job with another mask to a busy
  control (3 in resets, 2 in ncp_errors, 0 elsewhere); ``tb_intent`` reports
  that the resets run never reached it if the count is zero.
- ``tests/intent/reader_bits_proof.sh`` plants survivor 109 as drawn and
  proves by induction, with the control beside an RTL reader and a mutant
  reader, that their ``bits`` are equal from a start of zeros for every input
  sequence. The inductive property also holds that a busy set-up has the
  control in S_INIT with ``sym_ready`` low. With a control that leaves S_INIT
  without waiting, ``bits`` differ at step 14, and the script fails as it
  must. The wider run-24 fault stays in ``check-intent-test`` to exercise the
  reader check, and the target now runs the proof as well.

::

    check-intent fails on the control fault (+test=resets), as it must: control: sym_base or sym_mask changed without a symbol start
    bits of the mutant equal the RTL's from a start of zeros (proved)
    with a control that does not wait for sym_ready, bits differ at step 14, as they must

``make check-intent`` passes all 24 runs on the unchanged RTL and
``make check-intent-test`` fails each of its five faults with its own message
while the bench passes. ``tests/clock/seen_other_proof.sh`` still proves
survivor 21 for MIN_ON 3 and 15 (4 and 16 induction steps failed before the
proof).

==================================  ==========
Step (4 threads)                    Time
==================================  ==========
``make check-intent``, before       112 s
``make check-intent``, after        130 s
``make check-intent-test``          33 s
one planted run, four-state         2 to 3 s
one planted run, Verilator          45 to 48 s, build included
reader bits proof                   19 s
seen_other proof                    1.4 s
==================================  ==========

Not run
-------

The mutant check was not run again, because neither the bench nor the cases
changed. Survivor 109 is reached by no check in simulation and rests on the
proof alone, and survivor 103 is reached in only five cycles over two runs.
The gate-level simulation and the rest of sign-off were not run, since the
RTL did not change.
