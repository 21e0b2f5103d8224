module rxfe_lookback
  import rxfe_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  input  logic                                  gained_valid,
  input  logic [INDEX_WIDTH-1:0]                sample_index,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]      gained_i,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]      gained_q,

  input  logic                                  detect,
  input  logic [INDEX_WIDTH-1:0]                packet_start,
  input  logic                                  packet_done,

  input  logic                                  ref_ready,
  input  logic                                  final_ready,
  output logic                                  step,
  output logic [INDEX_WIDTH-1:0]                position,

  input  logic [1:0]                            credit_return,
  input  logic                                  single_rate,
  input  logic                                  sig_pending,
  output logic                                  overflow,

  output logic                                  playback_valid,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]      playback_i,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]      playback_q
);

  localparam int LAG_WIDTH = 10;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [LAG_WIDTH-1:0] LAG_LIMIT = 10'd511;
  localparam logic [INDEX_WIDTH-1:0] SIG_POSITION = 16'd1280;
  localparam logic [INDEX_WIDTH-1:0] DATA_POSITION = 16'd1920;

  // write registers at the macro inputs
  logic                                 write_clk;
  logic                                 write_enable;
  logic [ANTENNAS*2*SAMPLE_WIDTH-1:0]   write_sample;
  logic [INDEX_WIDTH-1:0]               last_index;

  rxfe_clock_gate u_write_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (gained_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= gained_valid;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sample <= '0;
      last_index <= '0;
    end else begin
      last_index <= sample_index;
      for (int a = 0; a < ANTENNAS; a++) begin
        write_sample[a*2*SAMPLE_WIDTH +: 2*SAMPLE_WIDTH] <= {gained_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH],
                                                             gained_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]};
      end
    end
  end

  // playback state
  logic                         active;
  logic                         playing;
  logic                         halted;
  logic [LAG_WIDTH-1:0]         lag;
  logic [LAG_WIDTH-1:0]         nominal_lag;
  logic [INDEX_WIDTH-1:0]       next_position;
  logic [8:0]                   next_address;
  logic [CREDIT_WIDTH-1:0]      credits;
  logic [1:0]                   slot_reads;
  logic [1:0]                   gap;
  logic [8:0]                   read_address;
  logic                         fetch;

  logic                         rate_allows;
  logic                         boundary_hold;
  logic                         issue;
  logic [INDEX_WIDTH-1:0]       newest_index;
  logic [INDEX_WIDTH-1:0]       start_lag;
  logic [LAG_WIDTH-1:0]         lag_next;

  // one read per slot at the nominal lag, two above it, one while the framer asks for single rate
  assign rate_allows = single_rate ? slot_reads == 2'd0 : slot_reads != 2'd2;

  // k = 1280 waits for the final word, k = 1920 for the last SIG sample to leave the framer
  assign boundary_hold = (next_position == SIG_POSITION && !final_ready)
                      || (next_position == DATA_POSITION && sig_pending);

  assign issue = playing && !halted && !packet_done && lag != '0 && lag >= nominal_lag && credits != '0
              && gap == '0 && rate_allows && !boundary_hold;

  assign newest_index = gained_valid ? sample_index : last_index;
  assign start_lag = newest_index + 1'b1 - packet_start;
  assign lag_next = lag + {{(LAG_WIDTH-1){1'b0}}, gained_valid} - {{(LAG_WIDTH-1){1'b0}}, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      playing <= 1'b0;
      halted <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= 1'b0;

      if (detect) begin
        active <= 1'b1;
        playing <= 1'b0;
        halted <= 1'b0;
      end else if (packet_done) begin
        active <= 1'b0;
        playing <= 1'b0;
        halted <= 1'b0;
      end else begin
        if (active && ref_ready && !playing) begin
          playing <= 1'b1;
        end

        if (active && !halted && gained_valid && lag_next == LAG_LIMIT) begin
          overflow <= 1'b1;
          halted <= 1'b1;
        end
      end
    end
  end

  // lag, rate and credit counters
  // each of these holds while no strobe, issue, credit return or gap is pending, so the
  // gate opens on that superset and the inner conditions stay
  logic count_clk;
  logic count_change;

  assign count_change = detect || gained_valid || issue || credit_return != '0 || gap != '0;

  rxfe_clock_gate u_count_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (count_change),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
      credits <= '0;
      slot_reads <= '0;
      gap <= '0;
    end else if (detect) begin
      lag <= start_lag[LAG_WIDTH-1:0];
      credits <= CREDIT_WIDTH'(CREDITS);
      slot_reads <= '0;
      gap <= '0;
    end else if (!packet_done) begin
      lag <= lag_next;
      credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return);

      if (gained_valid) begin
        slot_reads <= {1'b0, issue};
      end else begin
        slot_reads <= slot_reads + {1'b0, issue};
      end

      if (issue) begin
        gap <= 2'd2;
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  // nominal lag, the lag after the write of the start cycle
  logic nominal_clk;
  logic nominal_load;

  assign nominal_load = !detect && !packet_done && active && ref_ready && !playing;

  rxfe_clock_gate u_nominal_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (nominal_load),
    .test_enable (test_enable),
    .gated_clk   (nominal_clk)
  );

  always_ff @(posedge nominal_clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_lag <= '0;
    end else begin
      nominal_lag <= lag_next;
    end
  end

  // playback pointers
  logic pointer_clk;

  rxfe_clock_gate u_pointer_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect || issue),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      next_address <= '0;
    end else if (detect) begin
      next_position <= '0;
      next_address <= packet_start[8:0];
    end else begin
      next_position <= next_position + 1'b1;
      next_address <= next_address + 1'b1;
    end
  end

  // read registers at the macro inputs
  logic read_clk;

  rxfe_clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      read_address <= '0;
    end else begin
      position <= next_position;
      read_address <= next_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      fetch <= 1'b0;
      playback_valid <= 1'b0;
    end else begin
      step <= issue;
      fetch <= step;
      playback_valid <= fetch;
    end
  end

  // one buffer per antenna, word {8'b0, I, Q} at n mod 512
  // the macro clock and the DOUT register clock run in write and read cycles and in the
  // cycle after a read; DOUT changes only on a read, so the registers see
  // every word that a free clock would give them
  logic buffer_busy;

  assign buffer_busy = write_enable || step || fetch;

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_buffer
    logic        buffer_clk;
    logic        array_clk;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] unused_read;

    rxfe_clock_gate u_buffer_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (buffer_busy),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    rxfe_clock_gate u_array_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (buffer_busy),
      .test_enable (test_enable),
      .gated_clk   (array_clk)
    );

    assign write_data = {8'd0, write_sample[a*2*SAMPLE_WIDTH +: 2*SAMPLE_WIDTH]};

    rxfe_sram_2p512x32 u_buffer (
      .clk          (buffer_clk),
      .macro_clk    (array_clk),
      .a_enable     (write_enable),
      .a_write      (1'b1),
      .a_address    (last_index[8:0]),
      .a_write_data (write_data),
      .a_read_data  (unused_read),
      .b_enable     (step),
      .b_write      (1'b0),
      .b_address    (read_address),
      .b_write_data (32'd0),
      .b_read_data  (read_data)
    );

    assign playback_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = read_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    assign playback_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = read_data[SAMPLE_WIDTH-1:0];
  end

  // playback rules
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDIT_WIDTH'(CREDITS));

  start_in_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect |-> start_lag < INDEX_WIDTH'(LAG_LIMIT));

  read_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue |-> lag != '0 && lag < LAG_LIMIT);

endmodule
