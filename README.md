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

The floorplan of the routed layout of run 27, release 1.2 (`make floorplan-picture`):
buffer banks 0 to 5 along the north edge, banks 6 and 7 and the bit-loading
tables A to D along the south edge, the standard cells coloured by unit in
the corridor between them, the clock trunk spreading from its root in the
middle, and the port groups on the west (input stream), east (output
stream) and south (clocks, reset, scan) edges. Cells that synthesis left
without a unit name take the colour of the unit they connect to.
`doc/images/layout.png` shows the same layout with every wire
(`make picture LAYOUT=final`).

## Release

**Release 1.2 is commit `63876e6`.** `make signoff` ran on a clean checkout
of it, with an empty home folder (runs/27, 10,899 s in all):

- The sign-off command gave **`SIGNOFF PASS ncp_rx: 28 passed`**, with
  frozen, antenna, rebuilt, levels, faults and record not applicable. Every
  check of RTL, timing, power, IR, routing, drawing, LVS, equivalence,
  gate-level simulation, mutants and goals passed on the routed layout in
  every mode.
- The project's idle-power checks missed their target in both functional
  modes: idle is 36.9% of full load at SS in full rate (`make idle-power`)
  and 68.8% in economy (`make idle-power-economy`), against at most 15%,
  and the decoder's 462 engine cycles a symbol exceed the limit that its
  budget row sets (276 in full rate, 311 in economy). **The design is not
  signed off on idle power**, which stays in the two rows of
  `signoff/pending`. `make signoff` ended with `make signoff: FAIL (
  idle-power idle-power-economy )` for that reason alone.
- Every other project check of `make signoff` passed on the release layout:
  the views against each other and against OpenSTA, scan shift, four-state
  reset, mux switching, insertion and skew in both functional modes, SLVT
  share, the placed design and the design check.

