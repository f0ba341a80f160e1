Idle power: results
===================

Standard-cell power of ``ncp_rx`` at idle must be at most 15% of that at full
load, judged at SS (0.63 V, 100 C). Both runs feed back-to-back 8K symbols at
the channel's real rate (one every 50,304 ``clk_pll`` cycles). Full load
subscribes all four profiles, and idle subscribes none, so only the NCP and
PLC are decoded. The figures below come from ``make idle-power`` on the final
netlist of the release 1.1 run (run 25, commit 8a9290f): the bench's
``workload`` and ``idle`` runs on cell models written from Liberty give the
activity as SAIF, and the static timer reports power with the extracted
parasitics at SS and TT. SRAM power is reported but is not part of the ratio.

Release 1.7
-----------

On the release 1.7 layout (run 39, commit 632f2e4, ``make signoff`` on a
clean checkout), ``make idle-power`` gave idle 1.064 mW and full load
2.914 mW at SS, **36.5%** (32.2% at TT), and ``make idle-power-economy``
gave 0.723 and 1.117 mW, **64.7%** (57.8% at TT). Under the reset budget the
rows at idle are leakage 0.185, clock root and trunks 0.392, gated trees
0.136, decoder 0.142 and writer and banks 0.195 mW, against an allowance of
0.326 mW. In economy they are leakage 0.182, clock root and trunks 0.126,
gated trees 0.105, decoder 0.129 and writer and banks 0.166 mW, against an
allowance of 0.070 mW. Leakage at SS is 0.122 mW in LVT, 0.035 mW in the
SRAM flavour and 0.028 mW in RVT.

Release 1.6 (run 38) had 36.7% and 65.0%, with leakage 0.193, clock root
and trunks 0.386, gated trees 0.138, decoder 0.143 and writer and banks
0.194 mW at idle in full rate. Release 1.7 has the same RTL and a new tree
step (commit 632f2e4), which among other changes puts the 34 clock leaves
whose registers all come more than 12 ps before the mean in RVT. Those
leaves account for about 0.001 mW of the 0.008 mW that leakage fell by; the
rest was not traced. Full rate is back at release 1.5's 36.5%, and economy
stays 0.4 points above release 1.5's 64.3%.

Release 1.5
-----------

On the release 1.5 layout (run 37, commit e57b3a3, ``make signoff`` on a
clean checkout), ``make idle-power`` gave idle 1.066 mW and full load
2.919 mW at SS, **36.5%** (32.3% at TT), and ``make idle-power-economy``
gave 0.710 and 1.104 mW, **64.3%** (57.3% at TT). Under the reset budget the
rows at idle are leakage 0.182, clock root and trunks 0.405, gated trees
0.136, decoder 0.136 and writer and banks 0.190 mW, against an allowance of
0.327 mW. The free clock below the OR holds 31 cells and 0.240 mW.

Release 1.4's lag counter counted all 16 bits in every cycle of an open
symbol (0.021 mW, and 0.004 mW in its gate, at idle in run 35). Release
1.5 clocks the three low bits in each such cycle and the rest on their
carry, which took the writer's row from 0.200 to 0.189 mW on run 36's
layout, still 0.015 mW above release 1.3's. The larger rise was in the free
clock, which grew from 42 buffers in release 1.3 to 49 in release 1.4 and
63 on commit 634d144 (run 36, 38.1%), as the tree steps of the three
commits, rebuilt after run 36, show. The buffers that serve only the
always-on registers, delay chains that pad each few of them to the mean
arrival, went from 12 to 23 to 36. Release 1.5 takes the 12 of them that
start no path to a port off the tree and hangs them on one leaf buffer
after it, which left the free clock 31 cells and put the clock root row at
0.405 mW, under release 1.3's 0.443 mW.

Release 1.4
-----------

On the release 1.4 layout (run 35, commit 8662af8), ``make idle-power`` gave
idle 1.128 mW and full load 2.987 mW at SS, **37.7%**, and ``make
idle-power-economy`` 0.734 and 1.130 mW, **65.0%**. The sections below keep
the figures of the runs that they name.

Release 1.3
-----------

On the release 1.3 layout (run 31, commit 673d389, ``make signoff`` on a
clean checkout), ``make idle-power`` gave idle 1.073 mW and full load
2.920 mW at SS, **36.8%** (32.5% at TT), and ``make idle-power-economy``,
with ``clk_pll`` stopped after the switch, gave 0.714 and 1.107 mW,
**64.5%** (57.6% at TT). Both modes miss the 15% target. The trial layout
of run 30 gave 35.5%, the best full-rate figure so far. The decoder's and
writer's recovery took 0.14 mW from idle in run 30, but the release's free
clock rose to 42 buffers and 0.276 mW, and took most of it back.

The release run judged the first budget's rows. The reset budget's rows
(Budget rows) come from ``make idle-power`` at commit 52fe3f5, run after
the release on its routed netlist, parasitics and activity files:

==========================================  =========  =========  =========
Row at SS (mW)                              Aim        Full load  Idle
==========================================  =========  =========  =========
Standard-cell leakage                       0.09       0.172      0.180
Clock root, trunks and always-on registers  0.06       0.442      0.443
Gated trees                                 0.04       0.477      0.122
Decoder                                     0.06       0.138      0.138
Writer and banks                            0.06       0.270      0.174
Other units and repair buffers              --         1.421      0.017
Total                                       0.31       2.920      1.073
Allowance, 0.15 / 0.85 x (full - idle)      --         --         0.326
==========================================  =========  =========  =========

Every row is over its aim. The decoder's and writer's work (0.312 mW)
nearly fills the allowance by itself, and the clock root row is the largest:
the free clock below the OR (0.276 mW), the ``clk_pll`` and ``clk_cnv``
pins' trees (0.084 and 0.035 mW, mostly the chains that delay the clock
switch's registers) and the clock and reset unit. Under the reset budget's
0.06 mW decoder row the limit on engine cycles is 201 against the worst
symbol's 462 (442 under the first budget's 0.08 mW row). With the
decoder's and writer's rows as measured and every other row at its aim,
idle would be 0.502 mW and full load 2.365 mW (full load loses what idle
loses in the clock root and leakage rows, and the gated trees keep their
full-load increment), 21.2%, which is the full-rate floor of this layout's
energy a symbol. In economy the
first budget's row allows 487 cycles, which the 462 meet.
In economy the same script gives leakage 0.177, clock root and trunks
0.141, gated trees 0.099, decoder 0.126 and writer and banks 0.154 mW at
idle, against an allowance of 0.069 mW. The decoder's and writer's work
(0.280 mW) is four times the allowance, as the floor foresaw, and the reset
budget's 0.06 mW decoder row allows 220 engine cycles in economy.

Release 1.2
-----------

