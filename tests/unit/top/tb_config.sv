`timescale 1ns/1ps

module tb_config;

  logic clk = 1'b0;
  logic cfg_rst = 1'b1;
  logic test_enable = 1'b0;

  logic         writer_cfg_valid = 1'b0;
  logic [31:0]  writer_cfg_word = 32'd0;
  logic         cfg_word_ready;
  logic         writer_cfg_drop = 1'b0;
  logic [3:0]   cfg_sub_mask;
  logic [1:0]   cfg_ncp_mod;
  logic [3:0]   cfg_max_iter;
  logic         cfg_plc_enable;
  logic         cfg_plc_restart;
  logic         cfg_soft_reset;
  logic         cfg_tab_valid;
  logic [1:0]   cfg_tab_profile;
  logic [7:0]   cfg_tab_row;
  logic [1:0]   cfg_tab_quarter;
  logic [31:0]  cfg_tab_word;
  logic         cfg_stat_valid;
  logic [199:0] cfg_stat_data;
  logic [15:0]  cfg_stat_tag;
  logic         cfg_stat_ready = 1'b0;

  config_unit dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int restarts = 0;
  int soft_resets = 0;
  int table_words = 0;

  task automatic check(logic condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // the bench drives and samples on the falling edge, away from the unit's rising edge
  task automatic send(logic [31:0] word);
    logic ready_seen;
    @(negedge clk);
    writer_cfg_valid = 1'b1;
    writer_cfg_word = word;
    do begin
      ready_seen = cfg_word_ready;
      @(negedge clk);
    end while (!ready_seen);
    writer_cfg_valid = 1'b0;
  endtask

  task automatic drop();
    @(negedge clk);
    writer_cfg_drop = 1'b1;
    @(negedge clk);
    writer_cfg_drop = 1'b0;
  endtask

  // expected table words in order
  logic [43:0] expect_tab [$];

  always @(negedge clk) begin
    if (cfg_plc_restart)
      restarts++;
    if (cfg_soft_reset)
      soft_resets++;
    if (cfg_tab_valid) begin
      table_words++;
      check({cfg_tab_profile, cfg_tab_row, cfg_tab_quarter, cfg_tab_word} === expect_tab.pop_front(), "table word");
    end
  end

  logic [199:0] status;

  task automatic request_status();
    send(32'h3000_0000);
    cfg_stat_ready = 1'b0;
    repeat (3) @(negedge clk);
    check(cfg_stat_valid && !cfg_word_ready, "status beat pending and words held");
    check(cfg_stat_tag === 16'hf000, "status tag");
    status = cfg_stat_data;
    cfg_stat_ready = 1'b1;
    @(negedge clk);
    cfg_stat_ready = 1'b0;
    @(negedge clk);
    check(!cfg_stat_valid && cfg_word_ready, "status beat taken");
  endtask

  initial begin
    repeat (3) @(negedge clk);
    cfg_rst = 1'b0;
    @(negedge clk);

    // reset values
    check(cfg_sub_mask == 0 && cfg_ncp_mod == 0 && cfg_max_iter == 8 && cfg_plc_enable == 1, "reset values");
    request_status();
    check(status === {136'd0, 16'd0, 16'd0, 32'h0000_1800}, "status after reset");

    // register 0 write, all fields
    send(32'h1000_0001);
    send(32'h8000_0337);
    repeat (2) @(negedge clk);
    check(cfg_sub_mask == 4'h7 && cfg_ncp_mod == 2'd3 - 2'd3 && cfg_max_iter == 4'd3 && cfg_plc_enable == 0, "register 0 fields, 3 taken as QPSK");
    check(soft_resets == 1, "soft reset pulse");
    request_status();
    check(status[31:0] === 32'h0000_0337, "register 0 reads back without the soft reset bit");

    // iteration limit 0 taken as 1, modulation 2
    send(32'h1000_0001);
    send(32'h0000_1025);
    repeat (2) @(negedge clk);
    check(cfg_max_iter == 4'd1 && cfg_ncp_mod == 2'd2 && cfg_sub_mask == 4'd5 && cfg_plc_enable, "limit 0 and 64-QAM");

    // register 1 restarts the PLC, register 7 is an error, extra payload skipped
    send(32'h1001_0001);
    send(32'h1234_5678);
    send(32'h1007_0001);
    send(32'h0000_0000);
    send(32'h1000_0003);
    send(32'h0000_0f21);
    send(32'h0000_00ff);
    send(32'h0000_00ff);
    repeat (2) @(negedge clk);
    check(restarts == 1, "register 1 restart");
    check(cfg_sub_mask == 4'h1 && cfg_max_iter == 4'hf && cfg_ncp_mod == 2'd2, "only the first payload word written");

    // table write of six words from row 254 of profile 2, wrapping to row 0
    send(32'h2_2fe_0006);
    for (int j = 0; j < 6; j++) begin
      logic [7:0] row;
      row = 8'hfe + 8'(j / 4);
      expect_tab.push_back({2'd2, row, 2'(j % 4), 32'hc0de_0000 | j});
      send(32'hc0de_0000 | j);
    end

    // unknown opcode skips its words as errors, a status request skips its payload
    send(32'h7abc_0002);
    send(32'h0000_0001);
    send(32'h0000_0002);
    send(32'h3000_0001);
    cfg_stat_ready = 1'b1;
    repeat (2) @(negedge clk);
    cfg_stat_ready = 1'b0;
    send(32'h0000_0003);

    // header with count 0 makes the next word a header
    send(32'h1000_0000);
    send(32'h1000_0001);
    send(32'h0000_0002);
    repeat (2) @(negedge clk);
    check(cfg_sub_mask == 4'h2, "count 0 header then a register write");

    // dropped words count as errors
    drop();
    drop();
    request_status();
    check(status[47:32] == 16'd5, $sformatf("errors %0d, expected 5", status[47:32]));
    check(status[63:48] == 16'd6, $sformatf("table words %0d, expected 6", status[63:48]));
    check(table_words == 6 && expect_tab.size() == 0, "table words delivered");

    // soft reset keeps everything here, cfg_rst clears it
    send(32'h1000_0001);
    send(32'h8000_0802);
    repeat (2) @(negedge clk);
    check(soft_resets == 2 && cfg_sub_mask == 4'h2 && cfg_max_iter == 4'h8, "soft reset with a write keeps the written fields");
    cfg_rst = 1'b1;
    @(negedge clk);
    cfg_rst = 1'b0;
    @(negedge clk);
    request_status();
    check(status === {136'd0, 16'd0, 16'd0, 32'h0000_1800}, "status after cfg_rst");

    if (errors == 0)
      $display("configuration test passed");
    else
      $error("configuration test failed with %0d errors", errors);
    $finish;
  end

endmodule
