Run 29: clock buffers in RVT, a trial on the release layout
===========================================================

Leakage at idle is 0.198 mW at SS on release 1.2 against an aim of
0.09 mW, and the clock network's LVT buffers are about a third of it. The
trial swaps clock buffers of run 27's routed database from LVT to RVT with
``swapMaster``, which needs no new routing because the twins share their
footprint and pins, and times each result with run 27's final SPEF at SS
and FF in full rate. Leakage is the threshold stage's own sum at SS over
the standard cells (147.3 uW on this layout, which the power report reads
as 0.198 mW). Every figure below comes from a session that reads the
constraints afresh on the swapped database, as the sign-off does, because
the port budgets count from the registers' mean clock arrival and move
with it. The trial script was run by hand and is not committed.

Three choices were tried. All clock buffers in RVT gives the floor of this
change. Leaf buffers only, since the buffer levels of the gated branches
stay in LVT, each swapped where a trial swap of every leaf showed that its
registers keep the stage's guards (setup at their outputs 30 ps at SS,
hold at their inputs 8 ps at FF, insertion under 345 ps) and the port
reference registers' leaves kept. The same with the mean arrival held
within 1 ps of run 27's, the leaves that add least delay first.

=====================================  ========  =========  =========  =========
Figure                                 Run 27    All RVT    Leaves     Leaves,
                                                                       mean 1 ps
=====================================  ========  =========  =========  =========
clock buffers in RVT                   0         1,257      740        194
leakage, standard cells, SS (uW)       147.3     108.0      125.5      142.1
  clock buffers, LVT                   46.3      0.0        20.7       40.2
  clock buffers, RVT                   0         7.0        3.9        0.9
  clock gates                          0.7       0.7        0.7        0.7
  other cells                          100.2     100.2      100.2      100.2
leakage scaled to the power report     0.198     0.145      0.169      0.191
(mW)
setup, full rate, SS (ps)              +30.0     -40.6      +11.3      +29.7
hold, full rate, FF (ps)               +7.9      -0.1       +8.1       +7.9
insertion (ps)                         335.5     --         337.6      337.6
skew (ps)                              57.7      --         59.7       59.8
port registers from the mean (ps)      20.1      --         14.0       19.2
=====================================  ========  =========  =========  =========

The slack is the worst in the session (the stage's floor is +30.0 ps at SS,
and the sign-off read 13 ps below it in run 27). Hold is the sign-off's
measure, with the 8 ps uncertainty of ``clk_pll`` in the constraints. The
all-RVT row was timed without re-reading the constraints, and its clock
check was not run.

With 740 leaves in RVT the leaves take up to 14.7 ps more at SS, and the
mean arrival moves 7.3 ps later. The input budgets move with it, so the
path from ``in_valid`` to the enable of ``u_writer.u_port_gate``, whose
clock comes from above the leaves, falls from +31.7 to +11.3 ps. That is
below the stage's floor, so this choice is not taken. With the mean held
within 1 ps the same path keeps +31.9 ps, but only 194 leaves go and the
leakage falls by 5.2 uW (3.5%).

Result
------

Neither choice reaches the aim. Even every clock buffer in RVT, which
misses setup by 40.6 ps and hold at FF by 0.1 ps, leaves 0.145 mW in the
power report's scale. A larger share of leaves in RVT needs the port
enable path from ``in_valid`` to gain the time that the mean arrival
takes, or input budgets that count from a register that stays in LVT. Hold
at FF stayed between +7.9 and +8.1 ps with either choice of leaves.

Not done: the repair cells, economy and shift modes, the TT corner, the hold
of the other modes and any sign-off run. The 1 ps choice changes only run
27's layout; a new tree needs the trial again.
