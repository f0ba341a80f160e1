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

The floorplan of the routed layout of run 31, release 1.3 (`make floorplan-picture`):
buffer banks 0 to 5 along the north edge, banks 6 and 7 and the bit-loading
tables A to D along the south edge, the standard cells coloured by unit in
the corridor between them, the clock trunk spreading from its root in the
middle, and the port groups on the west (input stream), east (output
stream) and south (clocks, reset, scan) edges. Cells that synthesis left
without a unit name take the colour of the unit they connect to.
`doc/images/layout.png` shows the same layout with every wire
(`make picture LAYOUT=final`).

## Release

**Release 1.3 is commit `673d389`.** `make signoff` ran on a clean checkout
of it, with an empty home folder (runs/31, about 9,480 s in all):

- The sign-off command gave **`SIGNOFF PASS ncp_rx: 28 passed`**, with
  frozen, antenna, rebuilt, levels, faults and record not applicable. Every
  check of RTL, timing, power, IR, routing, drawing, LVS, equivalence,
  gate-level simulation, mutants and goals passed on the routed layout in
  every mode. Setup in full rate at SS is +0.9 ps, on a scan input's port
  path.
- The project's idle-power checks missed their target in both functional
  modes: idle is 36.8% of full load at SS in full rate (`make idle-power`)
  and 64.5% in economy with `clk_pll` stopped after the switch (`make
  idle-power-economy`), against at most 15%. The decoder's 462 engine
  cycles a symbol exceed the 442 that the first budget's decoder row allows
  in full rate, and fit its 487 in economy. **The design is not signed off
  on idle power**, which stays in the two rows of `signoff/pending`. `make
  signoff` ended with `make signoff: FAIL ( idle-power idle-power-economy )`
  for that reason alone.
- Every other project check of `make signoff` passed on the release layout:
  the views against each other and against OpenSTA, scan shift, four-state
  reset, mux switching, insertion and skew in both functional modes, SLVT
  share, the placed design, the design check, and the mask cases on the
  routed netlist.

Release 1.3 recovers power and area in the decoder and the writer on the
core frozen at release 1.0: the engine's stage registers and message store
and the PLC stores are clocked only when they change and the reader's and
writer's words are built in place (runs/28 and runs/30), which takes the
synthesized netlist from 90,853 to 83,702 cells and the decoder's dynamic
power at idle from 0.323 to 0.244 mW. The tree step gives the nets that take
SRAM gates a strong driver (runs/29). Idle power barely moved (36.9% to
36.8%), because the free clock rose by 0.065 mW and took back most of the
decoder's and writer's saving (runs/31). The function is unchanged: the held
bench, the sign-off's equivalence and gate-level simulation, the project's
scan check and the new mask cases passed in the release run, and `make ci`
on a clean checkout of the release commit passed in 1,802 s. Later commits
add records, documents, the clock check's gate-depth item and the reset
idle budget's rows in the idle-power script, and change no step of the
layout.