On the release 1.2 layout (run 27, commit 63876e6, ``make signoff`` on a
clean checkout), ``make idle-power`` gave idle 1.154 mW and full load
3.127 mW at SS, **36.9%** (32.6% at TT), and ``make idle-power-economy``
gave 0.921 and 1.340 mW, **68.8%** (63.2% at TT). With ``clk_pll`` stopped
after the switch to ``clk_cnv``, as the chip does in economy, the same layout
gives 0.825 and 1.245 mW in economy, **66.3%** (60.0% at TT). Both modes miss
the 15% target. The worst symbol takes 462 engine cycles in both modes,
against 276 in full rate and 311 in economy. The budget rows of runs 25 to 27
are in Budget table by run. The full-rate floor is in Floor and the economy
floor in Economy mode. The tables of the next sections up to Economy mode are
of run 25, the release 1.1 layout, and where a later run is named the figure
is that run's.

Result
------

=======  =========  ==========  ========  ==================
Corner   Run        Total (mW)  SRAM      Standard cells
=======  =========  ==========  ========  ==================
SS       workload   5.084       1.758     3.326
SS       idle       2.973       1.659     1.314
TT       workload   5.639       1.758     3.881
TT       idle       2.976       1.659     1.317
=======  =========  ==========  ========  ==================

Idle is **39.5%** of full load at SS and 34.0% at TT. The target is missed.

Budget rows
-----------

``make idle-power`` splits the standard cells' power into the rows of the
specification's idle budget. Leakage is its own row, and each of the other
rows takes the internal and switching power of these cells:

==========================================  =========  ===============================================================
Row                                         Aim at SS  Cells
==========================================  =========  ===============================================================
Clock root, trunks and always-on registers  0.06 mW    the source gates, the clock and reset unit (``u_clk``) except
                                                       its root gates, every clock buffer whose tree starts at a port
                                                       or at the OR, and every register that no gate stops
Gated trees                                 0.04 mW    the root and unit gates' own cells and every clock buffer
                                                       below them
Decoder                                     0.06 mW    ``u_ncp`` except its gates, and its share of the unnamed cells
Writer and banks                            0.06 mW    ``u_writer``, ``u_bank`` and ``u_buf[*]`` except their gates,
                                                       and their share of the unnamed cells
Other units and repair buffers              --         every other cell, and the share of the unnamed cells that
                                                       reaches other units, the clock and reset unit or the ports
==========================================  =========  ===============================================================

A gate is a source gate when its clock comes from a port. The tree of a
clock buffer is traced back through buffers to the gate, the OR or the port
that it starts from. An unnamed cell (synthesized logic and the ``hold``,
``rebuffer``, ``remap``, ``load_slew``, ``input`` and ``output`` cells) is
shared among the units of the registers, gates, SRAMs and output ports that
its output reaches through logic, in proportion to its fan-out, as in the
decoder's breakdown by sub-block. The always-on registers are counted whole,
because the timer reports power by cell and not by pin. The rows must add up
to the standard cells' power within 0.001 mW, or the check fails, and ``make
idle-power-rows-test`` replays the reports of ``make idle-power`` with every
tenth cell left out, which must fail. The table also gives the allowance,
0.15 / 0.85 of what full load adds to idle.

The tables of runs 25 to 27 below use the first budget's four rows, in which
every unnamed cell went to other units and the gated trees to the clock row.

By budget row
-------------

The first idle budget at SS split the 0.32 mW that the target allowed
(0.176 x the full-load increment) into four rows. Leakage is its own row, the
other rows are the dynamic power of the cells that each names.

=====================================================  ========  ========  ========  ========  ========
Row (mW)                                               SS full   SS idle   Budget    TT full   TT idle
=====================================================  ========  ========  ========  ========  ========
Standard-cell leakage                                  0.267     0.281     0.12      0.022     0.023
Clock root, gates, trunk and always-on registers       1.024     0.583     0.07      1.282     0.725
Decoder bursts                                         0.133     0.135     0.08      0.168     0.171
Input, writer, bank select, release and buffer ports   0.211     0.110     0.05      0.267     0.140
Other units and repair buffers                         1.691     0.204     --        2.140     0.257
Total                                                  3.326     1.314     0.32      3.880     1.317
=====================================================  ========  ========  ========  ========  ========

Leakage by threshold, idle run:

=============  ========  ========
Flavour (mW)   SS        TT
=============  ========  ========
RVT            0.137     0.010
LVT            0.131     0.012
SRAM flavour   0.014     0.001
=============  ========  ========

Of the leakage at SS, 0.233 mW is in the cells at the top level of the
netlist, the clock tree and the repair buffers, most of them LVT. The engine
has 0.012 mW and the PLC gather 0.004 mW, after the threshold stage gave
their flip-flops the SRAM flavour.

By unit at SS, in mW, the SRAMs inside their units:

===============================  ========  ========
Unit                             Workload  Idle
===============================  ========  ========
top level (clock tree, repair)   1.898     0.936
buffer banks with their SRAMs    1.254     1.158
tables with their SRAMs          0.623     0.527
output unit                      0.201     0.005
extractor lanes                  0.200     0.003
extractor select                 0.186     0.001
extractor packer                 0.183     0.004
writer                           0.102     0.093
decoder engine                   0.096     0.097
bank select                      0.090     0.010
===============================  ========  ========

Decoder cycles
--------------

The decoder row gives the limit on engine cycles a symbol. The engine takes
14.7 mW while it runs, so the 0.08 mW row allows 274 cycles a symbol. The
idle run's worst symbol takes 462 (seven iterations of 66 cycles at most),
so this limit is missed as well.

Floor
-----

