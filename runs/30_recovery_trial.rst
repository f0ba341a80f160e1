Run 30: trial layout of the decoder's and writer's recovery
============================================================

The RTL of the decoder's recovery (commits up to 8a84891: stage-register
and message-store gates in the engine, a gate for each PLC store, the
reader's in-place column writes) and of the writer's (commits up to
8262179: the word packed in place, the one-hot write strobe, per-bank
write-data gates, the extractor's read return on ``gclk_ext``) was merged
with the frozen floorplan of 45ab2ae and taken through ``make final`` and
``make idle-power`` with eight threads. The clock tree step was still run
27's. It is a trial: its per-bank write gates were removed again afterwards
(see Write bus), and the release run of this job builds the layout anew.

Synthesis gave 84,012 cells against run 27's 90,853. The frozen core now
holds them at 50.7% utilization, where the netlist alone would need a core
of 213.62 um x 278.10 um. The threshold stage ended with setup +30.0 ps at
SS (its floor) and hold +6.3 ps at FF. No sign-off run was made on this
layout.

Idle power
----------

``make idle-power`` on the routed netlist with its extracted parasitics:

===============================================  ========  ========
Standard cells at SS (mW)                        Run 27    Run 30
===============================================  ========  ========
Idle                                             1.154     1.017
Full load                                        3.127     2.864
Idle over full load, SS                          36.9%     35.5%
Idle over full load, TT                          32.6%     31.4%
Leakage at idle                                  0.198     0.170
Clock root, gates, trunk, always-on registers    0.518     0.512
Decoder bursts (named decoder cells)             0.134     0.083
Input, writer, bank select, buffer ports         0.108     0.097
Other units and repair buffers                   0.196     0.154
Decoder cycle limit (first budget, 0.08 mW)      276       443
===============================================  ========  ========

The worst symbol still takes 462 engine cycles, so the decoder row misses
its cycle limit by 19 cycles under the first budget's 0.08 mW. Full load
fell by 0.263 mW and idle by 0.137 mW. Of the 0.126 mW that only full load
lost, 0.038 mW is the bank select's read return (0.087 to 0.049 mW), which
now runs with the extractor, and most of the rest is the top level's logic
and repair. A saving that only full load sees lowers the allowance, so the
ratio moves only 1.4 points, and the clock row did not fall.

``make decoder-breakdown`` on this layout gives the decoder's dynamic power
at idle as 0.213 mW (18.8 pJ an engine cycle) against run 27's 0.323 mW
(28.6 pJ), with 59,984 cells against 66,503:

======================  ==========  ==========
Sub-block, idle (mW)    Run 27      Run 30
======================  ==========  ==========
posterior columns       0.0160      0.0185
check-message store     0.0232      0.0080
minimum search          0.0121      0.0083
update                  0.0366      0.0154
rotators                0.0291      0.0158
read multiplexers       0.0315      0.0184
control                 0.0075      0.0073
PLC gather              0.0102      0.0039
parser and reader       0.0491      0.0422
clock branches          0.0740      0.0395
clock trunk, shared     0.0330      0.0342
decoder                 0.3227      0.2125
======================  ==========  ==========

The posterior columns rose, since without their hold multiplexers their
inputs follow ``b_rot`` and ``d_post`` while the gates are shut.

Clock row
---------

The free clock, the tree below the OR that reaches the unit gates on
``clk_rx``, grew from 32 buffers and 0.211 mW to 44 buffers and 0.235 mW,
because the engine's seven new gates and the PLC and reader gates hang on
it. It is now the largest single item at idle. The ``clk_pll`` pin's tree
(14 buffers, 0.075 mW) is mostly a chain that delays the clock switch's
registers to the tree's latency.

Write bus
---------

The per-bank write gates did not pay. As placed they stood 1 to 32 um from
their banks and 39 to 248 um from the writer, so the shared wires still
reach every bank, and their return to zero doubled the toggles on the eight
buses (1.47 M against 0.72 M in the idle run). The write bus's source in
``make idle-activity`` is now the writer's word register, 619 cells and
0.030 mW at SS idle (``u_writer.word[*]`` and its inverted outputs),
against 790 cells and 0.035 mW for ``writer_wr_data`` in run 25. The gates
were removed in 232ffdd and the one-hot strobe kept. A hold register for
each bank, placed beside the writer, stays open.

Not run
-------

Sign-off, the views, the economy runs and the clock check were not run on
this layout.
