Run 29: insertion budget from the release tree
===============================================

The specification's stage budget (Timing budgets, Clock insertion) was set
before any tree existed, with 63 ps for a root gate. It is measured here
stage by stage on the tree of run 27 (release 1.2), routed and extracted,
at SS with the 5% derates, from each source gate's clock pin. The figures
come from every clock pin's arrival in a timing session of the final
database with the final SPEF (``make check-clock-final`` reads the same
session), split at the OR's output, the root gate's pins and the leaf
buffer's input. No layout was changed.

Measured stages
---------------

Full rate, the latest register or SRAM clock pin below each root gate
(ps). A level is a clock buffer between the root gate and the leaf buffer,
and the leaf is the leaf buffer and its wire, or for an SRAM its gate, wire
and pin.

==========================  ======  =====  =====  =====  =====  ==========
Stage                       Budget  ncp    ext    out    tab    tab SRAM
==========================  ======  =====  =====  =====  =====  ==========
source gate                 31      18.9   18.9   18.9   18.9   18.9
OR                          45      35.6   35.6   35.6   35.6   35.6
trunk, OR to root gate      --      35.4   0.9    75.9   43.8   43.8
root gate (ICGx4)           63      24.4   26.4   22.7   24.7   24.7
buffer levels               150     136.9  164.7  99.2   157.3  120.6
  (count)                           (3)    (4)    (2)    (4)    (3)
leaf                        40      47.0   48.4   52.7   42.9   91.9
total                       329     298.2  295.0  305.0  323.2  335.5
sinks below the gate        --      2,743  3,549  1,308  569    4
mean of those sinks         --      290.4  284.8  299.9  313.3  318.8
==========================  ======  =====  =====  =====  =====  ==========

Economy reads the same below the OR. Its source gate and OR take 52.0 ps
against 54.5, so every total is 2.5 ps lower: ncp 295.7, ext 292.5, out
302.5, tab 320.7 and the table SRAMs 333.1 ps. The branches without a root
gate, in full rate:

================================  ======  =====  =========  ====  =====
Branch                            Sinks   Worst  Levels     Leaf  Mean
================================  ======  =====  =========  ====  =====
free clock (always-on registers)  15      315.0  223.2 (6)  37.2  310.7
unit gates on ``clk_rx``          15,686  330.6  244.7 (6)  31.3  293.9
bank SRAMs behind their gates     8       310.8  162.4 (4)  93.9  301.6
================================  ======  =====  =========  ====  =====

The root gate takes 22.7 to 26.4 ps, not 63, and the source gate and OR
together 54.5 ps against 76. The room went to the trunk, which the tree
builder filled with buffers to hold the root gates back to the deeper
unit-gate branches on ``clk_rx`` (0.9 to 75.9 ps), and to one level more
than the budget's three below the ext and tab gates. The unit gates
(ICGx2, RVT) take 24.8 to 43.2 ps, 31.4 ps on average, as cells in their
place on ``clk_rx``.

Budget
------

The tree builder trades the trunk against the levels, so the two are
budgeted together. The rows are the tab branch's, which is the latest; the
other root gates' branches stay inside them.

====================================  ==========  ==========
Stage                                 Full rate   Economy
====================================  ==========  ==========
source gate and OR                    54.5        52.0
trunk and buffer levels, registers    201.1       201.1
root gate                             24.7        24.7
leaf, registers                       42.9        42.9
register path                         323.2       320.7
trunk and buffer levels, SRAMs        164.4       164.4
leaf, SRAM gate, wire and pin         91.9        91.9
SRAM path                             335.5       333.1
====================================  ==========  ==========

Against the specification's 329 ps the registers take 5.8 ps less and the
table SRAMs 6.5 ps more, and the SRAM path is the one that sets the margin
(14.5 ps in full rate, 16.9 ps in economy).

Unit gate under a root gate
---------------------------

A unit gate in place of one buffer level costs about 13 ps more than the
buffer it replaces. With at most one gate below a root gate on any branch,
each root gate's latest register would move by that much, and the margin
to the 350 ps limit in full rate would be:

==========  ===================  ================  ========
Root gate   Latest now (ps)      With a unit gate  Margin
==========  ===================  ================  ========
ncp         298.2                311.2             38.8
ext         295.0                308.0             42.0
out         305.0                318.0             32.0
tab         323.2                336.2             13.8
tab SRAMs   335.5                348.5             1.5
==========  ===================  ================  ========

Economy leaves 2.5 ps more in each row. Under the ncp, ext and out gates a
unit gate fits with 32 ps or more to spare, as long as the tree builder
does not balance the other branches up to the new depth. Under the tab gate
it fits only for the registers, since the table SRAMs already set the
worst insertion of the whole tree and would leave 1.5 ps. The tree's worst
insertion stays at the table SRAMs' 335.5 ps in every case, so the 14.5 ps
of run 27 is the margin of the tree as a whole.

What was not done
-----------------

No unit gate was moved, so the 13 ps is the figure given for the swap,
not one measured on this tree. The budget was measured on one tree only.
