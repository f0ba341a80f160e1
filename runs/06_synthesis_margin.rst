Run 06: synthesis margin
========================

Synthesis keeps no margin of its own, so a synthesis-only late derate of 10%
and a setup uncertainty of 100 ps were tried against the plain constraints, on
the same RTL (commit 843652e), each through detailed placement on three
threads.

===================================  ======  ==================  ==================
Synthesis                            Cells   Global placement    Detailed placement
===================================  ======  ==================  ==================
plain constraints                    88,815  -9.3 ps, -0.01 ns   -68.1 ps, -0.08 ns
10% late derate, 100 ps uncertainty  89,448  -194.6 ps, -4.4 ns  -160.0 ps, -2.4 ns
===================================  ======  ==================  ==================

The margin made placement worse: synthesis sized for a tighter clock, and the
placer's timing-driven passes then had less room. The plain constraints stay.

With the plain constraints the only failing endpoint after detailed placement
is ``out_valid`` (-68.1 ps), and ``in_ready`` is next. Both paths start at the
clock switch's running flags, which run on ``clk_pll`` and ``clk_cnv`` ahead of
the mux, pass the OR that forms ``port_block`` near the clock root, and cross
the corridor to the port through 124 ps of buffering. With ideal clocks the
flag launches at the same time as every register; after the tree it launches
about one insertion delay earlier than the registers whose mean arrival the
port budget counts from, so the path is judged again after the clock tree
rather than mended now.
