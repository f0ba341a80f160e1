Run 27: delay chains below their gates, release 1.2
===================================================

``make signoff`` ran on a clean checkout of commit 63876e6, with an empty
home folder, on eight threads for the layout and six jobs for the sign-off
command. The layout is run 26's flow with one change, and its figures below
are the change's measurement as well as the release's.

The change
----------

The tree builder balances a gate that sits early in the free clock (the
tree from the clock OR ``u_clk.u_rx_or`` to the 44 gates and the 15
always-on registers) with a chain of buffers that each drive one load. Above
the gate the chain toggles in every cycle, below it only while the gate is
open. The tree step (``flow/gate_chains.tcl``, after the first repair of the
tree) now moves such a chain below its gate, in place and on the same cells,
where the gate's enable keeps 30 ps of setup slack at SS after the chain's
delay; the gate's clock then comes the chain's delay earlier, and the tree
step repairs timing once more. No gate moved and none was added, so the
sinks' insertion is unchanged and rows Q1 and Q2 of the design review do
not arise.

Of the 15 gates with such a chain, 13 took 18 buffers below them. Enable
setup slack at SS with the flow's derates, at the tree step before and
after the move (ps):

=============================================  =======  ======  ======  ======
Gate                                           Buffers  Chain   Before  After
=============================================  =======  ======  ======  ======
``u_clk.u_ncp_gate`` (root gate)               1        28.4    320.6   296.0
``u_clk.u_tab_gate`` (root gate)               1        21.0    280.5   263.5
``u_clk.u_ext_gate`` (root gate)               1        23.8    265.8   245.3
``u_ncp.u_engine.g_post[3]``                   2        59.4    294.0   241.3
``u_ncp.u_engine.u_update_gate``               1        28.0    220.8   196.5
``u_bitload.u_assembly_gate``                  1        19.4    224.7   209.1
``u_ncp.u_engine.g_post[0]``                   1        30.2    201.0   176.1
``u_writer.u_data_gate``                       2        59.4    142.8   91.6
``u_buf[7]`` register gate                     2        49.4    114.4   73.2
``u_buf[5]`` register gate                     1        32.4    108.5   82.2
``u_buf[4]`` register gate                     2        52.2    84.6    41.2
``u_ncp.u_pq.u_gate``                          2        39.3    72.5    41.3
``u_writer.u_word_gate``                       1        18.9    55.0    38.4
``u_bank.u_gate`` (kept)                       1        21.3    50.4    --
``u_ncp.u_plc.u_gate`` (kept)                  1        24.2    35.2    --
=============================================  =======  ======  ======  ======

The fourth root gate, ``u_clk.u_out_gate``, has no single-load chain above
it.

Enable slack of every gate
--------------------------

``flow/check_clock.tcl`` now reports the setup slack of every clock gate's
enable at SS with the mode's constraints and their 5% derates. It was run
after the release, at a later commit, on this run's databases: the tree
step's (with placement parasitics) in full rate, and the routed layout (with
the extracted parasitics) in both functional modes. Slack in ps; ``none``
where the mode's clock does not reach the gate.

