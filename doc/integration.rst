NCP/PLC receiver and codeword extractor: integration
====================================================

``ncp_rx`` is a hard block in ASAP7 of 220.32 um x 286.20 um with twelve
``fakeram_256x128`` macros. It runs from ``clk_pll`` at 1228.8 MHz (813.8 ps)
in full rate and from ``clk_cnv`` at 409.6 MHz in economy, and shifts its scan
chains on ``scan_clk``. All three modes share one netlist and one layout. The
ports and their protocols are defined in the interface description, and the
block's own limits in the specification. This manual gives what the chip team
needs to place, connect, time and test the block.

The figures here are those of run 14, the routed layout built at commit
43baffd from the RTL of commit 3ce1bb9, unless they name a later run. Budgets
come from the mode constraints, and each measured figure names the make
target and commit that gave it. A new layout changes them.

Hand-off files
--------------

``make views`` writes the hand-off files into ``build/views``.

===============================  ===============================================
File                             Contents
===============================  ===============================================
``ncp_rx.lef``                   the abstract, with size, signal and supply
                                 pins and an obstruction over the whole die on
                                 M1 to M9
``ncp_rx.gds``                   final layout, in which each SRAM is an empty
                                 cell ``fakeram_256x128`` for the memory's own
                                 layout to fill
``ncp_rx.v``                     final netlist
``ncp_rx.spef``                  parasitics extracted from the final layout
``ncp_rx_<mode>_<corner>.lib``   timing views of full rate and economy at SS,
                                 TT and FF, six files
``ncp_rx_<mode>.sdc``            constraints of full rate, economy and shift
                                 as the timer resolved them, with the ports'
                                 drivers and loads
===============================  ===============================================

No signal may be routed over the block, since its abstract blocks every
routing layer across the die.

Pins
----

The input stream enters on the west edge, the output stream leaves on the
east edge, and clocks, reset, clock select and test pins sit on the south
edge. Pins alternate between two layers along each edge. Positions are the
pin centres along the edge, from the die's south-west corner. Each pin shape
reaches 0.4 um into the die. The table below is written by ``make pin-map``
from the LEF abstract of run 14.

.. pin map begin

+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| Side  | Layer | Pins | First (um) | Last (um) | Shape, x by y (um) | Pins in order along the edge                     |
+=======+=======+======+============+===========+====================+==================================================+
| west  | M4    | 18   | 88.620     | 194.460   | 0.4 x 0.024        | in_data[0] to [30] every 2, in_ready, in_type[1] |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| west  | M6    | 18   | 91.728     | 197.584   | 0.4 x 0.032        | in_data[1] to [31] every 2, in_type[0], in_valid |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| east  | M4    | 109  | 87.324     | 198.348   | 0.4 x 0.024        | out_llr[0] to [198] every 2, out_ready,          |
|       |       |      |            |           |                    | out_tag[1] to [15] every 2                       |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| east  | M6    | 109  | 87.824     | 198.864   | 0.4 x 0.032        | out_llr[1] to [199] every 2, out_tag[0] to [14]  |
|       |       |      |            |           |                    | every 2, out_valid                               |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| south | M5    | 20   | 71.148     | 147.180   | 0.024 x 0.4        | clk_cnv, clk_sel, rst_n, scan_en, scan_in[1] to  |
|       |       |      |            |           |                    | [15] every 2, scan_out[1] to [15] every 2        |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+
| south | M7    | 20   | 73.168     | 149.136   | 0.032 x 0.4        | clk_pll, clk_sel_ack, scan_clk, scan_in[0] to    |
|       |       |      |            |           |                    | [14] every 2, scan_out[0] to [14] every 2,       |
|       |       |      |            |           |                    | test_mode                                        |
+-------+-------+------+------------+-----------+--------------------+--------------------------------------------------+

.. pin map end

The west and east pins face the corridor between the two rows of SRAMs, and
the south pins sit in the middle of the south edge, below the south row. The
north edge has no pin.

Clocks and modes
----------------

