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

  // slot steps c1 to c7
  logic [6:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[5:0], sample_valid};
    end
  end

  // writes y[n] in c3 and c4, then reads y[n-255] from the next row in c5 and c6,
  // first antenna of the pair before the second
  logic       writing;
  logic       reading;
  logic       macro_enable;
  logic       second;
  logic [7:0] row;
  logic [7:0] access_row;

  assign writing = phase[2] | phase[3];
  assign reading = phase[4] | phase[5];
  assign macro_enable = writing | reading;
  assign second = phase[3] | phase[5];
  assign row = sample_index[7:0];
  assign access_row = reading ? row + 8'd1 : row;

  // the read data register takes the first word at the end of c6 and the
  // second at the end of c7, when the first moves on to the prefetch register
  logic read_busy;

  assign read_busy = phase[5] | phase[6];

  // prefetch registers and their fill flag
  logic prefetch_clk;
  logic primed;

  rxfe_clock_gate u_prefetch_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (phase[6]),
    .test_enable (test_enable),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= 1'b1;
    end
  end

  // held registers load in c2 as in the two-port unit; nothing was fetched
  // for the first sample after a reset, so they keep their zeros then
  logic hold_clk;

  rxfe_clock_gate u_hold_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (phase[1] & primed),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int A0 = 2 * m;
    localparam int A1 = 2 * m + 1;

    logic        read_clk;
    logic        array_clk;
    logic [31:0] write_data;
    logic [31:0] read_data;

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

    assign write_data = second
      ? {{PAD{1'b0}}, gained_i[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH], gained_q[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH]}
      : {{PAD{1'b0}}, gained_i[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH], gained_q[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH]};

    rxfe_sram_1p512x32 u_sram (
      .clk        (read_clk),
      .macro_clk  (array_clk),
      .enable     (macro_enable),
      .write      (writing),
      .address    ({second, access_row}),
      .write_data (write_data),
      .read_data  (read_data)
    );

    logic [SAMPLE_WIDTH-1:0] prefetch_i;
    logic [SAMPLE_WIDTH-1:0] prefetch_q;

    always_ff @(posedge prefetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetch_i <= '0;
        prefetch_q <= '0;
      end else begin
        prefetch_i <= read_data[SAMPLE_WIDTH +: SAMPLE_WIDTH];
        prefetch_q <= read_data[0 +: SAMPLE_WIDTH];
      end
    end

    logic [SAMPLE_WIDTH-1:0] held_i [2];
    logic [SAMPLE_WIDTH-1:0] held_q [2];

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_i[0] <= '0;
        held_q[0] <= '0;
        held_i[1] <= '0;
        held_q[1] <= '0;
      end else begin
        held_i[0] <= prefetch_i;
        held_q[0] <= prefetch_q;
        held_i[1] <= read_data[SAMPLE_WIDTH +: SAMPLE_WIDTH];
        held_q[1] <= read_data[0 +: SAMPLE_WIDTH];
      end
    end

    assign delayed_i[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_i[0];
    assign delayed_q[A0*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_q[0];
    assign delayed_i[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_i[1];
    assign delayed_q[A1*SAMPLE_WIDTH +: SAMPLE_WIDTH] = held_q[1];
  end

  // schedule rules
  slot_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid |-> phase == '0);

  // sample_index holds through the slot, so its last value is the row before the prefetched one
  next_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sample_valid && primed |-> row == $past(row) + 8'd1);

  read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(reading && writing));

  // This check has no disable, as it is meant for the reset itself. It starts
  // at the second clock edge, since the registers keep their power-up values
  // until a reset edge or a clock edge in reset.
  idle_in_reset: assert property (@(posedge clk)
    1'b1 |=> rst_n !== 1'b0 || !macro_enable);

endmodule
