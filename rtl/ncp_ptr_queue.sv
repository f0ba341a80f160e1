module ncp_ptr_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        push,
  input  logic [51:0] push_entry,
  output logic        full,
  input  logic        pop,
  output logic        valid,
  output logic [51:0] head
);

  // shift queue, so the head is always a register
  logic [51:0] entry [16];
  logic [4:0]  count;
  logic        take;
  logic        accept;

  // a push waits a cycle in the stage register, so the wide entry muxes see only registers
  logic        stage_valid;
  logic [51:0] stage_entry;

  assign full = (count + 5'(stage_valid) >= 5'd16);
  assign valid = (count != 5'd0);
  assign take = pop && valid;
  assign accept = stage_valid;
  assign head = entry[0];

  // clocked only on a push, a staged entry, a pop or a reset
  logic gclk;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | push | stage_valid | take),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push && !full;
    end
    if (push)
      stage_entry <= push_entry;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      count <= 5'd0;
    end else begin
      count <= count + 5'(accept) - 5'(take);
    end
    for (int i = 0; i < 16; i++) begin
      if (take) begin
        if (accept && (5'(i) + 5'd1 == count)) begin
          entry[i] <= stage_entry;
        end else if (i < 15) begin
          entry[i] <= entry[i+1];
        end
      end else if (accept && (5'(i) == count)) begin
        entry[i] <= stage_entry;
      end
    end
  end

endmodule