==========  ============  ==========  ========================  ===============
Clock       Frequency     Period      Setup / hold uncertainty  Mode
==========  ============  ==========  ========================  ===============
clk_pll     1228.8 MHz    813.8 ps    24 / 8 ps                 full rate
clk_cnv     409.6 MHz     2441.4 ps   73 / 8 ps                 economy
scan_clk    100 MHz       10 ns       300 / 8 ps                scan shift
==========  ============  ==========  ========================  ===============

``clk_pll`` and ``clk_cnv`` are asynchronous to each other, and the
neighbours take the same two sources through muxes of their own. Inside the
block one clock, ``clk_rx``, carries the selected source to every register
but the flip-flops of the clock switch, which run on their own source.

========  =========  =======  ========================================
Mode      test_mode  scan_en  clk_rx carries
========  =========  =======  ========================================
full      0          0        ``clk_pll`` (``clk_sel`` = 0)
economy   0          0        ``clk_cnv`` (``clk_sel`` = 1)
shift     1          1        ``scan_clk``
========  =========  =======  ========================================

Port budgets
------------

The budgets come from the mode constraints. Input and output delays count
from the clock arrival at one register near the mean arrival of the block's
port registers, which the hand-off constraints name with ``-reference_pin``
(``u_ncp.u_engine.d_post[119]`` in every mode of the release 1.7 layout,
run 39). The flow picks this register again for each layout.
Minimum delays are 0 in every mode.

The stream inputs are ``in_valid``, ``in_type``, ``in_data`` and
``out_ready``, the stream outputs ``in_ready``, ``out_valid``, ``out_llr`` and
``out_tag``.

=======================================  ========  ========  ==========
Maximum delay (ps)                       full      economy   shift
=======================================  ========  ========  ==========
stream inputs, input delay               326       976       bound only
stream outputs, output delay             366       1,098     bound only
``scan_in``, input delay                 326       977       4,000
``scan_out``, output delay               367       1,099     4,500
=======================================  ========  ========  ==========

In shift the streams carry no data, so their ports only get a bound of 800 ps
without clock latency and no hold check. In every mode ``clk_sel`` and
``rst_n`` must reach their synchronizers within 800 ps of the pin and
``clk_sel_ack`` must reach its pin within 800 ps, each without clock latency
and without a hold check. The constraints drive ``scan_in``, and the streams
in full rate and economy, from ``BUFx2_ASAP7_75t_R``, and every other input
from ``BUFx4_ASAP7_75t_R``. Every output carries 10 fF. Cell and wire
delays are derated by 5% for late and early paths, and the SRAM's by 10%,
because its view is typical only.

The timing views turn these budgets into figures at the block's pins. Their
extremes at the first entry of each table (zero transition, no external
load) are below, as ``make check-views`` printed them for the views of the
release 1.1 run (run 25, commit 8a9290f). The clock-to-output delays are without
derates (see Views).

=============  ==============  =============  ===============  ===============
View           Input setup,    Input hold,    Clock to         Clock to
               largest (ps)    largest (ps)   output, late     output, early
                                              (ps)             (ps)
=============  ==============  =============  ===============  ===============
full, SS       59.49           303.60         675.79           448.59
full, TT       23.71           227.89         479.76           330.97
full, FF       7.94            189.38         375.26           262.50
economy, SS    61.36           301.10         673.42           446.62
economy, TT    24.81           226.35         491.06           329.81
economy, FF    8.53            188.44         386.47           261.88
=============  ==============  =============  ===============  ===============

Setup is small and hold is large because the block's clock reaches its
registers 234 to 328 ps after the source gate's clock pin at SS
(``make check-clock-final`` on run 25), and the largest hold belongs to
``scan_in[2]`` (303.6 ps at SS in full rate). An input must
therefore stay stable until up to 304 ps after the clock edge at the pin, so
the chip's clock tree must
bring the neighbours' launching clocks to about the block's own insertion, or
pad the inputs. The views leave out the exceptions that
name ``-through`` or ``-to`` points, which are the 800 ps bound and the hold
false path on ``clk_sel_ack``, so the chip's constraints must apply those two
from the mode constraints.

Clock switch
------------

The power manager drives ``clk_sel`` to the block and to both neighbours, the
equalizer and the LDPC decoder, each with a mux of its own. The handshake is
given in the interface description (section Clock switch). In short:

