#!/usr/bin/env bash
# Sign-off's mutant of ncp_plc_gather.sv:30 holds the first seven terms of busy at 1, so the unit's
# gate never closes. Every gated register holds in a closed cycle except the demappers' stages and
# hold, whose next value is taken a cycle ahead. A restart while a subcarrier is in flight clears the
# pipeline and leaves the RTL's hold at 1 until the gate opens again, while the mutant's hold drops
# on the next edge, so the mutant is not equivalent. The script shows that difference, then proves
# that every other output equals the RTL's, and hold too after every open edge of the RTL's gate,
# from a start of zeros for every input sequence. It fails if the mutant's outputs become equal or
# if a gather whose busy lacks v3 passes the same proof.
# Run from the project's root: tests/intent/gather_busy_proof.sh [build folder]
set -euo pipefail
out=${1:-build/checks/gather_busy}
rm -rf "$out" && mkdir -p "$out"

# gate cell as a clock enable
# the cell's latch is open while the clock is low, so an edge passes exactly when the enable was high
# in the cycle before it; this is checked on the cell's model with the clock as data
cat > "$out/gate_check.sv" <<'CHECK'
module gate_check (
  input  logic clk,
  input  logic enable_next,
  input  logic test_next,
  input  logic d,
  output logic match
);
  logic enable;
  logic test_enable;
  logic gclk;
  logic gated_q;
  logic enabled_q;

  always_ff @(posedge clk) begin
    enable <= enable_next;
    test_enable <= test_next;
  end

  cell_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gclk(gclk));

  always_ff @(posedge gclk)
    gated_q <= d;

  always_ff @(posedge clk)
    if (enable | test_enable)
      enabled_q <= d;

  assign match = (gated_q == enabled_q);
endmodule
CHECK
sed 's/^module gate_check (/module gate_late (/; s/if (enable | test_enable)/if (enable_next | test_next)/' \
  "$out/gate_check.sv" > "$out/gate_late.sv"

gate_prove() {
  cat > "$out/$1.ys" <<SCRIPT
read_verilog tb/models/asap7_cells.v
read_verilog -sv rtl/cell_clock_gate.sv $out/$1.sv
hierarchy -check -top $1
proc; flatten; opt_clean
select -assert-count 1 t:\$dlatch
clk2fflogic -nopeepopt
sat -verify -tempinduct -prove match 1 -set-init-zero -maxsteps 20 $1
SCRIPT
  yosys -s "$out/$1.ys" > "$out/$1.log" 2>&1
}

if gate_prove gate_check; then
  echo "the gate cell passes an edge exactly when its enable was high before it (proved)"
else
  echo "gate cell not shown to be a clock enable, see $out/gate_check.log"; exit 1
fi
if gate_prove gate_late || ! grep -q "model found for base case" "$out/gate_late.log"; then
  echo "the gate cell check did not fail on the enable after the edge, see $out/gate_late.log"; exit 1
fi

# every gated register moves to the free clock with its gate's enable, so gclk and chain_clk carry the enable
cat > "$out/gate.sv" <<'MODEL'
module cell_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  assign gclk = enable | test_enable;
endmodule
MODEL

sed 's/^module ncp_demap #(/module demap_enabled #(/;
     s/^  input  logic                   clk,$/&\n  input  logic                   en,\n  output logic [LEVELS*10+6:0]   probe_s1,\n  output logic [LEVELS*24+2:0]   probe_s2,/;
     s/always_ff @(posedge clk) begin/always_ff @(posedge clk) if (en) begin/;
     s/^endmodule/  assign probe_s1 = {s1_level, s1_rel, s1_bits, s1_zero};\n  assign probe_s2 = {s2_low, s2_high, s2_bits, s2_zero};\nendmodule/' \
  rtl/ncp_demap.sv > "$out/demap.sv"

enabled() {
  perl -0pe "s/^module ncp_plc_gather \(\n/module $1 (\n  output logic [3:0]    probe_pipe,\n  output logic [84:0]   probe_regs,\n  output logic [3839:0] probe_chains,\n  output logic [26:0]   probe_s1_i,\n  output logic [26:0]   probe_s1_q,\n  output logic [50:0]   probe_s2_i,\n  output logic [50:0]   probe_s2_q,\n  output logic [19:0]   probe_llr,\n  output logic          probe_busy,\n/m;
    s/always_ff \@\(posedge (gclk|chain_clk)\) begin/always_ff \@(posedge clk) if (\$1) begin/g;
    s/ncp_demap #\(\.LEVELS\(2\)\) u_demap_([iq]) \(\n    \.clk   \(gclk\),\n/demap_enabled #(.LEVELS(2)) u_demap_\$1 (\n    .probe_s1(probe_s1_\$1),\n    .probe_s2(probe_s2_\$1),\n    .clk   (clk),\n    .en    (gclk),\n/g;
    s/^endmodule/  assign probe_pipe = {in_valid, v1, v2, v3};\n  assign probe_regs = {in_sc, ready, fill_sel, rd_sel, fill_count, pop_count, next_number, skipping, unwind,\n                       chain_number[0], chain_number[1], chain_iter[0], chain_iter[1]};\n  assign probe_chains = {chain[1], chain[0]};\n  assign probe_llr = new_sc;\n  assign probe_busy = busy;\nendmodule/m"
}

