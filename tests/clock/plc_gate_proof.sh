#!/usr/bin/env bash
# Proves that the PLC gather's clock gate may stay open without changing its outputs, as with the
# first seven terms of its enable held at 1 (sign-off's survivor of ncp_plc_gather.sv:29, run 24),
# from a start of zeros and for every input sequence. The demappers' pipeline is the only state that
# moves differently, and it is read only with v3, three gated edges after its input was taken.
# A gated clock is modelled as a clock enable, which is what the cell's latch gives.
# Run from the project's root: tests/clock/plc_gate_proof.sh [build folder]
set -euo pipefail
out=${1:-build/checks/plc_gate}
mkdir -p "$out"

cat > "$out/gate.sv" <<'MODEL'
module cell_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  assign gclk = clk;
endmodule
MODEL

sed 's/^module ncp_demap/module demap_enabled/;
     s/^  input  logic                   clk,$/  input  logic                   clk,\n  input  logic                   en,/;
     s/always_ff @(posedge clk) begin/always_ff @(posedge clk) if (en) begin/' rtl/ncp_demap.sv > "$out/demap.sv"

# gather with its gated registers on the clock and the gate's enable as their enable
enabled() {
  sed "s/^module ncp_plc_gather/module $1/;
       s/always_ff @(posedge gclk) begin/always_ff @(posedge clk) if (busy) begin/;
       s/ncp_demap #(.LEVELS(2))/demap_enabled #(.LEVELS(2))/;
       s/^    .clk   (gclk),$/    .clk   (clk),\n    .en    (busy),/" rtl/ncp_plc_gather.sv
}

# the changed copy keeps its own names for the demapper and all that follows the enable, so that
# the equivalence pass pairs only the registers that must agree
changed() {
  enabled gather_changed | sed "s/assign busy = .*;/assign busy = $1;/;
    s/u_demap_\([iq]\) (/u_demap_\1_changed (/; s/\bllr_\([iq]\)\b/llr_\1_changed/g;
    s/\bnew_sc\b/new_sc_changed/g; s/\bbusy\b/busy_changed/g"
}

prove() {
  local name=$1
  cat > "$out/$name.ys" <<SCRIPT
read_verilog -sv $out/gate.sv $out/demap.sv $out/rtl.sv $out/$name.sv
hierarchy -check
proc; memory; flatten; opt_clean
async2sync

# base, the first six cycles from zeros
design -save both
select -set paired gather_rtl/w:* gather_changed/w:* %u w:u_demap* %d w:llr_* %d w:new_sc* %d w:busy* %d
expose -dff @paired
opt_clean
miter -equiv -flatten -make_outputs gather_rtl gather_changed miter
hierarchy -top miter
sat -verify -seq 6 -set-init-zero -prove trigger 0 miter

# step, every paired register and output equal given five cycles of equal history
design -load both
equiv_make gather_rtl gather_changed equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
  yosys -s "$out/$name.ys" > "$out/$name.log" 2>&1
}

enabled gather_rtl > "$out/rtl.sv"
changed "1'b1" > "$out/open.sv"
changed "cfg_rst | dp_rst | restart | abort | plc_valid | v1 | v2 | v3 | pop | unwind | release_chain" > "$out/fault.sv"
grep -q "assign busy_changed = 1'b1;" "$out/open.sv" || { echo "gate not opened"; exit 1; }

if prove open; then
  echo "gate open: outputs and registers equal, demappers aside (proved)"
else
  echo "gate open: not proved, see $out/open.log"; exit 1
fi

# without in_valid the demappers miss an edge, and the proof must fail
if prove fault; then
  echo "the proof passed with in_valid missing from the enable"; exit 1
fi
echo "in_valid missing from the enable: not proved, as it must be"
