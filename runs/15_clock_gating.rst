Run 15: clock gates where work is
=================================

Run 14's idle-power report traced 14.2 mW of idle standard-cell power to
register groups clocked in every cycle. Commit adcf17a puts every such group
behind a gate of its own (PLC gather, job and pointer queues, configuration,
the writer's port, state, data and word registers, the release pointer, the
bank select's read return, the buffer banks' input registers, the tables'
write assembly), each enabled by the cycles in which its next state can
change and by every reset. The layout was built with the engine's storage
gates of the next commit already in the sources, at that point still behind
the decoder's root gate. ``make final`` then ``make idle-power`` and
``make check-clock-final``, eight threads.

==========================================  ==========  ==========
Figure                                      Run 14      Run 15
==========================================  ==========  ==========
standard cells, idle, SS                    14.230 mW   1.467 mW
standard cells, full load, SS               16.005 mW   3.271 mW
idle over full load, SS                     88.9%       44.8%
idle over full load, TT                     88.6%       37.0%
setup, final report, SS                     +32.7 ps    +30.0 ps
insertion, routed (clock check)             308.0 ps    347.1 ps
skew, routed (clock check)                  44.1 ps     57.7 ps
==========================================  ==========  ==========

By budget row at SS, idle run: leakage 0.410 mW (LVT 0.224, RVT 0.186),
clock root, gates, trunk and always-on registers 0.664 mW, decoder bursts
0.135 mW, the sample-rate path 0.111 mW, the rest 0.147 mW. The clock row is
the tree from the root to the gates and the always-on registers: about 20
leaf buffers of ``clk_rx`` that stay on reach the gates, which stand beside
their groups across the die. The latest register of the routed check is a
table's SRAM input register, behind two gates in series (the table branch's
root gate and the wrapper's own), which set the whole tree's depth.
