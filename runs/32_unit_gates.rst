Run 32: unit gates below the decoder's root gate
================================================

The engine's seventeen unit gates and the reader's column gate hang on the
free clock, with the decoder branch's enable in their own, so that no gate
stands behind another. Run 30 showed the free clock grown to 44 buffers and
0.235 mW at SS idle, the largest item at idle. Commit 3089e64 connects
those gates to ``gclk_ncp`` instead, so
that each sits one gate below the ``ncp`` root gate, which the insertion
budget of run 29 allows with 38.8 ps to spare under that root. The held
bench passed on the RTL. The layout was built from the RTL of the release
run (run 31) with this one change, with ``make final``, ``make idle-power``
and ``make check-clock-final`` on eight threads.

Results
-------

=================================================  ========  ========
Standard cells at SS, idle (mW)                    Run 30    Run 32
=================================================  ========  ========
Free clock (tree below the OR)                     0.235     0.209
  buffers                                          44        30
``clk_pll`` pin's tree                             0.075     0.089
``clk_cnv`` pin's tree                             0.029     0.046
Tree below the ``ncp`` root gate                   0.017     0.020
Clock row                                          0.512     0.512
Leakage                                            0.170     0.180
Idle                                               1.017     1.020
Idle over full load, SS                            35.5%     35.6%
=================================================  ========  ========

=========================================  ========  ========
Routed layout                              Run 31    Run 32
=========================================  ========  ========
Insertion, full rate                       323.1 ps  362.8 ps
Skew, full rate                            66.8 ps   77.8 ps
Setup at SS after the threshold stage      +30.0 ps  +19.4 ps
Hold at FF after the threshold stage       +11.1 ps  +2.1 ps
=========================================  ========  ========

The free clock lost 14 buffers and 0.026 mW, as intended. The tree builder
then balanced every other branch to the decoder's deeper one: the chains
ahead of the clock switch's registers on the two source pins grew by 0.031
mW, and the table registers' insertion rose to 362.8 ps, over the 350 ps
limit, as the review's row S3 foresaw for a deeper branch that the builder
balances to. Setup at SS fell to 19.4 ps, under the threshold stage's 30 ps
floor, so that stage moved no cell and leakage rose by 0.010 mW.

The change does not pay as built, and abf8bd5 takes it back. It needs the tree
built so that the gated branch is not balanced against the others (the
decoder's branch taking its own latency, as the trunk and source-gate work
of the specification's clock structure would give), and the clock switch's
registers moved to their source gate's branch, so that the source pins'
chains are not lengthened to the tree's latency.

Not run
-------

Sign-off, the views, economy and the intent checks were not run on this
layout. The bench ran on the RTL only.
