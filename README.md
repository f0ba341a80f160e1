# ncp_rx: DOCSIS 3.1 NCP/PLC receiver and codeword extractor

`ncp_rx` is the downstream NCP and PLC receiver with codeword extractor of
one OFDM channel of a DOCSIS 3.1 cable modem chip, in ASAP7 at 1228.8 MHz.
It stores equalized subcarriers in eight SRAM banks, decodes each symbol's
next codeword pointers and the PHY link channel with a layered min-sum LDPC
engine, and reads every subscribed codeword back out as 5-bit max-log LLRs
for the LDPC decoder. It runs in full rate (`clk_pll`), economy (`clk_cnv`)
and scan shift (`scan_clk`) on one netlist and one layout, with twelve
`fakeram_256x128` macros, and is handed to chip integration as GDS, LEF,
Liberty, netlist, SPEF and SDC.

<img src="doc/images/floorplan.png" width="640" alt="floorplan">

The floorplan of the routed layout of run 39, release 1.7 (`make floorplan-picture`):
buffer banks 0 to 5 along the north edge, banks 6 and 7 and the bit-loading
tables A to D along the south edge, the standard cells coloured by unit in
the corridor between them, the clock trunk spreading from its root in the
middle, and the port groups on the west (input stream), east (output
stream) and south (clocks, reset, scan) edges. Cells that synthesis left
without a unit name take the colour of the unit they connect to.
`doc/images/layout.png` shows the same layout with every wire
(`make picture LAYOUT=final`).

## Release

**Release 1.7 is commit `632f2e4`.** `make signoff` ran on a clean checkout
of it beside the locked limits, with an empty home folder and eight threads
(runs/39):

- The sign-off command gave **`SIGNOFF PASS ncp_rx: 28 passed`**, with
  frozen, antenna, rebuilt, levels, faults and record not applicable.
  Setup in full rate at SS is +14.1 ps, from a buffer SRAM's read data into
  the bank select's capture register, and hold at FF +9.7 ps, inside the
  PLC demapper.
