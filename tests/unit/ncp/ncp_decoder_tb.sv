`timescale 1ns / 1ps

module ncp_decoder_tb;

  // clk_rx, and the ncp branch gated as the clock unit gates it
  logic clk_rx = 1'b0;
  logic on_ncp = 1'b0;
  logic enable_latch = 1'b0;
  logic gclk_ncp;
  logic dp_rst = 1'b1;
  logic cfg_rst = 1'b1;
  logic ncp_req;

  always #0.407 clk_rx = ~clk_rx;

  always_ff @(posedge clk_rx) begin
    on_ncp <= ncp_req || dp_rst;
  end

  always_latch begin
    if (!clk_rx) begin
      enable_latch = on_ncp;
    end
  end

  assign gclk_ncp = clk_rx & enable_latch;

  // unit ports
  logic [1:0]   cfg_ncp_mod = 2'd0;
  logic [3:0]   cfg_max_iter = 4'd8;
  logic         cfg_plc_enable = 1'b1;
  logic         cfg_plc_restart = 1'b0;
  logic         writer_sym_valid = 1'b0;
  logic [11:0]  writer_sym_base = '0;
  logic [12:0]  writer_sym_nsc = '0;
  logic [3:0]   writer_sym_mask = '0;
  logic         ncp_sym_ready;
  logic         writer_plc_valid = 1'b0;
  logic [23:0]  writer_plc_sc = '0;
  logic         ncp_rd_req;
  logic [10:0]  ncp_rd_word;
  logic         bank_ncp_rd_ready;
  logic         bank_ncp_rd_valid;
  logic [127:0] bank_ncp_rd_data;
  logic         ncp_pq_valid;
  logic [51:0]  ncp_pq_entry;
  logic         ext_pq_pop;
  logic         ncp_pq_low_valid;
  logic [11:0]  ncp_pq_low_word;
  logic [11:0]  ncp_done_word;
  logic         ncp_pkt_valid;
  logic [199:0] ncp_pkt_data;
  logic [15:0]  ncp_pkt_tag;
  logic         out_pkt_ready;

  ncp_decoder dut (
    .clk_rx            (clk_rx),
    .gclk_ncp          (gclk_ncp),
    .test_enable       (1'b0),
    .on_ncp            (on_ncp),
    .dp_rst            (dp_rst),
    .cfg_rst           (cfg_rst),
    .cfg_ncp_mod       (cfg_ncp_mod),
    .cfg_max_iter      (cfg_max_iter),
    .cfg_plc_enable    (cfg_plc_enable),
    .cfg_plc_restart   (cfg_plc_restart),
    .writer_sym_valid  (writer_sym_valid),
    .writer_sym_base   (writer_sym_base),
    .writer_sym_nsc    (writer_sym_nsc),
    .writer_sym_mask   (writer_sym_mask),
    .ncp_sym_ready     (ncp_sym_ready),
    .writer_plc_valid  (writer_plc_valid),
    .writer_plc_sc     (writer_plc_sc),
    .ncp_rd_req        (ncp_rd_req),
    .ncp_rd_word       (ncp_rd_word),
    .bank_ncp_rd_ready (bank_ncp_rd_ready),
    .bank_ncp_rd_valid (bank_ncp_rd_valid),
    .bank_ncp_rd_data  (bank_ncp_rd_data),
    .ncp_pq_valid      (ncp_pq_valid),
    .ncp_pq_entry      (ncp_pq_entry),
    .ext_pq_pop        (ext_pq_pop),
    .ncp_pq_low_valid  (ncp_pq_low_valid),
    .ncp_pq_low_word   (ncp_pq_low_word),
    .ncp_done_word     (ncp_done_word),
    .ncp_pkt_valid     (ncp_pkt_valid),
    .ncp_pkt_data      (ncp_pkt_data),
    .ncp_pkt_tag       (ncp_pkt_tag),
    .out_pkt_ready     (out_pkt_ready),
    .ncp_req           (ncp_req)
  );

  // pseudo-random stalls, repeatable from the seed
  logic [31:0] lfsr;
  int unsigned seed;
  int unsigned ready_pct;

  always_ff @(posedge clk_rx) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  assign bank_ncp_rd_ready = (lfsr[6:0] % 100) < ready_pct;
  assign ext_pq_pop = ncp_pq_valid && lfsr[9];
  assign out_pkt_ready = lfsr[13] || lfsr[17];

  // buffer read port
  logic [127:0] buffer [2048];
  logic [3:0]   read_valid;
  logic [10:0]  read_word [4];

  always_ff @(posedge clk_rx) begin
    read_valid <= {read_valid[2:0], ncp_rd_req && bank_ncp_rd_ready};
    read_word[0] <= ncp_rd_word;
    for (int i = 1; i < 4; i++) begin
      read_word[i] <= read_word[i-1];
    end
  end

  assign bank_ncp_rd_valid = read_valid[3];
  assign bank_ncp_rd_data = read_valid[3] ? buffer[read_word[3]] : 128'hx;

  // expected outputs
  logic [51:0]  exp_entry [$];
  logic [15:0]  exp_tag [2][$];
  logic [199:0] exp_data [2][$];
  logic [199:0] exp_mask [2][$];
  int           passed = 0;
  int           failed = 0;
  longint       cycle = 0;
  longint       job_time [$];
  int           status_count = 0;
  int           entry_count = 0;
  int           packet_count = 0;

  always_ff @(posedge clk_rx) begin
    cycle <= cycle + 1;
  end

  // pointer queue consumer
  always @(posedge clk_rx) begin
    if (!dp_rst && ncp_pq_valid && ext_pq_pop) begin
      entry_count++;
      if (exp_entry.size() == 0) begin
        failed++;
        $display("FAIL cycle %0d: unexpected entry %013h", cycle, ncp_pq_entry);
      end else begin
        if (ncp_pq_entry === exp_entry[0]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL cycle %0d: entry %013h, expected %013h", cycle, ncp_pq_entry, exp_entry[0]);
        end
        void'(exp_entry.pop_front());
      end
    end
    if (!dp_rst && ncp_pq_low_valid !== ncp_pq_valid) begin
      failed++;
      $display("FAIL cycle %0d: ncp_pq_low_valid differs from ncp_pq_valid", cycle);
    end
  end

  // packet consumer, in order within each kind
  always @(posedge clk_rx) begin
    if (!dp_rst && ncp_pkt_valid && out_pkt_ready) begin
      int kind;
      packet_count++;
      kind = (ncp_pkt_tag[15:14] == 2'd2) ? 1 : 0;
      if (ncp_pkt_tag[15:14] != 2'd1 && ncp_pkt_tag[15:14] != 2'd2) begin
        failed++;
        $display("FAIL cycle %0d: packet kind %0d", cycle, ncp_pkt_tag[15:14]);
      end else if (exp_tag[kind].size() == 0) begin
        failed++;
        $display("FAIL cycle %0d: unexpected packet %04h %050h", cycle, ncp_pkt_tag, ncp_pkt_data);
      end else begin
        if (ncp_pkt_tag === exp_tag[kind][0] && (ncp_pkt_data & exp_mask[kind][0]) === exp_data[kind][0]) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL cycle %0d: packet %04h %050h", cycle, ncp_pkt_tag, ncp_pkt_data & exp_mask[kind][0]);
          $display("           expected %04h %050h", exp_tag[kind][0], exp_data[kind][0]);
        end
        void'(exp_tag[kind].pop_front());
        void'(exp_data[kind].pop_front());
        void'(exp_mask[kind].pop_front());
      end
      if (kind == 1) begin
        longint started;
        started = (job_time.size() != 0) ? job_time.pop_front() : cycle;
        $display("symbol %0d: %0d cycles from job to status, engine %0d, pointers %0d, blocks %0d, queued %0d, discarded %0d",
                 ncp_pkt_data[7:0], cycle - started, ncp_pkt_data[34:19], ncp_pkt_data[50:35],
                 ncp_pkt_data[14:11], ncp_pkt_data[18:15], ncp_pkt_data[8]);
        status_count++;
      end
    end
  end

  // X checks on the handshakes
  always @(posedge clk_rx) begin
    if (!dp_rst && (^{ncp_req, ncp_sym_ready, ncp_pq_valid, ncp_pkt_valid, ncp_rd_req} === 1'bx)) begin
      failed++;
      $display("FAIL cycle %0d: unknown value on a handshake", cycle);
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 16) begin
      @(negedge clk_rx);
      if (ncp_req || on_ncp || ncp_pq_valid || writer_sym_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // stimulus
  string folder;
  initial begin
    int    fd;
    int    code;
    string line;
    string word;
    int    a;
    int    b;
    int    c;
    logic [127:0] data;
    logic [199:0] pdata;
    logic [199:0] pmask;
    logic [15:0]  ptag;
    logic [51:0]  entry;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_pct)) begin
      ready_pct = 80;
    end
    lfsr = 32'h1234_5678 ^ seed;

    fd = $fopen({folder, "/entries.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/entries.txt", folder);
    end
    while ($fgets(line, fd)) begin
      code = $sscanf(line, "%h", entry);
      if (code == 1) begin
        exp_entry.push_back(entry);
      end
    end
    $fclose(fd);

    fd = $fopen({folder, "/packets.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/packets.txt", folder);
    end
    while ($fgets(line, fd)) begin
      code = $sscanf(line, "%h %h %h", ptag, pdata, pmask);
      if (code == 3) begin
        a = (ptag[15:14] == 2'd2) ? 1 : 0;
        exp_tag[a].push_back(ptag);
        exp_data[a].push_back(pdata);
        exp_mask[a].push_back(pmask);
      end
    end
    $fclose(fd);

    repeat (8) @(negedge clk_rx);
    dp_rst = 1'b0;
    cfg_rst = 1'b0;

    fd = $fopen({folder, "/stim.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/stim.txt", folder);
    end
    while ($fgets(line, fd)) begin
      code = $sscanf(line, "%s", word);
      if (code != 1) begin
        continue;
      end
      if (word == "word") begin
        code = $sscanf(line, "word %d %h", a, data);
        buffer[a] = data;
      end else if (word == "cfg") begin
        code = $sscanf(line, "cfg %d %d %d", a, b, c);
        wait_idle();
        cfg_ncp_mod = 2'(a);
        cfg_max_iter = 4'(b);
        cfg_plc_enable = c[0];
      end else if (word == "job") begin
        code = $sscanf(line, "job %d %d %d", a, b, c);
        @(negedge clk_rx);
        while (!ncp_sym_ready) begin
          @(negedge clk_rx);
        end
        writer_sym_valid = 1'b1;
        writer_sym_base = 12'(a);
        writer_sym_nsc = 13'(b);
        writer_sym_mask = 4'(c);
        job_time.push_back(cycle);
        @(negedge clk_rx);
        writer_sym_valid = 1'b0;
      end else if (word == "plc") begin
        code = $sscanf(line, "plc %h", a);
        @(negedge clk_rx);
        writer_plc_valid = 1'b1;
        writer_plc_sc = 24'(a);
        @(negedge clk_rx);
        writer_plc_valid = 1'b0;
      end else if (word == "restart") begin
        @(negedge clk_rx);
        cfg_plc_restart = 1'b1;
        @(negedge clk_rx);
        cfg_plc_restart = 1'b0;
      end else if (word == "wait") begin
        code = $sscanf(line, "wait %d", a);
        repeat (a) @(negedge clk_rx);
      end else if (word == "idle") begin
        wait_idle();
      end else if (word == "softreset") begin
        @(negedge clk_rx);
        dp_rst = 1'b1;
        repeat (4) @(negedge clk_rx);
        dp_rst = 1'b0;
      end else if (word == "end") begin
        break;
      end else begin
        failed++;
        $display("FAIL: unknown command %s", line);
      end
    end
    $fclose(fd);

    if (exp_entry.size() != 0) begin
      failed++;
      $display("FAIL: %0d entries never came", exp_entry.size());
    end
    for (int k = 0; k < 2; k++) begin
      if (exp_tag[k].size() != 0) begin
        failed++;
        $display("FAIL: %0d packets of kind %0d never came", exp_tag[k].size(), k + 1);
      end
    end
    $display("%s: %0d entries, %0d packets, %0d cycles", folder, entry_count, packet_count, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("unit bench failed");
    end
    $finish;
  end

  // time-out
  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
