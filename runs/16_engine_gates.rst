Run 16: engine gates on the free clock
======================================

In run 15 the engine's storage gates stood behind the decoder's root gate,
and the tree builder balanced every register to the deepest of them: 416 to
427 ps of latency at the tree in a trial. Commit b7a9146 hangs the engine's
gates (each posterior column, the check-message memory, the minimum search
and the posterior update) on ``clk_rx`` with the decoder branch's enable in
their own, and leaves the tables' SRAM input registers on their gated branch
without a second gate. Equivalence of the RTL with the synthesized and
placed netlists passes (``make check-equivalence``).

==========================================  ==========  ==========
Figure                                      Run 15      Run 16
==========================================  ==========  ==========
standard cells, idle, SS                    1.467 mW    1.505 mW
standard cells, full load, SS               3.271 mW    3.517 mW
idle over full load, SS                     44.8%       42.8%
idle over full load, TT                     37.0%       35.6%
decoder bursts row, idle, SS                0.135 mW    0.137 mW
setup, final report, SS                     +30.0 ps    +31.0 ps
insertion, routed (clock check)             347.1 ps    334.3 ps
skew, routed (clock check)                  57.7 ps     49.5 ps
global route overflow (edges)               92          87
==========================================  ==========  ==========

The engine's gates do not lower the decoder row: the engine is clocked only
during the NCP bursts, and its pipeline registers, which stay on the branch,
dominate them. Leakage is 0.398 mW (LVT 0.210). The ratio moved because full
load rose by 0.28 mW in the row of the other units and repair buffers (the
extractor and the output unit at full load), not because idle fell.
