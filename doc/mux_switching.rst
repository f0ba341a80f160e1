NCP/PLC receiver and codeword extractor: clock switching results
=================================================================

``ncp_rx`` moves its clock ``clk_rx`` between ``clk_pll`` (full rate) and
``clk_cnv`` (economy) when ``clk_sel`` changes, with the handshake given in
the interface description (section Clock switch). The specification (section
Clock switch) sets two limits on a switch: no pulse of ``clk_rx`` may be
narrower than half a ``clk_pll`` period (406.9 ps), and the new source must
drive the block within 6 ``clk_cnv`` cycles (14.6 ns) of the change of
``clk_sel``. This document gives the switches measured against these limits.

Every figure below comes from ``make check-mux`` in the release run of
commit 8662af8 (run 35), which runs two testbenches on the RTL and on the
routed netlist. The mux-switching testbench printed the same table on both,
figure for figure, and both ended ``mux check: PASS``. The request
testbench's figures below are the routed netlist's, and both of its runs
ended ``switch request check: PASS``. The runs of commits 634d144 (run 36),
e57b3a3 (run 37) and 632f2e4 (run 39), with the same clock switch RTL on new
layouts, drew other stream words and gave the same extremes: 12.6 and
12.4 ns in the two directions, 406.9 ps, pauses up to 9.1 and 1.5 ns, and 12.8 and 11.2 ns in the request
testbench's cases c and d.

Testbench
---------

The testbench drives ``clk_pll`` at 1228.8 MHz and ``clk_cnv`` at 409.6 MHz
from unrelated start times (3.1 ps and 517.3 ps), releases ``rst_n`` with
``clk_sel`` at 0 and checks that the block starts on ``clk_pll``. It then
makes 20 switches, alternately to ``clk_cnv`` and back, with traffic on both
streams between them (2,281 input words and 5 output beats in all). Around
each switch it acts as the neighbours must: the streams stop two ``clk_rx``
cycles before ``clk_sel`` changes and resume eight cycles after
``clk_sel_ack`` follows. In 12 of the 20 switches ``clk_sel`` bounces one to
three times, each level lasting 50 to 650 ps, before it settles.

For each switch the testbench records the first and the final change of
``clk_sel``, the first rising edge of the new source at ``clk_rx``, and every
pulse of ``clk_rx`` from the first change until eight cycles after
``clk_sel_ack`` follows. A rising edge of ``clk_rx`` that matches neither
source fails the run, as does an edge of the old source after the first edge
of the new one.

Results
-------

Switch time counts from the change of ``clk_sel`` to the first edge of the new
source at ``clk_rx``. The time from the final change is the one held to the
limit, since a bounce can be too short for the synchronizers to see. The
narrowest high and low pulses are those of ``clk_rx`` during the switch,
including the steady pulses of the sources before and after it. The pause is
the longest time that ``clk_rx`` stays low while the sources hand over.

======  ========  =======  ============  ============  =========  =========  ==========  ======
Switch  To        Bounces  From final    From first    Narrowest  Narrowest  Pause (ps)  Result
                           change (ps)   change (ps)   high (ps)  low (ps)
======  ========  =======  ============  ============  =========  =========  ==========  ======
0       clk_cnv   0        12,583.4      12,583.4      406.9      406.9      9,059.1     pass
1       clk_pll   0        10,957.2      10,957.2      406.9      406.9      1,520.3     pass
2       clk_cnv   0        11,819.0      11,819.0      406.9      406.9      8,245.3     pass
3       clk_pll   3        12,412.6      14,442.6      406.9      406.9      1,520.3     pass
4       clk_cnv   2        10,602.8      11,277.8      406.9      406.9      8,245.3     pass
5       clk_pll   0        11,907.2      11,907.2      406.9      406.9      1,520.3     pass
6       clk_cnv   3        10,895.8      12,590.8      406.9      406.9      7,431.5     pass
7       clk_pll   3        10,345.2      12,504.2      406.9      406.9      1,520.3     pass
8       clk_cnv   0        12,372.8      12,372.8      406.9      406.9      9,059.1     pass
9       clk_pll   2        9,800.2       11,567.2      406.9      406.9      1,520.3     pass
10      clk_cnv   2        11,175.8      12,495.8      406.9      406.9      9,059.1     pass
11      clk_pll   0        11,294.2      11,294.2      406.9      406.9      1,520.3     pass
12      clk_cnv   3        10,933.8      12,466.8      406.9      406.9      9,059.1     pass
13      clk_pll   1        10,106.2      10,516.2      406.9      406.9      1,520.3     pass
14      clk_cnv   0        11,923.6      11,923.6      406.9      406.9      9,059.1     pass
15      clk_pll   1        12,364.6      13,018.6      406.9      406.9      1,520.3     pass
16      clk_cnv   1        12,273.6      12,657.6      406.9      406.9      9,059.1     pass
17      clk_pll   0        11,129.2      11,129.2      406.9      406.9      1,520.3     pass
18      clk_cnv   3        8,898.8       11,056.8      406.9      406.9      7,431.5     pass
19      clk_pll   3        12,349.6      14,934.6      406.9      406.9      1,520.3     pass
======  ========  =======  ============  ============  =========  =========  ==========  ======

