Run 28: decoder power by sub-block
==================================

The source is run 27's layout (release 1.2, commit 63876e6): its routed
netlist and the per-instance power reports at SS of the idle and workload
runs, which ``make idle-power`` wrote from the extracted parasitics and the
two activity files. ``make decoder-breakdown`` (``tests/power/decoder_breakdown.py``)
was run on copies of them. It gives every flip-flop and clock gate under
``u_ncp`` to a sub-block by its register name. A cell that synthesis left
without a unit name is shared among the sub-blocks whose registers, gates,
macros or ports its output reaches through logic, in proportion to its
fan-out, and a clock buffer among the sub-blocks of the registers it clocks.
Cells and flip-flops are counted where the larger share lies, and power is
split by the shares. The check fails on a missing input, on a decoder
register that no sub-block names, and when more than 1% of the decoder's
power goes to no sub-block. ``make decoder-breakdown-test`` shows both
failures:

::

   decoder_breakdown: FAIL missing or empty input .../breakdown_fault/report/SS_idle.rpt.instances
   decoder_breakdown: FAIL 0.02% of the decoder's idle power is in no sub-block

The second line is the release layout with the limit set to zero.

Breakdown
---------

Power at SS in mW, dynamic being internal and switching power. The energy
a cycle is the idle run's dynamic power over the 462 engine cycles of its
symbol of 50,304 ``clk_rx`` cycles (40.94 us). The estimate is what one
circulant of 48 edges must switch in an engine cycle, averaged over the
two passes (see Estimate).

======================  ======  ======  ========  =========  ========  ========  ========
Sub-block               Cells   Flops   Idle dyn  Idle leak  Work dyn  pJ/cycle  Estimate
======================  ======  ======  ========  =========  ========  ========  ========
posterior columns       14,339  3,360   0.0160    0.0066     0.0158    1.42      0.16
check-message store     11,082  3,652   0.0232    0.0095     0.0233    2.05      0.05
minimum search          3,883   576     0.0121    0.0094     0.0119    1.07      0.33
update                  5,514   672     0.0366    0.0177     0.0361    3.25      0.30
rotators                2,688   336     0.0291    0.0018     0.0286    2.58      --
read multiplexers       5,506   576     0.0315    0.0060     0.0310    2.79      --
parity check            1,604   1       0.0002    0.0032     0.0002    0.02      --
control                 1,004   218     0.0075    0.0015     0.0074    0.67      --
PLC gather              10,215  4,097   0.0102    0.0081     0.0101    0.91      --
pointer and job queues  4,259   933     0.0001    0.0022     0.0009    0.01      --
parser and reader       5,566   1,272   0.0491    0.0078     0.0484    4.35      --
clock branches          799     0       0.0740    0.0467     0.0733    6.56      --
clock trunk, shared     0       0       0.0330    0.0001     0.0330    2.92      --
unattributed            44      0       0.0001    0.0000     0.0002    0.01      --
decoder                 66,503  15,693  0.3227    0.1205     0.3201    28.59     0.84
======================  ======  ======  ========  =========  ========  ========  ========

Update is the differences ``c_q`` and the posterior sums ``d_post``, the
rotators are ``b_rot`` and the rotation ahead of it, and the read
multiplexers are ``a_data`` (the column read and the channel load) and
``b_msg`` (the old check message). Control holds the engine's sequencer and
stage flags and ``u_control``. The clock branches are the engine's and the
units' gates with their enable logic and the buffers that clock decoder
registers alone. The shared trunk is the decoder's share, by registers
clocked, of the buffers that also clock other units. The idle and workload
runs differ little, because the decoder does the same work in both.

Estimate
--------

Energies are read from the SS Liberty files (RVT, 0.63 V) at 20 ps input
slew and 2.9 fF load: a clock edge of ``SDFHx1`` with no change at its
output takes 0.39 fJ, and its clock pin 0.45 fF, so about 0.6 fJ a clocked
flip-flop; a change at its output adds 0.40 fJ and the net's charge. The
arcs of ``AO22x1``, ``AO32x1`` and ``FAx1`` take 0.08 to 0.24 fJ a
transition, about 0.15 fJ on average. A net of 1.5 fF at 0.63 V takes
0.30 fJ a transition. A logic transition is thus taken as 0.45 fJ, and a
flip-flop as 0.6 fJ a clock edge plus 0.7 fJ when it changes. Data bits
change with probability one half, and the adders glitch by half as much
again.

- 48 differences of 7 bits, about 12 cells each, in every cycle: 0.19 pJ;
  48 posterior sums in the second pass: 0.10 pJ averaged.
- The minimum search in the first pass: about 20 cells an edge (0.22 pJ)
  and its 576 state flip-flops (0.45 pJ), 0.33 pJ averaged.
