module tb;

  parameter int LANES = 2;

  // clock, reset and gated branches
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic soft_reset = 1'b0;
  logic on_ext;
  logic on_tab;
  logic gclk_ext;
  logic gclk_tab;
  logic ext_busy;
  logic tab_req;
  logic ncp_pq_valid;
  logic probe_mode;
  logic probe_req;
  logic [1:0] probe_profile;
  logic [7:0] probe_row;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    on_ext <= rst | soft_reset | ncp_pq_valid | ext_busy;
    on_tab <= rst | tab_req | on_ext | probe_mode;
  end

  cell_clock_gate u_gate_ext (
    .clk(clk),
    .enable(on_ext),
    .test_enable(1'b0),
    .gclk(gclk_ext)
  );

  cell_clock_gate u_gate_tab (
    .clk(clk),
    .enable(on_tab),
    .test_enable(1'b0),
    .gclk(gclk_tab)
  );

  // units under test
  logic [51:0]  ncp_pq_entry;
  logic         ext_pq_pop;
  logic         ext_rd_req;
  logic [10:0]  ext_rd_word;
  logic         bank_ext_rd_ready;
  logic         bank_ext_rd_valid;
  logic [127:0] bank_ext_rd_data;
  logic         ext_bl_req;
  logic [1:0]   ext_bl_profile;
  logic [7:0]   ext_bl_row;
  logic         bitload_rd_valid;
  logic [127:0] bitload_rd_data;
  logic         ext_hold_valid;
  logic [11:0]  ext_hold_word;
  logic         ext_beat_valid;
  logic [199:0] ext_beat_data;
  logic [15:0]  ext_beat_tag;
  logic         out_beat_ready;

  logic         cfg_tab_valid;
  logic [1:0]   cfg_tab_profile;
  logic [7:0]   cfg_tab_row;
  logic [1:0]   cfg_tab_quarter;
  logic [31:0]  cfg_tab_word;

  codeword_extractor #(.LANES(LANES)) dut (
    .clk_rx(clk),
    .gclk_ext(gclk_ext),
    .on_ext(on_ext),
    .dp_rst(rst | soft_reset),
    .ext_busy(ext_busy),
    .ncp_pq_valid(ncp_pq_valid),
    .ncp_pq_entry(ncp_pq_entry),
    .ext_pq_pop(ext_pq_pop),
    .ext_rd_req(ext_rd_req),
    .ext_rd_word(ext_rd_word),
    .bank_ext_rd_ready(bank_ext_rd_ready),
    .bank_ext_rd_valid(bank_ext_rd_valid),
    .bank_ext_rd_data(bank_ext_rd_data),
    .ext_bl_req(ext_bl_req),
    .ext_bl_profile(ext_bl_profile),
    .ext_bl_row(ext_bl_row),
    .bitload_rd_valid(bitload_rd_valid),
    .bitload_rd_data(bitload_rd_data),
    .ext_hold_valid(ext_hold_valid),
    .ext_hold_word(ext_hold_word),
    .ext_beat_valid(ext_beat_valid),
    .ext_beat_data(ext_beat_data),
    .ext_beat_tag(ext_beat_tag),
    .out_beat_ready(out_beat_ready)
  );

  bitload_tables u_tables (
    .clk_rx(clk),
    .gclk_tab(gclk_tab),
    .on_tab(on_tab),
    .test_enable(1'b0),
    .cfg_rst(rst),
    .tab_req(tab_req),
    .cfg_tab_valid(cfg_tab_valid),
    .cfg_tab_profile(cfg_tab_profile),
    .cfg_tab_row(cfg_tab_row),
    .cfg_tab_quarter(cfg_tab_quarter),
    .cfg_tab_word(cfg_tab_word),
    .ext_bl_req(probe_mode ? probe_req : ext_bl_req),
    .ext_bl_profile(probe_mode ? probe_profile : ext_bl_profile),
    .ext_bl_row(probe_mode ? probe_row : ext_bl_row),
    .bitload_rd_valid(bitload_rd_valid),
    .bitload_rd_data(bitload_rd_data)
  );

  // buffer banks: four-cycle reads, random refusals
  logic [127:0] buffer [2048];
  int           refuse_percent;
  logic [11:0]  read_pipe [4];
  logic [3:0]   read_pipe_valid;
  int           reads_taken;

  always @(negedge clk) begin
    bank_ext_rd_ready <= $urandom_range(99) >= refuse_percent;
  end

  always @(posedge clk) begin
    read_pipe_valid <= {read_pipe_valid[2:0], ext_rd_req & bank_ext_rd_ready};
    read_pipe[0] <= {1'b0, ext_rd_word};
    for (int i = 1; i < 4; i++) begin
      read_pipe[i] <= read_pipe[i - 1];
    end
  end

  assign bank_ext_rd_valid = read_pipe_valid[3];
  assign bank_ext_rd_data = buffer[read_pipe[3][10:0]];

  // pointer queue
  logic [51:0] queue [$];
  int          queue_gap_percent;
  logic        queue_open;
  int          pops;
  int          first_pop_cycle;

  always @(negedge clk) begin
    queue_open <= $urandom_range(99) >= queue_gap_percent;
  end

  logic queue_filled;

  assign ncp_pq_valid = queue_filled && queue_open && !rst && !soft_reset;

  int cycle;

  // entries leave at the falling edge, clear of the units' sampling edge
  logic popped;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    popped <= ncp_pq_valid && ext_pq_pop;
    if (ncp_pq_valid && ext_pq_pop) begin
      if (pops == 0) begin
        first_pop_cycle <= cycle;
      end
      pops <= pops + 1;
    end
  end

  always @(negedge clk) begin
    if (popped) begin
      void'(queue.pop_front());
    end
    queue_filled <= queue.size() != 0;
    ncp_pq_entry <= queue.size() != 0 ? queue[0] : '0;
  end

  // release check: no read below the reported hold word
  int errors;

  always @(posedge clk) begin
    if (!rst && ext_rd_req && bank_ext_rd_ready) begin
      reads_taken <= reads_taken + 1;
      if (!ext_hold_valid || 11'(ext_rd_word - ext_hold_word[10:0]) >= 11'd1600) begin
        $display("ERROR: read of word %0d with hold %0d valid %0d", ext_rd_word, ext_hold_word, ext_hold_valid);
        errors++;
      end
    end
  end

  // the hold covers an entry from the edge that pops it
  logic [11:0] popped_start;
  int          hold_checks;

  always @(posedge clk) begin
    if (ncp_pq_valid && ext_pq_pop) begin
      popped_start <= ncp_pq_entry[48:37];
    end
    if (popped && !rst) begin
      hold_checks <= hold_checks + 1;
      if (!ext_hold_valid || 12'(popped_start - ext_hold_word) >= 12'd2048) begin
        $display("ERROR: popped entry at word %0d, hold %0d valid %0d", popped_start, ext_hold_word, ext_hold_valid);
        errors++;
      end
    end
  end

  // output
  int ready_percent;
  logic [215:0] expected [$];
  int beats;
  int last_beat_cycle;

  always @(negedge clk) begin
    out_beat_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (ext_beat_valid && out_beat_ready) begin
      beats <= beats + 1;
      last_beat_cycle <= cycle;
      if (expected.size() == 0) begin
        $display("ERROR: beat %0d not expected, tag %h", beats, ext_beat_tag);
        errors++;
      end else begin
        if ({ext_beat_tag, ext_beat_data} !== expected[0]) begin
          $display("ERROR: beat %0d tag %h expected %h", beats, ext_beat_tag, expected[0][215:200]);
          for (int j = 0; j < 40; j++) begin
            if (ext_beat_data[5*j +: 5] !== expected[0][5*j +: 5]) begin
              $display("  llr %0d is %0d expected %0d", j, $signed(ext_beat_data[5*j +: 5]), $signed(expected[0][5*j +: 5]));
            end
          end
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // selector steps, for the cycle count
  int steps;
  int last_step_cycle;

  always @(posedge clk) begin
    if (on_ext && dut.u_select.step) begin
      steps <= steps + 1;
      last_step_cycle <= cycle;
    end
  end

  // the selector's registered ready must equal the one worked out from its state
  always @(posedge clk) begin
    if (on_ext && !rst && dut.u_select.active) begin
      if (dut.u_select.ready !== ((!dut.u_select.shape.need_word || (dut.u_select.word_filled && dut.u_select.row_filled))
                                  && (!dut.u_select.shape.need_second_word || dut.u_select.word_pair)
                                  && (!dut.u_select.shape.need_second_row || dut.u_select.row_pair))) begin
        $display("ERROR: selector ready %b disagrees with its state at cycle %0d", dut.u_select.ready, cycle);
        errors++;
      end
    end
  end

  bit debug;

  always @(posedge clk) begin
    if (debug && on_ext && dut.u_select.step && steps < 4) begin
      $display("step %0d index %0d slot %0d width %0d bits %h slots %h word %h row %h", steps, dut.u_select.index,
               dut.u_select.slot, dut.u_select.width, dut.u_select.lane_bits, dut.u_select.lane_slot,
               dut.u_select.word_head, dut.u_select.row_head);
    end
  end

  // reference model
  logic [3:0] loading [4][8192];

  function automatic int sat(int value);
    if (value > 15) begin
      return 15;
    end
    if (value < -15) begin
      return -15;
    end
    return value;
  endfunction

  function automatic void demap_dim(int y, int k, int r, ref int llrs[$]);
    int d;
    int level [6];
    d = 1 << (9 - k);
    level[0] = y;
    for (int j = 1; j < k; j++) begin
      level[j] = (1 << (k - j)) * d - (level[j - 1] < 0 ? -level[j - 1] : level[j - 1]);
    end
    for (int j = 0; j < k; j++) begin
      llrs.push_back(sat((level[j] * r) >>> (9 - k)));
    end
  endfunction

  typedef struct {
    int nsc;
    int base;
    bit discard;
    int ncp;
    int starts [$];
    int profiles [$];
    bit subscribed [$];
    int number;
  } symbol_t;

  symbol_t symbols [$];
  int next_base;
  int symbol_number;

  function automatic int signed_field(logic [9:0] v);
    return $signed(v);
  endfunction

  // place a symbol in the buffer
  function automatic void store_symbol(ref symbol_t s, input int flag_percent, input int level_mode);
    int words;
    s.base = next_base;
    words = (s.nsc + 4) / 5;
    for (int w = 0; w < words; w++) begin
      logic [127:0] word;
      word = '0;
      for (int p = 0; p < 5; p++) begin
        int i;
        logic [9:0] iv;
        logic [9:0] qv;
        logic [3:0] r;
        logic flag;
        i = 5 * w + p;
        iv = 10'($urandom);
        qv = 10'($urandom);
        if (level_mode == 1) begin
          iv = 10'(($urandom_range(31) * 2 - 31) * 16 + $urandom_range(16) - 8);
          qv = 10'(($urandom_range(31) * 2 - 31) * 16 + $urandom_range(16) - 8);
        end
        if ($urandom_range(15) == 0) begin
          iv = $urandom_range(1) ? 10'h200 : 10'h1ff;
        end
        r = 4'($urandom);
        flag = (i >= s.nsc) || ($urandom_range(99) < flag_percent);
        word[25*p +: 25] = {flag, r, qv, iv};
      end
      buffer[(s.base + w) % 2048] = word;
    end
    next_base = (next_base + words) % 4096;
  endfunction

  function automatic void subcarrier_llrs(symbol_t s, int index, int profile, ref int llrs[$]);
    logic [127:0] word;
    logic [24:0] slot;
    int k;
    word = buffer[(s.base + index / 5) % 2048];
    slot = word[25 * (index % 5) +: 25];
    k = loading[profile][index];
    if (slot[24] || k == 0 || k > 6) begin
      return;
    end
    demap_dim(signed_field(slot[9:0]), k, slot[23:20], llrs);
    demap_dim(signed_field(slot[19:10]), k, slot[23:20], llrs);
  endfunction

  function automatic logic [51:0] make_entry(bit cont, int profile, symbol_t s, int first, int stop, bit last, bit trunc, int number);
    int start_word;
    int end_word;
    start_word = (s.base + first / 5) % 4096;
    end_word = (s.base + stop / 5) % 4096;
    return {cont, 2'(profile), 12'(start_word), 3'(first % 5), 12'(end_word), 3'(stop % 5), 13'(first), last, trunc, 3'(number), 1'b0};
  endfunction

  function automatic void expect_codeword(int llrs[$], int profile, int number, bit trunc);
    int count;
    count = llrs.size();
    for (int b = 0; b * 40 < count; b++) begin
      logic [199:0] data;
      logic [15:0] tag;
      int n;
      n = (count - b * 40 > 40) ? 40 : count - b * 40;
      data = '0;
      for (int j = 0; j < n; j++) begin
        data[5*j +: 5] = 5'(llrs[b * 40 + j]);
      end
      tag = {2'b00, b == 0, (b + 1) * 40 >= count, 2'(profile), trunc && ((b + 1) * 40 >= count), 3'(number), 6'(n)};
      expected.push_back({tag, data});
    end
  endfunction

  // queue the entries of all symbols and work out the beats
  int codewords;
  int truncated;
  int padded;
  int dropped;
  int open_checks;
  int idle_checks;

  logic [51:0] groups [8][$];

  function automatic void queue_symbols();
    for (int n = 0; n < symbols.size(); n++) begin
      symbol_t s;
      bit carried;
      s = symbols[n];
      carried = n > 0 && symbols[n - 1].subscribed[symbols[n - 1].subscribed.size() - 1] && !symbols[n - 1].discard;
      if (carried) begin
        int stop;
        stop = s.discard ? 0 : s.starts[0];
        groups[n].push_back(make_entry(1'b1, 0, s, 0, stop, 1'b0, s.discard, s.number));
      end
      if (s.discard) begin
        continue;
      end
      for (int c = 0; c < s.starts.size(); c++) begin
        int stop;
        int llrs [$];
        bit last;
        bit trunc;
        if (!s.subscribed[c]) begin
          continue;
        end
        last = c == s.starts.size() - 1;
        stop = last ? s.ncp : s.starts[c + 1];
        groups[n].push_back(make_entry(1'b0, s.profiles[c], s, s.starts[c], stop, last, 1'b0, s.number));
        for (int i = s.starts[c]; i < stop; i++) begin
          subcarrier_llrs(s, i, s.profiles[c], llrs);
        end
        trunc = 1'b0;
        if (llrs.size() >= 16200) begin
          padded++;
          if (last && n + 1 < symbols.size()) begin
            dropped++;
          end
        end else if (last) begin
          if (n + 1 >= symbols.size()) begin
            $display("ERROR: scenario leaves a codeword open");
            errors++;
          end else if (symbols[n + 1].discard) begin
            trunc = 1'b1;
            truncated++;
          end else begin
            for (int i = 0; i < symbols[n + 1].starts[0]; i++) begin
              subcarrier_llrs(symbols[n + 1], i, s.profiles[c], llrs);
            end
            open_checks++;
          end
        end
        while (llrs.size() > 16200) begin
          void'(llrs.pop_back());
        end
        codewords++;
        expect_codeword(llrs, s.profiles[c], s.number, trunc);
      end
    end
  endfunction

  // hand the entries over symbol by symbol; after every second symbol the
  // extractor must go idle and gate its clock, also with a codeword open
  task automatic feed_symbols(bit pause);
    for (int n = 0; n < symbols.size(); n++) begin
      if (debug) begin
        $display("symbol %0d: nsc %0d ncp %0d base %0d discard %0d starts %p profiles %p subscribed %p",
                 n, symbols[n].nsc, symbols[n].ncp, symbols[n].base, symbols[n].discard, symbols[n].starts,
                 symbols[n].profiles, symbols[n].subscribed);
      end
      for (int e = 0; e < groups[n].size(); e++) begin
        queue.push_back(groups[n][e]);
      end
      if (pause && n % 2 == 0) begin
        wait_idle(40000);
        idle_checks++;
        if (ext_busy || on_ext || ext_hold_valid || queue.size() != 0) begin
          $display("ERROR: extractor not idle after symbol %0d", n);
          errors++;
        end
      end
    end
    wait_idle(60000);
  endtask

  // table rows through the configuration port
  task automatic write_tables(int mode);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8192; i++) begin
        int roll;
        roll = $urandom_range(99);
        if (mode == 1) begin
          loading[p][i] = 4'($urandom_range(6, 1));
        end else if (p == 3) begin
          loading[p][i] = roll < 3 ? 4'd0 : 4'd6;
        end else if (roll < 5) begin
          loading[p][i] = 4'd0;
        end else if (roll < 10) begin
          loading[p][i] = 4'($urandom_range(15, 7));
        end else begin
          loading[p][i] = 4'($urandom_range(6, 1));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int row = 0; row < 256; row++) begin
        for (int q = 0; q < 4; q++) begin
          @(negedge clk);
          cfg_tab_valid = 1'b1;
          cfg_tab_profile = 2'(p);
          cfg_tab_row = 8'(row);
          cfg_tab_quarter = 2'(q);
          for (int k = 0; k < 8; k++) begin
            cfg_tab_word[4*k +: 4] = loading[p][32 * row + 8 * q + k];
          end
        end
      end
    end
    @(negedge clk);
    cfg_tab_valid = 1'b0;
  endtask

  // read rows back; a row write waits behind back-to-back reads
  logic [127:0] probe_seen [$];

  always @(posedge clk) begin
    if (probe_mode && bitload_rd_valid) begin
      probe_seen.push_back(bitload_rd_data);
    end
  end

  function automatic logic [127:0] table_row(int p, int row);
    logic [127:0] value;
    for (int k = 0; k < 32; k++) begin
      value[4*k +: 4] = loading[p][32 * row + k];
    end
    return value;
  endfunction

  task automatic check_tables();
    logic [127:0] want [$];
    logic [127:0] fresh;
    fresh = {$urandom, $urandom, $urandom, $urandom};
    probe_mode = 1'b1;
    repeat (4) @(negedge clk);
    for (int n = 0; n < 41; n++) begin
      int p;
      int row;
      p = $urandom_range(3);
      row = $urandom_range(255);
      if (n % 10 == 9 || n == 40) begin
        p = 0;
        row = 0;
      end
      if (n == 40) begin
        @(negedge clk);
        probe_req = 1'b0;
        cfg_tab_valid = 1'b0;
        repeat (3) @(negedge clk);
        want.push_back(fresh);
      end else begin
        want.push_back(table_row(p, row));
      end
      @(negedge clk);
      probe_req = 1'b1;
      probe_profile = 2'(p);
      probe_row = 8'(row);
      cfg_tab_valid = n >= 4 && n < 8;
      cfg_tab_profile = 2'd0;
      cfg_tab_row = 8'd0;
      cfg_tab_quarter = 2'(n - 4);
      cfg_tab_word = fresh[32 * (n % 4) +: 32];
    end
    @(negedge clk);
    probe_req = 1'b0;
    repeat (6) @(negedge clk);
    for (int k = 0; k < 32; k++) begin
      loading[0][k] = fresh[4*k +: 4];
    end
    if (probe_seen.size() != want.size()) begin
      $display("ERROR: %0d table reads returned, %0d expected", probe_seen.size(), want.size());
      errors++;
    end else begin
      foreach (want[n]) begin
        if (probe_seen[n] !== want[n]) begin
          $display("ERROR: table read %0d returned %h expected %h", n, probe_seen[n], want[n]);
          errors++;
        end
      end
    end
    if (tab_req) begin
      $display("ERROR: row write still pending after the reads");
      errors++;
    end
    probe_mode = 1'b0;
  endtask

  // stimulus
  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < 20; c++) begin
      @(posedge clk);
      quiet = (queue.size() == 0 && !ext_busy && !on_ext) ? quiet + 1 : 0;
    end
  endtask

  task automatic add_symbol(int nsc, int ncp, int starts[$], int profiles[$], bit subscribed[$], bit discard, int flag_percent, int level_mode);
    symbol_t s;
    // move every boundary off the word grid by a random few subcarriers
    s.nsc = nsc + $urandom_range(4);
    s.ncp = ncp + $urandom_range(4);
    foreach (starts[c]) begin
      if (starts[c] != 0) begin
        starts[c] += $urandom_range(9);
      end
      if (c > 0 && starts[c] <= starts[c - 1]) begin
        starts[c] = starts[c - 1] + 1;
      end
    end
    if (s.ncp <= starts[starts.size() - 1]) begin
      s.ncp = starts[starts.size() - 1] + 1;
    end
    s.starts = starts;
    s.profiles = profiles;
    s.subscribed = subscribed;
    s.discard = discard;
    s.number = symbol_number;
    symbol_number = (symbol_number + 1) % 8;
    store_symbol(s, flag_percent, level_mode);
    symbols.push_back(s);
  endtask

  string test_name;
  int reset_beats;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    errors = 0;
    cycle = 0;
    pops = 0;
    beats = 0;
    steps = 0;
    reads_taken = 0;
    refuse_percent = 0;
    queue_gap_percent = 0;
    ready_percent = 100;
    cfg_tab_valid = 1'b0;
    probe_mode = 1'b0;
    probe_req = 1'b0;
    next_base = 1800 + $urandom_range(200);
    symbol_number = $urandom_range(7);

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    if (test_name == "throughput") begin
      int starts [$];
      int profiles [$];
      bit subscribed [$];
      int at;
      write_tables(1);
      void'($value$plusargs("refuse=%d", refuse_percent));
      void'($value$plusargs("ready=%d", ready_percent));
      at = 0;
      while (at < 7680 - 100) begin
        starts.push_back(at);
        profiles.push_back(starts.size() % 4);
        subscribed.push_back(1'b1);
        at += $urandom_range(400, 100);
      end
      add_symbol(7680, 7680, starts, profiles, subscribed, 1'b0, 0, 0);
      add_symbol(200, 150, '{0}, '{1}, '{1'b0}, 1'b0, 0, 0);
      queue_symbols();
      feed_symbols(1'b0);
      $display("throughput: LANES %0d, %0d codewords, first pop to last step %0d cycles, %0d steps, last beat at %0d",
               LANES, codewords, last_step_cycle - first_pop_cycle + 1, steps, last_beat_cycle - first_pop_cycle + 1);
      // 7,680 subcarriers in 7,680 / LANES cycles, with 32 cycles allowed for the start
      if (last_step_cycle - first_pop_cycle + 1 > 7680 / LANES + 32) begin
        $display("ERROR: %0d cycles from the first pop to the last step, above %0d", last_step_cycle - first_pop_cycle + 1,
                 7680 / LANES + 32);
        errors++;
      end
    end else if (test_name == "random") begin
      int total;
      int count;
      write_tables(0);
      refuse_percent = $urandom_range(40);
      queue_gap_percent = $urandom_range(40);
      ready_percent = $urandom_range(100, 40);
      total = 0;
      count = $urandom_range(8, 3);
      for (int n = 0; n < count; n++) begin
        int nsc;
        int ncp;
        int cuts;
        int starts [$];
        int profiles [$];
        bit subscribed [$];
        bit final_symbol;
        final_symbol = n == count - 1;
        nsc = $urandom_range(1900, 100);
        if (total + nsc > 9000) begin
          nsc = 100;
          final_symbol = 1'b1;
        end
        total += nsc + 4;
        ncp = nsc - $urandom_range(nsc / 10, 1);
        cuts = $urandom_range(6, 1);
        starts.delete();
        profiles.delete();
        subscribed.delete();
        starts.push_back($urandom_range(3) == 0 ? 0 : $urandom_range(ncp / 2));
        for (int c = 1; c < cuts; c++) begin
          int next;
          next = starts[c - 1] + $urandom_range((ncp - starts[c - 1]) / 2);
          if (next > starts[c - 1] && next < ncp) begin
            starts.push_back(next);
          end
        end
        foreach (starts[c]) begin
          profiles.push_back($urandom_range(3));
          subscribed.push_back($urandom_range(9) < 8);
        end
        // now and then one long codeword of the dense profile, to cross 16,200 bits
        if (nsc > 1450 && $urandom_range(1) == 0) begin
          starts.delete();
          starts.push_back($urandom_range(40));
          profiles.delete();
          profiles.push_back(3);
          subscribed.delete();
          subscribed.push_back(1'b1);
        end
        if (final_symbol) begin
          subscribed[subscribed.size() - 1] = 1'b0;
        end
        add_symbol(nsc, ncp, starts, profiles, subscribed, n > 0 && !final_symbol && $urandom_range(6) == 0,
                   profiles[0] == 3 ? 2 : $urandom_range(20), $urandom_range(1));
        if (final_symbol) begin
          break;
        end
      end
      queue_symbols();
      feed_symbols($urandom_range(1));
      $display("random: LANES %0d, %0d symbols, %0d codewords, %0d padded, %0d truncated, %0d continued, %0d dropped",
               LANES, symbols.size(), codewords, padded, truncated, open_checks, dropped);
    end else if (test_name == "reset") begin
      // a soft_reset reset in mid-traffic, then a fresh stream that must come out exact
      write_tables(0);
      refuse_percent = 25;
      ready_percent = 70;
      add_symbol(1400, 1350, '{0, 300, 700, 1000}, '{0, 1, 2, 1}, '{1, 1, 0, 1}, 1'b0, 8, 0);
      add_symbol(1200, 1150, '{250, 600}, '{2, 0}, '{1, 1}, 1'b0, 8, 1);
      add_symbol(1000, 950, '{300, 500, 700}, '{1, 2, 0}, '{1, 1, 1}, 1'b0, 8, 1);
      add_symbol(400, 350, '{0, 150}, '{2, 1}, '{1, 0}, 1'b0, 8, 0);
      queue_symbols();
      for (int n = 0; n < symbols.size(); n++) begin
        for (int e = 0; e < groups[n].size(); e++) begin
          queue.push_back(groups[n][e]);
        end
        groups[n].delete();
      end
      repeat ($urandom_range(1500, 3000)) @(posedge clk);
      @(negedge clk);
      soft_reset = 1'b1;
      queue.delete();
      expected.delete();
      reset_beats = beats;
      repeat (4) @(negedge clk);
      soft_reset = 1'b0;
      wait_idle(1000);
      symbols.delete();
      codewords = 0;
      add_symbol(900, 850, '{0, 200, 500}, '{3, 0, 2}, '{1, 1, 1}, 1'b0, 8, 0);
      add_symbol(700, 650, '{100, 400}, '{1, 3}, '{1, 1}, 1'b0, 8, 1);
      add_symbol(300, 250, '{0}, '{0}, '{1'b0}, 1'b0, 8, 0);
      queue_symbols();
      feed_symbols(1'b1);
      $display("reset: LANES %0d, reset after %0d beats, %0d codewords after it", LANES, reset_beats, codewords);
    end else begin
      write_tables(0);
      check_tables();
      refuse_percent = 25;
      queue_gap_percent = 20;
      ready_percent = 70;
      add_symbol(1400, 1350, '{0, 300, 700, 1000}, '{0, 1, 2, 1}, '{1, 1, 0, 1}, 1'b0, 8, 0);
      add_symbol(1200, 1150, '{250, 600}, '{2, 0}, '{1, 1}, 1'b0, 8, 1);
      add_symbol(800, 700, '{0, 400}, '{1, 1}, '{1, 1}, 1'b1, 8, 0);
      add_symbol(1600, 1590, '{0, 50}, '{0, 3}, '{1, 1}, 1'b0, 2, 0);
      add_symbol(1000, 950, '{300, 500, 700}, '{1, 2, 0}, '{1, 1, 1}, 1'b0, 8, 1);
      add_symbol(600, 550, '{200}, '{3}, '{1}, 1'b0, 8, 0);
      add_symbol(400, 350, '{0, 150}, '{2, 1}, '{1, 0}, 1'b0, 8, 0);
      queue_symbols();
      feed_symbols(1'b1);
      $display("mixed: LANES %0d, %0d codewords, %0d padded, %0d truncated, %0d continued, %0d dropped, %0d idle checks, %0d hold checks, %0d reads, %0d cycles",
               LANES, codewords, padded, truncated, open_checks, dropped, idle_checks, hold_checks, reads_taken, cycle);
    end

    if (debug) begin
      $display("front busy %0d select busy %0d boundary busy %0d pack busy %0d", dut.front_busy, dut.select_busy, dut.boundary_busy, dut.pack_busy);
      $display("front: taken %0d desc %0d words %0d rows %0d word_active %0d pend %0d open %0d free %0d row_active %0d rows_open %0d row_free %0d",
               dut.u_front.taken_valid, dut.u_front.desc_count, dut.u_front.word_count, dut.u_front.row_count, dut.u_front.word_active,
               dut.u_front.req_pending, dut.u_front.reads_open, dut.u_front.word_free, dut.u_front.row_active, dut.u_front.rows_open, dut.u_front.row_free);
      $display("select: active %0d left %0d wcount %0d rcount %0d run %0d", dut.u_select.active, dut.u_select.left, dut.u_select.word_count, dut.u_select.row_count, dut.run);
      $display("pack: held %0d final %0d fill %0d out %0d %0d", dut.u_pack.held, dut.u_pack.held_final, dut.u_pack.fill, dut.u_pack.out_valid[0], dut.u_pack.out_valid[1]);
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats missing, first tag %h", expected.size(), expected[0][215:200]);
      errors++;
    end
    if (queue.size() != 0) begin
      $display("ERROR: %0d entries left in the queue", queue.size());
      errors++;
    end
    if (ext_hold_valid) begin
      $display("ERROR: hold still valid at the end");
      errors++;
    end
    $display("%s: %0d beats, %0d errors", test_name, beats, errors);
    if (errors == 0) begin
      $display("PASS %s LANES=%0d seed=%0d", test_name, LANES, seed);
    end else begin
      $display("FAIL %s LANES=%0d seed=%0d", test_name, LANES, seed);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
