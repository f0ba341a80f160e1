Run 24: survivors of the mutant check after the release
=======================================================

The mutant check was run on commit df2e75b, whose RTL and bench are those of
the release apart from the engine's posterior, which is again one register for
each column (run 23):
``signoff run signoff/ncp_rx.toml --only mutants --out build/signoff/mutants
-j 3``. It caught 29 of the general draw of 30 and 15 of the 20 in control
logic, proved two control mutants equivalent and set one aside::

    PASS  mutants      2 of 2 items passed, 745 s
      survivor 21 (all): rtl/clock_switch_side.sv:46: u_clk.u_cnv_side.seen_other stuck at 0 in 'seen_other | other_sync'
      survivor 95 (control): rtl/ncp_engine.sv:267: u_ncp.u_engine.stop stuck at 0 in 'rst || stop'
      survivor 104 (control): rtl/ncp_control.sv:129: the case match for 'if (job_valid) begin' stuck at 1 (sym_mask)
      survivor 108 (control): rtl/ncp_plc_gather.sv:29: 'cfg_rst | ... | in_valid | v1' stuck at 1 (busy)
      survivor 109 (control): rtl/extract_pack.sv:266: u_extract.u_pack.run stuck at 1 as the condition of 'if (run) begin' (symbol)
      survivor 110 (control): rtl/ncp_reader.sv:152: the case match for 'if (sym_start) begin' stuck at 1 (bits)

Three survivors of run 22 have left the list. With the posterior read as
registers, the prover now decides the configuration parser's ``cfg_rst``
condition (``config_unit.sv:71``) and the shape term of
``extract_select.sv:115`` as equivalent, and ``ce_q`` at the gate of the
third table SRAM is set aside under the check's rule for RAM pins. The
reader's ``bits``, a survivor of run 14 that run 22 did not draw, is back.

Each of the six was traced from the RTL to the ports. None changes a port in
any cycle, for any input the block can be given after a reset, so no case or
assertion can catch it and the bench is unchanged. For 21 and 108 a proof
stands beside the reason. For the other four the check inside the design of
run 21 (``make check-intent-test``) still fails each one planted, in the run
named, while the bench itself passes, so each change is reached.

As a further check, a scratch copy of the bench ran sign-off's mutated netlist
with the RTL beside it on the same inputs, and compared every output
(``clk_sel_ack``, ``in_ready``, ``out_valid``, ``out_tag``, ``out_llr``,
``scan_out``) at every falling edge of the three clocks once the bench had
settled after a reset. In all twelve runs, with each of the six mutants on,
no sample differed (577,020 samples in workload); with mutant 0, which
config_collision catches, 13 samples differed before the bench failed.

=========================  ==========================================  ============================
Survivor                   What changes inside                         Evidence
=========================  ==========================================  ============================
21 ``seen_other``          the clk_cnv side's flag loses its own term  proof, tests/clock
95 engine ``stop``         stage a takes one entry after a stop        intent check, workload
104 control ``sym_mask``   loaded in every IDLE cycle                  intent check, workload
108 PLC gather gate        the gather's clock gate never closes        proof, tests/clock (new)
109 packer ``symbol``      loaded while the pipeline stands            intent check, backpressure
110 reader ``bits``        follows the mode while the reader idles     intent check, cross_16qam
=========================  ==========================================  ============================

Reasons
-------

``seen_other`` (21). As in run 21: a side's gate goes off only through
``leaving``, which sets ``handed``, and ``handed`` clears only after
``other_sync`` was high, which sets the flag in both versions.
``tests/clock/seen_other_proof.sh`` still proves the side's outputs equal for
any ``want``, ``other_on`` and ``clear_n`` from a start of zeros, for MIN_ON 3
and 15. The sign-off prover cuts out the side's flip-flops, which are kit
cells, so it cannot decide it.

