module rxfe_ltf_lag
  import rxfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic                               sample_valid,
  input  logic [INDEX_WIDTH-1:0]             sample_index,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]   gained_i,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]   gained_q,

  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]   delayed_i,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]   delayed_q
);

  localparam int MACROS = ANTENNAS / 2;
  localparam int PAD = 32 - 2 * SAMPLE_WIDTH;

  // slot steps c1 to c3
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[1:0], sample_valid};
    end
  end

  // both ports read y[n-256] in c0 and write y[n] to the same rows in c3
  logic       enable;
  logic       write;
  logic [7:0] row;

  assign enable = sample_valid | phase[2];
  assign write = phase[2];
  assign row = sample_index[7:0];

  // the macro clocks and the DOUT register clocks run in c0, c1 and c3;
  // the DOUT registers take the read data at the end of c1, and the held registers take it
  // from them at the end of c2
  logic macro_busy;

  assign macro_busy = enable | phase[0];

  logic hold_clk;

  rxfe_clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (phase[1]),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int A0 = 2 * m;
    localparam int A1 = 2 * m + 1;

    logic        macro_clk;
    logic        array_clk;
    logic [31:0] a_write_data;
    logic [31:0] a_read_data;
    logic [31:0] b_write_data;
    logic [31:0] b_read_data;

    rxfe_clock_gate u_macro_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (macro_busy),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );

    rxfe_clock_gate u_array_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (macro_busy),
      .test_enable (test_enable),
      .gated_clk   (array_clk)
    );

    assign a_write_data = {{PAD{1'b0}}, gained_i[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH], gained_q[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH]};
    assign b_write_data = {{PAD{1'b0}}, gained_i[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH], gained_q[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH]};

    rxfe_sram_2p512x32 u_sram (
      .clk          (macro_clk),
      .macro_clk    (array_clk),
      .a_enable     (enable),
      .a_write      (write),
      .a_address    ({1'b0, row}),
      .a_write_data (a_write_data),
      .a_read_data  (a_read_data),
      .b_enable     (enable),
      .b_write      (write),
      .b_address    ({1'b1, row}),
      .b_write_data (b_write_data),
      .b_read_data  (b_read_data)
    );

    // read data is at the wrapper outputs in c2
    logic [SAMPLE_WIDTH-1:0] held_i [2];
    logic [SAMPLE_WIDTH-1:0] held_q [2];

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_i[0] <= '0;
        held_q[0] <= '0;
        held_i[1] <= '0;
        held_q[1] <= '0;
      end else begin
        held_i[0] <= a_read_data[SAMPLE_WIDTH +: SAMPLE_WIDTH];
        held_q[0] <= a_read_data[0 +: SAMPLE_WIDTH];
        held_i[1] <= b_read_data[SAMPLE_WIDTH +: SAMPLE_WIDTH];
        held_q[1] <= b_read_data[0 +: SAMPLE_WIDTH];
      end
    end

    assign delayed_i[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_i[0];
    assign delayed_q[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_q[0];
    assign delayed_i[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_i[1];
    assign delayed_q[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_q[1];
  end

  // the schedule needs the whole of c0 to c3 for one sample
  slot_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid |-> phase == '0);

endmodule
