Run 20: the whole chain with the threshold stage
================================================

The layout of run 18 (clock gates, engine gates on the free clock, group
gates beside the root) was routed again with the threshold stage in the
chain (commit 0efc834, with the stage's floor fix of this run): after the
fill cells, storage flip-flops take the SRAM flavour and repair cells go back
from LVT to RVT where slack allows, one session a mode. The first try stopped
with FLW-0960, because the floor that the layout's own worst path sets
(23.7 ps, under the 30 ps guard) counted that path as under the floor; the
stage now leaves a path at the floor alone.

The stage swapped 16,433 storage flip-flops to the SRAM flavour (engine
8,244, PLC gather 4,045, buffer input registers 1,104, extractor queues
1,023, pointer queue 861, tables 803, configuration 311) and raised 8,310 of
13,384 repair cells to RVT. Its own sessions read leakage at SS from 319 to
209 uW.

==========================================  ==========  ==========
Figure                                      Run 18      Run 20
==========================================  ==========  ==========
standard cells, idle, SS                    1.390 mW    1.258 mW
standard cells, full load, SS               3.398 mW    3.251 mW
idle over full load, SS                     40.9%       38.7%
idle over full load, TT                     33.2%       33.0%
leakage, idle, SS                           0.403 mW    0.277 mW
  RVT / LVT / SRAM flavour                  0.189 /     0.136 /
                                            0.215 / 0   0.128 / 0.014
clock row, idle, SS                         0.531 mW    0.530 mW
decoder cycles, worst symbol / limit        462 / 269   462 / 274
setup, final report, SS                     +23.8 ps    +25.8 ps
insertion, routed (clock check)             331.7 ps    331.7 ps
skew, routed (clock check)                  64.2 ps     64.2 ps
==========================================  ==========  ==========

``signoff run --only slack,electrical`` on this layout: both pass, 63 of 63
slack items and 19 of 19 electrical items; setup +20.8 ps, hold +1.5 ps.
The SLVT share is 0.0% of 100,735 placed cells (``make check-slvt``), and the
four-state reset, scan shift (16 chains of 1,491 or 1,492) and mux-switching
checks pass on the RTL and the placed netlist of this commit.

Hold
----

The worst hold paths at FF in sign-off's reports are of four kinds:

=========================================================================================  =======  ==================================
Path                                                                                       FF hold  What sets it
=========================================================================================  =======  ==================================
``scan_in[15]`` to the first flip-flop of chain 15 (economy; +2.8 ps full, +3.0 ps shift)  +1.5 ps  the port's budget against a late
                                                                                                    capture clock
``held_data[143]`` to ``held_data[128]`` (packer)                                          +7.0 ps  a scan hop, Q to SI, on a short
                                                                                                    wire
``dp_tail[0]`` to ``dp_tail[1]``                                                           +8.1 ps  the reset stretch's shift register
``in_data[26]`` to ``skid_word[26]``                                                       +8.2 ps  the input budget's minimum delay
=========================================================================================  =======  ==================================

Port budgets follow the tree: the input delays are given against the clock
arrival at a reference register, here a PLC gather flip-flop whose clock
arrives at 195.5 ps at FF. The chain's first flip-flop in the packer is
clocked at 224.2 ps, through the extractor's root gate and three buffer
levels, so the scan input has 28.7 ps less time than the budget assumes, and
its one port buffer (25 ps) leaves 1.5 ps. With the gated branches now
balanced from the root across the die, the spread of the port registers'
arrivals grew from 13.1 to 27.4 ps in the clock check, a change of the same
size as the lost margin. Run 14 had +8.2 ps on the same kinds of path. A hold buffer on
``scan_in[15]`` by ECO, or a reference register nearer the ports' mean
arrival, would restore it; neither was done in this run.

Not run on this layout: the whole sign-off (see the release run).