==========================================  ============  ============  ============
Gate                                        Tree, full    Routed, full  Routed, econ
==========================================  ============  ============  ============
``u_clk.u_cnv_gate`` (source)               none          none          1626.4
``u_clk.u_pll_gate`` (source)               158.4         139.5         none
``u_clk.u_ext_gate`` (root)                 255.3         266.0         1844.5
``u_clk.u_ncp_gate`` (root)                 299.6         274.8         1853.4
``u_clk.u_out_gate`` (root)                 305.4         215.5         1794.1
``u_clk.u_tab_gate`` (root)                 260.6         258.3         1836.9
``u_bank.u_gate``                           64.2          31.2          1609.8
``u_bitload.g_tab[0].u_tab.u_gate``         433.6         342.2         1920.8
``u_bitload.g_tab[1].u_tab.u_gate``         445.5         355.9         1934.5
``u_bitload.g_tab[2].u_tab.u_gate``         422.7         347.6         1926.2
``u_bitload.g_tab[3].u_tab.u_gate``         433.7         368.0         1946.6
``u_bitload.u_assembly_gate``               217.9         197.8         1776.4
``u_buf[0].u_sram.g_register_gate.u_gate``  84.6          30.9          1609.5
``u_buf[0].u_sram.u_gate``                  344.3         283.6         1862.2
``u_buf[1].u_sram.g_register_gate.u_gate``  62.7          41.0          1619.6
``u_buf[1].u_sram.u_gate``                  410.8         320.6         1899.2
``u_buf[2].u_sram.g_register_gate.u_gate``  79.1          36.6          1615.2
``u_buf[2].u_sram.u_gate``                  386.6         311.3         1889.9
``u_buf[3].u_sram.g_register_gate.u_gate``  104.6         73.1          1651.7
``u_buf[3].u_sram.u_gate``                  344.2         261.3         1839.8
``u_buf[4].u_sram.g_register_gate.u_gate``  47.4          32.2          1610.8
``u_buf[4].u_sram.u_gate``                  477.0         422.3         2000.9
``u_buf[5].u_sram.g_register_gate.u_gate``  72.8          34.2          1612.8
``u_buf[5].u_sram.u_gate``                  275.5         186.8         1765.4
``u_buf[6].u_sram.g_register_gate.u_gate``  105.0         35.5          1614.1
``u_buf[6].u_sram.u_gate``                  380.6         268.0         1846.5
``u_buf[7].u_sram.g_register_gate.u_gate``  68.6          46.1          1624.7
``u_buf[7].u_sram.u_gate``                  370.4         220.4         1798.9
``u_cfg.u_gate``                            203.6         83.3          1661.9
``u_ncp.u_engine.g_post[0].u_gate``         165.2         32.8          1611.4
``u_ncp.u_engine.g_post[1].u_gate``         206.3         82.3          1660.9
``u_ncp.u_engine.g_post[2].u_gate``         240.2         80.5          1659.1
``u_ncp.u_engine.g_post[3].u_gate``         249.4         155.8         1734.4
``u_ncp.u_engine.g_post[4].u_gate``         299.9         235.7         1814.3
``u_ncp.u_engine.g_post[5].u_gate``         285.2         121.9         1700.5
``u_ncp.u_engine.g_post[6].u_gate``         250.6         161.2         1739.8
``u_ncp.u_engine.g_post[7].u_gate``         291.9         182.2         1760.8
``u_ncp.u_engine.g_post[8].u_gate``         100.1         42.7          1621.3
``u_ncp.u_engine.g_post[9].u_gate``         135.5         62.8          1641.4
``u_ncp.u_engine.u_message_gate``           199.1         138.6         1717.1
``u_ncp.u_engine.u_update_gate``            204.1         147.7         1726.3
``u_ncp.u_engine.u_work_gate``              241.2         184.8         1763.4
``u_ncp.u_jobs.u_gate``                     144.1         112.3         1690.9
``u_ncp.u_plc.u_gate``                      41.4          34.0          1612.6
``u_ncp.u_pq.u_gate``                       52.1          37.0          1615.6
``u_writer.u_data_gate``                    120.1         149.6         1728.2
``u_writer.u_port_gate``                    60.0          33.9          962.6
``u_writer.u_release_gate``                 45.9          30.4          1609.0
``u_writer.u_state_gate``                   21.0          31.0          1609.6
``u_writer.u_word_gate``                    66.7          46.6          1625.2
==========================================  ============  ============  ============

The root gates keep 215 ps or more on the routed layout. The gates near the
30 ps floor of the threshold stage are leaf gates of the writer, the banks
and the decoder, whose enables come from logic that the stage moved to the
SRAM flavour up to that floor. On the tree step's database the same check
reads insertion 353.6 ps and skew 81.6 ps in full rate, over the limits, and a
port register 31.1 ps from the mean; the routed layout passes (335.5 ps,
57.7 ps, 20.1 ps). Only the routed figures are judged, and whether run 26's
tree step read the same was not checked.

Result
------

From ``make idle-power`` and ``make check-clock-final`` in this run, and the
threshold stage's log:

==========================================  ==========  ==========
Figure                                      Run 26      Run 27
==========================================  ==========  ==========
standard cells, idle, SS                    1.220 mW    1.154 mW
standard cells, full load, SS               3.195 mW    3.127 mW
idle over full load, SS                     38.2%       36.9%
idle over full load, TT                     34.1%       32.6%
free clock, buffers / idle power, SS        50 /        32 /
                                            0.277 mW    0.211 mW