By direction:

===============  ==========================  =================  ============  ====================
Direction        Switch time from the final  Narrowest pulse    Pause (ns)    Limit
                 change (ns)                 (ps)
===============  ==========================  =================  ============  ====================
to ``clk_cnv``   8.9 to 12.6                 406.9              7.4 to 9.1    14.6 ns, 406.9 ps
to ``clk_pll``   9.8 to 12.4                 406.9              1.5           14.6 ns, 406.9 ps
===============  ==========================  =================  ============  ====================

The slowest switch took 12.6 ns from the final change of ``clk_sel``, within
the 13.0 ns that the specification derives for either direction and within the
14.6 ns limit. The narrowest pulse in every switch is a full phase of
``clk_pll``, so the handover itself adds no pulse shorter than the sources'
own. Switching to ``clk_cnv`` stops ``clk_rx`` for up to 9.1 ns, because the
``clk_cnv`` side needs up to four of its own cycles after the ``clk_pll`` gate
has closed. Switching back stops it for 1.5 ns only.

Measured from the first change, a bouncing ``clk_sel`` took up to 14.9 ns
(switch 19), longer than the limit. The power manager must therefore drive
``clk_sel`` without glitches, or the switch time counts from the moment it is
steady.

Requests during a switch
------------------------

The request testbench (``tests/clock/tb_switch_request.sv``) draws the
periods of each run from 812 to 818 ps for ``clk_pll`` and 2,432 to 2,450 ps
for ``clk_cnv``, with random phases, and times each switch from the later of
the last change of ``clk_sel`` towards the new source and the fourth edge of
the old source on ``clk_rx``, when the old side takes a pending request. In
cases a and b, ``clk_sel`` changes and returns 0.2 to 10.5 ns after
``in_ready`` falls. In case c it changes at random times during switches,
and in case d it changes four to four and a half cycles of the selected
source after ``rst_n`` rises.

======  ==========================  =======================  ======================
Case    Runs                        Switch time (ns)          ``clk_sel_ack`` change
                                                              to change (ns)
======  ==========================  =======================  ======================
a       16, from ``clk_cnv``        8.9 to 12.3               9.8 to 15.2
b       16, from ``clk_pll``        4.9 to 5.6                13.8 to 14.5
c       random changes              12.8 at most              --
d       after ``rst_n``             11.2 at most              --
======  ==========================  =======================  ======================

Every switch ended within the 14.6 ns limit, no two source gates drove
``clk_rx`` at once, and the narrowest pulse was half of the run's own
``clk_pll`` period (406.0 ps at 812 ps). A sweep of ``clk_sel`` changes from 0
to 10 ns after ``rst_n`` rises, in steps of 0.1 ns at eight phases, found both
gates open for changes up to 6.7 ns after ``rst_n`` with ``clk_cnv``
selected, and never with ``clk_pll`` selected, within the times that the
interface description (section Resets) requires ``clk_sel`` to hold.

What these results do not cover
-------------------------------

The placed netlist runs on the kit's cell models without their delays, so
both runs show the sequence of the switch, not the timing of the clock root.
Pulse widths at ``clk_rx`` that the delays of the source gates and of the OR
could shorten were not simulated with the layout's delays. The root relies
instead on each source gate changing its enable only while its clock is low,
as the specification (section Clock switch) describes. The testbench also
keeps ``test_mode`` at 0, switches with ``rst_n`` high only and does not
stop a source, so a reset during a switch and a stopped source are not
covered here. The request testbench matches each ``clk_rx`` edge to a source
by its time, which needs a netlist without delays, and its reset sweep is a
grid of samples, not a bound.
