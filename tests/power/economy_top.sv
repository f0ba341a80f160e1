// Wraps the top-level bench for the economy power runs. The chip powers the core
// PLL down in economy, so clk_pll stops here once the design has acknowledged the
// switch to clk_cnv and the bench has seen the acknowledge settle.
module economy_top;
  ncp_rx_tb u_tb ();

  string   saif_file;
  realtime stopped_at = -1.0;
  int      late_edges = 0;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $display("economy_top: no +saif= file given");
      $fatal(1);
    end
    $dumpfile(saif_file);
    $dumpvars(0, u_tb.dut);
  end

  // stop clk_pll after the switch
  initial begin
    wait (u_tb.ack_settled && u_tb.clk_sel === 1'b1 && u_tb.clk_sel_ack === 1'b1);
    u_tb.pll_run = 1'b0;
    if (u_tb.clk_pll) @(negedge u_tb.clk_pll);
    stopped_at = $realtime;
    $display("economy_top: clk_pll stopped at %0.3f ns, clk_sel_ack %b", stopped_at / 1ns, u_tb.clk_sel_ack);
  end

  always @(posedge u_tb.clk_pll)
    if (stopped_at >= 0.0) late_edges++;

  // the run's verdict on the stop, read by the make rule
  final begin
    if (stopped_at < 0.0)
      $display("economy_top: FAIL clk_pll never stopped");
    else if (late_edges > 0)
      $display("economy_top: FAIL clk_pll rose %0d times after its stop", late_edges);
    else
      $display("economy_top: clk_pll ran %0.3f ns of %0.3f ns", stopped_at / 1ns, $realtime / 1ns);
  end

  // a line every 2 us of simulated time, so that a slow run shows its progress
  initial forever begin
    #2us;
    $display("economy_top: %0t", $realtime);
  end
endmodule
