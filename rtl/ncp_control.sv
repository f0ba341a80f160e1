module ncp_control (
  input  logic         clk,
  input  logic         rst,
  input  logic         on,
  input  logic [3:0]   cfg_max_iter,
  input  logic         job_valid,
  input  logic [11:0]  job_base,
  input  logic [3:0]   job_mask,
  input  logic [15:0]  job_lag,
  output logic         job_pop,
  input  logic         plc_avail,
  input  logic [10:0]  plc_number,
  input  logic [3:0]   plc_iter,
  output logic         plc_release,
  output logic         plc_abort,
  output logic         sym_start,
  output logic [11:0]  sym_base,
  output logic [3:0]   sym_mask,
  output logic [2:0]   sym_number,
  output logic         sym_discard,
  input  logic         sym_ready,
  input  logic [11:0]  sym_end_word,
  output logic         cw_start,
  output logic         plc_start,
  input  logic         cw_done,
  output logic         eng_start,
  output logic [3:0]   eng_max_iter,
  input  logic         eng_done,
  input  logic         eng_converged,
  input  logic [3:0]   eng_iterations,
  input  logic [287:0] eng_info,
  output logic         sym_clear,
  output logic         block_valid,
  output logic         block_crc,
  output logic [47:0]  block_msg,
  input  logic         crc_busy,
  input  logic         crc_good,
  output logic         emit_start,
  input  logic         emit_done,
  input  logic [3:0]   queued,
  input  logic [2:0]   blocks,
  output logic [11:0]  done_word,
  output logic         pkt_valid,
  output logic [199:0] pkt_data,
  output logic [15:0]  pkt_tag,
  input  logic         pkt_ready,
  output logic         busy
);

  typedef enum logic [3:0] {
    IDLE,
    S_INIT,
    S_READ,
    S_DEC,
    S_RESULT,
    S_CRC,
    S_EMIT_GO,
    S_EMIT,
    S_STATUS,
    P_READ,
    P_DEC,
    P_BEAT0,
    P_BEAT1
  } state_t;

  localparam logic [3:0] BUDGET_LIMIT = 4'd8;
  localparam logic [15:0] PLC_WAIT = 16'd440;

  state_t      state;
  logic [7:0]  number;
  logic        crc_next;
  logic        all_converged;
  logic        crc_ok;
  logic [15:0] engine_iterations;
  logic [15:0] pointer_cycles;
  logic [15:0] discarded;
  logic        plc_converged;
  logic [10:0] plc_index;
  logic        take;
  logic        result;

  assign busy = (state != IDLE);
  assign sym_number = number[2:0];
  assign eng_max_iter = (state == P_READ) ? plc_iter : cfg_max_iter;
  assign take = pkt_valid && pkt_ready;

  // message bit 47 is c0
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      block_msg[47 - i] = eng_info[i];
    end
  end

  assign job_pop = (state == IDLE) && job_valid && on;
  assign sym_start = (state == IDLE) && job_valid;
  assign sym_clear = sym_start;
  assign plc_start = (state == IDLE) && !job_valid && plc_avail;
  assign cw_start = ((state == S_INIT) && sym_ready) || ((state == S_RESULT) && !crc_next);
  assign eng_start = ((state == S_READ) || (state == P_READ && !plc_abort)) && cw_done;
  assign plc_release = (state == P_BEAT1) && take;

  // a symbol job preempts a PLC decode once it has waited long enough to put the pointer budget at
  // risk; above the largest limit that keeps the budget a PLC decode is never preempted
  // the PLC codeword then starts again later from its gather chain
  logic job_late;

  assign job_late = job_valid && (cfg_max_iter <= BUDGET_LIMIT) && (job_lag >= PLC_WAIT);
  assign plc_abort = job_late && ((state == P_READ) || (state == P_DEC && !eng_done));
  assign block_valid = result;
  assign block_crc = crc_next;
  assign emit_start = (state == S_EMIT_GO);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      number <= 8'd0;
      crc_next <= 1'b0;
      all_converged <= 1'b1;
      crc_ok <= 1'b0;
      sym_discard <= 1'b0;
      engine_iterations <= 16'd0;
      pointer_cycles <= 16'd0;
      discarded <= 16'd0;
      done_word <= 12'd0;
      plc_converged <= 1'b0;
      plc_index <= 11'd0;
      sym_base <= 12'd0;
      sym_mask <= 4'd0;
    end else begin
      if (state == S_DEC && eng_done) begin
        engine_iterations <= (engine_iterations > 16'hfff0) ? 16'hffff : engine_iterations + 16'(eng_iterations);
      end
      if (state == S_INIT || state == S_READ || state == S_DEC || state == S_RESULT || state == S_CRC || state == S_EMIT_GO || state == S_EMIT) begin
        pointer_cycles <= (pointer_cycles == 16'hffff) ? pointer_cycles : pointer_cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= S_INIT;
            sym_base <= job_base;
            sym_mask <= job_mask;
            crc_next <= 1'b0;
            all_converged <= 1'b1;
            sym_discard <= 1'b0;
            engine_iterations <= 16'd0;
            pointer_cycles <= (job_lag == 16'hffff) ? job_lag : job_lag + 16'd1;
          end else if (plc_avail) begin
            state <= P_READ;
            plc_index <= plc_number;
          end
        end
        S_INIT: begin
          if (sym_ready) begin
            state <= S_READ;
          end
        end
        S_READ: begin
          if (cw_done) begin
            state <= S_DEC;
          end
        end
        S_DEC: begin
          if (eng_done) begin
            state <= S_RESULT;
          end
        end
        S_RESULT: begin
          all_converged <= all_converged && eng_converged;
          if (crc_next) begin
            state <= S_CRC;
          end else begin
            if (block_msg[40] || blocks == 3'd5) begin
              crc_next <= 1'b1;
            end
            state <= S_READ;
          end
        end
        S_CRC: begin
          if (!crc_busy) begin
            crc_ok <= crc_good;
            sym_discard <= !all_converged || !crc_good;
            state <= S_EMIT_GO;
          end
        end
        S_EMIT_GO: begin
          state <= S_EMIT;
        end
        S_EMIT: begin
          if (emit_done) begin
            done_word <= sym_end_word;
            if (sym_discard && discarded != 16'hffff) begin
              discarded <= discarded + 16'd1;
            end
            state <= S_STATUS;
          end
        end
        S_STATUS: begin
          if (take) begin
            number <= number + 8'd1;
            state <= IDLE;
          end
        end
        P_READ: begin
          if (plc_abort) begin
            state <= IDLE;
          end else if (cw_done) begin
            state <= P_DEC;
          end
        end
        P_DEC: begin
          if (plc_abort) begin
            state <= IDLE;
          end else if (eng_done) begin
            plc_converged <= eng_converged;
            state <= P_BEAT0;
          end
        end
        P_BEAT0: begin
          if (take) begin
            state <= P_BEAT1;
          end
        end
        default: begin
          if (take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // a copy of the S_RESULT state for the wide block capture of the parser
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 1'b0;
    end else begin
      result <= (state == S_DEC) && eng_done;
    end
  end

  // status and PLC beats
  always_comb begin
    pkt_valid = on && (state == S_STATUS || state == P_BEAT0 || state == P_BEAT1);
    pkt_data = 200'd0;
    pkt_tag = 16'd0;
    if (state == S_STATUS) begin
      pkt_tag = {2'd2, 2'd3, 12'd0};
      pkt_data[7:0] = number;
      pkt_data[8] = sym_discard;
      pkt_data[9] = crc_ok;
      pkt_data[10] = all_converged;
      pkt_data[14:11] = {1'b0, blocks};
      pkt_data[18:15] = queued;
      pkt_data[34:19] = engine_iterations;
      pkt_data[50:35] = pointer_cycles;
      pkt_data[66:51] = discarded;
    end else if (state == P_BEAT0) begin
      pkt_tag = {2'd1, 1'b1, 1'b0, plc_converged, plc_index};
      pkt_data[143:0] = eng_info[143:0];
    end else begin
      pkt_tag = {2'd1, 1'b0, 1'b1, plc_converged, plc_index};
      pkt_data[143:0] = eng_info[287:144];
    end
  end

endmodule
