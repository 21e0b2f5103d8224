module rxfe_stf_lag
  import rxfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                sample_valid,
  input  logic [INDEX_WIDTH-1:0]              sample_index,
  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]   reduced_i,
  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]   reduced_q,

  output logic [ANTENNAS*REDUCED_WIDTH-1:0]   delayed_64_i,
  output logic [ANTENNAS*REDUCED_WIDTH-1:0]   delayed_64_q,
  output logic [ANTENNAS*REDUCED_WIDTH-1:0]   delayed_128_i,
  output logic [ANTENNAS*REDUCED_WIDTH-1:0]   delayed_128_q
);

  localparam int PAIRS = ANTENNAS / 2;
  localparam int HALF = 2 * REDUCED_WIDTH;

  // slot steps c1 to c3
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[1:0], sample_valid};
    end
  end

  // s[n-128] sits in the row that s[n] overwrites, so it is read three cycles earlier
  logic [6:0] row_now;
  logic [6:0] row_64;
  logic       pair_select;

  assign row_now = sample_index[6:0];
  assign row_64 = {~sample_index[6], sample_index[5:0]};
  assign pair_select = phase[0];

  // port a reads s[n-128] and port b reads s[n-64], pair 0 in c0 and pair 1 in c1
  // both ports write in c3, port a pair 0 and port b pair 1
  logic        a_enable;
  logic        a_write;
  logic [7:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] a_read_data;
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_address;
  logic [31:0] b_write_data;
  logic [31:0] b_read_data;
  logic        reading;

  assign reading = sample_valid | phase[0];
  assign a_enable = reading | phase[2];
  assign b_enable = reading | phase[2];
  assign a_write = phase[2];
  assign b_write = phase[2];
  assign a_address = phase[2] ? {1'b0, row_now} : {pair_select, row_now};
  assign b_address = phase[2] ? {1'b1, row_now} : {pair_select, row_64};

  // antenna 2p in the low half, I above Q
  assign a_write_data = {reduced_i[1*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[1*REDUCED_WIDTH +: REDUCED_WIDTH],
                         reduced_i[0*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[0*REDUCED_WIDTH +: REDUCED_WIDTH]};
  assign b_write_data = {reduced_i[3*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[3*REDUCED_WIDTH +: REDUCED_WIDTH],
                         reduced_i[2*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[2*REDUCED_WIDTH +: REDUCED_WIDTH]};

  // the macro clock and the DOUT register clock run in c0 to c3; the DOUT
  // registers take pair 0 at the end of c1 and pair 1 at the end of c2
  logic macro_busy;
  logic macro_clk;
  logic array_clk;

  assign macro_busy = sample_valid || phase != '0;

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

  rxfe_sram_2p256x32 u_sram (
    .clk          (macro_clk),
    .macro_clk    (array_clk),
    .a_enable     (a_enable),
    .a_write      (a_write),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_read_data  (a_read_data),
    .b_enable     (b_enable),
    .b_write      (b_write),
    .b_address    (b_address),
    .b_write_data (b_write_data),
    .b_read_data  (b_read_data)
  );

  // read data of pair p is at the wrapper outputs in c(2+p)
  for (genvar p = 0; p < PAIRS; p++) begin : g_hold
    logic hold_clk;

    rxfe_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (phase[1+p]),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    for (genvar k = 0; k < 2; k++) begin : g_antenna
      localparam int A = 2 * p + k;
      localparam int LOW = k * HALF;

      logic [REDUCED_WIDTH-1:0] held_128_i;
      logic [REDUCED_WIDTH-1:0] held_128_q;
      logic [REDUCED_WIDTH-1:0] held_64_i;
      logic [REDUCED_WIDTH-1:0] held_64_q;

      always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_128_i <= '0;
          held_128_q <= '0;
          held_64_i <= '0;
          held_64_q <= '0;
        end else begin
          held_128_i <= a_read_data[LOW+REDUCED_WIDTH +: REDUCED_WIDTH];
          held_128_q <= a_read_data[LOW +: REDUCED_WIDTH];
          held_64_i <= b_read_data[LOW+REDUCED_WIDTH +: REDUCED_WIDTH];
          held_64_q <= b_read_data[LOW +: REDUCED_WIDTH];
        end
      end

      assign delayed_128_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_128_i;
      assign delayed_128_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_128_q;
      assign delayed_64_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_64_i;
      assign delayed_64_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_64_q;
    end
  end

  // the schedule needs the whole of c0 to c3 for one sample
  slot_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid |-> phase == '0);

endmodule