#. A ``clk_sel`` that differs from ``clk_sel_ack`` is a request. A
   ``clk_sel`` change during a switch is taken as a new request when that
   switch ends, four cycles of the new source after its first edge, and its
   switch time counts from then.
#. Within three cycles of the old source the block drops ``in_ready`` and
   ``out_valid``. It then lets one more edge of the old source through and
   stops it.
#. Within four cycles of the new source after that, the new source drives the
   block. ``clk_sel_ack`` changes one cycle of the new source before its
   first edge.
#. ``in_ready`` and ``out_valid`` return after the fourth edge of the new
   source, unless ``clk_sel`` no longer selects it.

The equalizer must hold ``in_valid`` low and the LDPC decoder ``out_ready``
low from one cycle before each sees ``clk_sel`` change until four cycles
after ``clk_sel_ack`` follows. The old source must run until ``clk_sel_ack``
has followed, so the power manager switches to ``clk_cnv`` before it stops
``clk_pll``. If the source in use stops first, only ``rst_n`` restarts the
block. ``clk_sel`` must change cleanly, because a bounce that a
synchronizer samples is a request of its own.

Switch time counts from the change of ``clk_sel`` to the first edge of the
new source at ``clk_rx``.

==================================  ========================================
Switch figure                       Value
==================================  ========================================
switch time, limit                  14.6 ns (6 ``clk_cnv`` cycles), and
                                    13.0 ns derived in the specification
switch time to ``clk_cnv``          12.6 ns at most, measured
switch time to ``clk_pll``          12.4 ns at most, measured
narrowest ``clk_rx`` pulse          406.9 ps over 20 switches, measured
                                    (limit 406.9 ps)
``clk_rx`` stopped                  up to 9.1 ns switching to ``clk_cnv``
                                    and 1.5 ns to ``clk_pll``, measured
switch after a change during a      12.8 ns at most from the end of the
switch                              switch before, measured
==================================  ========================================

The measured figures come from ``make check-mux`` in the release runs of
commits 8662af8 (run 35), 634d144 (run 36), e57b3a3 (run 37) and 632f2e4
(run 39), on the RTL and on the routed netlist. The clock switch's RTL is the
same in all four, and their extremes agree. The clock
switching results document lists each switch and what the simulation leaves
out.

Resets
------

=====================  ======================================================
Reset                  Effect, and the first access after it
=====================  ======================================================
``rst_n`` low          ``in_ready`` and ``out_valid`` fall at once, without a
                       clock edge, and ``clk_sel_ack`` goes to 0. Every word
                       and beat not yet sent is lost, and a codeword that was
                       leaving gets no last beat.
``rst_n`` high         The source that ``clk_sel`` selects starts, whether
                       or not the other one runs, and ``clk_sel_ack`` shows
                       it. It starts alone if ``clk_sel`` holds its value
                       over ``rst_n`` rising for the time that the
                       interface description gives (section Resets).
                       ``in_ready`` and ``out_valid`` stay low for at least
                       eight cycles of that source. The first word may be
                       sent in the first cycle with ``in_ready`` high, and
                       the sender must start at a symbol boundary. Register 0 returns to no
                       subscribed profile, QPSK NCP, an iteration limit of 8
                       and PLC decoding on, so no codeword leaves until a
                       register write subscribes a profile.
soft reset             Requested by a register 0 write with bit 31 set, it
                       acts when that word is taken, after every earlier
                       subcarrier is released. ``in_ready`` is low for four
                       cycles, the output goes on delivering the beats it
                       holds, and the buffer, pointer queue, extractor,
                       symbol number and discard counter are cleared.
                       Registers, tables, the PLC path and the configuration
                       counters are kept.
reset during a switch  The same as ``rst_n`` at any other time, and the
                       clock switch is cleared.
=====================  ======================================================

``rst_n`` keeps every bit-loading table row written before it, but the rows
of a table-write packet in progress when it falls may be lost. Every row that
a subscribed profile uses must be written after power-up and before the first
symbol.

Scan
----

