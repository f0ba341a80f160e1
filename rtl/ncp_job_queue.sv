module ncp_job_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        push,
  input  logic [11:0] push_base,
  input  logic [12:0] push_nsc,
  input  logic [3:0]  push_mask,
  input  logic [15:0] push_lag,
  output logic        ready,
  input  logic        pop,
  output logic        valid,
  output logic [11:0] head_base,
  output logic [12:0] head_nsc,
  output logic [3:0]  head_mask,
  output logic [15:0] head_lag
);

  logic [1:0]  count;
  logic [28:0] entry [2];
  logic [15:0] lag [2];
  logic [28:0] incoming;
  logic [15:0] lag_next [2];
  logic        accept;

  assign ready = (count != 2'd2);
  assign valid = (count != 2'd0);
  assign accept = push && ready;
  assign incoming = {push_mask, push_nsc, push_base};
  assign {head_mask, head_nsc, head_base} = entry[0];
  assign head_lag = lag[0];

  // a waiting job keeps counting the cycles since its last subcarrier
  for (genvar i = 0; i < 2; i++) begin : u_age
    assign lag_next[i] = (lag[i] == 16'hffff) ? lag[i] : lag[i] + 16'd1;
  end

  // clocked while a job waits, and on a push or a reset
  logic gclk;

  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | accept | valid),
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
      lag[0] <= (accept && count == 2'd1) ? push_lag : lag_next[1];
    end else if (accept) begin
      entry[count[0]] <= incoming;
      lag[count[0]] <= push_lag;
    end
    if (!(pop && valid)) begin
      for (int i = 0; i < 2; i++) begin
        if (!(accept && count[0] == 1'(i)))
          lag[i] <= lag_next[i];
      end
    end
  end

endmodule
