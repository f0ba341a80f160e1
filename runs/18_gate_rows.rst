Run 18: group gates beside the root
===================================

In run 16 the group gates stood beside their groups across the die, so the
always-on branch of ``clk_rx`` ran to about 20 leaf buffers that never stop,
and the clock row of the idle budget read 0.656 mW. Commit 3931451 places
the 32 group gates on ``clk_rx`` in rows beside the root gates
(``flow/clock_tree_pre.tcl``), before the tree is built, so that the
always-on branch ends a few micrometres from the root and every gated
branch starts there, as the unit branches do. The enables now travel to the
root, which the first-level placement allows: a gate's clock arrives about
100 ps after the source, some 200 ps before the registers' clocks.

==========================================  ==========  ==========
Figure                                      Run 16      Run 18
==========================================  ==========  ==========
standard cells, idle, SS                    1.505 mW    1.390 mW
clock row, idle, SS                         0.656 mW    0.531 mW
idle over full load, SS                     42.8%       40.9%
idle over full load, TT                     35.6%       33.2%
setup, final report, SS                     +31.0 ps    +23.8 ps
insertion, routed (clock check)             334.3 ps    331.7 ps
skew, routed (clock check)                  49.5 ps     64.2 ps
port registers from the mean arrival        13.1 ps     27.1 ps
clock cells on the tree                     1,096       1,385
==========================================  ==========  ==========

The gate rows are kept. Skew and the port registers' spread rose, within
their limits (80 and 30 ps), because every gated branch is now balanced from
the root across the whole die. The idle-power check also gave the decoder
cycle limit for the first time: 462 engine cycles for the worst symbol of the
idle run, against 269 from the decoder row (0.08 mW) at 14.9 mW while the
engine runs. That is a miss, listed with the idle-power target.
