Run 22: release 1.0
===================

``make signoff`` ran on a clean checkout of commit 7406a45, with an empty
home folder, on eight threads for the layout and six jobs for the sign-off
command: synthesis to GDS with the threshold stage, the hand-off views, then
``signoff run signoff/ncp_rx.toml --record`` beside the project's checks on
the same layout. It took 7,049 s (1 h 57 min), with a clean-clone CI run beside it for its first 16 minutes. The final DEF has the same SHA-256 as
run 20's, so the figures of runs 20 and 22 are of one layout.

A first try at commit 1304257 stopped in the mux-switching step with
``CHECK_FROM=final``, because the final layout's folder was named in the
Makefile after the rule that used it; commit 7406a45 names it first.

Sign-off
--------

The sign-off command ended with::

    SIGNOFF FAIL ncp_rx (not signed off): 27 passed; failed: rtl; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    ERROR rtl          0 of 1 items passed, 599 s
            error run: read_slang: these cells are in no Liberty file and no
            [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
            rtl/extract_lane.sv:25: ERROR: input/output/inout ports cannot have
            unpacked dimensions.
    PASS  drc          3 of 3 items passed, 6124 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6197 s
    PASS  gatesim      24 of 24 items passed, 6543 s
    figures: ... synth_cells=90841 die_area_um2=63056 power_mw=40.993
      setup_slack_ns=0.020757 hold_slack_ns=0.001472 ...

The rtl check could not read the RTL. Its reader maps memories with one
write clock only, and the engine's posterior array had ten write ports, one
for each gated column clock (run 16), so a memory cell was left that no
library holds; its second reader does not take the unpacked ports of
``extract_lane.sv``. This is a fault of the RTL's form for that reader, not of
the function: the equivalence check (equiv) and the gate-level runs
(gatesim) pass on the same sources. Commit c87bb1d after the release made
each column a register of its own, but its layout stopped in the threshold
stage and the change was taken back (run 23). The mutant check passed, catching 28 of 30 in the general draw and 14 of
20 in control logic, and lists eight survivors. Four are those of run 21 (``seen_other``, the engine's stop, the
control's ``job_valid``, the packer's ``run``). Four are new: two terms of the
new clock-gate enables held at 1, which only keep a gate open (``ce_q`` at a
table SRAM's gate, a term of the PLC gather's enable), the reset condition of
the configuration parser's ``in_payload`` held at 0, and a shape term in
``extract_select.sv``. With the memory cell in the design the check could not
try them for equivalence, and they are listed here without a test.

=======  ========  ========  ========  ========  ========  ========
Mode     SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
=======  ========  ========  ========  ========  ========  ========
full     +20.8     +165.2    +223.4    +19.5     +11.2     +2.8
economy  +430.7    +556.8    +623.5    +21.5     +10.8     +1.5
shift    +205.6    +392.8    +493.5    +22.5     +11.3     +3.0
=======  ========  ========  ========  ========  ========  ========

Static IR drop: 6.7 mV on VDD (1.06%) and 5.3 mV on VSS (0.85%), with the
workload's power at SS and 3 mW for each SRAM, fed at the 35 and 42 points of
``signoff/ncp_rx.toml``.

Project checks
--------------

==========================  =======  =================================================
Step of make signoff        Verdict  Figures
==========================  =======  =================================================
views                       pass     pins agree (294), LEF size is the die, port
                                     timing within 0.79 ps of the netlist's
scan shift, routed          pass     16 chains of 1,491 or 1,492, every pattern back
four-state reset            pass     no unknown control output, full and economy
mux switching               pass     narrowest clk_rx pulse 406.9 ps, switch 12.6 ns
insertion and skew, routed  pass     332.0 ps, 64.2 ps, port registers 27.4 ps
SLVT share, routed          pass     0.0% of 109,687 cells (SRAM flavour 15.0%)
placed design               pass     every floorplan and scan target
design gate                 pass     clean
idle power                  FAIL     38.7% of full load at SS (limit 15%), 33.0% at
                                     TT; decoder cycles 462 against 274
==========================  =======  =================================================

``make signoff`` therefore ended with FAIL on two steps: the sign-off run
(the rtl check) and idle power, the one target of ``signoff/pending``. The idle-power results document has the
breakdown.

Not checked
-----------

The drawing check covers the windows that sign-off draws. Economy-mode power
was not measured. The hold margin at FF on ``scan_in[15]`` was not widened
(runs/20).
