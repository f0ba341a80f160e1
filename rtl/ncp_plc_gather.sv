module ncp_plc_gather (
  input  logic            clk,
  input  logic            test_enable,
  input  logic            cfg_rst,
  input  logic            dp_rst,
  input  logic            plc_valid,
  input  logic [23:0]     plc_sc,
  input  logic            enable,
  input  logic            restart,
  input  logic [3:0]      max_iter,
  input  logic            pop,
  input  logic            release_chain,
  input  logic            abort,
  output logic            avail,
  output logic [3:0][4:0] tail,
  output logic [10:0]     number,
  output logic [3:0]      iter_limit,
  output logic            hold
);

  // clocked only while a PLC subcarrier is in flight, a chain unloads or a reset acts
  logic            in_valid;
  logic            v1;
  logic            v2;
  logic            v3;
  logic            unwind;
  logic            busy;
  logic            gclk;

  assign busy = cfg_rst | dp_rst | restart | abort | plc_valid | in_valid | v1 | v2 | v3 | pop | unwind | release_chain;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  // tap register and 16-QAM demapping
  logic [23:0]     in_sc;
  logic [1:0][4:0] llr_i;
  logic [1:0][4:0] llr_q;

  always_ff @(posedge gclk) begin
    if (cfg_rst || restart) begin
      in_valid <= 1'b0;
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
    end else begin
      in_valid <= plc_valid;
      v1 <= in_valid;
      v2 <= v1;
      v3 <= v2;
    end
    if (plc_valid)
      in_sc <= plc_sc;
  end

  ncp_demap #(.LEVELS(2)) u_demap_i (
    .clk   (gclk),
    .bits  (2'd2),
    .zero  (1'b0),
    .level (in_sc[9:0]),
    .rel   (in_sc[23:20]),
    .llr   (llr_i)
  );

  ncp_demap #(.LEVELS(2)) u_demap_q (
    .clk   (gclk),
    .bits  (2'd2),
    .zero  (1'b0),
    .level (in_sc[19:10]),
    .rel   (in_sc[23:20]),
    .llr   (llr_q)
  );

  // two gather chains of 96 subcarriers
  logic [95:0][19:0] chain [2];
  logic [1:0]        ready;
  logic [10:0]       chain_number [2];
  logic [3:0]        chain_iter [2];
  logic              fill_sel;
  logic              rd_sel;
  logic [6:0]        fill_count;
  logic [6:0]        pop_count;
  logic [10:0]       next_number;
  logic [19:0]       new_sc;
  logic              store;
  logic              skipping;
  logic              target;
  logic              free;
  logic              complete;
  logic              rotate;
  logic [1:0]        ready_next;

  assign new_sc = {llr_q[1], llr_q[0], llr_i[1], llr_i[0]};
  assign store = v3 && free;
  assign complete = v3 && (fill_count == 7'd95);
  assign rotate = pop || unwind;
  assign avail = ready[rd_sel] && !unwind;
  assign tail = chain[rd_sel][0];
  assign number = chain_number[rd_sel];
  assign iter_limit = chain_iter[rd_sel];

  // a codeword goes to a chain that is free at its first subcarrier, and with none free it is counted and dropped,
  // which the writer's hold prevents at the block's input
  always_comb begin
    target = fill_sel;
    free = !skipping;
    if (fill_count == 7'd0) begin
      if (!ready[fill_sel]) begin
        free = 1'b1;
      end else if (!ready[!fill_sel]) begin
        target = !fill_sel;
        free = 1'b1;
      end else begin
        free = 1'b0;
      end
    end
  end

  always_comb begin
    ready_next = ready;
    if (release_chain) begin
      ready_next[rd_sel] = 1'b0;
    end
    if (complete && store && enable) begin
      ready_next[target] = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      ready <= 2'd0;
      fill_sel <= 1'b0;
      rd_sel <= 1'b0;
      fill_count <= 7'd0;
      pop_count <= 7'd0;
      next_number <= 11'd0;
      skipping <= 1'b0;
      unwind <= 1'b0;
    end else begin
      ready <= ready_next;
      if (complete) begin
        next_number <= next_number + 11'd1;
      end

      if (v3 && fill_count == 7'd0) begin
        fill_sel <= target;
        skipping <= !free;
      end
      if (restart || complete) begin
        fill_count <= 7'd0;
      end else if (v3) begin
        fill_count <= fill_count + 7'd1;
      end

      // unloading rotates the chain, so a decode cut short by an NCP job or a datapath reset can start again
      if (rotate) begin
        pop_count <= (pop_count == 7'd95) ? 7'd0 : pop_count + 7'd1;
      end
      if ((dp_rst || abort) && pop_count != 7'd0) begin
        unwind <= 1'b1;
      end else if (pop_count == 7'd95) begin
        unwind <= 1'b0;
      end

      // the older ready chain is unloaded first
      if (release_chain) begin
        rd_sel <= !rd_sel;
      end else if (complete && store && enable && !ready[rd_sel]) begin
        rd_sel <= target;
      end
    end
    // number and limit are read only while their chain is ready, which a reset clears
    if (complete && store) begin
      chain_number[target] <= next_number;
      chain_iter[target] <= max_iter;
    end
  end

  // the writer holds a codeword's first subcarrier while a subcarrier is in flight or both chains are
  // ready, so that no codeword finds both chains taken; this is the pipeline one cycle ahead
  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      hold <= 1'b0;
    end else begin
      hold <= plc_valid | in_valid | v1 | v2 | (ready_next[0] & ready_next[1]);
    end
  end

  // each chain is clocked only when it shifts, not whenever the unit's gate is open, and is a
  // register of its own, so that no array has writes on two clocks
  for (genvar x = 0; x < 2; x++) begin : g_chain
    logic              fill;
    logic              chain_clk;
    logic [95:0][19:0] entries;

    assign fill = store && target == 1'(x);

    cell_clock_gate u_gate (
      .clk        (clk),
      .enable     (fill | (rotate && rd_sel == 1'(x))),
      .test_enable(test_enable),
      .gclk       (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      if (fill) begin
        entries <= {new_sc, entries[95:1]};
      end else begin
        entries <= {entries[0], entries[95:1]};
      end
    end

    assign chain[x] = entries;
  end

endmodule