clock row, idle, SS                         0.582 mW    0.518 mW
leakage, idle, SS                           0.200 mW    0.198 mW
decoder bursts, idle, SS                    0.134 mW    0.134 mW
input and writer, idle, SS                  0.108 mW    0.108 mW
other units and repair, idle, SS            0.198 mW    0.196 mW
decoder cycles, worst symbol / limit        462 / 276   462 / 276
threshold stage's leakage, SS               148.9 uW    147.3 uW
cells of the routed netlist                 --          109,162
insertion, routed (clock check)             328.2 ps    335.5 ps
skew, routed (clock check)                  52.2 ps     57.7 ps
port registers from the mean                19.5 ps     20.1 ps
==========================================  ==========  ==========

The free clock lost 18 buffers and 0.066 mW at idle, as the idle-activity
estimate of run 25's layout gave (0.065 mW for 19 buffers). The sinks'
insertion rose by 7 ps, because repair after the move changed the tree
below the moved gates; it stays 14.5 ps under the limit.

The threshold stage kept 31,180 cells from its trial and 40,223 from the
pass one cell at a time (1,153 s), took back 357 in two rounds, and read its
leakage at SS from 320.1 to 147.3 uW: clock network LVT 46.9, hold repair
SRAM 2.0, setup repair LVT 9.2, RVT 4.2 and SRAM 1.9, synthesized logic LVT
34.3, RVT 20.9 and SRAM 27.4. With every candidate swapped it reads
85.4 uW. Its slacks after the stage: full rate SS setup +30.0 ps, FF hold
+7.9 ps; economy +332.5 ps; shift +156.0 ps.

Sign-off
--------

``make signoff`` took 10,899 s in all, 8,811 s of them after the layout and
the views, with the whole sign-off run (six jobs) beside the project's
checks. The sign-off command ended with::

    SIGNOFF PASS ncp_rx: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    PASS  gatesim      24 of 24 items passed, 8065 s
    PASS  drc          3 of 3 items passed, 8551 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 8792 s

The mutant check caught 29 of 30 in the general draw and 15 of 20 in control
logic. ``runs/signoff.csv`` was rewritten by this run's ``--record``. The
worst slack of each mode and corner, in ps:

=======  ========  ========  ========  ========  ========  ========
Mode     SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
=======  ========  ========  ========  ========  ========  ========
full     +17.0     +158.7    +230.5    +27.1     +16.1     +7.7
economy  +336.0    +504.8    +595.5    +27.1     +16.1     +7.7
shift    +155.9    +370.8    +489.5    +27.1     +16.1     +7.7
=======  ========  ========  ========  ========  ========  ========

The worst setup path at SS in full rate is ``u_bank.ncp_bank_pipe[1][2]`` to
``u_bank.ncp_capture[23]``; the worst hold at FF is a scan hop in the
extractor's front end (``ring[2][7]`` to ``ring[3][7]``). Static IR drop was
1.06% (6.7 mV) on VDD and 0.85% on VSS.

The project's checks in the same ``make signoff``:

===========================  =======  ==================================================
Check                        Result   Figures
===========================  =======  ==================================================
views                        pass     every port figure within 1 ps of a timing session
views against OpenSTA        pass     at most 0.35 ps optimistic; up to 9.2 ps
                                      pessimistic in input setup, 5.4 ps in input hold
scan shift                   pass     16 chains of 1,491 or 1,492, every pattern back
four-state reset             pass     no unknown sample in full rate or economy
mux switching                pass     narrowest ``clk_rx`` pulse 406.9 ps, switch
                                      12.6 ns at most from the final change
insertion and skew           pass     335.5 ps, 57.7 ps, port registers 20.1 ps (full);
                                      333.1 ps, 57.7 ps (economy)
SLVT share                   pass     0.0% of 109,162 cells
placed design                pass     utilization 52.8%, 12 SRAMs, 16 chains
design check                 pass     clean
idle power, full rate        fail     36.9% at SS (limit 15%), 32.6% at TT; decoder
                                      cycles 462 against 276
idle power, economy          fail     68.8% at SS (limit 15%), 63.2% at TT; decoder
                                      cycles 462 against 311
===========================  =======  ==================================================

``make ci`` on a clean checkout of commit 63876e6 passed in 1,638 s, run
beside the release's layout steps. ``make floorplan-picture`` and ``make
picture LAYOUT=final`` on this run's layout drew the README's pictures.