- The project's clock check passed on the routed layout (`make
  check-clock-final`): skew 45.5 ps against 80 ps, insertion 312.2 ps
  against 350 ps, and the port registers within 7.6 ps of the mean arrival
  against 30 ps.
- Idle is 36.5% of full load at SS in full rate and 64.7% in economy, and
  still above the 15% target. **The design is not signed off** on idle
  power, which is two of the three rows of `signoff/pending`; the third is
  the pointer budget's miss on a sparse NCP field (below). `make signoff` ended
  with `make signoff: FAIL ( idle-power idle-power-economy )`.
- Every other project check of `make signoff` passed on the release
  layout: the views against each other and against OpenSTA, scan shift,
  four-state reset, mux switching and switch requests, the clock check, SLVT
  share, the placed design, the design check, and the mask and wake cases on
  the routed netlist.

Release 1.7 has release 1.6's RTL and a new tree step. Every decision after
the tree is judged with the clock wire values that match the router, and no
step moves clock pins that it does not mean to move:

- The SRAM gates are hung with those values, and a gate that the stronger
  net drivers then bring more than 12 ps early takes a delay buffer below it.
- A late port register takes its clock one net higher, in place of dropping
  a delay stage that it shares with other sinks; on release 1.6 that drop
  took `u_buf[3]`'s SRAM 23 ps early.
- The gate branch step tries every gate on the free clock, and keeps a
  raise, with up to two delay buffers below the gate, only where it brings
  the branch's latest sink earlier without widening the spread over every
  register and SRAM clock pin.
- The table gate's 120 um wire is repeated halfway, the always-on leaf takes
  its clock a level higher when it comes late, and the 34 leaves whose
  registers all come 12 ps before the mean take RVT buffers.

Against release 1.6 (runs/38), skew fell from 63.2 to 45.5 ps, the port
registers from 7.9 to 7.6 ps and idle from 36.7% and 65.0% to 36.5% and
64.7%. Against release 1.5 (runs/37: 52.4 ps, 7.1 ps, 36.5%, 64.3%, setup
+20.8 ps), the port registers, idle in economy and setup in full rate and
in shift (+124.0 ps against +130.2 ps) are still worse.

The release layout was built from the RTL through the flow's own stages.
The project has no ECO or metal-change script, so none stays outside the
build. Later commits change the documents, the run record, the pictures,
the pointer cases outside the release's checks (`pointer_skip_sparse`, and
the bounds of the generated pointer cases) and, in commit `bddc1c5`, the
tree step's code without its result: rebuilt on the release's placement, the
tree step gives a `4_1_cts.odb` with the release's SHA-256.

Release 1.6 (commit `106bb50`, runs/38) passed the sign-off command and the
clock check (skew 63.2 ps), with idle at 36.7% and 65.0%.
Release 1.5 (commit `e57b3a3`, runs/37) passed the sign-off command and the
clock check (skew 52.4 ps), with idle at 36.5% and 64.3%.
Release 1.4 (commit `8662af8`, runs/35) passed the sign-off command and
missed the clock check (skew 81.0 ps, a port register 33.3 ps from the mean)
and idle power (37.7%). Release 1.3 (commit `673d389`, runs/31) passed the
sign-off command with idle at 36.8%, release 1.2 (commit `63876e6`, runs/27)
with idle at 36.9%, and release 1.1 (commit `8a9290f`, runs/25) with idle at
39.5%. Release 1.0 (commit `7406a45`, runs/22) ended with SIGNOFF FAIL,
because the rtl check could not read the engine's posterior.

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, full rate, SS | slack >= 0 | +14.1 ps (whole sign-off), from `u_buf[7]`'s SRAM read data into the bank select's extractor capture register; +15.4 ps on release 1.6's layout and +20.8 ps on release 1.5's | runs/39 | met |
| Setup, economy, SS | slack >= 0 | +358.0 ps | runs/39 | met |
| Setup, shift, SS | slack >= 0 | +124.0 ps, against +170.0 ps on release 1.6's layout | runs/39 | met |
| Hold, all modes, SS, TT and FF | slack >= 0 | +9.7 ps at FF, inside the PLC demapper, +15.9 ps at TT and +25.9 ps at SS | runs/39 | met |
| Clock skew, full and economy | <= 80 ps | 45.5 ps spread of the late arrivals on the routed layout in both modes (`make check-clock-final`), against 63.2 ps on release 1.6's and 52.4 ps on release 1.5's | runs/39 | met |
| Insertion delay from the mux inputs | <= 350 ps | 312.2 ps on the routed layout with extracted parasitics (`make check-clock-final`) | runs/39 | met |
| Port registers from the mean arrival | <= 30 ps | 7.6 ps at `u_out.port_beat[2]` (`make check-clock-final`), against 7.9 ps on release 1.6's and 7.1 ps on release 1.5's; sign-off's port skew check, limit 40.7 ps, 11.6 ps in full rate at SS | runs/39 | met |
| SLVT share of cells | <= 28% | 0.0% of 103,179 cells of the routed netlist (`make check-slvt CHECK_FROM=final`) | runs/39 | met |
| Standard-cell idle power against full load, full rate | <= 15% at SS | 36.5% at SS, 32.2% at TT (`make idle-power`); 36.7% on release 1.6's layout and 36.5% on release 1.5's | runs/39 | **missed** |
| Standard-cell idle power against full load, economy | <= 15% at SS | 64.7% at SS, 57.8% at TT with `clk_pll` stopped after the switch (`make idle-power-economy`); 65.0% on release 1.6's layout and 64.3% on release 1.5's | runs/39 | **missed** |
| Decoder engine cycles a symbol at idle | <= the decoder row's limit | 462 against 195 in full rate and 214 in economy under the reset budget's 0.06 mW row | runs/39 | **missed** |
| Static IR drop per rail | <= 3% | 1.06% (6.7 mV) on VDD, sign-off's ir check with 3 mW a SRAM | runs/39 | met |
| Narrowest clk_rx pulse over 20 switches | >= 406.9 ps | 406.9 ps on the RTL and the routed netlist (`make check-mux`) | runs/39 | met |
| Switch time | <= 14.6 ns | 12.6 ns from the final change of `clk_sel`, and 12.8 ns from the end of the switch before for a change during a switch, on the RTL and the routed netlist (`make check-mux`) | runs/39 | met |
| Pointers of a symbol after its last subcarrier | <= 5,000 cycles | bound 4,826 + 1.25 (5 R + 1.3 S) cycles at the limit 8, for R runs of other subcarriers that hold a buffer word and S words with a single field subcarrier in the field's span (specification, Pointer budget), within the budget for 5 R + 1.3 S up to 139; 4,820 on the worst fields with a PLC decode running or ending around its preemption (`make check-pointer-cycles`), 4,820 to 4,821 with excluded bands of 60 to 1,200 subcarriers in the span, 4,837 with 27 excluded runs, and 4,820 on seven 8K symbols with a band of 300 at the real rate of either mode, with no input stall (`make check-pointer-skip`); **5,695** for a field whose 672 subcarriers each have a word of their own (`make check-pointer-sparse`); all on the RTL; 1,348 in the bench's workload | runs/39 | **missed** for sparse fields |
| Extraction of an 8K symbol x lanes | <= 7,680 | 5,467 x 1 (bench, throughput) | runs/39 | met |
| Die area at freeze | <= 63,056 um2 | 220.32 x 286.20 um = 63,056 um2, the outline frozen at release 1.0 | runs/39 | met |
| Synthesized cells | <= 150,000 (1.5 x 100,000) | 84,572 at one lane, SRAMs included | runs/39 | met |
| Planned size | about 50,000 at first, corrected to about 91,500 after the first synthesis (the decoder's 11,700 storage flip-flops) | 84,572; one lane still comes nearest 50,000, since each lane adds about 4,700 cells | runs/39 | met against the corrected estimate |

## What is closed and what is open

Closed on the release 1.7 layout (run 39): every check of the sign-off
command, and every project check of `make signoff` but the two idle-power
checks. The hand-off views agree with each other and with a timing session
of the netlist (`make check-views`, 1 ps tolerance), and `make
check-views-signoff-timer` finds no view figure more than 1 ps more
optimistic than OpenSTA, the sign-off's timer, in any mode and corner. The
scan shift check gives every pattern back through the 16 chains of the
routed netlist, the four-state reset check shows no unknown control output
after reset, the placed design meets its floorplan and scan targets on the
frozen core, and the mask and wake cases pass on the routed netlist. On the
RTL, the PLC density, pointer-cycle and pointer-skip checks pass (`make
ci`), and the pointer-sparse check fails (below). The mutant check catches
27 of 30 and 14 of 20.

Open:

- **Idle power is missed in both functional modes, and the design is not
  signed off on it.** Idle is 36.5% of full load at SS in full rate
  (1.064 against 2.914 mW) and 64.7% in economy on the release 1.7 layout;
  release 1.5 had 36.5% and 64.3%. Under the reset budget
  (`doc/idle_power.rst`) the rows at idle are leakage 0.185, clock root and
  trunks 0.392, gated trees 0.136, decoder 0.142 and writer and banks
  0.195 mW, against aims of 0.09, 0.06, 0.04, 0.06 and 0.06 mW and an
  allowance of 0.326 mW. The decoder's and writer's work alone nearly fills
  the allowance, and the clock root row is the largest.
- Against release 1.5, the port registers stand within 7.6 ps of the mean
  (7.1 ps), setup in full rate at SS is +14.1 ps (+20.8 ps), now on the
  buffer SRAMs' read paths into the bank select, and idle in economy is
  64.7% (64.3%). No ECO was tried.
- Not done from the power plan's third revision: unit gates below the root
  gates (runs/32), strong trunk drivers on M6 and M7, a hold register for
  each bank at the writer (runs/30), the clock tree's leaves in RVT
  beyond the 34 early ones (runs/29; all 1,147 of them took skew to
  64.6 ps at the tree step in a trial of runs/39), and the decoder's energy a cycle down to its aim (21.7 pJ
  against about 5 pJ). `make CLOCK_CLUSTER=1` (runs/33) stops at the
  threshold stage on this RTL, with a reader demapper path 25.2 ps under the
  stage's 30 ps floor (runs/36).
- **The pointer budget is missed for NCP fields whose span has many words
  with a single field subcarrier.** Such a word makes the walk wait for the
  next one, since the reader keeps at most three words in flight against
  five cycles from request to capture, and each run of other subcarriers
  that holds a whole buffer word costs up to 5 cycles. The specification
  counts 5 R + 1.3 S, where the 1.3 cycles a word is measured, not bounded,
  and the interface states the budget only where that stays within 139, for
  example 27 such runs or about 100 such words. `make check-pointer-sparse`
  (672 field subcarriers, each in a word of its own) takes 5,695 cycles and
  fails; it is a row of `signoff/pending`. The requirements set no
  condition on the channel, and no DOCSIS
  3.1 bound on exclusions among the NCP subcarriers was found to cite.
  Reaching it would take a read per cycle and reads that do not wait
  on the word before, for example a compacted copy of the field's
  candidates as the writer stores them, which the twelve macros leave no
  room for; none was tried. The c_bank term is derived from the RTL's
  structure and was not reached at its bound in simulation.
- The bench's `cross_16qam` case, whose stimulus the sign-off lock holds, no
  longer reaches a refused extractor read with the reader's read-ahead. `make
  check-intent` requires that refusal of a copy in `tests/intent/cases`
  (`model/make_intent_cases.py`) whose symbol 8 starts 23 cycles late in
  place of 31. Only 23 and 63 of the starts 0 to 79 give it, so a later
  change of the read timing can lose it again.
- A PLC decode that a symbol job preempts at the limit 8 or less starts
  again from its first iteration. The writer's hold keeps every codeword,
  so the engine time of a preempted decode delays the PLC messages and is
  not lost to a drop.
- Of the nine mutant survivors, three are in the symbol lag counters
  (`u_jobs.lag` twice, the writer's low lag gate), and `make
  check-pointer-cycles-test` plants each and sees it fail. One inverts the
  clock of the `clk_pll` side's first synchronizer stage for the `clk_cnv`
  side's started flag, which moves the sampling by half a `clk_pll` cycle
  and no port shows; `make check-intent` checks that each synchronizer
  stage of the switch changes only on a rising edge of its clock, and `make
  check-intent-test` plants this mutant and sees that check fail in the
  `clock_switch` run. The gather's, whose gate stays open,
  differs from the RTL only in `hold` after a restart of the PLC alignment
  within three cycles of a PLC subcarrier (`tests/intent/gather_busy_proof.sh`,
  in `make check-intent-test`), which the writer's configuration rule keeps
  from the ports; that rule was read in the RTL, not proved. The engine's,
  the control's and the packer's are caught by `make check-intent`
  (runs/34), and the reader's rests on `tests/intent/reader_bits_proof.sh`.
- `tests/clock/plc_gate_proof.sh`, the proof of an earlier gather mutant,
  no longer reads the RTL, whose chains are now registers of their own, and
  runs in no target.
- The views leave out the exceptions with `-through` or `-to`
  (`doc/integration.rst`).
- The drawing check runs on the windows that sign-off draws, not on the
  whole die. Signal routing uses M2 to M7.
- The power feed points in `signoff/ncp_rx.toml` are a copy of what the
  grid step writes to `build/flow/sources.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | cases of the testbench, unit benches, and the project's own checks (clock switch, four-state reset, scan, intent, mask, power, gate models) |
