module rxfe_nco
  import rxfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    detect,
  input  logic                    packet_done,
  input  logic [WORD_WIDTH-1:0]   freq_tol,

  input  logic                    restore_load,
  input  logic                    restore_hit,
  input  logic [WORD_WIDTH-1:0]   restore_word,

  input  logic                    coarse_valid,
  input  logic [WORD_WIDTH-1:0]   coarse_word,
  input  logic                    fine_valid,
  input  logic [WORD_WIDTH-1:0]   fine_word,

  input  logic                    step,
  input  logic [INDEX_WIDTH-1:0]  position,

  output logic [WORD_WIDTH-1:0]   frequency,
  output logic                    ref_ready,
  output logic                    final_ready,
  output logic [TRIG_WIDTH-1:0]   cos,
  output logic [TRIG_WIDTH-1:0]   sin
);

  localparam logic [INDEX_WIDTH-1:0] LAST_LTF_POSITION = 16'd1279;

  // packet progress
  logic                   packet;
  logic [1:0]             restore_wait;
  logic                   hit;
  logic                   coarse_known;
  logic [WORD_WIDTH-1:0]  coarse;
  logic [1:0]             compare_stage;
  logic [WORD_WIDTH-1:0]  error;
  logic [WORD_WIDTH:0]    magnitude;
  logic                   fine_known;
  logic [7:0]             fine;
  logic                   final_known;
  logic [WORD_WIDTH-1:0]  final_word;
  logic                   at_sig;

  logic                   compare_start;
  logic                   take_coarse;
  logic [7:0]             fine_offset;

  // the restored word reaches F in cycle 4, so the comparison waits for it
  assign compare_start = packet && coarse_known && restore_wait == '0 && compare_stage == '0 && !ref_ready;
  assign take_coarse = !hit || magnitude > {1'b0, freq_tol};
  assign fine_offset = fine - frequency[7:0];

  // packet control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= 1'b0;
      restore_wait <= '0;
      hit <= 1'b0;
      coarse_known <= 1'b0;
      compare_stage <= '0;
      fine_known <= 1'b0;
      final_known <= 1'b0;
      at_sig <= 1'b0;
      ref_ready <= 1'b0;
      final_ready <= 1'b0;
    end else if (detect) begin
      packet <= 1'b1;
      restore_wait <= 2'd3;
      hit <= 1'b0;
      coarse_known <= 1'b0;
      compare_stage <= '0;
      fine_known <= 1'b0;
      final_known <= 1'b0;
      at_sig <= 1'b0;
      ref_ready <= 1'b0;
      final_ready <= 1'b0;
    end else if (packet_done) begin
      packet <= 1'b0;
      compare_stage <= '0;
      ref_ready <= 1'b0;
      final_ready <= 1'b0;
    end else begin
      if (restore_wait != '0) begin
        restore_wait <= restore_wait - 1'b1;
      end
      if (packet && restore_load && restore_hit) begin
        hit <= 1'b1;
      end
      if (packet && coarse_valid && !coarse_known) begin
        coarse_known <= 1'b1;
      end
      if (compare_start) begin
        compare_stage <= 2'd1;
      end
      if (compare_stage == 2'd1) begin
        compare_stage <= 2'd2;
      end
      if (compare_stage == 2'd2) begin
        ref_ready <= 1'b1;
        compare_stage <= '0;
      end
      if (packet && fine_valid && !fine_known) begin
        fine_known <= 1'b1;
      end
      if (fine_known && ref_ready && !final_known) begin
        final_known <= 1'b1;
      end

      // F takes the final word between the steps of k = 1279 and k = 1280
      if (step) begin
        at_sig <= position == LAST_LTF_POSITION;
      end
      if (at_sig && final_known && !final_ready) begin
        final_ready <= 1'b1;
      end
    end
  end

  // word registers on gated clocks
  logic words_live;
  logic coarse_load;
  logic error_load;
  logic magnitude_load;
  logic fine_load;
  logic final_load;
  logic frequency_load;
  logic coarse_clk;
  logic error_clk;
  logic magnitude_clk;
  logic fine_clk;
  logic final_clk;
  logic frequency_clk;

  assign words_live = !detect && !packet_done;
  assign coarse_load = words_live && packet && coarse_valid && !coarse_known;
  assign error_load = words_live && compare_start;
  assign magnitude_load = words_live && compare_stage == 2'd1;
  assign fine_load = words_live && packet && fine_valid && !fine_known;
  assign final_load = words_live && fine_known && ref_ready && !final_known;
  // the restored word is loaded like the gains, even when the packet has ended by cycle 3
  assign frequency_load = (restore_load && restore_hit)
                       || (words_live && (compare_stage == 2'd2 || (at_sig && final_known && !final_ready)));

  rxfe_clock_gate u_coarse_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (coarse_load),
    .test_enable (test_enable),
    .gated_clk   (coarse_clk)
  );

  rxfe_clock_gate u_error_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (error_load),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  rxfe_clock_gate u_magnitude_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (magnitude_load),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  rxfe_clock_gate u_fine_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (fine_load),
    .test_enable (test_enable),
    .gated_clk   (fine_clk)
  );

  rxfe_clock_gate u_final_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (final_load),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  rxfe_clock_gate u_frequency_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (frequency_load),
    .test_enable (test_enable),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse <= '0;
    end else begin
      coarse <= coarse_word;
    end
  end

  // ref: |wrap(wc - Fr)| against FREQ_TOL over three cycles
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= coarse - frequency;
    end
  end

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= error[WORD_WIDTH-1] ? {1'b0, ~error} + 1'b1 : {1'b0, error};
    end
  end

  // final word ref + sext8(wrap(wf - ref)), with F still holding ref
  always_ff @(posedge fine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine <= '0;
    end else begin
      fine <= fine_word[7:0];
    end
  end

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_word <= '0;
    end else begin
      final_word <= frequency + {{(WORD_WIDTH-8){fine_offset[7]}}, fine_offset};
    end
  end

  // restored word, then ref, then the final word at SIG
  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      if (restore_load && restore_hit) begin
        frequency <= restore_word;
      end
      if (words_live && compare_stage == 2'd2 && take_coarse) begin
        frequency <= coarse;
      end
      if (words_live && at_sig && final_known && !final_ready) begin
        frequency <= final_word;
      end
    end
  end

  // phase accumulator
  logic [WORD_WIDTH-1:0] phase;

  logic                  phase_clk;

  rxfe_clock_gate u_phase_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (detect || step),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (detect) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

  // sine and cosine share one table over three cycles after each phase change, so the values of
  // sample k stay on the outputs until two cycles after its step, where the playback data meets them
  logic       lookup_sine;
  logic       lookup_cosine;
  logic       finish_cosine;
  logic [7:0] table_address;
  logic [10:0] table_value;
  logic [10:0] table_read;
  logic       table_negate;

  // quarter-wave folding as in Lakka, Koutroulis and Dollas, An FPGA-based SPWM Generator
  // for High-Frequency DC/AC Inverters, section II
  assign table_address = phase[13:6] ^ {8{phase[14] ^ lookup_cosine}};

  rxfe_sine_table u_table (
    .address (table_address),
    .value   (table_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_sine <= 1'b0;
      lookup_cosine <= 1'b0;
      finish_cosine <= 1'b0;
    end else begin
      lookup_sine <= step || detect;
      lookup_cosine <= lookup_sine;
      finish_cosine <= lookup_cosine;
    end
  end

  // table read and outputs on gated clocks
  // The table registers are read only in the cycle after a lookup, so they load in the two lookup
  // cycles alone and hold in between.
  logic table_clk;
  logic sine_clk;
  logic cosine_clk;

  rxfe_clock_gate u_table_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (lookup_sine || lookup_cosine),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  rxfe_clock_gate u_sine_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (lookup_cosine),
    .test_enable (test_enable),
    .gated_clk   (sine_clk)
  );

  rxfe_clock_gate u_cosine_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (finish_cosine),
    .test_enable (test_enable),
    .gated_clk   (cosine_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_value <= '0;
      table_negate <= 1'b0;
    end else begin
      table_value <= table_read;
      table_negate <= phase[15] ^ (phase[14] & lookup_cosine);
    end
  end

  always_ff @(posedge sine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sin <= '0;
    end else begin
      sin <= table_negate ? -{1'b0, table_value} : {1'b0, table_value};
    end
  end

  always_ff @(posedge cosine_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos <= '0;
    end else begin
      cos <= table_negate ? -{1'b0, table_value} : {1'b0, table_value};
    end
  end

  // playback rules
  step_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    step |-> !lookup_sine);

  word_steady_in_playback: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ref_ready && $past(ref_ready) && !$stable(frequency) |-> at_sig);

endmodule
