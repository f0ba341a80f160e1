Run 26: every cell off the clock network in the highest threshold
=================================================================

Run 25's layout, unchanged up to the fill cells, went through the threshold
stage of commit d824881. The stage used to give storage flip-flops the SRAM
flavour and take repair cells back from LVT to RVT. It now tries every cell
off the clock network in the SRAM flavour where slack allows: first a trial
of all candidates at once, rounds of taking back the cells of paths under the
floor, then a pass one cell at a time from the most slack down (about
12 minutes). A path under the floor also takes back swapped drivers of its
cells' side inputs and swapped loads on its registers' whole clock paths,
since the first try stopped with FLW-0960 on a path slowed through a side
input's slew.

The stage kept 30,415 cells from the trial and 39,866 from the pass, 70,281
of 91,017 candidates, and took back 319. The clock network stays LVT: its
insertion on run 25's layout is 328.2 ps against the 350 ps limit, and RVT
buffers are about 15% slower.

Leakage by class
----------------

The stage's own leakage at SS (uW), before any swap on run 25's fill-cell
database and after run 26's stage. Run 25's stage ended at 212 uW; the
stage did not report classes then.

=====================  ==========================  ==========================
Class                  Before the stage            Run 26
=====================  ==========================  ==========================
clock network          LVT 46.75                   LVT 46.75
hold repair            RVT 9.42                    SRAM 1.93
setup repair           LVT 38.41, RVT 9.15         LVT 9.96, RVT 4.30,
                                                   SRAM 1.90
synthesized logic      LVT 82.36, RVT 141.45       LVT 34.64, RVT 21.79,
                                                   SRAM 27.17
total                  about 327                   148.9
=====================  ==========================  ==========================

Cells of run 26's routed netlist by class and flavour: clock buffers 1,257
LVT; hold repair 7,775 SRAM and 13 RVT; setup repair 959 LVT, 2,419 RVT and
6,851 SRAM; slew repair 175; port buffers 283; synthesized logic and clock
gates 4,100 LVT, 13,470 RVT and 71,729 SRAM. With every candidate swapped,
the stage reads 85.2 uW on run 25's layout: the rest of the LVT and RVT
cells lie on paths within the floor.

Result
------

``make idle-power`` on the final netlist at commit d824881:

==========================================  ==========  ==========
Figure                                      Run 25      Run 26
==========================================  ==========  ==========
standard cells, idle, SS                    1.314 mW    1.220 mW
standard cells, full load, SS               3.326 mW    3.195 mW
idle over full load, SS                     39.5%       38.2%
idle over full load, TT                     34.0%       34.1%
leakage, idle, SS                           0.281 mW    0.200 mW
  RVT / LVT / SRAM flavour                  0.137 /     0.031 /
                                            0.131 /     0.132 /
                                            0.014       0.036
clock row, idle, SS                         0.583 mW    0.582 mW
decoder bursts, idle, SS                    0.135 mW    0.134 mW
input and writer, idle, SS                  0.110 mW    0.108 mW
other units and repair, idle, SS            0.204 mW    0.198 mW
decoder cycles, worst symbol / limit        462 / 274   462 / 276
setup, threshold stage, SS                  +30.0 ps    +30.0 ps
hold, threshold stage, FF                   +4.5 ps     +9.4 ps
insertion, routed (clock check)             328.2 ps    328.2 ps
skew, routed (clock check)                  52.2 ps     52.2 ps
port registers from the mean                19.4 ps     19.5 ps
==========================================  ==========  ==========

Leakage fell by 0.081 mW at SS, nearly all of it RVT. At TT the ratio did
not move, since leakage there is a twelfth of SS's. The LVT that is left is
the clock network (about a third of the stage's figure) and the LVT cells of
synthesis and setup repair on paths within the floor.

``signoff run --only slack,electrical`` on this layout passed both checks:
setup +19.5 ps, hold +9.0 ps. The stage's economy and shift slacks at SS
were +331.6 and +170.7 ps. ``make check-clock-final`` passed in both
functional modes.

Not done here
-------------

The clock tree in RVT (the insertion limit leaves 22 ps), synthesis to RVT
with its hold repaired by delay cells, and a cut of a repair class. No repair
class was cut, and whether one serves a margin beyond what the sign-off
measures (hold at FF with the specification's 8 ps, setup with its
uncertainty) was not studied.
