Run 29: clock check at the tree step against the routed layout
==============================================================

In release 1.2 the clock check read the tree step's database (placement
parasitics) at 353.6 ps insertion and 81.6 ps skew in full rate, over the
350 and 80 ps limits, while the routed layout with extracted parasitics read
335.5 and 57.7 ps. This run finds why, on run 27's own databases, and
changes the check and the tree step.

Cause
-----

The whole difference lies in the parasitics. Cells that change after the
tree do not matter: the same check on the final database with the placement
estimate read 353.6 ps and 81.8 ps, and the routed figures are the same
before and after the threshold stage (335.5 and 57.4 ps on the filled
database, 335.5 and 57.7 ps on the final one), so the flip-flops' smaller pin
capacitance in the SRAM flavour moves the clock by less than 0.5 ps.

Three things made the estimate differ from the extraction:

- ``set_wire_rc -clock -layer M5`` in the tree step and in the check was
  never read. The router's estimate prices clock nets above the leaves by
  the layer values of M6 and M7 and the leaf nets by the signal wire
  values. The check gave the same 353.6 ps with M5, with M6 and with zero
  resistance and capacitance in that setting.
- The check read the tree step's database, in which 297 trunk nets carry
  the ``clock_trunk`` rule of double width, and the estimate halves their
  resistance for it. The router lays them at the layers' own width (every
  M6 and M7 shape of those nets in the final database is 32 nm wide), so
  they extract at about twice the estimated resistance: ``clknet_0__025425_``
  runs 149 um on M6 and M7 and reads 1,065 ohm estimated against 2,001
  extracted. With the rule dropped the mean insertion moved from 5.2 ps
  below the routed figure to 1.9 ps above it.
- The platform's capacitance of M6 and M7 (0.176 and 0.147 fF/um) lies over
  the extraction of these double-spaced wires. The clock nets read
  7,711 fF estimated against 7,052 fF extracted. Per micrometre of the
  estimate's length the trunk extracts at 0.146 fF and, with its route 9%
  longer and a via stack at every pin, at about 16 ohm.

The rest is net by net. The latest register of the old check,
``u_writer.writer_cfg_valid``, sits behind the writer's state gate on
``clknet_leaf_22__025451_``, a BUFx6f leaf of the free clock that also took
the SRAM gates of banks 0 and 7 at 145 and 108 um. That net reads 36.9 fF
estimated and 26.0 fF extracted (slew 96.8 against 76.0 ps), which put the
register 23 ps later than routed. The leaf nets themselves run mostly below
M6 (29,959 um on M2 to M5 against 3,554 um on M6 and M7), whatever the
clock's lowest routing layer says; only the trunk keeps to M6 and M7.

Changes
-------

The check (``flow/check_clock.tcl``, with ``flow/clock_rc.tcl``) now drops
the trunk rule in its own session before estimating and prices M6 and M7
at 0.146 fF and 16 ohm a micrometre, the values that run 27's extraction
gives for its trunk. The tree step no longer sets the clock wire values,
since nothing read them; the tree builder gave the same 1,238 buffers and
latencies of 357.2 to 375.7 ps without the setting. A net onto which the
SRAM gates are hung now gets a BUFx12 driver, so that the long wires to the
gates slow its other branches less (tree D below), and so does the net
above the delay buffer that an early SRAM gate gets ahead of it (tree E).

The check on run 27's databases, full rate (ps):

====================================  =========  =====  ===========
Database and parasitics               Insertion  Skew   Port offset
====================================  =========  =====  ===========
tree step, check before this run      353.6      81.6   31.1
tree step, check of this run          347.9      69.2   21.5
routed, extracted                     335.5      57.7   20.1
====================================  =========  =====  ===========

Economy reads 352.7 and 81.6 ps before and 347.2 and 69.2 ps after, against
333.1 and 57.7 ps routed. The fault of ``make check-clock-test`` (four
buffers ahead of one register) still fails the changed check on skew
(113.1 ps on tree D below).

