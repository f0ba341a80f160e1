Run 31: release 1.3
===================

Release 1.3 is commit 673d389. ``make signoff`` ran on a clean checkout of
it with an empty home folder and eight threads, from 16:07 to 18:45 by the
log's clock (about 9,480 s, 7,445 s of them after the layout and views).
The layout, routed on the frozen core, changes release 1.2's in these
steps, each named by its run or commit:

- the decoder's recovery (run 28): the engine's read, rotate and difference
  stage registers load only for a circulant or a channel load, the
  check-message store is clocked only at a layer's end, each PLC store has
  its own gate, and the reader writes each column's LLRs in place
- the writer's word is packed in place, a one-hot write strobe drives the
  banks' write enables, and the extractor's read return runs on the
  extractor's branch (the per-bank write gates of run 30 were removed)
- the floorplan keeps the outline frozen at release 1.0 (45ab2ae)
- the tree step gives the nets that take SRAM gates a strong driver
  (run 29, tree E)
- the mask cases run on the routed netlist among the project checks

Results
-------

``signoff run --record`` gave ``SIGNOFF PASS ncp_rx: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Every
project check passed but the two idle-power checks, so ``make signoff``
ended with ``make signoff: FAIL ( idle-power idle-power-economy )``.

=============================================  ===============  ===============
Figure                                         Run 27 (1.2)     Run 31 (1.3)
=============================================  ===============  ===============
Synthesized cells                              90,853           83,702
Cells of the routed netlist                    109,162          102,072
Utilization at the floorplan                   52.8%            50.8%
Setup, full rate, SS                           +17.0 ps         +0.9 ps
Setup, economy, SS                             +336.0 ps        +341.1 ps
Setup, shift, SS                               +155.9 ps        +125.4 ps
Hold at FF, TT, SS                             +7.7, 16.1,      +9.4, 16.2,
                                               27.1 ps          25.6 ps
Insertion, full rate, routed                   335.5 ps         323.1 ps
Skew, full rate, routed                        57.7 ps          66.8 ps
Port registers from the mean arrival           20.1 ps          10.1 ps
Insertion and skew at the tree step            353.6, 81.6 ps   333.6, 78.0 ps
Static IR drop, VDD                            1.06%            1.06%
Mutants caught, all and control                29/30, 15/20     29/30, 16/20
Idle over full load, full rate, SS             36.9%            36.8%
Idle over full load, economy, SS               68.8%            64.5%
=============================================  ===============  ===============

The tree-step figures of run 31 come from ``make check-clock`` with the
clock wires priced as the router lays them (run 29), run on copies of the
release's databases after the release. The release run's own check read
the routed layout only. The worst setup path in full rate (+0.9 ps) runs
from ``scan_in[7]`` to a scan input of the extractor's word queue, a port
path with its 40% input budget, and the worst hold (+9.4 ps at FF) runs
from ``in_data[28]`` to the writer's head word.

::

   slack setup/full/SS 0.000897 ns (at least 0), scan_in[7] to u_extract.u_select.u_words.entry[2][41]$_DFFE_PP_/SI
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
   drop/VDD 1.0556 % (at most 3), 6.65 mV at u_bitload.g_tab[3].u_tab.u_macro
   check-mask: pass mask_cleared BENCH PASS, pass mask_cleared_late BENCH PASS

The five mutant survivors are the same places as run 24's six, less the
PLC gather's gate enable, which the new gates for each store removed.

Idle power
----------

``make idle-power`` and ``make idle-power-economy`` in the release run,
standard cells at SS:

===========================================  ========  ========  ========
mW                                           Run 27    Run 30    Run 31
===========================================  ========  ========  ========
Idle, full rate                              1.154     1.017     1.073
Full load, full rate                         3.127     2.864     2.920
Ratio, full rate (TT)                        36.9%     35.5%     36.8%
                                             (32.6%)   (31.4%)   (32.5%)
Clock row (first budget)                     0.518     0.512     0.564
Free clock, tree below the OR                0.211     0.235     0.276
Leakage                                      0.198     0.170     0.180
Decoder bursts (named cells)                 0.134     0.083     0.083
Decoder cycle limit, full rate (0.08 mW)     276       443       442
Idle, economy, ``clk_pll`` stopped           --        --        0.714
Full load, economy                           --        --        1.107
Ratio, economy (TT)                          --        --        64.5%
                                                                 (57.6%)
Decoder cycle limit, economy                 311       --        487
===========================================  ========  ========  ========

The decoder's and writer's recovery took 0.14 mW from idle in run 30, and
the release kept most of it, but its clock row rose by 0.052 mW over run
30's, nearly all in the free clock (42 buffers, 0.276 mW). The release's
tree differs from run 30's in the strong drivers on the nets that take SRAM
gates, and in the tree builder's other choices on a new placement. The two
were not separated by a run. Leakage rose by 0.010 mW with the thinner
setup margin, which left the threshold stage less room. The decoder's
dynamic power at idle, by ``make decoder-breakdown`` on this layout, is
0.244 mW (21.7 pJ an engine cycle) against run 27's 0.323 mW, of which the
clock branches and the decoder's share of the free clock are 0.105 mW.

In economy the decoder's 462 cycles now fit the first budget's limit (487),
and idle is 64.5% of full load with ``clk_pll`` stopped after the switch.

Not run
-------

The run judged the first budget's rows. The reset budget's rows were taken
from the same layout and activity afterwards (doc/idle_power.rst, Release
1.3). The pictures in doc/images were drawn from this layout after the run.
