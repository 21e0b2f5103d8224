module rxfe_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open while the domain is in reset, so every register behind
  // it sees clock edges then and takes its reset value even in a simulator
  // that starts with the reset already low.
  logic open_gate;

  assign open_gate = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (open_gate),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
