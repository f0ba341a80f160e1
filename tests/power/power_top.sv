// Wraps the top-level bench for the idle-power measurement: the bench runs
// unchanged, and this wrapper writes the switching activity of the design
// under test to the file that +saif= names.
module power_top;
  ncp_rx_tb u_tb ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $display("power_top: no +saif= file given");
      $fatal(1);
    end
    $dumpfile(saif_file);
    $dumpvars(0, u_tb.dut);
  end

  // a line every 2 us of simulated time, so that a slow run shows its progress
  initial forever begin
    #2us;
    $display("power_top: %0t", $realtime);
  end
endmodule
