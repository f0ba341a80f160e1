`timescale 1ns/1ps

module tb_writer;

  logic clk = 1'b0;
  logic dp_rst = 1'b1;
  logic cfg_rst = 1'b1;
  logic port_block = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_type = 2'd0;
  logic [31:0]  in_data = 32'd0;
  logic         writer_wr_req;
  logic [10:0]  writer_wr_word;
  logic [127:0] writer_wr_data;
  logic         writer_sym_valid;
  logic [11:0]  writer_sym_base;
  logic [12:0]  writer_sym_nsc;
  logic [3:0]   writer_sym_mask;
  logic         ncp_sym_ready = 1'b0;
  logic         writer_plc_valid;
  logic [23:0]  writer_plc_sc;
  logic         writer_cfg_valid;
  logic [31:0]  writer_cfg_word;
  logic         cfg_word_ready = 1'b0;
  logic         writer_cfg_drop;
  logic [3:0]   cfg_sub_mask = 4'd0;
  logic [11:0]  ncp_done_word = 12'd0;
  logic         ncp_pq_low_valid = 1'b0;
  logic [11:0]  ncp_pq_low_word = 12'd0;
  logic         ext_hold_valid = 1'b0;
  logic [11:0]  ext_hold_word = 12'd0;

  symbol_writer dut (
    .clk             (clk),
    .test_enable     (1'b0),
    .dp_rst          (dp_rst),
    .cfg_rst         (cfg_rst),
    .rst_rx_n        (1'b1),
    .port_block      (port_block),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_type         (in_type),
    .in_data         (in_data),
    .writer_wr_req   (writer_wr_req),
    .writer_wr_word  (writer_wr_word),
    .writer_wr_data  (writer_wr_data),
    .writer_sym_valid(writer_sym_valid),
    .writer_sym_base (writer_sym_base),
    .writer_sym_nsc  (writer_sym_nsc),
    .writer_sym_mask (writer_sym_mask),
    .ncp_sym_ready   (ncp_sym_ready),
    .writer_plc_valid(writer_plc_valid),
    .writer_plc_sc   (writer_plc_sc),
    .ncp_plc_hold    (1'b0),
    .cfg_plc_restart (1'b0),
    .writer_cfg_valid(writer_cfg_valid),
    .writer_cfg_word (writer_cfg_word),
    .cfg_word_ready  (cfg_word_ready),
    .writer_cfg_drop (writer_cfg_drop),
    .cfg_sub_mask    (cfg_sub_mask),
    .ncp_done_word   (ncp_done_word),
    .ncp_pq_low_valid(ncp_pq_low_valid),
    .ncp_pq_low_word (ncp_pq_low_word),
    .ext_hold_valid  (ext_hold_valid),
    .ext_hold_word   (ext_hold_word),
    .on_ext          (1'b0)
  );

  always #0.5 clk = ~clk;

  int unsigned lcg = 32'h2468_ace1;

  function automatic int unsigned next_random(int unsigned range);
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return (lcg >> 8) % range;
  endfunction

  // stimulus and expected results, built in stream order
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
  } word_t;

  typedef struct packed {
    logic [11:0] base;
    logic [12:0] nsc;
    logic [3:0]  mask;
  } job_t;

  word_t       stream [$];
  logic [127:0] expect_writes [$];
  job_t        expect_jobs [$];
  logic [23:0] expect_plc [$];
  logic [31:0] expect_cfg [$];
  int          expect_drops = 0;

  logic [11:0] model_ptr = 12'd0;
  logic [3:0]  model_mask = 4'd0;

  task automatic add_symbol(int count);
    logic [124:0] word;
    int slot;
    word = '0;
    slot = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] data;
      logic [1:0] class_bits;
      data = {6'(next_random(64)), 2'(next_random(4)), 24'(next_random(1 << 24))};
      class_bits = data[25:24];
      stream.push_back({2'd0, data});
      word[25*slot +: 25] = {class_bits != 2'd0, data[23:0]};
      if (class_bits == 2'd1)
        expect_plc.push_back(data[23:0]);
      slot++;
      if (slot == 5) begin
        expect_writes.push_back({3'd0, word});
        slot = 0;
        word = '0;
      end
    end
    if (slot != 0) begin
      for (int p = slot; p < 5; p++)
        word[25*p +: 25] = {1'b1, 24'd0};
      expect_writes.push_back({3'd0, word});
    end
    if (count != 0)
      expect_jobs.push_back({model_ptr, 13'(count), model_mask});
    model_ptr += 12'((count + 4) / 5);
    stream.push_back({2'd1, next_random(1 << 30)});
  endtask

  task automatic add_config(logic [31:0] data);
    stream.push_back({2'd2, data});
    expect_cfg.push_back(data);
    model_mask = data[3:0];
  endtask

  task automatic add_config_inside(int head_count, int tail_count);
    // a configuration word between subcarriers of one symbol is dropped
    int start;
    start = stream.size();
    add_symbol(head_count + tail_count);
    stream.insert(start + head_count, {2'd2, 32'hdead_0000 | next_random(256)});
    expect_drops++;
  endtask

  // input driver with random gaps
  int sent = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      sent++;
      void'(stream.pop_front());
    end
    if (stream.size() != 0 && next_random(4) != 0) begin
      in_valid <= 1'b1;
      in_type <= stream[0].kind;
      in_data <= stream[0].data;
    end else if (!(in_valid && !in_ready)) begin
      in_valid <= 1'b0;
    end
  end

  // a held word must stay on the port, so the driver only moves after a transfer
  always @(posedge clk)
    if (in_valid && !in_ready && stream.size() != 0 && {in_type, in_data} != {stream[0].kind, stream[0].data})
      $error("input word changed while held");

  // port_block forces in_ready low
  always @(negedge clk)
    if (port_block && in_ready)
      $error("in_ready high while port_block");

  // decoder side: takes jobs after a delay and releases their words later
  int errors = 0;
  int writes_seen = 0;
  int jobs_seen = 0;
  int plc_seen = 0;
  int cfg_seen = 0;
  int drops_seen = 0;
  logic [11:0] write_count = 12'd0;
  logic [11:0] done_target = 12'd0;
  int release_delay = 0;
  logic slow_release = 1'b0;
  logic [11:0] job_end [$];

  always @(posedge clk) begin
    ncp_sym_ready <= next_random(3) == 0;
    if (writer_sym_valid && ncp_sym_ready) begin
      job_t expected;
      jobs_seen++;
      expected = expect_jobs.pop_front();
      if ({writer_sym_base, writer_sym_nsc, writer_sym_mask} !== expected) begin
        $error("job %0d: base %0d nsc %0d mask %h, expected %0d %0d %h", jobs_seen,
               writer_sym_base, writer_sym_nsc, writer_sym_mask, expected.base, expected.nsc, expected.mask);
        errors++;
      end
      job_end.push_back(writer_sym_base + 12'((writer_sym_nsc + 13'd4) / 13'd5));
    end
    if (job_end.size() != 0) begin
      release_delay++;
      if (release_delay > (slow_release ? 20000 : 20)) begin
        ncp_done_word <= job_end.pop_front();
        release_delay = 0;
      end
    end
  end

  // the extractor side holds a word behind the decoder now and then
  always @(posedge clk) begin
    if (next_random(50) == 0) begin
      // a new hold never lies behind the decoder's released end
      ext_hold_valid <= ~ext_hold_valid;
      ext_hold_word <= ncp_done_word;
    end
    if (next_random(70) == 0) begin
      ncp_pq_low_valid <= ~ncp_pq_low_valid;
      ncp_pq_low_word <= ncp_done_word;
    end
  end

  // writes: order, data and never into an unreleased word
  logic [11:0] released;

  always_comb begin
    released = ncp_done_word;
    if (ext_hold_valid && 12'(ext_hold_word - dut.release_ptr) < 12'(released - dut.release_ptr))
      released = ext_hold_word;
    if (ncp_pq_low_valid && 12'(ncp_pq_low_word - dut.release_ptr) < 12'(released - dut.release_ptr))
      released = ncp_pq_low_word;
  end

  always @(posedge clk) begin
    if (writer_wr_req) begin
      logic [127:0] expected;
      writes_seen++;
      expected = expect_writes.pop_front();
      if (writer_wr_word !== write_count[10:0] || writer_wr_data !== expected) begin
        $error("write %0d to word %0d: %h, expected word %0d %h", writes_seen, writer_wr_word,
               writer_wr_data, write_count[10:0], expected);
        errors++;
      end
      if (12'(write_count - dut.release_ptr) >= 12'd2048 && write_count != dut.release_ptr) begin
        $error("write to word %0d overruns release pointer %0d", write_count, dut.release_ptr);
        errors++;
      end
      write_count <= write_count + 12'd1;
    end
    if (writer_plc_valid) begin
      plc_seen++;
      if (writer_plc_sc !== expect_plc.pop_front()) begin
        $error("PLC tap %0d wrong", plc_seen);
        errors++;
      end
    end
    if (writer_cfg_drop)
      drops_seen++;
  end

  // configuration words leave only when every earlier word is released
  always @(posedge clk) begin
    cfg_word_ready <= next_random(2) == 0;
    if (writer_cfg_valid && cfg_word_ready) begin
      cfg_seen++;
      if (writer_cfg_word !== expect_cfg.pop_front()) begin
        $error("configuration word %0d wrong", cfg_seen);
        errors++;
      end
      cfg_sub_mask <= writer_cfg_word[3:0];
    end
  end

  logic cfg_valid_last = 1'b0;

  always @(posedge clk) begin
    cfg_valid_last <= writer_cfg_valid;
    if (writer_cfg_valid && !cfg_valid_last && dut.release_ptr != write_count) begin
      $error("configuration word passed with release pointer %0d behind %0d", dut.release_ptr, write_count);
      errors++;
    end
  end

  // release pointer never ahead of the earliest candidate
  always @(posedge clk)
    if (!dp_rst && 12'(released - dut.release_ptr) >= 12'd2048) begin
      $error("release pointer %0d ahead of %0d", dut.release_ptr, released);
      errors++;
    end

  int max_fill = 0;

  always @(posedge clk)
    if (12'(write_count - dut.release_ptr) > max_fill)
      max_fill = 12'(write_count - dut.release_ptr);

  initial begin
    add_config(32'h1000_0001);
    add_config(32'h0000_0005);
    for (int s = 0; s < 40; s++)
      add_symbol(1 + next_random(60));
    add_symbol(0);
    add_config_inside(7, 9);
    add_config(32'h1000_0001);
    add_config(32'h0000_000a);
    for (int s = 0; s < 4; s++)
      add_symbol(5 * (1 + next_random(4)));
    add_symbol(7680);
    add_symbol(7680);
    add_config(32'h3000_0000);
    add_symbol(3000);
    add_config_inside(1, 1);
    for (int s = 0; s < 20; s++)
      add_symbol(1 + next_random(12));

    repeat (5) @(posedge clk);
    cfg_rst <= 1'b0;
    dp_rst <= 1'b0;

    fork
      begin
        // slow release while the two full symbols pass fills the buffer
        wait (jobs_seen >= 45);
        slow_release = 1'b1;
        wait (jobs_seen >= 48);
        slow_release = 1'b0;
      end
      begin
        repeat (200) begin
          repeat (next_random(400)) @(posedge clk);
          port_block <= 1'b1;
          repeat (1 + next_random(8)) @(posedge clk);
          port_block <= 1'b0;
        end
      end
    join_none

    fork
      wait (stream.size() == 0 && expect_jobs.size() == 0 && expect_cfg.size() == 0);
      begin
        #2000000;
        $error("timeout with %0d words left", stream.size());
        errors++;
      end
    join_any
    repeat (50) @(posedge clk);

    if (expect_writes.size() != 0 || expect_plc.size() != 0 || drops_seen != expect_drops) begin
      $error("left over: %0d writes, %0d PLC, drops %0d of %0d", expect_writes.size(), expect_plc.size(),
             drops_seen, expect_drops);
      errors++;
    end
    $display("writer: %0d words in, %0d writes, %0d jobs, %0d PLC, %0d configuration words, %0d drops, peak fill %0d words",
             sent, writes_seen, jobs_seen, plc_seen, cfg_seen, drops_seen, max_fill);
    if (max_fill != 2048) begin
      $error("buffer never filled, peak %0d words", max_fill);
      errors++;
    end
    if (errors != 0)
      $error("writer test failed with %0d errors", errors);
    else
      $display("writer test passed");
    $finish;
  end

endmodule
