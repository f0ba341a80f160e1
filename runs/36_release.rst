Run 36: whole sign-off of commit 634d144
=========================================

Commit 634d144 was built as release 1.5 first. ``make signoff`` ran on a
clean checkout of it beside the locked limits, with an empty home folder and
eight threads, from 04:28 to 06:25 by the log's clock (6,992 s, 6,282 s of them after the
layout and views). The RTL changes in two places and the flow in one:

- the writer holds the first subcarrier of a PLC codeword while a PLC
  subcarrier is in the gather's pipeline or both gather stores hold
  codewords, from the gather's new ``hold`` register and its own count of
  PLC subcarriers modulo 96
- the writer's symbol lag counter is split: its three low bits clock in
  every cycle of an open symbol and the other thirteen on their carry
- ``flow/gate_branches.tcl`` takes the clock of a root gate whose branch
  ends more than 25 ps after the registers' mean one level higher on the
  free clock

Each RTL mend has a test that failed on release 1.4's RTL. The new case
``plc_density_limit8`` of ``make check-plc-density`` (mask 15, limit 8, PLC
codewords of 6 to 8 iterations at random places) failed with "PLC message 5
follows message 1", codewords 2 to 4 dropped, and ``plc_density_limit15``
(the former overload case) with message 5 following message 2. Both pass
now, and ``make check-plc-density-test`` plants a writer without the hold,
which fails ``plc_density_limit8``.

The idle rise of release 1.4 had been left unsplit. Run 35's power report,
read by instance, gave the writer's 16-bit lag counter 0.0208 mW and its
gate 0.0044 mW at SS idle, 0.025 of the writer row's 0.026 mW rise, since
it counted in every cycle of an open symbol. The tree builder does not
count the wire from a gate by the root to the top of its branch, and at the
tree stage of a development layout of this RTL the table unit's branch
ended 57 ps after the mean and the clock check read 94.0 ps of skew. Raised
one level, the branch spans -18 to +33 ps and the check read 69.8 ps.

Results
-------

The sign-off command gave ``SIGNOFF PASS ncp_rx: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the
lock compared. ``make signoff`` ended with ``make signoff: FAIL (
idle-power idle-power-economy )``.

=============================================  ===============  ===============
Figure                                         Run 35 (1.4)     Run 36
=============================================  ===============  ===============
Synthesized cells                              83,698           83,532
Cells of the routed netlist                    101,970          102,831
Setup, full rate, SS                           +10.1 ps         +16.1 ps
Setup, economy, SS                             +365.7 ps        +368.8 ps
Setup, shift, SS                               +164.5 ps        +131.5 ps
Hold at FF, TT, SS                             +7.2, 13.8,      +7.2, 16.1,
                                               27.1 ps          27.5 ps
Insertion, full rate, routed                   331.2 ps         316.7 ps
Skew, full rate, routed (project check)        81.0 ps          63.2 ps
Port registers from the mean arrival           33.3 ps          11.3 ps
Static IR drop, VDD                            1.06%            1.06%
Mutants caught, all and control                27/30, 15/20     27/30, 14/20
Idle over full load, full rate, SS             37.7%            38.1%
Idle over full load, economy, SS               65.0%            65.1%
=============================================  ===============  ===============

::

   slack setup/full/SS 0.016074 ns (at least 0), u_buf[7].u_sram.u_macro/rd_out[55] to u_bank.ncp_capture[55]$_DFFE_PP_/D
   slack hold/full/FF 0.00715 ns (at least 0), u_ncp.u_parser.queued[3]$_SDFFE_PP0P_/QN to u_cfg.cfg_stat_data[26]$_DFFE_PP_/SI
   clocks port_skew/full/SS/clk_pll 0.021025 ns (at most 0.04069), u_ncp.u_engine.g_post[4].column[102]$_DFF_P_/CLK at 0.3209, mean 0.3419
   mutants control 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)
   check-clock-final: skew 63.2 ps late, 54.4 ps early
   check-clock-final: port registers 508, farthest 11.3 ps from the mean at u_clk.on_out$_SDFF_PP1_/CLK
   idle over full load at SS: 38.1% (limit 15%, judged here)

Idle power
----------

===========================================  ========  ========  ========
mW at SS                                     Run 31    Run 35    Run 36
===========================================  ========  ========  ========
Idle, full rate                              1.073     1.128     1.163
Full load, full rate                         2.920     2.987     3.054
Leakage                                      0.180     0.183     0.192
Clock root, trunks and always-on registers   0.443     0.450     0.488
Free clock below the OR                      0.276     0.294     0.319
Gated trees                                  0.122     0.139     0.140
Decoder                                      0.138     0.139     0.137
Writer and banks                             0.174     0.200     0.189
Idle, economy, ``clk_pll`` stopped           0.714     0.734     0.751
Full load, economy                           1.107     1.130     1.154
===========================================  ========  ========  ========

