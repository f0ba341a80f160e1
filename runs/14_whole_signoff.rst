Run 14: whole sign-off, idle power and congestion on the rebuilt layout
=======================================================================

The layout was rebuilt on a new machine from the committed files at commit
43baffd with ``make final`` on eight threads: synthesis, floorplan, scan,
placement, clock tree and repair, global and detailed route, fill, the final
report and the GDS merge took 4 minutes (the flow's logs run from 11:44:34 to
11:48:29). The RTL is that of commit 3ce1bb9. The result equals run 13's:
91,477 cells in the synthesized netlist, +32.7 ps of setup in the final
report and no router marker.

On this layout the whole sign-off ran, the idle-power check was written and
run, and the congestion picture was drawn.

Whole sign-off
--------------

``signoff run signoff/ncp_rx.toml -j 4`` ran every check in 7,324 s, with
``patience = 3`` in the configuration so that the drawing check's 134 windows
fit in their time-out. Its verdict::

    SIGNOFF FAIL ncp_rx (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record check, which compares the run's main figures
with ``runs/signoff.csv``; that file did not exist yet. Every check of the
design passed:

====================  ======================================================
Check                 Figure (sign-off's report)
====================  ======================================================
slack                 setup +37.2 ps full rate, +430.7 economy, +281.4 shift
                      at SS; hold +8.2 ps at FF, +26.2 at SS, every mode
clocks                skew 36.9 ps; latency up to 352.6 ps from the clock
                      port; clock slew 27.0 ps; port skew 25.8 ps
power                 53.7 mW at SS in full rate, 36 mW of it the SRAMs'
                      3 mW each; the workload ran 352.2 us on the final
                      netlist
ir                    7.0 mV, 1.1% of 0.63 V (limit 3%)
drc                   no marker beyond the stock rules in 134 of 667 windows;
                      80,150 markers in 17 rules that stock blocks break too
lvs, macros           pass; the SRAMs are black boxes traced to their pins
routing               no router marker, no open, short or pin outside
gatesim               24 of 24: every bench run on the synthesized and the
                      final netlist, from random starts and all ones
mutants               26 of 30 (86.7%), 16 of 20 in control logic (80%)
coverage              98.7% of lines, 97.2% of branches
goals                 lane cycles 5,467 (limit 7,680), pointer cycles 1,357
                      (limit 5,000)
equiv, rtl            pass, with scan_en and test_mode at 0
crossings             8 of 8; the shift mode only shifts and is not searched
others                lock, size, design, placement, structure, grid,
                      parasitics, electrical, corners, sdc, constrained,
                      exceptions: pass
====================  ======================================================

A second whole run, ``signoff run signoff/ncp_rx.toml -j 6 --record``, on
the same layout wrote the run's 23 main figures to ``runs/signoff.csv`` and
ended::

    SIGNOFF PASS ncp_rx: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its 132 figures equal the first run's, but for the RTL simulation time (21.1 s
against 20.5 s). While it ran, the final GDS was merged
again by the make rule of the final outputs (since then made to depend on the
database's content, not its date). A third merge, compared record by record
with that file, differs only in the dates of the library and cell headers, so
the drawing check's windows, cut from the earlier file, and the later checks
read the same layout.

Mutant survivors, as the check printed them (each is a weakness of the
benches, listed here and in the README):

- ``extract_front.sv:312``, the issue condition's ``~req_pending | (rd_ready
  & on)`` stuck at 1;
- ``extract_boundary.sv:65``, ``s1_cont`` stuck at 0;
- ``clock_switch_side.sv:46``, the ``clk_cnv`` side's ``seen_other`` stuck at
  0;
- ``ncp_ptr_queue.sv:22``, ``stage_valid`` stuck at 1 in the full count;
- control: ``ncp_engine.sv:264`` (``stop`` stuck at 0 in the load),
  ``ncp_control.sv:129`` (``job_valid`` stuck at 1), ``extract_pack.sv:266``
  (``run`` stuck at 1), ``ncp_reader.sv:152`` (``sym_start`` stuck at 1).

Idle power
----------

``make idle-power`` runs the bench's ``workload`` and ``idle`` runs on the
final netlist (cell models written from Liberty, activity as SAIF, about
10 minutes each), then the static timer's power report with the final SPEF
at SS and TT for each. Standard-cell power is the total less the SRAMs'.
Every pin had activity from the runs.

=======  =========  =========  =======  ================
Corner   Run        Total mW   SRAM mW  Standard cells mW
=======  =========  =========  =======  ================
SS       workload   17.764     1.758    16.005
SS       idle       15.889     1.659    14.230
TT       workload   21.593     1.758    19.835
TT       idle       19.223     1.659    17.564
=======  =========  =========  =======  ================

Idle is **88.9%** of full load at SS (limit 15%) and 88.6% at TT. The target
is missed by far. ``make idle-power-test`` gives the workload's activity as
the idle run's and fails at 100.0%, as it must.

Where the power goes, from ``report_power -instances`` on the same runs at
SS, in mW, summed by unit:

======================================  ========  ======
Unit                                    workload  idle
======================================  ========  ======
top-level cells: clock tree, repair     5.857     4.980
PLC gather (``u_ncp.u_plc``)            4.634     4.635
buffer banks, the 8 SRAMs included      2.421     2.334
pointer queue (``u_ncp.u_pq``)          0.993     1.027
bit-loading tables, 4 SRAMs included    0.626     0.528
writer (``u_writer``)                   0.606     0.610
bank select (``u_bank``)                0.572     0.590
configuration (``u_cfg``)               0.402     0.402
decoder engine                          0.310     0.315
extractor (all of ``u_extract``)        0.687     0.015
output (``u_out``)                      0.202     0.005
======================================  ========  ======

The table holds the largest units; the two rows with SRAMs include the
macros' own power (about 0.14 mW each, from Liberty). ``make idle-power``
writes this table for both corners into ``build/power/report/units.txt``. The gap between the runs is only the extractor, the output unit and
part of the clock tree, about 1.8 mW. Nearly all the rest is the clock-pin
power of registers that are clocked in every cycle in both runs: the PLC
gather's 4,103 flip-flops alone take 4.6 mW, and the pointer queue, the
buffer banks' write registers, the writer, the bank select and the
configuration registers follow. The specification plans these units as
gated (the buffer's write path and the configuration registers) or as small;
the RTL clocks them from the always-on branch of ``clk_rx``.

This report is the reason for the next RTL changes: the PLC gather's storage,
the pointer queue, the buffer's write registers and the configuration
registers behind gates enabled by work present, and the writer's SRAM path
off while no profile is subscribed. Even with all of these, the idle run keeps
the clock root, the leakage (0.35 mW of standard cells at SS) and the
decoder's bursts, while full load adds only about 2 mW of extraction, so the
15% target stays out of reach at the channel's real rate unless full load
is measured differently or the always-on part falls below about 0.4 mW. This
is recorded as a miss in the README and in ``signoff/pending``.

Congestion
----------

``make congestion`` draws ``doc/images/congestion.png`` from the router's
guides and congestion report of the global route (``flow/congestion_map.py``).
The colour is guide demand over the nominal track count of M2 to M7 less the
25% adjustment, without blockages; guides are wider than the wires, so the
colour overstates use.

The router's final congestion report at global route::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Congestion
    M2      1067878    130690    12.24%      2 / 0 / 18
    M4      1188357    299218    25.18%      2 / 0 / 29
    M6      1013977    295292    29.12%      2 / 0 / 167
    Total   7470598    1488764   19.93%      6 / 3 / 224

The 178 entries of its congestion report (169 horizontal, 9 vertical) lie in
one place: x 40 to 80 um, y 240 to 286 um, at the west edge of buffer bank 1
in the north row, where the buffer read-data select gathers the banks' 128-bit
words. The picture shows the cause as a red column at x of about 50 to 57 um
that runs the height of the die: the read data of bank 7 in the south row
(for example nets ``_025285_`` and ``_025372_``, guides from y = 4 um to
y = 221 and 247 um) travels up to that select logic beside the north row.
Detailed routing cleared every excess without a marker. A later floorplan can
place the read select in the corridor's middle, or register banks 6 and 7's
data in the corridor, to shorten that column.

Clock tree
----------

``make check-clock`` on this build, in full rate (economy within 1 ps), in ps:

==========================  ===========================  =====================
Figure                      after the tree, placement    routed, extracted
                            parasitics                   SPEF (``CLOCK_FROM=
                                                         final``)
==========================  ===========================  =====================
insertion, latest           303.2                        308.0
insertion, earliest         226.1                        230.0
spread of late arrivals     45.4                         44.1
spread of early arrivals    37.1                         35.9
port registers from mean    5.7                          5.7
==========================  ===========================  =====================

Both are clean against 350 ps of insertion and 80 ps of skew. The routed
figure replaces the 337.2 ps that run 09 read at global route, whose wire
estimate was pessimistic, so insertion has 42 ps of margin, not 13.

Rebuild from a clean checkout
-----------------------------

``.ci/run`` on a clean clone of commit b16fa94, with an empty ``HOME``, passed
in 25 minutes 55 seconds. It now also builds the routed layout, checks its
clock tree and writes the hand-off views. Its final DEF has the same SHA-256
as the DEF that sign-off judged above (c0a7a73b...), so the signed-off layout
is rebuilt exactly from the committed files.

The same run repeated the project's checks of the placed netlist, each
beside its planted fault: SLVT share 0.0% of 101,208 placed cells; over 20
clock switches under traffic the narrowest ``clk_rx`` pulse was 406.9 ps and
the slowest switch 12.6 ns from the final change of ``clk_sel`` (limit
14.6 ns), on the RTL and on the placed netlist; scan shift through all 16
chains; the four-state reset check; equivalence of the placed netlist.