``test_mode`` at 1 stops both functional sources inside the block and puts
``scan_clk`` on ``clk_rx``, so every chain shifts on ``scan_clk``.
``scan_en`` at 1 shifts the chains and turns every clock branch on.
``test_mode`` may change only while the block is in reset or out of
operation, and both pins are 0 in functional use. ``scan_in[i]`` feeds chain
``i`` and ``scan_out[i]`` ends it. The flip-flops of the clock switch and the
reset synchronizers are not in the chains.

The chains were traced through the routed netlist of the release 1.1 run (run
25, commit 8a9290f) by ``make check-scan CHECK_FROM=final``, which also shifted a
pattern through every chain in four-state simulation and found each intact.

=====================================  ===========  ========================
Chains                                 Flip-flops   scan_out against scan_in
=====================================  ===========  ========================
0, 4, 8, 12                            1,491 each   inverted
1 to 3, 5 to 7, 9 to 11, 13 to 15      1,492 each   not inverted
all 16                                 23,868
=====================================  ===========  ========================

Every scan flip-flop drives the next one from its inverting output, so a
chain of odd length delivers its pattern inverted. A full load takes 1,492
cycles of ``scan_clk``. Capture on ``scan_clk`` with ``scan_en`` at 0 has no
constraints of its own, and only shift is timed.

Power
-----

The power grid takes the supply from the M9 straps below, written by ``make
pin-map`` from the LEF abstract of run 14. The chip must connect its supply
to these straps.

.. supply straps begin

+--------+-------+--------+-------------------------------------------------+------------+---------------------+
| Supply | Layer | Straps | Centres (um)                                    | Width (um) | Extent (um)         |
+========+=======+========+=================================================+============+=====================+
| VDD    | M9    | 5      | x = 31.08, 71.08, 111.08, 151.08, 191.08        | 1.6        | y = 15.28 to 276.88 |
+--------+-------+--------+-------------------------------------------------+------------+---------------------+
| VSS    | M9    | 6      | x = 11.08, 51.08, 91.08, 131.08, 171.08, 211.08 | 1.6        | y = 5.28 to 266.88  |
+--------+-------+--------+-------------------------------------------------+------------+---------------------+

.. supply straps end

The static drop of run 14 was analysed with feed points on these straps 40
um apart (``signoff/ncp_rx.toml``): 35 for VDD at y = 35.28 to 275.28 um and
42 for VSS at y = 25.28 to 265.28 um. The chip's bumps or straps must feed the
block at least that densely for the result to hold. The whole sign-off of
run 14 took the workload's power at SS in full rate and 3 mW for each SRAM
(36 mW of 53.7 mW), and found a drop of 7.0 mV (1.1% of 0.63 V, limit 3%).
The 3 mW is the specification's assumption for the SRAM, whose view gives
about 0.14 mW a macro in the runs below.

The standard-cell power of the release 1.7 layout (run 39), from ``make
idle-power`` and ``make idle-power-economy`` on the final netlist, is given
below. Full rate runs the bench's ``workload`` case (every profile
subscribed) and its ``idle`` case (none subscribed) at the channel's real
rate on ``clk_pll``. Economy runs the ``economy`` case (``clk_rx`` from
``clk_cnv``, NCP and PLC with profile B alone) and the ``economy_idle`` case
(the same input with no profile subscribed), with the economy constraints,
and stops ``clk_pll`` once the switch to ``clk_cnv`` has completed, as the
chip powers the core PLL down in economy. The idle power results document
breaks each down by unit, by budget row, by threshold and by clock branch.

=======  ==========  ============  =========  ===========  ===================
Mode     Corner      Run           Total mW   SRAMs mW     Standard cells mW
=======  ==========  ============  =========  ===========  ===================
full     SS          workload      4.672      1.758        2.914
full     SS          idle          2.723      1.659        1.064
full     TT          workload      5.239      1.758        3.481
full     TT          idle          2.779      1.659        1.120
economy  SS          economy       2.785      1.668        1.117
economy  SS          economy_idle  2.370      1.647        0.723
economy  TT          economy       2.875      1.668        1.207
economy  TT          economy_idle  2.344      1.647        0.698
=======  ==========  ============  =========  ===========  ===================

