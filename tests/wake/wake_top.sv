`timescale 1ns/1ps

module wake_top;
  ncp_rx_tb u_tb ();

  localparam int SWITCHES = 4;
  localparam int OFF_CYCLES = 100;

`ifdef NETLIST
  wire clk_rx = u_tb.dut.\u_clk.u_rx_or.u_cell .Y;
`else
  wire clk_rx = u_tb.dut.clk_rx;
`endif

  // switch points
  int  switch_word [SWITCHES];
  int  switch_delay [SWITCHES];
  bit  switch_resumed [SWITCHES];
  int  switch_count = 0;

  initial begin
    for (int i = 0; i < SWITCHES; i++) begin
      switch_word[i] = -1;
      switch_delay[i] = 0;
      switch_resumed[i] = 1'b0;
      void'($value$plusargs($sformatf("switch_word_%0d=%%d", i + 1), switch_word[i]));
      void'($value$plusargs($sformatf("switch_delay_%0d=%%d", i + 1), switch_delay[i]));
      if (switch_word[i] >= 0) switch_count = i + 1;
    end
  end

  // source edges that clk_rx carries
  realtime rx_rose = -1.0;
  realtime pll_rose = -1.0;
  realtime cnv_rose = -1.0;
  bit      pll_ready = 1'b0;
  bit      cnv_ready = 1'b0;
  bit      watch = 1'b0;
  bit      old_source;
  bit      dark = 1'b0;
  bit      dark_done = 1'b0;
  int      dark_edges = 0;
  int      switch_number = 0;

  always @(posedge clk_rx) begin
    rx_rose = $realtime;
    if (dark) begin
      dark = 1'b0;
      dark_done = 1'b1;
    end
  end

  // a source edge that clk_rx leaves out while in_ready was high mid-cycle would be a transfer
  // that the block never sees
  task automatic source_edge(input bit source, input bit carried, input bit ready_before);
    if (!watch) return;
    if (!carried && source == old_source && !dark && !dark_done) dark = 1'b1;
    if (dark) begin
      dark_edges++;
      if (ready_before)
        u_tb.fail($sformatf("switch %0d: in_ready high at a %s edge that clk_rx does not carry",
                            switch_number, source ? "clk_cnv" : "clk_pll"));
    end
  endtask

  always @(posedge u_tb.clk_pll) pll_rose = $realtime;
  always @(posedge u_tb.clk_cnv) cnv_rose = $realtime;

  always @(negedge u_tb.clk_pll) begin
    source_edge(1'b0, rx_rose == pll_rose, pll_ready);
    pll_ready = u_tb.in_ready !== 1'b0;
  end

  always @(negedge u_tb.clk_cnv) begin
    source_edge(1'b1, rx_rose == cnv_rose, cnv_ready);
    cnv_ready = u_tb.in_ready !== 1'b0;
  end

  always @(u_tb.in_ready)
    if (dark && u_tb.in_ready !== 1'b0)
      u_tb.fail($sformatf("switch %0d: in_ready rose while no source reaches clk_rx", switch_number));

  // wake-up points, from the RTL's own signals
  int reached_rst = 0;
  int reached_soft = 0;
  int reached_gap = 0;
  int reached_plc = 0;
  int reached_ext = 0;
  int reached_out = 0;
  int reached_tab = 0;
  int reached_switch = 0;

`ifndef NETLIST
  int off_ncp = 0;
  int off_ext = 0;
  int off_out = 0;
  int off_tab = 0;
  int quiet = 0;
  int plc_quiet = 0;
  int tab_quiet = 0;
  bit rst_wait = 1'b0;
  bit soft_wait = 1'b0;
  bit soft_held = 1'b0;
  bit pq_before = 1'b0;
  bit out_before = 1'b0;

  always @(posedge u_tb.rst_n) rst_wait = 1'b1;

  always @(posedge clk_rx) begin
    bit take;
    bit empty;
    take = u_tb.dut.in_valid === 1'b1 && u_tb.dut.in_ready === 1'b1;
    empty = !u_tb.dut.u_writer.head_valid && !u_tb.dut.u_writer.skid_valid;
    off_ncp = u_tb.dut.on_ncp ? 0 : off_ncp + 1;
    off_ext = u_tb.dut.on_ext ? 0 : off_ext + 1;
    off_out = u_tb.dut.on_out ? 0 : off_out + 1;
    off_tab = u_tb.dut.on_tab ? 0 : off_tab + 1;
    quiet = quiet + 1;
    plc_quiet = plc_quiet + 1;
    tab_quiet = tab_quiet + 1;

    if (rst_wait && u_tb.dut.in_ready === 1'b1) begin
      rst_wait = 1'b0;
      if (take) reached_rst++;
    end

    if (!u_tb.dut.rst_rx_n) begin
      soft_wait = 1'b0;
      soft_held = 1'b0;
    end
    if (u_tb.dut.cfg_soft_reset === 1'b1 && u_tb.dut.rst_rx_n) soft_wait = 1'b1;
    if (soft_wait && u_tb.dut.dp_rst) soft_held = 1'b1;
    if (soft_held && !u_tb.dut.dp_rst && u_tb.dut.in_ready === 1'b1) begin
      soft_wait = 1'b0;
      soft_held = 1'b0;
      if (take && empty) reached_soft++;
    end

    if (take && empty && quiet >= OFF_CYCLES && off_ncp >= OFF_CYCLES && off_ext >= OFF_CYCLES
        && off_out >= OFF_CYCLES && off_tab >= OFF_CYCLES)
      reached_gap++;
    if (u_tb.dut.writer_plc_valid && off_ncp >= OFF_CYCLES && plc_quiet >= OFF_CYCLES) reached_plc++;
    if (u_tb.dut.ncp_pq_valid && !pq_before && off_ext >= OFF_CYCLES) reached_ext++;
    if (u_tb.dut.out_req && !out_before && off_out >= OFF_CYCLES) reached_out++;
    if (u_tb.dut.cfg_tab_valid && off_tab >= OFF_CYCLES && tab_quiet >= OFF_CYCLES) reached_tab++;
    pq_before = u_tb.dut.ncp_pq_valid;
    out_before = u_tb.dut.out_req;
    if (take) quiet = 0;
    if (u_tb.dut.writer_plc_valid) plc_quiet = 0;
    if (u_tb.dut.cfg_tab_valid) tab_quiet = 0;
  end

  function automatic bit writer_idle();
    return !u_tb.dut.u_writer.head_valid && !u_tb.dut.u_writer.skid_valid && !u_tb.dut.u_writer.in_symbol
           && !u_tb.dut.writer_sym_valid && !u_tb.dut.writer_cfg_valid && !u_tb.dut.writer_wr_req;
  endfunction

  function automatic string state();
    return $sformatf("writer %s, roots ncp %0d ext %0d out %0d tab %0d", writer_idle() ? "idle" : "busy",
                     u_tb.dut.on_ncp, u_tb.dut.on_ext, u_tb.dut.on_out, u_tb.dut.on_tab);
  endfunction
`else
  function automatic bit writer_idle();
    return 1'b0;
  endfunction

  function automatic string state();
    return "writer and roots not read on the netlist";
  endfunction
`endif

  // each switch waits for its word's gap, and for its delay into that gap
  initial begin
    wait (u_tb.in_on);
    for (int i = 0; i < switch_count; i++) begin
      bit target;
      wait (u_tb.in_index >= switch_word[i] || u_tb.finished);
      if (u_tb.finished) break;
      repeat (switch_delay[i]) @(posedge u_tb.in_clk);
      if (u_tb.in_index != switch_word[i] || u_tb.in_valid)
        u_tb.fail($sformatf("switch %0d: word %0d was offered before the switch", i + 1, switch_word[i]));
      if (u_tb.finished) break;

      switch_number = i + 1;
      target = !u_tb.clk_sel;
      old_source = u_tb.clk_sel_ack;
      if (writer_idle()) reached_switch++;
      $display("wake: switch %0d to %s at word %0d, %s", i + 1, target ? "clk_cnv" : "clk_pll", switch_word[i], state());
      dark = 1'b0;
      dark_done = 1'b0;
      dark_edges = 0;
      watch = 1'b1;
      u_tb.switch_clock(4 * i);
      watch = 1'b0;
      u_tb.phase = "traffic";
      if (u_tb.finished) break;
      if (!dark_done) u_tb.fail($sformatf("switch %0d: no source edge without clk_rx", i + 1));
      $display("wake: switch %0d: in_ready low through %0d source edges without clk_rx", i + 1, dark_edges);

      wait (u_tb.in_index > switch_word[i] || u_tb.finished);
      switch_resumed[i] = u_tb.in_index > switch_word[i];
    end
  end

  // verdict on the switches and the wake-up points, before the bench's own
  initial begin : verdict
    string line;
    string missing;
    int need;
    wait (u_tb.draining || u_tb.finished);
    if (u_tb.finished) disable verdict;

    for (int i = 0; i < switch_count; i++)
      if (!switch_resumed[i]) u_tb.fail($sformatf("switch %0d: no word taken after it", i + 1));

    line = $sformatf("rst %0d soft %0d gap %0d plc %0d ext %0d out %0d tab %0d switch %0d", reached_rst, reached_soft,
                     reached_gap, reached_plc, reached_ext, reached_out, reached_tab, reached_switch);
`ifdef NETLIST
    $display("wake reach: not measured on the netlist, whose registers are renamed");
`else
    $display("wake reach: %s", line);
    missing = "";
    if ($value$plusargs("need_rst=%d", need) && reached_rst < need) missing = {missing, " rst"};
    if ($value$plusargs("need_soft=%d", need) && reached_soft < need) missing = {missing, " soft"};
    if ($value$plusargs("need_gap=%d", need) && reached_gap < need) missing = {missing, " gap"};
    if ($value$plusargs("need_plc=%d", need) && reached_plc < need) missing = {missing, " plc"};
    if ($value$plusargs("need_ext=%d", need) && reached_ext < need) missing = {missing, " ext"};
    if ($value$plusargs("need_out=%d", need) && reached_out < need) missing = {missing, " out"};
    if ($value$plusargs("need_tab=%d", need) && reached_tab < need) missing = {missing, " tab"};
    if ($value$plusargs("need_switch=%d", need) && reached_switch < need) missing = {missing, " switch"};
    if (missing != "") u_tb.fail({"wake-up points not reached:", missing, " (", line, ")"});
`endif
  end
endmodule