The lowest idle power that the function allows follows from figures
measured on run 25's layout at SS. The decoder and the writer must do the
same work in every symbol whether or not a profile is subscribed, so their
energy a symbol at its present value is a floor, not a budget. The idle
activity (next sections) traces most of the row of other units and repair
buffers to that work: synthesis flattened the names of 0.085 mW of decoder
logic and 0.101 mW of writer and bank logic, which the budget rows count
under other units. The gated trees of the NCP root gate and the writer's
gates take 0.090 mW while their groups work. The clock root is taken at its
0.07 mW aim. The leakage floor is the threshold stage's figure with every
cell off the clock network in the SRAM flavour (85.2 uW in the stage's own
report on run 25's layout, at commit d824881), scaled by the ratio of the
power report's leakage to the stage's on that layout (0.281 to 0.212 mW),
which gives 0.113 mW. The clock network stays in LVT, since run 25's
insertion (328.2 ps) leaves 22 ps under the 350 ps limit and RVT buffers are
about 15% slower.

=============================================  =========  =========
Row at idle, SS (mW)                           Full rate  Full rate
                                               (traced)   (rows)
=============================================  =========  =========
decoder work                                   0.220      0.135
writer and bank work                           0.211      0.110
gated trees while their groups work            0.090      --
clock root at its aim                          0.070      0.070
leakage, every cell off the clock network      0.113      0.113
in the SRAM flavour
floor at idle                                  0.704      0.428
full load with the floor at idle               2.716      2.440
floor ratio                                    25.9%      17.5%
=============================================  =========  =========

Both columns add run 25's increment from idle to full load (2.012 mW) to the
floor. The second column keeps the budget rows' attribution, in which the
flattened logic counts under other units and is taken as zero. Each run's own
ratio uses its own full-load figure, and cutting repair and clock buffers
lowers the increment as well, so the floor ratios rise a little with every
such cut. The economy floor, 61.0%, is derived in Economy mode.

15% is not reachable in either functional mode at the present energy a
symbol. In full rate the floor is 25.9%, and even the budget rows'
attribution leaves 17.5%. Reaching 15% would need the decoder's and writer's
work cut by about two thirds. In economy the leakage floor alone
(0.113 mW) is over the whole allowance of 0.074 mW.

Attempts
--------

=====  ============================================================  ===========  ===========
Run    Change                                                        Idle, SS     Ratio, SS
=====  ============================================================  ===========  ===========
14     first routed layout                                           14.230 mW    88.9%
15     clock gates on every register group, where work is            1.467 mW     44.8%
16     engine gates on the free clock                                1.505 mW     42.8%
18     group gates beside the clock root                             1.390 mW     40.9%
20     threshold stage: storage in the SRAM flavour, repair in RVT   1.258 mW     38.7%
25     release 1.1: per-column posterior, port clock stage           1.314 mW     39.5%
26     every cell off the clock network in the SRAM flavour where    1.220 mW     38.2%
       slack allows
27     release 1.2: delay chains on the free clock below their       1.154 mW     36.9%
       gates
30     trial: decoder and writer recovery, frozen core               1.017 mW     35.5%
31     release 1.3: as run 30, without the per-bank write gates,     1.073 mW     36.8%
       strong drivers on the SRAM gates' nets
32     unit gates below the decoder's root gate (taken back)         1.020 mW     35.6%
33e    trial: always-on and switch registers beside the root, the    0.991 mW     34.4%
       switch's off the tree, bank SRAM gates beside the root
       (skew 89.0 ps, over the limit)
33g    as 33e, SRAM gates aimed by wire length; the flow's option    0.992 mW     34.5%
       ``CLOCK_CLUSTER=1``
=====  ============================================================  ===========  ===========

Run 33's seven trials are in its record. Only the last passes the clock
check; it is the flow's option ``CLOCK_CLUSTER=1`` and has not been through
a release.

Budget table by run
-------------------

The budget rows at idle, SS, from ``make idle-power`` on each run's final
netlist, against the specification's budget and the floor of the budget
rows' attribution (Floor above). Each ratio uses the run's own full load.

=====================================================  ========  ========  ========  ========  ========  ========  ========
Row at idle, SS (mW)                                   Budget    Run 25    Run 26    Run 27    Run 30    Run 31    Floor
=====================================================  ========  ========  ========  ========  ========  ========  ========
Standard-cell leakage                                  0.12      0.281     0.200     0.198     0.170     0.180     0.113
Clock root, gates, trunk and always-on registers       0.07      0.583     0.582     0.518     0.512     0.564     0.070
Decoder bursts                                         0.08      0.135     0.134     0.134     0.083     0.083     0.135
Input, writer, bank select, release and buffer ports   0.05      0.110     0.108     0.108     0.097     0.094     0.110
Other units and repair buffers                         --        0.204     0.198     0.196     0.154     0.153     0
Total at idle                                          0.32      1.314     1.220     1.154     1.017     1.073     0.428
Full load                                              --        3.326     3.195     3.127     2.864     2.920     2.440
Idle over full load                                    15%       39.5%     38.2%     36.9%     35.5%     36.8%     17.5%
=====================================================  ========  ========  ========  ========  ========  ========  ========

Run 26 (runs/26) took leakage down by 0.081 mW, and run 27 (runs/27) the
clock row by 0.064 mW, all of it in the free clock, which went from 50
buffers and 0.277 mW to 32 and 0.211 mW. Of the 0.726 mW between run 27 and
the floor in this attribution, the clock row's excess over its aim is
0.448 mW. Run 27's clock row is the free clock (0.211 mW), the
``clk_pll`` and ``clk_cnv`` trunks (0.079 and 0.030), the gated trees that
run at idle (0.127, most of it the NCP root gate's tree and the writer's
port, state and data trees), the clock and reset unit's other cells (0.046)
and the gates' own cells (0.023). The other units take 0.196 mW (traced to the
decoder's and writer's work in Idle activity below) and leakage 0.085 mW
(the clock network's LVT and the LVT and RVT cells on paths within the
threshold stage's floor).

What limits the ratio is the power that does not scale with traffic.
Run 25's full load adds 2.01 mW to idle, so the target allows
0.15 / 0.85 x 2.01 = 0.35 mW of idle power. The clock row alone (0.583 mW)
exceeds that, and leakage (0.281 mW) takes most of it. The clock row rose
by 0.053 mW from run 20, almost all of it in the free clock's buffers (see
Clock row since run 22).

The clock row at idle, by the root of each buffer's tree, from ``make
idle-power`` at commit e822f17 on run 25's layout (branches under 0.01 mW
left out):

=========================================  =====  ==========  ==========
Branch                                     Cells  SS full     SS idle
=========================================  =====  ==========  ==========
free clock, from the OR to the gates and   50     0.277       0.277
always-on registers
``clk_pll`` trunk, port to source gate     16     0.079       0.079
clock and reset unit, other cells          76     0.045       0.045
NCP root gate's tree                       94     0.037       0.038
``clk_cnv`` trunk, port to source gate     17     0.030       0.030
the gates' own cells                       50     0.026       0.023
writer data, port and state gates' trees   24     0.052       0.052
=========================================  =====  ==========  ==========

