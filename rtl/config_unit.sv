module config_unit (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         cfg_rst,

  input  logic         writer_cfg_valid,
  input  logic [31:0]  writer_cfg_word,
  output logic         cfg_word_ready,
  input  logic         writer_cfg_drop,

  output logic [3:0]   cfg_sub_mask,
  output logic [1:0]   cfg_ncp_mod,
  output logic [3:0]   cfg_max_iter,
  output logic         cfg_plc_enable,
  output logic         cfg_plc_restart,
  output logic         cfg_soft_reset,

  output logic         cfg_tab_valid,
  output logic [1:0]   cfg_tab_profile,
  output logic [7:0]   cfg_tab_row,
  output logic [1:0]   cfg_tab_quarter,
  output logic [31:0]  cfg_tab_word,

  output logic         cfg_stat_valid,
  output logic [199:0] cfg_stat_data,
  output logic [15:0]  cfg_stat_tag,
  input  logic         cfg_stat_ready
);

  localparam logic [3:0] OP_REGISTER = 4'd1;
  localparam logic [3:0] OP_TABLE = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;

  logic        take;
  logic        in_payload;
  logic [3:0]  opcode;
  logic [11:0] address;
  logic [15:0] remaining;
  logic [15:0] index;

  assign cfg_word_ready = ~cfg_stat_valid;
  assign take = writer_cfg_valid & cfg_word_ready;

  // payload word decode
  logic register_write;
  logic table_write;
  logic skipped;
  logic header_status;

  assign register_write = take & in_payload & (opcode == OP_REGISTER) & (index == 16'd0);
  assign table_write = take & in_payload & (opcode == OP_TABLE);
  assign skipped = take & in_payload & (opcode != OP_REGISTER) & (opcode != OP_TABLE) & (opcode != OP_STATUS);
  assign header_status = take & ~in_payload & (writer_cfg_word[31:28] == OP_STATUS);

  // clocked only on a word, a dropped word, a pulse to clear, a status handshake or a reset
  logic busy;
  logic gclk;

  assign busy = cfg_rst | writer_cfg_valid | writer_cfg_drop | cfg_stat_valid | cfg_plc_restart | cfg_tab_valid;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  // parser
  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      in_payload <= 1'b0;
    end else if (take) begin
      if (!in_payload) begin
        in_payload <= writer_cfg_word[15:0] != 16'd0;
        opcode <= writer_cfg_word[31:28];
        address <= writer_cfg_word[27:16];
        remaining <= writer_cfg_word[15:0];
        index <= 16'd0;
      end else begin
        in_payload <= remaining != 16'd1;
        remaining <= remaining - 16'd1;
        index <= index + 16'd1;
      end
    end
  end

  // register 0, loaded only by a register write
  logic [3:0] sub_mask;
  logic [1:0] ncp_mod;
  logic [3:0] max_iter;
  logic       plc_enable;
  logic [31:0] register0;

  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      sub_mask <= 4'd0;
      ncp_mod <= 2'd0;
      max_iter <= 4'd8;
      plc_enable <= 1'b1;
    end else if (register_write && address == 12'd0) begin
      sub_mask <= writer_cfg_word[3:0];
      ncp_mod <= writer_cfg_word[5:4];
      max_iter <= writer_cfg_word[11:8];
      plc_enable <= writer_cfg_word[12];
    end
  end

  assign register0 = {19'd0, plc_enable, max_iter, 2'd0, ncp_mod, sub_mask};

  // the stored fields read back as written, the decoder gets the values they stand for
  assign cfg_sub_mask = sub_mask;
  assign cfg_ncp_mod = (ncp_mod == 2'd3) ? 2'd0 : ncp_mod;
  assign cfg_max_iter = (max_iter == 4'd0) ? 4'd1 : max_iter;
  assign cfg_plc_enable = plc_enable;

  // pulses and table words
  logic register_error;

  assign register_error = register_write & (address != 12'd0) & (address != 12'd1);

  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      cfg_plc_restart <= 1'b0;
      cfg_tab_valid <= 1'b0;
    end else begin
      cfg_plc_restart <= register_write & (address == 12'd1);
      cfg_tab_valid <= table_write;
    end
  end

  // the soft-reset pulse must clear in the next cycle, so it stays on the free clock
  always_ff @(posedge clk) begin
    if (cfg_rst)
      cfg_soft_reset <= 1'b0;
    else
      cfg_soft_reset <= register_write & (address == 12'd0) & writer_cfg_word[31];
  end

  always_ff @(posedge gclk) begin
    if (table_write) begin
      cfg_tab_profile <= address[9:8];
      cfg_tab_row <= address[7:0] + index[9:2];
      cfg_tab_quarter <= index[1:0];
      cfg_tab_word <= writer_cfg_word;
    end
  end

  // counters
  logic [15:0] error_count;
  logic [15:0] table_count;
  logic [1:0]  error_add;

  assign error_add = 2'(skipped | register_error) + 2'(writer_cfg_drop);

  always_ff @(posedge gclk) begin
    if (cfg_rst) begin
      error_count <= 16'd0;
      table_count <= 16'd0;
    end else begin
      if (error_add != 2'd0)
        error_count <= (error_count > 16'hffff - 16'(error_add)) ? 16'hffff : error_count + 16'(error_add);
      if (table_write && table_count != 16'hffff)
        table_count <= table_count + 16'd1;
    end
  end

  // status packet
  always_ff @(posedge gclk) begin
    if (cfg_rst)
      cfg_stat_valid <= 1'b0;
    else if (header_status)
      cfg_stat_valid <= 1'b1;
    else if (cfg_stat_ready)
      cfg_stat_valid <= 1'b0;
  end

  assign cfg_stat_tag = {2'd3, 2'd3, 12'd0};

  always_ff @(posedge gclk)
    if (header_status)
      cfg_stat_data <= {136'd0, table_count, error_count, register0};

endmodule