Idle is 36.5% of full load at SS in full rate and 64.7% in economy, against
a target of at most 15% in both. The block's register groups are clocked
only where work is, and storage and every cell off the clock network with
slack use the SRAM threshold flavour, but leakage (0.185 mW at SS), the
always-on clock tree with its gates (0.528 mW in full rate) and the
decoder's and writer's work on the NCP and PLC do not scale with traffic. A
chip that keeps ``clk_pll`` running in economy adds the tree up to the shut
source gate, about 0.08 mW at SS. Leakage at SS is about eleven times that
at TT. The IR figures above are of run 14, whose power was several times
higher.

Views
-----

``make views`` makes each view from the final database of the layout in the
router's engine:

==================  ==========================================================
View                How it is made
==================  ==========================================================
LEF abstract        from the final database, with every layer in use blocked
                    over the whole die
timing views        one session for each mode and corner, with the corner's
                    cell libraries (RVT, LVT and SLVT) and the SRAM's typical
                    library, the mode's constraints without the ports'
                    driving cells, propagated clocks and the final SPEF
mode constraints    the mode's constraints as the timer resolved them, at SS,
                    with the reference registers named
GDS, netlist, SPEF  copies of the final outputs of the layout
==================  ==========================================================

A timing view holds, for each input, setup and hold against each clock pin,
and for each output the clock-to-output delay, each as a table over the
clock's and the pin's transition or load. An output arc has two timing
groups. The one marked with ``sdf_cond`` holds the early delays and the other
the late ones, as the comment at the head of each view says. The setup and
hold figures already hold the block's derates. The clock-to-output delays
hold none, so the chip must derate the block's arcs as it derates its own
cells (0.95 early, 1.05 late), or those delays are 5% optimistic.

``make check-views`` checks that the views agree. It compares the LEF's
signal pins, the pins of each timing view and the netlist's ports, with their
directions, and the LEF's size with the die of the final DEF. For each mode
and corner it then times the hand-off netlist with the hand-off SPEF and the
mode's constraints in a session of its own, and compares every input setup,
input hold and clock-to-output figure of the view with the same figure taken
from that session, at the view's first table entry. ``make
check-views-test`` shows it failing on a LEF without one pin and on a view
with one setup figure moved by 5 ps. On run 14's views, at commit 18d5ab2,
every comparison passed:

======================  ===========  ===========================================
Comparison              Figures      Worst difference, run 14
======================  ===========  ===========================================
pins, LEF and netlist   294          none
pins, each view         294          none
LEF size and DEF die    1            0.000 um
input setup             110 a view   0.01 ps
input hold              104 a view   0.01 ps
clock to output         944 a view   0.69 ps (economy SS, ``out_valid``)
======================  ===========  ===========================================

The tolerance is 1 ps. The views are printed to 0.01 ps, and setup, hold and
early clock-to-output figures agree to that. The late clock-to-output figures
of the views lie 0.1 to 0.7 ps above the arrivals that the same timer gives
at the same table entry. A timing session on ``out_valid`` of run 14 found
the offset the same at four loads and two clock transitions, so it comes from
how the views are written, not from the layout. Its cause was not found, and
no make target repeats that session. 1 ps is the largest offset rounded up.
It is 0.12% of the full-rate period and a twenty-fourth of its setup
uncertainty. Views of neighbouring corners differ by a median of 71.8 to
126.0 ps (``make check-views`` prints these medians), and a view of the wrong
mode has its figures against the other clock, so the tolerance cannot hide a
view of the wrong corner or mode. No port figure rests on the SRAM's
typical-only view, since no port path starts or ends at an SRAM. A figure
that did would be marked as an estimate.

