module bitload_tables (
  input  logic         clk_rx,
  input  logic         gclk_tab,
  input  logic         on_tab,
  input  logic         test_enable,
  input  logic         cfg_rst,
  output logic         tab_req,

  input  logic         cfg_tab_valid,
  input  logic [1:0]   cfg_tab_profile,
  input  logic [7:0]   cfg_tab_row,
  input  logic [1:0]   cfg_tab_quarter,
  input  logic [31:0]  cfg_tab_word,

  input  logic         ext_bl_req,
  input  logic [1:0]   ext_bl_profile,
  input  logic [7:0]   ext_bl_row,
  output logic         bitload_rd_valid,
  output logic [127:0] bitload_rd_data
);

  // read requests are registered first. The macro's output holds between
  // accesses, so it leaves through the profile mux without a register.
  logic       read_1;
  logic [1:0] profile_1;
  logic [7:0] row_1;
  logic       read_2;
  logic [1:0] profile_2;
  logic       read_3;
  logic [1:0] profile_3;

  always_ff @(posedge gclk_tab) begin
    if (cfg_rst) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
    end else begin
      read_1 <= ext_bl_req;
      read_2 <= read_1;
      read_3 <= read_2;
    end
  end

  always_ff @(posedge gclk_tab) begin
    profile_1 <= ext_bl_profile;
    row_1 <= ext_bl_row;
    profile_2 <= profile_1;
    profile_3 <= profile_2;
  end

  // write assembly runs on clk_rx, because table words arrive while the
  // table clock may be off
  logic [95:0]  quarters;
  logic         pending;
  logic [1:0]   pending_profile;
  logic [7:0]   pending_row;
  logic [127:0] pending_data;
  logic         write_now;

  assign write_now = pending & on_tab & ~read_1;

  // clocked only for a table word, a pending write or a reset
  logic assembly_clk;

  cell_clock_gate u_assembly_gate (
    .clk        (clk_rx),
    .enable     (cfg_rst | cfg_tab_valid | pending),
    .test_enable(test_enable),
    .gclk       (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (cfg_rst) begin
      pending <= 1'b0;
    end else if (cfg_tab_valid && cfg_tab_quarter == 2'd3) begin
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge assembly_clk) begin
    if (cfg_tab_valid) begin
      case (cfg_tab_quarter)
        2'd0: quarters[31:0] <= cfg_tab_word;
        2'd1: quarters[63:32] <= cfg_tab_word;
        2'd2: quarters[95:64] <= cfg_tab_word;
        default: begin
          pending_data <= {cfg_tab_word, quarters};
          pending_profile <= cfg_tab_profile;
          pending_row <= cfg_tab_row;
        end
      endcase
    end
  end

  assign tab_req = pending;

  // tables
  logic [127:0] table_data [4];

  for (genvar p = 0; p < 4; p++) begin : g_tab
    logic select_read;
    logic select_write;

    assign select_read = read_1 & (profile_1 == 2'(p));
    assign select_write = write_now & (pending_profile == 2'(p));

    sram_256x128 #(.GATE_REGISTERS(1'b0)) u_tab (
      .clk(gclk_tab),
      .ce(select_read | select_write),
      .we(~read_1),
      .addr(read_1 ? row_1 : pending_row),
      .wd(pending_data),
      .rd(table_data[p])
    );
  end

  assign bitload_rd_valid = read_3 & on_tab;
  assign bitload_rd_data = table_data[profile_3];

endmodule