The free clock's buffers alone take 0.277 mW, about four times the 0.07 mW
row. The row was derived for about ten always-on flip-flops, the clock pins
of idle first-level gates and 240 um of trunk, but the free clock reaches
44 gates spread over the die (the engine's column, message, work and
update gates, the buffer banks' register gates beside their SRAMs and the
writer's gates) and 15 registers, through 50 buffers. The extractor and
output trees, 0.331 mW at full load, draw nothing at idle. The clock row holds
the always-on tree from the root to the group and unit gates, the gates' own
clock pins, the always-on registers of ``u_clk``, and the gated branches
while their groups work.

Economy mode
------------

In economy mode ``clk_rx`` runs from ``clk_cnv`` (409.6 MHz) and an 8K symbol
arrives every 16,768 cycles. Full load is the bench's ``economy`` case, seven
symbols with profile B alone subscribed and NCP and PLC decoded. Idle is the
``economy_idle`` case, the same input with the subscription mask at 0, which
``model/make_power_cases.py`` writes into ``tests/power/cases``. Both run as
the bench's ``economy`` test on the final netlist, the idle one with
``+cases=tests/power/cases +case=economy_idle``, and the timer reports their
power with the economy constraints. Both runs stop ``clk_pll`` after the
switch (``clk_pll`` stopped, below). The figures of run 25 and of the released
run 27 were taken with it running. ``make idle-power-economy`` judges the
ratio at SS against the same 15%.

The figures below come from ``make idle-power-economy`` at commit 5443c9b on
the final layout of release 1.1 (run 25's layout, which commit d950c05 builds
again). Both runs passed the bench on the netlist, in 141,598 and 140,971
``clk_cnv`` cycles.

=======  ============  ==========  ========  ==================
Corner   Run           Total (mW)  SRAM      Standard cells
=======  ============  ==========  ========  ==================
SS       economy       3.127       1.668     1.460
SS       economy_idle  2.683       1.647     1.036
TT       economy       3.193       1.668     1.526
TT       economy_idle  2.621       1.647     0.974
=======  ============  ==========  ========  ==================

Idle is **71.0%** of full load at SS and 63.8% at TT. The target is missed,
by more than in full rate. Full load adds only 0.424 mW to idle at SS, since
one profile is subscribed and the clock runs at a third of the full rate, so
the target allows 0.15 / 0.85 x 0.424 = 0.075 mW of idle power. Leakage alone
is 0.279 mW, nearly four times that.

=====================================================  ========  ========  ========  ========  ========
Row (mW)                                               SS full   SS idle   Budget    TT full   TT idle
=====================================================  ========  ========  ========  ========  ========
Standard-cell leakage                                  0.266     0.279     0.12      0.022     0.023
Clock root, gates, trunk and always-on registers       0.450     0.356     0.07      0.562     0.443
Decoder bursts                                         0.119     0.120     0.08      0.151     0.152
Input, writer, bank select, release and buffer ports   0.119     0.098     0.05      0.150     0.124
Other units and repair buffers                         0.506     0.184     --        0.640     0.232
Total                                                  1.460     1.036     0.32      1.525     0.973
=====================================================  ========  ========  ========  ========  ========

The budget column is the full-rate one, since the specification derives the
budget for full rate only. The free clock below the OR takes 0.092 mW at idle,
a third of its full-rate figure. The bench keeps ``clk_pll`` running in its
economy test, and the tree from that port to its shut source gate (16 cells)
takes 0.079 mW in both runs. Without that tree idle would be 69.3% of full
load.

The bench prints no engine cycles in its economy test. The check therefore
reads them from the status beats of the idle case, which the netlist run
matched to pass. The worst symbol takes 462 engine cycles, as in full rate.
At a third of the clock the engine takes 4.34 mW while it runs, so the
decoder row allows 308 cycles a symbol, and this limit is missed as well.

``make idle-power-economy-test`` gives the economy case's activity as idle
(100.0%, which fails) and the input words in place of the expected beats
(no status beats, which fails).

On the release 1.2 layout (run 27) the economy rows at idle, SS, were:
leakage 0.196 mW, clock row 0.334, decoder bursts 0.119, input and writer
0.095, other units and repair 0.177; full load 1.340 mW, so idle is 68.8%.
Full load adds 0.419 mW to idle, and the target allows 0.074 mW. The free
clock takes 0.070 mW at idle, from 0.092 on run 25's layout.

``clk_pll`` stopped
~~~~~~~~~~~~~~~~~~~

The chip powers the core PLL down in economy, so both economy runs stop
``clk_pll`` once the switch to ``clk_cnv`` has completed. They run under a
wrapper of the bench (``tests/power/economy_top.sv``) that waits until the
bench has seen ``clk_sel_ack`` settle high with ``clk_sel`` high after reset,
then holds the bench's ``clk_pll`` source low. The run log states the time of
the stop, and a run in which ``clk_pll`` never stopped, or rose again after
the stop, keeps no activity file even with BENCH PASS. ``make
idle-power-economy-stop-test`` runs the full-rate ``throughput`` case under
the wrapper. That case never switches, so its run must fail the stop check,
and it does::

    BENCH PASS
    economy_top: FAIL clk_pll never stopped
    the economy stop check fails on a full-rate run, as it must

The timer takes a defined clock's activity from its period, not from the
activity file, so a first report of the stopped runs still gave the
``clk_pll`` trunk 0.079 mW and the same totals as before. The power check
therefore compares each clock port's toggles in a run with its clock's rate,
and a clock under 1% of it is removed before that run's report, so that its
network takes the simulated activity. The full-rate runs of run 27 have no
such clock.

On run 27's final netlist both runs stopped ``clk_pll`` at 73.6 ns, after
180 toggles, out of 345.8 and 344.2 us. They passed the bench in the same
141,598 and 140,971 ``clk_cnv`` cycles as the released runs. Standard-cell
power from ``make idle-power-economy``, against the released run:

=================================================  ===========  ============
Economy, standard cells (mW)                       Run 27       ``clk_pll``
                                                   as released  stopped
=================================================  ===========  ============
SS, full load (``economy``)                        1.340        1.245
SS, idle (``economy_idle``)                        0.921        0.825
TT, full load                                      1.471        1.353
TT, idle                                           0.930        0.811
idle over full load, SS                            68.8%        66.3%
idle over full load, TT                            63.2%        60.0%
clock row at idle, SS                              0.334        0.238
``clk_pll`` trunk at idle, SS (16 cells)           0.079        0.001
clock and reset unit, other cells, at idle, SS     0.030        0.013
full load less idle, SS                            0.419        0.420
=================================================  ===========  ============

The stop takes 0.096 mW off idle and 0.095 mW off full load at SS. Besides
the trunk, the 13 registers of the ``clk_pll`` side of the source switch
(``u_clk.u_pll_side``, 0.016 mW) stop. Idle is still 66.3% of full load, and
the target allows 0.15 / 0.85 x 0.420 = 0.074 mW of idle power.

Symbols arrive at the same rate in both modes (every 50,304 ``clk_pll`` or
16,768 ``clk_cnv`` cycles, 40.9 us), and the decoder and the writer take the
same cycles a symbol in both. Their work, and the gated trees that clock it,
therefore take the same power in economy as in full rate, and the economy
floor takes these rows from the full-rate floor (Floor). To that it adds the
leakage floor and the ``clk_cnv`` root, which is the clock row's 0.07 mW aim
at a third of the rate. No ``clk_pll`` trunk runs in economy.

=============================================  ===========
Economy floor at idle, SS                      mW
=============================================  ===========
decoder work                                   0.220
writer and bank work                           0.211
gated trees while their groups work            0.090
``clk_cnv`` root at the clock row's aim        0.023
leakage, every cell off the clock network      0.113
in the SRAM flavour
floor at idle                                  0.657
full load with the floor at idle               1.077
floor ratio                                    61.0%
=============================================  ===========

Full load adds the stopped runs' 0.420 mW. The floor ratio replaces the 56.5%
given for release 1.2, which took the decoder and writer rows from the economy
runs and the gated trees at a third. Of the 0.168 mW between the stopped
idle run and the floor, the clock row's excess over its share of the floor is
0.125 mW (the free clock 0.070 mW and the ``clk_cnv`` trunk 0.030 mW among
it), and leakage's excess over its floor is 0.083 mW, while the economy runs'
work rows come out 0.040 mW under the full-rate figures. Their decoder row
(0.119 mW) is 11% under the full-rate run's (0.134 mW); why was not
analysed.

Idle activity
-------------

The tables of this section and the next come from ``make idle-activity`` on
the release 1.1 layout (run 25, commit 8a9290f), with the idle run's
activity and the per-instance reports of ``make idle-power`` at SS. Power is
internal plus switching power, leakage left out. Toggle rates are
transitions per ``clk_pll`` cycle (a clock has 2), over the idle run's
425,670 cycles.

The synthesized cells carry no unit in their names, so the budget rows put
all of them, and every repair buffer, into the row of other units and repair
buffers. By cell class:

====================  =========  =======  ========  ========
Class                 Row        Cells    SS full   SS idle
====================  =========  =======  ========  ========
clock network         clock      1,383    1.024     0.583
registers             decoder    15,693   0.133     0.135
registers             input      2,162    0.211     0.110
synthesized logic     other      65,310   0.443     0.092
setup repair          other      10,229   0.228     0.078
registers             other      6,001    0.964     0.015
hold repair           other      7,788    0.016     0.010
slew repair           other      175      0.008     0.007
port buffers          other      283      0.033     0.003
====================  =========  =======  ========  ========

Setup repair is the ``rebuffer`` and ``remap`` cells, hold repair the
``hold`` cells, slew repair the ``load_slew`` cells and port buffers the
``input`` and ``output`` cells. Each unnamed cell is given to the units whose
registers, gates or SRAMs its output reaches through logic. The 0.204 mW row
then splits as follows:

=======================================  ======  ========  ========
Units served                             Cells   SS full   SS idle
=======================================  ======  ========  ========
writer, bank select and buffer banks     9,887   0.126     0.101
decoder (``u_ncp``)                      46,258  0.085     0.085
all other units                          23,068  1.335     0.017
several rows, or ports only              1,163   0.033     0.001
=======================================  ======  ========  ========

So 0.186 mW of the row is the logic and repair of the units that the input
and decoder rows name. It is work that idle requires (every word is parsed and
written to the buffer, and the NCP and PLC are decoded). The units that idle
does not use (extractor, output, tables, configuration) draw 0.017 mW, most of
it the configuration unit's 340 registers (0.008 mW, clocked while its gate
is open in 1.8% of cycles) and the table write registers of ``u_bitload``
(0.007 mW).

