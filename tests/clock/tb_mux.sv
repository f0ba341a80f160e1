`timescale 1ps/1fs

module tb_mux;

  localparam realtime PLL_HALF = 406.9;
  localparam realtime CNV_HALF = 1220.7;
  localparam realtime MIN_PULSE = 406.9;
  localparam realtime SWITCH_LIMIT = 6 * 2 * CNV_HALF;
  localparam int SWITCHES = 20;
  localparam int SYMBOL_LENGTH = 240;

  logic clk_pll = 1'b0;
  logic clk_cnv = 1'b0;
  logic clk_sel = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_type = 2'd0;
  logic [31:0] in_data = 32'd0;
  logic out_ready = 1'b0;

  logic clk_sel_ack;
  logic in_ready;
  logic out_valid;
  logic [199:0] out_llr;
  logic [15:0] out_tag;
  logic [15:0] scan_out;

  ncp_rx dut (
    .clk_pll    (clk_pll),
    .clk_cnv    (clk_cnv),
    .scan_clk   (1'b0),
    .clk_sel    (clk_sel),
    .clk_sel_ack(clk_sel_ack),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_type    (in_type),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_llr    (out_llr),
    .out_tag    (out_tag)
  );

  // the root OR drives clk_rx in both views
  wire clk_rx;
`ifdef NETLIST
  assign clk_rx = dut.\u_clk.u_rx_or.u_cell .Y;