# copies as the mutant check draws them
sed "30s/= cfg_rst | dp_rst | restart | abort | plc_valid | in_valid | v1 |/= 1'b1 |/" rtl/ncp_plc_gather.sv \
  > "$out/gather_mutant_source.sv"
sed '30s/ | v3 | / | /' rtl/ncp_plc_gather.sv > "$out/gather_late_source.sv"
if [ "$(sed -n 30p "$out/gather_mutant_source.sv")" != "  assign busy = 1'b1 | v2 | v3 | pop | unwind | release_chain;" ]; then
  echo "mutant not planted"; exit 1
fi
if [ "$(sed -n 30p "$out/gather_late_source.sv")" != \
     "  assign busy = cfg_rst | dp_rst | restart | abort | plc_valid | in_valid | v1 | v2 | pop | unwind | release_chain;" ]; then
  echo "fault not planted"; exit 1
fi

enabled gather_rtl < rtl/ncp_plc_gather.sv > "$out/gather_rtl.sv"
enabled gather_mutant < "$out/gather_mutant_source.sv" > "$out/gather_mutant.sv"
enabled gather_late < "$out/gather_late_source.sv" > "$out/gather_late.sv"
for copy in rtl mutant late; do
  file=$out/gather_$copy.sv
  if grep -q "posedge gclk\|posedge chain_clk\|ncp_demap" "$file" || [ "$(grep -c 'posedge clk) if (gclk) begin' "$file")" != 3 ] \
     || [ "$(grep -c 'posedge clk) if (chain_clk) begin' "$file")" != 1 ] || [ "$(grep -c '\.en    (gclk)' "$file")" != 2 ]; then
    echo "gated registers of $copy not all enabled"; exit 1
  fi
done
if [ "$(grep -c 'posedge clk) if (en) begin' "$out/demap.sv")" != 3 ]; then
  echo "demapper stages not all enabled"; exit 1
fi