Engine stop (95). Without ``stop`` stage a takes one more entry in the cycle
of a finish or an abort. ``check_done`` comes six cycles after the last
circulant of an iteration was issued, so at a finish before the iteration
limit the extra entry is the first-pass read of layer 0, position 5, and at
the limit nothing is issued. A first-pass entry only updates the working
minima, which position 0 of the next codeword's first layer overwrites before
any second pass reads them, and it writes no column, so the information bits
of a PLC message or an NCP block are unchanged. An abort comes only from an
NCP job that preempts a PLC decode. The extra entry may then be a second-pass
read, which writes one column four cycles later, or a channel load in
P_READ. The job's reader set-up takes at least 15 cycles (the division by 5
alone takes 13), and the job loads all ten columns and clears ``rm_written``
before the engine starts, so neither write is ever read.

Control ``sym_mask`` (104). The parser is the only reader of ``sym_mask``,
from ``emit_start`` to ``emit_done``, that is while the control is in
S_EMIT_GO and S_EMIT. The control reaches them only from an IDLE cycle with
``job_valid``, where both versions load ``job_mask``, and no state between
writes the register.

PLC gather gate (108). Every register behind the gate keeps its value in a
cycle with the enable low, except the demappers' three stages. Their output
is read only with ``v3``, and ``v3`` high means that ``in_valid``, ``v1`` and
``v2`` opened the gate on the three edges before, while ``in_sc`` changes only
on an open edge. ``tests/clock/plc_gate_proof.sh`` proves with the gate held
open that the outputs and all registers but the demappers' equal the RTL's,
from a start of zeros for every input: the first six cycles by a bounded
proof, then an inductive step over five cycles. The script fails, as it must,
when ``in_valid`` is left out of the enable. It takes about a minute.

Packer ``symbol`` (109). During a stall the group registers (``g_valid``,
``g_start``, ``g_symbol``) hold, so the mutant loads the same ``g_symbol``
that the RTL loads in the first cycle that ``run`` is high again. In that
cycle the new codeword takes its symbol from ``g_symbol``, and the register
is read only to close a codeword left open when a start arrives
(``extract_pack.sv:176``). A codeword is left open only
as the last item of a symbol, and the parser queues its continuation, or a
truncation for a discarded symbol, ahead of every pointer of the next symbol,
so the codeword is closed before any start. No run reaches that branch, and
coverage lists it as not covered.

Reader ``bits`` (110). The mode is read only for an NCP codeword (demapper
scale, shift width and the count set at ``cw_start``); PLC LLRs come from the
gather. Every NCP codeword of a symbol is read between its ``sym_start``,
where both versions load the mode, and the end of its emission. The writer
passes a register write on only with no symbol open and every buffer word
released, and the release pointer cannot pass the control's done word, which
reaches the symbol's end word only when its emission ends; a queued job also
holds its words. The mode is therefore constant over that interval. After a
soft reset ``bits`` differs while the reader idles, until the next
``sym_start`` loads it in both versions.

Mutant runs
-----------

The two runs of this record used ``signoff run signoff/ncp_rx.toml --only
mutants -j 3``, each with its own ``--out``, and drew the same mutants. The
release row is from the whole sign-off run of run 22, where the check ended
6,197 s into a run of every check side by side, so its time is not the
check's own:

==========================  ==============  ===============  ==========
Mutant run                  General draw    Control logic    Time
==========================  ==============  ===============  ==========
run 22 (release, 7406a45)   28 of 30 (93%)  14 of 20 (70%)   6,197 s
df2e75b                     29 of 30 (97%)  15 of 20 (75%)   745 s
bb7bb96                     29 of 30 (97%)  15 of 20 (75%)   874 s
==========================  ==============  ===============  ==========

On bb7bb96 every mutant has the verdict it had on df2e75b. The only change
between the two commits is the proof script, which the check does not read.

``signoff run signoff/ncp_rx.toml --only bench,coverage -j 3`` passes on
bb7bb96 with the recorded figures of run 22 (cycles 432,789, pointer cycles
1,357, extraction 5,467, switch 10,665 ps). The twelve runs took 20.3 s of
simulation (24.0 s on df2e75b, and 34.8 s while a mutant run shared the
machine), against 40 s allowed. Coverage is unchanged at 98.97% of lines and
97.30% of branches. ``make check-intent`` passes all twelve runs in both
simulators, and ``tests/clock/seen_other_proof.sh`` passes.

Not run: the gate-level simulation and the rest of sign-off, since neither
the RTL nor the bench changed.