`else
  assign clk_rx = dut.u_clk.clk_rx;
`endif

  // sources, clk_cnv at an odd phase to clk_pll
  initial begin
    #3.1;
    forever #PLL_HALF clk_pll = ~clk_pll;
  end

  initial begin
    #517.3;
    forever #CNV_HALF clk_cnv = ~clk_cnv;
  end

  // pulse widths and source of every clk_rx rise
  realtime pll_rise_at = -1.0;
  realtime cnv_rise_at = -1.0;
  realtime rx_rise_at = -1.0;
  realtime rx_fall_at = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime last_rise_from [2];
  int stray_rises = 0;
  logic measuring = 1'b0;

  always @(posedge clk_pll)
    pll_rise_at = $realtime;

  always @(posedge clk_cnv)
    cnv_rise_at = $realtime;

  // narrowest pulses and longest pause of clk_rx while a switch is under way
  int window = -1;
  realtime window_high [SWITCHES];
  realtime window_low [SWITCHES];
  realtime window_pause [SWITCHES];

  always @(posedge clk_rx) begin
    rx_rise_at = $realtime;
    if (measuring && rx_fall_at >= 0.0 && rx_rise_at - rx_fall_at < min_low)
      min_low = rx_rise_at - rx_fall_at;
    if (window >= 0 && rx_fall_at >= 0.0) begin
      if (rx_rise_at - rx_fall_at < window_low[window])
        window_low[window] = rx_rise_at - rx_fall_at;
      if (rx_rise_at - rx_fall_at > window_pause[window])
        window_pause[window] = rx_rise_at - rx_fall_at;
    end
    #0.001;
    if (pll_rise_at == rx_rise_at)
      last_rise_from[0] = rx_rise_at;
    else if (cnv_rise_at == rx_rise_at)
      last_rise_from[1] = rx_rise_at;
    else if (measuring) begin
      stray_rises++;
      $display("clk_rx rise at %0.1f ps matches neither source", rx_rise_at);
    end
  end

  always @(negedge clk_rx) begin
    rx_fall_at = $realtime;
    if (measuring && rx_rise_at >= 0.0 && rx_fall_at - rx_rise_at < min_high)
      min_high = rx_fall_at - rx_rise_at;
    if (window >= 0 && rx_rise_at >= 0.0 && rx_fall_at - rx_rise_at < window_high[window])
      window_high[window] = rx_fall_at - rx_rise_at;
  end

  // first rise of each source at clk_rx after a mark
  realtime mark_at = 0.0;
  realtime first_rise_from [2];

  always @(posedge clk_rx) begin
    #0.002;
    for (int source = 0; source < 2; source++)
      if (last_rise_from[source] == rx_rise_at && first_rise_from[source] < 0.0 && rx_rise_at > mark_at)
        first_rise_from[source] = rx_rise_at;
  end

  // repeatable random numbers in any simulator
  int unsigned lcg = 32'h2f6e_1d35;

  function automatic int unsigned next_random(int unsigned range);
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return (lcg >> 8) % range;
  endfunction

  // traffic, driven on the falling edge of clk_rx
  // ready is sampled there too, because a netlist flop and a bench sampling on the rising edge would race
  logic traffic = 1'b0;
  logic word_taken = 1'b0;
  logic beat_taken = 1'b0;
  int subcarriers = 0;
  int words_in = 0;
  int beats_out = 0;

  always @(negedge clk_rx) begin
    if (word_taken)
      words_in++;
    if (beat_taken)
      beats_out++;

    if (!traffic)
      in_valid = 1'b0;
    else if (!in_valid || word_taken) begin
      in_valid = next_random(4) != 0;
      if (in_valid && subcarriers == SYMBOL_LENGTH) begin
        in_type = 2'd1;
        subcarriers = 0;
      end else if (in_valid) begin
        in_type = 2'd0;
        in_data = {6'd0, 2'(next_random(8) == 0), 4'(next_random(16)), 10'(next_random(1024)), 10'(next_random(1024))};
        subcarriers++;
      end
    end
    out_ready = traffic && next_random(8) != 0;

    word_taken = in_valid && in_ready === 1'b1;
    beat_taken = out_ready && out_valid === 1'b1;
  end

  task automatic rx_cycles(int count);
    repeat (count) @(posedge clk_rx);
  endtask

  // one switch, with bounces of clk_sel before it settles
  realtime first_change [SWITCHES];
  realtime final_change [SWITCHES];
  realtime new_edge [SWITCHES];
  int bounce_count [SWITCHES];
  logic switch_to [SWITCHES];
  logic old_after [SWITCHES];
  logic timed_out [SWITCHES];

  task automatic switch_clock(int n);
    logic target;
    target = ~clk_sel;
    switch_to[n] = target;
    bounce_count[n] = (n % 3 == 2) ? 0 : 1 + next_random(3);
    if (n < 2)
      bounce_count[n] = 0;

    // the stream sides hold off around the change
    traffic = 1'b0;
    rx_cycles(2);
    #(real'(next_random(2000)) + 0.37);

    first_change[n] = $realtime;
    window_high[n] = 1.0e9;
    window_low[n] = 1.0e9;
    window_pause[n] = 0.0;
    window = n;
    for (int b = 0; b < bounce_count[n]; b++) begin
      clk_sel = target;
      #(50.0 + real'(next_random(600)));
      clk_sel = ~target;
      #(50.0 + real'(next_random(600)));
    end
    mark_at = $realtime;
    first_rise_from[0] = -1.0;
    first_rise_from[1] = -1.0;
    clk_sel = target;
    final_change[n] = $realtime;

    timed_out[n] = 1'b0;
    fork
      begin
        wait (clk_sel_ack === target);
        rx_cycles(8);
      end
      begin
        #(200000.0);
        timed_out[n] = 1'b1;
      end
    join_any
    disable fork;
    window = -1;

    new_edge[n] = first_rise_from[target];
    old_after[n] = last_rise_from[~target] > new_edge[n];
    traffic = 1'b1;
    rx_cycles(200 + next_random(400));
  endtask

  int failures = 0;

  initial begin
    last_rise_from[0] = -1.0;
    last_rise_from[1] = -1.0;
    #20000.0;
    rst_n = 1'b1;
    measuring = 1'b1;
    #60000.0;
    if (clk_sel_ack !== 1'b0 || in_ready !== 1'b1) begin
      $display("FAIL: no start on clk_pll after reset (clk_sel_ack %b, in_ready %b)", clk_sel_ack, in_ready);
      failures++;
    end
    traffic = 1'b1;
    rx_cycles(2000);

    for (int n = 0; n < SWITCHES; n++)
      switch_clock(n);
    traffic = 1'b0;
    rx_cycles(10);

    $display("switch  to       bounces  from first (ps)  from final (ps)  high (ps)  low (ps)  pause (ps)  result");
    for (int n = 0; n < SWITCHES; n++) begin
      string result;
      realtime from_final;
      from_final = new_edge[n] - final_change[n];
      result = "pass";
      if (timed_out[n])
        result = "FAIL no ack";
      else if (new_edge[n] < 0.0)
        result = "FAIL no edge";
      else if (old_after[n])
        result = "FAIL old clock back";
      else if (from_final > SWITCH_LIMIT)
        result = "FAIL slow";
      if (result != "pass")
        failures++;
      $display("%6d  %s  %7d  %15.1f  %15.1f  %9.1f  %8.1f  %10.1f  %s", n, switch_to[n] ? "clk_cnv" : "clk_pll",
               bounce_count[n], new_edge[n] - first_change[n], from_final, window_high[n], window_low[n],
               window_pause[n], result);
    end
    $display("switch limit %0.1f ps from the final change of clk_sel", SWITCH_LIMIT);
    $display("minimum clk_rx pulse: high %0.1f ps, low %0.1f ps, limit %0.1f ps", min_high, min_low, MIN_PULSE);
    $display("stream: %0d words in, %0d beats out", words_in, beats_out);
    if (min_high < MIN_PULSE - 0.01 || min_low < MIN_PULSE - 0.01) begin
      $display("FAIL: clk_rx pulse narrower than half a clk_pll period");
      failures++;
    end
    if (stray_rises != 0) begin
      $display("FAIL: %0d clk_rx rises match neither source", stray_rises);
      failures++;
    end
    if (words_in == 0 || beats_out == 0) begin
      $display("FAIL: no traffic through the ports");
      failures++;
    end
    if (failures != 0)
      $fatal(1, "mux check: %0d failures", failures);
    $display("mux check: PASS");
    $finish;
  end

endmodule
