`include "ncp_rx_params.svh"

module ncp_rx #(
  parameter int LANES = `NCP_RX_LANES
) (
  input  logic         clk_pll,
  input  logic         clk_cnv,
  input  logic         scan_clk,
  input  logic         clk_sel,
  output logic         clk_sel_ack,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_type,
  input  logic [31:0]  in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [199:0] out_llr,
  output logic [15:0]  out_tag
);

  // clocks and resets
  logic clk_rx;
  logic rst_rx_n;
  logic dp_rst;
  logic cfg_rst;
  logic port_block;
  logic gclk_ncp;
  logic gclk_ext;
  logic gclk_out;
  logic gclk_tab;
  logic on_ncp;
  logic on_ext;
  logic on_out;
  logic on_tab;
  logic ncp_req;
  logic ext_req;
  logic out_req;
  logic tab_req;
  logic bitload_tab_req;

  // writer
  logic         writer_wr_req;
  logic [10:0]  writer_wr_word;
  logic [127:0] writer_wr_data;
  logic [7:0]   writer_wr_bank;
  logic         writer_sym_valid;
  logic [11:0]  writer_sym_base;
  logic [12:0]  writer_sym_nsc;
  logic [3:0]   writer_sym_mask;
  logic [15:0]  writer_sym_lag;
  logic         ncp_sym_ready;
  logic         writer_plc_valid;
  logic         ncp_plc_hold;
  logic [23:0]  writer_plc_sc;
  logic         writer_cfg_valid;
  logic [31:0]  writer_cfg_word;
  logic         cfg_word_ready;
  logic         writer_cfg_drop;

  // buffer
  logic          ncp_rd_req;
  logic [10:0]   ncp_rd_word;
  logic          bank_ncp_rd_ready;
  logic          bank_ncp_rd_valid;
  logic [127:0]  bank_ncp_rd_data;
  logic          ext_rd_req;
  logic [10:0]   ext_rd_word;
  logic          bank_ext_rd_ready;
  logic          bank_ext_rd_valid;
  logic [127:0]  bank_ext_rd_data;
  logic [7:0]    buf_ce;
  logic [7:0]    buf_we;
  logic [63:0]   buf_addr;
  logic [127:0]  buf_wd;
  logic [1023:0] buf_rd;

  // decoder and extractor
  logic         ncp_pq_valid;
  logic [51:0]  ncp_pq_entry;
  logic         ext_pq_pop;
  logic [11:0]  ncp_done_word;
  logic         ncp_pq_low_valid;
  logic [11:0]  ncp_pq_low_word;
  logic         ext_hold_valid;
  logic [11:0]  ext_hold_word;
  logic         ext_busy;
  logic         ext_bl_req;
  logic [1:0]   ext_bl_profile;
  logic [7:0]   ext_bl_row;
  logic         bitload_rd_valid;
  logic [127:0] bitload_rd_data;

  // output sources
  logic         ext_beat_valid;
  logic [199:0] ext_beat_data;
  logic [15:0]  ext_beat_tag;
  logic         ext_beat_ready;
  logic         ncp_pkt_valid;
  logic [199:0] ncp_pkt_data;
  logic [15:0]  ncp_pkt_tag;
  logic         ncp_pkt_ready;
  logic         cfg_stat_valid;
  logic [199:0] cfg_stat_data;
  logic [15:0]  cfg_stat_tag;
  logic         cfg_stat_ready;

  // configuration
  logic [3:0]  cfg_sub_mask;
  logic [1:0]  cfg_ncp_mod;
  logic [3:0]  cfg_max_iter;
  logic        cfg_plc_enable;
  logic        cfg_plc_restart;
  logic        cfg_soft_reset;
  logic        cfg_tab_valid;
  logic [1:0]  cfg_tab_profile;
  logic [7:0]  cfg_tab_row;
  logic [1:0]  cfg_tab_quarter;
  logic [31:0] cfg_tab_word;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  assign ext_req = ncp_pq_valid | ext_busy;
  assign tab_req = bitload_tab_req | on_ext;

  clock_reset u_clk (
    .clk_pll       (clk_pll),
    .clk_cnv       (clk_cnv),
    .scan_clk      (scan_clk),
    .clk_sel       (clk_sel),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_soft_reset(cfg_soft_reset),
    .ncp_req       (ncp_req),
    .ext_req       (ext_req),
    .out_req       (out_req),
    .tab_req       (tab_req),
    .clk_rx        (clk_rx),
    .clk_sel_ack   (clk_sel_ack),
    .rst_rx_n      (rst_rx_n),
    .dp_rst        (dp_rst),
    .cfg_rst       (cfg_rst),
    .port_block    (port_block),
    .gclk_ncp      (gclk_ncp),
    .gclk_ext      (gclk_ext),
    .gclk_out      (gclk_out),
    .gclk_tab      (gclk_tab),
    .on_ncp        (on_ncp),
    .on_ext        (on_ext),
    .on_out        (on_out),
    .on_tab        (on_tab)
  );

  symbol_writer u_writer (
    .clk             (clk_rx),
    .test_enable     (scan_en),
    .dp_rst          (dp_rst),
    .cfg_rst         (cfg_rst),
    .rst_rx_n        (rst_rx_n),
    .port_block      (port_block),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_type         (in_type),
    .in_data         (in_data),
    .writer_wr_req   (writer_wr_req),
    .writer_wr_word  (writer_wr_word),
    .writer_wr_data  (writer_wr_data),
    .writer_wr_bank  (writer_wr_bank),
    .writer_sym_valid(writer_sym_valid),
    .writer_sym_base (writer_sym_base),
    .writer_sym_nsc  (writer_sym_nsc),
    .writer_sym_mask (writer_sym_mask),
    .writer_sym_lag  (writer_sym_lag),
    .ncp_sym_ready   (ncp_sym_ready),
    .writer_plc_valid(writer_plc_valid),
    .writer_plc_sc   (writer_plc_sc),
    .ncp_plc_hold    (ncp_plc_hold),
    .cfg_plc_restart (cfg_plc_restart),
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
    .on_ext          (on_ext)
  );

  bank_select u_bank (
    .clk              (clk_rx),
    .gclk_ext         (gclk_ext),
    .test_enable      (scan_en),
    .dp_rst           (dp_rst),
    .writer_wr_word   (writer_wr_word),
    .writer_wr_data   (writer_wr_data),
    .writer_wr_bank   (writer_wr_bank),
    .ncp_rd_req       (ncp_rd_req),
    .ncp_rd_word      (ncp_rd_word),
    .bank_ncp_rd_ready(bank_ncp_rd_ready),
    .bank_ncp_rd_valid(bank_ncp_rd_valid),
    .bank_ncp_rd_data (bank_ncp_rd_data),
    .ext_rd_req       (ext_rd_req),
    .ext_rd_word      (ext_rd_word),
    .bank_ext_rd_ready(bank_ext_rd_ready),
    .bank_ext_rd_valid(bank_ext_rd_valid),
    .bank_ext_rd_data (bank_ext_rd_data),
    .buf_ce           (buf_ce),
    .buf_we           (buf_we),
    .buf_addr         (buf_addr),
    .buf_wd           (buf_wd),
    .buf_rd           (buf_rd)
  );

  for (genvar b = 0; b < 8; b++) begin : u_buf
    sram_256x128 u_sram (
      .clk        (clk_rx),
      .ce         (buf_ce[b]),
      .we         (buf_we[b]),
      .addr       (buf_addr[8*b +: 8]),
      .wd         (buf_wd),
      .rd         (buf_rd[128*b +: 128]),
      .test_enable(scan_en)
    );
  end

  ncp_decoder u_ncp (
    .clk_rx          (clk_rx),
    .gclk_ncp        (gclk_ncp),
    .test_enable     (scan_en),
    .on_ncp          (on_ncp),
    .dp_rst          (dp_rst),
    .cfg_rst         (cfg_rst),
    .ncp_req         (ncp_req),
    .writer_sym_valid(writer_sym_valid),
    .writer_sym_base (writer_sym_base),
    .writer_sym_nsc  (writer_sym_nsc),
    .writer_sym_mask (writer_sym_mask),
    .writer_sym_lag  (writer_sym_lag),
    .ncp_sym_ready   (ncp_sym_ready),
    .writer_plc_valid(writer_plc_valid),
    .writer_plc_sc   (writer_plc_sc),
    .ncp_plc_hold    (ncp_plc_hold),
    .ncp_rd_req      (ncp_rd_req),
    .ncp_rd_word     (ncp_rd_word),
    .bank_ncp_rd_ready(bank_ncp_rd_ready),
    .bank_ncp_rd_valid(bank_ncp_rd_valid),
    .bank_ncp_rd_data(bank_ncp_rd_data),
    .ncp_pq_valid    (ncp_pq_valid),
    .ncp_pq_entry    (ncp_pq_entry),
    .ext_pq_pop      (ext_pq_pop),
    .ncp_done_word   (ncp_done_word),
    .ncp_pq_low_valid(ncp_pq_low_valid),
    .ncp_pq_low_word (ncp_pq_low_word),
    .ncp_pkt_valid   (ncp_pkt_valid),
    .ncp_pkt_data    (ncp_pkt_data),
    .ncp_pkt_tag     (ncp_pkt_tag),
    .out_pkt_ready   (ncp_pkt_ready),
    .cfg_ncp_mod     (cfg_ncp_mod),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_plc_enable  (cfg_plc_enable),
    .cfg_plc_restart (cfg_plc_restart)
  );

  bitload_tables u_bitload (
    .clk_rx          (clk_rx),
    .gclk_tab        (gclk_tab),
    .test_enable     (scan_en),
    .on_tab          (on_tab),
    .cfg_rst         (cfg_rst),
    .tab_req         (bitload_tab_req),
    .cfg_tab_valid   (cfg_tab_valid),
    .cfg_tab_profile (cfg_tab_profile),
    .cfg_tab_row     (cfg_tab_row),
    .cfg_tab_quarter (cfg_tab_quarter),
    .cfg_tab_word    (cfg_tab_word),
    .ext_bl_req      (ext_bl_req),
    .ext_bl_profile  (ext_bl_profile),
    .ext_bl_row      (ext_bl_row),
    .bitload_rd_valid(bitload_rd_valid),
    .bitload_rd_data (bitload_rd_data)
  );

  codeword_extractor #(.LANES(LANES)) u_extract (
    .clk_rx           (clk_rx),
    .gclk_ext         (gclk_ext),
    .on_ext           (on_ext),
    .dp_rst           (dp_rst),
    .ext_busy         (ext_busy),
    .ncp_pq_valid     (ncp_pq_valid),
    .ncp_pq_entry     (ncp_pq_entry),
    .ext_pq_pop       (ext_pq_pop),
    .ext_rd_req       (ext_rd_req),
    .ext_rd_word      (ext_rd_word),
    .bank_ext_rd_ready(bank_ext_rd_ready),
    .bank_ext_rd_valid(bank_ext_rd_valid),
    .bank_ext_rd_data (bank_ext_rd_data),
    .ext_bl_req       (ext_bl_req),
    .ext_bl_profile   (ext_bl_profile),
    .ext_bl_row       (ext_bl_row),
    .bitload_rd_valid (bitload_rd_valid),
    .bitload_rd_data  (bitload_rd_data),
    .ext_hold_valid   (ext_hold_valid),
    .ext_hold_word    (ext_hold_word),
    .ext_beat_valid   (ext_beat_valid),
    .ext_beat_data    (ext_beat_data),
    .ext_beat_tag     (ext_beat_tag),
    .out_beat_ready   (ext_beat_ready)
  );

  output_merge u_out (
    .clk           (gclk_out),
    .cfg_rst       (cfg_rst),
    .rst_rx_n      (rst_rx_n),
    .port_block    (port_block),
    .on_out        (on_out),
    .out_req       (out_req),
    .ext_beat_valid(ext_beat_valid),
    .ext_beat_data (ext_beat_data),
    .ext_beat_tag  (ext_beat_tag),
    .ext_beat_ready(ext_beat_ready),
    .ncp_pkt_valid (ncp_pkt_valid),
    .ncp_pkt_data  (ncp_pkt_data),
    .ncp_pkt_tag   (ncp_pkt_tag),
    .ncp_pkt_ready (ncp_pkt_ready),
    .cfg_stat_valid(cfg_stat_valid),
    .cfg_stat_data (cfg_stat_data),
    .cfg_stat_tag  (cfg_stat_tag),
    .cfg_stat_ready(cfg_stat_ready),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_llr       (out_llr),
    .out_tag       (out_tag)
  );

  config_unit u_cfg (
    .clk             (clk_rx),
    .test_enable     (scan_en),
    .cfg_rst         (cfg_rst),
    .writer_cfg_valid(writer_cfg_valid),
    .writer_cfg_word (writer_cfg_word),
    .cfg_word_ready  (cfg_word_ready),
    .writer_cfg_drop (writer_cfg_drop),
    .cfg_sub_mask    (cfg_sub_mask),
    .cfg_ncp_mod     (cfg_ncp_mod),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_plc_enable  (cfg_plc_enable),
    .cfg_plc_restart (cfg_plc_restart),
    .cfg_soft_reset  (cfg_soft_reset),
    .cfg_tab_valid   (cfg_tab_valid),
    .cfg_tab_profile (cfg_tab_profile),
    .cfg_tab_row     (cfg_tab_row),
    .cfg_tab_quarter (cfg_tab_quarter),
    .cfg_tab_word    (cfg_tab_word),
    .cfg_stat_valid  (cfg_stat_valid),
    .cfg_stat_data   (cfg_stat_data),
    .cfg_stat_tag    (cfg_stat_tag),
    .cfg_stat_ready  (cfg_stat_ready)
  );

endmodule
