module ncp_decoder (
  input  logic         clk_rx,
  input  logic         gclk_ncp,
  input  logic         test_enable,
  input  logic         on_ncp,
  input  logic         dp_rst,
  input  logic         cfg_rst,
  input  logic [1:0]   cfg_ncp_mod,
  input  logic [3:0]   cfg_max_iter,
  input  logic         cfg_plc_enable,
  input  logic         cfg_plc_restart,
  input  logic         writer_sym_valid,
  input  logic [11:0]  writer_sym_base,
  input  logic [12:0]  writer_sym_nsc,
  input  logic [3:0]   writer_sym_mask,
  input  logic [15:0]  writer_sym_lag,
  output logic         ncp_sym_ready,
  input  logic         writer_plc_valid,
  input  logic [23:0]  writer_plc_sc,
  output logic         ncp_plc_hold,
  output logic         ncp_rd_req,
  output logic [10:0]  ncp_rd_word,
  input  logic         bank_ncp_rd_ready,
  input  logic         bank_ncp_rd_valid,
  input  logic [127:0] bank_ncp_rd_data,
  output logic         ncp_pq_valid,
  output logic [51:0]  ncp_pq_entry,
  input  logic         ext_pq_pop,
  output logic         ncp_pq_low_valid,
  output logic [11:0]  ncp_pq_low_word,
  output logic [11:0]  ncp_done_word,
  output logic         ncp_pkt_valid,
  output logic [199:0] ncp_pkt_data,
  output logic [15:0]  ncp_pkt_tag,
  input  logic         out_pkt_ready,
  output logic         ncp_req
);

  // always-on side on clk_rx
  logic        job_valid;
  logic [11:0] job_base;
  logic [12:0] job_nsc;
  logic [3:0]  job_mask;
  logic [15:0] job_lag;
  logic        job_pop;
  logic        plc_avail;
  logic [3:0][4:0] plc_tail;
  logic [10:0] plc_number;
  logic [3:0]  plc_iter;
  logic        plc_release;
  logic        plc_abort;
  logic        plc_pop;
  logic        pq_push;
  logic [51:0] pq_push_entry;
  logic        pq_full;

  ncp_job_queue u_jobs (
    .clk       (clk_rx),
    .test_enable(test_enable),
    .rst       (dp_rst),
    .push      (writer_sym_valid),
    .push_base (writer_sym_base),
    .push_nsc  (writer_sym_nsc),
    .push_mask (writer_sym_mask),
    .push_lag  (writer_sym_lag),
    .ready     (ncp_sym_ready),
    .pop       (job_pop),
    .valid     (job_valid),
    .head_base (job_base),
    .head_nsc  (job_nsc),
    .head_mask (job_mask),
    .head_lag  (job_lag)
  );

  ncp_plc_gather u_plc (
    .clk           (clk_rx),
    .test_enable   (test_enable),
    .cfg_rst       (cfg_rst),
    .dp_rst        (dp_rst),
    .plc_valid     (writer_plc_valid),
    .plc_sc        (writer_plc_sc),
    .enable        (cfg_plc_enable),
    .restart       (cfg_plc_restart),
    .max_iter      (cfg_max_iter),
    .pop           (plc_pop),
    .release_chain (plc_release),
    .abort         (plc_abort && on_ncp),
    .avail         (plc_avail),
    .tail          (plc_tail),
    .number        (plc_number),
    .iter_limit    (plc_iter),
    .hold          (ncp_plc_hold)
  );

  ncp_ptr_queue u_pq (
    .clk        (clk_rx),
    .test_enable(test_enable),
    .rst        (dp_rst),
    .push       (pq_push),
    .push_entry (pq_push_entry),
    .full       (pq_full),
    .pop        (ext_pq_pop),
    .valid      (ncp_pq_valid),
    .head       (ncp_pq_entry)
  );

  assign ncp_pq_low_valid = ncp_pq_valid;
  assign ncp_pq_low_word = ncp_pq_entry[48:37];

  // gated side on gclk_ncp
  logic         sym_start;
  logic [11:0]  sym_base;
  logic [3:0]   sym_mask;
  logic [2:0]   sym_number;
  logic         sym_discard;
  logic         sym_ready;
  logic [11:0]  sym_end_word;
  logic         cw_start;
  logic         plc_start;
  logic         cw_done;
  logic [12:0]  low_index;
  logic         reader_busy;
  logic         load_valid;
  logic [3:0]   load_col;
  logic [47:0][4:0] load_llr;
  logic         eng_start;
  logic [3:0]   eng_max_iter;
  logic         eng_busy;
  logic         eng_done;
  logic         eng_converged;
  logic [3:0]   eng_iterations;
  logic [287:0] eng_info;
  logic         sym_clear;
  logic         block_valid;
  logic         block_crc;
  logic [47:0]  block_msg;
  logic         crc_busy;
  logic         crc_good;
  logic         emit_start;
  logic         emit_done;
  logic [3:0]   queued;
  logic [2:0]   blocks;
  logic         control_busy;

  ncp_control u_control (
    .clk            (gclk_ncp),
    .rst            (dp_rst),
    .on             (on_ncp),
    .cfg_max_iter   (cfg_max_iter),
    .job_valid      (job_valid),
    .job_base       (job_base),
    .job_mask       (job_mask),
    .job_lag        (job_lag),
    .job_pop        (job_pop),
    .plc_avail      (plc_avail),
    .plc_number     (plc_number),
    .plc_iter       (plc_iter),
    .plc_release    (plc_release),
    .plc_abort      (plc_abort),
    .sym_start      (sym_start),
    .sym_base       (sym_base),
    .sym_mask       (sym_mask),
    .sym_number     (sym_number),
    .sym_discard    (sym_discard),
    .sym_ready      (sym_ready),
    .sym_end_word   (sym_end_word),
    .cw_start       (cw_start),
    .plc_start      (plc_start),
    .cw_done        (cw_done),
    .eng_start      (eng_start),
    .eng_max_iter   (eng_max_iter),
    .eng_done       (eng_done),
    .eng_converged  (eng_converged),
    .eng_iterations (eng_iterations),
    .eng_info       (eng_info),
    .sym_clear      (sym_clear),
    .block_valid    (block_valid),
    .block_crc      (block_crc),
    .block_msg      (block_msg),
    .crc_busy       (crc_busy),
    .crc_good       (crc_good),
    .emit_start     (emit_start),
    .emit_done      (emit_done),
    .queued         (queued),
    .blocks         (blocks),
    .done_word      (ncp_done_word),
    .pkt_valid      (ncp_pkt_valid),
    .pkt_data       (ncp_pkt_data),
    .pkt_tag        (ncp_pkt_tag),
    .pkt_ready      (out_pkt_ready),
    .busy           (control_busy)
  );

  ncp_reader u_reader (
    .clk          (gclk_ncp),
    .free_clk     (clk_rx),
    .test_enable  (test_enable),
    .rst          (dp_rst),
    .on           (on_ncp),
    .sym_start    (sym_start),
    .sym_base     (job_base),
    .sym_nsc      (job_nsc),
    .sym_bits     ((cfg_ncp_mod == 2'd3) ? 2'd1 : cfg_ncp_mod + 2'd1),
    .sym_ready    (sym_ready),
    .sym_end_word (sym_end_word),
    .cw_start     (cw_start),
    .plc_start    (plc_start),
    .abort        (plc_abort),
    .cw_done      (cw_done),
    .low_index    (low_index),
    .busy         (reader_busy),
    .rd_req       (ncp_rd_req),
    .rd_word      (ncp_rd_word),
    .rd_ready     (bank_ncp_rd_ready),
    .rd_valid     (bank_ncp_rd_valid),
    .rd_data      (bank_ncp_rd_data),
    .plc_pop      (plc_pop),
    .plc_llr      (plc_tail),
    .load_valid   (load_valid),
    .load_col     (load_col),
    .load_llr     (load_llr)
  );

  ncp_engine u_engine (
    .clk        (gclk_ncp),
    .free_clk   (clk_rx),
    .on         (on_ncp),
    .test_enable(test_enable),
    .rst        (dp_rst),
    .load_valid (load_valid),
    .load_col   (load_col),
    .load_llr   (load_llr),
    .start      (eng_start),
    .abort      (plc_abort),
    .max_iter   (eng_max_iter),
    .busy       (eng_busy),
    .done       (eng_done),
    .converged  (eng_converged),
    .iterations (eng_iterations),
    .info       (eng_info)
  );

  ncp_parser u_parser (
    .clk         (gclk_ncp),
    .rst         (dp_rst),
    .on          (on_ncp),
    .sym_clear   (sym_clear),
    .block_valid (block_valid),
    .block_crc   (block_crc),
    .block_msg   (block_msg),
    .crc_busy    (crc_busy),
    .crc_good    (crc_good),
    .emit_start  (emit_start),
    .sym_base    (sym_base),
    .field_start (low_index),
    .sym_mask    (sym_mask),
    .sym_number  (sym_number),
    .sym_discard (sym_discard),
    .emit_done   (emit_done),
    .queued      (queued),
    .blocks      (blocks),
    .pq_push     (pq_push),
    .pq_entry    (pq_push_entry),
    .pq_full     (pq_full)
  );

  // the branch runs while a job or a PLC codeword waits and until all work has settled
  assign ncp_req = job_valid || plc_avail || control_busy || reader_busy || eng_busy;

endmodule