| `constraints/` | SDC by mode (`full`, `economy`, `shift`) and the flow's SDC |
| `flow/` | floorplan, power grid, scan, clock tree, threshold stage, views and the flow's checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending row |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, integration manual, design review, clock-switching and idle-power results |
| `tools/` | synthesis script, make include and notes on the tools |

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout's Python module, Verilator, Yosys and Python 3
with NumPy and pytest. Synthesis, placement and routing, simulation and
equivalence checking run on the tools that `tools/README.rst` lists, with the
version of each and the step it runs. The block has a single level of
hierarchy in its layout, so no flat timing across partitions is needed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan, scan and placement with their gates, the placed-design check, equivalence of the placed netlist, the mux-switching, four-state reset, internal intent, scan shift, SLVT, wake, PLC density, pointer-cycle and pointer-skip checks, and the early sign-off run |
| `make signoff` | the release: the routed layout to GDS, the hand-off views, the whole sign-off with `--record`, and beside it every project check on that layout (views, views against OpenSTA, scan shift, four-state reset, mux switching, insertion and skew, SLVT share, placed design, design check, mask and wake cases on the routed netlist, idle power in full rate and in economy); prints each verdict and figure and fails if any step fails |
| `make place` | synthesis through detailed placement, each stage redone only when its inputs' content changes |
| `make cts`, `make grt`, `make final` | clock tree, global route, detailed route, fill, the threshold stage and the final DEF, GDS, netlist and SPEF |
| `make views` | the hand-off views in `build/views`: LEF abstract, timing views of full rate and economy at SS, TT and FF, each mode's constraints, and the final GDS, netlist and SPEF |
| `make check-views` | the views agree: pins of LEF, Liberty and netlist, the LEF's size, and each view's port timing against a timing session of the netlist |
| `make check-views-signoff-timer` | each view's port timing against OpenSTA, the sign-off's timer: fails where a view is more than 1 ps more optimistic, and prints the largest pessimism of each arc kind |
| `make check-placed`, `make check-design` | the placed design against the floorplan and scan targets; unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make check-equivalence` | the synthesized and placed netlists against the RTL |
| `make check-clock` | insertion delay and skew after the tree, in full rate and economy, the enable setup slack of every clock gate, and the clock gates between the OR and every clock pin (at most two); `CLOCK_FROM=final` (or `make check-clock-final`) on the routed layout with its extracted parasitics |
| `make check-mux`, `make check-xreset`, `make check-scan`, `make check-slvt` | clock switching (switches under traffic, `clk_sel` changes during a switch and after `rst_n`), four-state reset, scan shift and SLVT share; `CHECK_FROM=final` reads the routed netlist |
| `make check-intent` | the top-level bench with checks of internal registers whose wrong load no port shows, and of the clock switch's synchronizer stages, which change only on a rising edge of their clock |
| `make check-mask` | the top-level bench on the cases of `tests/mask/cases` (`model/make_mask_cases.py`), in which a codeword of a subscribed profile continues into the next symbol after a register write has cleared the subscription mask; on the RTL, or on the routed netlist with `MASK_FROM=final` |
| `make check-wake` | the top-level bench, in `tests/wake/wake_top.sv`, on the cases of `tests/wake/cases` (`model/make_wake_cases.py`): words in the first cycle after `rst_n`, after soft resets and after long gaps, a clock switch while the writer is idle, and the first write into each gated group after its root gate has been off; on the RTL, or on the routed netlist with `WAKE_FROM=final` |
| `make check-plc-density` | the top-level bench, in `tests/ports/ports_top.sv`, on the PLC cases of `tests/ports/cases` (`model/make_port_cases.py`), each with 16 PLC subcarriers a symbol and symbols offered back to back: `plc_density` (120 symbols of 350 to 650 subcarriers at the limit 8, PLC below the NCP field), `plc_density_limit8` (the same sizes with the mask at 15, PLC codewords of 6 to 8 iterations at random places) and `plc_density_limit15` (96 symbols of 300 to 700 subcarriers at the limit 15, PLC codewords of 2 to 15 iterations, where NCP work alone fills about 80% of the engine's time). Every PLC codeword's message must leave, numbered in order with none skipped, beside the model's comparison of every beat; on the RTL (about a minute) |
| `make check-pointer-cycles` | the same bench on the pointer cases: symbols whose jobs wait behind fields of six data blocks at 8 iterations a codeword, an end of symbol 1,000 cycles after its last subcarrier, the worst field with a PLC decode running when it ends (`pointer_budget`, at most 5,000), and the worst field after a PLC decode that ends 0 to 300 subcarriers before the symbol's end (`pointer_worst`, at most the specification's bound of 4,827 for its fields). Each status beat's pointer cycles must lie from 8 below to exactly the cycles between the symbol's last subcarrier at the input and the beat's first offer at the output; on the RTL (about a minute) |
| `make check-pointer-skip` | the same bench, through `tests/skip/skip_top.sv`, on the cases of `tests/skip/cases` (`model/make_skip_cases.py`): `pointer_skip_held` (five held symbols with an excluded band of 60 to 1,200 subcarriers, pilots at 5% and a preempted PLC decode in the NCP field's span), `pointer_skip_runs` (27 excluded runs that each hold a buffer word in one span), and `pointer_skip_full` and `pointer_skip_economy` (seven 8K symbols with a band of 300, pilots at 2% and a preempted PLC decode, at the real rate of each mode). The held cases must meet the specification's bound for their fields, the paced ones 5,000 cycles, and at the real rate no symbol word may wait at the input; on the RTL (about a minute) |
| `make check-pointer-sparse` | the same bench on `pointer_skip_sparse`, a held field whose 672 subcarriers each have a buffer word of their own, against 5,000 cycles. It fails on the RTL (5,695 cycles), a listed miss, and so stays out of `make ci` |
| `make idle-power` | standard-cell idle power against full load at SS and TT, by unit, by budget row and by threshold, the clock row by branch, and the decoder cycle limit (about half an hour) |
| `make idle-power-economy` | the same in economy mode, from the economy case and the economy idle case of `tests/power/cases` (about half an hour once the simulation is built) |
| `make decoder-breakdown` | the decoder's cells, flip-flops and power at SS by sub-block, from the routed netlist and the reports that `make idle-power` leaves |
| `make results` | every result from the committed files: the routed layout, its views, the clock check on it, the congestion picture and the idle-power checks |
| `make congestion`, `make floorplan-picture`, `make picture LAYOUT=final`, `make pin-map` | the congestion picture, the floorplan picture, the routed picture, and the pin map of the integration manual |

Every project check has a `-test` target that plants a fault and must fail.
`.ci/run` runs `make ci`. `build/` holds every result and is never committed.