Release 1.2 changes the layout of release 1.1 in two steps, each measured on
its own: every cell off the clock network goes to the SRAM threshold flavour
where slack allows (runs/26, idle from 39.5% to 38.2%), and delay chains on
the free clock move below their gates (runs/27, to 36.9%). The function is
unchanged: the held bench, the sign-off's equivalence and gate-level
simulation and the project's scan check passed in the release run, and
`make ci` on a clean checkout of the release commit (the intent checks and
the placed netlist's equivalence among its steps) passed in 1,638 s. Later commits
add records, documents and the clock check's report of every gate's enable
slack, and change no step of the layout.

Release 1.1 (commit `8a9290f`, runs/25) passed the sign-off command with
idle at 39.5%. Release 1.0 (commit `7406a45`, runs/22) ended with SIGNOFF
FAIL, because the rtl check could not read the engine's posterior.

## Targets and results

Each figure names the run that made it; the run records are in `runs/`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, full rate, SS | slack >= 0 | +17.0 ps (whole sign-off) | runs/27 | met |
| Setup, economy, SS | slack >= 0 | +336.0 ps | runs/27 | met |
| Setup, shift, SS | slack >= 0 | +155.9 ps | runs/27 | met |
| Hold, all modes, SS, TT and FF | slack >= 0 | +7.7 ps at FF (a scan hop in the extractor's front end), +16.1 ps at TT, +27.1 ps at SS | runs/27 | met |
| Clock skew, full and economy | <= 80 ps | 57.7 ps spread of the late arrivals on the routed layout (`make check-clock-final`) | runs/27 | met |
| Insertion delay from the mux inputs | <= 350 ps | 335.5 ps on the routed layout with extracted parasitics (`make check-clock-final`) | runs/27 | met |
| Port registers from the mean arrival | <= 30 ps | 20.1 ps | runs/27 | met |
| SLVT share of cells | <= 28% | 0.0% of 109,162 cells of the routed netlist (`make check-slvt CHECK_FROM=final`) | runs/27 | met |
| Standard-cell idle power against full load, full rate | <= 15% at SS | 36.9% at SS, 32.6% at TT (`make idle-power`); floor 25.9% | runs/27 | **missed** |
| Standard-cell idle power against full load, economy | <= 15% at SS | 68.8% at SS, 63.2% at TT (`make idle-power-economy`); floor 56.5% | runs/27 | **missed** |
| Decoder engine cycles a symbol at idle | <= the decoder row's limit | 462 against 276 in full rate and 311 in economy | runs/27 | **missed** |
| Static IR drop per rail | <= 3% | 1.06% (6.7 mV) on VDD, 0.85% on VSS, sign-off's ir check with 3 mW a SRAM | runs/27 | met |
| Narrowest clk_rx pulse over 20 switches | >= 406.9 ps | 406.9 ps on the RTL and the routed netlist (`make check-mux`) | runs/27 | met |
| Switch time | <= 14.6 ns | 12.6 ns from the final change of `clk_sel`, on the RTL and the routed netlist (`make check-mux`) | runs/27 | met |
| Pointers of a symbol after its last subcarrier | <= 5,000 cycles | 1,357 (bench, workload) | runs/27 | met |
| Extraction of an 8K symbol x lanes | <= 7,680 | 5,467 x 1 (bench, throughput) | runs/27 | met |
| Die area at freeze | <= 63,056 um2 | 220.32 x 286.20 um = 63,056 um2 | runs/27 | met |
| Synthesized cells | <= 150,000 (1.5 x 100,000) | 90,853 at one lane, SRAMs included | runs/27 | met |
| Planned size | about 50,000 | 90,853 (first seen in runs/01) | runs/27 | missed: the decoder's storage |

## What is closed and what is open

Closed on the release 1.2 layout (run 27): every check of the sign-off
command, and every project check of `make signoff` but the two idle-power
checks. The hand-off views agree with each other and with a timing session
of the netlist (`make check-views`, 1 ps tolerance), and `make
check-views-signoff-timer` finds no view figure more than 1 ps more
optimistic than OpenSTA, the sign-off's timer, in any mode and corner (at
most 0.35 ps); the views are up to 9.2 ps more pessimistic in input setup
and 5.4 ps in input hold, because the router's engine times inputs of one
net as switching together (integration manual, Views). The scan shift check
gives every pattern back through the 16 chains of 1,491 or 1,492
flip-flops of the routed netlist, the four-state reset check shows no
unknown control output after reset, and the placed design meets its
floorplan and scan targets. The mutant check catches 29 of 30 and 15 of 20.
Its six survivors change no port in any cycle: two have proofs in
`tests/clock`, and four are reached by `make check-intent` and argued in
runs/24. A clean-clone CI run at commit b59638c passed in 1,204 s (one at
aac884a took 1,788 s; why the two differ was not measured).

Open:

- **Idle power is missed in both functional modes, and the design is not
  signed off on it.** Idle is 36.9% of full load at SS in full rate and
  68.8% in economy on the release 1.2 layout, from 88.9% in run 14. The
  floor that the function allows at the present energy a symbol is 25.9%
  in full rate (17.5% with the budget rows' attribution) and 56.5% in
  economy (`doc/idle_power.rst`, Floor), so 15% is not reachable in either
  mode without cutting the decoder's and writer's work by about two thirds.
  What limits the figure above the floor is the clock row (0.518 mW at SS,
  against its 0.07 mW aim: the free clock's 32 buffers 0.211 mW, the
  `clk_pll` and `clk_cnv` trunks 0.109 mW, the gated trees that run at idle
  0.127 mW) and leakage (0.198 mW, of which the clock network's LVT
  buffers are about a third). These are the rows of `signoff/pending`.
- Not done from the power plan's second revision: hanging the unit gates
  under the root gates (design review rows Q1 and Q2 stay open, as no gate
  was moved), clustering the always-on registers with one delay branch,
  strong trunk drivers on M6 and M7, clocking the source switch's registers
  at their source gate's branch (`port_block` from a `clk_rx` register),
  the clock tree in RVT (the insertion leaves 14.5 ps), synthesis to RVT
  with its hold repaired by delay cells (runs/19), and the decoder's and
  writer's energy a cycle and a word. The decoder's 462 engine cycles a
  symbol exceed the 276 that its row allows.
- The clock check on the tree step's database (placement parasitics) reads
  353.6 ps insertion and 81.6 ps skew in full rate, over the limits; the
  routed layout passes, and only it is judged (runs/27).
- The views leave out the exceptions with `-through` or `-to`
  (`doc/integration.rst`).
- The block has 90,853 cells against the planned 50,000, since the
  decoder's storage is 11,700 flip-flops (runs/01), so the scan chains are
  1,492 flip-flops long.
- Four of the six mutant survivors rest on written arguments with the
  internal checks, not on proofs (runs/24).
- The drawing check runs on the windows that sign-off draws (134 of 667 in
  run 27), not on the whole die. Signal routing uses M2 to M7.
- The power feed points in `signoff/ncp_rx.toml` are a copy of what the
  grid step writes to `build/flow/sources.toml` (the same 77 points in run
  27).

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
| `make ci` | the test command: model tests, sign-off's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan, scan and placement with their gates, the placed-design check, equivalence of the placed netlist, the mux-switching, four-state reset, internal intent, scan shift and SLVT checks, and the early sign-off run |
| `make signoff` | the release: the routed layout to GDS, the hand-off views, the whole sign-off with `--record`, and beside it every project check on that layout (views, views against OpenSTA, scan shift, four-state reset, mux switching, insertion and skew, SLVT share, placed design, design check, idle power in full rate and in economy); prints each verdict and figure and fails if any step fails |
| `make place` | synthesis through detailed placement, each stage redone only when its inputs' content changes |
| `make cts`, `make grt`, `make final` | clock tree, global route, detailed route, fill, the threshold stage and the final DEF, GDS, netlist and SPEF |
| `make views` | the hand-off views in `build/views`: LEF abstract, timing views of full rate and economy at SS, TT and FF, each mode's constraints, and the final GDS, netlist and SPEF |
| `make check-views` | the views agree: pins of LEF, Liberty and netlist, the LEF's size, and each view's port timing against a timing session of the netlist |
| `make check-views-signoff-timer` | each view's port timing against OpenSTA, the sign-off's timer: fails where a view is more than 1 ps more optimistic, and prints the largest pessimism of each arc kind |
| `make check-placed`, `make check-design` | the placed design against the floorplan and scan targets; unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make check-equivalence` | the synthesized and placed netlists against the RTL |
| `make check-clock` | insertion delay and skew after the tree, in full rate and economy, and the enable setup slack of every clock gate; `CLOCK_FROM=final` (or `make check-clock-final`) on the routed layout with its extracted parasitics |
| `make check-mux`, `make check-xreset`, `make check-scan`, `make check-slvt` | clock switching, four-state reset, scan shift and SLVT share; `CHECK_FROM=final` reads the routed netlist |
| `make check-intent` | the top-level bench with checks of internal registers whose wrong load no port shows |
| `make check-mask` | the top-level bench on the cases of `tests/mask/cases` (`model/make_mask_cases.py`), in which a codeword of a subscribed profile continues into the next symbol after a register write has cleared the subscription mask; on the RTL, or on the routed netlist with `MASK_FROM=final` |
| `make idle-power` | standard-cell idle power against full load at SS and TT, by unit, by budget row and by threshold, the clock row by branch, and the decoder cycle limit (about half an hour) |
| `make idle-power-economy` | the same in economy mode, from the economy case and the economy idle case of `tests/power/cases` (about half an hour once the simulation is built) |
| `make results` | every result from the committed files: the routed layout, its views, the clock check on it, the congestion picture and the idle-power checks |
| `make congestion`, `make floorplan-picture`, `make picture LAYOUT=final`, `make pin-map` | the congestion picture, the floorplan picture, the routed picture, and the pin map of the integration manual |

Every project check has a `-test` target that plants a fault and must fail.
`.ci/run` runs `make ci`. `build/` holds every result and is never committed.
