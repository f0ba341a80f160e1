include = "signoff/ncp_rx.limits.toml"
design = "design.json"
# a large die: the drawing check alone takes hours, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/synth/ncp_rx.v"
def = "build/flow/final/ncp_rx.def"
gds = "build/flow/final/ncp_rx.gds"

[[macro]]
name = "fakeram_256x128"

# feed points on the M9 straps, one every 40 um, standing for the bumps
[power]
sources.VDD = [
  ["M9", 191.080, 35.280],
  ["M9", 191.080, 75.280],
  ["M9", 191.080, 115.280],
  ["M9", 191.080, 155.280],
  ["M9", 191.080, 195.280],
  ["M9", 191.080, 235.280],
  ["M9", 191.080, 275.280],
  ["M9", 151.080, 35.280],
  ["M9", 151.080, 75.280],
  ["M9", 151.080, 115.280],
  ["M9", 151.080, 155.280],
  ["M9", 151.080, 195.280],
  ["M9", 151.080, 235.280],
  ["M9", 151.080, 275.280],
  ["M9", 111.080, 35.280],
  ["M9", 111.080, 75.280],
  ["M9", 111.080, 115.280],
  ["M9", 111.080, 155.280],
  ["M9", 111.080, 195.280],
  ["M9", 111.080, 235.280],
  ["M9", 111.080, 275.280],
  ["M9", 71.080, 35.280],
  ["M9", 71.080, 75.280],
  ["M9", 71.080, 115.280],
  ["M9", 71.080, 155.280],
  ["M9", 71.080, 195.280],
  ["M9", 71.080, 235.280],
  ["M9", 71.080, 275.280],
  ["M9", 31.080, 35.280],
  ["M9", 31.080, 75.280],
  ["M9", 31.080, 115.280],
  ["M9", 31.080, 155.280],
  ["M9", 31.080, 195.280],
  ["M9", 31.080, 235.280],
  ["M9", 31.080, 275.280],
]
sources.VSS = [
  ["M9", 211.080, 25.280],
  ["M9", 211.080, 65.280],
  ["M9", 211.080, 105.280],
  ["M9", 211.080, 145.280],
  ["M9", 211.080, 185.280],
  ["M9", 211.080, 225.280],
  ["M9", 211.080, 265.280],
  ["M9", 171.080, 25.280],
  ["M9", 171.080, 65.280],
  ["M9", 171.080, 105.280],
  ["M9", 171.080, 145.280],
  ["M9", 171.080, 185.280],
  ["M9", 171.080, 225.280],
  ["M9", 171.080, 265.280],
  ["M9", 131.080, 25.280],
  ["M9", 131.080, 65.280],
  ["M9", 131.080, 105.280],
  ["M9", 131.080, 145.280],
  ["M9", 131.080, 185.280],
  ["M9", 131.080, 225.280],
  ["M9", 131.080, 265.280],
  ["M9", 91.080, 25.280],
  ["M9", 91.080, 65.280],
  ["M9", 91.080, 105.280],
  ["M9", 91.080, 145.280],
  ["M9", 91.080, 185.280],
  ["M9", 91.080, 225.280],
  ["M9", 91.080, 265.280],
  ["M9", 51.080, 25.280],
  ["M9", 51.080, 65.280],
  ["M9", 51.080, 105.280],
  ["M9", 51.080, 145.280],
  ["M9", 51.080, 185.280],
  ["M9", 51.080, 225.280],
  ["M9", 51.080, 265.280],
  ["M9", 11.080, 25.280],
  ["M9", 11.080, 65.280],
  ["M9", 11.080, 105.280],
  ["M9", 11.080, 145.280],
  ["M9", 11.080, 185.280],
  ["M9", 11.080, 225.280],
  ["M9", 11.080, 265.280],
]

# timing modes, the main one first
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "economy"
sdc = ["constraints/economy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock switch
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "source request from outside the block, taken by two flops on each side of the switch"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk.u_pll_side.u_phase.u_cell", "u_clk.u_cnv_side.u_phase.u_cell", "u_clk.u_cnv_side.u_started.u_cell"]
reason = "each side of the switch reads the other side's token phase through two flops, and the clk_pll side reads whether the clk_cnv side has started through two more"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clk.u_pll_side.*", "u_clk.u_cnv_side.*"]
reason = "the switch flops clear at once and are released without a synchronizer; while rst_n is low every one of them but the first synchronizer stages has 0 at D, its reset value, so the release cannot upset them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted at once, released through two clk_rx flops into rst_rx_n"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
