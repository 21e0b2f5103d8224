module rxfe_ctx
  import rxfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  input  logic                                  detect,
  input  logic [12:0]                           mac_aid,
  input  logic                                  mac_aid_valid,
  input  logic                                  mac_accept,
  input  logic [12:0]                           mac_accept_aid,

  input  logic [ANTENNAS*GAIN_INDEX_WIDTH-1:0]  current_gains,
  input  logic [WORD_WIDTH-1:0]                 freq_word,
  input  logic [TIMING_WIDTH-1:0]               packet_timing,
  input  logic [RSSI_WIDTH-1:0]                 packet_rssi,

  output logic                                  restore_load,
  output logic                                  restore_hit,
  output logic [ANTENNAS*GAIN_INDEX_WIDTH-1:0]  restore_gains,
  output logic [WORD_WIDTH-1:0]                 restore_word,

  output logic                                  mac_ctx_valid,
  output logic                                  mac_hit,
  output logic [TIMING_WIDTH-1:0]               mac_timing,
  output logic [RSSI_WIDTH-1:0]                 mac_rssi,

  input  logic                                  flush_pulse,
  output logic                                  sweep_busy,
  output logic                                  drop_event,
  output logic                                  hit_event
);

  localparam int GAINS_WIDTH = ANTENNAS * GAIN_INDEX_WIDTH;
  localparam int CONTEXT_WIDTH = GAINS_WIDTH + WORD_WIDTH + TIMING_WIDTH + RSSI_WIDTH;
  localparam int ROW_WIDTH = 9;
  localparam int TAG_WIDTH = 3;
  localparam int CACHE_WIDTH = 64;

  // context word fields
  localparam int TAG_LSB = 61;
  localparam int VALID_BIT = 60;
  localparam int CONTEXT_LSB = 2;
  localparam int GAINS_LSB = CONTEXT_WIDTH - GAINS_WIDTH;
  localparam int WORD_LSB = GAINS_LSB - WORD_WIDTH;
  localparam int TIMING_LSB = WORD_LSB - TIMING_WIDTH;

  logic [12:0]                slot_aid;
  logic                       read_bank;
  logic [ROW_WIDTH-1:0]       read_row;

  logic                       flush_seen;
  logic                       flush_rise;
  logic                       sweep_active;
  logic [ROW_WIDTH-1:0]       sweep_row;
  logic                       sweeping;

  logic                       buffer_valid;
  logic [12:0]                buffer_aid;
  logic [CONTEXT_WIDTH-1:0]   buffer_context;
  logic                       read;
  logic                       drain;
  logic                       accept_taken;

  logic                       capture_read;
  logic                       capture_bank;
  logic [TAG_WIDTH-1:0]       capture_tag;
  logic                       capture_buffer_hit;
  logic                       capture_buffer_evict;
  logic [CONTEXT_WIDTH-1:0]   capture_context;
  logic                       stage1;
  logic                       stage2;

  logic [CACHE_WIDTH-1:0]     bank_read_data [2];
  logic [CACHE_WIDTH-1:0]     row_word;
  logic                       row_hit;
  logic [CONTEXT_WIDTH-1:0]   result_context;

  logic [GAINS_WIDTH-1:0]     context_gains;
  logic [TIMING_WIDTH-1:0]    context_timing;
  logic [RSSI_WIDTH-1:0]      context_rssi;

  logic                       sweep_clk;
  logic                       bank_busy;
  logic                       capture_clk;
  logic                       buffer_clk;
  logic                       result_clk;
  logic                       output_clk;
  logic                       context_clk;

  // slot AID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_aid <= '0;
    end else if (mac_aid_valid) begin
      slot_aid <= mac_aid;
    end
  end

  assign read_bank = slot_aid[0];
  assign read_row = slot_aid[9:1];

  // clear sweep
  // the sweep counts from the cycle in which FLUSH is first seen, so a detection or an accept
  // in that cycle is treated as during the sweep, as the context it would see is already void.
  assign flush_rise = flush_pulse && !flush_seen;
  assign sweeping = sweep_active || flush_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= flush_pulse;
    end
  end

  rxfe_clock_gate u_sweep_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sweeping),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (flush_rise) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 1'b1;
      if (&sweep_row) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // write-back buffer
  // a flush cycle never reads a bank, so a full buffer always drains in it before the sweep.
  assign read = detect && !sweeping;
  assign drain = buffer_valid && !sweep_active && !(read && read_bank == buffer_aid[0]);
  assign accept_taken = mac_accept && !sweeping && (!buffer_valid || drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (accept_taken) begin
        buffer_valid <= 1'b1;
      end else if (drain) begin
        buffer_valid <= 1'b0;
      end
      drop_event <= mac_accept && !accept_taken;
    end
  end

  rxfe_clock_gate u_buffer_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (accept_taken),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_aid <= '0;
      buffer_context <= '0;
    end else begin
      buffer_aid <= mac_accept_aid;
      buffer_context <= {context_gains, freq_word, context_timing, context_rssi};
    end
  end

  // banks
  // the wrapper clock, which the macro and its DOUT registers share, runs while a bank can be
  // read, written or swept, and in the cycle after a read, when the DOUT registers take the word
  assign bank_busy = sweep_active || detect || stage1 || buffer_valid;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                   bank_clk;
    logic                   array_clk;
    logic                   reads;
    logic                   writes;
    logic                   enable;
    logic                   write;
    logic [ROW_WIDTH-1:0]   address;
    logic [CACHE_WIDTH-1:0] write_data;

    assign reads = read && read_bank == b;
    assign writes = drain && buffer_aid[0] == b;
    assign enable = sweep_active || reads || writes;
    assign write = sweep_active || writes;

    always_comb begin
      if (sweep_active) begin
        address = sweep_row;
        write_data = '0;
      end else if (reads) begin
        address = read_row;
        write_data = '0;
      end else begin
        address = buffer_aid[9:1];
        write_data = {buffer_aid[12:10], 1'b1, buffer_context, 2'b00};
      end
    end

    rxfe_clock_gate u_bank_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (bank_busy),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    rxfe_clock_gate u_array_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (bank_busy),
      .test_enable (test_enable),
      .gated_clk   (array_clk)
    );

    rxfe_sram_1p512x64 u_sram (
      .clk        (bank_clk),
      .macro_clk  (array_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );

    single_user: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({sweep_active, reads, writes}));
  end

  // restore cycle 0 capture
  rxfe_clock_gate u_capture_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read <= 1'b0;
      capture_bank <= 1'b0;
      capture_tag <= '0;
      capture_buffer_hit <= 1'b0;
      capture_buffer_evict <= 1'b0;
      capture_context <= '0;
    end else begin
      capture_read <= read;
      capture_bank <= read_bank;
      capture_tag <= slot_aid[12:10];
      capture_buffer_hit <= !sweeping && buffer_valid && buffer_aid == slot_aid;
      // a pending write-back of another AID to this row evicts the row's context
      capture_buffer_evict <= !sweeping && buffer_valid && buffer_aid[9:0] == slot_aid[9:0]
                              && buffer_aid[12:10] != slot_aid[12:10];
      capture_context <= buffer_context;
    end
  end

  // restore cycles 1 and 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= detect;
      stage2 <= stage1;
    end
  end

  // bank select and tag compare
  assign row_word = bank_read_data[capture_bank];
  assign row_hit = capture_read && !capture_buffer_evict && row_word[VALID_BIT]
                   && row_word[TAG_LSB +: TAG_WIDTH] == capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_load <= 1'b0;
      restore_hit <= 1'b0;
    end else begin
      restore_load <= stage2;
      if (stage2) begin
        restore_hit <= capture_buffer_hit || row_hit;
      end
    end
  end

  rxfe_clock_gate u_result_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage2),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_context <= '0;
    end else if (capture_buffer_hit) begin
      result_context <= capture_context;
    end else begin
      result_context <= row_word[CONTEXT_LSB +: CONTEXT_WIDTH];
    end
  end

  assign restore_gains = result_context[GAINS_LSB +: GAINS_WIDTH];
  assign restore_word = result_context[WORD_LSB +: WORD_WIDTH];
  assign hit_event = restore_load && restore_hit;

  // mac outputs in restore cycle 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_ctx_valid <= 1'b0;
    end else begin
      mac_ctx_valid <= restore_load;
    end
  end

  rxfe_clock_gate u_output_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restore_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_hit <= 1'b0;
      mac_timing <= '0;
      mac_rssi <= '0;
    end else begin
      mac_hit <= restore_hit;
      mac_timing <= restore_hit ? result_context[TIMING_LSB +: TIMING_WIDTH] : '0;
      mac_rssi <= restore_hit ? result_context[0 +: RSSI_WIDTH] : '0;
    end
  end

  // packet context as the restore left it
  rxfe_clock_gate u_context_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (mac_ctx_valid),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_gains <= '0;
      context_timing <= '0;
      context_rssi <= '0;
    end else begin
      context_gains <= current_gains;
      context_timing <= packet_timing;
      context_rssi <= packet_rssi;
    end
  end

  // ordering rules
  one_restore: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    detect |-> !(stage1 || stage2 || restore_load || mac_ctx_valid));

  buffer_waits_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    buffer_valid && !drain |=> drain);

  sweep_starts_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sweep_active |-> !buffer_valid);

endmodule
