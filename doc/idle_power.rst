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

By budget row
-------------

The specification's idle budget at SS splits the 0.32 mW that the target
allows (0.176 x the full-load increment) into four rows. Leakage is its own
row, the other rows are the dynamic power of the cells that each names.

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
=====  ============================================================  ===========  ===========

What limits the ratio is the power that does not scale with traffic.
Run 25's full load adds 2.01 mW to idle, so the target allows
0.15 / 0.85 x 2.01 = 0.35 mW of idle power. The clock row alone (0.583 mW)
exceeds that, and leakage (0.281 mW) takes most of it. The clock row rose
by 0.053 mW from run 20, with the tree of the per-column posterior and the
port clock stage; the cause of the rise was not analysed.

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
power with the economy constraints. ``make idle-power-economy`` judges the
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

Not measured
------------

Power of the SRAMs beyond their Liberty, which has a typical view only.
Glitch power is counted only as far as the zero-delay simulation shows it.
