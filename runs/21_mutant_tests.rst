Run 21: tests against the survivors of run 14
=============================================

Each of the eight survivors of run 14 was applied by hand to a scratch copy of
``rtl/`` (one change each, outside the repository), and all twelve bench runs
of commit c2f2a96 passed on every one of them, in Verilator as sign-off builds
the bench. The tests are commit e9082be; the RTL is unchanged. The mutants
split in two: two change what the ports carry, and a case reaches them now;
six change no port, or only the cycle in which a port moves, and a check
inside the design stands for them in ``make check-intent``, since sign-off's
bench may not reach inside the design and its mutant check simulates a
flattened copy without internal names.

=====================================  =======================================
Survivor of run 14                     Test and result
=====================================  =======================================
``extract_front.sv:312`` (issue)       cross_16qam, new symbols 7 and 8: fails
                                       at LLR beat 4151; sign-off catches it
``extract_boundary.sv:65``             backpressure, slow blocks: fails at LLR
(``s1_cont``)                          beat 601; sign-off catches it
``clock_switch_side.sv:46``            none: proved equal at every output of
(``seen_other``)                       the side, see below
``ncp_ptr_queue.sv:22`` (full)         intent check in fft4k, new short
                                       symbols; the ports differ in timing only
``ncp_engine.sv:264`` (stop)           intent check, every run with the decoder
``ncp_control.sv:129`` (sym_mask)      intent check, every run with the decoder
``extract_pack.sv:266`` (symbol)       intent check in backpressure and fft4k
``ncp_reader.sv:152`` (bits)           intent check in cross_16qam, new short
                                       symbol
=====================================  =======================================

Ports
-----

The extractor's front issued a second read over a refused one only if the
refusal came while its return queue had room and no other read was in flight,
which no run reached: refusals came only with the queue full. Symbols 7 and 8
of cross_16qam now run at one subcarrier a cycle; symbol 7 starts with
codewords of 40, 120, 40 and 400 bits, each read from an empty queue while
symbol 8 is written, and symbol 8 starts 31 cycles late (``CROSS_GAP``), so
that a buffer write takes the bank of one such first read. The gap was found
by trying 0 to 39 cycles: 31 and 32 give the refusal. It depends on the
decoder's and the writer's timing to the cycle, so the intent check also
requires that the run meets one such refusal.

The boundary stage lost a continuation's flag only if the extractor stood
still with the first step of a continuation in stage 1, which needs the
output to stop right when the codeword before it puts its last full beat.
The backpressure run now takes every other block of 512 beats at most once in
5 cycles, slower than the lanes make beats, so the extractor stops after each
beat; where it stops follows from the data, not the timing, and two
continuations (into symbols 1 and 5) stop in stage 1 at every rate tried from
one beat in 5 cycles to one in 8.

Inside
------

- The engine's ``rst || stop`` at line 264 feeds ``a_valid`` and ``a_load``.
  Without ``stop``, a finish leaves one more first-pass read, which only
  updates working minima that the next layer start resets, and a PLC abort
  leaves reads and a load whose writes the next codeword's load of all ten
  columns replaces before it decodes. Check: stage a is empty after a stop.
- The control loads ``sym_mask`` in every IDLE cycle instead of at a job start.
  The parser reads it only while the control emits, and the job start loads
  it again. Check: ``sym_base`` and ``sym_mask`` change only at
  ``sym_start``.
- The packer takes a codeword's start symbol while the output holds the
  pipeline. It reads that register for a new start only to close a codeword
  left open, and the parser queues a continuation (or a truncation) before
  any new codeword of the next symbol, so no input shows it at the ports.
  Check: profile and symbol change only when the pipeline moves.
- The reader loads ``bits`` whenever it is idle. A register write is taken
  only when the buffer is released and the extractor idle, so the modulation
  never changes during a symbol's decoding. Check: ``bits`` changes only at
  ``sym_start``; a short symbol of 96 PLC subcarriers at the end of
  cross_16qam, followed by a register write that sets 64-QAM, reaches it while
  the decoder works on the PLC codeword.
- The pointer queue reports full with 15 entries. Only the timing of the ports
  changes, and no run held more than 4 entries. With 4K or 8K symbols it
  cannot hold 16: the 2,048-word buffer keeps at most the rest of one symbol
  and two more. The interface allows shorter symbols, so fft4k now ends with
  six of 640 subcarriers at one a cycle, while a reserved input word (type 3,
  which the block drops) makes the bench take one beat in 64 cycles; their 41
  pointers fill the queue to 16, and a 4K symbol closes the last codeword.
  Check: full only with 16 entries queued or staged.

``make check-intent-test`` plants the last five in copies of the RTL and
fails each in the run named, with the bench itself passing.

The ``clk_cnv`` side's ``seen_other`` without its own term is
``other_sync & ~start`` delayed a cycle. A side's gate goes off only through
``leaving``, which sets ``handed``; ``handed`` clears only in a cycle after
``other_sync`` was high, which sets ``seen_other`` in both versions; and in
the first cycle with ``other_sync`` low again the side starts in both.
``tests/clock/seen_other_proof.sh`` proves the side's outputs equal for any
``want``, ``other_on`` and ``clear_n`` from a start of zeros (Yosys, induction
of length 5 for MIN_ON 3, 17 for MIN_ON 15); the same script fails when the
flag is tied to 0. No test can catch it. Sign-off's prover did not decide it,
since the side's flip-flops are kit cells that it cuts out.

Mutant runs
-----------

``signoff run signoff/ncp_rx.toml --only mutants -j 4 --out
build/signoff_mutants``, with no build product, on commit c2f2a96 (run 14's
bench) and on the new bench; the draw is the same:

==========================  ==============  ===============  ==========
Mutant run                  General draw    Control logic    Time
==========================  ==============  ===============  ==========
run 14 (c2f2a96, again)     26 of 30 (87%)  16 of 20 (80%)   1,095 s
run 21                      28 of 30 (93%)  16 of 20 (80%)   914 s
==========================  ==============  ===============  ==========

The two port mutants fail as by hand: cross_16qam at LLR beat 4151 and
backpressure at LLR beat 601. Three other mutants are now caught first by
another run (ncp_errors, fft4k). The survivors of run 21 are the six above
that no port shows, 20 and 22 of the general draw and 95, 104, 108 and 109 of
the control draw: they stay in sign-off's count, each with its check or its
proof here. ``--only design,bench`` passes: the twelve runs take 22.3 s
(20.5 s in run 14, 40 s allowed), and the recorded figures (cycles 432,789,
pointer cycles 1,357, extraction 5,467, switch 10,665 ps) are unchanged. The
model's tests pass (58), and ``make check-intent`` passes every run in
Verilator and in the four-state simulator.

Coverage rises to 99.0% of lines and 97.7% of branches (98.7% and 97.2% in
run 14). For the gate simulation the layout was rebuilt in this worktree with
``make final THREADS=4`` (6 minutes; its final DEF has run 14's SHA-256,
c0a7a73b...), and ``--only gatesim`` passed all 24 items: every run, the
changed ones included, on the synthesized and the final netlist from three
random starts and all ones (2,398 s with six jobs).