- 48 posteriors written in the second pass (336 flip-flops): 0.16 pJ
  averaged.
- 48 check messages: one sign bit an edge in the second pass, and two
  minima and an index a check once a layer of 16 cycles: 0.05 pJ averaged.

The rotation and the column read are no part of that minimum. At the same
energies a rotation by six stages of 336 multiplexers takes about 0.45 pJ,
and a ten-way read of 336 bits about 0.23 pJ.

Causes
------

Counts are from run 27's idle activity file (425,670 ``clk_pll`` cycles).
The NCP branch (``gclk_ncp``) ran 10,434 cycles. Stage a held a circulant
in 3,618 of them and a channel load in 541, yet ``a_data``, ``a_amount``,
``b_rot``, ``b_msg`` and ``c_q`` (1,254 flip-flops on the branch) loaded in
every one, and ``a_data`` followed the column read or the reader's
``load_llr`` whether or not a stage used it, which carried the toggles into
the rotation and the differences. These five registers alone took 0.050 mW. The message gate
opened 1,675 times and clocked all 3,648 flip-flops of the store, though
only the 384 signs of slot 0 are written outside the 243 layer ends. Each
of the 3,840 PLC chain flip-flops was clocked 743 times, while a bit of the
chain in use changed about 111 times and the other chain never did, so the
chain is a shift chain whose cost is its clock, not its data. In the
reader, the 240 bits of the column assembly ``asm_llr`` shifted as a whole
(2,555 changes a bit), and the slot register ahead of the demappers loaded
in every cycle, so that the demapper stages (0.008 mW) followed the word
walk.

Changes
-------

The changes, each in a commit of its own:

- fe3d26f: the stage registers ``a_data`` and ``a_amount``, ``b_rot`` and
  ``b_msg``, and ``c_q`` load through gates of their own, open for a
  circulant or a channel load. The check-message store is clocked only
  when a layer ends, and the slot-0 signs have a gate of their own. The
  column and store registers lose their hold paths.
- 21be0c3: each PLC chain has a gate of its own that opens when the chain
  shifts or rotates.
- 8a84891: the column assembly is written in place under a gate of its own,
  and the slot register ahead of the demappers loads only for an emitted
  slot.

The engine's and the reader's new gates hang on ``clk_rx`` with the NCP
branch's enable in theirs, as the engine's gates do, and the PLC chain
gates hang on ``clk_rx`` beside the unit's own gate, so no gate stands below
another. No logic was added
between the engine's registers: the stage registers keep their inputs, and
the column and store registers lose a multiplexer. The check messages stay
a shifted store, since its four shifts an iteration draw little once its
clock follows them.

Synthesis of commit 8a84891 (``make synth``, two threads), counted by the
breakdown script on the two synthesized netlists:

=========================  ==============  ==============
Sub-block                  Run 27 cells    Commit 8a84891
=========================  ==============  ==============
posterior columns          10,716          7,413
check-message store        10,008          7,601
minimum search             3,484           3,608
update                     4,936           4,706
rotators                   2,376           2,375
read multiplexers          4,916           5,008
parity check               1,274           1,272
control                    940             960
PLC gather                 9,661           8,746
pointer and job queues     4,040           3,760
parser and reader          5,123           4,758
clock branches             43              52
decoder                    57,517          50,259
whole design               90,853          83,879
=========================  ==============  ==============

The flip-flops stay at 15,693 in the decoder and 23,896 in all.

Tests
-----

The decoder's unit bench (``tests/unit/ncp/run.sh``) passed 374 of 374
checks, and ``make model-test`` passed 60. ``make function`` (lock, design,
bench, coverage and mutants of the sign-off command, two jobs) passed every
item: lock 3 of 3, design 14, bench 17, coverage 3 and mutants 2. The
mutant check left five survivors: run 24's six less its survivor 108, the
PLC unit gate's enable stuck at 1. The bench's figures are
unchanged: 462 decoder cycles in the idle and workload runs and 1,357
pointer cycles in the workload run. ``make check-intent`` passed its 24
runs, and ``make check-xreset`` passed in both functional modes. ``make
check-equivalence`` (four threads, which redid synthesis to the same
netlist and redid the placement) found the synthesized netlist equivalent
to the RTL and the placed netlist to the synthesized one.

Power before layout
-------------------

Both synthesized netlists, run 27's and commit 8a84891's, ran the bench's
idle case in a gate-level simulation (the Makefile's power-simulation
commands and cell models, two-state, with the synthesized netlist in place
of the routed one), and both passed it (``BENCH PASS``, 462
decoder cycles). The power script then gave each cell's power at SS from
that activity, without parasitics or a clock tree (``tests/power/report_power.tcl``
with ``POWER_SPEF=none``; the run itself used a copy of it, since merged), and the
breakdown script split it. The figures are below those of the routed
layout and leave out the clock buffers, so they compare the two netlists
and nothing more. Dynamic power at idle in mW, and pJ an engine cycle:

======================  ===========  ============  ==========  ===========
Sub-block               Dyn, run 27  Dyn, 8a84891  pJ, run 27  pJ, 8a84891
======================  ===========  ============  ==========  ===========
posterior columns       0.0108       0.0152        0.96        1.35
check-message store     0.0210       0.0063        1.86        0.56
minimum search          0.0103       0.0072        0.91        0.64
update                  0.0299       0.0130        2.65        1.15
rotators                0.0245       0.0128        2.17        1.13
read multiplexers       0.0266       0.0144        2.36        1.27
parity check            0.0002       0.0002        0.01        0.01
control                 0.0074       0.0073        0.65        0.65
PLC gather              0.0100       0.0035        0.89        0.31
pointer and job queues  0.0000       0.0000        0.00        0.00
parser and reader       0.0466       0.0405        4.13        3.59
clock branches          0.0121       0.0118        1.07        1.04
decoder                 0.1994       0.1321        17.67       11.71
======================  ===========  ============  ==========  ===========

The decoder's dynamic power at idle falls by a third, from 0.199 to
0.132 mW, and its leakage before the threshold stage from 0.156 to
0.128 mW. The whole netlist's standard-cell dynamic power falls from 0.495
to 0.418 mW. The posterior columns rise by 0.004 mW: without their hold
paths the columns' data pins follow ``b_rot`` and ``d_post`` while their
gates are shut, against 3,300 fewer cells and 0.006 mW less leakage before
the threshold stage.

``make place`` (two threads) took commit 8a84891 through detailed placement.
Its floorplan follows the smaller netlist (core 213.84 x 278.10 um). Setup
at SS in full rate with ideal clocks: the first two rows are the flow's
placement figures, the others a timing session with placement parasitics
on each placed database:

=============================================  ==========  ==============
Figure at detailed placement                   Run 27      Commit 8a84891
=============================================  ==========  ==============
worst setup slack                              -94.9 ps    -41.5 ps
total negative slack                           -1,776 ps   -41.5 ps
worst decoder path (``d_post``, update stage)  -94.9 ps    +15.6 ps
``u_ncp.u_plc.u_gate`` enable slack            228.1 ps    287.4 ps
PLC chain gates' enable slack                  --          312.7 ps
reader assembly gate's enable slack            --          360.1 ps
engine stage gates' enable slack (a, b, c)     --          352.9 ps
=============================================  ==========  ==============

The one failing endpoint of the new placement is the port ``out_valid``.
The decoder's worst path is the posterior update, which was not changed.

``make cts`` (four threads, after the placement that ``make
check-equivalence`` redid) and ``make check-clock`` on the tree step's
database, with placement parasitics:

=============================================  ==========  ==============
Figure at the tree step                        Run 27      Commit 8a84891
=============================================  ==========  ==============
worst setup slack, SS                          +16.35 ps   +5.85 ps
worst hold slack                               +3.15 ps    +5.84 ps
skew, full rate (limit 80 ps, judged routed)   81.6 ps     88.0 ps
``u_ncp.u_plc.u_gate`` enable slack            35.2 ps     24.7 ps
PLC chain gates' enable slack                  --          32.8 ps
engine stage and sign gates' enable slack      --          163.5 ps
reader assembly gate's enable slack            --          147.8 ps
=============================================  ==========  ==============

Every gate's enable meets setup. The early end of the skew is the
posterior column ``g_post[9]`` (217.1 ps), the late end the writer's port
register ``u_writer.port_ready`` (346.3 ps), which also sits 59.9 ps from
the mean port arrival, over its 30 ps limit. The tree step's setup slack is
10.5 ps below run 27's. A timing session on the tree step's database
(propagated clocks, placement parasitics) puts the worst paths in the
demappers' last stage, ``s2_high`` to ``llr`` (``u_ncp.u_plc.u_demap_i``
at -2.4 ps, ``u_ncp.u_reader.u_demap_q`` at +5.9 ps), logic that was not
changed, in a floorplan that shrank with the netlist.

Not run
-------

No route was made of the changed RTL, so routed timing, the clock check on
the routed layout, the scan check, the sign-off's gate-level simulation and
the idle-power check on extracted parasitics were not run on it. The RTL's
function was checked against the held bench and the unit bench, not proved
equal to run 27's RTL. The PLC chain gates' enables hold the reader's
``plc_pop`` behind one more AND and OR than the unit gate's, and the
reader's assembly gate holds ``plc_take`` in the same way, so their slack
after routing is the figure to watch.
