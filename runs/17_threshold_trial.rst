Run 17: threshold stage on a copy of run 14's routed layout
============================================================

Standard-cell leakage at SS was 365 uW in run 14's idle run, against a budget
row of 120 uW. The kit's SRAM flavour (``asap7sc7p5t_*_SRAM_*``) has a twin of
every RVT cell with the same outline, pin names and pin shapes in LEF, so a
cell changes flavour on a routed layout by ``swapMaster`` alone, and only the
GDS is written again. ``flow/threshold_swap.tcl`` does this for the storage
flip-flops and raises LVT repair cells back to RVT, both where slack allows.

This run tried the stage on a copy of run 14's databases in
``build/flow``, through a make rule that is not yet in the chain (it reads
``5_3_fillcell.odb`` and writes ``5_route.odb``). Four sessions ran on four
threads: full rate chose the swaps and extracted the parasitics with the
platform's rules, economy, shift and full rate again only checked. The layout
outputs were first written from ``5_route.odb``, the GDS merged with the SRAM
flavour's GDS, and parts of sign-off run on them. The whole chain with the
rule in it was then run from synthesis.

The flavour
-----------

Figures from the kit's Liberty, SS at 0.63 V and 100 C, FF at 0.77 V and 25 C.
Leakage is the mean over the states that Liberty lists. Clock to QN is the
later edge at 40 ps of clock slew and 5.76 fF. Setup and hold are the larger
of the two edges at the tables' first point.

========  =======  ==========  ==========  =========  =========  ========  =======
Cell      Flavour  Leakage SS  Leakage FF  CLK-QN SS  CLK-QN FF  Setup SS  Hold FF
========  =======  ==========  ==========  =========  =========  ========  =======
SDFHx1    RVT      3.71 nW     0.18 nW     124.7 ps   60.6 ps    36.5 ps   0.7 ps
SDFHx1    LVT      25.3 nW     1.41 nW     94.3 ps    48.9 ps    25.8 ps   3.7 ps
SDFHx1    SRAM     0.79 nW     0.08 nW     172.8 ps   76.6 ps    49.9 ps   4.8 ps
DFFHQNx1  RVT      3.15 nW     0.15 nW     122.4 ps   59.5 ps    20.6 ps   10.0 ps
DFFHQNx1  SRAM     0.67 nW     0.06 nW     168.4 ps   74.9 ps    26.8 ps   12.1 ps
ICGx1     RVT      4.49 nW     0.20 nW
ICGx1     SRAM     0.97 nW     0.09 nW
BUFx2     RVT      1.89 nW     0.09 nW
BUFx2     LVT      12.9 nW     0.73 nW
BUFx2     SRAM     0.40 nW     0.03 nW
========  =======  ==========  ==========  =========  =========  ========  =======

A swapped flip-flop leaks a fifth of the RVT one at SS and launches about
48 ps later. The flavour's GDS marks each cell with layer 110 (SRAMVT) over
exactly its outline, and the only threshold rule of the kit's deck forbids
threshold layers that overlap, which cells side by side do not.

The stage
---------

