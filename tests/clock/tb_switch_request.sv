`timescale 1ps/1fs

module tb_switch_request;

  localparam realtime MIN_PULSE = 406.9;
  localparam realtime SWITCH_LIMIT = 6 * 2441.4;
  localparam realtime SETTLE_TIMEOUT = 200000.0;
  localparam int BOUNCE_RUNS = 16;
  localparam int RANDOM_RUNS = 32;
  localparam int RESET_RUNS = 16;
  localparam int SWEEP_STEPS = 101;
  localparam realtime SWEEP_STEP = 100.0;
  localparam int SWEEP_TRIALS = 8;
  localparam int MAX_SWITCHES = 64;
  localparam int MAX_SELECTS = 256;

  logic clk_pll = 1'b0;
  logic clk_cnv = 1'b0;
  logic clk_sel = 1'b0;
  logic rst_n = 1'b0;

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
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_type    (2'd0),
    .in_data    (32'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_llr    (out_llr),
    .out_tag    (out_tag)
  );

  // the source gates and the root OR in both views
  wire clk_rx;
  wire pll_gclk;
  wire cnv_gclk;
`ifdef NETLIST
  assign clk_rx = dut.\u_clk.u_rx_or.u_cell .Y;
  assign pll_gclk = dut.\u_clk.u_pll_gate.u_cell .GCLK;
  assign cnv_gclk = dut.\u_clk.u_cnv_gate.u_cell .GCLK;