Release 1.2 (commit `63876e6`, runs/27) passed the sign-off command with
idle at 36.9%, and release 1.1 (commit `8a9290f`, runs/25) with idle at
39.5%. Release 1.0 (commit `7406a45`, runs/22) ended with SIGNOFF
FAIL, because the rtl check could not read the engine's posterior.

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, full rate, SS | slack >= 0 | +0.9 ps (whole sign-off), from `scan_in[7]` to a scan input | runs/31 | met |
| Setup, economy, SS | slack >= 0 | +341.1 ps | runs/31 | met |
| Setup, shift, SS | slack >= 0 | +125.4 ps | runs/31 | met |
| Hold, all modes, SS, TT and FF | slack >= 0 | +9.4 ps at FF (`in_data[28]` into the writer), +16.2 ps at TT, +25.6 ps at SS | runs/31 | met |
| Clock skew, full and economy | <= 80 ps | 66.8 ps spread of the late arrivals on the routed layout (`make check-clock-final`); 78.0 ps at the tree step | runs/31 | met |
| Insertion delay from the mux inputs | <= 350 ps | 323.1 ps on the routed layout with extracted parasitics (`make check-clock-final`); 333.6 ps at the tree step | runs/31 | met |
| Port registers from the mean arrival | <= 30 ps | 10.1 ps | runs/31 | met |
| SLVT share of cells | <= 28% | 0.0% of 102,072 cells of the routed netlist (`make check-slvt CHECK_FROM=final`) | runs/31 | met |
| Standard-cell idle power against full load, full rate | <= 15% at SS | 36.8% at SS, 32.5% at TT (`make idle-power`); 35.5% in the trial layout of runs/30 | runs/31 | **missed** |
| Standard-cell idle power against full load, economy | <= 15% at SS | 64.5% at SS, 57.6% at TT with `clk_pll` stopped after the switch (`make idle-power-economy`); floor 61.0% from run 27's rows | runs/31 | **missed** |
| Decoder engine cycles a symbol at idle | <= the decoder row's limit | 462 against 442 in full rate and 487 in economy under the first budget's 0.08 mW row; 201 in full rate and 220 in economy under the reset budget's 0.06 mW row (`make idle-power` after the release, on its layout) | runs/31 | **missed** in full rate |
| Static IR drop per rail | <= 3% | 1.06% (6.7 mV) on VDD, 0.84% on VSS, sign-off's ir check with 3 mW a SRAM | runs/31 | met |
| Narrowest clk_rx pulse over 20 switches | >= 406.9 ps | 406.9 ps on the RTL and the routed netlist (`make check-mux`) | runs/31 | met |
| Switch time | <= 14.6 ns | 12.6 ns from the final change of `clk_sel`, on the RTL and the routed netlist (`make check-mux`) | runs/31 | met |
| Pointers of a symbol after its last subcarrier | <= 5,000 cycles | 1,357 (bench, workload) | runs/31 | met |
| Extraction of an 8K symbol x lanes | <= 7,680 | 5,467 x 1 (bench, throughput) | runs/31 | met |
| Die area at freeze | <= 63,056 um2 | 220.32 x 286.20 um = 63,056 um2, the outline frozen at release 1.0 | runs/31 | met |
| Synthesized cells | <= 150,000 (1.5 x 100,000) | 83,702 at one lane, SRAMs included | runs/31 | met |
| Planned size | about 50,000 at first, corrected to about 91,500 after the first synthesis (the decoder's 11,700 storage flip-flops) | 83,702; one lane still comes nearest 50,000, since each lane adds about 4,700 cells | runs/31 | met against the corrected estimate |

## What is closed and what is open

Closed on the release 1.3 layout (run 31): every check of the sign-off
command, and every project check of `make signoff` but the two idle-power
checks. The hand-off views agree with each other and with a timing session
of the netlist (`make check-views`, 1 ps tolerance), and `make
check-views-signoff-timer` finds no view figure more than 1 ps more
optimistic than OpenSTA, the sign-off's timer, in any mode and corner (at
most 0.29 ps). The views are up to 10.8 ps more pessimistic in input setup
and 14.6 ps in input hold, because the router's engine times inputs of one
net as switching together (integration manual, Views). The scan shift check
gives every pattern back through the 16 chains of 1,486 or 1,487
flip-flops of the routed netlist, the four-state reset check shows no
unknown control output after reset, the placed design meets its floorplan
and scan targets on the frozen core, and the mask cases pass on the routed
netlist. The mutant check catches 29 of 30 and 16 of 20. Its five
survivors are the places of runs/24's six less the PLC gather's enable: one
has a proof in `tests/clock`, and four were shown to change no port in any
cycle by `make check-intent` on release 1.2's RTL (runs/24). A clean-clone
CI run at the release commit passed in 1,802 s.

Open:

- **Idle power is missed in both functional modes, and the design is not
  signed off on it.** Idle is 36.8% of full load at SS in full rate
  (1.073 against 2.920 mW) and 64.5% in economy on the release 1.3 layout,
  from 88.9% in run 14. The best full-rate figure is 34.4%, a trial
  layout of runs/33 that misses the clock skew limit; 34.5% with the clock
  structure of `CLOCK_CLUSTER=1`, which meets it (runs/33). Under the reset budget (`doc/idle_power.rst`, Release
  1.3) the rows at idle are leakage 0.180, clock root and trunks 0.443,
  gated trees 0.122, decoder 0.138 and writer and banks 0.174 mW, against
  aims of 0.09, 0.06, 0.04, 0.06 and 0.06 mW and an allowance of
  0.326 mW. The decoder's and writer's work alone (0.312 mW) nearly fills
  the allowance, and the clock root row is the largest, nearly all of it
  the free clock (42 buffers, 0.276 mW) and the two source pins' trees.
  With the decoder's and writer's work as it is and every other row at its
  aim, idle would be 0.502 mW against 2.365 mW of full load, 21.2%, so 15%
  also needs that work cut by about half. These are the rows of
  `signoff/pending`.
- Built after the release but not released: the always-on registers in
  one cluster on one leaf, the clock switch's registers beside their source
  gates and on their gate's clock net, and the bank SRAM gates beside the
  root with their long wires below them (runs/33). It is the flow's option
  `make CLOCK_CLUSTER=1`; the default still builds release 1.3's tree. On
  release 1.3's placement it took the clock root row from 0.443 to
  0.334 mW and idle to 34.5% of full load (0.992 against 2.876 mW), with
  insertion 325.8 ps and skew 64.9 ps. Sign-off was run on its timing
  group only, which passed (setup +13.0 ps at SS, hold +9.8 ps at FF). The free clock still pads the gated branches above their
  gates (0.187 mW).
