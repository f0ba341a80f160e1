module ncp_job_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        push,
  input  logic [11:0] push_base,
  input  logic [12:0] push_nsc,
  input  logic [3:0]  push_mask,
  output logic        ready,
  input  logic        pop,
  output logic        valid,
  output logic [11:0] head_base,
  output logic [12:0] head_nsc,
  output logic [3:0]  head_mask
);

  logic [1:0]  count;
  logic [28:0] entry [2];
  logic [28:0] incoming;
  logic        accept;

  assign ready = (count != 2'd2);
  assign valid = (count != 2'd0);
  assign accept = push && ready;
  assign incoming = {push_mask, push_nsc, push_base};
  assign {head_mask, head_nsc, head_base} = entry[0];

  // clocked only on a push, a pop or a reset
  logic gclk;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | accept | (pop & valid)),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(accept) - 2'(pop && valid);
    end
    if (pop && valid) begin
      entry[0] <= (accept && count == 2'd1) ? incoming : entry[1];
    end else if (accept) begin
      entry[count[0]] <= incoming;
    end
  end

endmodule