The split counter took 0.011 mW off the writer's row, and the clock root
row rose by 0.038 mW. To find why, the tree step of releases 1.3 and 1.4
and of commit 571d261 (this RTL before the gate branch change) was rebuilt
on eight threads, and the free clock was walked from the OR's output in
each netlist. The releases' counts came back exactly:

===================================  ========  ========  ========
Buffers below the OR, tree step      1.3       1.4       571d261
===================================  ========  ========  ========
All                                  42        49        63
Serving only always-on registers     12        23        36
Serving one sink alone               5         14        21
===================================  ========  ========  ========

The branch change moves one gate and adds no buffer. The growth is in the
delay chains that the tree builder puts ahead of the 15 always-on
registers, 14 in the clock and reset unit and the configuration's soft
reset: each few of them sit on a chain of BUFx4 seven to nine levels below
the OR that pads them to the mean arrival, and the chains toggle in every
cycle. How the builder groups
them follows the placement of each netlist, so the count moved with every
RTL change.

Trials after the run
--------------------

Each trial below ran ``make final`` and ``make check-clock-final`` on eight
threads from a worktree of commit 70e9fb6 (d: b71e95f), whose RTL and flow
are those of 634d144, with the change named.

== ====================================================================
a  ``make CLOCK_CLUSTER=1``, the clock structure of runs/33
b  the always-on registers that start no path to a port taken off the tree
   and hung on one leaf buffer after it, where its arrival meets the mean
   (the part of ``CLOCK_CLUSTER=1`` that does not move cells)
c  b, and ``flow/gate_branches.tcl`` applied to every gate on the free
   clock that drives no SRAM, in place of the four root gates
d  b, and the writer's port gate added to the four root gates
== ====================================================================

Trial a stopped at the threshold stage (FLW-0960): a path of the reader's
demapper, ``u_demap_q.s2_low[2]`` to ``llr[0]``, ended at 25.2 ps after
routing, under the stage's 30 ps floor, with no swapped cell on it or near
it.

Trial b put the 12 registers on one leaf at 391.2 ps, 15.3 ps after the
target, and the free clock at the tree step fell from 63 buffers to 33, 3
of them serving registers alone. ``make idle-power`` gave idle 1.070 mW and
full load 2.923 mW at SS, **36.6%** (32.4% at TT). The clock check failed
one target: ``u_writer.head_word[17]`` stood 38.1 ps from the mean arrival
in both modes, against 30 ps, with skew 63.5 ps and insertion 324.0 ps.
The tree builder had put the writer's port gate one level deeper than in
run 36, and its branch ended 44.7 ps late after the port clock step
had dropped the one delay stage that it could.

Trial c raised six gates, among them the writer's port gate, and left
every port register within 8.8 ps of the mean, but ``u_buf[6]``'s SRAM
clock came out at 375.3 ps, so skew was 112.7 ps and insertion 375.3 ps,
and setup at SS after the threshold stage fell to 12.9 ps. Its cause was
not found.

Trial d raised the port gate one level and the table gate two, as in
b. The clock check passed in both modes: skew 52.4 ps, insertion 321.2 ps,
and the port registers within 7.1 ps of the mean. After the threshold stage
the flow read 30.0 ps of setup at SS and 0.4 ps of hold at FF, and
``signoff run --only slack`` on it gave setup +20.8 ps at SS (``in_valid``
into the port gate's enable, since the raised gate's clock comes earlier)
and hold +1.1 ps at FF (``scan_in[0]`` into a bank's write data register).
``make idle-power-economy`` gave 0.709 mW against 1.104 mW, 64.2%, on
trial b, and 64.3% on trial d.

Trials b and d left run 36's idle rise behind, and d met every clock
target, so its two changes became release 1.5's flow (run 37).

Mutant survivors
----------------

Nine survive, six of them of the control group, which passed at its limit
of 70%. The three in the lag counters (20, 26 and 100) are now planted as
drawn by ``make check-pointer-cycles-test``, and ``pointer_queued`` fails on
each. Survivor 109 holds the PLC gather's gate open. A proof with Yosys on
the gather (``tests/intent/gather_busy_proof.sh``, 3.5 minutes) found it
different from the RTL only in ``hold``: after a restart that comes while a
PLC subcarrier is in the gather's first three pipeline stages, the RTL's
``hold`` stays 1 until the gate next opens, and the mutant's falls. Every
other output, and ``hold`` after each open edge, was proved equal. A
restart comes from a register 1 write, whose payload the writer takes only
once every subcarrier before it has been released, hundreds of cycles
after the symbol's last PLC subcarrier, so the ports cannot show the
difference. That rests on reading the writer, not on a proof. Survivors
96, 105, 110 and 111 are the places of run 34's engine, control, packer and
reader survivors, and survivor 25 the synchronizer clock of run 35.

Not run
-------

The clock check at the tree step was not run on this layout.
Economy idle power was run on trials b and d only, full-rate idle power on
b only, and of sign-off only the slack check on d.
