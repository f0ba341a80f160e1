# ncp_rx: DOCSIS 3.1 NCP/PLC receiver and codeword extractor

`ncp_rx` is the downstream NCP and PLC receiver with codeword extractor of one
OFDM channel of a DOCSIS 3.1 cable modem chip, in ASAP7 at 1228.8 MHz. It
stores equalized subcarriers in eight SRAM banks, decodes each symbol's next
codeword pointers and the PHY link channel with a layered min-sum LDPC engine,
and reads every subscribed codeword back out as 5-bit max-log LLRs for the LDPC
decoder. It runs in full rate (`clk_pll`), economy (`clk_cnv`) and scan shift
(`scan_clk`) on one netlist and one layout, with twelve `fakeram_256x128`
macros.

<img src="doc/images/layout.png" width="300" alt="routed layout">

The picture is the routed layout of run 14 (`make picture LAYOUT=final`):
buffer banks 0 to 5 along the north edge, banks 6 and 7 and the four
bit-loading tables along the south edge, logic and the clock trunk in the
corridor between them.

<img src="doc/images/congestion.png" width="300" alt="global-route congestion">

The congestion picture is the global route of run 14 (`make congestion`):
router guide demand over the nominal tracks of M2 to M7 (blue low, red at
capacity), SRAM outlines in white, and in magenta the gcells that the router
reported over capacity. They sit at the west edge of bank 1, where the buffer
read select gathers the banks' words; the red column below them is the read
data of bank 7 climbing from the south row. Detailed routing cleared them.

## Status

The sign-off command passes: `signoff run signoff/ncp_rx.toml` on the routed
layout of run 14 ended with **SIGNOFF PASS** (28 checks passed, the rest not
applicable), with its figures recorded in `runs/signoff.csv`. One layout,
routed at the specification's clock with scan, carries all three modes, and
every mode passed at SS, TT and FF.

