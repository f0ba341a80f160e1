module bank_select (
  input  logic          clk,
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
  output logic [1023:0] buf_wd,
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

  // each bank sees the write data only in the cycle of its own write, so a word toggles the wires
  // to one bank and not to all eight. The gates are cells of their own, since synthesis would fold
  // a plain AND into the wrapper's load enable beside the macro, behind the shared wires.
  for (genvar b = 0; b < 8; b++) begin : g_write
    for (genvar i = 0; i < 128; i++) begin : g_bit
      cell_isolate u_gate (
        .a     (writer_wr_data[i]),
        .enable(writer_wr_bank[b]),
        .y     (buf_wd[128*b + i])
      );
    end
  end

  // read return: wrapper register, macro edge, capture, output
  logic [2:0]   ncp_valid_pipe;
  logic [2:0]   ext_valid_pipe;
  logic         busy;
  logic         gclk;

  // clocked only while a read is in flight, a valid flag is to clear or a reset acts
  assign busy = dp_rst | ncp_take | ext_take | (|ncp_valid_pipe) | (|ext_valid_pipe) | bank_ncp_rd_valid | bank_ext_rd_valid;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  logic [2:0]   ncp_bank_pipe [2];
  logic [2:0]   ext_bank_pipe [2];
  logic [127:0] ncp_capture;
  logic [127:0] ext_capture;

  always_ff @(posedge gclk) begin
    if (dp_rst) begin
      ncp_valid_pipe <= 3'd0;
      ext_valid_pipe <= 3'd0;
      bank_ncp_rd_valid <= 1'b0;
      bank_ext_rd_valid <= 1'b0;
    end else begin
      ncp_valid_pipe <= {ncp_valid_pipe[1:0], ncp_take};
      ext_valid_pipe <= {ext_valid_pipe[1:0], ext_take};
      bank_ncp_rd_valid <= ncp_valid_pipe[2];
      bank_ext_rd_valid <= ext_valid_pipe[2];
    end
  end

  always_ff @(posedge gclk) begin
    if (ncp_take)
      ncp_bank_pipe[0] <= ncp_bank;
    if (ncp_valid_pipe[0])
      ncp_bank_pipe[1] <= ncp_bank_pipe[0];
    if (ext_take)
      ext_bank_pipe[0] <= ext_bank;
    if (ext_valid_pipe[0])
      ext_bank_pipe[1] <= ext_bank_pipe[0];
    if (ncp_valid_pipe[1])
      ncp_capture <= buf_rd[128*ncp_bank_pipe[1] +: 128];
    if (ext_valid_pipe[1])
      ext_capture <= buf_rd[128*ext_bank_pipe[1] +: 128];
    if (ncp_valid_pipe[2])
      bank_ncp_rd_data <= ncp_capture;
    if (ext_valid_pipe[2])
      bank_ext_rd_data <= ext_capture;
  end

endmodule
