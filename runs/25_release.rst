Run 25: release 1.1
===================

``make signoff`` ran on a clean checkout of commit 8a9290f, with an empty
home folder, on eight threads for the layout and six jobs for the sign-off
command. It took 7,128 s in all, 472 s of them for synthesis to GDS and the
views. The final DEF has the same SHA-256 as the one built in the working
tree from the same commit, so the figures below are of one layout.

Changes from the release 1.0 layout
-----------------------------------

The engine's posterior is one register for each column again (commit
a7516f6, as c87bb1d), so the sign-off's RTL reader finds no memory. Two
changes of the flow let that RTL reach a routed layout, and a third came out
of the project's clock check on it.

Threshold stage, loads near a path. Run 23 stopped with FLW-0960 on a
demapper path (``s2_high[12]`` to ``llr[5]``) at 25.45 ps, under the 28.0 ps
floor, with no swapped cell on it. An SRAM-flavour flip-flop has a smaller
clock pin (0.427 fF against 0.448 fF for ``SDFHx1`` at SS) and smaller data
pins, so a swap moves the delay of the cell that drives it. A path under the
floor that holds no swapped cell now takes back the swapped loads of its
nets and of its registers' clock leaf nets (commit df2e75b): 30 flip-flops
went back and the stage ended.

Port clocks. ``make check-clock-final`` on that layout failed with
``dp_rst`` 33.4 ps from the mean clock arrival, over the 30 ps that the
port budgets allow. Fourteen always-on registers of the clock and reset
unit and the soft-reset bit sat behind eight buffer levels of the free clock
after the OR, one of which drove only the next buffer. Their late arrivals
were 315 to 326 ps after the source gate, against a mean arrival of 268 ps. The tree step now drops such delay-only stages on the branch
of a port register that comes more than 15 ps late, while the stage's delay
leaves the register within 15 ps of the mean (``flow/port_clocks.tcl``,
commit 1f3bef7). One stage (34.5 ps at placement) was dropped, and the port
registers' spread fell to 19.4 ps.

Threshold stage, port reference. The new tree moved the worst hold at FF
to 4.5 ps, on ``scan_in[4]``, and the stage took it 0.4 ps under that floor
without a swapped cell on the path. The input delays count from a reference
register near the mean arrival (a PLC gather flip-flop), and its swap moved
every input's launch. The registers that the constraints choose as
references now keep their flavour, and a port path under the floor takes
back the swapped loads of their leaf nets (commit 8a9290f).

=====================================  ==========  ==========
Figure                                 Run 22      Run 25
=====================================  ==========  ==========
setup, full rate, SS                   +20.8 ps    +26.2 ps
setup, economy, SS                     +430.7 ps   +425.6 ps
setup, shift, SS                       +205.6 ps   +215.9 ps
hold, worst (FF)                       +1.5 ps     +6.7 ps
insertion, routed (clock check)        332.0 ps    328.2 ps
skew, routed (clock check)             64.2 ps     52.2 ps
port registers from the mean           27.4 ps     19.4 ps
cells of the routed netlist            109,687     109,031
static IR drop, VDD                    1.06%       1.06%
=====================================  ==========  ==========

Sign-off
--------

The sign-off command ended with::

    SIGNOFF PASS ncp_rx: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    PASS  rtl          6 of 6 items passed, 1836 s
    PASS  gatesim      24 of 24 items passed, 6393 s
    PASS  drc          3 of 3 items passed, 6415 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6636 s

The times are when each check ended in a run of all checks side by side.
The mutant check caught 29 of 30 in the general draw and 15 of 20 in control
logic, with the six survivors of run 24. ``runs/signoff.csv`` was rewritten
by this run's ``--record``.

=======  ========  ========  ========  ========  ========  ========
Mode     SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
=======  ========  ========  ========  ========  ========  ========
full     +26.2     +162.6    +231.4    +24.9     +16.0     +6.7
economy  +425.6    +552.8    +620.8    +24.9     +16.0     +6.7
shift    +215.9    +401.2    +500.2    +24.9     +16.0     +6.7
=======  ========  ========  ========  ========  ========  ========

The worst hold at FF is now a scan hop, ``measured[13]`` to ``raw[14]`` in
the extractor's front end (Q to SI). The scan inputs, +1.5 ps in run 22, are
no longer the worst paths.

Project checks
--------------

==========================  =======  =================================================
Step of make signoff        Verdict  Figures
==========================  =======  =================================================
views                       pass     pins agree (294), LEF size is the die, port
                                     timing within 0.78 ps of the netlist's
scan shift                  pass     16 chains of 1,491 or 1,492, routed netlist
four-state reset            pass     no unknown sample, full rate and economy
mux switching               pass     narrowest pulse 406.9 ps, switch within 14.6 ns
insertion and skew          pass     328.2 ps, 52.2 ps, port registers 19.4 ps
SLVT share                  pass     0.0% of 109,031 cells (SRAM flavour 15.3%)
placed design               pass     every item
design gate                 pass     clean
idle power                  fail     39.5% at SS (limit 15%), 34.0% at TT,
                                     decoder 462 cycles against 274
==========================  =======  =================================================

Idle power is 1.314 mW of standard cells at SS against 3.326 mW at full
load. By budget row, leakage is 0.281 mW and the clock root with its gates
and always-on registers 0.583 mW, against 0.277 and 0.530 mW in run 22. The
clock row's rise was not analysed.

Found after the release
-----------------------

``make ci`` on a clean checkout of a later commit failed in ``make
check-scan`` on the placed netlist: chain 12 ends through a ``CKINVDCx20``
that repair put on the chain's last net, and the chain tracer knew only cells
named ``INV``. The release's own scan check, on the routed netlist, passed.
Commit f676fa7 counts the clock inverters too, and all 16 chains of the
placed netlist then shift whole.

After the release, ``signoff run signoff/ncp_rx.toml --only drc --seed 2``
and ``--seed 3`` on the same layout each passed on another draw of 134
windows (3 of 3 items). How far the three draws overlap was not counted.

Not run: the drawing check on the whole die, and economy power.
