module rxfe_framer
  import rxfe_pkg::*;
#(
  parameter int CREDITS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  input  logic                                  detect,
  input  logic                                  input_strobe,
  input  logic                                  overflow,

  input  logic                                  step,
  input  logic                                  rotated_valid,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]      rotated_i,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]      rotated_q,

  output logic [1:0]                            credit_return,
  output logic                                  single_rate,
  output logic                                  sig_pending,

  output logic                                  packet_done,
  output logic                                  packet_end,
  output logic                                  abort_overflow,
  output logic                                  abort_timeout,

  output logic                                  fft_valid,
  input  logic                                  fft_ready,
  output logic [ANTENNAS*2*SAMPLE_WIDTH-1:0]    fft_data,
  output logic                                  fft_sos,
  output logic                                  fft_sop,
  output logic                                  fft_abort,
  input  logic                                  fft_gi_valid,
  input  logic                                  fft_gi_short,
  input  logic [8:0]                            fft_gi_symbol,
  input  logic                                  fft_end
);

  localparam int DATA_WIDTH = ANTENNAS * 2 * SAMPLE_WIDTH;
  localparam int POINTER_WIDTH = $clog2(CREDITS);
  localparam int OCCUPANCY_WIDTH = $clog2(CREDITS + 1);
  localparam int SYMBOL_WIDTH = 10;
  localparam int COUNT_WIDTH = 10;
  localparam logic [COUNT_WIDTH-1:0] PREAMBLE_LAST = 10'd767;
  localparam logic [COUNT_WIDTH-1:0] WINDOW_LAST = 10'd255;
  localparam logic [COUNT_WIDTH-1:0] LONG_GUARD_LAST = 10'd63;
  localparam logic [COUNT_WIDTH-1:0] SHORT_GUARD_LAST = 10'd31;
  localparam logic [SYMBOL_WIDTH-1:0] FIRST_SHORT_SYMBOL = 10'd5;
  localparam logic [8:0] DEADLINE_LAST = 9'd319;

  // decoder strobes at the pins
  logic       gi_valid_pin;
  logic       gi_short_pin;
  logic [8:0] gi_symbol_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gi_valid_pin <= 1'b0;
      gi_short_pin <= 1'b0;
      gi_symbol_pin <= '0;
    end else begin
      gi_valid_pin <= fft_gi_valid;
      gi_short_pin <= fft_gi_short;
      gi_symbol_pin <= fft_gi_symbol;
    end
  end

  // packet state
  logic                         active;
  logic                         ending;
  logic                         window_open;
  logic                         out_eos;
  logic [2:0]                   windows_sent;
  logic [8:0]                   deadline;
  logic                         deadline_armed;
  logic                         gi_known;
  logic                         sig_sent;

  // position of the queue head
  logic [SYMBOL_WIDTH-1:0]      symbol;
  logic                         between;
  logic                         in_window;
  logic [COUNT_WIDTH-1:0]       count;

  // guard interval mode
  logic                         mode_short;
  logic                         pending_valid;
  logic                         pending_short;
  logic [SYMBOL_WIDTH-1:0]      pending_from;

  // sample queue
  logic [CREDITS-1:0][DATA_WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [OCCUPANCY_WIDTH-1:0]   fill;
  logic [1:0]                   in_flight;
  logic [1:0]                   stale;

  logic                         take;
  logic                         window_open_after;
  logic                         end_request;
  logic                         overflow_abort;
  logic                         timeout;
  logic                         end_now;
  logic                         end_done;
  logic                         stop;
  logic                         push;
  logic [DATA_WIDTH-1:0]        push_data;
  logic [SYMBOL_WIDTH-1:0]      symbol_next;
  logic                         head_valid;
  logic                         head_window;
  logic                         head_decision;
  logic                         pending_due;
  logic                         short_now;
  logic                         load;
  logic                         drop;
  logic                         pop;

  assign sig_sent = windows_sent[2];
  assign single_rate = sig_sent && !gi_known;
  assign sig_pending = !sig_sent && !gi_known;

  // end, abort and timeout
  assign take = fft_valid && fft_ready;
  assign window_open_after = (take && fft_sos) || (window_open && !(take && out_eos));
  assign end_request = active && !ending && fft_end;
  assign overflow_abort = active && overflow;

  // input_strobe is dfe_valid one cycle late, when gi_known holds every decoder strobe up to
  // that dfe_valid, so a strobe after the 320th does not save the packet
  assign timeout = active && !ending && single_rate && deadline_armed && input_strobe
                && deadline == DEADLINE_LAST && !fft_end;
  assign end_now = end_request && !window_open_after;
  assign end_done = ending && take && out_eos;
  assign stop = overflow_abort || timeout || end_now || end_done;

  // arrivals do not wait for stop, which comes late from fft_ready and fft_end, because stop
  // clears the queue anyway
  assign push = active && rotated_valid && stale == '0;

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      push_data[a*2*SAMPLE_WIDTH +: 2*SAMPLE_WIDTH] = {rotated_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH],
                                                       rotated_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]};
    end
  end

  // guards are dropped at the queue head, and from symbol 5 a guard length is fixed at its 32nd
  // sample once the previous window has left and no strobe is being taken, so a strobe applies from
  // max(fft_gi_symbol, c + 1) with c the symbol seen at the port
  assign symbol_next = symbol + {{(SYMBOL_WIDTH-1){1'b0}}, ~&symbol};
  assign head_valid = fill != '0;
  assign head_window = between ? symbol_next == 10'd1 : in_window;
  assign head_decision = !between && !in_window && symbol >= FIRST_SHORT_SYMBOL && count == SHORT_GUARD_LAST;
  assign pending_due = pending_valid && symbol >= pending_from;
  assign short_now = pending_due ? pending_short : mode_short;
  assign load = head_valid && head_window && (!fft_valid || fft_ready);
  assign drop = head_valid && !head_window && !(head_decision && (fft_valid || gi_valid_pin));
  assign pop = load || drop;

  // queue head position
  // pop needs a queue entry, so the gate opens on a non-empty queue and pop stays inside
  logic head_clk;

  rxfe_clock_gate u_head_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect || head_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      between <= 1'b0;
      in_window <= 1'b0;
      count <= '0;
    end else if (detect) begin
      symbol <= '0;
      between <= 1'b0;
      in_window <= 1'b0;
      count <= '0;
    end else if (pop) begin
      if (between) begin
        symbol <= symbol_next;
        between <= 1'b0;
        count <= 10'd1;
        in_window <= symbol_next == 10'd1;
      end else if (!in_window) begin
        if ((symbol == '0 && count == PREAMBLE_LAST) || (symbol != '0 && count == LONG_GUARD_LAST)
            || (head_decision && short_now)) begin
          in_window <= 1'b1;
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end else if (count == WINDOW_LAST) begin
        between <= 1'b1;
        in_window <= 1'b0;
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // guard interval strobes
  logic pending_load;

  assign pending_load = !detect && active && !ending && gi_valid_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gi_known <= 1'b0;
      mode_short <= 1'b0;
      pending_valid <= 1'b0;
    end else if (detect) begin
      gi_known <= 1'b0;
      mode_short <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (drop && head_decision && pending_due) begin
        mode_short <= pending_short;
        pending_valid <= 1'b0;
      end

      // the end wins over a strobe in the same cycle
      if (active && !ending && fft_gi_valid && !fft_end) begin
        gi_known <= 1'b1;
      end
      if (pending_load) begin
        pending_valid <= 1'b1;
      end
    end
  end

  logic pending_clk;

  rxfe_clock_gate u_pending_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pending_load),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_short <= 1'b0;
      pending_from <= '0;
    end else begin
      pending_short <= gi_short_pin;
      pending_from <= {1'b0, gi_symbol_pin};
    end
  end

  // sample queue, one clock gate per entry
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] stored;

    rxfe_clock_gate u_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (push && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credit_return <= '0;
    end else if (detect || stop) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credit_return <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(CREDITS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(CREDITS - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + OCCUPANCY_WIDTH'(push) - OCCUPANCY_WIDTH'(pop);
      credit_return <= {1'b0, pop};
    end
  end

  // Samples issued before an end are still in the lanes after it, and a detection can come
  // before they arrive. Those in flight at a detection are stale and never reach the queue.
  logic flight_clk;

  rxfe_clock_gate u_flight_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect || step || rotated_valid),
    .test_enable (test_enable),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      stale <= '0;
    end else begin
      in_flight <= in_flight + 2'(step) - 2'(rotated_valid);
      if (detect) begin
        stale <= in_flight + 2'(step) - 2'(rotated_valid);
      end else if (rotated_valid && stale != '0) begin
        stale <= stale - 1'b1;
      end
    end
  end

  // output registers on the east pins
  logic out_clk;

  rxfe_clock_gate u_out_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_data <= '0;
      fft_sos <= 1'b0;
      fft_sop <= 1'b0;
      out_eos <= 1'b0;
    end else begin
      fft_data <= entry[read_pointer];
      fft_sos <= between || count == '0;
      fft_sop <= !between && count == '0 && symbol == '0;
      out_eos <= !between && count == WINDOW_LAST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_abort <= 1'b0;
    end else begin
      if (detect || stop) begin
        fft_valid <= 1'b0;
      end else if (load) begin
        fft_valid <= 1'b1;
      end else if (take) begin
        fft_valid <= 1'b0;
      end
      fft_abort <= overflow_abort || timeout;
    end
  end

  // packet control and counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ending <= 1'b0;
      window_open <= 1'b0;
      windows_sent <= '0;
      packet_done <= 1'b0;
      deadline_armed <= 1'b0;
      packet_end <= 1'b0;
      abort_overflow <= 1'b0;
      abort_timeout <= 1'b0;
    end else begin
      packet_done <= stop;
      packet_end <= (end_now || end_done) && !overflow_abort;
      abort_overflow <= overflow_abort;
      abort_timeout <= timeout && !overflow_abort;

      deadline_armed <= !detect && sig_sent;

      if (detect) begin
        active <= 1'b1;
        ending <= 1'b0;
        window_open <= 1'b0;
        windows_sent <= '0;
      end else if (stop) begin
        active <= 1'b0;
        ending <= 1'b0;
      end else begin
        window_open <= window_open_after;
        if (take && out_eos) begin
          windows_sent <= windows_sent + {2'b00, ~windows_sent[2]};
        end
        if (end_request && window_open_after) begin
          ending <= 1'b1;
        end
      end
    end
  end

  // input strobes after the cycle in which the last SIG sample left
  logic deadline_clk;

  rxfe_clock_gate u_deadline_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect || (single_rate && deadline_armed && input_strobe)),
    .test_enable (test_enable),
    .gated_clk   (deadline_clk)
  );

  always_ff @(posedge deadline_clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline <= '0;
    end else if (detect) begin
      deadline <= '0;
    end else begin
      deadline <= deadline + 1'b1;
    end
  end

  // queue and packet rules
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> fill != OCCUPANCY_WIDTH'(CREDITS) || pop);

  one_packet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect |-> !active);

  // the lanes carry at most two samples, so two bits never wrap
  flight_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_flight != 2'd3 && (!rotated_valid || in_flight != '0));

endmodule
