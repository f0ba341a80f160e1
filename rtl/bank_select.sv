module bank_select (
  input  logic          clk,
  input  logic          gclk_ext,
  input  logic          test_enable,
  input  logic          dp_rst,

  input  logic [10:0]   writer_wr_word,
  input  logic [127:0]  writer_wr_data,
  input  logic [7:0]    writer_wr_bank,

  input  logic          ncp_rd_req,
  input  logic [10:0]   ncp_rd_word,
  output logic          bank_ncp_rd_ready,
  output logic          bank_ncp_rd_valid,
  output logic [127:0]  bank_ncp_rd_data,

  input  logic          ext_rd_req,
  input  logic [10:0]   ext_rd_word,
  output logic          bank_ext_rd_ready,
  output logic          bank_ext_rd_valid,
  output logic [127:0]  bank_ext_rd_data,

  output logic [7:0]    buf_ce,
  output logic [7:0]    buf_we,
  output logic [63:0]   buf_addr,
  output logic [127:0]  buf_wd,
  input  logic [1023:0] buf_rd
);

  // arbitration, writer first
  logic [2:0] ncp_bank;
  logic [2:0] ext_bank;
  logic       ncp_take;
  logic       ext_take;

  assign ncp_bank = ncp_rd_word[2:0];
  assign ext_bank = ext_rd_word[2:0];

  assign bank_ncp_rd_ready = ~writer_wr_bank[ncp_bank];
  assign bank_ext_rd_ready = ~writer_wr_bank[ext_bank] & ~(ncp_take & (ncp_bank == ext_bank));
  assign ncp_take = ncp_rd_req & bank_ncp_rd_ready;
  assign ext_take = ext_rd_req & bank_ext_rd_ready;

  // bank ports, registered again inside each wrapper
  assign buf_wd = writer_wr_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      buf_we[b] = writer_wr_bank[b];
      buf_ce[b] = buf_we[b] | (ncp_take & (ncp_bank == 3'(b))) | (ext_take & (ext_bank == 3'(b)));
      if (buf_we[b])
        buf_addr[8*b +: 8] = writer_wr_word[10:3];
      else if (ncp_take & (ncp_bank == 3'(b)))
        buf_addr[8*b +: 8] = ncp_rd_word[10:3];
      else
        buf_addr[8*b +: 8] = ext_rd_word[10:3];
    end
  end

  // read return: wrapper register, macro edge, capture, output
  logic [2:0] ncp_valid_pipe;
  logic [2:0] ext_valid_pipe;
  logic       busy;
  logic       ncp_clk;

  // the decoder's side is clocked only while its read is in flight, a valid flag is to clear or a
  // reset acts
  assign busy = dp_rst | ncp_take | (|ncp_valid_pipe) | bank_ncp_rd_valid;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gclk       (ncp_clk)
  );

  logic [2:0]   ncp_bank_taken;
  logic [2:0]   ext_bank_taken;
  logic [7:0]   ncp_pick;
  logic [7:0]   ext_pick;
  logic [127:0] ncp_capture;
  logic [127:0] ext_capture;
  logic [127:0] ncp_word;
  logic [127:0] ext_word;

  always_ff @(posedge ncp_clk) begin
    if (dp_rst) begin
      ncp_valid_pipe <= 3'd0;
      bank_ncp_rd_valid <= 1'b0;
    end else begin
      ncp_valid_pipe <= {ncp_valid_pipe[1:0], ncp_take};
      bank_ncp_rd_valid <= ncp_valid_pipe[2];
    end
  end

  // the extractor's side runs on the extractor's branch, which stands still while the pointer queue
  // and the extractor are empty; the extractor stays busy from a read request until its data has
  // returned, so the branch has an edge in every cycle of the pipe below
  always_ff @(posedge gclk_ext) begin
    if (dp_rst) begin
      ext_valid_pipe <= 3'd0;
      bank_ext_rd_valid <= 1'b0;
    end else begin
      ext_valid_pipe <= {ext_valid_pipe[1:0], ext_take};
      bank_ext_rd_valid <= ext_valid_pipe[2];
    end
  end

  // the bank pick is one-hot only in the cycle a word returns and zero otherwise, so the read
  // multiplexers stand still while the macros are written
  always_comb begin
    ncp_word = '0;
    ext_word = '0;
    for (int b = 0; b < 8; b++) begin
      ncp_word |= buf_rd[128*b +: 128] & {128{ncp_pick[b]}};
      ext_word |= buf_rd[128*b +: 128] & {128{ext_pick[b]}};
    end
  end

  always_ff @(posedge ncp_clk) begin
    if (ncp_take)
      ncp_bank_taken <= ncp_bank;
    for (int b = 0; b < 8; b++)
      ncp_pick[b] <= ncp_valid_pipe[0] & (ncp_bank_taken == 3'(b));
    if (ncp_valid_pipe[1])
      ncp_capture <= ncp_word;
    if (ncp_valid_pipe[2])
      bank_ncp_rd_data <= ncp_capture;
  end

  always_ff @(posedge gclk_ext) begin
    if (ext_take)
      ext_bank_taken <= ext_bank;
    for (int b = 0; b < 8; b++)
      ext_pick[b] <= ext_valid_pipe[0] & (ext_bank_taken == 3'(b));
    if (ext_valid_pipe[1])
      ext_capture <= ext_word;
    if (ext_valid_pipe[2])
      bank_ext_rd_data <= ext_capture;
  end

endmodule