Trees built again
-----------------

The tree step was run again on run 27's placement (three threads), then
global route, detailed route and fill, and the filled database was
extracted with the platform's rules. The threshold stage was left out,
since it moves the clock by under 0.5 ps. Each tree was checked at its own
step and routed. Slack is the routed database's worst in full rate, timed
at SS and FF with its own extraction and the constraints read afresh.

=============================================  ===========  ===========  ========  ========
Tree                                           Tree step    Routed       SS setup  FF hold
                                               (ins./skew)  (ins./skew)
=============================================  ===========  ===========  ========  ========
run 27                                         347.9/69.2   335.5/57.7   +30.8     +6.0
A: check's values in the tree builder too      358.3/98.1   353.1/94.0   --        --
B: check's values after the builder            355.3/76.5   351.3/72.4   --        --
C: as B, with stronger SRAM gate drivers       345.9/64.9   342.0/64.8   +29.6     -1.5
D: stronger SRAM gate drivers                  342.7/61.8   333.9/57.2   +27.7     +3.9
E: as D, and above the gates' delay buffers    342.2/62.8   335.4/56.4   +41.9     +4.1
=============================================  ===========  ===========  ========  ========

Port registers were within 51.3, 22.9, 17.3, 8.1 and 8.1 ps of the mean at
the tree step of A to E, and 47.9, 23.0, 19.1, 7.7 and 7.8 ps when routed.
Global route ended with a total overflow of 153 for D and 157 for E,
against run 27's 165. The tree step's own slack after its repair was
+15.2 ps setup and +3.3 ps hold for D and +12.8 and +3.5 ps for E, against
+16.4 and +3.2 ps in run 27.

From the clock check, as ``make check-clock`` runs it, on E's tree step and
on its routed layout with the extraction above::

    insertion max 342.2 ps at u_bitload.g_tab[0].u_tab.u_macro/clk
    skew 62.8 ps late, 58.1 ps early
    port registers 508, farthest 8.1 ps from the mean at u_clk.on_out$_SDFF_PP1_/CLK

    insertion max 335.4 ps at u_bitload.g_tab[0].u_tab.u_macro/clk
    skew 56.4 ps late, 52.4 ps early
    port registers 508, farthest 7.8 ps from the mean at u_writer.skid_word[21]$_DFFE_PP_/CLK

With the check's values in the tree step's own estimates (A to C), the
check agrees with the routed layout within 5.2 ps of insertion and 4.1 ps
of skew, but the trees come out worse: in A the builder held the tab gate
back 38 ps more and three table SRAMs landed 48 to 60 ps after the target,
and in B the SRAM gates of banks 1 and 7 went onto one free-clock leaf that
also clocks bank 2's register gate, whose registers then set the worst
insertion. C missed hold at FF. These values therefore stay in the check
only. With D the tree step's check is 8.8 ps pessimistic in insertion and
4.6 ps in skew. Its latest register, in bank 0's register branch, reads
342.7 ps at the tree step and 329.3 ps routed. That branch hangs from the
free-clock leaf that drives the delay buffer ahead of bank 6's SRAM gate,
141 um away, which D did not reach. E reaches it: that register reads
337.3 ps at the tree step, the table SRAMs set the worst insertion again,
and the check is 6.8 ps pessimistic in insertion and 6.4 ps in skew. E is
the committed tree step. Its routed tree meets both limits with 14.6 and
23.6 ps to spare, and its SS setup of +41.9 ps against D's +27.7 ps comes
from the repairs after the tree, which this change does not steer.

What is open
------------

E gives 1.9 ps of FF hold away before the threshold stage, which raised
hold at FF from +6.0 to +7.9 ps in run 27; E was not taken through that
stage, the views or the sign-off. The trunk is routed
at single width, so the width of the clock trunk rule is not kept, and the
leaf nets run below M6; neither was changed here. Economy was checked on
the tree step and routed layouts of C, D and E (341.1, 333.0 and 334.4 ps
routed, all clean) but timed on none.
