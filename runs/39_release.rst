Run 39: release 1.7
===================

Release 1.6 (run 38) mended the pointer budget but left skew at 63.2 ps,
the port registers within 7.9 ps of the mean and idle at 36.7% and 65.0%,
all worse than release 1.5's 52.4 ps, 7.1 ps, 36.5% and 64.3%. Release 1.7
keeps that RTL and changes the tree step only (commit 632f2e4).

Tree step trials
----------------

Each trial rebuilt the tree step of release 1.6's checkout (commit 202dbc1
with the flow files changed) and read it with ``make check-clock`` at the
tree step, four to five minutes a trial. Release 1.6's own tree step read
skew 65.7 ps there (63.2 ps routed).

- The latest sinks were ``u_buf[1]``'s wrapper registers, whose register
  gate hung on a net 25 ps later than its neighbours'. With the eight
  wrapper register gates in the gate branch step, that gate was raised a
  level: 62.5 ps, now with the table branch latest.
- The table gate drove its 120 um wire to the branch's root buffer itself
  (122 ps slew at its output). A buffer beside the gate gave 58.3 ps.
- The tree step's own estimate disagreed with the clock check by 16 ps in
  the spread of the sinks, because it priced clock wires at the platform's
  values, while the check uses ``clock_rc.tcl``, which matches the router.
  With those values for every step after the tree (the buffer now halfway
  along the wire), the tree step and the check placed the table branch
  within 1 ps of each other; skew 60.1 ps.
- The earliest sink was ``u_buf[3]``'s SRAM, 32 ps before the mean although
  hung 9 ps before it: the port clock step had dropped a delay stage
  (``clkbuf_2_0_0``, 28 ps) for ``u_clk.u_rst_sync``, and with it moved the
  whole subtree below that stage. A late port register now takes its clock
  a net higher by itself, and an SRAM gate that the stronger drivers bring
  more than 12 ps early takes a delay buffer below it: the SRAMs then lay
  within 276 to 298 ps, and skew was 56.1 ps, with the always-on leaf
  27.5 ps late at the top.
- The always-on leaf takes its clock a level higher when it comes more than
  12 ps late, before the delay buffers that bring it back: 55.5 ps, with
  the writer's lag registers latest.
- The gate branch step tries every gate on the free clock, keeps a raise
  only where it does not widen the spread over every register and SRAM
  clock pin and brings the branch's latest sink earlier, and may add up to
  two delay buffers below the raised gate; the writer's lag gate then rose.
  Leaves whose registers all come more than 12 ps before the mean take RVT
  buffers (34). Skew 41.8 ps and port registers 7.6 ps at the tree step.
- All 1,147 leaves in RVT instead took insertion up by 10 ps and skew to
  64.6 ps, with a port register 24.1 ps from the mean, and was dropped.

The last trial's layout was routed in the same checkout (``make
check-clock-final``: skew 45.5 ps, port registers 7.6 ps), and sign-off's
slack and electrical checks passed on it with setup +14.1 ps in full rate
and hold +9.7 ps at FF. ``make idle-power`` and ``make idle-power-economy``
gave 36.5% and 64.7%.

Release
-------

``make signoff`` ran on a clean checkout of commit 632f2e4 beside the
locked limits, with an empty home folder and eight threads, from 23:42
to 01:37 by the machine's clock (6,037 s after the layout and views). It
ended with ``make signoff: FAIL ( idle-power idle-power-economy )``; every
other step passed.

The sign-off command gave ``SIGNOFF PASS ncp_rx: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with the lock compared.

=============================================  ===============  ===============
Figure                                         Run 38 (1.6)     Run 39 (1.7)
=============================================  ===============  ===============
Cells of the routed netlist                    102,758          103,179
Setup, full rate, SS                           +15.4 ps         +14.1 ps
Setup, economy, SS                             +358.0 ps        +358.0 ps
Setup, shift, SS                               +170.0 ps        +124.0 ps
Hold at FF, TT, SS                             +7.2, 15.5,      +9.7, 15.9,
                                               25.6 ps          25.9 ps
Insertion, full rate, routed                   313.9 ps         312.2 ps
Skew, full rate, routed (project check)        63.2 ps          45.5 ps
Port registers from the mean arrival           7.9 ps           7.6 ps
Static IR drop, VDD                            1.06%            1.06%
Mutants caught, all and control                27/30, 14/20     27/30, 14/20
Idle over full load, full rate, SS             36.7%            36.5%
Idle over full load, economy, SS               65.0%            64.7%
=============================================  ===============  ===============

::

   slack setup/full/SS 0.014115 ns (at least 0), u_buf[7].u_sram.u_macro/rd_out[22] to u_bank.ext_capture[22]$_DFFE_PP_/D
   slack hold/full/FF 0.00974 ns (at least 0), u_ncp.u_plc.u_demap_i.s2_low[2]$_DFF_P_ to u_ncp.u_plc.u_demap_i.s2_high[1]$_DFF_P_
   port_skew/full/SS/clk_pll 0.01159 ns (at most 0.04069), u_bitload.g_tab[2].u_tab.wd_q[39]$_DFFE_PP_/CLK at 0.3519, mean 0.3403; 0 of 539 port registers over
   check-clock-final: skew 45.5 ps late, 38.4 ps early; insertion max 312.2 ps at u_writer.writer_sym_lag[10]$_DFF_P_/CLK
   check-clock-final: port registers 508, farthest 7.6 ps from the mean at u_out.port_beat[2]$_DFFE_PP_/CLK
   idle over full load at SS: 36.5% (limit 15%, judged here)
   idle over full load at SS: 64.7% (economy)

Idle power
----------

===========================================  ========  ========
mW at SS                                     Run 38    Run 39
===========================================  ========  ========
Idle, full rate                              1.070     1.064
Full load, full rate                         2.920     2.914
Leakage                                      0.193     0.185
Clock root, trunks and always-on registers   0.386     0.392
Gated trees                                  0.138     0.136
Decoder                                      0.143     0.142
Writer and banks                             0.194     0.195
Idle, economy, ``clk_pll`` stopped           0.730     0.723
Full load, economy                           1.124     1.117
===========================================  ========  ========

Pointer budget on the RTL
-------------------------

A case written after the release, ``pointer_skip_sparse`` (commit 8e16347),
puts each of an NCP field's 672 subcarriers in a buffer word of its own,
with no run of other subcarriers that fills a word. The reader takes 5,695
pointer cycles, over the budget of 5,000 and over the 4,825 + 672 that the
specification then gave, so each such word costs about 1.3 cycles rather
than 1. ``make check-pointer-sparse`` fails on it and stays out of ``make
ci``. The specification and interface now count 1.3 cycles a word.

Not run
-------

No ECO was tried. The trials did not measure each change alone on a routed
layout; the tree-step figures above are each change's only measure. Setup in
full rate (+14.1 ps), idle in economy (64.7%) and the port registers
(7.6 ps) remain worse than release 1.5's +20.8 ps, 64.3% and 7.1 ps.
