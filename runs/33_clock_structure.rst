Run 33: clock structure trials after release 1.3
================================================

Release 1.3's clock root row is 0.443 mW at SS idle against an aim of
0.06 mW. Its free clock (the tree below the OR) took 0.276 mW in 42
buffers, and the two source pins' trees 0.084 and 0.035 mW. A walk of the
release tree gave three causes:

- The always-on registers sat 40 um below the root, on a branch of eight
  buffers that the tree builder padded to the registers' mean arrival.
- The source switch's 13 registers on each pin sat by the clock ports at the
  bottom edge, 140 um from their source gate, so each pin's trunk ran up to
  the root and back down through a chain of ten delay buffers.
- The eight buffer-bank SRAM gates stood beside their SRAMs, and six
  BUFx12 leaves drove 70 to 145 um of wire to them in every cycle (0.092 mW
  of the free clock).

Seven layouts were built from release 1.3's placement (commit c2219a2
plus the change named), each with ``make final``, ``make check-clock-final``
and ``make idle-power`` on eight threads. The last is the flow's option
``make CLOCK_CLUSTER=1`` (commit 1b7df0c, with the threshold stage of
8aecb12); the default still builds release 1.3's tree, and rebuilt its tree,
threshold and routed databases byte for byte.

Trials
------

== ===================================================================
a  always-on registers and the switch's registers in rows beside the root
   and its source gates; registers that start a path to a stream or scan
   output (the running flags, ``rst_sync``, ``dp_rst``, ``on_out``) stay
   by their ports, since from the root the running flag's path to
   ``out_valid`` missed by 38 ps after the tree's repair
b  a, and the bank SRAM gates beside the root with a BUFx12 below each
c  b, and the switch's registers off port paths taken off the tree and
   hung on their source gate's clock net after it
d  a and c's switch registers, and the always-on registers on one leaf
   buffer hung after the tree where its arrival meets the registers' mean
e  d, and the SRAM gates beside the root with a driver below the gate and
   a repeater by the SRAM's clock pin; clock wires priced as routed
   (``flow/clock_rc.tcl``) while the hooks place sinks
f  a and c's switch registers, and every gate on the free clock whose
   enable keeps 30 ps moved to the OR's first level with buffers below it
   making up its delay
g  e, with each SRAM gate aiming its SRAM 0.5 ps a micrometre of wire over
   90 um later than the registers' mean
== ===================================================================

Results
-------

Standard cells at SS, full rate, mW; clock check on the routed layout.

==================  ======  ======  ======  ======  ======  ======  ======  ======
Figure              31      a       b       c       d       e       f       g
==================  ======  ======  ======  ======  ======  ======  ======  ======
Idle                1.073   1.084   1.037   1.042   1.012   0.991   1.086   0.992
Full load           2.920   2.970   2.929   2.935   2.887   2.879   2.978   2.876
Idle / full         36.8%   36.5%   35.4%   35.5%   35.1%   34.4%   36.5%   34.5%
Clock root row      0.443   0.435   0.367   0.372   0.365   0.339   --      0.334
Free clock          0.276   0.262   0.207   0.226   0.219   0.190   --      0.187
clk_pll pin tree    0.084   0.091   0.078   0.071   0.071   0.072   --      0.071
clk_cnv pin tree    0.035   0.033   0.033   0.027   0.027   0.029   --      0.029
Leakage             0.180   0.188   0.197   0.200   0.189   0.194   --      0.195
Insertion (ps)      323.1   321.1   331.8   337.9   351.8   326.2   374.8   325.8
Skew (ps)           66.8    74.4    127.9   130.1   96.5    89.0    81.8    64.9
Setup SS (ps)       +30.0   +22.4   +27.3   +28.5   +30.0   +27.9   +26.9   +28.5
==================  ======  ======  ======  ======  ======  ======  ======  ======

Setup is the flow's own figure after the threshold stage. Run 31's row
split is recomputed with the five-row budget.

Trial a: clustering alone did not pay. The builder gave the twelve
clustered always-on registers eight leaves, and each pin's twelve switch
registers a chain of ten BUFx4 and seven leaves, as before but with short
wires. The running flags' branches still ran to the ports.

Trials b and c: the SRAM gates beside the root took 0.069 mW off the free
clock, but the SRAMs came out up to 89 ps early (``u_buf[6]`` at 172.9 ps
against a mean of 261.8) and with a 123 ps slew at SS at the clock pin.
The placement estimate prices the long wire at the platform's 51 ohm/um.
Hanging the switch registers on the source gate's net took 0.013 mW off
the two pin trees.

Trial d: the always-on registers' own leaf left them at 255 ps against a
mean of 260.6, and the table unit's assembly branch came out at 351.8 ps.

Trial e: the repeater and the routed wire prices brought the SRAMs to 237
to 300 ps. The three farthest (144 to 146 um of wire) were still 22 to 24
ps early, and the nearest 13 ps late: the estimate's error grows with the
wire, about 0.5 ps a micrometre.

Trial f: moving 13 of 27 gates to the first level added 34 buffers below
them and removed only 3 above, since the others still served the rest. It
saved nothing.

Trial g: on the routed database before the threshold stage, read with the
stage's extracted parasitics (the stage changes no clock cell), insertion
was 326.3 ps and skew 65.4 ps in full rate (325.5 and 65.4 in economy),
with the SRAMs at 260.9 to 299.6 ps: the clock check passes. The threshold
stage then stopped (FLW-0960): its floor was the layout's own worst path,
28.5 ps, and three engine paths from ``c_pos[0]`` ended 0.3 to 0.65 ps
under it with no swapped cell on them, their nets, side inputs' drivers or
clock nets. A tolerance of 0.5 ps under the floor was tried and taken back,
since it left one of them stopping the stage. Such a path's side inputs carried
swapped loads, which slow those inputs and so its cells' output slews, and
the stage now takes those back where it finds nothing swapped nearer; the
default flow still rebuilds release 1.3's routed database byte for byte.
With it the stage ended at 28.5 ps setup at SS and 10.0 ps hold at FF, the
clock check passed in both modes (insertion 325.8 ps, skew 64.9 ps, SRAMs
260.9 to 299.6 ps), and idle came to 0.992 mW against 2.876 mW, 34.5%.
``signoff run signoff/ncp_rx.toml --only timing -j 4`` on this layout, in
3,085 s::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    figures: setup_slack_ns=0.013017 hold_slack_ns=0.009795
    port_skew_ns=0.02647 clock_slew_ps=25.9
    SIGNOFF PARTIAL ncp_rx (not signed off): 8 passed

Setup at SS in full rate is 13.0 ps against release 1.3's 0.9 ps, hold at
FF 9.8 ps against 9.4, and the port registers stand 26.5 ps from the mean
against a limit of 30 (10.1 in the release), because the running flags and
the reset registers by the ports are balanced by their own branches.

Trial g is the flow's option ``make CLOCK_CLUSTER=1``. The clock root row
fell from 0.443 to 0.334 mW, still five times its aim: the free clock keeps
0.187 mW of buffers that pad the gated branches to each other above their
gates, and the two pin trees 0.100 mW, most of it the running flags' long
branches to the ports and the trunks from the pins to the root. Leakage
rose by 0.015 mW with the repeaters and the LVT cells that the threshold
stage kept under its lower floor.

Not run
-------

Sign-off was run on trial g's timing group only. The views, economy
power, the wake and mask cases on the routed netlist and the rest of
sign-off were not run on any of these layouts. Nothing here changes the
release.
