module rxfe_dfe_if
  import rxfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,

  input  logic                                    dfe_valid,
  input  logic [ANTENNAS*INPUT_WIDTH-1:0]         dfe_i,
  input  logic [ANTENNAS*INPUT_WIDTH-1:0]         dfe_q,
  output logic [ANTENNAS*GAIN_INDEX_WIDTH-1:0]    dfe_gain,

  output logic                                    input_strobe,
  output logic                                    sample_valid,
  output logic [ANTENNAS*INPUT_WIDTH-1:0]         sample_i,
  output logic [ANTENNAS*INPUT_WIDTH-1:0]         sample_q,
  output logic [INDEX_WIDTH-1:0]                  sample_index,
  output logic [FILL_WIDTH-1:0]                   sample_fill,

  input  logic [ANTENNAS-1:0]                     agc_up,
  input  logic [ANTENNAS-1:0]                     agc_down,
  input  logic                                    restore_load,
  input  logic                                    restore_hit,
  input  logic [ANTENNAS*GAIN_INDEX_WIDTH-1:0]    restore_gains
);

  localparam logic [GAIN_INDEX_WIDTH-1:0] GAIN_RESET = 6'd32;
  localparam logic [GAIN_INDEX_WIDTH-1:0] GAIN_MAX = 6'd63;
  localparam logic [FILL_WIDTH-1:0] FILL_FULL = 9'd256;

  logic                                 pin_valid;
  logic [ANTENNAS*INPUT_WIDTH-1:0]      pin_i;
  logic [ANTENNAS*INPUT_WIDTH-1:0]      pin_q;
  logic [INDEX_WIDTH-1:0]               next_index;
  logic [FILL_WIDTH-1:0]                next_fill;

  // pin registers, nothing ahead of them
  // The sample pins load only with dfe_valid. Its port budget leaves the gate's enable more
  // time than the flops' own inputs have, although the gate's clock arrives earlier.
  logic pin_clk;

  rxfe_clock_gate u_pin_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (dfe_valid),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= dfe_valid;
    end
  end

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
    end else begin
      pin_i <= dfe_i;
      pin_q <= dfe_q;
    end
  end

  assign input_strobe = pin_valid;

  // sample hold and index
  logic sample_clk;

  rxfe_clock_gate u_sample_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pin_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pin_valid;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_index <= '0;
      sample_fill <= '0;
      next_index <= '0;
      next_fill <= '0;
    end else begin
      sample_i <= pin_i;
      sample_q <= pin_q;
      sample_index <= next_index;
      sample_fill <= next_fill;
      next_index <= next_index + 1'b1;
      if (next_fill != FILL_FULL) begin
        next_fill <= next_fill + 1'b1;
      end
    end
  end

  // gain index registers drive the pins
  logic gain_clk;
  logic gain_load;

  assign gain_load = (restore_load && restore_hit) || agc_down != '0 || agc_up != '0;

  rxfe_clock_gate u_gain_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (gain_load),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_gain
    logic [GAIN_INDEX_WIDTH-1:0] gain;

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= GAIN_RESET;
      end else if (restore_load && restore_hit) begin
        gain <= restore_gains[a*GAIN_INDEX_WIDTH +: GAIN_INDEX_WIDTH];
      end else if (agc_down[a]) begin
        if (gain != '0) begin
          gain <= gain - 1'b1;
        end
      end else if (agc_up[a]) begin
        if (gain != GAIN_MAX) begin
          gain <= gain + 1'b1;
        end
      end
    end

    assign dfe_gain[a*GAIN_INDEX_WIDTH +: GAIN_INDEX_WIDTH] = gain;
  end

endmodule
