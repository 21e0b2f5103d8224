module rxfe_reset_sync #(
  parameter int STAGES = 2,
  parameter int EARLY  = STAGES
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic early_reset_n
);

  // plain flops with no clear pin, so the reset is asserted and released on the clock edge
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[STAGES-2:0], reset_in_n};

  // scan controls the reset straight from the port
  assign reset_n       = test_mode ? reset_in_n : stage[STAGES-1];
  assign early_reset_n = test_mode ? reset_in_n : stage[EARLY-1];

endmodule