The largest sources in the row, each with every cell that its bits drive
through buffers and logic (``~`` marks the inverted output of a
flip-flop):

==================================================  =====  ========  ======  ==============================================
Source                                              Cells  SS idle   Rate    Cause
==================================================  =====  ========  ======  ==============================================
``u_writer.writer_wr_data[*]``                      790    0.035     0.015   write bus to the eight banks' input registers
                                                                             across the die, 650 setup and 108 slew buffers
``u_writer.head_word[*]`` and the writer's decode   648    0.029     0.07    every word is parsed, within the writer
engine stage a logic (``a_data``, ``a_amount``)     2,019  0.011     0.009   decoder bursts
``u_ncp.u_engine.b_rot[*]``                         584    0.008     0.009   decoder bursts
``u_buf[*].u_sram.wd_q[*]``                         3,983  0.007     0.002   scan hops (2,966 hold buffers) and the SRAM
                                                                             data pins, toggling on each bank write
engine ``c_q`` logic                                899    0.004     0.009   decoder bursts
``u_cfg.cfg_stat_data[*]``                          251    0.004     0       registers clocked with the unit's gate
port ``in_data[*]``                                 68     0.004     0.072   input buffers into the writer
reader pointer logic (``rd_ptr``, ``rd_left``)      102    0.004     0.008   NCP reads from the banks
writer handshake logic (``head_valid``)             3      0.003     0.31    port handshake, ``in_valid`` rate
``u_bitload.g_tab[*].u_tab.wd_q[*]``                1,138  0.003     0       registers clocked with ``gclk_tab``
port ``in_valid``                                   5      0.002     0.29    input buffers and repair
==================================================  =====  ========  ======  ==============================================

The largest single drivers are all in the writer's port and state logic, at
the ``in_valid`` rate (0.29 to 0.31): an ``OR2x4`` with 36 loads (0.0019 mW),
a ``BUFx3`` setup buffer on 112 um (0.0015 mW), and the inverters and
``AND`` cells behind them (0.0004 to 0.0010 mW each). ``make
idle-activity`` lists the 30 largest drivers with their cell, fanout, routed
length, rate, source and unit served, and writes every cell of the row to a
table beside that list.

The input bus does not fan out to units that ignore the word: of the cells
fed by ``head_word`` and ``in_data`` (0.035 mW), 0.0008 mW reaches units
other than the writer. The only counters of other units that toggle at idle are the
configuration unit's table-load counters (``index``, ``remaining``,
``table_count``), at 0.009 a cycle on their low bits while the bench's
configuration words are taken, and with their logic they draw 0.001 mW. The registers
clocked in every cycle are the 15 on the free clock (``u_clk`` and
``cfg_soft_reset``) and the 26 of the source switch on the two trunks.

Free clock by buffer
--------------------

The clock OR (``u_clk.u_rx_or``, output at 137.6 ps at SS) drives 44 gates
and 15 registers through 50 buffers. The role of a buffer is fanout when it
drives two or more loads, wire when it drives one load over 30 um or more,
and delay only otherwise. In and out are the clock arrivals at SS (full-rate
mode, propagated clock, from the ``clk_pll`` port). Sinks below are the gates
and registers that the buffer's subtree ends at.

