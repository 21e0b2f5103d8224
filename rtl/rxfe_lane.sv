module rxfe_lane
  import rxfe_pkg::ANTENNAS;
  import rxfe_pkg::INPUT_WIDTH;
  import rxfe_pkg::SAMPLE_WIDTH;
  import rxfe_pkg::REDUCED_WIDTH;
  import rxfe_pkg::DIGITAL_GAIN_WIDTH;
  import rxfe_pkg::TRIG_WIDTH;
  import rxfe_pkg::FILL_WIDTH;
  import rxfe_pkg::STF_CORR_WIDTH;
  import rxfe_pkg::STF_POWER_WIDTH;
  import rxfe_pkg::LTF_CORR_WIDTH;
#(
  parameter int LANES = rxfe_pkg::LANES,
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  input  logic                                   sample_valid,
  input  logic [ANTENNAS*INPUT_WIDTH-1:0]        sample_i,
  input  logic [ANTENNAS*INPUT_WIDTH-1:0]        sample_q,
  input  logic [FILL_WIDTH-1:0]                  sample_fill,
  input  logic [ANTENNAS*DIGITAL_GAIN_WIDTH-1:0] digital_gain,

  output logic                                   gained_valid,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]       gained_i,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]       gained_q,
  output logic [ANTENNAS*REDUCED_WIDTH-1:0]      reduced_i,
  output logic [ANTENNAS*REDUCED_WIDTH-1:0]      reduced_q,

  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]      delayed_64_i,
  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]      delayed_64_q,
  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]      delayed_128_i,
  input  logic [ANTENNAS*REDUCED_WIDTH-1:0]      delayed_128_q,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]       delayed_256_i,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]       delayed_256_q,

  output logic                                   stf_valid,
  output logic [ANTENNAS*STF_CORR_WIDTH-1:0]     stf_corr_re,
  output logic [ANTENNAS*STF_CORR_WIDTH-1:0]     stf_corr_im,
  output logic [ANTENNAS*STF_POWER_WIDTH-1:0]    stf_power,

  input  logic                                   ltf_enable,
  input  logic                                   ltf_clear,
  input  logic                                   ltf_last,
  output logic                                   ltf_done,
  output logic [ANTENNAS*LTF_CORR_WIDTH-1:0]     ltf_corr_re,
  output logic [ANTENNAS*LTF_CORR_WIDTH-1:0]     ltf_corr_im,

  input  logic                                   playback_valid,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]       playback_i,
  input  logic [ANTENNAS*SAMPLE_WIDTH-1:0]       playback_q,
  input  logic [TRIG_WIDTH-1:0]                  nco_cos,
  input  logic [TRIG_WIDTH-1:0]                  nco_sin,
  output logic                                   rotated_valid,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]       rotated_i,
  output logic [ANTENNAS*SAMPLE_WIDTH-1:0]       rotated_q
);

  localparam int SERVED = (LANE + LANES < ANTENNAS) ? 2 : 1;
  localparam int LAST_SLOT = SERVED - 1;

  localparam int STF_OPERAND_WIDTH = REDUCED_WIDTH + 1;
  localparam int STF_PRODUCT_WIDTH = 2 * STF_OPERAND_WIDTH;
  localparam int STF_TERM_WIDTH = STF_PRODUCT_WIDTH + 1;
  localparam int ROT_PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int ROT_TERM_WIDTH = ROT_PRODUCT_WIDTH + 1;
  localparam int GAIN_PRODUCT_WIDTH = INPUT_WIDTH + DIGITAL_GAIN_WIDTH + 1;

  typedef enum logic [1:0] {
    STF_FORWARD = 2'd0,
    STF_BACKWARD = 2'd1,
    STF_POWER = 2'd2
  } stf_kind_t;

  function automatic int antenna_of(input int slot);
    antenna_of = LANE + slot * LANES;
  endfunction

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate_gain(input logic signed [GAIN_PRODUCT_WIDTH-1:0] product);
    logic signed [GAIN_PRODUCT_WIDTH-5:0] shifted;
    shifted = product[GAIN_PRODUCT_WIDTH-1:4];
    if (shifted > 2047) begin
      saturate_gain = 12'sd2047;
    end else if (shifted < -2048) begin
      saturate_gain = -12'sd2048;
    end else begin
      saturate_gain = shifted[SAMPLE_WIDTH-1:0];
    end
  endfunction

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate_rotation(input logic signed [ROT_TERM_WIDTH-1:0] term);
    logic signed [ROT_TERM_WIDTH-12:0] shifted;
    shifted = term[ROT_TERM_WIDTH-1:11];
    if (shifted > 2047) begin
      saturate_rotation = 12'sd2047;
    end else if (shifted < -2048) begin
      saturate_rotation = -12'sd2048;
    end else begin
      saturate_rotation = shifted[SAMPLE_WIDTH-1:0];
    end
  endfunction

  // slot schedule, c0 being the sample_valid cycle
  //   c0, c1     gain products of the first and second antenna
  //   c3         gained_valid and lag memory writes
  //   c4 to c9   stf passes (forward, backward, power) of the first, then the second antenna
  //   c12        stf_valid with C and P of the sample
  //   from c3    ltf passes in the rotator's free cycles
  logic [3:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (sample_valid) begin
      cycle <= 4'd1;
    end else if (cycle != '0) begin
      cycle <= cycle + 1'b1;
    end
  end

  // per-slot views of the shared buses
  logic signed [INPUT_WIDTH-1:0]        x_i [SERVED];
  logic signed [INPUT_WIDTH-1:0]        x_q [SERVED];
  logic [DIGITAL_GAIN_WIDTH-1:0]        gain_word [SERVED];
  logic signed [REDUCED_WIDTH-1:0]      lag_64_i [SERVED];
  logic signed [REDUCED_WIDTH-1:0]      lag_64_q [SERVED];
  logic signed [REDUCED_WIDTH-1:0]      lag_128_i [SERVED];
  logic signed [REDUCED_WIDTH-1:0]      lag_128_q [SERVED];
  logic signed [SAMPLE_WIDTH-1:0]       lag_256_i [SERVED];
  logic signed [SAMPLE_WIDTH-1:0]       lag_256_q [SERVED];
  logic signed [SAMPLE_WIDTH-1:0]       play_i [SERVED];
  logic signed [SAMPLE_WIDTH-1:0]       play_q [SERVED];

  // a lagged sample counts as zero until its row has been written since reset
  // the ltf flag is taken in c2 because its passes can run past the next sample_valid
  logic written_64;
  logic written_128;
  logic written_256;

  assign written_64 = sample_fill >= 9'd64;
  assign written_128 = sample_fill >= 9'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_256 <= 1'b0;
    end else if (cycle == 4'd2) begin
      written_256 <= sample_fill >= 9'd256;
    end
  end

  for (genvar j = 0; j < SERVED; j++) begin : g_view
    localparam int A = antenna_of(j);

    assign x_i[j] = sample_i[A*INPUT_WIDTH +: INPUT_WIDTH];
    assign x_q[j] = sample_q[A*INPUT_WIDTH +: INPUT_WIDTH];
    assign gain_word[j] = digital_gain[A*DIGITAL_GAIN_WIDTH +: DIGITAL_GAIN_WIDTH];
    assign lag_64_i[j] = written_64 ? delayed_64_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] : '0;
    assign lag_64_q[j] = written_64 ? delayed_64_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] : '0;
    assign lag_128_i[j] = written_128 ? delayed_128_i[A*REDUCED_WIDTH +: REDUCED_WIDTH] : '0;
    assign lag_128_q[j] = written_128 ? delayed_128_q[A*REDUCED_WIDTH +: REDUCED_WIDTH] : '0;
    assign lag_256_i[j] = written_256 ? delayed_256_i[A*SAMPLE_WIDTH +: SAMPLE_WIDTH] : '0;
    assign lag_256_q[j] = written_256 ? delayed_256_q[A*SAMPLE_WIDTH +: SAMPLE_WIDTH] : '0;
    assign play_i[j] = playback_i[A*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    assign play_q[j] = playback_q[A*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  end

  // digital gain, first antenna in c0 and second in c1
  logic                                 gain_slot;
  logic                                 gain_load;
  logic                                 gain_clk;
  logic signed [INPUT_WIDTH-1:0]        gain_x_i;
  logic signed [INPUT_WIDTH-1:0]        gain_x_q;
  logic signed [DIGITAL_GAIN_WIDTH:0]   gain_factor;
  logic                                 gain_product_valid;
  logic                                 gain_product_slot;
  logic signed [GAIN_PRODUCT_WIDTH-1:0] gain_product_i;
  logic signed [GAIN_PRODUCT_WIDTH-1:0] gain_product_q;

  assign gain_slot = (SERVED == 2) && (cycle == 4'd1);
  assign gain_load = sample_valid | gain_slot;
  assign gain_x_i = gain_slot ? x_i[LAST_SLOT] : x_i[0];
  assign gain_x_q = gain_slot ? x_q[LAST_SLOT] : x_q[0];
  assign gain_factor = {1'b0, gain_slot ? gain_word[LAST_SLOT] : gain_word[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product_valid <= 1'b0;
    end else begin
      gain_product_valid <= gain_load;
    end
  end

  rxfe_clock_gate u_gain_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (gain_load),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product_slot <= 1'b0;
      gain_product_i <= '0;
      gain_product_q <= '0;
    end else begin
      gain_product_slot <= gain_slot;
      gain_product_i <= gain_x_i * gain_factor;
      gain_product_q <= gain_x_q * gain_factor;
    end
  end

  // gained samples, one gate per antenna
  logic signed [SAMPLE_WIDTH-1:0] y_i [SERVED];
  logic signed [SAMPLE_WIDTH-1:0] y_q [SERVED];

  for (genvar j = 0; j < SERVED; j++) begin : g_gained
    logic                           gained_clk;
    logic signed [SAMPLE_WIDTH-1:0] value_i;
    logic signed [SAMPLE_WIDTH-1:0] value_q;

    rxfe_clock_gate u_gained_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (gain_product_valid && (gain_product_slot == 1'(j))),
      .test_enable (test_enable),
      .gated_clk   (gained_clk)
    );

    always_ff @(posedge gained_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= saturate_gain(gain_product_i);
        value_q <= saturate_gain(gain_product_q);
      end
    end

    assign y_i[j] = value_i;
    assign y_q[j] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_valid <= 1'b0;
    end else begin
      gained_valid <= cycle == 4'd2;
    end
  end

  // stf pass selection
  logic                               stf_load;
  logic                               stf_slot;
  stf_kind_t                          stf_kind;
  logic signed [REDUCED_WIDTH-1:0]    now_i;
  logic signed [REDUCED_WIDTH-1:0]    now_q;
  logic signed [REDUCED_WIDTH-1:0]    mid_i;
  logic signed [REDUCED_WIDTH-1:0]    mid_q;
  logic signed [REDUCED_WIDTH-1:0]    old_i;
  logic signed [REDUCED_WIDTH-1:0]    old_q;
  logic signed [STF_OPERAND_WIDTH-1:0] stf_next_a;
  logic signed [STF_OPERAND_WIDTH-1:0] stf_next_b;
  logic signed [STF_OPERAND_WIDTH-1:0] stf_next_c;
  logic signed [STF_OPERAND_WIDTH-1:0] stf_next_d;

  always_comb begin
    stf_load = 1'b0;
    stf_slot = 1'b0;
    stf_kind = STF_FORWARD;
    case (cycle)
      4'd4: begin
        stf_load = 1'b1;
      end
      4'd5: begin
        stf_load = 1'b1;
        stf_kind = STF_BACKWARD;
      end
      4'd6: begin
        stf_load = 1'b1;
        stf_kind = STF_POWER;
      end
      4'd7: begin
        stf_load = SERVED == 2;
        stf_slot = 1'b1;
      end
      4'd8: begin
        stf_load = SERVED == 2;
        stf_slot = 1'b1;
        stf_kind = STF_BACKWARD;
      end
      4'd9: begin
        stf_load = SERVED == 2;
        stf_slot = 1'b1;
        stf_kind = STF_POWER;
      end
      default: begin
      end
    endcase
  end

  assign now_i = stf_slot ? y_i[LAST_SLOT][SAMPLE_WIDTH-1 -: REDUCED_WIDTH] : y_i[0][SAMPLE_WIDTH-1 -: REDUCED_WIDTH];
  assign now_q = stf_slot ? y_q[LAST_SLOT][SAMPLE_WIDTH-1 -: REDUCED_WIDTH] : y_q[0][SAMPLE_WIDTH-1 -: REDUCED_WIDTH];
  assign mid_i = stf_slot ? lag_64_i[LAST_SLOT] : lag_64_i[0];
  assign mid_q = stf_slot ? lag_64_q[LAST_SLOT] : lag_64_q[0];
  assign old_i = stf_slot ? lag_128_i[LAST_SLOT] : lag_128_i[0];
  assign old_q = stf_slot ? lag_128_q[LAST_SLOT] : lag_128_q[0];

  // power difference as (a - b)(a + b), so one pass gives |s[n]|^2 - |s[n-64]|^2
  always_comb begin
    case (stf_kind)
      STF_BACKWARD: begin
        stf_next_a = STF_OPERAND_WIDTH'(mid_i);
        stf_next_b = STF_OPERAND_WIDTH'(mid_q);
        stf_next_c = STF_OPERAND_WIDTH'(old_i);
        stf_next_d = STF_OPERAND_WIDTH'(old_q);
      end
      STF_POWER: begin
        stf_next_a = STF_OPERAND_WIDTH'(now_i) - STF_OPERAND_WIDTH'(mid_i);
        stf_next_b = STF_OPERAND_WIDTH'(now_q) - STF_OPERAND_WIDTH'(mid_q);
        stf_next_c = STF_OPERAND_WIDTH'(now_i) + STF_OPERAND_WIDTH'(mid_i);
        stf_next_d = STF_OPERAND_WIDTH'(now_q) + STF_OPERAND_WIDTH'(mid_q);
      end
      default: begin
        stf_next_a = STF_OPERAND_WIDTH'(now_i);
        stf_next_b = STF_OPERAND_WIDTH'(now_q);
        stf_next_c = STF_OPERAND_WIDTH'(mid_i);
        stf_next_d = STF_OPERAND_WIDTH'(mid_q);
      end
    endcase
  end

  logic                                 stf_operand_clk;
  logic                                 stf_product_clk;
  logic                                 stf_operand_valid;
  logic                                 stf_operand_slot;
  stf_kind_t                            stf_operand_kind;
  logic signed [STF_OPERAND_WIDTH-1:0]  stf_a;
  logic signed [STF_OPERAND_WIDTH-1:0]  stf_b;
  logic signed [STF_OPERAND_WIDTH-1:0]  stf_c;
  logic signed [STF_OPERAND_WIDTH-1:0]  stf_d;
  logic                                 stf_product_valid;
  logic                                 stf_product_slot;
  stf_kind_t                            stf_product_kind;
  logic signed [STF_PRODUCT_WIDTH-1:0]  stf_ac;
  logic signed [STF_PRODUCT_WIDTH-1:0]  stf_bd;
  logic signed [STF_PRODUCT_WIDTH-1:0]  stf_bc;
  logic signed [STF_PRODUCT_WIDTH-1:0]  stf_ad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_operand_valid <= 1'b0;
      stf_product_valid <= 1'b0;
    end else begin
      stf_operand_valid <= stf_load;
      stf_product_valid <= stf_operand_valid;
    end
  end

  rxfe_clock_gate u_stf_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stf_load),
    .test_enable (test_enable),
    .gated_clk   (stf_operand_clk)
  );

  always_ff @(posedge stf_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_operand_slot <= 1'b0;
      stf_operand_kind <= STF_FORWARD;
      stf_a <= '0;
      stf_b <= '0;
      stf_c <= '0;
      stf_d <= '0;
    end else begin
      stf_operand_slot <= stf_slot;
      stf_operand_kind <= stf_kind;
      stf_a <= stf_next_a;
      stf_b <= stf_next_b;
      stf_c <= stf_next_c;
      stf_d <= stf_next_d;
    end
  end

  rxfe_clock_gate u_stf_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stf_operand_valid),
    .test_enable (test_enable),
    .gated_clk   (stf_product_clk)
  );

  always_ff @(posedge stf_product_clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_product_slot <= 1'b0;
      stf_product_kind <= STF_FORWARD;
      stf_ac <= '0;
      stf_bd <= '0;
      stf_bc <= '0;
      stf_ad <= '0;
    end else begin
      stf_product_slot <= stf_operand_slot;
      stf_product_kind <= stf_operand_kind;
      stf_ac <= stf_a * stf_c;
      stf_bd <= stf_b * stf_d;
      stf_bc <= stf_b * stf_c;
      stf_ad <= stf_a * stf_d;
    end
  end

  // running sums
  logic signed [STF_TERM_WIDTH-1:0]   stf_term_re;
  logic signed [STF_TERM_WIDTH-1:0]   stf_term_im;
  logic signed [STF_CORR_WIDTH-1:0]   corr_re [SERVED];
  logic signed [STF_CORR_WIDTH-1:0]   corr_im [SERVED];
  logic [STF_POWER_WIDTH-1:0]         power [SERVED];
  logic signed [STF_CORR_WIDTH-1:0]   corr_re_selected;
  logic signed [STF_CORR_WIDTH-1:0]   corr_im_selected;
  logic [STF_POWER_WIDTH-1:0]         power_selected;
  logic signed [STF_CORR_WIDTH-1:0]   corr_re_next;
  logic signed [STF_CORR_WIDTH-1:0]   corr_im_next;
  logic [STF_POWER_WIDTH-1:0]         power_next;

  assign stf_term_re = STF_TERM_WIDTH'(stf_ac) + STF_TERM_WIDTH'(stf_bd);
  assign stf_term_im = STF_TERM_WIDTH'(stf_bc) - STF_TERM_WIDTH'(stf_ad);
  assign corr_re_selected = stf_product_slot ? corr_re[LAST_SLOT] : corr_re[0];
  assign corr_im_selected = stf_product_slot ? corr_im[LAST_SLOT] : corr_im[0];
  assign power_selected = stf_product_slot ? power[LAST_SLOT] : power[0];

  always_comb begin
    if (stf_product_kind == STF_BACKWARD) begin
      corr_re_next = corr_re_selected - STF_CORR_WIDTH'(stf_term_re);
      corr_im_next = corr_im_selected - STF_CORR_WIDTH'(stf_term_im);
    end else begin
      corr_re_next = corr_re_selected + STF_CORR_WIDTH'(stf_term_re);
      corr_im_next = corr_im_selected + STF_CORR_WIDTH'(stf_term_im);
    end
  end

  assign power_next = power_selected + STF_POWER_WIDTH'(stf_term_re);

  // one gate for each antenna's correlation and one for its power
  logic stf_power_pass;

  assign stf_power_pass = stf_product_kind == STF_POWER;

  for (genvar j = 0; j < SERVED; j++) begin : g_sums
    logic                              own_pass;
    logic                              corr_clk;
    logic                              power_clk;
    logic signed [STF_CORR_WIDTH-1:0]  corr_re_value;
    logic signed [STF_CORR_WIDTH-1:0]  corr_im_value;
    logic [STF_POWER_WIDTH-1:0]        power_value;

    assign own_pass = stf_product_valid && (stf_product_slot == 1'(j));

    rxfe_clock_gate u_corr_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (own_pass && !stf_power_pass),
      .test_enable (test_enable),
      .gated_clk   (corr_clk)
    );

    rxfe_clock_gate u_power_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (own_pass && stf_power_pass),
      .test_enable (test_enable),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge corr_clk or negedge rst_n) begin
      if (!rst_n) begin
        corr_re_value <= '0;
        corr_im_value <= '0;
      end else begin
        corr_re_value <= corr_re_next;
        corr_im_value <= corr_im_next;
      end
    end

    always_ff @(posedge power_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_value <= '0;
      end else begin
        power_value <= power_next;
      end
    end

    assign corr_re[j] = corr_re_value;
    assign corr_im[j] = corr_im_value;
    assign power[j] = power_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_valid <= 1'b0;
    end else begin
      stf_valid <= cycle == 4'd11;
    end
  end

  // the rotator and the ltf passes share one complex multiplier
  // playback has priority, and ltf passes take the free cycles up to the next sample's gain result
  logic                    rotate_second;
  logic [SERVED-1:0]       ltf_pending;
  logic                    ltf_pending_clear;
  logic                    ltf_pending_last;
  logic                    rotate_load;
  logic                    ltf_load;
  logic                    ltf_load_slot;
  logic                    unit_load;
  logic signed [SAMPLE_WIDTH-1:0] hold_i;
  logic signed [SAMPLE_WIDTH-1:0] hold_q;
  logic signed [TRIG_WIDTH-1:0]   hold_cos;
  logic signed [TRIG_WIDTH-1:0]   hold_sin;

  assign rotate_load = playback_valid | rotate_second;
  assign ltf_load = !rotate_load && (ltf_pending != '0);
  assign ltf_load_slot = !ltf_pending[0];
  assign unit_load = rotate_load | ltf_load;

  if (SERVED == 2) begin : g_hold
    logic hold_clk;

    rxfe_clock_gate u_hold_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (playback_valid),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_i <= '0;
        hold_q <= '0;
        hold_cos <= '0;
        hold_sin <= '0;
      end else begin
        hold_i <= play_i[LAST_SLOT];
        hold_q <= play_q[LAST_SLOT];
        hold_cos <= nco_cos;
        hold_sin <= nco_sin;
      end
    end
  end else begin : g_no_hold
    assign hold_i = '0;
    assign hold_q = '0;
    assign hold_cos = '0;
    assign hold_sin = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_second <= 1'b0;
      ltf_pending <= '0;
      ltf_pending_clear <= 1'b0;
      ltf_pending_last <= 1'b0;
    end else begin
      rotate_second <= playback_valid && (SERVED == 2);
      if (cycle == 4'd2) begin
        ltf_pending <= {SERVED{ltf_enable}};
        ltf_pending_clear <= ltf_clear;
        ltf_pending_last <= ltf_last;
      end else if (ltf_load) begin
        for (int j = 0; j < SERVED; j++) begin
          if (ltf_load_slot == j[0]) begin
            ltf_pending[j] <= 1'b0;
          end
        end
      end
    end
  end

  logic signed [SAMPLE_WIDTH-1:0] unit_next_a;
  logic signed [SAMPLE_WIDTH-1:0] unit_next_b;
  logic signed [SAMPLE_WIDTH-1:0] unit_next_c;
  logic signed [SAMPLE_WIDTH-1:0] unit_next_d;
  logic                           unit_next_slot;

  always_comb begin
    if (playback_valid) begin
      unit_next_a = play_i[0];
      unit_next_b = play_q[0];
      unit_next_c = nco_cos;
      unit_next_d = nco_sin;
      unit_next_slot = 1'b0;
    end else if (rotate_second) begin
      unit_next_a = hold_i;
      unit_next_b = hold_q;
      unit_next_c = hold_cos;
      unit_next_d = hold_sin;
      unit_next_slot = 1'b1;
    end else if (ltf_load_slot) begin
      unit_next_a = y_i[LAST_SLOT];
      unit_next_b = y_q[LAST_SLOT];
      unit_next_c = lag_256_i[LAST_SLOT];
      unit_next_d = lag_256_q[LAST_SLOT];
      unit_next_slot = 1'b1;
    end else begin
      unit_next_a = y_i[0];
      unit_next_b = y_q[0];
      unit_next_c = lag_256_i[0];
      unit_next_d = lag_256_q[0];
      unit_next_slot = 1'b0;
    end
  end

  // pass valids on the free clock
  logic unit_operand_valid;
  logic unit_operand_ltf;
  logic unit_operand_slot;
  logic unit_operand_clear;
  logic unit_operand_last;
  logic unit_product_valid;
  logic unit_product_ltf;
  logic unit_product_slot;
  logic unit_product_clear;
  logic unit_product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_operand_valid <= 1'b0;
      unit_product_valid <= 1'b0;
    end else begin
      unit_operand_valid <= unit_load;
      unit_product_valid <= unit_operand_valid;
    end
  end

  // operand and product registers on gated clocks
  // the pass tags load with the operands and products, so between passes they
  // hold stale values, which every reader masks with the pass valid
  logic operand_clk;
  logic product_clk;
  logic signed [SAMPLE_WIDTH-1:0]      unit_a;
  logic signed [SAMPLE_WIDTH-1:0]      unit_b;
  logic signed [SAMPLE_WIDTH-1:0]      unit_c;
  logic signed [SAMPLE_WIDTH-1:0]      unit_d;
  logic signed [ROT_PRODUCT_WIDTH-1:0] unit_ac;
  logic signed [ROT_PRODUCT_WIDTH-1:0] unit_bd;
  logic signed [ROT_PRODUCT_WIDTH-1:0] unit_bc;
  logic signed [ROT_PRODUCT_WIDTH-1:0] unit_ad;

  rxfe_clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (unit_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  rxfe_clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (unit_operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_operand_ltf <= 1'b0;
      unit_operand_slot <= 1'b0;
      unit_operand_clear <= 1'b0;
      unit_operand_last <= 1'b0;
      unit_a <= '0;
      unit_b <= '0;
      unit_c <= '0;
      unit_d <= '0;
    end else begin
      unit_operand_ltf <= ltf_load;
      unit_operand_slot <= unit_next_slot;
      unit_operand_clear <= ltf_pending_clear;
      unit_operand_last <= ltf_pending_last;
      unit_a <= unit_next_a;
      unit_b <= unit_next_b;
      unit_c <= unit_next_c;
      unit_d <= unit_next_d;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_product_ltf <= 1'b0;
      unit_product_slot <= 1'b0;
      unit_product_clear <= 1'b0;
      unit_product_last <= 1'b0;
      unit_ac <= '0;
      unit_bd <= '0;
      unit_bc <= '0;
      unit_ad <= '0;
    end else begin
      unit_product_ltf <= unit_operand_ltf;
      unit_product_slot <= unit_operand_slot;
      unit_product_clear <= unit_operand_clear;
      unit_product_last <= unit_operand_last;
      unit_ac <= unit_a * unit_c;
      unit_bd <= unit_b * unit_d;
      unit_bc <= unit_b * unit_c;
      unit_ad <= unit_a * unit_d;
    end
  end

  logic signed [ROT_TERM_WIDTH-1:0] unit_term_re;
  logic signed [ROT_TERM_WIDTH-1:0] unit_term_im;

  assign unit_term_re = ROT_TERM_WIDTH'(unit_ac) + ROT_TERM_WIDTH'(unit_bd);
  assign unit_term_im = ROT_TERM_WIDTH'(unit_bc) - ROT_TERM_WIDTH'(unit_ad);

  // ltf sums, one gate per antenna
  logic signed [LTF_CORR_WIDTH-1:0] ltf_re [SERVED];
  logic signed [LTF_CORR_WIDTH-1:0] ltf_im [SERVED];
  logic signed [LTF_CORR_WIDTH-1:0] ltf_re_base;
  logic signed [LTF_CORR_WIDTH-1:0] ltf_im_base;
  logic signed [LTF_CORR_WIDTH-1:0] ltf_re_next;
  logic signed [LTF_CORR_WIDTH-1:0] ltf_im_next;

  always_comb begin
    if (unit_product_clear) begin
      ltf_re_base = '0;
      ltf_im_base = '0;
    end else if (unit_product_slot) begin
      ltf_re_base = ltf_re[LAST_SLOT];
      ltf_im_base = ltf_im[LAST_SLOT];
    end else begin
      ltf_re_base = ltf_re[0];
      ltf_im_base = ltf_im[0];
    end
  end

  assign ltf_re_next = ltf_re_base + LTF_CORR_WIDTH'(unit_term_re);
  assign ltf_im_next = ltf_im_base + LTF_CORR_WIDTH'(unit_term_im);

  for (genvar j = 0; j < SERVED; j++) begin : g_ltf
    logic                             ltf_clk;
    logic signed [LTF_CORR_WIDTH-1:0] re_value;
    logic signed [LTF_CORR_WIDTH-1:0] im_value;

    rxfe_clock_gate u_ltf_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (unit_product_valid && unit_product_ltf && (unit_product_slot == 1'(j))),
      .test_enable (test_enable),
      .gated_clk   (ltf_clk)
    );

    always_ff @(posedge ltf_clk or negedge rst_n) begin
      if (!rst_n) begin
        re_value <= '0;
        im_value <= '0;
      end else begin
        re_value <= ltf_re_next;
        im_value <= ltf_im_next;
      end
    end

    assign ltf_re[j] = re_value;
    assign ltf_im[j] = im_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ltf_done <= 1'b0;
    end else begin
      ltf_done <= unit_product_valid && unit_product_ltf && unit_product_last && (unit_product_slot == LAST_SLOT[0]);
    end
  end

  // derotated samples, one gate per antenna
  logic rotation_done;
  logic signed [SAMPLE_WIDTH-1:0] rotation_i [SERVED];
  logic signed [SAMPLE_WIDTH-1:0] rotation_q [SERVED];

  for (genvar j = 0; j < SERVED; j++) begin : g_rotation
    logic                           rotation_clk;
    logic signed [SAMPLE_WIDTH-1:0] i_value;
    logic signed [SAMPLE_WIDTH-1:0] q_value;

    rxfe_clock_gate u_rotation_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (unit_product_valid && !unit_product_ltf && (unit_product_slot == 1'(j))),
      .test_enable (test_enable),
      .gated_clk   (rotation_clk)
    );

    always_ff @(posedge rotation_clk or negedge rst_n) begin
      if (!rst_n) begin
        i_value <= '0;
        q_value <= '0;
      end else begin
        i_value <= saturate_rotation(unit_term_re);
        q_value <= saturate_rotation(unit_term_im);
      end
    end

    assign rotation_i[j] = i_value;
    assign rotation_q[j] = q_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_done <= 1'b0;
    end else begin
      rotation_done <= unit_product_valid && !unit_product_ltf && (unit_product_slot == LAST_SLOT[0]);
    end
  end

  // a lane of one antenna finishes a cycle early and keeps the same latency
  logic signed [SAMPLE_WIDTH-1:0] out_i [SERVED];
  logic signed [SAMPLE_WIDTH-1:0] out_q [SERVED];

  if (SERVED == 2) begin : g_two
    assign rotated_valid = rotation_done;
    assign out_i[0] = rotation_i[0];
    assign out_q[0] = rotation_q[0];
    assign out_i[1] = rotation_i[1];
    assign out_q[1] = rotation_q[1];
  end else begin : g_one
    logic                           late_clk;
    logic signed [SAMPLE_WIDTH-1:0] late_i;
    logic signed [SAMPLE_WIDTH-1:0] late_q;
    logic                           late_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
      end else begin
        late_valid <= rotation_done;
      end
    end

    rxfe_clock_gate u_late_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (rotation_done),
      .test_enable (test_enable),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_i <= '0;
        late_q <= '0;
      end else begin
        late_i <= rotation_i[0];
        late_q <= rotation_q[0];
      end
    end

    assign rotated_valid = late_valid;
    assign out_i[0] = late_i;
    assign out_q[0] = late_q;
  end

  // own antennas only, zero elsewhere so that the lanes can be ORed
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_out
    localparam bit FIRST = (a == antenna_of(0));
    localparam bit SECOND = (SERVED == 2) && (a == antenna_of(1));
    localparam int J = SECOND ? 1 : 0;

    if (FIRST || SECOND) begin : g_own
      assign gained_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = y_i[J];
      assign gained_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = y_q[J];
      assign reduced_i[a*REDUCED_WIDTH +: REDUCED_WIDTH] = y_i[J][SAMPLE_WIDTH-1 -: REDUCED_WIDTH];
      assign reduced_q[a*REDUCED_WIDTH +: REDUCED_WIDTH] = y_q[J][SAMPLE_WIDTH-1 -: REDUCED_WIDTH];
      assign stf_corr_re[a*STF_CORR_WIDTH +: STF_CORR_WIDTH] = corr_re[J];
      assign stf_corr_im[a*STF_CORR_WIDTH +: STF_CORR_WIDTH] = corr_im[J];
      assign stf_power[a*STF_POWER_WIDTH +: STF_POWER_WIDTH] = power[J];
      assign ltf_corr_re[a*LTF_CORR_WIDTH +: LTF_CORR_WIDTH] = ltf_re[J];
      assign ltf_corr_im[a*LTF_CORR_WIDTH +: LTF_CORR_WIDTH] = ltf_im[J];
      assign rotated_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = out_i[J];
      assign rotated_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = out_q[J];
    end else begin : g_other
      assign gained_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = '0;
      assign gained_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = '0;
      assign reduced_i[a*REDUCED_WIDTH +: REDUCED_WIDTH] = '0;
      assign reduced_q[a*REDUCED_WIDTH +: REDUCED_WIDTH] = '0;
      assign stf_corr_re[a*STF_CORR_WIDTH +: STF_CORR_WIDTH] = '0;
      assign stf_corr_im[a*STF_CORR_WIDTH +: STF_CORR_WIDTH] = '0;
      assign stf_power[a*STF_POWER_WIDTH +: STF_POWER_WIDTH] = '0;
      assign ltf_corr_re[a*LTF_CORR_WIDTH +: LTF_CORR_WIDTH] = '0;
      assign ltf_corr_im[a*LTF_CORR_WIDTH +: LTF_CORR_WIDTH] = '0;
      assign rotated_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = '0;
      assign rotated_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] = '0;
    end
  end

  // a second antenna needs a free cycle after each playback sample
  playback_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rotate_second |-> !playback_valid);

  // every ltf pass of a sample must start before the next sample's gain result
  ltf_deadline: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cycle == 4'd2 |-> !ltf_pending[0] && (ltf_pending == '0 || ltf_load));

endmodule