- Not done from the power plan's third revision: unit gates below the root
  gates (tried for the decoder in runs/32, where the tree builder balanced
  every branch to the deeper one and insertion reached 362.8 ps, so it was
  taken back), strong trunk drivers on M6 and M7, a hold register for each
  bank at the writer (the kept gates at the bank select did not pay,
  runs/30), the
  clock tree's leaves in RVT (runs/29: setup fell below the threshold
  stage's floor), and the decoder's energy a cycle down to its aim (21.7 pJ
  against about 5 pJ). Review rows Q1 and Q2 now have their bench cases
  (`make check-wake`), which pass on the RTL; they have not yet run on a
  release's routed netlist.
- The full-rate setup margin is +0.9 ps, on a scan input's port path, so
  any change to the layout needs timing closure again.
- The clock check at the tree step reads 10.5 ps more insertion and 11.2 ps
  more skew than the routed layout (run 31), with 2 ps of skew to spare at
  that step.
- The views leave out the exceptions with `-through` or `-to`
  (`doc/integration.rst`).
- Of the five mutant survivors, the engine's, the control's and the
  packer's are caught by `make check-intent` when planted as the mutant
  check draws them on release 1.3's RTL, with the bench passing (runs/34).
  The reader's changes nothing that any simulation can see and rests on a
  proof of the control and reader alone (`tests/intent/reader_bits_proof.sh`),
  and `seen_other` on its own proof.
- The drawing check runs on the windows that sign-off draws (134 of 667),
  not on the whole die. Signal routing uses M2 to M7.
- The power feed points in `signoff/ncp_rx.toml` are a copy of what the
  grid step writes to `build/flow/sources.toml` (the same 77 points in run
  31).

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
| `make ci` | the test command: model tests, sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan, scan and placement with their gates, the placed-design check, equivalence of the placed netlist, the mux-switching, four-state reset, internal intent, scan shift, SLVT, wake, PLC density and pointer-cycle checks, and the early sign-off run |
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
| `make check-intent` | the top-level bench with checks of internal registers whose wrong load no port shows |
| `make check-mask` | the top-level bench on the cases of `tests/mask/cases` (`model/make_mask_cases.py`), in which a codeword of a subscribed profile continues into the next symbol after a register write has cleared the subscription mask; on the RTL, or on the routed netlist with `MASK_FROM=final` |
| `make check-wake` | the top-level bench, in `tests/wake/wake_top.sv`, on the cases of `tests/wake/cases` (`model/make_wake_cases.py`): words in the first cycle after `rst_n`, after soft resets and after long gaps, a clock switch while the writer is idle, and the first write into each gated group after its root gate has been off; on the RTL, or on the routed netlist with `WAKE_FROM=final` |
| `make check-plc-density` | the top-level bench, in `tests/ports/ports_top.sv`, on the PLC cases of `tests/ports/cases` (`model/make_port_cases.py`): symbols of 300 to 700 subcarriers offered back to back, each with 16 PLC subcarriers below its NCP field, at iteration limits 8 and 15. Every PLC codeword's message must leave, numbered in order with none skipped, beside the model's comparison of every beat; on the RTL (about 40 s) |
| `make check-pointer-cycles` | the same bench on the pointer cases: symbols whose jobs wait behind fields of six data blocks at 8 iterations a codeword, an end of symbol 1,000 cycles after its last subcarrier, and the worst field with a PLC decode running when it ends. Each status beat's pointer cycles must lie from 8 below to exactly the cycles between the symbol's last subcarrier at the input and the beat's first offer at the output, and at most 5,000 on the worst field; on the RTL (about 45 s) |
| `make idle-power` | standard-cell idle power against full load at SS and TT, by unit, by budget row and by threshold, the clock row by branch, and the decoder cycle limit (about half an hour) |
| `make idle-power-economy` | the same in economy mode, from the economy case and the economy idle case of `tests/power/cases` (about half an hour once the simulation is built) |
| `make decoder-breakdown` | the decoder's cells, flip-flops and power at SS by sub-block, from the routed netlist and the reports that `make idle-power` leaves |
| `make results` | every result from the committed files: the routed layout, its views, the clock check on it, the congestion picture and the idle-power checks |
| `make congestion`, `make floorplan-picture`, `make picture LAYOUT=final`, `make pin-map` | the congestion picture, the floorplan picture, the routed picture, and the pin map of the integration manual |

Every project check has a `-test` target that plants a fault and must fail.
`.ci/run` runs `make ci`. `build/` holds every result and is never committed.