=====  ===========================  ========  =====  =========  =======  ========  =========  ==========  ============================================================================================================
Stage  Buffer                       Cell      Loads  Wire (um)  In (ps)  Out (ps)  Idle (mW)  Role        Sinks below
=====  ===========================  ========  =====  =========  =======  ========  =========  ==========  ============================================================================================================
1      ``clkbuf_2_0__f__025451_``   BUFx6f_L  8      14.2       138.7    168.2     0.0071     fanout      10 bank gates, 1 decoder queue gate, 7 engine gates, 15 registers, 1 root gate, 3 unit gates, 2 writer gates
2      ``clkbuf_leaf_2__025451_``   BUFx6f_L  1      0.3        169.1    190.3     0.0039     delay only  1 unit gate
2      ``clkbuf_3_0_0__025451_``    BUFx4_L   1      1.1        169.1    198.9     0.0026     delay only  2 bank gates, 2 writer gates
3      ``clkbuf_4_0__f__025451_``   BUFx8_L   2      2.2        199.0    224.8     0.0053     fanout      2 bank gates, 2 writer gates
4      ``clkbuf_leaf_22__025451_``  BUFx6f_L  3      207.0      224.9    259.9     0.0193     fanout      2 bank gates, 1 writer gate
4      ``clkbuf_leaf_23__025451_``  BUFx6f_L  1      0.8        225.0    243.5     0.0039     delay only  1 writer gate
2      ``clkbuf_3_1__f__025451_``   BUFx4_L   1      1.5        169.1    199.6     0.0028     delay only  1 engine gate, 2 unit gates
3      ``clkbuf_leaf_10__025451_``  BUFx12_L  3      4.1        199.7    226.7     0.0088     fanout      1 engine gate, 2 unit gates
4      ``clkbuf_leaf_24__025451_``  BUFx6f_L  1      0.5        227.0    246.1     0.0039     delay only  1 unit gate
2      ``clkbuf_leaf_3__025451_``   BUFx12_L  1      1.7        169.0    196.9     0.0072     delay only  1 engine gate
2      ``clkbuf_leaf_4__025451_``   BUFx12_L  1      1.6        169.0    196.9     0.0072     delay only  1 root gate
2      ``clkbuf_3_2__f__025451_``   BUFx4_L   2      5.2        169.0    201.4     0.0033     fanout      2 bank gates, 2 engine gates
3      ``clkbuf_leaf_11__025451_``  BUFx4_L   1      1.9        201.8    231.8     0.0032     delay only  1 engine gate
3      ``clkbuf_leaf_12__025451_``  BUFx6f_L  3      142.6      201.8    233.5     0.0136     fanout      2 bank gates, 1 engine gate
4      ``sram_clock_delay13969``    BUFx2_L   1      0.3        252.7    289.3     0.0022     delay only  1 bank gate
2      ``clkbuf_leaf_5__025451_``   BUFx4_L   2      1.5        168.9    202.7     0.0037     fanout      6 bank gates, 1 decoder queue gate, 2 engine gates, 15 registers
3      ``clkbuf_leaf_13__025451_``  BUFx6f_L  5      4.6        203.0    228.7     0.0066     fanout      6 bank gates, 1 decoder queue gate, 1 engine gate, 15 registers
4      ``clkbuf_leaf_25__025451_``  BUFx6f_L  2      106.3      229.2    260.7     0.0116     fanout      2 bank gates
4      ``clkbuf_5_0_0__025451_``    BUFx4_L   3      133.0      229.0    284.2     0.0127     fanout      2 bank gates, 15 registers
5      ``clkbuf_7_0_0__025451_``    BUFx6f_L  2      26.4       287.5    321.0     0.0058     fanout      15 registers
6      ``clkbuf_8_0__f__025451_``   BUFx4_L   2      30.9       322.1    356.8     0.0043     fanout      9 registers
7      ``clkbuf_leaf_27__025451_``  BUFx4_L   3      24.2       357.7    393.3     0.0042     fanout      3 registers
7      ``clkbuf_leaf_28__025451_``  BUFx4_L   6      15.9       357.4    393.7     0.0044     fanout      6 registers
6      ``clkbuf_8_1__f__025451_``   BUFx6f_L  2      58.8       321.7    348.1     0.0073     fanout      6 registers
7      ``clkbuf_leaf_29__025451_``  BUFx4_L   5      15.9       349.2    384.8     0.0041     fanout      5 registers
7      ``clkbuf_leaf_30__025451_``  BUFx4_L   1      24.7       351.0    386.1     0.0039     delay only  1 register
4      ``clkbuf_leaf_26__025451_``  BUFx6f_L  2      145.0      229.3    261.2     0.0132     fanout      1 bank gate, 1 decoder queue gate
2      ``clkbuf_3_3__f__025451_``   BUFx4_L   1      2.1        169.0    198.5     0.0025     delay only  1 engine gate
3      ``clkbuf_leaf_14__025451_``  BUFx4_L   1      1.5        198.6    227.1     0.0032     delay only  1 engine gate
1      ``clkbuf_leaf_0__025451_``   BUFx6f_L  1      0.8        138.3    161.6     0.0041     delay only  1 root gate
1      ``clkbuf_leaf_1__025451_``   BUFx6f_L  1      0.8        138.0    161.3     0.0041     delay only  1 decoder queue gate
1      ``clkbuf_2_1__f__025451_``   BUFx4_L   5      7.9        138.1    177.9     0.0046     fanout      4 bank gates, 1 decoder queue gate, 2 engine gates, 1 root gate, 1 writer gate
2      ``clkbuf_leaf_6__025451_``   BUFx6f_L  2      2.0        178.6    201.3     0.0045     fanout      2 bank gates, 2 engine gates, 1 root gate
3      ``clkbuf_leaf_15__025451_``  BUFx8_L   4      112.7      201.4    238.5     0.0141     fanout      2 bank gates, 2 engine gates
4      ``sram_clock_delay13968``    BUFx2_L   1      0.2        249.8    283.0     0.0022     delay only  1 bank gate
2      ``clkbuf_3_4__f__025451_``   BUFx6f_L  1      0.8        178.3    199.0     0.0035     delay only  1 decoder queue gate
3      ``clkbuf_leaf_16__025451_``  BUFx6f_L  1      1.1        199.1    216.4     0.0039     delay only  1 decoder queue gate
2      ``clkbuf_3_5__f__025451_``   BUFx4_L   1      1.9        178.3    209.4     0.0028     delay only  1 bank gate
3      ``clkbuf_leaf_17__025451_``  BUFx6f_L  1      0.9        209.6    228.4     0.0039     delay only  1 bank gate
2      ``clkbuf_3_6__f__025451_``   BUFx4_L   1      1.0        178.5    208.8     0.0026     delay only  1 writer gate
3      ``clkbuf_leaf_18__025451_``  BUFx8_L   1      0.8        208.9    234.3     0.0051     delay only  1 writer gate
2      ``clkbuf_leaf_7__025451_``   BUFx4_L   1      1.7        178.4    210.9     0.0032     delay only  1 bank gate
1      ``clkbuf_2_2__f__025451_``   BUFx4_L   4      3.6        138.2    175.2     0.0038     fanout      2 bank gates, 3 engine gates, 1 root gate, 2 writer gates
2      ``clkbuf_leaf_8__025451_``   BUFx6f_L  1      1.1        175.7    196.4     0.0040     delay only  1 root gate
2      ``clkbuf_leaf_9__025451_``   BUFx8_L   2      1.5        175.5    204.3     0.0056     fanout      1 bank gate, 2 writer gates
3      ``clkbuf_leaf_19__025451_``  BUFx6f_L  2      2.0        204.5    225.7     0.0050     fanout      2 writer gates
2      ``clkbuf_3_7__f__025451_``   BUFx4_L   1      0.7        175.7    205.1     0.0027     delay only  3 engine gates
3      ``clkbuf_leaf_20__025451_``  BUFx12_L  3      3.3        205.2    232.5     0.0092     fanout      3 engine gates
2      ``clkbuf_3_8__f__025451_``   BUFx4_L   1      1.4        175.7    205.2     0.0028     delay only  1 bank gate
3      ``clkbuf_leaf_21__025451_``  BUFx6f_L  1      0.3        205.4    224.0     0.0039     delay only  1 bank gate
=====  ===========================  ========  =====  =========  =======  ========  =========  ==========  ============================================================================================================

