module ncp_engine (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             on,
  input  logic             test_enable,
  input  logic             rst,
  input  logic             load_valid,
  input  logic [3:0]       load_col,
  input  logic [47:0][4:0] load_llr,
  input  logic             start,
  input  logic             abort,
  input  logic [3:0]       max_iter,
  output logic             busy,
  output logic             done,
  output logic             converged,
  output logic [3:0]       iterations,
  output logic [287:0]     info
);

  // base matrix shifts, -1 for a zero block
  localparam int SHIFT [4][10] = '{
    '{16,  1, 28,  9, 40, 38, 16, -1, -1, -1},
    '{28, 42, 36, 11, 39,  9,  8, 38, -1, -1},
    '{ 5,  2, 18, 16, 25, 47, -1,  2, 19, -1},
    '{18, 18, 40, 18,  0, 34, -1, -1,  7, 32}
  };

  // rotation of each column between iterations, its shift in the last row that holds it
  localparam int OFFSET [10] = '{18, 18, 40, 18, 0, 34, 8, 2, 7, 32};

  // column and read rotation of each circulant, as a column is stored the way its previous layer left it
  function automatic logic [9:0] schedule(input logic [1:0] layer, input logic [2:0] pos);
    case ({layer, pos})
      5'd0:    schedule = {4'd0, 6'd46};
      5'd1:    schedule = {4'd1, 6'd31};
      5'd2:    schedule = {4'd2, 6'd36};
      5'd3:    schedule = {4'd3, 6'd39};
      5'd4:    schedule = {4'd4, 6'd40};
      5'd5:    schedule = {4'd5, 6'd4};
      5'd6:    schedule = {4'd6, 6'd8};
      5'd8:    schedule = {4'd0, 6'd12};
      5'd9:    schedule = {4'd1, 6'd41};
      5'd10:   schedule = {4'd2, 6'd8};
      5'd11:   schedule = {4'd3, 6'd2};
      5'd12:   schedule = {4'd4, 6'd47};
      5'd13:   schedule = {4'd5, 6'd19};
      5'd14:   schedule = {4'd6, 6'd40};
      5'd15:   schedule = {4'd7, 6'd36};
      5'd16:   schedule = {4'd0, 6'd25};
      5'd17:   schedule = {4'd1, 6'd8};
      5'd18:   schedule = {4'd2, 6'd30};
      5'd19:   schedule = {4'd3, 6'd5};
      5'd20:   schedule = {4'd4, 6'd34};
      5'd21:   schedule = {4'd5, 6'd38};
      5'd22:   schedule = {4'd7, 6'd12};
      5'd23:   schedule = {4'd8, 6'd12};
      5'd24:   schedule = {4'd0, 6'd13};
      5'd25:   schedule = {4'd1, 6'd16};
      5'd26:   schedule = {4'd2, 6'd22};
      5'd27:   schedule = {4'd3, 6'd2};
      5'd28:   schedule = {4'd4, 6'd23};
      5'd29:   schedule = {4'd5, 6'd35};
      5'd30:   schedule = {4'd8, 6'd36};
      5'd31:   schedule = {4'd9, 6'd0};
      default: schedule = 10'd0;
    endcase
  endfunction

  function automatic logic [5:0] load_offset(input logic [3:0] col);
    case (col)
      4'd0:    load_offset = 6'd18;
      4'd1:    load_offset = 6'd18;
      4'd2:    load_offset = 6'd40;
      4'd3:    load_offset = 6'd18;
      4'd4:    load_offset = 6'd0;
      4'd5:    load_offset = 6'd34;
      4'd6:    load_offset = 6'd8;
      4'd7:    load_offset = 6'd2;
      4'd8:    load_offset = 6'd7;
      4'd9:    load_offset = 6'd32;
      default: load_offset = 6'd0;
    endcase
  endfunction

  function automatic logic [6:0] sat7(input logic signed [7:0] value);
    if (value > 8'sd63) begin
      sat7 = 7'd63;
    end else if (value < -8'sd63) begin
      sat7 = 7'h41;
    end else begin
      sat7 = value[6:0];
    end
  endfunction

  // posterior and check message memories
  logic [47:0][6:0] post [10];
  logic [47:0][3:0] rm_fm1 [4];
  logic [47:0][3:0] rm_fm2 [4];
  logic [47:0][2:0] rm_idx [4];
  logic [47:0][7:0] rm_sgn [4];
  logic [47:0][7:0] rm_sgn_first;
  logic [47:0][7:0] rm_sgn_rest [1:3];
  logic [3:0]       rm_written;

  // per check working state of the current layer
  logic [47:0][3:0] w_fm1;
  logic [47:0][3:0] w_fm2;
  logic [47:0][2:0] w_idx;
  logic [47:0]      w_s;

  // sequencer
  logic       running;
  logic [1:0] seq_layer;
  logic       seq_pass2;
  logic [2:0] seq_pos;
  logic [3:0] iter_issued;
  logic [3:0] iter_done;
  logic [3:0] iter_limit;
  logic       issue;
  logic       seq_last;
  logic       finish;
  logic       stop;
  logic [1:0] next_layer;
  logic       next_pass2;
  logic [2:0] next_pos;
  logic [3:0] sched_col;
  logic [5:0] sched_delta;

  // pipeline registers, named by the stage that uses them
  logic             a_valid;
  logic             a_load;
  logic             a_first;
  logic [3:0]       a_col;
  logic             a_pass2;
  logic [2:0]       a_pos;
  logic             a_last;
  logic             a_iter_end;
  logic [5:0]       a_amount;
  logic [47:0][6:0] a_data;
  logic             b_valid;
  logic [9:0]       b_load_col;
  logic             b_shift;
  logic             b_sgn_write;
  logic [3:0]       b_col;
  logic             b_pass2;
  logic [2:0]       b_pos;
  logic             b_last;
  logic             b_iter_end;
  logic [47:0][6:0] b_rot;
  logic [47:0][4:0] b_msg;
  logic             c_valid;
  logic [3:0]       c_col;
  logic             c_pass2;
  logic [2:0]       c_pos;
  logic             c_last;
  logic             c_iter_end;
  logic [47:0][6:0] c_q;
  logic             d_valid;
  logic [9:0]       d_col;
  logic             d_iter_end;
  logic [47:0][6:0] d_post;
  logic             check_now;
  logic             check_done;
  logic             syn_ok;

  assign issue = running && (iter_issued != iter_limit);
  assign seq_last = (seq_layer == 2'd0) ? (seq_pos == 3'd6) : (seq_pos == 3'd7);
  assign finish = check_done && (syn_ok || (iter_done + 4'd1 == iter_limit));
  assign stop = finish || abort;

  always_comb begin
    next_layer = seq_layer;
    next_pass2 = seq_pass2;
    next_pos = seq_pos + 3'd1;
    if (seq_last) begin
      next_pos = 3'd0;
      next_pass2 = !seq_pass2;
      if (seq_pass2) begin
        next_layer = seq_layer + 2'd1;
      end
    end
  end

  // the schedule of the next circulant is looked up a cycle ahead
  logic loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      loading <= 1'b1;
      seq_layer <= 2'd0;
      seq_pass2 <= 1'b0;
      seq_pos <= 3'd0;
      iter_issued <= 4'd0;
      iter_done <= 4'd0;
      iter_limit <= 4'd1;
      done <= 1'b0;
      converged <= 1'b0;
      iterations <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        loading <= 1'b0;
        seq_layer <= 2'd0;
        seq_pass2 <= 1'b0;
        seq_pos <= 3'd0;
        iter_issued <= 4'd0;
        iter_done <= 4'd0;
        iter_limit <= (max_iter == 4'd0) ? 4'd1 : max_iter;
      end else if (abort) begin
        running <= 1'b0;
        loading <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
        loading <= 1'b1;
        done <= 1'b1;
        converged <= syn_ok;
        iterations <= iter_done + 4'd1;
      end else begin
        if (check_done) begin
          iter_done <= iter_done + 4'd1;
        end
        if (issue) begin
          seq_layer <= next_layer;
          seq_pass2 <= next_pass2;
          seq_pos <= next_pos;
          if (seq_last && seq_pass2 && seq_layer == 2'd3) begin
            iter_issued <= iter_issued + 4'd1;
          end
        end
      end
    end
  end

  // one-hot column select, so no decoder sits in front of the wide read mux
  logic [9:0] sched_sel;
  logic [9:0] next_entry;

  assign next_entry = (start && !running) ? schedule(2'd0, 3'd0) : schedule(next_layer, next_pos);

  always_ff @(posedge clk) begin
    if ((start && !running) || issue) begin
      {sched_col, sched_delta} <= next_entry;
      sched_sel <= 10'd1 << next_entry[9:6];
    end
  end

  assign busy = running;

  // stage a, column read or channel load
  logic [47:0][6:0] a_read;

  always_comb begin
    a_read = '0;
    for (int c = 0; c < 10; c++) begin
      if (sched_sel[c]) begin
        a_read = a_read | post[c];
      end
    end
    for (int j = 0; j < 48; j++) begin
      if (loading) begin
        a_read[j] = {{2{load_llr[j][4]}}, load_llr[j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      a_valid <= 1'b0;
      a_load <= 1'b0;
    end else begin
      a_valid <= issue;
      a_load <= load_valid && !running;
    end
    a_col <= running ? sched_col : load_col;
    a_first <= !seq_pass2 && (seq_pos == 3'd0);
    a_pass2 <= seq_pass2;
    a_pos <= seq_pos;
    a_last <= seq_last;
    a_iter_end <= seq_last && seq_pass2 && (seq_layer == 2'd3);
  end

  // the wide stage registers load only for a circulant or a channel load, since the next
  // stage reads them in no other cycle
  logic stage_a_clk;

  cell_clock_gate u_stage_a_gate (
    .clk        (free_clk),
    .enable     (on & (issue | (load_valid & ~running))),
    .test_enable(test_enable),
    .gclk       (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_amount <= running ? sched_delta : load_offset(load_col);
    a_data <= a_read;
  end

  // stage a2, rotation, and the old check message with its sign for stage b
  logic [47:0][6:0] a_rot;

  ncp_rotator #(.WIDTH(7)) u_rotator (
    .data_in  (a_data),
    .amount   (a_amount),
    .data_out (a_rot)
  );

  // the first circulant of a layer reads slot 1, which moves to slot 0 in the same cycle
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      b_valid <= 1'b0;
      b_shift <= 1'b0;
      b_sgn_write <= 1'b0;
      b_load_col <= 10'd0;
    end else begin
      b_valid <= a_valid;
      b_shift <= a_valid && a_pass2 && a_last;
      b_sgn_write <= a_valid && a_pass2;
      for (int c = 0; c < 10; c++) begin
        b_load_col[c] <= a_load && (a_col == 4'(c));
      end
    end
    b_col <= a_col;
    b_pass2 <= a_pass2;
    b_pos <= a_pos;
    b_last <= a_last;
    b_iter_end <= a_iter_end;
  end

  logic stage_b_clk;

  cell_clock_gate u_stage_b_gate (
    .clk        (free_clk),
    .enable     (on & (a_valid | a_load)),
    .test_enable(test_enable),
    .gclk       (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_rot <= a_rot;
    for (int j = 0; j < 48; j++) begin
      logic [3:0] mag;
      logic       slot;
      slot = a_first;
      mag = (a_pos == rm_idx[slot][j]) ? rm_fm2[slot][j] : rm_fm1[slot][j];
      if (!rm_written[slot]) begin
        b_msg[j] <= 5'd0;
      end else if (rm_sgn[slot][j][a_pos]) begin
        b_msg[j] <= {1'b0, mag};
      end else begin
        b_msg[j] <= -{1'b0, mag};
      end
    end
  end

  // stage b, q = sat7(P - R_old) and the new message signs of the second pass
  logic [47:0][6:0] b_q;
  logic [47:0]      b_sign_new;
  logic [47:0][7:0] b_sgn_merged;
  logic             b_forward;

  assign b_forward = c_valid && !c_pass2 && c_last;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      logic              s_final;
      b_q[j] = sat7($signed({b_rot[j][6], b_rot[j]}) + $signed({{3{b_msg[j][4]}}, b_msg[j]}));
      s_final = w_s[j] ^ (b_forward && c_q[j][6]);
      b_sign_new[j] = s_final ^ b_q[j][6];
      b_sgn_merged[j] = rm_sgn[0][j];
      b_sgn_merged[j][b_pos] = b_sign_new[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_col <= b_col;
    c_pass2 <= b_pass2;
    c_pos <= b_pos;
    c_last <= b_last;
    c_iter_end <= b_iter_end;
  end

  logic stage_c_clk;

  cell_clock_gate u_stage_c_gate (
    .clk        (free_clk),
    .enable     (on & b_valid),
    .test_enable(test_enable),
    .gclk       (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    c_q <= b_q;
  end

  // check message memory: the current layer sits in slot 0 and moves to slot 3 when its second pass ends
  always_ff @(posedge clk) begin
    if (rst) begin
      rm_written <= 4'd0;
    end else if (start && !running) begin
      rm_written <= 4'd0;
    end else if (b_shift) begin
      rm_written <= {1'b1, rm_written[3:1]};
    end
  end

  // the signs of slot 0 are written in every second-pass cycle, the rest of the store only
  // when a layer ends, so the two have gates of their own
  logic message_clk;
  logic sign_clk;

  cell_clock_gate u_message_gate (
    .clk        (free_clk),
    .enable     (on & b_shift),
    .test_enable(test_enable),
    .gclk       (message_clk)
  );

  cell_clock_gate u_sign_gate (
    .clk        (free_clk),
    .enable     (on & (b_shift | b_sgn_write)),
    .test_enable(test_enable),
    .gclk       (sign_clk)
  );

  // the gates' enables are the write conditions, so the registers need no hold path
  always_ff @(posedge message_clk) begin
    for (int k = 0; k < 3; k++) begin
      rm_fm1[k] <= rm_fm1[k+1];
      rm_fm2[k] <= rm_fm2[k+1];
      rm_idx[k] <= rm_idx[k+1];
    end
    for (int k = 1; k < 3; k++) begin
      rm_sgn_rest[k] <= rm_sgn_rest[k+1];
    end
    rm_fm1[3] <= w_fm1;
    rm_fm2[3] <= w_fm2;
    rm_idx[3] <= w_idx;
    rm_sgn_rest[3] <= b_sgn_merged;
  end

  always_ff @(posedge sign_clk) begin
    if (b_shift) begin
      rm_sgn_first <= rm_sgn_rest[1];
    end else begin
      rm_sgn_first <= b_sgn_merged;
    end
  end

  assign rm_sgn[0] = rm_sgn_first;
  assign rm_sgn[1] = rm_sgn_rest[1];
  assign rm_sgn[2] = rm_sgn_rest[2];
  assign rm_sgn[3] = rm_sgn_rest[3];

  // stage c, minimum search in the first pass and posterior update in the second
  logic work_clk;

  cell_clock_gate u_work_gate (
    .clk        (free_clk),
    .enable     (on & c_valid & ~c_pass2),
    .test_enable(test_enable),
    .gclk       (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (c_valid && !c_pass2) begin
      for (int j = 0; j < 48; j++) begin
        logic [5:0] below;
        logic [3:0] f;
        if (c_q[j][6]) begin
          below = ~c_q[j][5:0];
        end else if (c_q[j][5:0] == 6'd0) begin
          below = 6'd0;
        end else begin
          below = c_q[j][5:0] - 6'd1;
        end
        f = (below[5:4] != 2'd0) ? 4'd15 : below[3:0];
        if (c_pos == 3'd0) begin
          w_fm1[j] <= f;
          w_fm2[j] <= 4'd15;
          w_idx[j] <= 3'd0;
          w_s[j] <= c_q[j][6];
        end else begin
          if (f < w_fm1[j]) begin
            w_fm2[j] <= w_fm1[j];
            w_fm1[j] <= f;
            w_idx[j] <= c_pos;
          end else if (f < w_fm2[j]) begin
            w_fm2[j] <= f;
          end
          w_s[j] <= w_s[j] ^ c_q[j][6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      d_valid <= 1'b0;
      d_col <= 10'd0;
    end else begin
      d_valid <= c_valid && c_pass2;
      for (int c = 0; c < 10; c++) begin
        d_col[c] <= c_valid && c_pass2 && (c_col == 4'(c));
      end
    end
    d_iter_end <= c_iter_end;
  end

  logic update_clk;

  cell_clock_gate u_update_gate (
    .clk        (free_clk),
    .enable     (on & c_valid & c_pass2),
    .test_enable(test_enable),
    .gclk       (update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int j = 0; j < 48; j++) begin
      logic [3:0]        mag;
      logic              neg;
      logic signed [7:0] sum;
      mag = (c_pos == w_idx[j]) ? w_fm2[j] : w_fm1[j];
      neg = w_s[j] ^ c_q[j][6];
      if (neg) begin
        sum = $signed({c_q[j][6], c_q[j]}) - $signed({4'd0, mag});
      end else begin
        sum = $signed({c_q[j][6], c_q[j]}) + $signed({4'd0, mag});
      end
      d_post[j] <= sat7(sum);
    end
  end

  // stage d, posterior writes, with channel loads from stage b, each column clocked only when written
  // the storage gates hang on the free clock with the branch's enable in theirs, so that no gate
  // stands behind another and the tree keeps its depth
  // each column is a register of its own, so that no array has writes on several clocks
  for (genvar c = 0; c < 10; c++) begin : g_post
    logic             column_clk;
    logic [47:0][6:0] column;

    cell_clock_gate u_gate (
      .clk        (free_clk),
      .enable     (on & (d_col[c] | b_load_col[c])),
      .test_enable(test_enable),
      .gclk       (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (d_col[c]) begin
        column <= d_post;
      end else begin
        column <= b_rot;
      end
    end

    assign post[c] = column;
  end

  // parity checks of the hard decisions, wired for the rotation every column has after an iteration
  logic [191:0] syndrome;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 48; j++) begin
        syndrome[r*48 + j] = 1'b0;
        for (int c = 0; c < 10; c++) begin
          if (SHIFT[r][c] >= 0) begin
            syndrome[r*48 + j] = syndrome[r*48 + j] ^ post[c][(j + SHIFT[r][c] - OFFSET[c] + 48) % 48][6];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      check_now <= 1'b0;
      check_done <= 1'b0;
    end else begin
      check_now <= d_valid && d_iter_end;
      check_done <= check_now;
    end
    syn_ok <= (syndrome == 192'd0);
  end

  // information bits c0 .. c287
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      for (int k = 0; k < 48; k++) begin
        info[c*48 + k] = post[c][(k - OFFSET[c] + 48) % 48][6];
      end
    end
  end

endmodule
