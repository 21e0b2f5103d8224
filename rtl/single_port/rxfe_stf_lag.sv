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

  // slot steps c1 to c8
  logic [7:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[6:0], sample_valid};
    end
  end

  // pair 0 then pair 1 in each step: s[n-64] read in c0 and c1, s[n] written in
  // c3 and c4, and s[n-127] read from the next row in c5 and c6
  logic       lag_reading;
  logic       writing;
  logic       next_reading;
  logic       macro_enable;
  logic       pair;
  logic [6:0] row_now;
  logic [6:0] row_64;
  logic [6:0] access_row;

  assign lag_reading = sample_valid | phase[0];
  assign writing = phase[2] | phase[3];
  assign next_reading = phase[4] | phase[5];
  assign macro_enable = lag_reading | writing | next_reading;
  assign pair = phase[0] | phase[3] | phase[5];
  assign row_now = sample_index[6:0];
  assign row_64 = {~sample_index[6], sample_index[5:0]};

  always_comb begin
    if (lag_reading) begin
      access_row = row_64;
    end else if (next_reading) begin
      access_row = row_now + 7'd1;
    end else begin
      access_row = row_now;
    end
  end

  // antenna 2p in the low half, I above Q
  logic [31:0] write_data;

  assign write_data = pair
    ? {reduced_i[3*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[3*REDUCED_WIDTH +: REDUCED_WIDTH],
       reduced_i[2*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[2*REDUCED_WIDTH +: REDUCED_WIDTH]}
    : {reduced_i[1*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[1*REDUCED_WIDTH +: REDUCED_WIDTH],
       reduced_i[0*REDUCED_WIDTH +: REDUCED_WIDTH], reduced_q[0*REDUCED_WIDTH +: REDUCED_WIDTH]};

  // macro clock in the access cycles, read data register clock in the cycle after each read
  logic read_busy;
  logic read_clk;
  logic array_clk;
  logic [31:0] read_data;

  assign read_busy = phase[0] | phase[1] | phase[5] | phase[6];

  rxfe_clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read_busy),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  rxfe_clock_gate u_array_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

  rxfe_sram_1p256x32 u_sram (
    .clk        (read_clk),
    .macro_clk  (array_clk),
    .enable     (macro_enable),
    .write      (writing),
    .address    ({pair, access_row}),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // only the next_row check reads this flag
  logic primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (phase[6]) begin
      primed <= 1'b1;
    end
  end

  // The lag-64 reads of the next slot reuse the read data register, so each
  // pair's s[n-127] moves to a prefetch register of its own, pair 0 at the end
  // of c7 and pair 1 at the end of c8. The held registers of pair p load at the
  // end of c(2+p), as in the two-port unit.
  for (genvar p = 0; p < PAIRS; p++) begin : g_hold
    logic        prefetch_clk;
    logic [31:0] prefetch;
    logic        hold_clk;

    rxfe_clock_gate u_prefetch_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (phase[6+p]),
      .test_enable (test_enable),
      .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch <= '0;
      end else begin
        prefetch <= read_data;
      end
    end

    rxfe_clock_gate u_hold_gate (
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
          held_128_i <= prefetch[LOW+REDUCED_WIDTH +: REDUCED_WIDTH];
          held_128_q <= prefetch[LOW +: REDUCED_WIDTH];
          held_64_i <= read_data[LOW+REDUCED_WIDTH +: REDUCED_WIDTH];
          held_64_q <= read_data[LOW +: REDUCED_WIDTH];
        end
      end

      assign delayed_128_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_128_i;
      assign delayed_128_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_128_q;
      assign delayed_64_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_64_i;
      assign delayed_64_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] = held_64_q;
    end
  end

  // schedule rules
  slot_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid |-> phase == '0);

  // sample_index holds through the slot, so its last value is the row before the prefetched one
  next_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid && primed |-> row_now == $past(row_now) + 7'd1);

  read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((lag_reading || next_reading) && writing));

  // This check has no disable, as it is meant for the reset itself. It starts
  // at the second clock edge, since the registers keep their power-up values
  // until a reset edge or a clock edge in reset.
  idle_in_reset: assert property (@(posedge clk)
    1'b1 |=> rst_n !== 1'b0 || !macro_enable);

endmodule
