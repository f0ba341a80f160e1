module clock_reset (
  input  logic clk_pll,
  input  logic clk_cnv,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic cfg_soft_reset,
  input  logic ncp_req,
  input  logic ext_req,
  input  logic out_req,
  input  logic tab_req,
  output logic clk_rx,
  output logic clk_sel_ack,
  output logic rst_rx_n,
  output logic dp_rst,
  output logic cfg_rst,
  output logic port_block,
  output logic gclk_ncp,
  output logic gclk_ext,
  output logic gclk_out,
  output logic gclk_tab,
  output logic on_ncp,
  output logic on_ext,
  output logic on_out,
  output logic on_tab
);

  logic pll_enable;
  logic cnv_enable;
  logic pll_phase;
  logic cnv_phase;
  logic cnv_started;
  logic pll_ack;
  logic cnv_ack;
  logic pll_running;
  logic cnv_running;
  logic pll_gclk;
  logic cnv_gclk;
  logic scan_gclk;

  // source switch
  // the clk_cnv side holds the token at reset, so a stopped clk_pll cannot hold back a start on clk_cnv
  clock_switch_side #(.HOLDS_AT_RESET(1'b0)) u_pll_side (
    .clk          (clk_pll),
    .clear_n      (rst_n),
    .want         (~clk_sel),
    .other_phase  (cnv_phase),
    .other_started(cnv_started),
    .enable       (pll_enable),
    .phase        (pll_phase),
    .started      (),
    .ack_toggle   (pll_ack),
    .running      (pll_running)
  );

  clock_switch_side #(.HOLDS_AT_RESET(1'b1)) u_cnv_side (
    .clk          (clk_cnv),
    .clear_n      (rst_n),
    .want         (clk_sel),
    .other_phase  (pll_phase),
    .other_started(1'b1),
    .enable       (cnv_enable),
    .phase        (cnv_phase),
    .started      (cnv_started),
    .ack_toggle   (cnv_ack),
    .running      (cnv_running)
  );

  // each side toggles its flag when its gate turns on, and only one side acts at a time
  assign clk_sel_ack = cnv_ack ^ pll_ack;
  assign port_block = ~(pll_running | cnv_running);

  // source gates, scan clock and root
  cell_clock_gate u_pll_gate (
    .clk        (clk_pll),
    .enable     (pll_enable & ~test_mode),
    .test_enable(1'b0),
    .gclk       (pll_gclk)
  );

  cell_clock_gate u_cnv_gate (
    .clk        (clk_cnv),
    .enable     (cnv_enable & ~test_mode),
    .test_enable(1'b0),
    .gclk       (cnv_gclk)
  );

  cell_clock_and2 u_scan_and (
    .a(scan_clk),
    .b(test_mode),
    .y(scan_gclk)
  );

  cell_clock_or3 u_rx_or (
    .a(pll_gclk),
    .b(cnv_gclk),
    .c(scan_gclk),
    .y(clk_rx)
  );

  // reset synchronizer
  logic rst_meta;

  cell_sync_flop u_rst_meta (.clk(clk_rx), .clear_n(rst_n), .d(1'b1), .q(rst_meta));
  cell_sync_flop u_rst_sync (.clk(clk_rx), .clear_n(rst_n), .d(rst_meta), .q(rst_rx_n));

  // datapath and configuration reset stretch
  // dp_rst and cfg_rst are registers, so their trees start at a flop; the lag at assertion is
  // unseen because clk_rx stops with rst_n
  logic [2:0] dp_tail;
  logic [2:0] cfg_tail;
  logic       dp_rst_next;
  logic       cfg_rst_next;

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n || cfg_soft_reset)
      dp_tail <= 3'b111;
    else
      dp_tail <= {dp_tail[1:0], 1'b0};
    if (!rst_rx_n)
      cfg_tail <= 3'b111;
    else
      cfg_tail <= {cfg_tail[1:0], 1'b0};
  end

  assign dp_rst_next = ~rst_rx_n | cfg_soft_reset | dp_tail[2];
  assign cfg_rst_next = ~rst_rx_n | cfg_tail[2];

  always_ff @(posedge clk_rx) begin
    dp_rst <= dp_rst_next;
    cfg_rst <= cfg_rst_next;
  end

  // root gate enables, forced on a cycle ahead of dp_rst so gated branches see every reset edge
  always_ff @(posedge clk_rx) begin
    on_ncp <= ncp_req | dp_rst_next;
    on_ext <= ext_req | dp_rst_next;
    on_out <= out_req | dp_rst_next;
    on_tab <= tab_req | dp_rst_next;
  end

  // root gates
  cell_clock_gate u_ncp_gate (.clk(clk_rx), .enable(on_ncp), .test_enable(scan_en), .gclk(gclk_ncp));
  cell_clock_gate u_ext_gate (.clk(clk_rx), .enable(on_ext), .test_enable(scan_en), .gclk(gclk_ext));
  cell_clock_gate u_out_gate (.clk(clk_rx), .enable(on_out), .test_enable(scan_en), .gclk(gclk_out));
  cell_clock_gate u_tab_gate (.clk(clk_rx), .enable(on_tab), .test_enable(scan_en), .gclk(gclk_tab));

endmodule
