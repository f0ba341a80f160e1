#!/usr/bin/env bash
# Proves that the sticky term of clock_switch_side's seen_other changes no output: the side with
# seen_next = other_sync & ~start (sign-off's mutant of clock_switch_side.sv:46, run 14) equals the RTL
# on enable, handed and running for every sequence of want, other_on and clear_n from a start of zeros,
# for both values of MIN_ON. A side's gate turns off only through leaving, which sets handed, and handed
# clears only in a cycle after other_sync has been seen high, which sets seen_other in both versions;
# the first cycle with other_sync low then starts the side in both (runs/21).
# Run from the project's root: tests/clock/seen_other_proof.sh [build folder]
set -euo pipefail
out=${1:-build/checks/seen_other}
mkdir -p "$out"
cat > "$out/flop.sv" <<'MODEL'
module cell_sync_flop (input logic clk, input logic clear_n, input logic d, output logic q);
  always_ff @(posedge clk or negedge clear_n) if (!clear_n) q <= 1'b0; else q <= d;
endmodule
MODEL
sed 's/^module clock_switch_side/module side_rtl/' rtl/clock_switch_side.sv > "$out/rtl.sv"
sed 's/^module clock_switch_side/module side_mutant/; s/assign seen_next = (seen_other | other_sync) & ~start;/assign seen_next = other_sync \& ~start;/' \
  rtl/clock_switch_side.sv > "$out/mutant.sv"
if cmp -s <(sed 1d "$out/rtl.sv") <(sed 1d "$out/mutant.sv"); then echo "mutant not planted"; exit 1; fi
status=0
for min_on in 3 15; do
  cat > "$out/prove_$min_on.ys" <<SCRIPT
read_verilog -sv $out/flop.sv $out/rtl.sv $out/mutant.sv
chparam -set MIN_ON $min_on side_rtl side_mutant
proc; flatten; async2sync; opt_clean
miter -equiv -flatten -make_outputs side_rtl side_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 20 miter
SCRIPT
  if yosys -s "$out/prove_$min_on.ys" > "$out/prove_$min_on.log" 2>&1; then
    echo "MIN_ON = $min_on: equal outputs proved ($(grep -c 'Induction step failed' "$out/prove_$min_on.log" || true) induction steps failed before the proof)"
  else
    echo "MIN_ON = $min_on: not proved, see $out/prove_$min_on.log"; status=1
  fi
done
exit $status