# the RTL and a copy see the same inputs, with test_enable low
pair() {
  cat <<PAIR
module pair_$1 (
  input  logic        clk,
  input  logic        cfg_rst,
  input  logic        dp_rst,
  input  logic        plc_valid,
  input  logic [23:0] plc_sc,
  input  logic        enable,
  input  logic        restart,
  input  logic [3:0]  max_iter,
  input  logic        pop,
  input  logic        release_chain,
  input  logic        abort,
  output logic        same,
  output logic        same_but_hold,
  output logic        hold_after_open,
  output logic        state_equal,
  output logic        pipe_equal,
  output logic        hold_rtl,
  output logic        hold_copy
);
  logic            avail [2];
  logic [3:0][4:0] tail [2];
  logic [10:0]     number [2];
  logic [3:0]      iter_limit [2];
  logic            hold [2];
  logic [3:0]      pipe [2];
  logic [84:0]     regs [2];
  logic [3839:0]   chains [2];
  logic [26:0]     s1_i [2];
  logic [26:0]     s1_q [2];
  logic [50:0]     s2_i [2];
  logic [50:0]     s2_q [2];
  logic [19:0]     llr [2];
  logic            busy [2];
  logic            opened;

  gather_rtl u_rtl (
    .probe_pipe(pipe[0]), .probe_regs(regs[0]), .probe_chains(chains[0]), .probe_s1_i(s1_i[0]),
    .probe_s1_q(s1_q[0]), .probe_s2_i(s2_i[0]), .probe_s2_q(s2_q[0]), .probe_llr(llr[0]), .probe_busy(busy[0]),
    .clk(clk), .test_enable(1'b0), .cfg_rst(cfg_rst), .dp_rst(dp_rst), .plc_valid(plc_valid), .plc_sc(plc_sc),
    .enable(enable), .restart(restart), .max_iter(max_iter), .pop(pop), .release_chain(release_chain),
    .abort(abort), .avail(avail[0]), .tail(tail[0]), .number(number[0]), .iter_limit(iter_limit[0]), .hold(hold[0])
  );

  gather_$1 u_copy (
    .probe_pipe(pipe[1]), .probe_regs(regs[1]), .probe_chains(chains[1]), .probe_s1_i(s1_i[1]),
    .probe_s1_q(s1_q[1]), .probe_s2_i(s2_i[1]), .probe_s2_q(s2_q[1]), .probe_llr(llr[1]), .probe_busy(busy[1]),
    .clk(clk), .test_enable(1'b0), .cfg_rst(cfg_rst), .dp_rst(dp_rst), .plc_valid(plc_valid), .plc_sc(plc_sc),
    .enable(enable), .restart(restart), .max_iter(max_iter), .pop(pop), .release_chain(release_chain),
    .abort(abort), .avail(avail[1]), .tail(tail[1]), .number(number[1]), .iter_limit(iter_limit[1]), .hold(hold[1])
  );

  // the RTL's registers took the last edge
  always_ff @(posedge clk)
    opened <= busy[0];

  assign same_but_hold = avail[0] == avail[1] && tail[0] == tail[1] && number[0] == number[1]
                         && iter_limit[0] == iter_limit[1];
  assign same = same_but_hold && hold[0] == hold[1];
  assign hold_after_open = !opened || hold[0] == hold[1];
  assign hold_rtl = hold[0];
  assign hold_copy = hold[1];
  assign state_equal = pipe[0] == pipe[1] && regs[0] == regs[1] && chains[0] == chains[1];

  // a demapper stage is read only behind its valid flag, whose edges the gate passes
  assign pipe_equal = (!pipe[0][2] || (s1_i[0] == s1_i[1] && s1_q[0] == s1_q[1]))
                      && (!pipe[0][1] || (s2_i[0] == s2_i[1] && s2_q[0] == s2_q[1]))
                      && (!pipe[0][0] || llr[0] == llr[1]);
endmodule
PAIR
}
pair mutant > "$out/pair_mutant.sv"
pair late > "$out/pair_late.sv"

prove() {
  local name=$1 log=$2
  shift 2
  cat > "$out/$log.ys" <<SCRIPT
read_slang --top pair_$name --ignore-timing --ignore-assertions $out/gate.sv $out/demap.sv \
  $out/gather_rtl.sv $out/gather_$name.sv $out/pair_$name.sv
proc; memory -nordff; flatten; setundef -zero -init; opt -keepdc; opt_clean
sat $* pair_$name
SCRIPT
  yosys -s "$out/$log.ys" > "$out/$log.log" 2>&1
}

# first step where a signal is 0 in the model, and a signal's value at a step
fails_at() {
  awk -v name="\\\\$2" '/model found/ { found = 1 } found && $2 == name && $3 == "0" { print $1; exit }' "$out/$1.log"
}
value_at() {
  awk -v name="\\\\$2" -v time="$3" '/model found/ { found = 1 } found && $1 == time && $2 == name { print $3; exit }' "$out/$1.log"
}

# the mutant's hold differs
if prove mutant differ -verify -tempinduct-baseonly -prove same 1 -set-init-zero -maxsteps 8 \
     -show same -show same_but_hold -show hold_after_open; then
  echo "the mutant's outputs equal the RTL's for 8 steps, though its hold was expected to differ"; exit 1
fi
step=$(fails_at differ same)
test -n "$step" || { echo "no counterexample on the outputs, see $out/differ.log"; exit 1; }
if [ "$(value_at differ same_but_hold "$step")" != 1 ] || [ "$(value_at differ hold_after_open "$step")" != 1 ]; then
  echo "the mutant differs on more than a stale hold at step $step, see $out/differ.log"; exit 1
fi
echo "the mutant's outputs first differ at step $step, on hold alone after an edge that the RTL's gate held back"

# a restart in the cycle of a subcarrier leaves the RTL's hold at 1 while its gate stays closed
replay=
for time in 1 2 3 4 5 6; do
  for input in cfg_rst dp_rst plc_valid plc_sc enable restart max_iter pop release_chain abort; do
    value=0
    if [ "$time" = 1 ] && { [ "$input" = plc_valid ] || [ "$input" = restart ]; }; then value=1; fi
    replay="$replay -set-at $time $input $value"
  done
done
if prove mutant replay -verify -seq 6 -set-init-zero $replay -prove same 1 -show hold_rtl -show hold_copy; then
  echo "plc_valid with restart in step 1 leaves hold equal"; exit 1
fi
trace=
for time in 1 2 3 4 5 6; do
  trace="$trace $(value_at replay hold_rtl $time)/$(value_at replay hold_copy $time)"
done
trace=${trace# }
test "$trace" = "0/0 1/1 1/0 1/0 1/0 1/0" || { echo "unexpected replay: $trace, see $out/replay.log"; exit 1; }
echo "plc_valid and restart in step 1, all inputs 0 after: hold of RTL/mutant by step is $trace"

# the other outputs, and hold after an open edge, with the register state that both copies share
invariants="-prove same_but_hold 1 -prove hold_after_open 1 -prove state_equal 1 -prove pipe_equal 1"
if prove mutant equal -verify -tempinduct $invariants -set-init-zero -maxsteps 4; then
  echo "avail, tail, number and iter_limit of the mutant equal the RTL's, and hold does after an open edge (proved)"
else
  echo "not proved, see $out/equal.log"; exit 1
fi

# a gate that misses the last pipeline step must fail the base case of the same proof on an output
if prove late late -verify -tempinduct-baseonly $invariants -set-init-zero -maxsteps 12 -show same; then
  echo "the proof passed with v3 missing from busy"; exit 1
fi
step=$(fails_at late same)
test -n "$step" || { echo "the proof failed, but not on an output, see $out/late.log"; exit 1; }
echo "with v3 missing from busy the outputs differ at step $step, as they must"