The first session tried every storage flip-flop at once (17,588 in the decoder
engine, the PLC gather, the pointer and job queues, the extractor's word and
row queues, configuration, bit-loading and the buffers' input registers). The
trial cost a median of 61.6 ps of setup at a flip-flop's pins, at most
151.0 ps, and at most 4.2 ps of hold, so the hold margin was 9.2 ps. A
flip-flop was swapped where its own setup slack in the trial stayed above the
guard. LVT cells off the clock network were then raised to RVT one at a time
from the most slack down, each kept while the paths through it stayed above
the guard. The 1,040 cells of the clock network kept their LVT.

A first try with a setup guard of 5 ps left 5.0 ps in the router's session,
and sign-off's slack check then failed in full rate at SS:

::

    fail setup/full/SS: -0.016865 ns (at least 0), u_buf[6].u_sram.u_macro/rd_out[105]
      to u_bank.ext_capture[105]$_DFFE_PP_/D; 5 of 49425 endpoints miss, by 0.04092 ns in all

All five paths run from an SRAM's read data through raised inverters into the
bank select, and sign-off read them 11 to 24 ps worse than the router's session
(-16.9 ps against +6.7 ps on the worst). The setup guard is now 30 ps, and the
hold guard stays at the router's 5 ps. The figures below are from that
setting.

Cells swapped, as the last session listed them:

==============================  ===========  =====
Unit                            From, to     Cells
==============================  ===========  =====
``u_ncp.u_engine``              RVT, SRAM    8,450
``u_ncp.u_engine``              LVT, SRAM    10
``u_ncp.u_plc``                 RVT, SRAM    4,039
``u_ncp.u_plc``                 LVT, SRAM    9
``u_ncp.u_pq``                  RVT, SRAM    866
``u_ncp.u_pq``                  LVT, SRAM    5
``u_ncp.u_jobs``                RVT, SRAM    58
``u_ncp.u_jobs``                LVT, SRAM    2
``u_extract.u_select`` queues   RVT, SRAM    1,024
``u_cfg``                       RVT, SRAM    295
``u_cfg``                       LVT, SRAM    13
``u_bitload``                   RVT, SRAM    252
``u_bitload.g_tab[*]``          RVT, SRAM    552
``u_buf[*].u_sram``             RVT, SRAM    1,104
top level (repair cells)        LVT, RVT     8,016
``u_clk`` (reset and switch)    LVT, RVT     7
==============================  ===========  =====

Of the 17,588 storage flip-flops, 16,679 changed flavour, and 909 stayed as
they were for lack of setup slack. The whole stage took about 4 minutes.

Leakage
-------

Standard-cell leakage at SS, from ``make idle-power``'s script on the final
netlist of run 14 and on the one written from ``5_route.odb``, with run 14's
SPEF and activity. The swap changes no function or net, so the activity of
run 14's simulations stands. The router's session, with default activity,
read 296 uW before and 186 uW after.

=================================  ==============  =============
Idle run, SS                       Run 14 (uW)     Run 15 (uW)
=================================  ==============  =============
RVT                                181.8           131.6
LVT                                183.2           95.9
SRAM flavour                       0               13.1
All standard cells                 365.0           240.6
Top level (logic, tree, repair)    269.3           195.7
``u_ncp.u_engine``                 37.7            10.7
``u_ncp.u_plc``                    15.1            3.6
``u_extract.u_select``             4.5             1.4
``u_buf[*].u_sram``                4.2             1.1
``u_ncp.u_pq``                     3.1             0.6
``u_bitload`` and its tables       3.2             0.8
``u_cfg``                          1.5             0.5
=================================  ==============  =============

Leakage fell by a third and is still twice the budget row of 120 uW. What is
left is mostly combinational and sits at the top level of the flat netlist:
LVT repair cells on paths too tight to raise (96 uW), the LVT clock tree, and
RVT logic. Idle power is 88.7% of full load at SS (88.9% in run 14), since
the clock pins of always-clocked registers, not leakage, make up most of it.

Timing
------

Worst slack from the router in one session for each mode and corner, with the
stage's extracted parasitics:

=======  ======  ==============  ==============  ============  ============
Mode     Corner  Setup before    Setup after     Hold before   Hold after
=======  ======  ==============  ==============  ============  ============
full     SS      +32.8 ps        +29.8 ps        +27.8 ps      +27.3 ps
full     TT      +167.4 ps       +147.4 ps       +17.7 ps      +17.2 ps
full     FF      +215.2 ps       +203.9 ps       +8.6 ps       +8.8 ps
economy  SS      +427.3 ps       +427.1 ps       +27.8 ps      +27.3 ps
economy  FF      +622.5 ps       +622.5 ps       +8.6 ps       +8.8 ps
shift    SS      +279.1 ps       +192.9 ps       +27.8 ps      +27.3 ps
shift    FF      +523.0 ps       +494.8 ps       +8.6 ps       +8.8 ps
=======  ======  ==============  ==============  ============  ============

The stage's own session, with both corners loaded, read hold at FF as 6.4 ps
before and 6.6 ps after, about 2 ps below the one-corner sessions.

Sign-off
--------

``signoff run signoff/ncp_rx.toml --only slack,electrical,lvs`` on the final
DEF and GDS of this setting (``build/signoff/threshold2``):

::

    PASS  lvs          7 of 7 items passed, 259 s
    PASS  electrical   19 of 19 items passed, 1060 s
    PASS  slack        63 of 63 items passed, 1065 s
    figures: period_ns=0.8138 setup_slack_ns=0.008455 hold_slack_ns=0.006743

Sign-off's setup in full rate at SS fell from +37.2 ps (run 14) to +8.5 ps, on
the same kind of path, from ``u_buf[6]``'s read data into
``u_bank.ext_capture[65]``, which the router reads at +29.8 ps. Its hold fell
from +8.2 ps to +6.7 ps at FF.

With the 5 ps guard, ``--only slack,corners,electrical,equiv,lvs,placement``
(``build/signoff/threshold``) passed every check but slack. Its timing loaded
the SRAM flavour's Liberty at SS, TT and FF by itself, equiv proved the final
netlist with SRAM-flavour flip-flops equal to the synthesized one, and lvs
held each SRAM-flavour cell to its layout. Its hold was +6.7 ps, in economy
at FF, from the extractor's front into a swapped bit-loading register.

The whole chain
---------------

A first try of the chain put the flavour's Liberty into the flow's lists for
every step. The floorplan step's repair, which runs without the dont-use
list, then resized 81,849 cells, 80,259 of them by threshold, and 72,157 cells
were in the SRAM flavour before placement. The stage found 1,212 storage
candidates instead of 17,588 and stopped:

::

    threshold: round 2, 1 paths under the floor, 0 cells back
    [ERROR FLW-0960] paths under the floor hold no swapped cell

The flavour's Liberty now joins only the sessions after the stage, the final
report among them. With that, ``make final views check-clock-final`` on four
threads rebuilt everything from synthesis, whose netlist equals run 14's. The
stage's sessions read the slack above, and the final DEF equals the one that
sign-off judged, past its header. The final report reads +30.0 ps of setup
(run 14: +32.7 ps). The hand-off views were written with the flavour's
Liberty at each corner, and the routed clock check is clean, with 307.6 ps of
insertion and 43.6 ps of skew in full rate (run 14: 308.0 and 44.1).

Not run: the whole sign-off (drc, gatesim, power and ir among its checks), and
the idle bench's simulations on the swapped netlist, for which run 14's
activity stood in. The stage is not in the make chain of the repository.
