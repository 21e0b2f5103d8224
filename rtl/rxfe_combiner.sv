module rxfe_combiner
  import rxfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  input  logic                                  sample_valid,
  input  logic [INDEX_WIDTH-1:0]                sample_index,
  input  logic [FILL_WIDTH-1:0]                 sample_fill,
  input  logic                                  aid_valid,

  input  logic                                  stf_valid,
  input  logic [ANTENNAS*STF_CORR_WIDTH-1:0]    stf_corr_re,
  input  logic [ANTENNAS*STF_CORR_WIDTH-1:0]    stf_corr_im,
  input  logic [ANTENNAS*STF_POWER_WIDTH-1:0]   stf_power,
  input  logic                                  ltf_done,
  input  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]    ltf_corr_re,
  input  logic [ANTENNAS*LTF_CORR_WIDTH-1:0]    ltf_corr_im,

  input  logic                                  detect_enable,
  input  logic                                  rearm_off,
  input  logic                                  agc_enable,
  input  logic [6:0]                            threshold,
  input  logic [7:0]                            plateau,
  input  logic [7:0]                            offset,
  input  logic [7:0]                            agc_low,
  input  logic [7:0]                            agc_high,
  input  logic                                  packet_done,

  output logic                                  detect,
  output logic                                  busy,
  output logic                                  detect_waiting,
  output logic [INDEX_WIDTH-1:0]                packet_start,
  output logic [RSSI_WIDTH-1:0]                 packet_rssi,
  output logic [TIMING_WIDTH-1:0]               packet_timing,

  output logic                                  ltf_enable,
  output logic                                  ltf_clear,
  output logic                                  ltf_last,

  output logic [ANTENNAS-1:0]                   agc_up,
  output logic [ANTENNAS-1:0]                   agc_down,

  output logic                                  cordic_request,
  output logic                                  cordic_fine,
  output logic [LTF_SUM_WIDTH-1:0]              cordic_x,
  output logic [LTF_SUM_WIDTH-1:0]              cordic_y
);

  localparam logic [TIMING_WIDTH-1:0] TIMING_MAX = '1;
  localparam int METRIC_WIDTH = 38;

  // timing offset count, restarted by the slot AID strobe
  logic                    aid_strobe;
  logic [TIMING_WIDTH-1:0] timing_next;
  logic [TIMING_WIDTH-1:0] timing_count;
  logic [TIMING_WIDTH-1:0] sample_timing;
  logic                    strobe_clk;
  logic                    sample_timing_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_strobe <= 1'b0;
    end else begin
      aid_strobe <= aid_valid;
    end
  end

  rxfe_clock_gate u_strobe_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (aid_strobe || sample_valid),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  rxfe_clock_gate u_sample_timing_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sample_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_timing_clk)
  );

  // a sample takes its count before an AID strobe in its own cycle clears it, since that
  // mac_aid_valid came after the sample's dfe_valid
  assign timing_next = (timing_count == TIMING_MAX) ? timing_count : timing_count + 1'b1;

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_count <= TIMING_MAX;
    end else if (aid_strobe) begin
      timing_count <= '0;
    end else begin
      timing_count <= timing_next;
    end
  end

  always_ff @(posedge sample_timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_timing <= TIMING_MAX;
    end else begin
      sample_timing <= timing_next;
    end
  end

  // antenna sums and per-sample state, taken when the lanes finish a sample
  logic signed [STF_SUM_CORR_WIDTH-1:0]  sum_re_next;
  logic signed [STF_SUM_CORR_WIDTH-1:0]  sum_im_next;
  logic [STF_SUM_POWER_WIDTH-1:0]        sum_power_next;
  logic [ANTENNAS-1:0]                   too_high;
  logic [ANTENNAS-1:0]                   too_low;

  always_comb begin
    sum_re_next = '0;
    sum_im_next = '0;
    sum_power_next = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      sum_re_next = sum_re_next + STF_SUM_CORR_WIDTH'($signed(stf_corr_re[a*STF_CORR_WIDTH +: STF_CORR_WIDTH]));
      sum_im_next = sum_im_next + STF_SUM_CORR_WIDTH'($signed(stf_corr_im[a*STF_CORR_WIDTH +: STF_CORR_WIDTH]));
      sum_power_next = sum_power_next + STF_SUM_POWER_WIDTH'(stf_power[a*STF_POWER_WIDTH +: STF_POWER_WIDTH]);
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_level
    logic [8:0] level_wide;
    logic [7:0] level;

    assign level_wide = stf_power[a*STF_POWER_WIDTH+13 +: 9];
    assign level = level_wide[8] ? 8'd255 : level_wide[7:0];
    assign too_high[a] = level > agc_high;
    assign too_low[a] = level < agc_low;
  end

  logic signed [STF_SUM_CORR_WIDTH-1:0] sum_re;
  logic signed [STF_SUM_CORR_WIDTH-1:0] sum_im;
  logic [STF_SUM_POWER_WIDTH-1:0]       sum_power;
  logic [INDEX_WIDTH-1:0]               metric_index;
  logic                                 metric_full;
  logic                                 metric_young;
  logic [TIMING_WIDTH-1:0]              metric_timing;
  logic                                 agc_block;
  logic [ANTENNAS-1:0]                  agc_want_down;
  logic [ANTENNAS-1:0]                  agc_want_up;
  logic                                 sum_clk;

  rxfe_clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stf_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_power <= '0;
      metric_index <= '0;
      metric_full <= 1'b0;
      metric_young <= 1'b0;
      metric_timing <= '0;
      agc_block <= 1'b0;
      agc_want_down <= '0;
      agc_want_up <= '0;
    end else begin
      sum_re <= sum_re_next;
      sum_im <= sum_im_next;
      sum_power <= sum_power_next;
      metric_index <= sample_index;
      metric_full <= sample_fill >= 9'd128;
      metric_young <= sample_fill < 9'd256;
      metric_timing <= sample_timing;
      agc_block <= sample_index[5:0] == 6'd63;
      agc_want_down <= too_high;
      agc_want_up <= too_low;
    end
  end

  // one multiplier takes pp*pp, cr*cr, both halves of pp^2 times T, then ci*ci
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (stf_valid) begin
      step <= 4'd1;
    end else if (step == 4'd9) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 1'b1;
    end
  end

  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [15:0] scaled_power;
  logic signed [15:0] scaled_threshold;

  // correlation scaled toward zero, since a floored -1 beside a power of 0 or 1 passes any threshold
  logic signed [STF_SUM_CORR_WIDTH-1:0] toward_zero_re;
  logic signed [STF_SUM_CORR_WIDTH-1:0] toward_zero_im;

  assign toward_zero_re = sum_re + (sum_re[STF_SUM_CORR_WIDTH-1] ? STF_SUM_CORR_WIDTH'(511) : '0);
  assign toward_zero_im = sum_im + (sum_im[STF_SUM_CORR_WIDTH-1] ? STF_SUM_CORR_WIDTH'(511) : '0);
  assign scaled_re = toward_zero_re[STF_SUM_CORR_WIDTH-1:9];
  assign scaled_im = toward_zero_im[STF_SUM_CORR_WIDTH-1:9];
  assign scaled_power = {1'b0, sum_power[STF_SUM_POWER_WIDTH-1:9]};
  assign scaled_threshold = {9'd0, threshold};

  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product;
  logic [14:0]        power_square_high;
  logic [31:0]        correlation_square;
  logic [METRIC_WIDTH-1:0] power_bound;
  logic               comparison;
  logic               held_above;
  logic               rearm;
  logic               above;

  // multiplier registers on gated clocks
  logic               factor_clk;
  logic               product_clk;

  rxfe_clock_gate u_factor_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step >= 4'd1 && step <= 4'd5),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  rxfe_clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step >= 4'd2 && step <= 4'd6),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // the gate opens in steps 1 to 5 alone, so step 5 is the default
  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
    end else begin
      case (step)
        4'd1: begin
          factor_a <= scaled_power;
          factor_b <= scaled_power;
        end
        4'd2: begin
          factor_a <= scaled_re;
          factor_b <= scaled_re;
        end
        4'd3: begin
          factor_a <= {1'b0, product[14:0]};
          factor_b <= scaled_threshold;
        end
        4'd4: begin
          factor_a <= {1'b0, power_square_high};
          factor_b <= scaled_threshold;
        end
        default: begin
          factor_a <= scaled_im;
          factor_b <= scaled_im;
        end
      endcase
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= factor_a * factor_b;
    end
  end

  assign comparison = metric_full && ({correlation_square, 6'd0} > power_bound);
  assign held_above = (step == 4'd8) ? comparison : above;

  // The plateau is held at 0 through a packet and after it until one sample falls below the
  // threshold, so that a plateau that outlasts its packet cannot detect again. rearm_off
  // turns the wait off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm <= 1'b0;
      above <= 1'b0;
    end else begin
      if (rearm_off) begin
        rearm <= 1'b0;
      end else if (busy) begin
        rearm <= 1'b1;
      end else if (step == 4'd8 && !held_above) begin
        rearm <= 1'b0;
      end
      above <= held_above && !(step == 4'd8 && (busy || rearm));
    end
  end

  assign detect_waiting = rearm && !busy;

  // metric terms, each on the steps that write it
  logic power_high_clk;
  logic correlation_clk;
  logic bound_clk;

  rxfe_clock_gate u_power_high_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step == 4'd3),
    .test_enable (test_enable),
    .gated_clk   (power_high_clk)
  );

  rxfe_clock_gate u_correlation_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step == 4'd4 || step == 4'd7),
    .test_enable (test_enable),
    .gated_clk   (correlation_clk)
  );

  rxfe_clock_gate u_bound_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (step == 4'd5 || step == 4'd6),
    .test_enable (test_enable),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge power_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_square_high <= '0;
    end else begin
      power_square_high <= product[29:15];
    end
  end

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_square <= '0;
    end else if (step[0]) begin
      correlation_square <= correlation_square + product;
    end else begin
      correlation_square <= product;
    end
  end

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_bound <= '0;
    end else if (step[0]) begin
      power_bound <= METRIC_WIDTH'(product[21:0]);
    end else begin
      power_bound <= power_bound + {1'b0, product[21:0], 15'd0};
    end
  end

  // plateau count and detection in step 9
  logic       decide;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [7:0] plateau_length;
  logic       detect_now;
  logic       agc_now;

  assign decide = step == 4'd9;
  assign plateau_length = (plateau == '0) ? 8'd1 : plateau;

  always_comb begin
    if (!above) begin
      count_next = '0;
    end else if (count == 8'd255) begin
      count_next = count;
    end else begin
      count_next = count + 1'b1;
    end
  end

  assign detect_now = decide && !busy && detect_enable && (count_next >= plateau_length);
  assign agc_now = decide && !busy && agc_enable && agc_block && !detect_now;

  logic [INDEX_WIDTH-1:0] start_next;
  logic [11:0]            rssi_wide;

  assign start_next = (metric_young && metric_index < INDEX_WIDTH'(offset)) ? '0 : metric_index - INDEX_WIDTH'(offset);
  assign rssi_wide = sum_power[STF_SUM_POWER_WIDTH-1:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
      busy <= 1'b0;
    end else begin
      detect <= detect_now;
      if (detect_now) begin
        busy <= 1'b1;
      end else if (packet_done) begin
        busy <= 1'b0;
      end
    end
  end

  // plateau count
  logic plateau_clk;

  rxfe_clock_gate u_plateau_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (decide),
    .test_enable (test_enable),
    .gated_clk   (plateau_clk)
  );

  // the detection clears the count, since an end can come before the next sample is evaluated
  always_ff @(posedge plateau_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (detect_now) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // packet fields and agc steps
  // The agc step registers are written in every cycle but can only leave 0 in step 9 while
  // idle, so the gate opens then and in the cycle after a step to clear them.
  logic packet_clk;
  logic agc_pending;

  assign agc_pending = agc_up != '0 || agc_down != '0;

  rxfe_clock_gate u_packet_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      ((decide && !busy) || agc_pending),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_start <= '0;
      packet_rssi <= '0;
      packet_timing <= '0;
      agc_up <= '0;
      agc_down <= '0;
    end else begin
      if (detect_now) begin
        packet_start <= start_next;
        packet_rssi <= (rssi_wide > 12'd255) ? 8'd255 : rssi_wide[7:0];
        packet_timing <= metric_timing;
      end
      agc_down <= agc_now ? agc_want_down : '0;
      agc_up <= agc_now ? (agc_want_up & ~agc_want_down) : '0;
    end
  end

  // ltf window p0+1024 to p0+1279, once per packet
  logic [INDEX_WIDTH-1:0] position;
  logic                   in_window;
  logic                   window_passed;

  assign position = sample_index - packet_start;
  assign in_window = busy && !window_passed && (position[INDEX_WIDTH-1:8] == 8'h04);

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      ltf_enable <= 1'b0;
      ltf_clear <= 1'b0;
      ltf_last <= 1'b0;
    end else if (sample_valid) begin
      ltf_enable <= in_window;
      ltf_clear <= in_window && (position[7:0] == 8'h00);
      ltf_last <= in_window && (position[7:0] == 8'hFF);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_passed <= 1'b0;
    end else begin
      if (detect_now) begin
        window_passed <= 1'b0;
      end else if (sample_valid && in_window && position[7:0] == 8'hFF) begin
        window_passed <= 1'b1;
      end
    end
  end

  // coarse request with the detection strobe, fine request after the ltf window
  // the fine sum is taken one antenna a cycle in the request registers, which keeps
  // the carry chains out of the cordic and needs one adder per part
  logic                            fine_request;
  logic                            fine_now;
  logic [1:0]                      fine_antenna;
  logic                            fine_adding;
  logic signed [LTF_CORR_WIDTH-1:0] ltf_term_re;
  logic signed [LTF_CORR_WIDTH-1:0] ltf_term_im;

  // An end just after the last window sample's strobe can let the next packet detect
  // before the lanes finish that sample, so only a packet whose own window has passed
  // takes ltf_done.
  assign fine_now = ltf_done && busy && window_passed && !packet_done;
  assign ltf_term_re = ltf_corr_re[fine_antenna*LTF_CORR_WIDTH +: LTF_CORR_WIDTH];
  assign ltf_term_im = ltf_corr_im[fine_antenna*LTF_CORR_WIDTH +: LTF_CORR_WIDTH];

  logic request_clk;

  rxfe_clock_gate u_request_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      ((decide && !busy) || ltf_done || fine_adding),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_request <= 1'b0;
    end else begin
      fine_request <= fine_adding && (fine_antenna == 2'd3) && !packet_done;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_antenna <= '0;
      fine_adding <= 1'b0;
      cordic_x <= '0;
      cordic_y <= '0;
    end else begin
      if (detect_now) begin
        cordic_x <= LTF_SUM_WIDTH'(sum_re);
        cordic_y <= LTF_SUM_WIDTH'(sum_im);
      end else if (fine_now) begin
        fine_adding <= 1'b1;
        fine_antenna <= 2'd1;
        cordic_x <= LTF_SUM_WIDTH'(ltf_term_re);
        cordic_y <= LTF_SUM_WIDTH'(ltf_term_im);
      end else if (fine_adding) begin
        if (fine_antenna == 2'd3 || packet_done) begin
          fine_adding <= 1'b0;
          fine_antenna <= '0;
        end else begin
          fine_antenna <= fine_antenna + 1'b1;
        end
        cordic_x <= cordic_x + LTF_SUM_WIDTH'(ltf_term_re);
        cordic_y <= cordic_y + LTF_SUM_WIDTH'(ltf_term_im);
      end
    end
  end

  assign cordic_request = detect | fine_request;
  assign cordic_fine = fine_request;

  // a detection and a fine request never meet
  single_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(detect && fine_request));

endmodule
