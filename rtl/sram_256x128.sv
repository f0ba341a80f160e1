module sram_256x128 #(
  // a wrapper behind a gated branch leaves its input registers on that branch, so that no gate
  // stands behind another
  parameter bit GATE_REGISTERS = 1'b1
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd,
  // defaults low so that table memories can leave it open
  input  logic         test_enable = 1'b0
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wd_q;
  logic         macro_clk;

  // input registers, clocked only for an access and the cycle after it
  logic register_clk;

  if (GATE_REGISTERS) begin : g_register_gate
    cell_clock_gate u_gate (
      .clk        (clk),
      .enable     (ce | ce_q),
      .test_enable(test_enable),
      .gclk       (register_clk)
    );
  end else begin : g_register_clock
    assign register_clk = clk;
  end

  always_ff @(posedge register_clk) begin
    ce_q <= ce;
    if (ce) begin
      we_q   <= we;
      addr_q <= addr;
      wd_q   <= wd;
    end
  end

  // the macro sees an edge only in cycles with a registered access
  cell_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce_q),
    .test_enable(test_enable),
    .gclk       (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wd_q),
    .rd_out (rd)
  );

endmodule