The 26 delay-only buffers take 0.095 mW and the 24 fanout buffers 0.182 mW.
Six fanout buffers drive 106 to 207 um to the bank gates beside their SRAMs
and the gates near them, and take 0.085 mW between them. Seven buffers serve only the always-on
registers (0.034 mW). They hold those registers at 385 to 394 ps, near the
mean arrival that the port budgets count from.

The gates on the free clock, from the RTL:

=============================================  =====  =================================  ===========  ==========
Gates                                          Count  Enable                             Open, idle   ENA slack
=============================================  =====  =================================  ===========  ==========
``u_clk`` root gates (ncp, ext, out, tab)      4      ``on_*``, registered in ``u_clk``  0 to 2.5%    266 to 309
engine gates (message, work, update, ten       13     ``on`` (= ``on_ncp``) and the      0 to 0.4%    34 to 266
``g_post`` columns)                                   stage's own condition
decoder queue gates (``u_jobs``, ``u_plc``,    3      a push, pop or reset pending       0 to 0.2%    31 to 81
``u_pq``)
writer gates (port, state, data, word,         5      own conditions; ``word_load``      0 to 33%     20 to 168
release)                                              is a subset of ``accept``
bank register gates ``u_buf[*]``               8      ``ce | ce_q``                      0.8%         33 to 94
bank macro gates ``u_buf[*]``                  8      ``ce_q``, a subset of the          0.4%         265 to 433
                                                      register gate's enable
``u_bank``, ``u_cfg``, ``u_bitload`` assembly  3      a request, word or reset pending   1.2 to 1.8%  45 to 229
=============================================  =====  =================================  ===========  ==========

The four ``u_clk`` gates are the root gates. The 13 engine gates are child
gates of the NCP root gate: their enables hold ``on_ncp``, and the engine's
RTL hangs them on the free clock so that no gate stands behind another. The
bank macro gates are children of their register gates in the same way, and
the writer's word gate of its data gate. The other gates are unit gates of
units that run on ``clk_rx`` and have no root gate above them. ENA slack is
the setup slack of the gate's enable at SS, in ps.

Of the 50 buffers, 22 lie on a path that ends at one gate alone (0.083 mW).
They delay that gate's clock so that its registers meet the others. Below
their gates they would draw 0.002 mW at idle, because those gates open in
at most 15% of cycles. Moving a chain below its gate takes its delay off the
gate's enable, which 19 of the 22 buffers can afford. The chains to the
``u_plc`` gate (23 ps against 31.2 ps of slack), the ``u_pq`` gate (38 ps
against 34.2 ps) and the ``u_buf[4]`` register gate (50 ps against 32.8 ps)
cannot. The other 19 buffers take 0.065 mW at idle.

The ``clk_pll`` trunk reaches the source gate ``u_clk.u_pll_gate`` at
84.2 ps, after two buffers. Fourteen more buffers (0.053 mW) carry the clock
on to the 13 registers of the ``clk_pll`` side of the source switch, which the
tree builder balanced to 374 ps with the registers of ``clk_rx``. One of
them must stay there: the running flag (``u_pll_side.u_running``) reaches
the ``in_ready`` port through ``port_block`` without a register between, so
it is a port register and is held within 30 ps of the mean arrival. The
others talk only to the source gate's enable, the ``clk_sel_ack`` port
(under a plain maximum delay) and the other side's synchronizers.


=====  ==========================  ========  =====  =========  =======  ========  =========  ==========  ===========================
Stage  Buffer                      Cell      Loads  Wire (um)  In (ps)  Out (ps)  Idle (mW)  Role        Sinks below
=====  ==========================  ========  =====  =========  =======  ========  =========  ==========  ===========================
1      ``clkbuf_0_clk_pll``        BUFx24_L  1      170.6      6.0      35.5      0.0216     wire        13 registers, 1 source gate
2      ``clkbuf_leaf_0_clk_pll``   BUFx6f_L  2      1.4        55.3     84.0      0.0047     fanout      13 registers, 1 source gate
3      ``clkbuf_1_0_0_clk_pll``    BUFx4_L   1      0.7        84.1     110.3     0.0024     delay only  13 registers
4      ``clkbuf_2_0_0_clk_pll``    BUFx4_L   1      0.3        110.4    136.0     0.0024     delay only  13 registers
5      ``clkbuf_3_0_0_clk_pll``    BUFx4_L   1      0.5        136.0    161.5     0.0024     delay only  13 registers
6      ``clkbuf_4_0_0_clk_pll``    BUFx4_L   1      1.3        161.6    187.3     0.0024     delay only  13 registers
7      ``clkbuf_5_0_0_clk_pll``    BUFx4_L   1      0.6        187.4    213.1     0.0024     delay only  13 registers
8      ``clkbuf_6_0_0_clk_pll``    BUFx4_L   1      0.7        213.1    238.7     0.0024     delay only  13 registers
9      ``clkbuf_7_0_0_clk_pll``    BUFx4_L   1      1.3        238.8    265.7     0.0028     delay only  13 registers
10     ``clkbuf_8_0_0_clk_pll``    BUFx6f_L  1      52.0       265.9    289.1     0.0066     wire        13 registers
11     ``clkbuf_9_0_0_clk_pll``    BUFx6f_L  1      37.9       292.7    317.0     0.0055     wire        13 registers
12     ``clkbuf_10_0__f_clk_pll``  BUFx6f_L  4      57.0       319.2    345.5     0.0081     fanout      13 registers
13     ``clkbuf_leaf_1_clk_pll``   BUFx6f_L  2      5.2        351.2    373.9     0.0037     fanout      2 registers
13     ``clkbuf_leaf_2_clk_pll``   BUFx6f_L  4      4.5        351.1    374.6     0.0041     fanout      4 registers
13     ``clkbuf_leaf_3_clk_pll``   BUFx6f_L  4      3.3        350.9    374.2     0.0040     fanout      4 registers
13     ``clkbuf_leaf_4_clk_pll``   BUFx6f_L  3      2.9        351.0    373.8     0.0038     fanout      3 registers
=====  ==========================  ========  =====  =========  =======  ========  =========  ==========  ===========================

The ``clk_cnv`` trunk is built the same way, and ``clk_cnv`` toggles in the
idle run as well (a third of the ``clk_pll`` rate). Its 15 buffers after the
source gate's branch take 0.021 mW:

