Run 35: release 1.4
===================

Release 1.4 is commit 8662af8. ``make signoff`` ran on a clean checkout of
it with an empty home folder and eight threads, from 21:47 to 00:40 by the
log's clock (10,372 s, 8,613 s of them after the layout and views). The flow
and its settings are release 1.3's. The RTL changes in three places:

- the clock switch: the two sides pass a token through a phase flop each,
  which the other side reads through two flops. The side handed the token
  opens, counts four edges on ``clk_rx`` and then unblocks the ports or takes
  a pending change of ``clk_sel`` at once. The 16-cycle minimum on time of
  the ``clk_pll`` side is gone, and ``clk_sel_ack`` is the XOR of one toggle
  flop a side
- the decoder's control: a symbol job preempts a running PLC decode only at
  limits up to 8, once 440 cycles have passed since its last subcarrier
- the pointer cycles: the writer counts the cycles since the last
  subcarrier of the open symbol and goes on counting while its job waits
  for the job queue, each queued job counts on, and the control starts the
  status's count from there

Each mend has a test that failed on release 1.3's RTL: the switch request
bench in ``make check-mux`` (every run of its first case was slow, 19.5 to
20.3 ns between the two acknowledges), ``make check-plc-density`` (PLC
message 3 followed message 1) and ``make check-pointer-cycles`` (a status
reported 404 cycles for a beat offered 4,419 cycles after the symbol's last
subcarrier). A first trial of the mends missed the wait in the writer's job
register, which ``pointer_queued`` caught (5,193 cycles reported for 7,380)
before the release.

Results
-------

The sign-off command gave ``SIGNOFF PASS ncp_rx: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The
clean checkout has no locked limits beside it, so the lock was compared by
``signoff run --only lock`` in the project's checkout, with the same limits
file, which passed. ``make signoff`` ended with ``make signoff: FAIL (
check-clock-final idle-power idle-power-economy )``.

=============================================  ===============  ===============
Figure                                         Run 31 (1.3)     Run 35 (1.4)
=============================================  ===============  ===============
Synthesized cells                              83,702           83,698
Cells of the routed netlist                    102,072          101,970
Setup, full rate, SS                           +0.9 ps          +10.1 ps
Setup, economy, SS                             +341.1 ps        +365.7 ps
Setup, shift, SS                               +125.4 ps        +164.5 ps
Hold at FF, TT, SS                             +9.4, 16.2,      +7.2, 13.8,
                                               25.6 ps          27.1 ps
Insertion, full rate, routed                   323.1 ps         331.2 ps
Skew, full rate, routed (project check)        66.8 ps          81.0 ps
Port registers from the mean arrival           10.1 ps          33.3 ps
Static IR drop, VDD                            1.06%            1.06%
Mutants caught, all and control                29/30, 16/20     27/30, 15/20
Idle over full load, full rate, SS             36.8%            37.7%
Idle over full load, economy, SS               64.5%            65.0%
=============================================  ===============  ===============

::

   slack setup/full/SS 0.010145 ns (at least 0), u_buf[7].u_sram.u_macro/rd_out[50] to u_bank.ncp_capture[50]$_DFFE_PP_/D
   slack hold/full/FF 0.007211 ns (at least 0), u_ncp.u_plc.u_demap_q.s2_high[12]$_DFF_P_/QN to u_ncp.u_plc.u_demap_q.s2_low[14]$_DFF_P_/SI
   clocks port_skew/full/SS/clk_pll 0.033573 ns (at most 0.04069), u_clk.dp_rst$_SDFF_PP1_/CLK at 0.3746, mean 0.341
   crossings synchroniser/u_clk.u_pll_side.u_phase.u_cell 3 crossings
   mutants all 90 % (at least 85), 27 of 30 caught
   mutants control 75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
   check-clock-final: FAIL skew 81.0 ps over 80 ps (u_buf[3].u_sram.u_macro/clk to u_bitload.g_tab[0].u_tab.wd_q[1]$_DFFE_PP_/CLK)
   check-clock-final: FAIL port register 33.3 ps from the mean arrival, over 30 ps
   check-mux: switch request check: PASS (RTL and routed netlist)

The clock check's two misses come from the new placement and tree of the
changed RTL, since the flow did not change. ``u_clk.dp_rst`` sits on a leaf
net of its own, driven by a BUFx6f 11 um away, and arrives 33 ps after the
mean. The earliest pin of the skew figure is ``u_buf[3]``'s SRAM clock, which
joins the register tree after it is built. A development layout of the same
mends, without the writer's job-register count, read 71.9 ps of skew and
20.5 ps at the port registers on its routed layout, so the margin depends on
the tree builder's choices for each netlist. No ECO was run: moving
``dp_rst`` to the leaf net of ``u_clk.u_rst_sync`` beside it and delaying
``u_buf[3]``'s SRAM clock would need the whole sign-off again.

Mutant survivors
----------------

Eight survive. Three are in the new lag counters and were planted as drawn
in copies of the RTL after the run, each failing ``make
check-pointer-cycles``:

======  ==================================================  ============================
Number  Mutant                                              check-pointer-cycles
======  ==================================================  ============================
20      ``u_jobs``: the waiting-lag condition inverted       all three cases fail
26      ``u_writer.u_lag_gate`` enable inverted              all three cases fail
100     ``u_jobs``: the waiting-lag condition stuck at 1     queued and budget cases fail
======  ==================================================  ============================

Survivor 25 inverts the clock of ``u_clk.u_pll_side.u_second.u_started_meta``,
the first synchronizer stage of the ``clk_cnv`` side's started flag. It moves
that sampling by half a ``clk_pll`` cycle. Planted the same way, it passed
``tb_mux`` and the switch request bench on seeds 1 to 3, and it can change
a port only through a ``clk_sel`` change after ``rst_n`` that the interface
description forbids. Survivors 96, 104, 109 and 110 are the places of run
34's engine, control, packer and reader survivors, which ``make
check-intent-test`` plants and catches on this RTL in CI.

Idle power
----------

===========================================  ========  ========
mW at SS                                     Run 31    Run 35
===========================================  ========  ========
Idle, full rate                              1.073     1.128
Full load, full rate                         2.920     2.987
Leakage                                      0.180     0.183
Clock root, trunks and always-on registers   0.443     0.450
Gated trees                                  0.122     0.139
Decoder                                      0.138     0.139
Writer and banks                             0.174     0.200
Idle, economy, ``clk_pll`` stopped           0.714     0.734
Full load, economy                           1.107     1.130
===========================================  ========  ========

The free clock below the OR holds 49 buffers and 0.294 mW. The rise in the
writer's row was not split between the new lag counters and the rest.

Not run
-------

The clock check at the tree step was not run on this layout. The pictures in
doc/images were drawn from this layout after the run. The PLC overload case
(``make check-plc-overload``) runs on the RTL only and fails, as recorded in
the README.