The design does not yet meet every target of the specification. The
idle-power target, which the sign-off command does not judge, is **missed**:
the project's idle-power check measures standard-cell idle power at 88.9% of full load at
SS, against at most 15% (run 14). Registers that the RTL clocks in every cycle
(the PLC gather's 4,103 flip-flops alone take 4.6 mW of 14.2 mW) make up
nearly all of it. This is the one row of `signoff/pending`, a row of the
project's own. On a copy of run 14's layout, the threshold stage
(`flow/threshold_swap.tcl`), which gives the storage flip-flops the kit's SRAM
flavour and raises repair cells to RVT, took standard-cell leakage at SS from
365 to 241 uW, against a budget row of 120 uW (runs/15). It is not yet part
of the flow.

**RTL freeze** is declared at commit `3ce1bb9`, the RTL of runs 13 and 14.
From here an RTL change needs a reason from a report, a review or a failing
test, and names it in its commit and in `runs/`. The idle-power report of run
14 is such a reason for the clock gating that it calls for (runs/14), which
is not made yet. At freeze the netlist has 91,465 standard cells and twelve
SRAMs; the 53% utilization and the 1.3:1 outline give a core of 218.16 um x
284.04 um inside a die of 220.32 um x 286.20 um (63,056 um2), derived in the
specification's section on the floorplan.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, full rate, SS | slack >= 0 | +37.2 ps (whole sign-off run) | runs/14 | met |
| Setup, economy, SS | slack >= 0 | +430.7 ps | runs/14 | met |
| Setup, shift, SS | slack >= 0 | +281.4 ps | runs/14 | met |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.2 ps at FF, +16.6 ps at TT, +26.2 ps at SS | runs/14 | met |
| Clock skew, full and economy | <= 80 ps | 44.1 ps spread of the late arrivals, 35.9 ps of the early ones, on the routed layout (`make check-clock CLOCK_FROM=final`); sign-off's skew 36.9 ps | runs/14 | met |
| Insertion delay from the mux inputs | <= 350 ps | 308.0 ps on the routed layout with extracted parasitics (`make check-clock CLOCK_FROM=final`) | runs/14 | met |
| SLVT share of cells | <= 28% | 0.0% of 101,208 placed cells (`make check-slvt`, clean-clone CI at b16fa94) | runs/14 | met |
| Standard-cell idle power against full load | <= 15% at SS | 88.9% at SS, 88.6% at TT (`make idle-power`) | runs/14 | **missed** |
| Static IR drop per rail | <= 3% | 1.1% (7.0 mV), sign-off's ir check | runs/14 | met |
| Narrowest clk_rx pulse over 20 switches | >= 406.9 ps | 406.9 ps on the RTL and the placed netlist (`make check-mux`, clean-clone CI at b16fa94) | runs/14 | met |
| Switch time | <= 14.6 ns | 12.6 ns from the final change of `clk_sel`, on the RTL and the placed netlist (`make check-mux`, clean-clone CI at b16fa94) | runs/14 | met |
| Pointers of a symbol after its last subcarrier | <= 5,000 cycles | 1,357 (bench, workload; sign-off's goals) | runs/14 | met |
| Extraction of an 8K symbol x lanes | <= 7,680 | 5,467 x 1 (bench, throughput; sign-off's goals) | runs/14 | met |
| Synthesized cells | <= 150,000 (1.5 x 100,000) | 91,477 at one lane, SRAMs included | runs/14 | met |
| Planned size | about 50,000 | 91,477 (first seen in runs/01) | runs/14 | missed: the decoder's storage |

Also run on the RTL, the placed or the final netlist, each seen to fail on a
planted fault: the four-state reset check (no unknown control output after
reset, full rate and economy), the scan shift check (16 chains of 1,492 or
1,493 flip-flops, each pattern intact), the equivalence check of the placed
netlist against the RTL, the clock check, the idle-power check (which fails
when the workload's activity stands in for the idle run's) and the gate of the
flow (no unconstrained endpoint, constraint that matches nothing, illegal
macro or open supply). The sign-off command's gate simulation passed every
bench run on the synthesized and the final netlist, and its mutant check
catches 28 of 30 and 16 of 20 (run 15, 26 of 30 in run 14); the six survivors
change no port but the timing of one, and `make check-intent` or a proof
answers each (runs/21).

Known weaknesses, beside the idle-power miss:

- The chip has 91,477 cells against the planned 50,000, since the decoder's
  storage is 11,700 flip-flops (runs/01); the scan chains are therefore
  1,492 flip-flops long, not about 650.
- Signal routing uses M2 to M7; M1 is left to the cell rails and pin access.
- The power feed points in `signoff/ncp_rx.toml` are a copy of what the grid
  step writes to `build/flow/sources.toml` (equal at run 14); a floorplan
  that moves the M9 straps makes them stale, and the ir check then fails.
- The global route leaves 224 gcell edges over the adjusted capacity, all
  within the 25% reserve, at the buffer read select beside bank 1; detailed
  routing clears them.
- The drawing check ran on 134 of the die's 667 windows, as sign-off draws
  them; the other windows are not checked.
- The testbenches each repeat the port hookup of `ncp_rx`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | cases of the testbench, unit benches of the RTL units |
| `constraints/` | SDC by mode (`full`, `economy`, `shift`) and the flow's SDC |
| `flow/` | floorplan, power grid, scan, placement scripts and the flow's checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table and records of the runs |
| `doc/` | specification, interface, design review |
| `tools/` | synthesis script, make include and notes on the tools |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy and
pytest. Synthesis, placement and routing, simulation and equivalence checking
run on the tools that `tools/README.rst` lists, with the version of each and the
step it runs.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks (lock, design, bench, coverage, mutants), synthesis, floorplan, scan and placement with their gates, the placed-design check, equivalence of the placed netlist, the mux-switching, four-state reset, internal intent, scan shift and SLVT checks, the early sign-off run, then the routed layout, the clock check on it and the hand-off views |
| `make results` | every result from the committed files: the routed layout, its views, the clock check on it, the congestion picture and the idle-power check (which fails today, run 14) |
| `make place` | synthesis through detailed placement, each stage redone only when its inputs' content changes |
| `make check-placed` | the placed design against the floorplan and scan targets |
| `make check-intent` | the top-level bench inside `tests/intent/tb_intent.sv`, every run in Verilator and in the four-state simulator, with checks of registers whose wrong load no port shows and of the internal conditions that the directed parts of the cases reach; `make check-intent-test` plants five mutants of runs/21 and must fail each |
| `make check-design` | unconstrained endpoints, unmatched constraints, illegal macros and open supplies |
| `make cts`, `make grt`, `make final` | clock tree, global route, detailed route, fill and the final DEF, GDS, netlist and SPEF |
| `make check-clock` | insertion delay and skew after the tree, in full rate and economy; `CLOCK_FROM=final` on the routed layout with its extracted parasitics |
| `make idle-power` | standard-cell idle power against full load at SS and TT, from the workload and idle runs on the final netlist, with leakage by threshold flavour and by unit (about half an hour) |
| `make congestion` | the congestion picture of the global route |
| `make views` | the hand-off views in `build/views`: LEF abstract, timing views of full rate and economy at SS, TT and FF, each mode's constraints, and the final GDS, netlist and SPEF |
| `signoff run signoff/ncp_rx.toml` | the whole sign-off on the final layout |
| `make picture LAYOUT=final` | the picture above |

`.ci/run` runs `make ci`. `build/` holds every result and is never committed.