The check times the netlist in the router's engine, which also wrote the
views. The sign-off times the chip in OpenSTA, so a view must never be more
optimistic than OpenSTA on the same files. A view is pessimistic where it
asks for more setup or hold than OpenSTA, where its late clock-to-output delay
is later, or where its early one is earlier. ``make
check-views-signoff-timer`` times each mode and corner of the hand-off
netlist in OpenSTA (``sta``, four threads) with the same script and fails
only where a view is more optimistic than OpenSTA by more than 1 ps. It
lists every figure that differs by more than 1 ps with its direction, and
prints the largest pessimism and optimism of each arc kind. It is one of the
project checks of ``make signoff``, and ``make check-views VIEW_TIMER=opensta``
applies the same rule. ``make check-views-signoff-timer-test`` shows it
failing on a full-rate SS view whose first setup figure (``clk_sel`` against
``clk_cnv``) is 5 ps smaller, and passing the same figure 5 ps larger.

On the release 1.1 views (run 25, commit 8a9290f), with the check at commit
203db90, every comparison passed:

=======================  ===========  ===============================  ===========================
Arc kind                 Figures      Largest pessimism                Largest optimism
=======================  ===========  ===============================  ===========================
input setup              110 a view   8.01 ps (``in_data[16]``,        0.22 ps (``scan_in[11]``,
                                      full SS)                         economy SS)
input hold               104 a view   5.44 ps (``out_ready``,          0.13 ps (``scan_in[14]``,
                                      economy SS)                      full SS)
clock to output, late    472 a view   0.88 ps (``in_ready``,           0.06 ps (``scan_out[4]``,
                                      economy SS)                      full TT)
clock to output, early   472 a view   0.08 ps (``scan_out[8]``,        0.24 ps (``scan_out[2]``,
                                      full TT)                         economy TT)
=======================  ===========  ===============================  ===========================

Thirty figures differ by more than 1 ps, five in each view, and every one
of them is pessimistic. They belong to three inputs, and each passes a gate
whose inputs the router times as switching together while OpenSTA times each
on its own:

===============  ==================  ======================  ============================================
Input            Figure              View over OpenSTA       Gate on the path
===============  ==================  ======================  ============================================
``in_data[16]``  setup, rise         3.91 to 8.01 ps         ``AO331x1`` (``_152409_``), A2 and A3 on the
                                                             port's input net
``in_data[16]``  hold, fall          1.79 to 3.77 ps         the same gate
``in_data[26]``  setup, rise         2.66 to 5.55 ps         ``AO32x1`` (``_142795_``), A2 and A3 on one
                                                             net
``out_ready``    hold, rise and      2.39 to 5.44 ps         ``AO22x1`` (``_112125_``), B1 on one net and
                 fall                                        A1 on its inverse
===============  ==================  ======================  ============================================

The largest figure of each range is at SS and the smallest at FF. At full
SS the router adds 7.9 ps to the late rise of the ``AO331x1`` and 5.5 ps to
that of the ``AO32x1``, and takes 16.6 ps off the early fall of the
``AO331x1`` and 5.3 to 5.5 ps off the early arcs of the ``AO22x1``
(``report_dcalc``). With that joint timing turned off, the router's full SS
session gave every one of the 1,158 figures within 0.19 ps of OpenSTA's.
That session and the delay reports were run once by hand, and no make target
repeats them. At the other corners and in economy the cause is inferred from
the same inputs and gates. A chip timed with the views therefore sees up to
8.0 ps more setup and 5.4 ps more hold on these inputs than a flat OpenSTA
run of chip and block would find.

Run 14's views fail the rule. Their OpenSTA sessions (commit 18d5ab2) put
the early rise of ``out_valid`` 1.58 ps earlier than the view at full SS,
1.02 ps at full TT and 1.18 ps at economy SS, while on eleven inputs the
view was the more pessimistic by up to 6.8 ps in setup (``in_data[6]``) and
19.2 ps in hold (``in_data[16]``). On the release 1.1 views the early rise of
``out_valid`` lies within 0.05 ps of OpenSTA's.

Not checked by ``make check-views``: table entries beyond the first (the
dependence on transition and load), pin capacitances and the views'
transition, capacitance, pulse-width and period limits, the clock-tree delays
of the views, the LEF's pin shapes against the DEF and the GDS, the mode
constraints files, and the shift mode, which has no timing view. The
asynchronous effect of ``rst_n`` on ``in_ready`` and ``out_valid`` has no arc
in the views, and neither timer traces a path from ``rst_n`` to those
outputs, so it is not timed.