`else
  assign clk_rx = dut.u_clk.clk_rx;
  assign pll_gclk = dut.u_clk.pll_gclk;
  assign cnv_gclk = dut.u_clk.cnv_gclk;
`endif

  // repeatable random numbers in any simulator
  int unsigned lcg;

  function automatic int unsigned next_random(int unsigned range);
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return (lcg >> 8) % range;
  endfunction

  function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * real'(next_random(1000001)) / 1.0e6;
  endfunction

  // sources, restarted with new periods and phases while rst_n is low
  realtime pll_half = 406.9;
  realtime cnv_half = 1220.7;
  realtime pll_delay = 0.0;
  realtime cnv_delay = 0.0;
  logic sources_on = 1'b0;

  initial forever begin
    clk_pll = 1'b0;
    wait (sources_on);
    #(pll_delay);
    while (sources_on) begin
      clk_pll = 1'b1;
      #(pll_half);
      clk_pll = 1'b0;
      #(pll_half);
    end
  end

  initial forever begin
    clk_cnv = 1'b0;
    wait (sources_on);
    #(cnv_delay);
    while (sources_on) begin
      clk_cnv = 1'b1;
      #(cnv_half);
      clk_cnv = 1'b0;
      #(cnv_half);
    end
  end

  function automatic realtime period_of(int source);
    return source == 1 ? 2.0 * cnv_half : 2.0 * pll_half;
  endfunction

  function automatic string name_of(int source);
    return source == 1 ? "clk_cnv" : "clk_pll";
  endfunction

  // clk_sel changes of the current run
  realtime select_at [MAX_SELECTS];
  logic select_value [MAX_SELECTS];
  int selects = 0;

  task automatic set_select(logic value);
    clk_sel = value;
    if (selects < MAX_SELECTS) begin
      select_at[selects] = $realtime;
      select_value[selects] = value;
      selects++;
    end
  endtask

  function automatic realtime last_select(int source, realtime latest);
    for (int k = selects - 1; k >= 0; k--)
      if (select_value[k] == 1'(source) && select_at[k] <= latest)
        return select_at[k];
    return -1.0;
  endfunction

  // statistics of the current run
  realtime min_high;
  realtime min_low;
  int overlaps;
  int strays;
  int short_stints;
  int fewest_edges;
  int switches;
  realtime switch_anchor [MAX_SWITCHES];
  realtime switch_request [MAX_SWITCHES];
  realtime switch_start [MAX_SWITCHES];
  realtime switch_edge [MAX_SWITCHES];
  realtime switch_ack [MAX_SWITCHES];
  int switch_to [MAX_SWITCHES];
  int ack_wait = -1;
  realtime ack_changed_at = -1.0;

  function automatic void clear_run();
    min_high = 1.0e9;
    min_low = 1.0e9;
    overlaps = 0;
    strays = 0;
    short_stints = 0;
    fewest_edges = 1000000;
    switches = 0;
    ack_wait = -1;
  endfunction

  // both gates passing a pulse at once
  realtime pll_rise_at = -1.0;
  realtime cnv_rise_at = -1.0;
  realtime pll_gate_rise_at = -1.0;
  realtime cnv_gate_rise_at = -1.0;
  logic monitor_on = 1'b0;

  always @(posedge clk_pll)
    pll_rise_at = $realtime;

  always @(posedge clk_cnv)
    cnv_rise_at = $realtime;

  always @(posedge pll_gclk) begin
    pll_gate_rise_at = $realtime;
    if (monitor_on && cnv_gclk === 1'b1)
      overlaps++;
  end

  always @(posedge cnv_gclk) begin
    cnv_gate_rise_at = $realtime;
    if (monitor_on && pll_gclk === 1'b1)
      overlaps++;
  end

  // stints of each source on clk_rx
  int current = -1;
  int stint_edges = 0;
  realtime stint_last;
  realtime stint_previous;
  realtime stint_fourth;

  function automatic void start_stint(int source, realtime now);
    current = source;
    stint_edges = 1;
    stint_last = now;
    stint_previous = -1.0;
    stint_fourth = -1.0;
  endfunction

  // a switch counts from the later of the fourth edge of the old source and the last clk_sel
  // change to the new one before the old source's last but one edge, which took the request
  function automatic void complete_switch(int source, realtime now);
    realtime taken;
    int n;
    if (stint_edges < 5)
      short_stints++;
    if (stint_edges < fewest_edges)
      fewest_edges = stint_edges;
    if (switches >= MAX_SWITCHES) begin
      switches++;
      return;
    end
    n = switches;
    taken = stint_edges >= 2 ? stint_previous : stint_last;
    switch_to[n] = source;
    switch_anchor[n] = stint_edges >= 4 ? stint_fourth : stint_last;
    switch_request[n] = last_select(source, taken);
    switch_start[n] = switch_request[n] > switch_anchor[n] ? switch_request[n] : switch_anchor[n];
    switch_edge[n] = now;
    switch_ack[n] = -1.0;
    if (clk_sel_ack === 1'(source))
      switch_ack[n] = ack_changed_at;
    else
      ack_wait = n;
    switches++;
  endfunction

  always @(clk_sel_ack) begin
    ack_changed_at = $realtime;
    if (ack_wait >= 0 && clk_sel_ack === 1'(switch_to[ack_wait])) begin
      switch_ack[ack_wait] = $realtime;
      ack_wait = -1;
    end
  end

  // pulse widths and the source of every clk_rx rise
  realtime rx_rise_at = -1.0;
  realtime rx_fall_at = -1.0;

  always @(posedge rst_n) begin
    rx_rise_at = -1.0;
    rx_fall_at = -1.0;
    current = -1;
    monitor_on = 1'b1;
  end

  always @(negedge rst_n)
    monitor_on = 1'b0;

  always @(negedge clk_rx) begin
    if (monitor_on && rx_rise_at >= 0.0 && $realtime - rx_rise_at < min_high)
      min_high = $realtime - rx_rise_at;
    rx_fall_at = $realtime;
  end

  always @(posedge clk_rx) begin
    realtime now;
    now = $realtime;
    if (monitor_on && rx_fall_at >= 0.0 && now - rx_fall_at < min_low)
      min_low = now - rx_fall_at;
    rx_rise_at = now;
    #0.001;
    if (monitor_on) begin
      int source;
      if (pll_rise_at == now && pll_gate_rise_at == now)
        source = 0;
      else if (cnv_rise_at == now && cnv_gate_rise_at == now)
        source = 1;
      else
        source = -1;
      if (source < 0)
        strays++;
      else if (current < 0)
        start_stint(source, now);
      else if (source == current) begin
        stint_edges++;
        stint_previous = stint_last;
        stint_last = now;
        if (stint_edges == 4)
          stint_fourth = now;
      end else begin
        complete_switch(source, now);
        start_stint(source, now);
      end
    end
  end

  // reset with new source periods and phases
  task automatic reset_block(logic select);
    rst_n = 1'b0;
    sources_on = 1'b0;
    #3000.0;
    pll_half = random_time(812.0, 818.0) / 2.0;
    cnv_half = random_time(2432.0, 2450.0) / 2.0;
    pll_delay = random_time(0.0, 2.0 * pll_half);
    cnv_delay = random_time(0.0, 2.0 * cnv_half);
    selects = 0;
    set_select(select);
    sources_on = 1'b1;
    #(random_time(3000.0, 6000.0));
    clear_run();
    rst_n = 1'b1;
  endtask

  // the selected source drives clk_rx, the ack follows it and the ports are open again
  task automatic settle(output logic settled);
    realtime latest;
    latest = $realtime + SETTLE_TIMEOUT;
    settled = 1'b0;
    while (!settled && $realtime < latest) begin
      #100.0;
      settled = clk_sel_ack === clk_sel && current == int'(clk_sel) && stint_edges >= 8 && in_ready === 1'b1;
    end
  endtask

  task automatic start_on(logic select, output logic started);
    reset_block(select);
    settle(started);
  endtask

  // verdict of one run, from its switches and its pulses
  realtime longest;
  realtime longest_ack;
  int slow;
  int no_ack;
  int unrequested;

  function automatic void judge_switches();
    longest = 0.0;
    longest_ack = 0.0;
    slow = 0;
    no_ack = 0;
    unrequested = 0;
    for (int n = 0; n < switches && n < MAX_SWITCHES; n++) begin
      if (switch_request[n] < 0.0)
        unrequested++;
      if (switch_edge[n] - switch_start[n] > longest)
        longest = switch_edge[n] - switch_start[n];
      if (switch_ack[n] < 0.0)
        no_ack++;
      else if (switch_ack[n] - switch_start[n] > longest_ack)
        longest_ack = switch_ack[n] - switch_start[n];
    end
    if (longest > SWITCH_LIMIT || longest_ack > SWITCH_LIMIT)
      slow = 1;
  endfunction

  // the sources run off their nominal periods, so a pulse is judged against this run's own half clk_pll period
  function automatic logic narrow();
    realtime limit;
    limit = pll_half < MIN_PULSE ? pll_half : MIN_PULSE;
    return min_high < limit - 0.01 || min_low < limit - 0.01;
  endfunction

  function automatic string verdict(logic settled);
    judge_switches();
    if (!settled)
      return "FAIL not settled";
    if (overlaps != 0)
      return "FAIL overlap";
    if (narrow())
      return "FAIL narrow pulse";
    if (strays != 0)
      return "FAIL stray edge";
    if (unrequested != 0)
      return "FAIL unrequested switch";
    if (no_ack != 0)
      return "FAIL no ack";
    if (short_stints != 0)
      return "FAIL under five edges";
    if (slow != 0)
      return "FAIL slow";
    return "pass";
  endfunction

  int case_failures [4];
  int case_slow [4];
  string case_name [4] = '{"a", "b", "c", "d"};

  function automatic void count_result(int which, string result);
    if (result != "pass")
      case_failures[which]++;
    if (result == "FAIL slow")
      case_slow[which]++;
  endfunction

  // cases a and b: clk_sel returns while the switch it asked for is under way
  task automatic bounce_case(int which, logic from);
    $display("case %s: on %s, clk_sel changes and returns 0.2 to 10.5 ns after in_ready falls", case_name[which],
             name_of(int'(from)));
    $display("run  pll (ps)  cnv (ps)  back after (ps)  first (ps)  ack to ack (ps)  second from  to clk_rx (ps)  to ack (ps)  result");
    for (int run = 0; run < BOUNCE_RUNS; run++) begin
      logic settled;
      realtime dropped_at;
      realtime back_after;
      string result;
      string basis;
      start_on(from, settled);
      if (!settled) begin
        $display("%3d  no start on %s after reset", run, name_of(int'(from)));
        case_failures[which]++;
        continue;
      end
      clear_run();
      #(random_time(0.0, 2.0 * cnv_half));
      set_select(~from);
      dropped_at = -1.0;
      fork
        begin
          wait (in_ready !== 1'b1);
          dropped_at = $realtime;
        end
        #(SETTLE_TIMEOUT);
      join_any
      disable fork;
      back_after = random_time(200.0, 10500.0);
      #(back_after);
      set_select(from);
      settle(settled);
      result = verdict(settled);
      if (dropped_at < 0.0)
        result = "FAIL request not taken";
      else if (result == "pass" && switches != 2)
        result = $sformatf("FAIL %0d switches", switches);
      count_result(which, result);
      if (switches >= 2) begin
        basis = switch_request[1] > switch_anchor[1] ? "clk_sel" : "4th edge";
        $display("%3d  %8.1f  %8.1f  %15.1f  %10.1f  %15.1f  %11s  %14.1f  %11.1f  %s", run, 2.0 * pll_half,
                 2.0 * cnv_half, back_after, switch_edge[0] - switch_start[0], switch_ack[1] - switch_ack[0], basis,
                 switch_edge[1] - switch_start[1], switch_ack[1] - switch_start[1], result);
      end else
        $display("%3d  %8.1f  %8.1f  %15.1f  %0d switches  %s", run, 2.0 * pll_half, 2.0 * cnv_half, back_after,
                 switches, result);
    end
  endtask

  // case c: clk_sel changes at random, mostly while a switch is under way
  task automatic random_case();
    $display("case c: clk_sel changes at random during switches");
    $display("run  start    changes  switches  longest (ps)  longest ack (ps)  fewest edges  high (ps)  low (ps)  overlaps  result");
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      logic settled;
      logic from;
      int changes;
      string result;
      from = 1'(next_random(2));
      start_on(from, settled);
      if (!settled) begin
        $display("%3d  no start on %s after reset", run, name_of(int'(from)));
        case_failures[2]++;
        continue;
      end
      clear_run();
      changes = 4 + next_random(9);
      for (int k = 0; k < changes; k++) begin
        case (next_random(3))
          0: #(random_time(200.0, 16000.0));
          1: begin
            fork
              wait (in_ready !== 1'b1);
              #(30000.0);
            join_any
            disable fork;
            #(random_time(200.0, 12000.0));
          end
          default: begin
            logic ack_then;
            ack_then = clk_sel_ack;
            fork
              wait (clk_sel_ack !== ack_then);
              #(30000.0);
            join_any
            disable fork;
            #(random_time(0.0, 10000.0));
          end
        endcase
        set_select(~clk_sel);
      end
      settle(settled);
      result = verdict(settled);
      count_result(2, result);
      $display("%3d  %s  %7d  %8d  %12.1f  %16.1f  %12d  %9.1f  %8.1f  %8d  %s", run, name_of(int'(from)), changes,
               switches, longest, longest_ack, switches == 0 ? 0 : fewest_edges, min_high, min_low, overlaps, result);
    end
  endtask

  // case d: clk_sel changes after rst_n rises
  task automatic reset_case();
    $display("case d: clk_sel changes 4 to 4.5 cycles of the selected source after rst_n rises");
    $display("run  start    change (ps)  cycles  switches  to clk_rx (ps)  high (ps)  low (ps)  overlaps  result");
    for (int run = 0; run < RESET_RUNS; run++) begin
      logic settled;
      logic from;
      realtime change;
      string result;
      from = 1'(run % 2);
      reset_block(from);
      change = period_of(int'(from)) * random_time(4.0, 4.5);
      #(change);
      set_select(~from);
      settle(settled);
      result = verdict(settled);
      count_result(3, result);
      $display("%3d  %s  %11.1f  %6.2f  %8d  %14.1f  %9.1f  %8.1f  %8d  %s", run, name_of(int'(from)), change,
               change / period_of(int'(from)), switches, longest, min_high, min_low, overlaps, result);
    end
  endtask

  // the change times after rst_n at which both gates open, printed but not judged
  logic sweep_open [2][SWEEP_STEPS];
  int sweep_settled [2];
  int sweep_count [2];
  realtime sweep_cycles [2];

  task automatic reset_sweep();
    for (int from = 0; from < 2; from++) begin
      sweep_settled[from] = 0;
      sweep_count[from] = 0;
      sweep_cycles[from] = -1.0;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        sweep_open[from][step] = 1'b0;
        for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
          logic settled;
          logic open;
          realtime change;
          reset_block(1'(from));
          change = SWEEP_STEP * step;
          #(change);
          set_select(~1'(from));
          settle(settled);
          open = overlaps != 0 || strays != 0 || narrow();
          if (settled)
            sweep_settled[from]++;
          if (open) begin
            sweep_open[from][step] = 1'b1;
            sweep_count[from]++;
            if (change / period_of(from) > sweep_cycles[from])
              sweep_cycles[from] = change / period_of(from);
          end
        end
      end
    end

    $display("clk_sel changes 0 to %0.1f ns after rst_n rises, %0d phases each", SWEEP_STEP * (SWEEP_STEPS - 1) / 1000.0,
             SWEEP_TRIALS);
    for (int from = 0; from < 2; from++) begin
      string windows;
      int first;
      windows = "";
      first = -1;
      for (int step = 0; step <= SWEEP_STEPS; step++) begin
        logic open;
        open = step < SWEEP_STEPS && sweep_open[from][step];
        if (open && first < 0)
          first = step;
        if (!open && first >= 0) begin
          windows = {windows, $sformatf(" %0.1f-%0.1f", SWEEP_STEP * first / 1000.0, SWEEP_STEP * (step - 1) / 1000.0)};
          first = -1;
        end
      end
      if (windows == "")
        windows = " none";
      $display("start on %s: both gates open for changes at (ns)%s; %0d of %0d trials, latest %0.2f cycles of %s; %0d settled",
               name_of(from), windows, sweep_count[from], SWEEP_STEPS * SWEEP_TRIALS, sweep_cycles[from], name_of(from),
               sweep_settled[from]);
    end
  endtask

  int failures = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lcg = 32'h5a17_c0de ^ seed;
    for (int which = 0; which < 4; which++) begin
      case_failures[which] = 0;
      case_slow[which] = 0;
    end

    bounce_case(0, 1'b1);
    bounce_case(1, 1'b0);
    random_case();
    reset_case();
    reset_sweep();

    $display("seed %0d, switch limit %0.1f ps from the later of the request and the fourth edge of the old source",
             seed, SWITCH_LIMIT);
    $display("minimum clk_rx pulse limit %0.1f ps, or half the run's clk_pll period where that is shorter", MIN_PULSE);
    for (int which = 0; which < 4; which++) begin
      if (case_failures[which] != 0) begin
        $display("FAIL: case %s, %0d runs failed, %0d of them slow", case_name[which], case_failures[which],
                 case_slow[which]);
        failures += case_failures[which];
      end
    end
    if (failures != 0)
      $fatal(1, "switch request check: %0d failures", failures);
    $display("switch request check: PASS");
    $finish;
  end

endmodule
