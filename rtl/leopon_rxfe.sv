module leopon_rxfe
  import rxfe_pkg::*;
#(
  parameter int LANES = rxfe_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         dfe_valid,
  input  logic [39:0]  dfe_i,
  input  logic [39:0]  dfe_q,
  output logic [23:0]  dfe_gain,

  output logic         fft_valid,
  input  logic         fft_ready,
  output logic [95:0]  fft_data,
  output logic         fft_sos,
  output logic         fft_sop,
  output logic         fft_abort,
  input  logic         fft_gi_valid,
  input  logic         fft_gi_short,
  input  logic [8:0]   fft_gi_symbol,
  input  logic         fft_end,

  input  logic [12:0]  mac_aid,
  input  logic         mac_aid_valid,
  input  logic         mac_accept,
  input  logic [12:0]  mac_accept_aid,
  output logic         mac_detect,
  output logic         mac_ctx_valid,
  output logic         mac_hit,
  output logic [15:0]  mac_freq,
  output logic [9:0]   mac_timing,
  output logic [7:0]   mac_rssi,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int SAMPLE_BUS = ANTENNAS * SAMPLE_WIDTH;
  localparam int REDUCED_BUS = ANTENNAS * REDUCED_WIDTH;

  // resets
  logic core_reset_n;
  logic core_early_reset_n;
  logic axi_reset_n;

  // input side
  logic                                 input_strobe;
  logic                                 sample_valid;
  logic [ANTENNAS*INPUT_WIDTH-1:0]      sample_i;
  logic [ANTENNAS*INPUT_WIDTH-1:0]      sample_q;
  logic [INDEX_WIDTH-1:0]               sample_index;
  logic [FILL_WIDTH-1:0]                sample_fill;

  // lanes, merged
  logic                                 gained_valid;
  logic [SAMPLE_BUS-1:0]                gained_i;
  logic [SAMPLE_BUS-1:0]                gained_q;
  logic [REDUCED_BUS-1:0]               reduced_i;
  logic [REDUCED_BUS-1:0]               reduced_q;
  logic                                 stf_valid;
  logic [ANTENNAS*STF_CORR_WIDTH-1:0]   stf_corr_re;
  logic [ANTENNAS*STF_CORR_WIDTH-1:0]   stf_corr_im;
  logic [ANTENNAS*STF_POWER_WIDTH-1:0]  stf_power;
  logic                                 ltf_done;
  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]   ltf_corr_re;
  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]   ltf_corr_im;
  logic                                 rotated_valid;
  logic [SAMPLE_BUS-1:0]                rotated_i;
  logic [SAMPLE_BUS-1:0]                rotated_q;

  // lag memories
  logic [REDUCED_BUS-1:0]               delayed_64_i;
  logic [REDUCED_BUS-1:0]               delayed_64_q;
  logic [REDUCED_BUS-1:0]               delayed_128_i;
  logic [REDUCED_BUS-1:0]               delayed_128_q;
  logic [SAMPLE_BUS-1:0]                delayed_256_i;
  logic [SAMPLE_BUS-1:0]                delayed_256_q;

  // combiner
  logic                                 detect;
  logic                                 busy;
  logic                                 detect_waiting;
  logic [INDEX_WIDTH-1:0]               packet_start;
  logic [RSSI_WIDTH-1:0]                packet_rssi;
  logic [TIMING_WIDTH-1:0]              packet_timing;
  logic                                 ltf_enable;
  logic                                 ltf_clear;
  logic                                 ltf_last;
  logic [ANTENNAS-1:0]                  agc_up;
  logic [ANTENNAS-1:0]                  agc_down;
  logic                                 cordic_request;
  logic                                 cordic_fine;
  logic [LTF_SUM_WIDTH-1:0]             cordic_x;
  logic [LTF_SUM_WIDTH-1:0]             cordic_y;

  // frequency word and playback
  logic                                 coarse_valid;
  logic [WORD_WIDTH-1:0]                coarse_word;
  logic                                 fine_valid;
  logic [WORD_WIDTH-1:0]                fine_word;
  logic                                 ref_ready;
  logic                                 final_ready;
  logic [TRIG_WIDTH-1:0]                nco_cos;
  logic [TRIG_WIDTH-1:0]                nco_sin;
  logic                                 step;
  logic [INDEX_WIDTH-1:0]               position;
  logic                                 playback_valid;
  logic [SAMPLE_BUS-1:0]                playback_i;
  logic [SAMPLE_BUS-1:0]                playback_q;
  logic                                 overflow;

  // framer
  logic [1:0]                           credit_return;
  logic                                 single_rate;
  logic                                 sig_pending;
  logic                                 packet_done;
  logic                                 packet_end;
  logic                                 abort_overflow;
  logic                                 abort_timeout;

  // context engine
  logic                                 restore_load;
  logic                                 restore_hit;
  logic [ANTENNAS*GAIN_INDEX_WIDTH-1:0] restore_gains;
  logic [WORD_WIDTH-1:0]                restore_word;
  logic                                 sweep_busy;
  logic                                 drop_event;
  logic                                 hit_event;

  // register fields
  logic                                 detect_enable;
  logic                                 rearm_off;
  logic                                 agc_enable;
  logic [ANTENNAS*DIGITAL_GAIN_WIDTH-1:0] digital_gain;
  logic [6:0]                           threshold;
  logic [7:0]                           plateau;
  logic [7:0]                           offset;
  logic [7:0]                           agc_low;
  logic [7:0]                           agc_high;
  logic [15:0]                          freq_tol;
  logic                                 flush_pulse;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  rxfe_reset_sync #(
    .STAGES (5),
    .EARLY  (2)
  ) u_core_reset (
    .clk           (core_clk),
    .reset_in_n    (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n),
    .early_reset_n (core_early_reset_n)
  );

  rxfe_reset_sync #(
    .STAGES (2)
  ) u_axi_reset (
    .clk           (axi_clk),
    .reset_in_n    (axi_rst_n),
    .test_mode     (test_mode),
    .reset_n       (axi_reset_n),
    .early_reset_n ()
  );

  // west edge
  rxfe_dfe_if u_dfe_if (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .dfe_valid     (dfe_valid),
    .dfe_i         (dfe_i),
    .dfe_q         (dfe_q),
    .dfe_gain      (dfe_gain),
    .input_strobe  (input_strobe),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_index  (sample_index),
    .sample_fill   (sample_fill),
    .agc_up        (agc_up),
    .agc_down      (agc_down),
    .restore_load  (restore_load),
    .restore_hit   (restore_hit),
    .restore_gains (restore_gains)
  );

  // antenna lanes
  // each lane drives the bits of its own antennas and zeros elsewhere, so the buses are merged by OR.
  logic [LANES-1:0]                     lane_gained_valid;
  logic [LANES-1:0]                     lane_stf_valid;
  logic [LANES-1:0]                     lane_ltf_done;
  logic [LANES-1:0]                     lane_rotated_valid;
  logic [SAMPLE_BUS-1:0]                lane_gained_i [LANES];
  logic [SAMPLE_BUS-1:0]                lane_gained_q [LANES];
  logic [REDUCED_BUS-1:0]               lane_reduced_i [LANES];
  logic [REDUCED_BUS-1:0]               lane_reduced_q [LANES];
  logic [ANTENNAS*STF_CORR_WIDTH-1:0]   lane_stf_corr_re [LANES];
  logic [ANTENNAS*STF_CORR_WIDTH-1:0]   lane_stf_corr_im [LANES];
  logic [ANTENNAS*STF_POWER_WIDTH-1:0]  lane_stf_power [LANES];
  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]   lane_ltf_corr_re [LANES];
  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]   lane_ltf_corr_im [LANES];
  logic [SAMPLE_BUS-1:0]                lane_rotated_i [LANES];
  logic [SAMPLE_BUS-1:0]                lane_rotated_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    rxfe_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .test_enable       (scan_en),
      .sample_valid      (sample_valid),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .sample_fill       (sample_fill),
      .digital_gain      (digital_gain),
      .gained_valid      (lane_gained_valid[l]),
      .gained_i          (lane_gained_i[l]),
      .gained_q          (lane_gained_q[l]),
      .reduced_i         (lane_reduced_i[l]),
      .reduced_q         (lane_reduced_q[l]),
      .delayed_64_i      (delayed_64_i),
      .delayed_64_q      (delayed_64_q),
      .delayed_128_i     (delayed_128_i),
      .delayed_128_q     (delayed_128_q),
      .delayed_256_i     (delayed_256_i),
      .delayed_256_q     (delayed_256_q),
      .stf_valid         (lane_stf_valid[l]),
      .stf_corr_re       (lane_stf_corr_re[l]),
      .stf_corr_im       (lane_stf_corr_im[l]),
      .stf_power         (lane_stf_power[l]),
      .ltf_enable        (ltf_enable),
      .ltf_clear         (ltf_clear),
      .ltf_last          (ltf_last),
      .ltf_done          (lane_ltf_done[l]),
      .ltf_corr_re       (lane_ltf_corr_re[l]),
      .ltf_corr_im       (lane_ltf_corr_im[l]),
      .playback_valid    (playback_valid),
      .playback_i        (playback_i),
      .playback_q        (playback_q),
      .nco_cos           (nco_cos),
      .nco_sin           (nco_sin),
      .rotated_valid     (lane_rotated_valid[l]),
      .rotated_i         (lane_rotated_i[l]),
      .rotated_q         (lane_rotated_q[l])
    );
  end

  // every lane runs on the same slot schedule, so lane 0 gives the strobes
  assign gained_valid = lane_gained_valid[0];
  assign stf_valid = lane_stf_valid[0];
  assign ltf_done = lane_ltf_done[0];
  assign rotated_valid = lane_rotated_valid[0];

  always_comb begin
    gained_i = '0;
    gained_q = '0;
    reduced_i = '0;
    reduced_q = '0;
    stf_corr_re = '0;
    stf_corr_im = '0;
    stf_power = '0;
    ltf_corr_re = '0;
    ltf_corr_im = '0;
    rotated_i = '0;
    rotated_q = '0;
    for (int l = 0; l < LANES; l++) begin
      gained_i = gained_i | lane_gained_i[l];
      gained_q = gained_q | lane_gained_q[l];
      reduced_i = reduced_i | lane_reduced_i[l];
      reduced_q = reduced_q | lane_reduced_q[l];
      stf_corr_re = stf_corr_re | lane_stf_corr_re[l];
      stf_corr_im = stf_corr_im | lane_stf_corr_im[l];
      stf_power = stf_power | lane_stf_power[l];
      ltf_corr_re = ltf_corr_re | lane_ltf_corr_re[l];
      ltf_corr_im = ltf_corr_im | lane_ltf_corr_im[l];
      rotated_i = rotated_i | lane_rotated_i[l];
      rotated_q = rotated_q | lane_rotated_q[l];
    end
  end

  // lag memories
  rxfe_stf_lag u_stf_lag (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .reduced_i     (reduced_i),
    .reduced_q     (reduced_q),
    .delayed_64_i  (delayed_64_i),
    .delayed_64_q  (delayed_64_q),
    .delayed_128_i (delayed_128_i),
    .delayed_128_q (delayed_128_q)
  );

  rxfe_ltf_lag u_ltf_lag (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .gained_i     (gained_i),
    .gained_q     (gained_q),
    .delayed_i    (delayed_256_i),
    .delayed_q    (delayed_256_q)
  );

  // detection, AGC and timing
  rxfe_combiner u_combiner (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample_fill    (sample_fill),
    .aid_valid      (mac_aid_valid),
    .stf_valid      (stf_valid),
    .stf_corr_re    (stf_corr_re),
    .stf_corr_im    (stf_corr_im),
    .stf_power      (stf_power),
    .ltf_done       (ltf_done),
    .ltf_corr_re    (ltf_corr_re),
    .ltf_corr_im    (ltf_corr_im),
    .detect_enable  (detect_enable),
    .rearm_off      (rearm_off),
    .agc_enable     (agc_enable),
    .threshold      (threshold),
    .plateau        (plateau),
    .offset         (offset),
    .agc_low        (agc_low),
    .agc_high       (agc_high),
    .packet_done    (packet_done),
    .detect         (detect),
    .busy           (busy),
    .detect_waiting (detect_waiting),
    .packet_start   (packet_start),
    .packet_rssi    (packet_rssi),
    .packet_timing  (packet_timing),
    .ltf_enable     (ltf_enable),
    .ltf_clear      (ltf_clear),
    .ltf_last       (ltf_last),
    .agc_up         (agc_up),
    .agc_down       (agc_down),
    .cordic_request (cordic_request),
    .cordic_fine    (cordic_fine),
    .cordic_x       (cordic_x),
    .cordic_y       (cordic_y)
  );

  assign mac_detect = detect;

  rxfe_cordic u_cordic (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .request      (cordic_request),
    .request_fine (cordic_fine),
    .request_x    (cordic_x),
    .request_y    (cordic_y),
    .cancel       (packet_done),
    .coarse_valid (coarse_valid),
    .coarse_word  (coarse_word),
    .fine_valid   (fine_valid),
    .fine_word    (fine_word)
  );

  // shared NCO
  rxfe_nco u_nco (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .detect       (detect),
    .packet_done  (packet_done),
    .freq_tol     (freq_tol),
    .restore_load (restore_load),
    .restore_hit  (restore_hit),
    .restore_word (restore_word),
    .coarse_valid (coarse_valid),
    .coarse_word  (coarse_word),
    .fine_valid   (fine_valid),
    .fine_word    (fine_word),
    .step         (step),
    .position     (position),
    .frequency    (mac_freq),
    .ref_ready    (ref_ready),
    .final_ready  (final_ready),
    .cos          (nco_cos),
    .sin          (nco_sin)
  );

  // look-back and playback
  rxfe_lookback u_lookback (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .gained_valid   (gained_valid),
    .sample_index   (sample_index),
    .gained_i       (gained_i),
    .gained_q       (gained_q),
    .detect         (detect),
    .packet_start   (packet_start),
    .packet_done    (packet_done),
    .ref_ready      (ref_ready),
    .final_ready    (final_ready),
    .step           (step),
    .position       (position),
    .credit_return  (credit_return),
    .single_rate    (single_rate),
    .sig_pending    (sig_pending),
    .overflow       (overflow),
    .playback_valid (playback_valid),
    .playback_i     (playback_i),
    .playback_q     (playback_q)
  );

  // east edge
  rxfe_framer u_framer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .detect         (detect),
    .input_strobe   (input_strobe),
    .overflow       (overflow),
    .step           (step),
    .rotated_valid  (rotated_valid),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .credit_return  (credit_return),
    .single_rate    (single_rate),
    .sig_pending    (sig_pending),
    .packet_done    (packet_done),
    .packet_end     (packet_end),
    .abort_overflow (abort_overflow),
    .abort_timeout  (abort_timeout),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_sos        (fft_sos),
    .fft_sop        (fft_sop),
    .fft_abort      (fft_abort),
    .fft_gi_valid   (fft_gi_valid),
    .fft_gi_short   (fft_gi_short),
    .fft_gi_symbol  (fft_gi_symbol),
    .fft_end        (fft_end)
  );

  // station contexts
  rxfe_ctx u_ctx (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .detect         (detect),
    .mac_aid        (mac_aid),
    .mac_aid_valid  (mac_aid_valid),
    .mac_accept     (mac_accept),
    .mac_accept_aid (mac_accept_aid),
    .current_gains  (dfe_gain),
    .freq_word      (mac_freq),
    .packet_timing  (packet_timing),
    .packet_rssi    (packet_rssi),
    .restore_load   (restore_load),
    .restore_hit    (restore_hit),
    .restore_gains  (restore_gains),
    .restore_word   (restore_word),
    .mac_ctx_valid  (mac_ctx_valid),
    .mac_hit        (mac_hit),
    .mac_timing     (mac_timing),
    .mac_rssi       (mac_rssi),
    .flush_pulse    (flush_pulse),
    .sweep_busy     (sweep_busy),
    .drop_event     (drop_event),
    .hit_event      (hit_event)
  );

  // registers
  rxfe_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_reset_n        (axi_reset_n),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .core_early_reset_n (core_early_reset_n),
    .test_enable        (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .detect_event       (detect),
    .hit_event          (hit_event),
    .overflow_event     (abort_overflow),
    .timeout_event      (abort_timeout),
    .drop_event         (drop_event),
    .end_event          (packet_end),
    .sweep_busy         (sweep_busy),
    .packet_busy        (busy),
    .detect_waiting     (detect_waiting),
    .detect_enable      (detect_enable),
    .rearm_off          (rearm_off),
    .agc_enable         (agc_enable),
    .digital_gain       (digital_gain),
    .threshold          (threshold),
    .plateau            (plateau),
    .offset             (offset),
    .agc_low            (agc_low),
    .agc_high           (agc_high),
    .freq_tol           (freq_tol),
    .flush_pulse        (flush_pulse)
  );

endmodule