=====  =========================  ========  =====  =========  =======  ========  =========  ==========  ===========================
Stage  Buffer                     Cell      Loads  Wire (um)  In (ps)  Out (ps)  Idle (mW)  Role        Sinks below
=====  =========================  ========  =====  =========  =======  ========  =========  ==========  ===========================
1      ``clkbuf_0_clk_cnv``       BUFx24_L  1      167.5      8.2      38.8      0.0072     wire        13 registers, 1 source gate
2      ``clkbuf_leaf_0_clk_cnv``  BUFx6f_L  2      2.8        58.2     87.0      0.0016     fanout      13 registers, 1 source gate
3      ``clkbuf_1_0_0_clk_cnv``   BUFx4_L   1      1.3        87.3     113.8     0.0008     delay only  13 registers
4      ``clkbuf_2_0_0_clk_cnv``   BUFx4_L   1      0.8        113.8    139.6     0.0008     delay only  13 registers
5      ``clkbuf_3_0_0_clk_cnv``   BUFx4_L   1      0.8        139.7    165.3     0.0008     delay only  13 registers
6      ``clkbuf_4_0_0_clk_cnv``   BUFx4_L   1      1.4        165.4    191.3     0.0008     delay only  13 registers
7      ``clkbuf_5_0_0_clk_cnv``   BUFx4_L   1      0.3        191.4    217.0     0.0008     delay only  13 registers
8      ``clkbuf_6_0_0_clk_cnv``   BUFx4_L   1      0.8        217.1    242.8     0.0008     delay only  13 registers
9      ``clkbuf_7_0_0_clk_cnv``   BUFx4_L   1      1.8        242.9    269.3     0.0009     delay only  13 registers
10     ``clkbuf_8_0_0_clk_cnv``   BUFx8_L   3      148.2      269.5    302.3     0.0045     fanout      13 registers
11     ``clkbuf_9_0__f_clk_cnv``  BUFx4_L   1      3.2        321.3    363.5     0.0010     delay only  3 registers
12     ``clkbuf_leaf_1_clk_cnv``  BUFx6f_L  3      2.9        363.8    382.9     0.0012     fanout      3 registers
11     ``clkbuf_9_1__f_clk_cnv``  BUFx8_L   2      4.5        321.3    361.8     0.0020     fanout      9 registers
12     ``clkbuf_leaf_2_clk_cnv``  BUFx6f_L  5      5.2        362.2    382.4     0.0014     fanout      5 registers
12     ``clkbuf_leaf_3_clk_cnv``  BUFx6f_L  4      7.7        362.2    382.2     0.0014     fanout      4 registers
11     ``clkbuf_9_2__f_clk_cnv``  BUFx6f_L  1      88.8       315.9    349.9     0.0029     wire        1 register
12     ``clkbuf_leaf_4_clk_cnv``  BUFx6f_L  1      3.1        357.8    380.8     0.0011     delay only  1 register
=====  =========================  ========  =====  =========  =======  ========  =========  ==========  ===========================

Causes that can be removed
--------------------------

The figures below are estimates from the idle run's activity on run 25's
layout. None of the changes was made or measured.

=================================================  ===========  ==========================================
Change                                             Saving, SS   Where, and what must be checked
=================================================  ===========  ==========================================
delay-only chains to one gate moved below that     0.06 mW      tree step, as the port clock stage does,
gate (19 buffers)                                               with each gate's enable setup checked
switch registers clocked at their source gate's    about        RTL and tree step: ``port_block`` from a
branch instead of at the ``clk_rx`` insertion      0.05 mW      ``clk_rx`` register, then the switch
                                                                registers in a skew group of their own
engine gates below the NCP root gate               0.03 mW or   RTL, a gate behind a gate; 0.028 mW is in
                                                   more         buffers that serve engine gates alone
=================================================  ===========  ==========================================

The second row needs ``port_block`` to leave a ``clk_rx`` register (a
cycle later than now, to be checked against the switch sequence), or the
chain stays for the running flag alone and only the three extra leaf
buffers on each trunk go (about 0.015 mW). The first two rows do not
overlap. The third overlaps the first, because four of the 22 chain buffers
lead to engine gates. The bank macro gates could hang below their register
gates in the same way, but the buffers that serve them alone are only the
two ``sram_clock_delay`` cells (0.004 mW). Each saving counts the buffers'
internal and switching power. The row of other units and repair buffers has
no cheap fix, because 0.186 mW of it is the writer's, banks' and decoder's
own work. The write bus to the banks (0.035 mW) could
only be cut by placing the banks closer to the writer, or by not writing
symbol words that no profile and no NCP field needs while no profile is
subscribed, which changes the buffer's contents.

Clock row since run 22
----------------------

Run 22's layout (release 1.0, commit 7406a45, the same layout as run 20)
was built again at that commit on four threads. Its routed netlist has run
22's 109,687 cells and its idle run gives run 22's 1.258 mW of standard
cells at SS, so it is taken as run 22's layout. Its DEF was not compared
with run 22's, whose checksum is not recorded. ``make idle-power`` and ``make
idle-activity`` of this branch ran on both layouts:

==========================================  ===============  ===============
Clock row at SS, idle                       Run 22           Run 25
==========================================  ===============  ===============
free clock, all buffers                     36, 0.217 mW     50, 0.277 mW
delay only                                  16, 0.054 mW     26, 0.095 mW
fanout                                      18, 0.153 mW     24, 0.182 mW
wire                                        2, 0.010 mW      0
on a path to one gate alone                 12, 0.042 mW     22, 0.083 mW
serving only the always-on registers        9, 0.042 mW      7, 0.034 mW
``clk_pll`` trunk                           18, 0.089 mW     16, 0.079 mW
``clk_cnv`` trunk                           18, 0.033 mW     17, 0.030 mW
other cells of the row                      0.191 mW         0.197 mW
clock row                                   0.530 mW         0.583 mW
gate clock pins, median arrival             202.7 ps         232.0 ps
==========================================  ===============  ===============

The free clock gained 14 buffers and 0.060 mW, and the trunks lost 0.013
mW. Ten more buffers than in run 22 are delay-only stages on paths that end
at one gate. The gates take their clock about 30 ps later (20 of the 44
gates sit three buffers below the OR, against 8 in run 22), so the tree
builder put more delay in front of the gates, on the free clock, rather than
below them. Two fewer buffers serve the always-on registers alone, one of
them the stage that the port clock stage dropped. Why the tree builder
needed more delay ahead of the gates in run 25 was not analysed. The RTL
between the two commits changed only the register names of the engine's
posterior columns, so the difference comes from placement and the tree
builder's clustering.

Not measured
------------

Power of the SRAMs beyond their Liberty, which has a typical view only.
Glitch power is counted only as far as the zero-delay simulation shows it.
