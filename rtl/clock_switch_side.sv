module clock_switch_side #(
  parameter bit HOLDS_AT_RESET = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic want,
  input  logic other_phase,
  input  logic other_started,
  output logic enable,
  output logic phase,
  output logic started,
  output logic ack_toggle,
  output logic running
);

  logic want_meta;
  logic want_sync;
  logic other_meta;
  logic other_sync;
  logic leaving;
  logic [1:0] count;

  logic token;
  logic open;
  logic leave;
  logic counted;
  logic other_was_on;
  logic enable_next;
  logic leaving_next;
  logic phase_next;
  logic started_next;
  logic toggle_next;
  logic running_next;
  logic [1:0] count_next;

  // synchronizers
  cell_sync_flop u_want_meta (.clk(clk), .clear_n(clear_n), .d(want), .q(want_meta));
  cell_sync_flop u_want_sync (.clk(clk), .clear_n(clear_n), .d(want_meta), .q(want_sync));
  cell_sync_flop u_other_meta (.clk(clk), .clear_n(clear_n), .d(other_phase), .q(other_meta));
  cell_sync_flop u_other_sync (.clk(clk), .clear_n(clear_n), .d(other_meta), .q(other_sync));

  // token: equal phases give it to the side that holds it at reset
  assign token = HOLDS_AT_RESET ? (phase == other_sync) : (phase != other_sync);

  // after reset each side starts on its own once clk_sel selects it, as long as it has not seen the
  // other side start; later a side opens only when handed the token, whatever clk_sel says by then,
  // because the other side already took the request
  logic decided;
  logic claim;
  logic decided_next;

  if (HOLDS_AT_RESET) begin : u_first
    assign claim = 1'b0;
    assign open = ~enable & token & (decided | want_sync);
    assign decided_next = decided | open | ~token;
    assign other_was_on = 1'b1;
  end else begin : u_second
    logic started_meta;
    logic started_sync;

    cell_sync_flop u_started_meta (.clk(clk), .clear_n(clear_n), .d(other_started), .q(started_meta));
    cell_sync_flop u_started_sync (.clk(clk), .clear_n(clear_n), .d(started_meta), .q(started_sync));

    // a start after reset takes the token, and the acknowledge moves only once the other side has
    // been on since reset
    assign claim = ~enable & ~decided & want_sync & ~started_sync;
    assign open = (~enable & token) | claim;
    assign decided_next = decided | claim | token | started_sync;
    assign other_was_on = started_sync;
  end

  cell_sync_flop u_decided (.clk(clk), .clear_n(clear_n), .d(decided_next), .q(decided));

  // four edges on clk_rx, then either unblock the ports or take the next request
  assign counted = enable & ~leaving & (count == 2'd3);
  assign leave = counted & ~want_sync;

  // the gate goes off and the token goes over on the same edge, after one more edge on clk_rx
  assign enable_next = open | (enable & ~leaving);
  assign leaving_next = leave;
  assign phase_next = phase ^ (leaving | claim);
  assign started_next = started | open;
  assign toggle_next = ack_toggle ^ (open & other_was_on);
  assign running_next = counted & want_sync;
  assign count_next = ~enable ? 2'd0 : (count == 2'd3 ? count : count + 2'd1);

  // state
  cell_sync_flop u_enable (.clk(clk), .clear_n(clear_n), .d(enable_next), .q(enable));
  cell_sync_flop u_leaving (.clk(clk), .clear_n(clear_n), .d(leaving_next), .q(leaving));
  cell_sync_flop u_phase (.clk(clk), .clear_n(clear_n), .d(phase_next), .q(phase));
  cell_sync_flop u_started (.clk(clk), .clear_n(clear_n), .d(started_next), .q(started));
  cell_sync_flop u_ack (.clk(clk), .clear_n(clear_n), .d(toggle_next), .q(ack_toggle));
  cell_sync_flop u_running (.clk(clk), .clear_n(clear_n), .d(running_next), .q(running));

  for (genvar i = 0; i < 2; i++) begin : u_count
    cell_sync_flop u_bit (.clk(clk), .clear_n(clear_n), .d(count_next[i]), .q(count[i]));
  end

endmodule
