`timescale 1ns/1ps

module rxfe_tb;

  logic core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en;
  logic [7:0] scan_in, scan_out;
  logic dfe_valid;
  logic [39:0] dfe_i, dfe_q;
  logic [23:0] dfe_gain;
  logic fft_valid, fft_ready, fft_sos, fft_sop, fft_abort;
  logic [95:0] fft_data;
  logic fft_gi_valid, fft_gi_short, fft_end;
  logic [8:0] fft_gi_symbol;
  logic [12:0] mac_aid, mac_accept_aid;
  logic mac_aid_valid, mac_accept, mac_detect, mac_ctx_valid, mac_hit;
  logic [15:0] mac_freq;
  logic [9:0] mac_timing;
  logic [7:0] mac_rssi;
  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [11:0] axi_awaddr, axi_araddr;
  logic [31:0] axi_wdata, axi_rdata;
  logic [3:0] axi_wstrb;
  logic [1:0] axi_bresp, axi_rresp;

  leopon_rxfe dut (.*);
  rxfe_bench bench (.*);

endmodule

module rxfe_bench (
  output logic core_clk,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic test_mode,
  output logic scan_en,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out,
  output logic dfe_valid,
  output logic [39:0] dfe_i,
  output logic [39:0] dfe_q,
  input  logic [23:0] dfe_gain,
  input  logic fft_valid,
  output logic fft_ready,
  input  logic [95:0] fft_data,
  input  logic fft_sos,
  input  logic fft_sop,
  input  logic fft_abort,
  output logic fft_gi_valid,
  output logic fft_gi_short,
  output logic [8:0] fft_gi_symbol,
  output logic fft_end,
  output logic [12:0] mac_aid,
  output logic mac_aid_valid,
  output logic mac_accept,
  output logic [12:0] mac_accept_aid,
  input  logic mac_detect,
  input  logic mac_ctx_valid,
  input  logic mac_hit,
  input  logic [15:0] mac_freq,
  input  logic [9:0] mac_timing,
  input  logic [7:0] mac_rssi,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [11:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  import rxfe_model_pkg::*;

  // stages of the reset synchronizers and the slack of cycle-level outcomes
  localparam int CORE_STAGES = 5;
  localparam int AXI_STAGES = 2;
  localparam int REFERENCE_BY = 56;
  localparam int LEAD = 8;
  localparam int SETTLE = 40;
  localparam int REARM = 30;
  // set if an end may also re-arm for a sample that arrived just before it
  localparam bit REARM_BEFORE = 1;
  // the restore result outside mac_ctx_valid is left open by the interface
  localparam bit HOLD_RESTORE_RESULT = 1;
  localparam int GAIN_RESET = 24'h820820;
  localparam int MAX_TX = 160;
  localparam int PENDING = 8;
  localparam string OFF_PARTS = "abcdefghijklm";
  localparam string DEFECT_PARTS = "abcdef";

  localparam int END_NORMAL = 0;
  localparam int END_SIG_FAIL = 1;
  localparam int END_NONE = 2;
  localparam int END_AFTER_BURST = 3;
  localparam int END_WITH_GI = 4;
  localparam int END_AFTER_WINDOWS = 5;

  rxfe_model model;

  string test_name;
  int seed;
  real period_ns;
  real half_ns;
  longint cycle_limit;

  int errors;
  int reported;
  bit started;
  bit checks_on;
  longint cyc;

  function automatic void fail(string text);
    errors++;
    if (reported < 60) begin
      $display("[%0d] ERROR %s", cyc, text);
      reported++;
    end
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_ns);
      core_clk = 1'b0;
    end
  end

  // bench copies of the reset synchronizers and of the AXI port's open state
  logic [CORE_STAGES-1:0] core_sync;
  logic [AXI_STAGES-1:0] axi_sync;
  logic axi_open;

  always @(posedge core_clk) core_sync <= {core_sync[CORE_STAGES-2:0], core_rst_n};
  always @(posedge axi_clk) axi_sync <= {axi_sync[AXI_STAGES-2:0], axi_rst_n};
  always @(posedge axi_clk) axi_open <= core_sync[1] & core_sync[CORE_STAGES-1] & axi_sync[AXI_STAGES-1];

  // outputs change on their own clock's rising edge only
  bit edge_check;

  function automatic bit on_edge(real now, real period);
    real phase;
    phase = now - half_ns;
    if (phase < 0) return 0;
    phase = phase - period * $floor(phase / period + 0.5);
    return (phase < 0.001 && phase > -0.001);
  endfunction

  always @(fft_valid, fft_data, fft_sos, fft_sop, fft_abort, dfe_gain, mac_detect, mac_ctx_valid, mac_hit,
           mac_freq, mac_timing, mac_rssi)
    if (edge_check && !on_edge($realtime, period_ns))
      fail($sformatf("core output changed at %0.3f ns, off a core_clk edge", $realtime));

  always @(axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp)
    if (edge_check && !on_edge($realtime, 2.0 * period_ns))
      fail($sformatf("AXI output changed at %0.3f ns, off an axi_clk edge", $realtime));

  // random numbers

  longint unsigned rng;

  function automatic longint unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic real random_unit();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real random_normal();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) sum += random_unit();
    return sum - 6.0;
  endfunction

  // packet list

  int tx_count;
  int tx_gap[MAX_TX];
  int tx_burst[MAX_TX];
  int tx_stf[MAX_TX];
  int tx_symbols[MAX_TX];
  bit tx_short[MAX_TX];
  real tx_cfo[MAX_TX];
  real tx_amp[MAX_TX][4];
  int tx_aid[MAX_TX];
  int tx_aid_lead[MAX_TX];
  int tx_aid_at[MAX_TX];
  int tx_gi_delay[MAX_TX];
  int tx_gi_symbol[MAX_TX];
  bit tx_gi_short[MAX_TX];
  int tx_gi2_at[MAX_TX];
  int tx_gi2_symbol[MAX_TX];
  bit tx_gi2_short[MAX_TX];
  int tx_end_mode[MAX_TX];
  int tx_end_delay[MAX_TX];
  int tx_accept_delay[MAX_TX];
  int tx_accept_aid[MAX_TX];
  int tx_stall_sig[MAX_TX];
  int tx_hold_at[MAX_TX];
  int tx_start[MAX_TX];
  int tx_length[MAX_TX];
  bit tx_detected[MAX_TX];
  bit tx_aid_sent[MAX_TX];
  bit tx_tone[MAX_TX];
  // deadline cases: the last SIG word taken this many cycles after a strobe, and a mode
  // this many cycles after the 320th strobe that follows it or an end in that cycle
  int tx_sig_take[MAX_TX];
  int tx_deadline_gi[MAX_TX];
  bit tx_deadline_end[MAX_TX];

  real noise_sigma;

  function automatic int add_packet(int gap, int symbols, bit short_gi, real cfo_hz, int aid);
    int t;
    if (tx_count == MAX_TX) begin
      fail("bench: packet list full");
      return MAX_TX - 1;
    end
    t = tx_count;
    tx_count++;
    tx_gap[t] = gap;
    tx_burst[t] = 0;
    tx_stf[t] = 640;
    tx_symbols[t] = symbols;
    tx_short[t] = short_gi;
    tx_cfo[t] = cfo_hz;
    for (int a = 0; a < 4; a++) tx_amp[t][a] = 120.0 + 90.0 * a + 40.0 * random_unit();
    tx_aid[t] = aid;
    tx_aid_lead[t] = (aid >= 0) ? 40 : -1;
    tx_aid_at[t] = -1;
    tx_gi_delay[t] = 10 + random_below(30);
    tx_gi_symbol[t] = 5;
    tx_gi_short[t] = short_gi;
    tx_gi2_at[t] = -1;
    tx_gi2_symbol[t] = 0;
    tx_gi2_short[t] = 0;
    tx_end_mode[t] = END_NORMAL;
    tx_end_delay[t] = 0;
    tx_accept_delay[t] = (aid >= 0) ? 5 + random_below(20) : -1;
    tx_accept_aid[t] = aid;
    tx_stall_sig[t] = 0;
    tx_hold_at[t] = -1;
    tx_start[t] = -1;
    tx_length[t] = 0;
    tx_detected[t] = 0;
    tx_aid_sent[t] = 0;
    tx_tone[t] = 0;
    tx_sig_take[t] = -1;
    tx_deadline_gi[t] = -1;
    tx_deadline_end[t] = 0;
    return t;
  endfunction

  // a short STF burst that the decoder ends once it has passed
  function automatic int add_burst(int gap, int length, real cfo_hz, int aid);
    int t;
    t = add_packet(gap, 0, 0, cfo_hz, aid);
    tx_burst[t] = 1;
    tx_stf[t] = length;
    tx_gi_delay[t] = -1;
    tx_end_mode[t] = END_AFTER_BURST;
    tx_end_delay[t] = 140;
    tx_accept_delay[t] = -1;
    return t;
  endfunction

  int aid_pending;
  bit expect_all_detected;
  longint last_packet_index;

  // sample generator

  int gen_tx;
  bit gen_in_packet;
  int gen_pos;
  longint abs_index;
  real stf_re[64], stf_im[64];
  real ltf_re[256], ltf_im[256];
  real sym_re[256], sym_im[256];
  int sym_begin[600];
  int sym_guard[600];
  int sym_current;
  real chan_phase[4];
  int sample_i[4], sample_q[4];

  function automatic void qpsk(output real re, output real im);
    re = (next_random() & 1) ? 0.7071 : -0.7071;
    im = (next_random() & 2) ? 0.7071 : -0.7071;
  endfunction

  function automatic void start_packet(int t);
    int j;
    for (int i = 0; i < 64; i++) qpsk(stf_re[i], stf_im[i]);
    for (int i = 0; i < 256; i++) qpsk(ltf_re[i], ltf_im[i]);
    for (int a = 0; a < 4; a++) chan_phase[a] = 6.283185307 * random_unit();
    if (tx_burst[t]) begin
      tx_length[t] = tx_stf[t];
    end else begin
      sym_begin[2] = 1280;
      for (j = 2; j < 4 + tx_symbols[t]; j++) begin
        sym_guard[j] = (j >= 5 && tx_short[t]) ? 32 : 64;
        sym_begin[j + 1] = sym_begin[j] + sym_guard[j] + 256;
      end
      tx_length[t] = sym_begin[4 + tx_symbols[t]];
    end
    sym_current = 1;
    tx_start[t] = int'(abs_index);
  endfunction

  function automatic void packet_value(int t, int m, output real re, output real im);
    int u;
    if (tx_tone[t]) begin
      re = 1.0;
      im = 0.0;
    end else if (m < tx_stf[t] && (tx_burst[t] || m < 640)) begin
      re = stf_re[m % 64];
      im = stf_im[m % 64];
    end else if (m < 1280) begin
      u = m - 640;
      if (u < 128) begin
        re = ltf_re[128 + u];
        im = ltf_im[128 + u];
      end else begin
        re = ltf_re[(u - 128) % 256];
        im = ltf_im[(u - 128) % 256];
      end
    end else begin
      if (m == sym_begin[sym_current + 1]) begin
        sym_current++;
        for (int i = 0; i < 256; i++) qpsk(sym_re[i], sym_im[i]);
      end
      u = m - sym_begin[sym_current];
      if (u < sym_guard[sym_current]) begin
        re = sym_re[256 - sym_guard[sym_current] + u];
        im = sym_im[256 - sym_guard[sym_current] + u];
      end else begin
        re = sym_re[u - sym_guard[sym_current]];
        im = sym_im[u - sym_guard[sym_current]];
      end
    end
  endfunction


  function automatic void generate_sample();
    real re, im, phase, rot_re, rot_im, out_re, out_im;
    bit active;
    int t;
    active = 0;
    t = gen_tx;
    re = 0.0;
    im = 0.0;
    if (gen_tx == tx_count) gen_pos = 0;
    if (gen_tx < tx_count) begin
      if (!gen_in_packet && gen_pos >= tx_gap[gen_tx]) begin
        gen_in_packet = 1;
        gen_pos = 0;
        start_packet(gen_tx);
      end
      if (!gen_in_packet) begin
        if (tx_aid_lead[gen_tx] >= 0 && !tx_aid_sent[gen_tx] && tx_gap[gen_tx] - gen_pos <= tx_aid_lead[gen_tx]) begin
          tx_aid_sent[gen_tx] = 1;
          aid_pending = tx_aid[gen_tx];
        end
        gen_pos++;
      end else begin
        if (tx_aid_at[gen_tx] == gen_pos && !tx_aid_sent[gen_tx]) begin
          tx_aid_sent[gen_tx] = 1;
          aid_pending = tx_aid[gen_tx];
        end
        packet_value(gen_tx, gen_pos, re, im);
        phase = 6.283185307179586 * tx_cfo[gen_tx] * gen_pos / 8.0e6;
        rot_re = re * $cos(phase) - im * $sin(phase);
        rot_im = re * $sin(phase) + im * $cos(phase);
        re = rot_re;
        im = rot_im;
        active = 1;
        gen_pos++;
        if (gen_pos == tx_length[gen_tx]) begin
          gen_tx++;
          gen_in_packet = 0;
          gen_pos = 0;
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      out_re = noise_sigma * random_normal();
      out_im = noise_sigma * random_normal();
      if (active) begin
        out_re += tx_amp[t][a] * (re * $cos(chan_phase[a]) - im * $sin(chan_phase[a]));
        out_im += tx_amp[t][a] * (re * $sin(chan_phase[a]) + im * $cos(chan_phase[a]));
      end
      sample_i[a] = $rtoi($floor(out_re + 0.5));
      sample_q[a] = $rtoi($floor(out_im + 0.5));
      if (sample_i[a] > 511) sample_i[a] = 511;
      if (sample_i[a] < -512) sample_i[a] = -512;
      if (sample_q[a] > 511) sample_q[a] = 511;
      if (sample_q[a] < -512) sample_q[a] = -512;
    end
    abs_index++;
  endfunction

  // DFE strobe schedule

  bit dfe_running;
  bit dfe_hold;
  bit dfe_stress;
  longint next_strobe;
  longint last_strobe;
  int group_gaps[4];
  int group_pos;
  bit strobe_now;
  // strobes while the core domain is in reset, always in its last cycle
  bit reset_strobes;
  bit reset_strobe_now;

  // whole 59-cycle groups for the input-rate figure
  bit rate_on;
  longint rate_group_cycle[$];
  longint rate_group_index[$];

  function automatic void new_group();
    int short_slot;
    short_slot = random_below(4);
    for (int i = 0; i < 4; i++) group_gaps[i] = dfe_stress ? 14 : (i == short_slot ? 14 : 15);
  endfunction

  function automatic bit quiet();
    return (cyc >= last_strobe + 3) && (cyc + 4 <= next_strobe) && !strobe_now;
  endfunction

  // pending output changes: 0 dfe_gain, 1 mac_freq

  localparam int TAG_PLAIN = 0;
  localparam int TAG_REFERENCE = 1;
  localparam int TAG_FINAL = 2;
  localparam int TAG_OPTIONAL = 3;
  localparam int TAG_LATE_REFERENCE = 4;
  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;

  logic [23:0] expected_value[2];
  int pend_count[2];
  logic [23:0] pend_value[2][PENDING];
  longint pend_from[2][PENDING];
  longint pend_by[2][PENDING];
  int pend_strobes[2][PENDING];
  int pend_tag[2][PENDING];

  function automatic logic [23:0] chain_value(int s);
    if (pend_count[s] > 0) return pend_value[s][pend_count[s] - 1];
    return expected_value[s];
  endfunction

  function automatic void add_pending(int s, logic [23:0] value, longint from, longint by, int strobes, int tag);
    int i;
    if (value == chain_value(s) && tag != TAG_FINAL && tag != TAG_REFERENCE) return;
    if (pend_count[s] == PENDING) begin
      fail("bench: too many pending output changes");
      return;
    end
    i = pend_count[s];
    pend_value[s][i] = value;
    pend_from[s][i] = from;
    pend_by[s][i] = by;
    pend_strobes[s][i] = strobes;
    pend_tag[s][i] = tag;
    pend_count[s]++;
  endfunction

  function automatic bit has_pending(int s);
    for (int i = 0; i < pend_count[s]; i++)
      if (pend_tag[s][i] != TAG_OPTIONAL && pend_tag[s][i] != TAG_LATE_REFERENCE) return 1;
    return 0;
  endfunction

  // An end or abort discards the coarse estimate, so the initial word of a packet that ends
  // before it is loaded may never come. It stays allowed until the next restore.
  function automatic void release_reference();
    for (int i = 0; i < pend_count[1]; i++)
      if (pend_tag[1][i] == TAG_REFERENCE) begin
        pend_tag[1][i] = TAG_LATE_REFERENCE;
        pend_by[1][i] = NEVER;
      end
  endfunction

  function automatic void drop_late_references();
    int kept;
    kept = 0;
    for (int i = 0; i < pend_count[1]; i++)
      if (pend_tag[1][i] != TAG_LATE_REFERENCE) begin
        pend_value[1][kept] = pend_value[1][i];
        pend_from[1][kept] = pend_from[1][i];
        pend_by[1][kept] = pend_by[1][i];
        pend_strobes[1][kept] = pend_strobes[1][i];
        pend_tag[1][kept] = pend_tag[1][i];
        kept++;
      end
    pend_count[1] = kept;
  endfunction

  function automatic void commit(int s, int upto);
    for (int i = 0; i <= upto; i++) begin
      if (s == 1 && (pend_tag[s][i] == TAG_REFERENCE || pend_tag[s][i] == TAG_LATE_REFERENCE)) model.load_reference();
      if (s == 1 && pend_tag[s][i] == TAG_FINAL) model.load_final();
    end
    if (s == 0 && pend_tag[s][upto] == TAG_OPTIONAL)
      for (int a = 0; a < 4; a++) model.gain[a] = int'(pend_value[s][upto][6 * a +: 6]);
    expected_value[s] = pend_value[s][upto];
    for (int i = upto + 1; i < pend_count[s]; i++) begin
      pend_value[s][i - upto - 1] = pend_value[s][i];
      pend_from[s][i - upto - 1] = pend_from[s][i];
      pend_by[s][i - upto - 1] = pend_by[s][i];
      pend_strobes[s][i - upto - 1] = pend_strobes[s][i];
      pend_tag[s][i - upto - 1] = pend_tag[s][i];
    end
    pend_count[s] = pend_count[s] - upto - 1;
  endfunction

  function automatic void count_pending_strobes();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < pend_count[s]; i++)
        if (pend_strobes[s][i] > 0) begin
          pend_strobes[s][i]--;
          if (pend_strobes[s][i] == 0) pend_by[s][i] = cyc;
        end
  endfunction

  function automatic void check_output(int s, logic [23:0] observed, string name);
    int forced;
    int found;
    forced = -1;
    for (int i = 0; i < pend_count[s]; i++)
      if (pend_by[s][i] <= cyc) forced = i;
    if (forced >= 0) commit(s, forced);
    if (observed === expected_value[s]) return;
    found = -1;
    for (int i = 0; i < pend_count[s]; i++)
      if (pend_from[s][i] <= cyc && pend_value[s][i] === observed) found = i;
    if (found >= 0) begin
      commit(s, found);
      return;
    end
    fail($sformatf("%s is %h, expected %h", name, observed, expected_value[s]));
    // follow the port so that one fault is reported once
    expected_value[s] = observed;
    pend_count[s] = 0;
    if (s == 0) for (int a = 0; a < 4; a++) model.gain[a] = int'(observed[6 * a +: 6]);
  endfunction

  function automatic logic [23:0] pack_gains(int gains[4]);
    logic [23:0] word;
    for (int a = 0; a < 4; a++) word[6 * a +: 6] = 6'(gains[a]);
    return word;
  endfunction

  // per-packet bench records

  int pk_tx[MAX_PACKETS];
  longint pk_detect_cycle[MAX_PACKETS];
  bit pk_final_pending[MAX_PACKETS];
  int pk_matched[MAX_PACKETS];
  int pk_lost[MAX_PACKETS];
  bit pk_overflow_missed[MAX_PACKETS];
  int pk_restart[MAX_PACKETS];

  // detection and restore

  bit detect_pending;
  longint detect_strobe_cycle;
  int detect_strobes_left;
  longint detect_by;
  longint detect_abs;
  int detect_latency;
  bit detect_latency_known;
  longint ctx_cycle;
  bit ctx_hit;
  int ctx_timing, ctx_rssi, ctx_known;
  int restores, hits, misses;
  int restore_bank;
  bit ctx_learn;
  longint agc_sample_cycle;
  bit agc_sample_busy;
  bit result_seen;
  logic [18:0] result_held;
  int result_changes;
  int learned_gains[4];

  // restore latency figure
  bit latency_active;
  longint latency_start;
  int latency_bank;
  logic [23:0] latency_gain;
  logic [15:0] latency_freq;
  int latency_worst[2];
  int latency_count[2];

  // context word bits that checked restore hits showed as 0 and as 1, per bank
  localparam int CONTEXT_BITS = 61;
  int ctx_tag;
  logic [CONTEXT_BITS-1:0] ctx_ones[2];
  logic [CONTEXT_BITS-1:0] ctx_zeros[2];

  // decoder and MAC

  int dec_p;
  int dec_tx;
  longint dec_sig_cycle;
  int dec_sig_slots;
  int dec_gi_slots;
  int dec_detect_slots;
  bit dec_gi_done, dec_gi2_done, dec_end_done, dec_accept_done;
  bit dec_timeout_missed;
  bit dec_rate_failed;
  int sig_rate_words;
  bit gi_drive, gi_short_drive, end_drive, aid_drive, accept_drive;
  int gi_symbol_drive, aid_value_drive, accept_value_drive;
  int accept_unknown_drive;
  longint last_stop_cycle;
  int accepts_drop_seen;

  // scheduled accepts and AID loads relative to a restore
  int plan_accept_offset;
  int plan_accept_aid;
  int plan_extra_offset;
  int plan_extra_aid;
  longint plan_accept_cycle;
  longint plan_extra_cycle;
  bit plan_armed;
  int plan_flush_offset;
  int flush_accept_shift;
  int flush_accept_aid;
  longint flush_target;
  int write_latency;
  longint wr_activated;
  longint planned_restore;
  int plan_aid_load;
  int plan_aid_offset;
  int plan_aid_value;
  longint plan_aid_cycle;
  int offsets_seen[2][9];

  // FFT sink

  int sink_busy_percent;
  int sink_stall_cycles;
  int sink_stall_slots;
  bit sink_hold;
  bit sink_symbol_stalls;
  longint sink_stall_at;
  bit ready_drive;
  bit prev_valid, prev_ready, prev_abort;
  logic [95:0] prev_data;
  logic prev_sos, prev_sop;
  int words;
  int lost;
  int overflows, timeouts;
  longint verified_index;
  bit loss_seen;
  int long_stall_slots;
  int lag_before_stall;
  bit lag_before_known;
  int lag_after_stall;

  // AXI master

  bit wr_request, wr_active, wr_done, wr_sync, wr_await_response;
  int wr_addr, wr_data, wr_strb;
  longint wr_handshake;
  bit rd_request, rd_active, rd_done, rd_await_response;
  int rd_addr, rd_value, rd_expect, rd_mask;
  bit rd_check;
  longint rd_handshake;
  bit bready_random;
  int axi_writes, axi_reads;
  longint flush_cycle;
  bit flush_seen;
  int flushes;
  longint last_flush_cycle;
  longint sweep_unsure_from, sweep_unsure_to, sweep_end_unsure_from, sweep_end_unsure_to;
  bit same_cycle_seen;
  bit dfe_write_pending;
  longint dfe_write_release;

  // resets
  bit core_was_reset;
  int core_reset_cycles;
  int core_resets_seen, axi_resets_seen;
  bit axi_was_reset;
  bit axi_reset_pending_apply;

  // test sequence state
  int config_dgain;
  bit release_accesses;
  int release_aid;
  bit stray_end;
  longint abs_at_release;
  bit axi_background;
  int background_step;
  bit prev_open;
  longint reopen_cycle;
  bit reopen_watch;
  bit rd_status;
  int aid_during_restore;
  int aid_during_value;
  longint accept_history_cycle[4];
  int accept_history_bank[4];

  // rearm run
  string rearm_parts;
  longint end_at;
  int end_lead;
  bit hold_after_strobe;
  int port_detects;
  int saved_detect;
  int window_outcomes[2];
  int timeout_slots;
  longint window_end_cycle;
  longint first_strobe_after_end;
  int agc_steps;
  int agc_held_in_window;

  // rearm_off run
  string off_parts;
  longint rearm_write_start;
  longint rearm_apply_cycle;
  bit rearm_apply_value;
  bit rearm_write_changed;
  longint last_end_cycle;
  int ends_met_write;
  int follow_read;
  longint follow_from;
  bit end_with_write;
  bit read_at_reopen;
  longint end_placed;
  int write_sample;
  longint last_axi_step;
  longint write_activate_at;
  int end_shift;
  longint reset_fall_at;
  int reset_low_left;
  bit reset_core;
  bit drop_in_axi_reset;
  bit write_dropped;
  bit write_in_reset;
  longint strobe_release_at;
  longint last_abort_cycle;
  int abort_latency;
  int new_zero_waits;
  longint axi_reset_cycle;

  // defects run
  bit hold_at_detect;
  int end_after_detect;
  longint strobe_history[8];
  int port_detect_sample;
  // A mac_detect for the sample before d also comes after d's strobe, so the largest latency
  // seen at a detection that the model made is the design's own.
  int port_latency;
  int free_detections;
  logic [15:0] ctx_freq_before, ctx_freq_seen;
  logic [23:0] ctx_gain_before, ctx_gain_seen;
  real noise_power;
  longint noise_values;
  // the next sample's index at the last two slot AID loads
  int aid_sample[2];
  longint planned_aid_sent;
  int ctx_timing_seen;
  longint pk_strobe_cycle[MAX_PACKETS];
  int pk_expected_timing[MAX_PACKETS];
  string defect_parts;
  bit deadline_strict;
  int deadline_tx;
  longint sig_hold_from;
  int sig_take_phase;
  longint deadline_strobe[2];
  longint deadline_gi_cycle;
  longint deadline_abort_cycle;
  int deadline_abort_slots;
  bit dec_gi_late;

  // model events

  function automatic int next_position(int p);
    int start, other;
    bit unsure;
    if (model.pk_offset[p] > 0) return model.pk_window_start[p] + model.pk_offset[p];
    model.window_start(p, start, unsure, other);
    return start;
  endfunction

  function automatic int lag_bound(int p, bit held);
    int k;
    k = next_position(p);
    if (held) return model.n - (model.pk_p0[p] + k + 1);
    return model.n - (model.pk_p0[p] + k);
  endfunction

  function automatic void stop_stream();
    last_stop_cycle = cyc;
    dec_p = -1;
    sink_hold = 0;
    release_reference();
  endfunction

  // the sample strobed in cycle c, give or take one cycle; -1 when none
  function automatic int sample_strobed_at(longint c);
    for (int k = model.n - 1; k >= 0 && k >= model.n - 8; k--)
      if (strobe_history[k % 8] >= c - 1 && strobe_history[k % 8] <= c + 1) return k;
    return -1;
  endfunction

  function automatic void handle_abort();
    int p, kind, lag;
    p = model.input_packet;
    if (p < 0 || !model.pk_active[p]) begin
      fail("fft_abort with no packet in progress");
      return;
    end
    lag = lag_bound(p, prev_valid && !prev_ready);
    kind = 0;
    if (dec_p == p && dec_sig_cycle >= 0 && (!dec_gi_done || dec_gi_late) && !dec_end_done && dec_sig_slots >= 319) begin
      kind = 3;
      timeouts++;
      timeout_slots = dec_sig_slots;
      if (dec_sig_slots > 321) fail($sformatf("timeout abort %0d slots after SIG left the framer", dec_sig_slots));
    end else if (lag >= 511) begin
      kind = 2;
      overflows++;
    end else begin
      fail($sformatf("fft_abort without cause: lag at most %0d, %0d slots after SIG", lag, dec_sig_slots));
      kind = 2;
    end
    $display("[%0d] packet %0d aborted (%s)", cyc, p, kind == 2 ? "overflow" : "timeout");
    if (deadline_strict && deadline_tx >= 0 && dec_tx == deadline_tx) deadline_abort();
    agc_either_way();
    void'(model.abort(kind));
    last_abort_cycle = cyc;
    end_met_write(cyc);
    stop_stream();
  endfunction

  // The timeout falls on the 320th strobe after the cycle in which the last SIG word is taken,
  // unless a mode or an end came in that strobe's cycle or earlier.
  function automatic void deadline_abort();
    string taken;
    deadline_abort_cycle = cyc;
    deadline_abort_slots = dec_sig_slots;
    taken = $sformatf("last SIG word taken %0d cycles after a strobe", sig_take_phase);
    if (deadline_strobe[1] < 0)
      rearm_fail($sformatf("guard-interval deadline: fft_abort %0d cycles after the 319th strobe that followed the last SIG word, before the 320th (%s)",
                           cyc - deadline_strobe[0], taken));
    else if (deadline_gi_cycle >= 0 && deadline_gi_cycle <= deadline_strobe[1])
      rearm_fail($sformatf("guard-interval deadline: fft_abort although fft_gi_valid came %0d cycles before the 320th strobe after the last SIG word (%s)",
                           deadline_strobe[1] - deadline_gi_cycle, taken));
    else if (cyc - deadline_strobe[1] > 8)
      rearm_fail($sformatf("guard-interval deadline: fft_abort %0d cycles after the 320th strobe after the last SIG word, 8 at most (%s)",
                           cyc - deadline_strobe[1], taken));
  endfunction

  // An end or abort whose cycle is 0 to 3 cycles after the first cycle of a handshake that
  // changed REARM_OFF may take either value. A new 1 ends a wait in any case, so only a new 0
  // leaves the start of the wait open.
  function automatic void end_met_write(longint end_cycle);
    last_end_cycle = end_cycle;
    if (!rearm_write_changed || end_cycle < rearm_write_start || end_cycle > rearm_write_start + 3) return;
    ends_met_write++;
    if (!rearm_apply_value) model.unsure_wait_start();
    $display("[%0d] end or abort %0d cycles after a REARM_OFF handshake began", cyc, end_cycle - rearm_write_start);
  endfunction

  // the step that a busy AGC sample skipped, accepted when the end follows it closely
  function automatic void agc_either_way();
    if (REARM_BEFORE && model.agc_en && cyc - agc_sample_cycle < REARM && agc_sample_busy)
      add_pending(0, pack_gains(model.sample_agc_gain), cyc, NEVER, 0, TAG_OPTIONAL);
  endfunction

  function automatic void do_restore();
    int p, t;
    logic [23:0] gains_before;
    p = model.input_packet;
    gains_before = dfe_gain;
    ctx_gain_before = dfe_gain;
    ctx_freq_before = mac_freq;
    drop_late_references();
    if (!model.restore()) begin
      fail("bench: restore with no detection");
      return;
    end
    if (end_after_detect >= 0) begin
      end_at = cyc + end_after_detect;
      end_after_detect = -1;
    end
    restores++;
    pk_detect_cycle[p] = cyc;
    restore_bank = model.slot_aid & 1;
    for (int i = 0; i < 4; i++)
      if (accept_history_cycle[i] >= cyc - 4 && accept_history_cycle[i] < cyc && accept_history_bank[i] == restore_bank)
        offsets_seen[restore_bank][int'(accept_history_cycle[i] - cyc) + 4]++;
    if (aid_during_restore >= 0) begin
      plan_aid_cycle = cyc + aid_during_restore;
      plan_aid_value = aid_during_value;
    end
    ctx_cycle = cyc + 4;
    ctx_hit = model.restore_hit;
    ctx_timing = model.restore_timing;
    ctx_rssi = model.restore_rssi;
    ctx_known = model.restore_known;
    ctx_tag = (model.slot_aid >> 10) & 7;
    if (ctx_hit) hits++;
    else misses++;
    ctx_learn = ctx_hit && ((ctx_known & (KNOWN_GAINS | KNOWN_FREQ)) != (KNOWN_GAINS | KNOWN_FREQ));
    if (!ctx_learn) begin
      add_pending(0, pack_gains(model.restore_gain), cyc + 4, cyc + 4, 0, TAG_PLAIN);
      if (ctx_hit) add_pending(1, 24'(model.restore_freq & 16'hFFFF), cyc + 4, cyc + 4, 0, TAG_PLAIN);
      add_pending(1, 24'(model.pk_ref[p] & 16'hFFFF), cyc + (ctx_hit ? 5 : 1), cyc + REFERENCE_BY, 0, TAG_REFERENCE);
    end
    latency_active = ctx_hit && (gains_before !== pack_gains(model.restore_gain))
                     && (mac_freq !== 16'(model.restore_freq));
    latency_start = cyc;
    latency_bank = model.slot_aid & 1;
    latency_gain = pack_gains(model.restore_gain);
    latency_freq = 16'(model.restore_freq);
    t = pk_tx[p];
    dec_p = p;
    dec_tx = t;
    dec_sig_cycle = -1;
    dec_sig_slots = 0;
    dec_gi_slots = -1;
    dec_detect_slots = 0;
    dec_gi_done = 0;
    dec_gi2_done = 0;
    dec_end_done = 0;
    dec_accept_done = 0;
    dec_timeout_missed = 0;
    dec_rate_failed = 0;
    sig_rate_words = 0;
    dec_gi_late = 0;
    sig_hold_from = -1;
    sig_take_phase = -1;
    deadline_strobe = '{-1, -1};
    deadline_gi_cycle = -1;
    deadline_abort_cycle = -1;
    deadline_abort_slots = -1;
    deadline_tx = (t >= 0 && (tx_sig_take[t] >= 0 || tx_deadline_gi[t] >= 0 || tx_deadline_end[t])) ? t : -1;
    $display("[%0d] (strobe %0d) restore packet %0d d=%0d p0=%0d aid=%h %s wc=%0d ref=%0d tx=%0d", cyc, detect_strobe_cycle, p, model.pk_d[p],
             model.pk_p0[p], model.slot_aid, ctx_hit ? "hit" : "miss", model.pk_wc[p], model.pk_ref[p], t);
  endfunction

  // bench records of a detection at the sample generated as number abs
  function automatic void note_detection(int p, longint abs);
    detect_abs = abs;
    pk_strobe_cycle[p] = detect_strobe_cycle;
    // strobes from the last load up to and including d, a strobe in the load's cycle counted
    pk_expected_timing[p] = 1023;
    for (int i = 1; i >= 0; i--)
      if (aid_sample[i] >= 0 && aid_sample[i] <= model.pk_d[p])
        pk_expected_timing[p] = (model.pk_d[p] - aid_sample[i] + 1 > 1023) ? 1023 : model.pk_d[p] - aid_sample[i] + 1;
    pk_tx[p] = -1;
    pk_final_pending[p] = 0;
    pk_matched[p] = 0;
    pk_lost[p] = 0;
    pk_overflow_missed[p] = 0;
    pk_restart[p] = model.last_below;
    for (int t = 0; t < tx_count; t++)
      if (tx_start[t] >= 0 && detect_abs >= tx_start[t] && detect_abs < tx_start[t] + (tx_burst[t] ? tx_stf[t] : 1280)) begin
        pk_tx[p] = t;
        tx_detected[t] = 1;
      end
  endfunction

  // A detection at a sample strobed less than 30 cycles before an end, which the design was free
  // to count after it. The model takes it over in place of its own, if it had one.
  function automatic bit adopt_free_detection();
    int p;
    if (port_latency == 0 || model.free_sample(cyc - port_latency) < 0) return 0;
    if (detect_pending) begin
      model.undo_detection();
      detect_pending = 0;
    end
    if (!model.free_detect(cyc - port_latency)) return 0;
    p = model.input_packet;
    detect_strobe_cycle = model.free_cycle;
    note_detection(p, abs_index - (model.n - model.pk_d[p]));
    free_detections++;
    $display("[%0d] detection at sample %0d, strobed %0d cycles before the end and counted after it", cyc, model.pk_d[p],
             last_end_cycle - detect_strobe_cycle);
    do_restore();
    return 1;
  endfunction

  function automatic void sample_event();
    int p, t;
    logic [23:0] previous_gains;
    previous_gains = chain_value(0);
    model.sample(sample_i, sample_q);
    strobe_history[(model.n - 1) % 8] = cyc;
    for (int a = 0; a < 4; a++) noise_power += real'(sample_i[a] * sample_i[a] + sample_q[a] * sample_q[a]);
    noise_values += 8;
    if (model.sample_detect && hold_at_detect) begin
      dfe_hold = 1;
      hold_at_detect = 0;
    end
    if (model.sample_detect) begin
      detect_pending = 1;
      detect_strobe_cycle = cyc;
      detect_strobes_left = 2;
      detect_by = NEVER;
      note_detection(model.input_packet, abs_index - 1);
    end
    if ((model.n - 1) % 64 == 63) begin
      agc_sample_cycle = cyc;
      agc_sample_busy = !model.sample_agc_step;
    end
    if (model.sample_agc_step && pack_gains(model.gain) !== previous_gains) begin
      add_pending(0, pack_gains(model.gain), cyc + 1, NEVER, 2, TAG_PLAIN);
      agc_steps++;
    end
    if ((model.n - 1) % 64 == 63 && !model.sample_agc_step && model.input_packet >= 0
        && model.pk_ending[model.input_packet] && pack_gains(model.sample_agc_gain) !== pack_gains(model.gain))
      agc_held_in_window++;
    if (window_end_cycle >= 0 && first_strobe_after_end < 0) first_strobe_after_end = cyc;
  endfunction

  function automatic void word_event();
    int p, k;
    bit match;
    match = model.consume(fft_data, fft_sos, fft_sop);
    p = model.word_packet;
    k = model.word_position;
    words++;
    if (model.word_ended) begin
      agc_either_way();
      end_met_write(cyc);
      last_stop_cycle = cyc;
      window_end_cycle = cyc;
      first_strobe_after_end = -1;
      $display("[%0d] packet %0d ended with the last word of its window, after sample %0d", cyc, p, model.n - 1);
    end
    if (p < 0) begin
      fail($sformatf("fft word %h with no packet due", fft_data));
      lost++;
      loss_seen = 1;
      return;
    end
    if (match) begin
      pk_matched[p]++;
      if (!loss_seen) verified_index = model.pk_p0[p] + k;
    end else begin
      pk_lost[p]++;
      lost++;
      loss_seen = 1;
      if (pk_lost[p] <= 3)
        fail($sformatf("packet %0d word k=%0d: got %h sos %b sop %b, expected %h sos %b sop %b", p, k, fft_data,
                       fft_sos, fft_sop, model.word_data, model.word_sos, model.word_sop));
    end
    if (p == dec_p && model.pk_symbol[p] == 4 && model.pk_offset[p] == 0 && dec_sig_cycle < 0) begin
      dec_sig_cycle = cyc;
      dec_sig_slots = 0;
    end
    if (p == dec_p && dec_sig_cycle >= 0 && !dec_gi_done) sig_rate_words++;
    if (k == 1344 && pk_final_pending[p])
      for (int i = 0; i < pend_count[1]; i++)
        if (pend_tag[1][i] == TAG_FINAL && pend_by[1][i] == NEVER) pend_by[1][i] = cyc + 1;
    if (model.word_sos) lag_after_stall = model.n - (model.pk_p0[p] + k + 1);
    if (sink_symbol_stalls && model.word_sos) sink_stall_at = cyc + 20 + random_below(3000);
  endfunction

  // checks on core outputs

  function automatic void observe_core();
    int p, lag;
    if (!core_sync[CORE_STAGES-1]) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 2) begin
        if (fft_valid !== 1'b0) fail("fft_valid high during core reset");
        if (fft_abort !== 1'b0) fail("fft_abort high during core reset");
        if (mac_detect !== 1'b0) fail("mac_detect high during core reset");
        if (mac_ctx_valid !== 1'b0) fail("mac_ctx_valid high during core reset");
        if (dfe_gain !== 24'(GAIN_RESET)) fail($sformatf("dfe_gain %h during core reset", dfe_gain));
        if (mac_freq !== 16'h0) fail($sformatf("mac_freq %h during core reset", mac_freq));
      end
      return;
    end

    // stream
    if (fft_abort === 1'b1) begin
      if (fft_valid !== 1'b0) fail("fft_abort with fft_valid high");
      if (prev_abort) fail("fft_abort longer than one cycle");
      if (!prev_abort) handle_abort();
    end else if (fft_abort !== 1'b0) begin
      fail("fft_abort unknown");
    end
    if (fft_valid !== 1'b0 && fft_valid !== 1'b1) fail("fft_valid unknown");
    if (prev_valid && !prev_ready) begin
      p = model.due_packet();
      if (cyc - last_stop_cycle <= 2 && (p < 0 || model.owed_words(p) == 0 && !model.pk_active[p])) begin
        // the framer may drop a window that had not started
      end else if (fft_valid !== 1'b1 || fft_data !== prev_data || fft_sos !== prev_sos || fft_sop !== prev_sop) begin
        fail("fft word not held while fft_ready was low");
      end
    end

    // detection strobe
    if (mac_detect === 1'b1) begin
      port_detects++;
      port_detect_sample = (port_latency > 0) ? sample_strobed_at(cyc - port_latency) : -1;
    end
    if (mac_detect === 1'b1) begin
      if ((!detect_pending || port_latency > 0 && cyc - detect_strobe_cycle < port_latency - 1) && adopt_free_detection()) begin
        // the design counted a sample of the free cycles after the end
      end else if (!detect_pending) begin
        fail("mac_detect without a detection in the model");
      end else begin
        detect_pending = 0;
        detect_latency = int'(cyc - detect_strobe_cycle);
        detect_latency_known = 1;
        if (detect_latency > port_latency) port_latency = detect_latency;
        do_restore();
      end
    end else if (mac_detect !== 1'b0) begin
      fail("mac_detect unknown");
    end
    if (detect_pending && detect_by <= cyc) begin
      fail($sformatf("detection at sample %0d not shown by mac_detect before sample d+2", model.n - 3));
      detect_pending = 0;
      model.forget();
    end

    // restore result
    if (cyc == ctx_cycle && ctx_learn) begin
      // the context came from an accept whose fields the cycle did not pin down
      for (int a = 0; a < 4; a++) learned_gains[a] = int'(dfe_gain[6 * a +: 6]);
      if (ctx_known & KNOWN_GAINS) for (int a = 0; a < 4; a++) learned_gains[a] = model.restore_gain[a];
      model.learn_restored(learned_gains, (ctx_known & KNOWN_FREQ) ? model.restore_freq : int'(mac_freq));
      pend_count = '{0, 0};
      add_pending(0, pack_gains(model.restore_gain), cyc, cyc, 0, TAG_PLAIN);
      add_pending(1, 24'(model.restore_freq & 16'hFFFF), cyc, cyc, 0, TAG_PLAIN);
      add_pending(1, 24'(model.pk_ref[model.restore_packet] & 16'hFFFF), cyc + 1, cyc + REFERENCE_BY, 0, TAG_REFERENCE);
    end
    if (cyc == ctx_cycle) begin
      ctx_freq_seen = mac_freq;
      ctx_gain_seen = dfe_gain;
      ctx_timing_seen = int'(mac_timing);
      if (mac_ctx_valid !== 1'b1) fail("mac_ctx_valid not high in cycle 4 of the restore");
      if (mac_hit !== ctx_hit) fail($sformatf("mac_hit %b, expected %b", mac_hit, ctx_hit));
      if (ctx_hit && (ctx_known & KNOWN_TIMING) && mac_timing !== 10'(ctx_timing))
        fail($sformatf("mac_timing %0d, expected %0d", mac_timing, ctx_timing));
      if (!ctx_hit && mac_timing !== 10'd0) fail($sformatf("mac_timing %0d on a miss", mac_timing));
      if (ctx_hit && (ctx_known & KNOWN_RSSI) && mac_rssi !== 8'(ctx_rssi))
        fail($sformatf("mac_rssi %0d, expected %0d", mac_rssi, ctx_rssi));
      if (!ctx_hit && mac_rssi !== 8'd0) fail($sformatf("mac_rssi %0d on a miss", mac_rssi));
      if (ctx_hit) tally_context();
    end else if (mac_ctx_valid !== 1'b0) begin
      fail("mac_ctx_valid outside cycle 4 of a restore");
    end else if (result_seen && {mac_hit, mac_timing, mac_rssi} !== result_held) begin
      result_changes++;
      if (HOLD_RESTORE_RESULT) fail("mac_hit, mac_timing or mac_rssi changed between restores");
    end
    if (cyc >= ctx_cycle && ctx_cycle >= 0) result_seen = 1;
    result_held = {mac_hit, mac_timing, mac_rssi};

    // gain and frequency word
    check_output(0, dfe_gain, "dfe_gain");
    check_output(1, 24'(mac_freq), "mac_freq");
    if (latency_active && dfe_gain === latency_gain && mac_freq === latency_freq) begin
      latency_active = 0;
      if (int'(cyc - latency_start) > latency_worst[latency_bank]) latency_worst[latency_bank] = int'(cyc - latency_start);
      latency_count[latency_bank]++;
    end else if (latency_active && cyc - latency_start > 16) begin
      latency_active = 0;
      latency_worst[latency_bank] = 99;
      latency_count[latency_bank]++;
      fail("restored values not shown within 16 cycles");
    end

    // the final word once known
    p = model.input_packet;
    if (p >= 0 && model.pk_active[p] && model.pk_final_ready[p] && !pk_final_pending[p] && model.pk_symbol[p] >= 1
        && pk_detect_cycle[p] >= 0 && !has_reference_pending()) begin
      pk_final_pending[p] = 1;
      add_pending(1, 24'(model.pk_final[p] & 16'hFFFF), cyc, NEVER, 0, TAG_FINAL);
    end

    // overflow that did not come
    if (p >= 0 && model.pk_active[p] && prev_valid && !prev_ready && fft_valid === 1'b1 && !pk_overflow_missed[p]) begin
      lag = lag_bound(p, 1);
      if (lag - LEAD > 512) begin
        pk_overflow_missed[p] = 1;
        fail($sformatf("packet %0d: lag above 511 without an overflow abort", p));
      end
    end
    if (dec_p >= 0 && dec_sig_cycle >= 0 && !dec_gi_done && !dec_end_done && dec_sig_slots > 322 && !dec_timeout_missed) begin
      dec_timeout_missed = 1;
      fail("no timeout abort 322 slots after SIG left the framer");
    end
    if (deadline_strict && deadline_tx >= 0 && deadline_strobe[1] >= 0 && cyc == deadline_strobe[1] + 9 && deadline_abort_cycle < 0
        && !(deadline_gi_cycle >= 0 && deadline_gi_cycle <= deadline_strobe[1]) && !tx_deadline_end[deadline_tx])
      rearm_fail($sformatf("guard-interval deadline: no fft_abort within 8 cycles of the 320th strobe after the last SIG word (%s)",
                           deadline_gi_cycle < 0 ? "no fft_gi_valid" : $sformatf("fft_gi_valid %0d cycles after that strobe",
                                                                                deadline_gi_cycle - deadline_strobe[1])));
    if (dec_p >= 0 && dec_sig_cycle >= 0 && !dec_gi_done && sig_rate_words > dec_sig_slots + LEAD && !dec_rate_failed) begin
      dec_rate_failed = 1;
      fail($sformatf("playback ran %0d words in %0d slots before the guard-interval mode", sig_rate_words, dec_sig_slots));
    end
  endfunction

  // tag, gains, word, timing and RSSI as the restore was checked against them
  function automatic void tally_context();
    logic [CONTEXT_BITS-1:0] word, mask;
    word = {3'(ctx_tag), pack_gains(model.restore_gain), 16'(model.restore_freq), 10'(ctx_timing), 8'(ctx_rssi)};
    mask = {3'b111, {24{(ctx_known & KNOWN_GAINS) != 0}}, {16{(ctx_known & KNOWN_FREQ) != 0}},
            {10{(ctx_known & KNOWN_TIMING) != 0}}, {8{(ctx_known & KNOWN_RSSI) != 0}}};
    ctx_ones[restore_bank] |= word & mask;
    ctx_zeros[restore_bank] |= ~word & mask;
  endfunction

  function automatic bit has_reference_pending();
    for (int i = 0; i < pend_count[1]; i++)
      if (pend_tag[1][i] == TAG_REFERENCE) return 1;
    return 0;
  endfunction

  // AXI master, once per axi_clk cycle

  function automatic void axi_step();
    bit closed;
    bit write_taken, read_taken;
    closed = !axi_open;
    write_taken = 0;
    read_taken = 0;
    if (checks_on) begin
      if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
      if (closed && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail("AXI ready high while the port is closed");
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00) fail("axi_bresp not OKAY");
      if (axi_rvalid === 1'b1 && axi_rresp !== 2'b00) fail("axi_rresp not OKAY");
    end

    // responses
    if (!checks_on) begin
      // nothing is judged before the first reset has acted
    end else if (axi_bvalid === 1'b1) begin
      if (!wr_await_response) fail("axi_bvalid with no write accepted");
      else if (axi_bready) begin
        wr_await_response = 0;
        wr_done = 1;
      end
    end else if (wr_await_response && cyc > wr_handshake + 2 && !wr_done) begin
      fail("axi_bvalid not in the cycle after the write");
      wr_await_response = 0;
      wr_done = 1;
    end
    if (!checks_on) begin
    end else if (axi_rvalid === 1'b1) begin
      if (!rd_await_response) begin
        fail("axi_rvalid with no read accepted");
      end else begin
        if (rd_check && (axi_rdata & rd_mask) !== (rd_expect & rd_mask))
          fail($sformatf("read %03h returned %h, expected %h (mask %h)", rd_addr, axi_rdata, rd_expect, rd_mask));
        rd_value = axi_rdata;
        if (axi_rready) begin
          rd_await_response = 0;
          rd_done = 1;
        end
      end
    end else if (rd_await_response && cyc > rd_handshake + 2 && !rd_done) begin
      fail("axi_rvalid not in the cycle after the read");
      rd_await_response = 0;
      rd_done = 1;
    end

    // the port reopens after a reset and takes the waiting access at once
    if (axi_open && !prev_open) begin
      reopen_cycle = cyc;
      reopen_watch = (wr_active || rd_active);
      if (read_at_reopen) rd_request = 1;
      read_at_reopen = 0;
    end
    prev_open = axi_open;
    if (reopen_watch && cyc > reopen_cycle + 8) begin
      fail("waiting AXI access not accepted within four cycles of the port reopening");
      reopen_watch = 0;
    end

    // read before write in one cycle
    if (rd_active && axi_arvalid && axi_arready === 1'b1) begin
      rd_active = 0;
      read_taken = 1;
      rd_await_response = 1;
      rd_handshake = cyc;
      axi_reads++;
      reopen_watch = 0;
      if (!rd_check) rd_expect = model.register_read(rd_addr);
      else if (rd_status) status_expect(rd_expect, rd_mask);
      else if (rd_mask == 32'hFFFFFFFF) rd_expect = model.register_read(rd_addr);
    end
    if (wr_active && axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
      wr_active = 0;
      write_taken = 1;
      wr_await_response = 1;
      wr_handshake = cyc;
      write_latency = int'(cyc - wr_activated);
      axi_writes++;
      reopen_watch = 0;
      if (rd_await_response && rd_handshake == cyc) same_cycle_seen = 1;
      write_sample = model.n;
      // a handshake while the register file is already in reset writes nothing
      write_in_reset = !axi_sync[AXI_STAGES-1];
      if (write_in_reset) begin
        $display("[%0d] write handshake while the register file is in reset", cyc);
      end else if ((wr_addr & 12'hFFC) == ADDR_CTRL && wr_strb[0]) begin
        // the handshake began in the previous cycle; the core takes the field two cycles later
        rearm_write_start = cyc - 1;
        rearm_write_changed = (wr_data[2] != model.reg_ctrl[2]);
        rearm_apply_cycle = cyc + 1;
        rearm_apply_value = wr_data[2];
        // an end in the first cycle, or an abort seen earlier in this one, came before the handshake was known
        if (last_end_cycle == rearm_write_start || last_end_cycle == cyc) end_met_write(last_end_cycle);
      end
      if (!write_in_reset && model.register_write(wr_addr, wr_data, wr_strb)) begin
        flush_seen = 1;
        flush_cycle = cyc;
        if (flush_accept_shift > -100) begin
          plan_accept_cycle = cyc + 1 + flush_accept_shift;
          plan_accept_aid = flush_accept_aid;
        end
      end
      if (wr_sync) dfe_write_release = cyc + 4;
    end

    // a master in reset withdraws a write that the closed port has not taken
    if (drop_in_axi_reset && wr_active && !write_taken && !axi_open && !axi_sync[AXI_STAGES-1]) begin
      wr_active = 0;
      wr_done = 1;
      write_dropped = 1;
      $display("[%0d] write withdrawn in the AXI reset", cyc);
    end

    // drive the next transfer
    last_axi_step = cyc;
    if (axi_background) background_transfer();
    // a FLUSH placed so that its flush cycle lands on a chosen core_clk cycle
    if (flush_target >= 0 && !wr_active && !write_taken && !wr_request && !wr_await_response
        && cyc + write_latency >= flush_target) begin
      wr_addr = ADDR_CMD;
      wr_data = 1;
      wr_strb = 4'hF;
      wr_sync = 0;
      wr_request = 1;
      flush_target = -1;
    end
    if (!wr_active && !write_taken && wr_request && !wr_await_response && !(wr_sync && cyc - last_strobe < SETTLE)
        && cyc >= write_activate_at) begin
      wr_request = 0;
      wr_active = 1;
      wr_activated = cyc;
      if (write_activate_at >= 0 && cyc != write_activate_at)
        fail($sformatf("bench: write placed at cycle %0d started at %0d", write_activate_at, cyc));
      write_activate_at = -1;
      if (follow_read >= 0) follow_from = cyc;
      if (end_with_write) begin
        end_at = cyc + write_latency - 1 + end_shift;
        end_placed = end_at;
        end_with_write = 0;
      end
    end
    // a read placed follow_read axi_clk cycles after the write
    if (follow_read >= 0 && follow_from >= 0 && cyc == follow_from + 2 * follow_read) begin
      rd_request = 1;
      follow_read = -1;
      follow_from = -1;
    end
    // a transfer taken in this cycle keeps its valid up to the edge
    if (!write_taken) begin
      axi_awvalid = wr_active;
      axi_wvalid = wr_active;
      axi_awaddr = wr_active ? 12'(wr_addr) : 12'(next_random());
      axi_wdata = wr_active ? wr_data : 32'(next_random());
      axi_wstrb = wr_active ? 4'(wr_strb) : 4'(next_random());
    end
    if (!rd_active && !read_taken && rd_request && !rd_await_response) begin
      rd_request = 0;
      rd_active = 1;
    end
    if (!read_taken) begin
      axi_arvalid = rd_active;
      axi_araddr = rd_active ? 12'(rd_addr) : 12'(next_random());
    end
    axi_bready = bready_random ? (random_below(3) != 0) : 1'b1;
    axi_rready = bready_random ? (random_below(3) != 0) : 1'b1;
  endfunction

  // STATUS as the model sees it, with the bits that this cycle cannot pin down masked
  function automatic void status_expect(output int value, output int mask);
    bit busy;
    value = 0;
    mask = 32'hFFFFFFFF;
    if (model.sweeping) value |= 1;
    if (sweep_unsure(cyc) || sweep_unsure(cyc - 4)) mask &= ~1;
    busy = model.input_packet >= 0 && model.pk_active[model.input_packet];
    if (busy) value |= 2;
    if (detect_pending || cyc - last_stop_cycle < 64 || (ctx_cycle >= 0 && cyc - ctx_cycle < 64)) mask &= ~2;
    if (!core_sync[1] || core_rst_n !== 1'b1 || core_was_reset) mask &= ~4;
    if (model.rearm()) value |= 8;
    if (cyc - last_stop_cycle < 64 || cyc - model.wait_over_at < 64 || model.wait_early >= 0 || model.wait_unsure
        || !core_sync[1] || core_rst_n !== 1'b1 || core_was_reset) mask &= ~8;
  endfunction

  // reads and writes in every cycle that the port allows
  function automatic void background_transfer();
    if (!wr_active && !wr_request && !wr_await_response) begin
      wr_request = 1;
      wr_sync = 0;
      wr_strb = 4'hF;
      if (background_step % 2 == 0) begin
        wr_addr = ADDR_DGAIN;
        wr_data = model.reg_dgain;
      end else begin
        wr_addr = ADDR_FREQTOL;
        wr_data = 32'h40 + random_below(192);
      end
    end
    if (!rd_active && !rd_request && !rd_await_response) begin
      rd_request = 1;
      rd_check = 1;
      rd_status = 0;
      rd_mask = 32'hFFFFFFFF;
      case (background_step % 4)
        0: begin
          rd_addr = ADDR_STATUS;
          rd_status = 1;
        end
        1: rd_addr = ADDR_CNT_DET;
        2: rd_addr = ADDR_FREQTOL;
        default: rd_addr = ADDR_ID;
      endcase
    end
    background_step++;
  endfunction

  // inputs for this cycle

  function automatic void drive_inputs();
    int p;
    longint since;

    // FFT sink
    if (sink_stall_at == cyc) sink_stall_cycles = 15;
    ready_drive = 1;
    if (sink_hold || sink_stall_cycles > 0 || sink_stall_slots > 0) ready_drive = 0;
    else if (sink_busy_percent > 0 && random_below(100) < sink_busy_percent) ready_drive = 0;
    if (sink_stall_cycles > 0) sink_stall_cycles--;
    p = dec_p;
    if (p >= 0 && dec_tx >= 0 && tx_sig_take[dec_tx] >= 0 && sig_take_phase < 0 && fft_valid === 1'b1
        && model.pk_symbol[p] == 3 && model.pk_offset[p] == 255) begin
      if (sig_hold_from < 0) sig_hold_from = cyc;
      if (cyc - last_strobe != tx_sig_take[dec_tx]) ready_drive = 0;
      else if (ready_drive) sig_take_phase = int'(cyc - last_strobe);
    end
    fft_ready = ready_drive;

    // DFE
    dfe_valid = strobe_now || reset_strobe_now;
    if (strobe_now) begin
      generate_sample();
      for (int a = 0; a < 4; a++) begin
        dfe_i[10 * a +: 10] = 10'(sample_i[a]);
        dfe_q[10 * a +: 10] = 10'(sample_q[a]);
      end
    end else begin
      dfe_i = 40'(next_random());
      dfe_q = 40'(next_random());
    end

    // decoder
    gi_drive = 0;
    end_drive = 0;
    accept_drive = 0;
    aid_drive = 0;
    accept_unknown_drive = 0;
    p = dec_p;
    if (deadline_tx >= 0 && deadline_strobe[1] >= 0) begin
      if (tx_deadline_gi[deadline_tx] >= 0 && deadline_gi_cycle < 0 && cyc == deadline_strobe[1] + tx_deadline_gi[deadline_tx]) begin
        gi_drive = 1;
        gi_short_drive = tx_gi_short[deadline_tx];
        gi_symbol_drive = tx_gi_symbol[deadline_tx];
        deadline_gi_cycle = cyc;
        if (p >= 0) begin
          dec_gi_done = 1;
          dec_gi_slots = 0;
          dec_gi_late = (tx_deadline_gi[deadline_tx] > 0);
        end
      end
      if (tx_deadline_end[deadline_tx] && cyc == deadline_strobe[1] && p >= 0) begin
        end_drive = 1;
        dec_end_done = 1;
      end
    end
    if (p >= 0 && dec_tx >= 0 && model.pk_active[p] && quiet()) begin
      if (!dec_gi_done && tx_gi_delay[dec_tx] >= 0 && dec_sig_cycle >= 0 && dec_sig_slots >= tx_gi_delay[dec_tx]) begin
        gi_drive = 1;
        gi_short_drive = tx_gi_short[dec_tx];
        gi_symbol_drive = tx_gi_symbol[dec_tx];
        dec_gi_done = 1;
        dec_gi_slots = 0;
        if (tx_end_mode[dec_tx] == END_WITH_GI) end_drive = 1;
      end else if (dec_gi_done && !dec_gi2_done && tx_gi2_at[dec_tx] >= 0 && model.pk_symbol[p] == tx_gi2_at[dec_tx]
                   && model.pk_offset[p] == 128) begin
        gi_drive = 1;
        gi_short_drive = tx_gi2_short[dec_tx];
        gi_symbol_drive = tx_gi2_symbol[dec_tx];
        dec_gi2_done = 1;
      end
      if (!end_drive && !dec_end_done) begin
        case (tx_end_mode[dec_tx])
          END_NORMAL: end_drive = (model.pk_symbol[p] >= 4 + tx_symbols[dec_tx]);
          END_SIG_FAIL: end_drive = (dec_sig_cycle >= 0 && dec_sig_slots >= tx_end_delay[dec_tx]);
          END_AFTER_BURST: end_drive = (abs_index >= tx_start[dec_tx] + tx_stf[dec_tx] + tx_end_delay[dec_tx]);
          END_AFTER_WINDOWS: end_drive = (model.pk_symbol[p] >= tx_end_delay[dec_tx] && model.pk_offset[p] == 0);
          default: ;
        endcase
      end
      if (end_drive) dec_end_done = 1;
      if (!dec_accept_done && tx_accept_delay[dec_tx] >= 0 && !end_drive
          && (dec_gi_done && dec_gi_slots >= tx_accept_delay[dec_tx]
              || tx_burst[dec_tx] && dec_detect_slots >= tx_accept_delay[dec_tx] + 2)) begin
        accept_drive = 1;
        accept_value_drive = tx_accept_aid[dec_tx];
        dec_accept_done = 1;
      end
    end else if (p >= 0 && dec_tx < 0 && model.pk_active[p] && quiet() && !dec_end_done
                 && dec_detect_slots > 1400) begin
      // a detection on no packet of the list: the decoder finds no SIG
      end_drive = 1;
      dec_end_done = 1;
    end

    if (stray_end && quiet() && !end_drive) begin
      end_drive = 1;
      stray_end = 0;
    end
    if (end_at == cyc) begin
      end_drive = 1;
      end_at = -1;
    end

    // scheduled accepts around a restore
    if (plan_accept_cycle == cyc) begin
      accept_drive = 1;
      accept_value_drive = plan_accept_aid;
    end
    if (plan_extra_cycle == cyc) begin
      accept_drive = 1;
      accept_value_drive = plan_extra_aid;
    end

    // slot AID
    if (plan_aid_cycle == cyc) begin
      aid_drive = 1;
      aid_value_drive = plan_aid_value;
      planned_aid_sent = cyc;
    end else if (aid_pending >= 0 && quiet()) begin
      aid_drive = 1;
      aid_value_drive = aid_pending;
      aid_pending = -1;
    end

    fft_gi_valid = gi_drive;
    fft_gi_short = gi_drive ? gi_short_drive : 1'(next_random());
    fft_gi_symbol = gi_drive ? 9'(gi_symbol_drive) : 9'(next_random());
    fft_end = end_drive;
    mac_aid_valid = aid_drive;
    mac_aid = aid_drive ? 13'(aid_value_drive) : 13'(next_random());
    mac_accept = accept_drive;
    mac_accept_aid = accept_value_drive;
    if (!accept_drive) mac_accept_aid = 13'(next_random());
  endfunction

  // context fields an accept in this cycle cannot pin down
  function automatic int accept_unknown();
    int unknown;
    unknown = 0;
    if (detect_pending || (ctx_cycle >= 0 && cyc <= ctx_cycle + 1)) unknown |= KNOWN_TIMING | KNOWN_RSSI;
    if (ctx_cycle >= 0 && cyc >= ctx_cycle - 4 && cyc <= ctx_cycle + 1) unknown |= KNOWN_GAINS;
    if (has_pending(1) || (ctx_cycle >= 0 && cyc >= ctx_cycle - 4 && cyc <= ctx_cycle + 1)) unknown |= KNOWN_FREQ;
    return unknown;
  endfunction

  function automatic void post_events();
    bit live;
    int offset, bank;
    live = core_sync[CORE_STAGES-1];

    if (live && fft_valid === 1'b1 && ready_drive) word_event();

    if (live && aid_drive) begin
      model.aid_load(aid_value_drive);
      aid_sample[1] = aid_sample[0];
      aid_sample[0] = model.n;
    end

    // a strobe in the cycle of the end comes after it
    if (live && end_drive && model.end_strobe()) begin
      if (model.pk_ending[model.input_packet]) begin
        $display("[%0d] fft_end after sample %0d, inside a window", cyc, model.n - 1);
      end else begin
        agc_either_way();
        end_met_write(cyc);
        $display("[%0d] fft_end after sample %0d", cyc, model.n - 1);
      end
      stop_stream();
    end

    if (strobe_now && live) sample_event();

    if (live) model.buffer_step();
    if (live && accept_drive) begin
      bank = accept_value_drive & 1;
      if (!model.accept(accept_value_drive, accept_unknown())) begin
        accepts_drop_seen++;
      end else begin
        for (int i = 3; i > 0; i--) begin
          accept_history_cycle[i] = accept_history_cycle[i - 1];
          accept_history_bank[i] = accept_history_bank[i - 1];
        end
        accept_history_cycle[0] = cyc;
        accept_history_bank[0] = bank;
        if (ctx_cycle >= 0) begin
          offset = int'(cyc - (ctx_cycle - 4));
          if (offset >= 0 && offset <= 4 && restore_bank == bank) offsets_seen[bank][offset + 4]++;
        end
      end
    end
    if (live && gi_drive) void'(model.gi_strobe(gi_short_drive, gi_symbol_drive));

    prev_valid = (fft_valid === 1'b1);
    prev_ready = ready_drive;
    prev_data = fft_data;
    prev_sos = fft_sos;
    prev_sop = fft_sop;
    prev_abort = (fft_abort === 1'b1);
  endfunction

  function automatic bit sweep_unsure(longint t);
    return (t >= sweep_unsure_from && t <= sweep_unsure_to) || (t >= sweep_end_unsure_from && t <= sweep_end_unsure_to);
  endfunction

  // accept planned from the predicted cycle 0 of the next restore
  function automatic void plan_from_prediction();
    longint predicted;
    if (!plan_armed || !detect_latency_known) return;
    if (!(model.idle && !model.waiting && model.detect_en && model.armed_count == ((model.plateau == 0) ? 1 : model.plateau) - 1)) return;
    predicted = next_strobe + detect_latency;
    if (plan_accept_offset > -100) plan_accept_cycle = predicted + plan_accept_offset;
    if (plan_extra_offset > -100) plan_extra_cycle = predicted + plan_extra_offset;
    if (plan_flush_offset > -100) flush_target = predicted + plan_flush_offset - 1;
    if (plan_aid_offset > -100) begin
      plan_aid_cycle = predicted + plan_aid_offset;
      plan_aid_value = plan_aid_load;
    end
    planned_restore = predicted;
    $display("[%0d] plan: n %0d count %0d next %0d latency %0d restore expected at %0d, accept %0d at %0d", cyc, model.n, model.count, next_strobe, detect_latency, predicted, plan_accept_aid, plan_accept_cycle);
    plan_armed = 0;
  endfunction

  // one core_clk cycle, at the falling edge

  function automatic void step();
    bit live;
    cyc++;
    model.advance_cycle(cyc);
    live = core_sync[CORE_STAGES-1];

    // reset transitions
    if (!live && !core_was_reset) begin
      core_was_reset = 1;
      core_reset_cycles = 0;
      core_resets_seen++;
      result_seen = 0;
      model.core_reset();
      clear_core_expectations();
    end else if (live && core_was_reset) begin
      core_was_reset = 0;
      model.core_reset();
      clear_core_expectations();
      sweep_unsure_from = cyc - 4;
      sweep_unsure_to = cyc + 4;
      sweep_end_unsure_from = cyc + 508;
      sweep_end_unsure_to = cyc + 516;
      abs_at_release = abs_index;
      if (release_accesses) begin
        // a strobe, an AID load and an accept in the first cycle out of reset
        next_strobe = cyc;
        plan_aid_cycle = cyc;
        plan_aid_value = release_aid;
        plan_accept_cycle = cyc;
        plan_accept_aid = release_aid;
        release_accesses = 0;
      end
      if (!checks_on) begin
        checks_on = 1;
        edge_check = 1;
      end
    end
    if (!axi_sync[AXI_STAGES-1] && !axi_was_reset) begin
      axi_was_reset = 1;
      axi_resets_seen++;
      axi_reset_cycle = cyc;
      // the reset clears axi_bvalid, so a write response still owed is never given
      if (wr_await_response && !wr_done && axi_bvalid !== 1'b1) begin
        wr_await_response = 0;
        wr_done = 1;
        $display("[%0d] write response cleared by the AXI reset", cyc);
      end
      model.axi_reset();
      axi_reset_pending_apply = 1;
      // the core takes the cleared field within three cycles; no end is placed that close
      model.use_rearm_off(0, cyc);
      rearm_apply_cycle = -1;
    end else if (axi_sync[AXI_STAGES-1] && axi_was_reset) begin
      axi_was_reset = 0;
    end

    if (cyc == rearm_apply_cycle) begin
      model.use_rearm_off(rearm_apply_value, rearm_write_start);
      rearm_apply_cycle = -1;
    end

    // the flush cycle begins with the axi_clk edge that accepts the write
    if (flush_seen && cyc == flush_cycle + 1) begin
      model.start_sweep();
      flushes++;
      last_flush_cycle = cyc;
      sweep_unsure_from = cyc - 4;
      sweep_unsure_to = cyc + 4;
      sweep_end_unsure_from = cyc + 508;
      sweep_end_unsure_to = cyc + 516;
      flush_seen = 0;
    end

    // a single strobe released at a planned cycle, the DFE held after it
    if (cyc == strobe_release_at) begin
      dfe_hold = 0;
      hold_after_strobe = 1;
      strobe_release_at = -1;
    end

    // strobe for this cycle
    strobe_now = 0;
    if (dfe_running) begin
      if (dfe_hold || (dfe_write_release > cyc)) begin
        if (next_strobe <= cyc) next_strobe = cyc + 1;
      end else if (cyc >= next_strobe) begin
        strobe_now = 1;
        last_strobe = cyc;
        if (rate_on && group_pos == 0) begin
          rate_group_cycle.push_back(cyc);
          rate_group_index.push_back(model.n);
        end
        next_strobe = cyc + group_gaps[group_pos];
        group_pos = (group_pos + 1) % 4;
        if (group_pos == 0) new_group();
        if (end_lead >= 0) begin
          end_at = cyc + end_lead;
          end_lead = -1;
        end
        if (hold_after_strobe) begin
          dfe_hold = 1;
          hold_after_strobe = 0;
        end
      end
    end
    reset_strobe_now = reset_strobes && !live && (core_sync[CORE_STAGES-2] || random_below(2) == 0);
    if (strobe_now && live && checks_on) begin
      count_pending_strobes();
      if (detect_pending) begin
        detect_strobes_left--;
        if (detect_strobes_left == 0) detect_by = cyc;
      end
      if (dec_p >= 0) begin
        dec_detect_slots++;
        if (dec_sig_cycle >= 0) begin
          dec_sig_slots++;
          if (dec_sig_slots == 319) deadline_strobe[0] = cyc;
          if (dec_sig_slots == 320) deadline_strobe[1] = cyc;
        end
        if (dec_gi_slots >= 0) dec_gi_slots++;
      end
      if (sink_stall_slots > 0) sink_stall_slots--;
    end

    if (checks_on) observe_core();
    if (axi_clk == 1'b0) axi_step();

    // a reset pulse of minimum length placed against a write handshake
    if (cyc == reset_fall_at) begin
      if (reset_core) core_rst_n = 1'b0;
      else axi_rst_n = 1'b0;
      reset_low_left = reset_core ? 3 : 2 * 3;
      reset_fall_at = -1;
    end else if (reset_low_left > 0) begin
      reset_low_left--;
      if (reset_low_left == 0) begin
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    end

    drive_inputs();
    if (strobe_now && live && (axi_reset_pending_apply || dfe_write_pending)) begin
      model.apply_registers();
      axi_reset_pending_apply = 0;
      dfe_write_pending = 0;
    end
    if (checks_on) post_events();
    if (strobe_now && live) plan_from_prediction();
    sink_events();
    if (cyc > cycle_limit) begin
      $display("[%0d] watchdog: run did not finish", cyc);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // long stalls tied to stream positions
  function automatic void sink_events();
    int p;
    p = model.due_packet();
    if (p < 0 || dec_tx < 0 || p != dec_p) return;
    if (tx_stall_sig[dec_tx] > 0 && model.pk_symbol[p] == 3 && model.pk_offset[p] == 255 && sink_stall_slots == 0
        && !sink_hold) begin
      sink_stall_slots = tx_stall_sig[dec_tx];
      tx_stall_sig[dec_tx] = 0;
    end
    if (tx_hold_at[dec_tx] >= 0 && model.pk_symbol[p] == tx_hold_at[dec_tx] && model.pk_offset[p] == 100) begin
      sink_hold = 1;
      tx_hold_at[dec_tx] = -1;
    end
    if (long_stall_slots > 0 && model.pk_symbol[p] == 8 && model.pk_offset[p] == 50) begin
      lag_before_stall = lag_bound(p, 0);
      lag_before_known = 1;
      sink_stall_slots = long_stall_slots;
      long_stall_slots = 0;
    end
  endfunction

  function automatic void clear_core_expectations();
    detect_pending = 0;
    aid_sample = '{-1, -1};
    ctx_cycle = -1;
    latency_active = 0;
    expected_value[0] = 24'(GAIN_RESET);
    expected_value[1] = 24'h0;
    pend_count = '{0, 0};
    dec_p = -1;
    dec_tx = -1;
    plan_accept_cycle = -1;
    plan_extra_cycle = -1;
    prev_valid = 0;
    prev_abort = 0;
    sink_hold = 0;
  endfunction

  always @(negedge core_clk) if (started) step();

  // test sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_write(int address, int data, int strobe = 4'hF, bit sync = 0);
    @(posedge core_clk);
    wr_addr = address;
    wr_data = data;
    wr_strb = strobe;
    wr_sync = sync;
    wr_done = 0;
    if (sync) begin
      // hold the DFE so that the new value takes effect from one known sample
      dfe_write_release = NEVER;
      dfe_write_pending = 1;
    end
    wr_request = 1;
    wait (wr_done);
    @(posedge core_clk);
  endtask

  task automatic axi_read(int address, output int data, input int expect_value = 0, input int mask = 0);
    @(posedge core_clk);
    rd_addr = address;
    rd_check = (mask != 0);
    rd_expect = expect_value;
    rd_mask = (mask == -1) ? 32'hFFFFFFFF : mask;
    if (mask == -1) rd_expect = 0;
    rd_done = 0;
    rd_status = (address == ADDR_STATUS && mask == -1);
    rd_request = 1;
    wait (rd_done);
    data = rd_value;
    @(posedge core_clk);
  endtask

  // reads that compare with the model's register file
  task automatic axi_check(int address);
    int data;
    axi_read(address, data, 0, -1);
  endtask

  task automatic check_counters();
    int data;
    wait_quiet_counters();
    for (int address = ADDR_CNT_DET; address <= ADDR_CNT_END; address += 4) axi_read(address, data, 0, -1);
  endtask

  // wait until no packet is in progress and its words are out
  task automatic wait_idle(int limit = 400000);
    int waited;
    waited = 0;
    while (waited < limit && (model.input_packet >= 0 && model.pk_active[model.input_packet] || detect_pending
                              || model.due_packet() >= 0 || pend_count[0] + pend_count[1] > 0 && has_pending(1))) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(64);
  endtask

  task automatic wait_quiet_counters();
    wait_idle();
  endtask

  task automatic wait_sent(int limit = 3000000);
    int waited;
    waited = 0;
    while (gen_tx < tx_count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_idle();
  endtask

  task automatic set_gains(int dgain);
    config_dgain = dgain;
    axi_write(ADDR_DGAIN, dgain, 4'hF, 1);
  endtask

  task automatic reset_both(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic start_traffic();
    dfe_running = 1;
    next_strobe = cyc + 2;
    group_pos = 0;
    new_group();
  endtask

  // results

  int workload_packets;

  task automatic finish_run();
    int p, missing;
    bit pass;
    real rate;
    longint span_cycles;
    longint span_samples;
    int last;
    int workload_lost;

    for (p = 0; p < model.packets; p++) begin
      missing = model.owed_words(p);
      if (missing > 0) begin
        fail($sformatf("packet %0d: %0d words of its last window never arrived", p, missing));
        lost += missing;
      end
    end
    if (words == 0 && test_name != "axi" && test_name != "restore" && test_name != "ctxcases" && test_name != "resets"
        && !(test_name == "rearm" && rearm_parts != "abcdefgh") && !(test_name == "rearm_off" && off_parts != OFF_PARTS)
        && !(test_name == "defects" && defect_parts != DEFECT_PARTS))
      fail("no fft_data word was compared");
    if (restores == 0 && test_name != "axi" && !(test_name == "rearm_off" && off_parts != OFF_PARTS)
        && !(test_name == "defects" && defect_parts != DEFECT_PARTS))
      fail("no restore was checked");

    if (test_name == "workload") begin
      // in-packet samples that did not reach fft_data equal to the model
      workload_lost = 0;
      for (int t = 0; t < tx_count; t++) begin
        p = -1;
        for (int q = 0; q < model.packets; q++) if (pk_tx[q] == t) p = q;
        if (p < 0) workload_lost += (4 + tx_symbols[t]) * 256;
        else if (pk_matched[p] < (4 + tx_symbols[t]) * 256) workload_lost += (4 + tx_symbols[t]) * 256 - pk_matched[p];
        if (p >= 0 && t == tx_count - 1) last_packet_index = model.pk_p0[p] + tx_length[t] - 1;
      end
      // whole 59-cycle groups up to the last in-packet sample, over the samples verified at fft_data
      last = -1;
      for (int i = 0; i + 1 < rate_group_cycle.size(); i++)
        if (rate_group_index[i + 1] - 1 <= last_packet_index) last = i;
      span_cycles = 0;
      span_samples = 0;
      if (last >= 0) begin
        span_cycles = rate_group_cycle[last + 1] - rate_group_cycle[0];
        span_samples = rate_group_index[last + 1] - rate_group_index[0];
        if (verified_index + 1 < rate_group_index[last + 1])
          span_samples = (verified_index + 1 > rate_group_index[0]) ? verified_index + 1 - rate_group_index[0] : 0;
      end
      rate = (span_samples > 0) ? real'(span_cycles) / real'(span_samples) : 999.0;
      $display("FIGURE cycles_per_sample %0.3f", rate);
      $display("FIGURE lost_samples %0d", workload_lost + overflows);
      $display("FIGURE restore_latency_bank0_cycles %0d", latency_count[0] > 0 ? latency_worst[0] : 99);
      $display("FIGURE restore_latency_bank1_cycles %0d", latency_count[1] > 0 ? latency_worst[1] : 99);
      $display("workload: %0d packets sent, %0d detected, %0d restores, %0d hits, %0d misses, %0d groups", tx_count,
               model.packets, restores, hits, misses, last + 1);
      if (rate > 14.75) fail($sformatf("cycles per sample %0.3f above 14.75", rate));
      if (workload_lost + overflows > 0) fail($sformatf("%0d samples lost", workload_lost + overflows));
      for (int b = 0; b < 2; b++) begin
        if (latency_count[b] == 0) fail($sformatf("no restore hit with changed values in bank %0d", b));
        else if (latency_worst[b] > 7) fail($sformatf("restore latency %0d in bank %0d", latency_worst[b], b));
      end
    end

    for (int t = 0; t < tx_count; t++)
      if (tx_start[t] >= 0 && !tx_detected[t] && expect_all_detected)
        fail($sformatf("packet %0d of the list was not detected by the model", t));

    $display("%s: %0d errors, %0d words, %0d lost, %0d restores (%0d hits), %0d overflow, %0d timeout, %0d cycles",
             test_name, errors, words, lost, restores, hits, overflows, timeouts, cyc);
    for (int b = 0; b < 2; b++)
      $display("context bits in bank %0d: ones %h, zeros %h", b, ctx_ones[b], ctx_zeros[b]);
    if (result_changes > 0) $display("note: the restore result changed %0d times between restores", result_changes);
    errors += model.errors;
    pass = (errors == 0);
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask


  // tests

  // stations: two per bank
  localparam int STATION_B1_A = 13'h015;
  localparam int STATION_B0_A = 13'h2A8;
  localparam int STATION_B1_B = 13'h133;
  localparam int STATION_B0_B = 13'h0E2;

  task automatic configure_common();
    set_gains(32'h18201810 + (random_below(4) << 24));
  endtask

  task automatic test_workload();
    int stations[4];
    real offsets[4];
    int t;
    stations = '{STATION_B1_A, STATION_B0_A, STATION_B1_B, STATION_B0_B};
    // a workload without bank 1, to see its figure fail
    if ($test$plusargs("even_aids")) stations = '{STATION_B1_A & ~1, STATION_B0_A, STATION_B1_B & ~1, STATION_B0_B};
    offsets = '{3100.0, -4700.0, 9800.0, -1200.0};
    workload_packets = 10;
    // noise alone lets the gains creep up and each STF pulls them down
    set_gains(32'h70998060);
    sink_busy_percent = 5;
    for (int i = 0; i < workload_packets; i++) begin
      t = add_packet(i == 0 ? 400 : 150 + random_below(70), 2 + random_below(2), random_below(2), offsets[i % 4] + 300.0 * random_normal(),
                     stations[i % 4]);
      tx_gi_delay[t] = 5 + random_below(40);
    end
    @(posedge core_clk);
    rate_on = 1;
    wait_sent();
    check_counters();
  endtask

  task automatic test_stalls();
    int t;
    configure_common();
    // every symbol a 15-cycle stall, and one long stall that the look-back absorbs
    t = add_packet(300, 24, 0, 2500.0, STATION_B1_A);
    sink_symbol_stalls = 1;
    long_stall_slots = 290;
    wait_sent();
    sink_symbol_stalls = 0;
    sink_stall_at = -1;
    if (overflows != 0) fail("the absorbed stall overflowed");
    if (lag_before_known && (lag_after_stall > lag_before_stall + 3 || lag_after_stall < lag_before_stall - 3))
      fail($sformatf("lag %0d after the stalls, %0d before", lag_after_stall, lag_before_stall));
    // fft_ready held low until the look-back overflows
    t = add_packet(200, 12, 1, -3000.0, STATION_B0_A);
    tx_hold_at[t] = 4;
    tx_end_mode[t] = END_NONE;
    tx_accept_delay[t] = -1;
    t = add_packet(400, 2, 0, 1000.0, STATION_B1_A);
    expect_all_detected = 1;
    wait_sent();
    if (overflows != 1) fail($sformatf("%0d overflow aborts, expected 1", overflows));
    check_counters();
  endtask

  task automatic test_gi();
    int t;
    configure_common();
    // long and short modes given at the deadline
    t = add_packet(300, 3, 0, 1500.0, STATION_B1_A);
    tx_gi_delay[t] = 319;
    t = add_packet(150, 4, 1, -2500.0, STATION_B0_A);
    tx_gi_delay[t] = 319;
    // short mode from a later symbol
    t = add_packet(150, 4, 1, 500.0, STATION_B1_B);
    tx_gi_symbol[t] = 7;
    // 200 slots of stall at the last SIG sample, mode just before the deadline
    t = add_packet(150, 3, 1, 4000.0, STATION_B0_B);
    tx_stall_sig[t] = 200;
    tx_gi_delay[t] = 310;
    // SIG fails
    t = add_packet(150, 3, 0, 0.0, STATION_B1_A);
    tx_gi_delay[t] = -1;
    tx_end_mode[t] = END_SIG_FAIL;
    tx_end_delay[t] = 6;
    tx_accept_delay[t] = -1;
    // a burst with no packet behind it: no decoder response, timeout
    t = add_burst(400, 420, 800.0, -1);
    tx_end_mode[t] = END_NONE;
    // a packet whose decoder stays silent
    t = add_packet(2400, 3, 0, -800.0, -1);
    tx_gi_delay[t] = -1;
    tx_end_mode[t] = END_NONE;
    // a second mode for a symbol already begun
    t = add_packet(400, 6, 1, 2000.0, STATION_B0_A);
    tx_gi_short[t] = 0;
    tx_gi2_at[t] = 7;
    tx_gi2_symbol[t] = 6;
    tx_gi2_short[t] = 1;
    // end and mode together
    t = add_packet(150, 3, 0, 0.0, STATION_B1_B);
    tx_end_mode[t] = END_WITH_GI;
    tx_gi_delay[t] = 20;
    tx_accept_delay[t] = -1;
    t = add_packet(150, 2, 1, 700.0, STATION_B0_B);
    wait_sent();
    stray_end = 1;
    wait_cycles(200);
    if (timeouts != 2) fail($sformatf("%0d timeout aborts, expected 2", timeouts));
    check_counters();
  endtask

  task automatic core_reset_pulse(int cycles, bit on_axi_edge);
    // a core_clk rising edge is an axi_clk rising edge when axi_clk is low before it
    @(negedge core_clk);
    while ((axi_clk == 1'b0) != on_axi_edge) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int axi_cycles);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (axi_cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_packet_symbol(int symbol, int limit = 400000);
    int waited;
    waited = 0;
    while (waited < limit && !(model.input_packet >= 0 && model.pk_active[model.input_packet]
                               && model.pk_symbol[model.input_packet] >= symbol)) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic test_resets();
    int t, data;
    configure_common();
    reset_strobes = 1;

    // core reset alone in the middle of a packet, accesses in the first cycle after it
    t = add_packet(300, 3, 0, 1200.0, STATION_B1_A);
    t = add_packet(700, 3, 1, -900.0, STATION_B0_A);
    t = add_packet(200, 2, 0, 600.0, STATION_B1_A);
    expect_all_detected = 0;
    wait_packet_symbol(2);
    wait_cycles(random_below(3000));
    release_accesses = 1;
    release_aid = STATION_B0_B;
    core_reset_pulse(3 + random_below(6), random_below(2));
    wait_sent();
    if (accepts_drop_seen == 0) fail("accept in the first cycle after the core reset was not dropped by the sweep");
    check_counters();

    // axi reset alone in the middle of a packet; the core takes the reset register values
    set_gains(32'h30303030);
    t = add_packet(300, 3, 1, 300.0, STATION_B1_B);
    t = add_packet(200, 2, 0, 300.0, STATION_B1_B);
    wait_packet_symbol(1);
    wait_cycles(random_below(2000));
    @(posedge core_clk);
    dfe_hold = 1;
    wait_cycles(SETTLE);
    axi_reset_pulse(3);
    axi_write(ADDR_FREQTOL, 32'h0000009C);
    axi_check(ADDR_DGAIN);
    axi_check(ADDR_FREQTOL);
    dfe_hold = 0;
    wait_sent();
    check_counters();

    // both at their minimum length together
    fork
      core_reset_pulse(3, 1);
      axi_reset_pulse(3);
    join
    wait_cycles(600);
    axi_check(ADDR_DGAIN);
    configure_common();

    // core reset at both phases against axi_clk with AXI traffic in every cycle
    for (int phase = 0; phase < 2; phase++) begin
      axi_background = 1;
      wait_cycles(40 + random_below(20));
      core_reset_pulse(3, phase);
      wait_cycles(80 + random_below(40));
      axi_background = 0;
      wait (!wr_active && !wr_request && !wr_await_response && !rd_active && !rd_request && !rd_await_response);
      wait_cycles(700);
    end
    axi_check(ADDR_FREQTOL);
    t = add_packet(300, 2, 0, 900.0, STATION_B1_A);
    wait_sent();
    if (core_resets_seen < 5) fail($sformatf("%0d core resets seen", core_resets_seen));
    if (axi_resets_seen < 3) fail($sformatf("%0d axi resets seen", axi_resets_seen));
    check_counters();
  endtask

  // accepts around detection, both banks, and AID loads during a restore
  task automatic test_restore();
    int x, y, t, data, tries, wanted;
    set_gains(32'h18201810);
    expect_all_detected = 1;
    // learn the detection latency
    t = add_burst(300, 340, 1000.0, STATION_B0_A);
    wait_sent();
    for (int bank = 0; bank < 2; bank++) begin
      x = bank ? STATION_B1_A : STATION_B0_A;
      y = bank ? STATION_B1_B : STATION_B0_B;
      tries = 0;
      wanted = 0;
      while (wanted < 9 && tries < 18) begin
        // the next offset that no restore of this bank has seen yet
        wanted = 0;
        while (wanted < 9 && offsets_seen[bank][wanted] > 0) wanted++;
        if (wanted == 9) break;
        t = add_burst(180 + random_below(80), 340, 800.0 * (tries % 5) - 1500.0, (tries % 2) ? y : x);
        for (int a = 0; a < 4; a++) tx_amp[t][a] = 100.0 + 25.0 * tries + 30.0 * a;
        wait_gap_start(t);
        plan_accept_offset = wanted - 4;
        plan_accept_aid = (tries % 2) ? y : x;
        // a second accept while the first still waits for its bank
        plan_extra_offset = (wanted == 3) ? 0 : -1000;
        plan_extra_aid = (tries % 2) ? x : y;
        plan_armed = 1;
        wait_sent();
        plan_accept_offset = -1000;
        plan_extra_offset = -1000;
        tries++;
      end
    end
    // mac_aid_valid in each of cycles 0 to 3 of a restore
    for (int j = 0; j < 4; j++) begin
      t = add_burst(250, 340, 1200.0, STATION_B0_A);
      aid_during_restore = j;
      aid_during_value = (j % 2) ? STATION_B1_B : STATION_B1_A;
      wait_sent();
      t = add_burst(250, 340, -600.0, -1);
      wait_sent();
    end
    aid_during_restore = -1;

    // equal AID[9:0]: each evicts the other
    for (int i = 0; i < 4; i++) begin
      t = add_burst(250, 340, 500.0, (i % 2) ? 13'h841 : 13'h041);
      tx_accept_delay[t] = 0;
      wait_sent();
      if (model.restore_hit) fail($sformatf("AID %h hit after the other station with equal AID[9:0]", (i % 2) ? 13'h841 : 13'h041));
    end

    // a stored word 18 kHz off is replaced by the coarse word
    t = add_burst(250, 340, 2000.0, STATION_B1_B);
    tx_accept_delay[t] = 0;
    wait_sent();
    t = add_burst(250, 340, 20000.0, STATION_B1_B);
    wait_sent();
    if (!(model.pk_hit[model.packets - 1] && model.pk_ref[model.packets - 1] == model.pk_wc[model.packets - 1]))
      fail("the drifted context did not give way to the coarse word");

    // every bit of a context word, written back and then restored from each bank
    set_gains(32'h30303030);
    for (int round = 0; round < 16 && !context_covered(); round++) begin
      if (round == 0) hold_gains(0, 32'h30303030);
      if (round == 1) hold_gains(1, 32'h30303030);
      for (int bank = 0; bank < 2; bank++) context_round(round, bank);
    end
    for (int b = 0; b < 2; b++)
      if ((ctx_ones[b] & ctx_zeros[b]) !== '1)
        fail($sformatf("bank %0d: context bits %h never restored as both 0 and 1", b, ~(ctx_ones[b] & ctx_zeros[b])));
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 1);
    check_counters();
  endtask

  function automatic bit context_covered();
    return (ctx_ones[0] & ctx_zeros[0]) === '1 && (ctx_ones[1] & ctx_zeros[1]) === '1;
  endfunction

  // gains walked to one end of their range, then the AGC is switched off to keep them there
  task automatic hold_gains(bit top, int dgain);
    int waited;
    logic [23:0] target;
    target = top ? 24'hFFFFFF : 24'h000000;
    if (top) begin
      axi_write(ADDR_AGC, 32'h4008, 4'hF, 1);
    end else begin
      // noise at the largest digital gain is above an AGC_HIGH of 0
      set_gains(32'hFFFFFFFF);
      axi_write(ADDR_AGC, 32'h0000, 4'hF, 1);
    end
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 1);
    waited = 0;
    while (dfe_gain !== target && waited < 150000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dfe_gain !== target) fail($sformatf("dfe_gain %h never reached %h", dfe_gain, target));
    axi_write(ADDR_CTRL, 32'h1, 4'hF, 1);
    axi_write(ADDR_AGC, 32'h4008, 4'hF, 1);
    set_gains(dgain);
  endtask

  // one station: a burst whose context is accepted, then a burst that restores it
  task automatic context_round(int round, int bank);
    int tags[4];
    int station, t, lead;
    real base, cfo;
    tags = '{7, 0, 5, 2};
    station = (tags[round % 4] << 10) | ((9'h1A0 + round) << 1) | bank;
    // the first round saturates the timing offset and the RSSI
    base = (round == 0) ? 380.0 : 80.0 * $pow(2.0, 2.0 * random_unit());
    cfo = 20000.0 * (2.0 * random_unit() - 1.0);
    case ((round == 0) ? 0 : 1 + round % 2)
      0: begin
        // slot AID long before the packet: the count stops at 1023
        t = add_burst(900, 340, cfo, station);
        tx_aid_lead[t] = 900;
      end
      1: begin
        // slot AID inside the STF, a few strobes before detection
        t = add_burst(150 + random_below(60), 340, cfo, station);
        tx_aid_lead[t] = -1;
        tx_aid_at[t] = 20 + random_below(120);
      end
      default: begin
        lead = 60 + random_below(600);
        t = add_burst(lead + 20, 340, cfo, station);
        tx_aid_lead[t] = lead;
      end
    endcase
    for (int a = 0; a < 4; a++) tx_amp[t][a] = base + 20.0 * a;
    tx_accept_delay[t] = 6;
    wait_sent();
    t = add_burst(150 + random_below(60), 340, cfo + 300.0 * random_normal(), station);
    wait_sent();
    if (!model.restore_hit) fail($sformatf("station %h did not hit after its accept", station));
    $display("[%0d] context round %0d bank %0d: station %h amplitude %0.0f timing %0d rssi %0d", cyc, round, bank, station,
             base, model.restore_timing, model.restore_rssi);
  endtask

  task automatic wait_gap_start(int t);
    while (gen_tx < t) @(posedge core_clk);
  endtask

  task automatic test_cfo();
    real offsets[3];
    int t;
    offsets = '{20000.0, -20000.0, 35000.0};
    configure_common();
    for (int i = 0; i < 6; i++) begin
      t = add_packet(i == 0 ? 300 : 200, 2, i % 2, offsets[i % 3] + 200.0 * random_normal(),
                     (i % 3 == 0) ? STATION_B1_A : ((i % 3 == 1) ? STATION_B0_A : STATION_B1_B));
    end
    wait_sent();
    for (int p = 0; p < model.packets; p++) begin
      if (pk_tx[p] >= 0) begin
        $display("cfo: packet %0d offset %0.0f Hz coarse %0d final %0d (%0.0f Hz) %s", p, tx_cfo[pk_tx[p]],
                 model.pk_wc[p], model.pk_final[p], model.pk_final[p] * 122.0703125, model.pk_hit[p] ? "hit" : "miss");
        if (model.pk_final[p] * 122.0703125 - tx_cfo[pk_tx[p]] > 2500.0 || tx_cfo[pk_tx[p]] - model.pk_final[p] * 122.0703125 > 2500.0)
          fail($sformatf("packet %0d: final word %0d far from the %0.0f Hz offset", p, model.pk_final[p], tx_cfo[pk_tx[p]]));
      end
    end
    check_counters();
  endtask

  task automatic test_stress14();
    int t;
    dfe_stress = 1;
    new_group();
    configure_common();
    sink_busy_percent = 20;
    for (int i = 0; i < 4; i++)
      t = add_packet(i == 0 ? 300 : 120, 2, i % 2, 1000.0 * i, (i % 2) ? STATION_B1_A : STATION_B0_A);
    wait_sent();
    check_counters();
  endtask

  task automatic test_axi();
    int data, t, value;
    int addresses[6];
    addresses = '{ADDR_CTRL, ADDR_DGAIN, ADDR_DETECT, ADDR_AGC, ADDR_FREQTOL, ADDR_CMD};
    // map and reset values
    for (int address = 0; address < 12'h040; address += 4) axi_check(address);
    axi_check(12'h100);
    axi_check(12'hFFC);
    axi_check(12'h801);
    // strobes, byte by byte, and unmapped or read-only targets
    for (int i = 0; i < 5; i++) begin
      value = int'(next_random());
      axi_write(addresses[i], value, 4'(1 << random_below(4)), 1);
      axi_check(addresses[i]);
      axi_write(addresses[i] + random_below(4), ~value, 4'hF, 1);
      axi_check(addresses[i]);
    end
    axi_write(ADDR_ID, 32'h0, 4'hF);
    axi_write(ADDR_CNT_DET, 32'hFFFF, 4'hF);
    axi_write(12'h044, 32'h1234, 4'hF);
    axi_write(ADDR_CMD, 32'h1, 4'h0);
    axi_check(ADDR_ID);
    axi_check(ADDR_CNT_DET);
    axi_check(12'h044);
    axi_check(ADDR_CMD);
    // defaults back for traffic
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 1);
    axi_write(ADDR_DETECT, 32'h00B82824, 4'hF, 1);
    axi_write(ADDR_AGC, 32'h3006, 4'hF, 1);
    axi_write(ADDR_FREQTOL, 32'h80, 4'hF, 1);
    set_gains(32'h14181C10);
    // read and write of one register in the same cycle
    for (int i = 0; i < 4; i++) begin
      @(posedge core_clk);
      wr_addr = ADDR_FREQTOL;
      wr_data = 32'h100 + i;
      wr_strb = 4'hF;
      wr_sync = 0;
      wr_done = 0;
      rd_addr = ADDR_FREQTOL;
      rd_check = 1;
      rd_status = 0;
      rd_mask = 32'hFFFFFFFF;
      rd_done = 0;
      wr_request = 1;
      rd_request = 1;
      wait (wr_done && rd_done);
      wait_cycles(3);
    end
    if (!same_cycle_seen) fail("no read and write of one register met in one cycle");
    // flush during traffic, and a flush during a sweep
    t = add_packet(300, 2, 0, 1000.0, STATION_B1_A);
    wait_sent();
    t = add_packet(200, 2, 0, 1000.0, STATION_B1_A);
    wait_packet_symbol(1);
    axi_write(ADDR_CMD, 32'h1);
    wait_sent();
    axi_write(ADDR_CMD, 32'h1);
    wait_cycles(300);
    axi_write(ADDR_CMD, 32'h1);
    wait_cycles(300);
    axi_read(ADDR_STATUS, data, 32'h1, 32'h1);
    wait_cycles(260);
    axi_read(ADDR_STATUS, data, 32'h0, 32'h1);
    t = add_packet(200, 2, 0, 1000.0, STATION_B1_A);
    wait_sent();
    if (model.pk_hit[model.packets - 1]) fail("restore hit after a flush");
    // detection off, and AGC off
    axi_write(ADDR_CTRL, 32'h2, 4'hF, 1);
    t = add_packet(200, 2, 0, 0.0, -1);
    expect_all_detected = 0;
    wait_sent();
    axi_write(ADDR_CTRL, 32'h1, 4'hF, 1);
    t = add_packet(300, 2, 1, 0.0, STATION_B0_A);
    wait_sent();
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 1);
    check_counters();
    axi_check(ADDR_STATUS);
  endtask

  // cases from the context engine's model checking, in both banks

  task automatic burst_for(int slot, int accept_after);
    int t;
    t = add_burst(200 + random_below(60), 340, 1500.0 * random_normal(), slot);
    for (int a = 0; a < 4; a++) tx_amp[t][a] = 90.0 + 40.0 * random_unit() + 60.0 * a;
    tx_accept_delay[t] = accept_after;
    wait_sent();
  endtask

  task automatic planned_burst(int slot, int first_offset, int first_aid, int second_offset, int second_aid,
                               int flush_offset, int aid_offset, int aid_value);
    int t;
    t = add_burst(200 + random_below(60), 340, 1500.0 * random_normal(), slot);
    for (int a = 0; a < 4; a++) tx_amp[t][a] = 90.0 + 40.0 * random_unit() + 60.0 * a;
    wait_gap_start(t);
    plan_accept_offset = first_offset;
    plan_accept_aid = first_aid;
    plan_extra_offset = second_offset;
    plan_extra_aid = second_aid;
    plan_flush_offset = flush_offset;
    plan_aid_offset = aid_offset;
    plan_aid_load = aid_value;
    plan_armed = 1;
    wait_sent();
    plan_accept_offset = -1000;
    plan_extra_offset = -1000;
    plan_flush_offset = -1000;
    flush_accept_shift = -1000;
    flush_accept_aid = 0;
    plan_aid_offset = -1000;
  endtask

  task automatic expect_restore(string name, bit hit);
    if (model.restore_hit !== hit) fail($sformatf("case %s: the model gives %s", name, hit ? "a miss" : "a hit"));
  endtask

  task automatic expect_offset(string name, longint when, int offset);
    if (when - pk_detect_cycle[model.packets - 1] != offset)
      fail($sformatf("case %s: placed at cycle %0d of the restore, not %0d", name, when - pk_detect_cycle[model.packets - 1], offset));
  endtask

  task automatic flush_now(int accept_shift, int aid);
    // an accept in the cycle before (-1) or in (0) the flush cycle
    @(posedge core_clk);
    flush_accept_shift = accept_shift;
    flush_accept_aid = aid;
    axi_write(ADDR_CMD, 32'h1);
    flush_accept_shift = -1000;
  endtask

  task automatic test_ctxcases();
    int x, y, z, w, drops, data, tries;
    bit covered[5];
    set_gains(32'h18201810);
    expect_all_detected = 1;
    burst_for(13'h7F0, -1);
    for (int bank = 0; bank < 2; bank++) begin
      x = 13'h040 | bank;
      y = 13'h840 | bank;
      z = 13'h046 | bank;
      w = 13'h04A | (1 - bank);

      // 1: the later accept of the other station evicts the row
      planned_burst(x, -2, x, -1, y, -1000, -1000, 0);
      expect_restore("1", 0);
      burst_for(y, -1);
      expect_restore("1", 1);
      burst_for(x, -1);
      expect_restore("1", 0);

      // 2: an accept after cycle 0 is not returned, and is written after
      for (int k = 1; k <= 3; k++) begin
        planned_burst(x, -1, x, k, x, -1000, -1000, 0);
        expect_restore("2", 1);
        burst_for(x, -1);
        expect_restore("2", 1);
      end

      // 3: a buffer waiting for a restore of another row of its bank
      burst_for(z, 6);
      planned_burst(z, -1, x, -1000, 0, -1000, -1000, 0);
      expect_restore("3", 1);
      burst_for(x, -1);
      expect_restore("3", 1);

      // 4: a second accept while the buffer waits
      drops = model.cnt_drop;
      planned_burst(z, -1, x, 0, y, -1000, -1000, 0);
      if (model.cnt_drop != drops + 1) fail("case 4: the second accept was not dropped by the model");

      // 5: accepts in consecutive cycles with no restore
      drops = model.cnt_drop;
      wait_cycles(100);
      @(posedge core_clk);
      plan_accept_aid = x;
      plan_accept_cycle = cyc + 10;
      plan_extra_aid = w;
      plan_extra_cycle = cyc + 11;
      wait_cycles(20);
      if (model.cnt_drop != drops) fail("case 5: an accept was dropped by the model");

      // 6 and 7: the flush cycle at cycles 0 to 4 of a restore
      covered = '{0, 0, 0, 0, 0};
      tries = 0;
      while (tries < 16 && !(covered[0] && covered[1] && covered[2] && covered[3] && covered[4])) begin
        int k;
        k = 0;
        while (k < 5 && covered[k]) k++;
        burst_for(x, 6);
        planned_burst(x, -1000, 0, -1000, 0, k, -1000, 0);
        k = int'(last_flush_cycle - pk_detect_cycle[model.packets - 1]);
        if (k >= 0 && k <= 4) begin
          covered[k] = 1;
          expect_restore(k == 0 ? "6" : "7", k != 0);
        end
        wait_cycles(600);
        burst_for(x, -1);
        expect_restore("7", 0);
        tries++;
      end
      for (int k = 0; k < 5; k++) if (!covered[k]) fail($sformatf("case 6/7: no flush cycle at cycle %0d of a restore", k));

      // 8 and 9: an accept in or just before the flush cycle
      drops = model.cnt_drop;
      flush_now(0, x);
      if (model.cnt_drop != drops + 1) fail("case 8: the accept in the flush cycle was not dropped by the model");
      wait_cycles(600);
      burst_for(x, -1);
      expect_restore("8", 0);
      drops = model.cnt_drop;
      flush_now(-1, x);
      if (model.cnt_drop != drops) fail("case 9: the accept before the flush cycle was dropped by the model");
      wait_cycles(600);
      burst_for(x, -1);
      expect_restore("9", 0);

      // 10: a second FLUSH 100 cycles into a sweep
      burst_for(x, 6);
      axi_write(ADDR_CMD, 32'h1);
      wait_cycles(100);
      axi_write(ADDR_CMD, 32'h1);
      drops = model.cnt_drop;
      wait_cycles(200);
      @(posedge core_clk);
      plan_accept_aid = x;
      plan_accept_cycle = cyc + 3;
      wait_cycles(200);
      axi_read(ADDR_STATUS, data, 32'h1, 32'h1);
      wait_cycles(200);
      axi_read(ADDR_STATUS, data, 32'h0, 32'h1);
      if (model.cnt_drop != drops + 1) fail("case 10: the accept during the restarted sweep was not dropped");
      burst_for(x, -1);
      expect_restore("10", 0);

      // 11: an AID load in the cycle before cycle 0 counts for that restore
      burst_for(y, 6);
      planned_burst(x, -1000, 0, -1000, 0, -1000, -1, y);
      expect_restore("11", 1);
      if (model.slot_aid != y) fail("case 11: the restore did not use the AID loaded in cycle -1");
    end
    check_counters();
  endtask

  // the wait after an end or abort

  // the checks of this run are printed past the report limit
  function automatic void rearm_fail(string text);
    errors++;
    $display("[%0d] ERROR %s", cyc, text);
  endfunction

  function automatic int tone_burst(int gap, int length, real frequency);
    int t;
    t = add_burst(gap, length, frequency, -1);
    tx_tone[t] = 1;
    for (int a = 0; a < 4; a++) tx_amp[t][a] = 110.0 + 50.0 * a + 20.0 * random_unit();
    return t;
  endfunction

  // The decoder ends the packet in the guard after the first SIG window, so that no
  // window is left to complete and the final word has had its deadline.
  function automatic void end_after_windows(int t);
    tx_end_mode[t] = END_AFTER_WINDOWS;
    tx_end_delay[t] = 3;
  endfunction

  task automatic settle();
    wait_idle(40000);
    if (model.input_packet >= 0 && model.pk_active[model.input_packet] || detect_pending || model.due_packet() >= 0
        || has_pending(1))
      rearm_fail($sformatf("packet %0d did not finish", model.packets - 1));
  endtask

  task automatic wait_samples(int count);
    int target, waited;
    target = model.n + count;
    waited = 0;
    while (model.n < target && waited < 20 * count + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.n < target) rearm_fail($sformatf("bench: %0d samples did not arrive", count));
  endtask

  // mac_detect seen and the restore result passed
  task automatic wait_restored(int detects_before, string where);
    int waited;
    waited = 0;
    while (waited < 100000 && !(port_detects > detects_before && cyc > ctx_cycle + 2)) begin
      @(posedge core_clk);
      waited++;
    end
    if (port_detects <= detects_before) rearm_fail($sformatf("%s: no detection", where));
  endtask

  task automatic wait_rearm(string where);
    int waited;
    waited = 0;
    while (!model.rearm() && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model.rearm()) rearm_fail($sformatf("bench: %s: the packet did not end", where));
  endtask

  task automatic expect_status(bit busy, bit rearm, string where);
    int data;
    bit model_busy;
    model_busy = model.input_packet >= 0 && model.pk_active[model.input_packet];
    if (model_busy !== busy) rearm_fail($sformatf("bench: the model gives BUSY %0b %s", model_busy, where));
    if (model.rearm() !== rearm) rearm_fail($sformatf("bench: the model gives REARM %0b %s", model.rearm(), where));
    axi_read(ADDR_STATUS, data);
    if (data[1] !== busy || data[3] !== rearm)
      rearm_fail($sformatf("STATUS %h %s: BUSY %0b and REARM %0b expected", data, where, busy, rearm));
  endtask

  task automatic read_counter(int address, output int value);
    axi_read(address, value);
    value = value & 16'hFFFF;
  endtask

  task automatic expect_counter(int address, int expected, string name);
    int value;
    read_counter(address, value);
    if (value != (expected & 16'hFFFF)) rearm_fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // a register write that takes effect from sample first on
  task automatic write_at_sample(int address, int data, output int first);
    axi_write(address, data, 4'hF, 1);
    first = model.n;
    if (!dfe_write_pending) rearm_fail("bench: a sample arrived before the write took effect");
  endtask

  // THRESHOLD at 127 makes the comparison false for exactly one sample; the DFE then
  // waits until threshold_back, and an end can be placed lead cycles after that strobe
  task automatic threshold_up(output int below, input int lead);
    saved_detect = model.reg_detect;
    write_at_sample(ADDR_DETECT, saved_detect | 127, below);
    hold_after_strobe = 1;
    end_lead = lead;
    wait_samples(1);
    if (model.last_below != below) rearm_fail($sformatf("bench: sample %0d was not below the threshold", below));
  endtask

  task automatic threshold_back();
    axi_write(ADDR_DETECT, saved_detect, 4'hF, 1);
    dfe_hold = 0;
  endtask

  task automatic expect_detection_at(int detects_before, int sample, string where);
    int p;
    wait_restored(detects_before, where);
    p = model.packets - 1;
    if (port_detects != detects_before + 1)
      rearm_fail($sformatf("%s: %0d detections at mac_detect, expected 1", where, port_detects - detects_before));
    if (model.pk_d[p] != sample) rearm_fail($sformatf("%s: detection at sample %0d, expected %0d", where, model.pk_d[p], sample));
    else $display("[%0d] %s: detection at sample %0d", cyc, where, sample);
  endtask

  task automatic expect_words(string where);
    int p;
    p = model.packets - 1;
    if (p < 0 || pk_matched[p] < 256) rearm_fail($sformatf("%s: no whole window compared", where));
  endtask

  function automatic int plateau_length();
    return ((model.reg_detect >> 8) & 255) == 0 ? 1 : (model.reg_detect >> 8) & 255;
  endfunction

  // a tone that outlasts several deadlines, then one that the decoder ends
  task automatic rearm_tone();
    int t, detections, aborts, ends, detects_before;
    read_counter(ADDR_CNT_DET, detections);
    read_counter(ADDR_CNT_TMO, aborts);
    read_counter(ADDR_CNT_END, ends);
    detects_before = port_detects;
    t = tone_burst(300, 7000, 150000.0);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, "tone");
    wait_samples(400);
    expect_status(1, 0, "while the tone's packet is in progress");
    wait_rearm("tone");
    if (timeouts != 1) rearm_fail($sformatf("tone: %0d timeout aborts, expected 1", timeouts));
    wait_samples(300);
    expect_status(0, 1, "on the tone after the deadline abort");
    stray_end = 1;
    wait_samples(200);
    expect_status(0, 1, "on the tone after an fft_end in the wait");
    wait_gap_start(t + 1);
    wait_samples(150);
    expect_status(0, 0, "after the tone");
    expect_counter(ADDR_CNT_DET, detections + 1, "CNT_DET after the tone");
    expect_counter(ADDR_CNT_TMO, aborts + 1, "CNT_TMO after the tone");
    expect_counter(ADDR_CNT_END, ends, "CNT_END after the tone");
    if (port_detects != detects_before + 1)
      rearm_fail($sformatf("tone: %0d detections at mac_detect, expected 1", port_detects - detects_before));

    t = tone_burst(250, 3000, -90000.0);
    end_after_windows(t);
    wait_restored(detects_before + 1, "second tone");
    wait_rearm("second tone");
    wait_samples(800);
    expect_status(0, 1, "on the second tone after its fft_end");
    wait_gap_start(t + 1);
    wait_samples(150);
    expect_status(0, 0, "after the second tone");
    expect_counter(ADDR_CNT_DET, detections + 2, "CNT_DET after the second tone");
    expect_counter(ADDR_CNT_END, ends + 1, "CNT_END after the second tone");
    if (port_detects != detects_before + 2)
      rearm_fail($sformatf("second tone: %0d detections at mac_detect, expected 1", port_detects - detects_before - 1));
    settle();
  endtask

  // a plateau still up at fft_end
  task automatic rearm_plateau();
    int t, second, below, detects_before, p;
    detects_before = port_detects;
    t = add_burst(300, 1800, 1200.0, -1);
    tx_end_delay[t] = 700 - 1800;
    wait_restored(detects_before, "plateau");
    wait_rearm("plateau");
    end_after_windows(t);
    wait_samples(150);
    expect_status(0, 1, "on the plateau after fft_end");
    if (port_detects != detects_before + 1) rearm_fail("plateau: detected again after fft_end");
    threshold_up(below, -1);
    threshold_back();
    wait_samples(10);
    expect_status(0, 0, "after one sample below the threshold");
    expect_detection_at(detects_before + 1, below + plateau_length(), "plateau after one sample below the threshold");
    settle();
    expect_words("plateau after one sample below the threshold");

    // a new STF straight after the one that was up at fft_end
    detects_before = port_detects;
    t = add_burst(300, 1000, -700.0, -1);
    tx_end_delay[t] = 600 - 1000;
    second = add_burst(0, 1000, 900.0, -1);
    end_after_windows(second);
    wait_restored(detects_before, "first STF");
    wait_rearm("first STF");
    wait_samples(100);
    expect_status(0, 1, "on the first STF after fft_end");
    wait_restored(detects_before + 1, "new STF");
    p = model.packets - 1;
    if (port_detects != detects_before + 2) rearm_fail("new STF: more than one detection after the first STF");
    if (pk_tx[p] != second) rearm_fail($sformatf("new STF: detection at sample %0d is not on the new STF", model.pk_d[p]));
    if (model.pk_d[p] - pk_restart[p] != plateau_length())
      rearm_fail($sformatf("new STF: detection %0d samples after the plateau restarted", model.pk_d[p] - pk_restart[p]));
    else $display("[%0d] new STF: plateau restarted after sample %0d, detection at sample %0d", cyc, pk_restart[p], model.pk_d[p]);
    settle();
    expect_words("new STF");
  endtask

  task automatic rearm_reset();
    int t, detects_before, p;
    detects_before = port_detects;
    t = tone_burst(300, 3000, 60000.0);
    tx_end_delay[t] = 700 - 3000;
    wait_restored(detects_before, "tone before the core reset");
    wait_rearm("tone before the core reset");
    end_after_windows(t);
    wait_samples(200);
    expect_status(0, 1, "before the core reset");
    detects_before = port_detects;
    core_reset_pulse(3 + random_below(4), random_below(2));
    wait (core_sync[CORE_STAGES-1]);
    wait_cycles(8);
    expect_status(0, 0, "after the core reset in the wait");
    // the plateau counts from sample 128, the first full window after the reset
    expect_detection_at(detects_before, 127 + plateau_length(), "tone after the core reset");
    settle();
    expect_words("tone after the core reset");
  endtask

  task automatic rearm_enable();
    int t, detects_before, first, below;
    detects_before = port_detects;
    t = tone_burst(300, 3500, -40000.0);
    tx_end_delay[t] = 700 - 3500;
    wait_restored(detects_before, "tone for DETECT_EN");
    wait_rearm("tone for DETECT_EN");
    end_after_windows(t);
    write_at_sample(ADDR_CTRL, 32'h2, first);
    wait_samples(60);
    expect_status(0, 1, "with DETECT_EN cleared in the wait");
    write_at_sample(ADDR_CTRL, 32'h3, first);
    wait_samples(100);
    expect_status(0, 1, "with DETECT_EN set again in the wait");
    if (port_detects != detects_before + 1) rearm_fail("DETECT_EN: detection in the wait after DETECT_EN was set");
    threshold_up(below, -1);
    threshold_back();
    expect_detection_at(detects_before + 1, below + plateau_length(), "DETECT_EN set in the wait");
    settle();
    expect_words("DETECT_EN set in the wait");

    // the wait ends while DETECT_EN is clear, and the plateau detects once it is set
    detects_before = port_detects;
    t = tone_burst(300, 3000, 25000.0);
    tx_end_delay[t] = 700 - 3000;
    wait_restored(detects_before, "second tone for DETECT_EN");
    wait_rearm("second tone for DETECT_EN");
    end_after_windows(t);
    write_at_sample(ADDR_CTRL, 32'h2, first);
    wait_samples(20);
    threshold_up(below, -1);
    threshold_back();
    wait_samples(80);
    expect_status(0, 0, "after the wait ended with DETECT_EN clear");
    write_at_sample(ADDR_CTRL, 32'h3, first);
    expect_detection_at(detects_before + 1, first, "DETECT_EN set after the wait");
    settle();
    expect_words("DETECT_EN set after the wait");
  endtask

  // One sample below the threshold just before the end or abort, and the plateau up after it.
  // Within 30 cycles either reading is allowed, and REARM shows which one the design took.
  task automatic window_outcome(string name, int below, int detects_before);
    int data;
    bit ended;
    axi_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) rearm_fail($sformatf("%s: STATUS %h, still busy", name, data));
    if (data[3] !== 1'b0 && data[3] !== 1'b1) rearm_fail($sformatf("%s: STATUS.REARM unknown", name));
    ended = (data[3] === 1'b0);
    if (model.wait_early >= 0) begin
      model.resolve_wait(ended);
      window_outcomes[ended]++;
      if (ended) $display("[%0d] %s: sample %0d counted as the first of the wait", cyc, name, below);
      else $display("[%0d] %s: sample %0d counted in the packet", cyc, name, below);
    end else if (data[3] !== model.rearm()) begin
      rearm_fail($sformatf("%s: STATUS.REARM %b, expected %b for sample %0d", name, data[3], model.rearm(), below));
    end
    threshold_back();
    wait_samples(plateau_length() + 4);
    if (model.waiting) begin
      if (port_detects != detects_before) rearm_fail($sformatf("%s: detection although sample %0d counted in the packet", name, below));
      expect_status(0, 1, {"with the plateau up after ", name});
    end else begin
      expect_detection_at(detects_before, below + plateau_length(), {"plateau after ", name});
      settle();
      expect_words({"plateau after ", name});
    end
  endtask

  task automatic rearm_window();
    int leads[6];
    int t, detects_before, below, waited, aborts;
    leads = '{0, 9, 17, 24, 29, 34};
    for (int i = 0; i < 6; i++) begin
      detects_before = port_detects;
      t = tone_burst(250, 700, 30000.0 + 7000.0 * i);
      end_after_windows(t);
      wait_restored(detects_before, "tone for the window");
      wait_samples(100);
      threshold_up(below, leads[i]);
      wait_cycles(leads[i] + 50);
      window_outcome($sformatf("fft_end %0d cycles after the strobe", leads[i]), below, detects_before + 1);
      settle();
    end

    // The deadline abort comes at a strobe, so that sample is always inside the window.
    // Its slot count is taken from an earlier timeout of the run, because the bench
    // accepts the abort at 319 to 321 slots.
    if (timeout_slots < 0) begin
      aborts = timeouts;
      t = tone_burst(250, 2700, 20000.0);
      tx_end_mode[t] = END_NONE;
      wait_rearm("tone for the deadline");
      if (timeouts == aborts) rearm_fail("window: no deadline abort");
      settle();
    end
    detects_before = port_detects;
    aborts = timeouts;
    t = tone_burst(250, 2900, -30000.0);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, "tone for the abort");
    waited = 0;
    while (waited < 200000 && !(dec_p >= 0 && dec_sig_cycle >= 0 && dec_sig_slots >= timeout_slots - 1)) begin
      @(posedge core_clk);
      waited++;
    end
    threshold_up(below, -1);
    waited = 0;
    while (waited < 100 && timeouts == aborts) begin
      @(posedge core_clk);
      waited++;
    end
    if (timeouts == aborts) rearm_fail($sformatf("window: no deadline abort at slot %0d", timeout_slots));
    wait_cycles(40);
    end_after_windows(t);
    window_outcome("the deadline abort", below, detects_before + 1);
    settle();
    $display("window: %0d samples counted in the packet, %0d as the first of the wait", window_outcomes[0],
             window_outcomes[1]);
    // the strobe in the cycle of fft_end comes after the end, so five of the six are left open
    if (window_outcomes[0] + window_outcomes[1] != 5) rearm_fail("window: not every end or abort met its sample in the window");
  endtask

  task automatic rearm_settings();
    int t, detects_before, first, below, data, plateau_before;
    detects_before = port_detects;
    t = tone_burst(300, 2500, 45000.0);
    tx_end_delay[t] = 700 - 2500;
    wait_restored(detects_before, "tone for PLATEAU");
    wait_rearm("tone for PLATEAU");
    end_after_windows(t);
    plateau_before = model.reg_detect;
    write_at_sample(ADDR_DETECT, (plateau_before & ~32'hFF00) | (20 << 8), first);
    wait_samples(60);
    expect_status(0, 1, "after PLATEAU was written in the wait");
    axi_write(ADDR_CMD, 32'h1);
    axi_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[3] !== 1'b1) rearm_fail($sformatf("STATUS %h during a sweep in the wait: SWEEP and REARM expected", data));
    wait_samples(60);
    expect_status(0, 1, "after a clear sweep in the wait");
    if (port_detects != detects_before + 1) rearm_fail("PLATEAU: detection in the wait");
    threshold_up(below, -1);
    threshold_back();
    expect_detection_at(detects_before + 1, below + 20, "PLATEAU of 20 written in the wait");
    write_at_sample(ADDR_DETECT, plateau_before, first);
    settle();
    expect_words("PLATEAU of 20 written in the wait");
  endtask

  // fft_end inside a window

  longint status_cycle[$];
  bit status_busy[$];
  bit status_rearm[$];

  // fft_end inside symbol 2's window, with fft_ready then held low for 120 slots
  task automatic end_inside(int p, output longint end_cycle);
    int waited;
    waited = 0;
    while (waited < 100000 && !(model.pk_symbol[p] == 2 && model.pk_offset[p] >= 100)) begin
      @(posedge core_clk);
      waited++;
    end
    window_end_cycle = -1;
    end_at = cyc + 1;
    end_cycle = cyc + 1;
    sink_stall_slots = 120;
    wait_cycles(4);
    if (!model.pk_ending[p]) rearm_fail($sformatf("bench: packet %0d was not ended inside a window", p));
  endtask

  // STATUS read back to back until some cycles after the window's last word
  task automatic poll_status(int after_end);
    int data, reads;
    status_cycle.delete();
    status_busy.delete();
    status_rearm.delete();
    reads = 0;
    while (reads < 5000 && !(window_end_cycle >= 0 && cyc > window_end_cycle + after_end)) begin
      axi_read(ADDR_STATUS, data);
      status_cycle.push_back(rd_handshake);
      status_busy.push_back(data[1]);
      status_rearm.push_back(data[3]);
      reads++;
    end
    if (window_end_cycle < 0) rearm_fail("bench: the window open at fft_end was never completed");
  endtask

  // BUSY must hold until the last word is taken and REARM must take over from it. A read
  // within 30 cycles of either change may show the old value.
  task automatic check_status_around(string where, longint end_cycle, bit plateau_up);
    string faults[5];
    int fault_count[5];
    longint fault_first[5];
    longint c, wait_over;
    int kind, busy_late, rearm_after;
    faults = '{"BUSY and REARM both high", "BUSY low before the window's last word", "BUSY high after the window's last word",
               "BUSY and REARM both low with the plateau up", "REARM high after the wait ended"};
    fault_count = '{0, 0, 0, 0, 0};
    busy_late = 0;
    rearm_after = 0;
    wait_over = first_strobe_after_end + REARM;
    foreach (status_cycle[i]) begin
      c = status_cycle[i];
      kind = -1;
      if (status_busy[i] && status_rearm[i]) kind = 0;
      else if (c <= window_end_cycle - REARM && !status_busy[i]) kind = 1;
      else if (c >= window_end_cycle + REARM && status_busy[i]) kind = 2;
      else if (plateau_up && !status_busy[i] && !status_rearm[i]) kind = 3;
      else if (!plateau_up && c >= wait_over + REARM && status_rearm[i]) kind = 4;
      if (kind >= 0) begin
        if (fault_count[kind] == 0) fault_first[kind] = c;
        fault_count[kind]++;
      end
      if (status_busy[i] && c >= end_cycle + 64 && c <= window_end_cycle - REARM) busy_late++;
      if (status_rearm[i] && c >= window_end_cycle + REARM) rearm_after++;
    end
    $display("[%0d] %s: fft_end at cycle %0d, last word at cycle %0d, %0d reads of BUSY high between them", cyc, where,
             end_cycle, window_end_cycle, busy_late);
    for (int k = 0; k < 5; k++)
      if (fault_count[k] > 0)
        rearm_fail($sformatf("%s: %s in %0d of %0d STATUS reads, the first at cycle %0d", where, faults[k], fault_count[k],
                             status_cycle.size(), fault_first[k]));
    if (busy_late == 0) rearm_fail($sformatf("%s: BUSY was not read while the window completed", where));
    if (plateau_up && rearm_after == 0) rearm_fail($sformatf("%s: REARM was not read high after the window", where));
  endtask

  // the AGC steps that the window held, and a step again after it
  task automatic expect_agc(string where, int held_before, int steps_before);
    if (agc_held_in_window == held_before)
      rearm_fail($sformatf("%s: no AGC sample with a step to make fell inside the window", where));
    if (agc_steps == steps_before) rearm_fail($sformatf("%s: the AGC did not step after the window", where));
    $display("[%0d] %s: %0d AGC steps held inside the window, %0d made after it", cyc, where,
             agc_held_in_window - held_before, agc_steps - steps_before);
  endtask

  // AGC_HIGH 0 and AGC_LOW 1: a tone steps the gains down and noise steps them up
  task automatic agc_both_ways(output int agc_before);
    int first;
    agc_before = model.reg_agc;
    write_at_sample(ADDR_AGC, 32'h0001, first);
  endtask

  // a tone whose plateau is still up when the window completes
  task automatic rearm_inside_up();
    int t, p, detects_before, below, first, agc_before, held_before, steps_before;
    longint end_cycle, below_cycle;
    agc_both_ways(agc_before);
    detects_before = port_detects;
    t = tone_burst(300, 3200, 70000.0);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, "tone ended inside a window");
    p = model.packets - 1;
    held_before = agc_held_in_window;
    end_inside(p, end_cycle);
    wait_cycles(100);
    expect_status(1, 0, "while the window after fft_end completes");
    threshold_up(below, -1);
    below_cycle = last_strobe;
    wait_cycles(60);
    threshold_back();
    expect_status(1, 0, "after a sample below the threshold inside the window");
    steps_before = agc_steps;
    poll_status(300);
    if (window_end_cycle - below_cycle < REARM)
      rearm_fail("bench: the sample below the threshold came less than 30 cycles before the window's last word");
    check_status_around("plateau up", end_cycle, 1);
    end_after_windows(t);
    wait_samples(150);
    expect_status(0, 1, "on the plateau after the window completed");
    if (port_detects != detects_before + 1) rearm_fail("plateau up: detected again on the running plateau");
    expect_agc("plateau up", held_before, steps_before);
    threshold_up(below, -1);
    threshold_back();
    wait_samples(10);
    expect_status(0, 0, "after one sample below the threshold");
    expect_detection_at(detects_before + 1, below + plateau_length(), "plateau after the window completed");
    settle();
    expect_words("plateau after the window completed");
    write_at_sample(ADDR_AGC, agc_before, first);
  endtask

  // a tone that has fallen long before the end, then a new STF
  task automatic rearm_inside_fallen();
    int t, second, p, detects_before, first, agc_before, held_before, steps_before;
    longint end_cycle;
    agc_both_ways(agc_before);
    detects_before = port_detects;
    t = tone_burst(300, 600, -50000.0);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, "short tone ended inside a window");
    p = model.packets - 1;
    held_before = agc_held_in_window;
    end_inside(p, end_cycle);
    wait_cycles(100);
    expect_status(1, 0, "while the window after fft_end completes, plateau fallen");
    steps_before = agc_steps;
    poll_status(300);
    check_status_around("plateau fallen", end_cycle, 0);
    wait_samples(150);
    expect_status(0, 0, "after the window completed, plateau fallen");
    expect_agc("plateau fallen", held_before, steps_before);
    second = add_burst(200, 1000, 900.0, -1);
    end_after_windows(second);
    wait_restored(detects_before + 1, "new STF after the window completed");
    p = model.packets - 1;
    if (port_detects != detects_before + 2) rearm_fail("new STF: not one detection after the window completed");
    if (pk_tx[p] != second) rearm_fail($sformatf("new STF: detection at sample %0d is not on the new STF", model.pk_d[p]));
    if (model.pk_d[p] - pk_restart[p] != plateau_length())
      rearm_fail($sformatf("new STF: detection %0d samples after the plateau restarted", model.pk_d[p] - pk_restart[p]));
    else $display("[%0d] new STF: plateau restarted after sample %0d, detection at sample %0d", cyc, pk_restart[p], model.pk_d[p]);
    settle();
    expect_words("new STF after the window completed");
    write_at_sample(ADDR_AGC, agc_before, first);
  endtask

  task automatic test_rearm();
    string part;
    void'($value$plusargs("part=%s", rearm_parts));
    cycle_limit = 1000000;
    configure_common();
    expect_all_detected = 1;
    for (int i = 0; i < rearm_parts.len(); i++) begin
      part = rearm_parts.substr(i, i);
      $display("[%0d] rearm part %s", cyc, part);
      case (part)
        "a": rearm_tone();
        "b": rearm_plateau();
        "c": rearm_reset();
        "d": rearm_enable();
        "e": rearm_window();
        "f": rearm_settings();
        "g": rearm_inside_up();
        "h": rearm_inside_fallen();
        default: rearm_fail({"unknown part ", part});
      endcase
    end
    check_counters();
    axi_check(ADDR_STATUS);
  endtask

  // the detection wait turned off by CTRL.REARM_OFF

  localparam int END_LEAD = 40;

  task automatic expect_ctrl(int value, string where);
    int data;
    if (model.reg_ctrl != value)
      rearm_fail($sformatf("bench: the model holds CTRL %h %s, expected %h", model.reg_ctrl, where, value));
    axi_read(ADDR_CTRL, data);
    if (data !== value) rearm_fail($sformatf("CTRL reads %h %s, expected %h", data, where, value));
  endtask

  // every CTRL write holds the DFE, so that DETECT_EN and AGC_EN change between two samples
  task automatic ctrl_write(int data, int strobe = 4'hF);
    axi_write(ADDR_CTRL, data, strobe, 1);
  endtask

  // a CTRL write with a STATUS read accepted follow axi_clk cycles after it
  task automatic write_with_read(int data, int follow);
    rd_addr = ADDR_STATUS;
    rd_check = 0;
    rd_status = 0;
    rd_mask = 0;
    rd_done = 0;
    follow_read = follow;
    ctrl_write(data);
    wait (rd_done);
    if (rd_handshake != wr_handshake + 2 * follow)
      rearm_fail($sformatf("bench: the STATUS read was accepted %0d cycles after the CTRL write, not %0d",
                           rd_handshake - wr_handshake, 2 * follow));
  endtask

  // the DFE waits after the next strobe; returns that sample
  task automatic hold_at_strobe(output int last);
    hold_after_strobe = 1;
    wait (!hold_after_strobe);
    @(posedge core_clk);
    last = model.n - 1;
  endtask

  // The packet ends END_LEAD cycles after a strobe while the DFE waits, so that no sample falls
  // in the 30 cycles before the end, where its count is free. Returns the last sample before it.
  task automatic held_end(output int last);
    longint target;
    end_lead = END_LEAD;
    hold_at_strobe(last);
    target = last_strobe + END_LEAD;
    while (cyc <= target) @(posedge core_clk);
    if (last_end_cycle != target || !model.idle)
      rearm_fail($sformatf("bench: the packet did not end at cycle %0d", target));
    dfe_hold = 0;
  endtask

  task automatic check_end_placed(string where);
    if (end_placed != wr_handshake - 1 || last_end_cycle != end_placed)
      rearm_fail($sformatf("bench: %s: end at cycle %0d, the write handshake began at cycle %0d", where, last_end_cycle,
                           wr_handshake - 1));
  endtask

  // STATUS read back to back until the next detection
  task automatic poll_no_rearm(int detects, string where);
    int data, reads, high;
    longint first_high;
    reads = 0;
    high = 0;
    first_high = -1;
    while (port_detects <= detects && reads < 2000) begin
      axi_read(ADDR_STATUS, data);
      reads++;
      if (data[3] !== 1'b0) begin
        if (high == 0) first_high = rd_handshake;
        high++;
      end
    end
    if (high > 0)
      rearm_fail($sformatf("%s: REARM high in %0d of %0d STATUS reads, the first at cycle %0d", where, high, reads, first_high));
    else
      $display("[%0d] %s: REARM low in all %0d STATUS reads up to the detection", cyc, where, reads);
  endtask

  task automatic expect_no_detection(int detects_before, string where);
    if (port_detects != detects_before)
      rearm_fail($sformatf("%s: %0d detections on the running plateau, expected none", where, port_detects - detects_before));
  endtask

  // the wait holds on the running plateau until one sample falls below the threshold
  task automatic expect_wait(int detects_before, string where);
    int below;
    wait_samples(plateau_length() + 20);
    expect_status(0, 1, {"on the plateau ", where});
    expect_no_detection(detects_before, where);
    threshold_up(below, -1);
    threshold_back();
    wait_samples(10);
    expect_status(0, 0, {"after one sample below the threshold ", where});
    expect_detection_at(detects_before, below + plateau_length(), {"one sample below the threshold ", where});
  endtask

  // a tone whose plateau outlasts the packet it starts, 100 samples into that packet
  task automatic off_tone(real frequency, output int t);
    int detects_before;
    detects_before = port_detects;
    t = tone_burst(300, 1000, frequency);
    end_after_windows(t);
    wait_restored(detects_before, "tone");
    wait_samples(100);
  endtask

  task automatic finish_tone(string where);
    settle();
    expect_words(where);
  endtask

  // a reset alone, and a CTRL read whose valid rises in the first cycle of the open port
  task automatic reset_with_read(string name, bit core, int expected);
    rd_addr = ADDR_CTRL;
    rd_check = 0;
    rd_status = 0;
    rd_mask = 0;
    rd_done = 0;
    read_at_reopen = 1;
    if (core) core_reset_pulse(3 + random_below(4), random_below(2));
    else axi_reset_pulse(3);
    wait (rd_done);
    if (rd_value !== expected)
      rearm_fail($sformatf("CTRL reads %h in the first open cycle after the %s, expected %h", rd_value, name, expected));
    if (rd_handshake != reopen_cycle + 2)
      rearm_fail($sformatf("%s: the read from the first open cycle was accepted %0d cycles after the port opened, not 2",
                           name, rd_handshake - reopen_cycle));
    else
      $display("[%0d] %s: CTRL read from the first open cycle accepted in the next cycle, %h", cyc, name, rd_value);
  endtask

  task automatic off_registers();
    expect_ctrl(32'h3, "after reset");
    ctrl_write(32'h7);
    expect_ctrl(32'h7, "after writing 0x7");
    ctrl_write(32'hFFFFFFFF);
    expect_ctrl(32'h7, "after writing 0xFFFFFFFF");
    ctrl_write(32'h0, 4'b1110);
    expect_ctrl(32'h7, "after writing 0 with axi_wstrb[0] low");
    ctrl_write(32'hFFFFFF04, 4'b0001);
    expect_ctrl(32'h4, "after writing 0x04 to byte 0 alone");
    for (int b = 1; b < 4; b++) begin
      ctrl_write(32'hFFFFFFFB, 4'(1 << b));
      expect_ctrl(32'h4, $sformatf("after writing byte %0d alone", b));
    end
    ctrl_write(32'h00000003, 4'b0001);
    expect_ctrl(32'h3, "after writing 0x03 to byte 0 alone");
    ctrl_write(32'h5);
    expect_ctrl(32'h5, "after writing 0x5");
    ctrl_write(32'h3);
    expect_ctrl(32'h3, "after writing 0x3");
  endtask

  task automatic off_plateau_set();
    int t, last, detects_before;
    ctrl_write(32'h7);
    off_tone(35000.0, t);
    detects_before = port_detects;
    fork
      held_end(last);
      poll_no_rearm(detects_before, "REARM_OFF set at the end");
    join
    expect_detection_at(detects_before, last + plateau_length(), "REARM_OFF set at the end");
    finish_tone("REARM_OFF set at the end");
  endtask

  task automatic off_plateau_clear();
    int t, last, detects_before;
    ctrl_write(32'h3);
    off_tone(-45000.0, t);
    detects_before = port_detects;
    held_end(last);
    expect_wait(detects_before, "after an end with REARM_OFF clear");
    finish_tone("REARM_OFF clear at the end");
  endtask

  task automatic off_write_in_wait();
    int t, last, detects_before;
    off_tone(20000.0, t);
    detects_before = port_detects;
    held_end(last);
    wait_samples(20);
    expect_status(0, 1, "in the wait before REARM_OFF is set");
    write_with_read(32'h7, 1);
    if (rd_value[3] !== 1'b0 || rd_value[1] !== 1'b0)
      rearm_fail($sformatf("STATUS %h in the fourth cycle of the handshake that set REARM_OFF in a wait, BUSY and REARM 0 expected",
                           rd_value));
    expect_no_detection(detects_before, "REARM_OFF set in the wait");
    expect_detection_at(detects_before, write_sample + plateau_length() - 1, "REARM_OFF set in the wait");
    finish_tone("REARM_OFF set in the wait");
  endtask

  // the first axi_clk step at least lead cycles ahead, where a write can be started
  function automatic longint next_axi_step(int lead);
    longint step_cycle;
    step_cycle = last_axi_step;
    while (step_cycle < cyc + lead) step_cycle += 2;
    return step_cycle;
  endfunction

  // A CTRL write started in a planned cycle, with its handshake beginning one cycle later.
  // The end comes shift cycles after that, so a negative shift puts it before the write.
  task automatic write_with_end(int data, int shift, bit read_at_handshake);
    longint activate;
    activate = next_axi_step(int'(last_strobe + SETTLE + 8 - cyc));
    write_activate_at = activate;
    end_at = activate + 1 + shift;
    end_placed = end_at;
    if (read_at_handshake) write_with_read(data, 0);
    else ctrl_write(data);
    if (end_placed != wr_handshake - 1 + shift || last_end_cycle != end_placed)
      rearm_fail($sformatf("bench: end at cycle %0d, %0d cycles after the write handshake began at cycle %0d, not %0d",
                           last_end_cycle, last_end_cycle - (wr_handshake - 1), wr_handshake - 1, shift));
  endtask

  // a 1 with the end: no wait, or one that is over by the fourth cycle of the handshake
  task automatic set_near_end(int shift);
    int t, last, detects_before;
    string where;
    where = $sformatf("REARM_OFF set, end %0d cycles from the handshake", shift);
    ctrl_write(32'h3);
    off_tone(50000.0 - 3000.0 * shift, t);
    detects_before = port_detects;
    hold_at_strobe(last);
    write_with_end(32'h7, shift, 1);
    if (rd_value[3] !== 1'b0 && rd_value[3] !== 1'b1) rearm_fail($sformatf("%s: STATUS.REARM unknown at the handshake", where));
    $display("[%0d] %s: STATUS %h at the handshake", cyc, where, rd_value);
    wait_cycles(8);
    expect_status(0, 0, {"after ", where});
    dfe_hold = 0;
    expect_detection_at(detects_before, last + plateau_length(), where);
    finish_tone(where);
  endtask

  // A 0 with the end: a wait by the new value, or none by the old. An end before the
  // handshake has no choice, because a 0 written while idle starts no wait.
  task automatic clear_near_end(int shift);
    int t, last, detects_before, data;
    string where;
    where = $sformatf("REARM_OFF cleared, end %0d cycles from the handshake", shift);
    ctrl_write(32'h7);
    off_tone(-25000.0 + 3000.0 * shift, t);
    detects_before = port_detects;
    hold_at_strobe(last);
    write_with_end(32'h3, shift, 0);
    if (model.wait_unsure != (shift >= 0))
      rearm_fail($sformatf("bench: %s: the model %s the start of the wait open", where, model.wait_unsure ? "left" : "did not leave"));
    wait_cycles(8);
    axi_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) rearm_fail($sformatf("STATUS %h %s, BUSY 0 expected", data, where));
    if (data[3] !== 1'b0 && data[3] !== 1'b1) rearm_fail($sformatf("STATUS.REARM unknown %s", where));
    if (model.wait_unsure) begin
      model.resolve_wait_start(data[3] === 1'b1);
      if (data[3] === 1'b1) new_zero_waits++;
      if (data[3]) $display("[%0d] %s: the new 0 started a wait", cyc, where);
      else $display("[%0d] %s: the old 1 kept the wait off", cyc, where);
    end else if (data[3] !== 1'b0) begin
      rearm_fail($sformatf("STATUS %h %s, REARM 0 expected", data, where));
    end
    dfe_hold = 0;
    if (model.waiting) expect_wait(detects_before, {"after ", where});
    else expect_detection_at(detects_before, last + plateau_length(), {where, ", no wait"});
    finish_tone(where);
  endtask

  task automatic off_write_at_end();
    int met_before;
    met_before = ends_met_write;
    set_near_end(0);
    clear_near_end(0);
    if (ends_met_write != met_before + 2)
      rearm_fail($sformatf("bench: %0d ends met a REARM_OFF write, expected 2", ends_met_write - met_before));
  endtask

  task automatic off_end_shifts();
    int met_before, zero_waits, shifts[6];
    shifts = '{-3, -2, -1, 1, 2, 3};
    met_before = ends_met_write;
    zero_waits = new_zero_waits;
    foreach (shifts[i]) begin
      set_near_end(shifts[i]);
      clear_near_end(shifts[i]);
    end
    if (ends_met_write != met_before + 6)
      rearm_fail($sformatf("bench: %0d ends met a REARM_OFF write, expected 6", ends_met_write - met_before));
    $display("end shifts: the new 0 started a wait in %0d of 3 ends after the handshake", new_zero_waits - zero_waits);
  endtask

  task automatic off_write_in_packet();
    int t, last, detects_before;
    ctrl_write(32'h7);
    off_tone(15000.0, t);
    detects_before = port_detects;
    ctrl_write(32'h3);
    if (model.idle) rearm_fail("bench: REARM_OFF was not cleared during a packet");
    wait_samples(20);
    held_end(last);
    expect_wait(detects_before, "after REARM_OFF was cleared in the packet");
    finish_tone("REARM_OFF cleared in the packet");
  endtask

  task automatic off_write_idle();
    int t, last, detects_before;
    ctrl_write(32'h7);
    off_tone(-60000.0, t);
    detects_before = port_detects;
    held_end(last);
    wait_samples(5);
    ctrl_write(32'h3);
    if (model.armed_count == 0 || model.armed_count >= plateau_length())
      rearm_fail("bench: REARM_OFF was not cleared while the plateau counted");
    expect_status(0, 0, "after REARM_OFF was cleared while idle");
    expect_detection_at(detects_before, last + plateau_length(), "REARM_OFF cleared while idle");
    wait_samples(100);
    detects_before = port_detects;
    held_end(last);
    expect_wait(detects_before, "at the next end");
    finish_tone("REARM_OFF cleared while idle");
  endtask

  task automatic off_axi_reset();
    int t, last, detects_before;
    ctrl_write(32'h7);
    dfe_hold = 1;
    wait_cycles(SETTLE);
    reset_with_read("AXI reset", 0, 32'h3);
    dfe_hold = 0;
    configure_common();
    off_tone(40000.0, t);
    detects_before = port_detects;
    held_end(last);
    wait_samples(20);
    expect_status(0, 1, "at the first end after the AXI reset");
    dfe_hold = 1;
    wait_cycles(SETTLE);
    reset_with_read("AXI reset in a wait", 0, 32'h3);
    dfe_hold = 0;
    configure_common();
    expect_wait(detects_before, "after an AXI reset in the wait");
    finish_tone("AXI reset in the wait");
  endtask

  task automatic off_core_reset();
    int t, last, detects_before;
    ctrl_write(32'h3);
    off_tone(-15000.0, t);
    held_end(last);
    wait_samples(20);
    expect_status(0, 1, "before a core reset");
    detects_before = port_detects;
    core_reset_pulse(3 + random_below(4), random_below(2));
    wait (core_sync[CORE_STAGES-1]);
    wait_cycles(8);
    expect_status(0, 0, "after a core reset in the wait");
    // the plateau counts from sample 128, the first full window after the reset
    expect_detection_at(detects_before, 127 + plateau_length(), "tone after the core reset");
    finish_tone("tone after the core reset");

    ctrl_write(32'h7);
    reset_with_read("core reset", 1, 32'h7);
    off_tone(55000.0, t);
    detects_before = port_detects;
    fork
      held_end(last);
      poll_no_rearm(detects_before, "REARM_OFF kept over a core reset");
    join
    expect_detection_at(detects_before, last + plateau_length(), "REARM_OFF kept over a core reset");
    finish_tone("REARM_OFF kept over a core reset");
    ctrl_write(32'h3);
  endtask

  // A CTRL write whose handshake begins in cycle h, and a reset of minimum length whose port
  // falls in cycle h + offset, with the DFE running. A write that the AXI reset keeps out of
  // the closed port is withdrawn, as a master in that reset would do. Returns the CTRL value
  // read in the first open cycle.
  task automatic write_against_reset(int data, bit core, int offset, output int ctrl);
    longint activate;
    int old_value;
    string outcome;
    old_value = model.reg_ctrl;
    activate = next_axi_step(12);
    write_activate_at = activate;
    reset_core = core;
    reset_fall_at = activate + 1 + offset;
    drop_in_axi_reset = !core;
    write_dropped = 0;
    write_in_reset = 0;
    wr_addr = ADDR_CTRL;
    wr_data = data;
    wr_strb = 4'hF;
    wr_sync = 0;
    wr_done = 0;
    wr_request = 1;
    rd_addr = ADDR_CTRL;
    rd_check = 0;
    rd_status = 0;
    rd_mask = 0;
    rd_done = 0;

    // the AXI master is in reset with the port, so its read starts in the first open cycle;
    // a core reset alone leaves the master running, and its read waits through the reset
    if (core) begin
      wait (!axi_open);
      rd_request = 1;
    end else begin
      read_at_reopen = 1;
    end
    wait (rd_done && wr_done);
    drop_in_axi_reset = 0;
    ctrl = rd_value;

    if (!write_dropped && wr_activated != activate)
      rearm_fail($sformatf("bench: the write placed at cycle %0d started at %0d", activate, wr_activated));
    // a read waiting through a core reset is taken in the first open cycle itself
    if (rd_handshake != reopen_cycle + (core ? 0 : 2))
      rearm_fail($sformatf("CTRL read accepted %0d cycles after the port opened, not %0d", rd_handshake - reopen_cycle,
                           core ? 0 : 2));
    if (core) begin
      if (wr_handshake < reopen_cycle) old_value = data;
      if (ctrl !== old_value)
        rearm_fail($sformatf("CTRL reads %h in the first open cycle after a core reset %0d cycles from a write of %h, expected %h",
                             ctrl, offset, data, old_value));
    end else if (ctrl !== 32'h3) begin
      rearm_fail($sformatf("CTRL reads %h in the first open cycle after an AXI reset %0d cycles from a write of %h, expected 3",
                           ctrl, offset, data));
    end
    if (write_dropped) outcome = "write withdrawn";
    else if (write_in_reset) outcome = "handshake in the reset";
    else if (wr_handshake < reopen_cycle) outcome = "write taken before the close";
    else outcome = "write taken in the first open cycle";
    if (!core && !write_dropped && !write_in_reset && wr_handshake + 1 == axi_reset_cycle)
      outcome = {outcome, ", the register file entering reset at the edge that writes it"};
    $display("[%0d] %s reset %0d cycles from the CTRL write of %h: %s, CTRL %h", cyc, core ? "core" : "AXI", offset, data,
             outcome, ctrl);
    wait_cycles(8);
  endtask

  // REARM_OFF written 1 in a wait and met by the AXI reset. A write that reached the core ends
  // the wait. One whose handshake ends at the edge at which the register file enters reset may
  // reach it or not, and STATUS shows which.
  task automatic axi_reset_set(int offset);
    int t, last, detects_before, ctrl, data, below;
    bit free_outcome;
    string where;
    where = $sformatf("AXI reset %0d cycles from a write of 1 in a wait", offset);
    ctrl_write(32'h3);
    off_tone(30000.0 + 1000.0 * offset, t);
    detects_before = port_detects;
    held_end(last);
    wait_samples(20);
    expect_status(0, 1, {"before the ", where});
    write_against_reset(32'h7, 0, offset, ctrl);
    free_outcome = !write_dropped && !write_in_reset && wr_handshake + 1 == axi_reset_cycle;
    axi_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0 || (data[3] !== 1'b0 && data[3] !== 1'b1))
      rearm_fail($sformatf("STATUS %h after the %s", data, where));
    if (free_outcome && data[3] === 1'b0 && model.rearm()) begin
      model.use_rearm_off(1, wr_handshake - 1);
      model.use_rearm_off(0, cyc);
    end
    if (data[3] !== model.rearm())
      rearm_fail($sformatf("STATUS %h after the %s, REARM %0b expected", data, where, model.rearm()));
    if (data[3]) $display("[%0d] %s: the wait goes on", cyc, where);
    else $display("[%0d] %s: the wait ended", cyc, where);
    threshold_up(below, -1);
    threshold_back();
    expect_detection_at(detects_before, below + plateau_length(), {"one sample below the threshold after the ", where});
    wait_samples(100);
    detects_before = port_detects;
    held_end(last);
    expect_wait(detects_before, {"at the end after the ", where});
    finish_tone(where);
  endtask

  // REARM_OFF written 0 while the plateau counts after an end with the field set
  task automatic axi_reset_clear(int offset);
    int t, last, detects_before, ctrl;
    string where;
    where = $sformatf("AXI reset %0d cycles from a write of 0 while idle", offset);
    ctrl_write(32'h7);
    off_tone(-30000.0 - 1000.0 * offset, t);
    detects_before = port_detects;
    held_end(last);
    wait_samples(5);
    write_against_reset(32'h3, 0, offset, ctrl);
    expect_status(0, 0, {"after the ", where});
    expect_detection_at(detects_before, last + plateau_length(), where);
    wait_samples(100);
    detects_before = port_detects;
    held_end(last);
    expect_wait(detects_before, {"at the end after the ", where});
    finish_tone(where);
  endtask

  task automatic off_axi_reset_write();
    // the reset values of the other registers are set first, so the reset changes only CTRL
    set_gains(32'h10101010);
    for (int offset = -3; offset <= 4; offset++) begin
      axi_reset_set(offset);
      axi_reset_clear(offset);
    end
    configure_common();
  endtask

  // REARM_OFF written 1 in a wait and met by a core reset, which ends the wait in any case
  task automatic core_reset_set(int offset);
    int t, last, detects_before, ctrl;
    string where;
    where = $sformatf("core reset %0d cycles from a write of 1 in a wait", offset);
    ctrl_write(32'h3);
    off_tone(20000.0 + 1000.0 * offset, t);
    held_end(last);
    wait_samples(20);
    expect_status(0, 1, {"before the ", where});
    detects_before = port_detects;
    write_against_reset(32'h7, 1, offset, ctrl);
    expect_status(0, 0, {"after the ", where});
    expect_ctrl(32'h7, {"after the ", where});
    expect_detection_at(detects_before, 127 + plateau_length(), {"tone after the ", where});
    wait_samples(100);
    detects_before = port_detects;
    fork
      held_end(last);
      poll_no_rearm(detects_before, {"end after the ", where});
    join
    expect_detection_at(detects_before, last + plateau_length(), {"end after the ", where});
    finish_tone(where);
  endtask

  // REARM_OFF written 0 while the plateau counts after an end with the field set
  task automatic core_reset_clear(int offset);
    int t, last, detects_before, ctrl;
    string where;
    where = $sformatf("core reset %0d cycles from a write of 0 while idle", offset);
    ctrl_write(32'h7);
    off_tone(-20000.0 - 1000.0 * offset, t);
    held_end(last);
    wait_samples(5);
    detects_before = port_detects;
    write_against_reset(32'h3, 1, offset, ctrl);
    expect_status(0, 0, {"after the ", where});
    expect_ctrl(32'h3, {"after the ", where});
    expect_detection_at(detects_before, 127 + plateau_length(), {"tone after the ", where});
    wait_samples(100);
    detects_before = port_detects;
    held_end(last);
    expect_wait(detects_before, {"at the end after the ", where});
    finish_tone(where);
  endtask

  task automatic off_core_reset_write();
    for (int offset = -3; offset <= 4; offset++) begin
      core_reset_set(offset);
      core_reset_clear(offset);
    end
  endtask

  // The deadline abort follows the strobe that completes its slot count by a fixed number of
  // cycles. Both are learned from one timeout, with the DFE held after every strobe near it.
  task automatic learn_deadline();
    int t, last, aborts, waited;
    if (abort_latency >= 0) return;
    aborts = timeouts;
    t = tone_burst(250, 2900, 25000.0);
    tx_end_mode[t] = END_NONE;
    waited = 0;
    while (waited < 400000 && !(dec_p >= 0 && dec_sig_cycle >= 0 && dec_sig_slots >= 316)) begin
      @(posedge core_clk);
      waited++;
    end
    for (int i = 0; i < 8 && timeouts == aborts; i++) begin
      hold_at_strobe(last);
      wait_cycles(60);
      if (timeouts == aborts) dfe_hold = 0;
    end
    if (timeouts == aborts) begin
      rearm_fail("bench: no deadline abort to learn from");
    end else begin
      abort_latency = int'(last_abort_cycle - last_strobe);
      $display("[%0d] deadline abort at slot %0d, %0d cycles after its strobe", cyc, timeout_slots, abort_latency);
    end
    dfe_hold = 0;
    end_after_windows(t);
    settle();
  endtask

  // REARM_OFF written with its handshake beginning shift cycles before a deadline abort. The
  // abort's own sample is above the threshold, so a wait that starts goes on, and the sample
  // after the abort is made to fall below it, because the count of the abort's sample is free.
  task automatic write_at_abort(int data, int shift);
    int t, detects_before, aborts, waited, status, below;
    longint activate;
    string where;
    where = $sformatf("REARM_OFF written %0d, deadline abort %0d cycles from the handshake", data[2], shift);
    ctrl_write(data[2] ? 32'h3 : 32'h7);
    detects_before = port_detects;
    aborts = timeouts;
    t = tone_burst(250, 2900, 10000.0 + 4000.0 * shift + 2000.0 * data[2]);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, where);
    waited = 0;
    while (waited < 400000 && !(dec_p >= 0 && dec_sig_cycle >= 0 && dec_sig_slots >= timeout_slots - 1)) begin
      @(posedge core_clk);
      waited++;
    end
    dfe_hold = 1;
    wait_cycles(SETTLE);

    activate = next_axi_step(abort_latency + 8);
    write_activate_at = activate;
    strobe_release_at = activate + 1 + shift - abort_latency;
    wr_addr = ADDR_CTRL;
    wr_data = data;
    wr_strb = 4'hF;
    wr_sync = 0;
    wr_done = 0;
    wr_request = 1;
    wait (wr_done);
    waited = 0;
    while (waited < 100 && timeouts == aborts) begin
      @(posedge core_clk);
      waited++;
    end
    if (timeouts == aborts) rearm_fail($sformatf("%s: no deadline abort", where));
    else if (last_abort_cycle - (wr_handshake - 1) != shift)
      rearm_fail($sformatf("bench: %s: the abort came %0d cycles from the handshake", where, last_abort_cycle - (wr_handshake - 1)));
    end_after_windows(t);
    wait_cycles(8);

    axi_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0 || (status[3] !== 1'b0 && status[3] !== 1'b1))
      rearm_fail($sformatf("STATUS %h after the %s", status, where));
    if (model.wait_unsure) begin
      model.resolve_wait_start(status[3] === 1'b1);
      if (status[3] === 1'b1) new_zero_waits++;
      if (status[3]) $display("[%0d] %s: the new 0 started a wait", cyc, where);
      else $display("[%0d] %s: the old 1 kept the wait off", cyc, where);
    end else if (data[2] == 1'b0) begin
      rearm_fail($sformatf("bench: %s: the model did not leave the start of the wait open", where));
    end else if (status[3] !== 1'b0) begin
      rearm_fail($sformatf("STATUS %h after the %s, REARM 0 expected", status, where));
    end
    if (model.waiting) begin
      dfe_hold = 0;
      expect_wait(detects_before + 1, {"after the ", where});
    end else begin
      // the write that lowers the threshold holds the DFE in place of the abort's hold
      dfe_write_release = NEVER;
      dfe_hold = 0;
      threshold_up(below, -1);
      threshold_back();
      expect_detection_at(detects_before + 1, below + plateau_length(), {"one sample below the threshold after the ", where});
    end
    // the packet that follows ends with a wait, so the tone gives no more packets
    if (data[2]) ctrl_write(32'h3);
    settle();
  endtask

  task automatic off_write_at_abort();
    int zero_waits;
    learn_deadline();
    zero_waits = new_zero_waits;
    for (int shift = 0; shift < 4; shift++) begin
      write_at_abort(32'h7, shift);
      write_at_abort(32'h3, shift);
    end
    $display("abort: the new 0 started a wait in %0d of 4 aborts", new_zero_waits - zero_waits);
  endtask

  task automatic test_rearm_off();
    string part;
    void'($value$plusargs("part=%s", off_parts));
    cycle_limit = 8000000;
    configure_common();
    expect_all_detected = 1;
    for (int i = 0; i < off_parts.len(); i++) begin
      part = off_parts.substr(i, i);
      $display("[%0d] rearm_off part %s", cyc, part);
      case (part)
        "a": off_registers();
        "b": off_plateau_set();
        "c": off_plateau_clear();
        "d": off_write_in_wait();
        "e": off_write_at_end();
        "f": off_write_in_packet();
        "g": off_write_idle();
        "h": off_axi_reset();
        "i": off_core_reset();
        "j": off_axi_reset_write();
        "k": off_core_reset_write();
        "l": off_write_at_abort();
        "m": off_end_shifts();
        default: rearm_fail({"unknown part ", part});
      endcase
    end
    check_counters();
    axi_check(ADDR_CTRL);
    axi_check(ADDR_STATUS);
  endtask

  // release 4.1's defects, each checked at the ports

  // A failed case can leave the design and the model apart, so its stimulus is cut short and
  // both start again from a core reset.
  task automatic recover(int errors_before, string where);
    if (errors + model.errors == errors_before) return;
    $display("[%0d] %s failed: core reset before the next case", cyc, where);
    if (gen_in_packet) tx_length[gen_tx] = gen_pos + 1;
    end_at = -1;
    end_lead = -1;
    hold_at_detect = 0;
    end_after_detect = -1;
    dfe_hold = 0;
    core_reset_pulse(4, 0);
    wait (core_sync[CORE_STAGES-1]);
    wait_cycles(600);
  endtask

  localparam int DEADLINE_MODE = 0;
  localparam int DEADLINE_NONE = 1;
  localparam int DEADLINE_LATE = 2;
  localparam int DEADLINE_END = 3;

  // one packet whose last SIG word is taken take cycles after a strobe
  task automatic deadline_case(int take, int kind, real cfo, int station);
    int t, p, aborts, timeouts_read, ends_read, timeouts_after, ends_after, errors_before;
    string where;
    string kinds[4];
    kinds = '{"mode in the cycle of the 320th strobe", "no mode and no end", "mode one cycle after the 320th strobe",
              "fft_end in the cycle of the 320th strobe"};
    where = $sformatf("deadline, last SIG word taken %0d cycles after a strobe, %s", take, kinds[kind]);
    errors_before = errors + model.errors;
    read_counter(ADDR_CNT_TMO, timeouts_read);
    read_counter(ADDR_CNT_END, ends_read);
    aborts = timeouts;
    t = add_packet(200, 3, kind == DEADLINE_MODE, cfo, station);
    tx_gi_delay[t] = -1;
    tx_gi_symbol[t] = 5;
    tx_gi_short[t] = (kind == DEADLINE_MODE);
    tx_sig_take[t] = take;
    case (kind)
      DEADLINE_MODE: tx_deadline_gi[t] = 0;
      DEADLINE_NONE: tx_end_mode[t] = END_NONE;
      DEADLINE_LATE: tx_deadline_gi[t] = 1;
      default: begin
        tx_deadline_end[t] = 1;
        tx_end_mode[t] = END_NONE;
      end
    endcase
    if (kind != DEADLINE_MODE) tx_accept_delay[t] = -1;
    wait_sent();
    p = -1;
    for (int q = 0; q < model.packets; q++) if (pk_tx[q] == t) p = q;
    if (p < 0) begin
      rearm_fail($sformatf("bench: %s: the packet was not detected", where));
      return;
    end
    if (sig_take_phase != take)
      rearm_fail($sformatf("bench: %s: the last SIG word was taken %0d cycles after a strobe", where, sig_take_phase));
    read_counter(ADDR_CNT_TMO, timeouts_after);
    read_counter(ADDR_CNT_END, ends_after);
    if (kind == DEADLINE_MODE || kind == DEADLINE_END) begin
      if (timeouts != aborts || timeouts_after != timeouts_read)
        rearm_fail($sformatf("%s: packet aborted at the deadline, CNT_TMO %0d to %0d", where, timeouts_read, timeouts_after));
      if (kind == DEADLINE_MODE && (pk_lost[p] != 0 || pk_matched[p] != 7 * 256))
        rearm_fail($sformatf("%s: %0d of %0d words equal to the model, the mode must take effect", where, pk_matched[p], 7 * 256));
      if (kind == DEADLINE_END && ends_after != ((ends_read + 1) & 16'hFFFF))
        rearm_fail($sformatf("%s: CNT_END %0d to %0d, the end must win", where, ends_read, ends_after));
      if (kind == DEADLINE_MODE && deadline_gi_cycle != deadline_strobe[1])
        rearm_fail($sformatf("bench: %s: the mode was not placed on the 320th strobe", where));
    end else begin
      if (timeouts != aborts + 1 || timeouts_after != ((timeouts_read + 1) & 16'hFFFF))
        rearm_fail($sformatf("%s: %0d timeout aborts, CNT_TMO %0d to %0d, one expected", where, timeouts - aborts, timeouts_read,
                             timeouts_after));
      if (kind == DEADLINE_LATE && deadline_gi_cycle >= 0 && deadline_gi_cycle != deadline_strobe[1] + 1)
        rearm_fail($sformatf("bench: %s: the mode was not placed after the 320th strobe", where));
    end
    $display("[%0d] %s: take %0d, strobes 319 and 320 at %0d and %0d, mode at %0d, abort at %0d (slot %0d)", cyc, where,
             sig_take_phase, deadline_strobe[0], deadline_strobe[1], deadline_gi_cycle, deadline_abort_cycle,
             deadline_abort_slots);
    recover(errors_before, where);
  endtask

  task automatic defect_deadline();
    int takes[6];
    int stations[4];
    takes = '{0, 1, 2, 3, 4, 9};
    stations = '{STATION_B1_A, STATION_B0_A, STATION_B1_B, STATION_B0_B};
    deadline_strict = 1;
    foreach (takes[i]) begin
      deadline_case(takes[i], DEADLINE_MODE, 1500.0 - 500.0 * i, stations[i % 4]);
      deadline_case(takes[i], DEADLINE_NONE, -2000.0 + 400.0 * i, stations[(i + 1) % 4]);
      deadline_case(takes[i], DEADLINE_LATE, 800.0 * i - 2500.0, stations[(i + 2) % 4]);
      if (takes[i] == 0 || takes[i] == 9) deadline_case(takes[i], DEADLINE_END, 300.0 * i, stations[(i + 3) % 4]);
    end
    deadline_strict = 0;
  endtask

  // The DFE waits after the detected sample and the packet ends 10 cycles after mac_detect, so no
  // sample is evaluated while the receiver is busy. The next detection must come at the PLATEAU-th
  // sample after the end, or after the write of 1 that ends the wait.
  task automatic quick_end(string where, bit set_after, real frequency);
    int t, a, d, first, expected, detects_before, waited, errors_before;
    longint detect_cycle;
    errors_before = errors + model.errors;
    detects_before = port_detects;
    t = tone_burst(300, 700, frequency);
    tx_end_mode[t] = END_NONE;
    hold_at_detect = 1;
    end_after_detect = 10;
    wait_restored(detects_before, where);
    a = model.packets - 1;
    d = model.pk_d[a];
    detect_cycle = pk_detect_cycle[a];
    while (cyc <= detect_cycle + 12) @(posedge core_clk);
    if (last_end_cycle != detect_cycle + 10 || !model.idle || model.n != d + 1)
      rearm_fail($sformatf("bench: %s: the packet did not end 10 cycles after mac_detect with the DFE held after sample %0d", where, d));
    first = d + 1;
    if (set_after) begin
      ctrl_write(32'h7);
      first = write_sample;
    end
    dfe_hold = 0;
    expected = first + plateau_length() - 1;
    waited = 0;
    while (port_detects == detects_before + 1 && model.n <= expected + 2 && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    if (port_detects == detects_before + 1) begin
      rearm_fail($sformatf("%s: no mac_detect up to sample %0d", where, model.n - 1));
    end else if (port_detect_sample != expected) begin
      rearm_fail($sformatf("%s: the detection after the end of sample %0d's packet is at sample %0d, expected %0d (PLATEAU %0d counted from the first sample after the end)",
                           where, d, port_detect_sample, expected, plateau_length()));
    end else begin
      $display("[%0d] %s: the detection after the end of sample %0d's packet is at sample %0d", cyc, where, d, expected);
      expect_detection_at(detects_before + 1, expected, where);
      ctrl_write(32'h3);
      end_after_windows(t);
      settle();
      expect_words(where);
    end
    recover(errors_before, where);
  endtask

  // Packet A ends lead cycles after the strobe of sample f while its playback runs through the
  // preamble, and the plateau detects again at once at a sample that the end left free. The DFE
  // strobes f + 1 spacing cycles after f, so that A's last read falls at a chosen cycle before
  // the end. Packet B must be played from its own first sample.
  task automatic late_detection(int lead, int spacing, real frequency, output int gap);
    int t, a, b, f, detects_before, errors_before;
    longint end_cycle, f_strobe;
    string where;
    where = $sformatf("REARM_OFF set, PLATEAU 1, end %0d cycles after a strobe and %0d after the next", lead, lead - spacing);
    errors_before = errors + model.errors;
    detects_before = port_detects;
    gap = -1;
    t = tone_burst(300, 500, frequency);
    tx_end_mode[t] = END_NONE;
    wait_restored(detects_before, {where, ", packet A"});
    a = model.packets - 1;
    wait_samples(80);
    end_lead = lead;
    hold_at_strobe(f);
    f_strobe = last_strobe;
    strobe_release_at = f_strobe + spacing;
    next_strobe = f_strobe + spacing;
    while (cyc <= f_strobe + spacing) @(posedge core_clk);
    dfe_hold = 0;
    while (cyc <= f_strobe + lead) @(posedge core_clk);
    end_cycle = last_end_cycle;
    if (end_cycle != f_strobe + lead || model.pk_words[a] != 0 || strobe_history[(f + 1) % 8] != f_strobe + spacing)
      rearm_fail($sformatf("bench: %s: packet A did not end in its preamble at cycle %0d with the next strobe at %0d", where,
                           f_strobe + lead, f_strobe + spacing));
    end_after_windows(t);
    wait_restored(detects_before + 1, {where, ", packet B"});
    b = model.packets - 1;
    if (port_detects == detects_before + 2 && b > a) begin
      gap = int'(pk_detect_cycle[b] - end_cycle);
      settle();
      if (pk_lost[b] != 0 || pk_matched[b] != 768)
        rearm_fail($sformatf("%s: packet B detected %0d cycles after the end at sample %0d: %0d of 768 words equal to the model, %0d differ (every packet is played from its own first sample)",
                             where, gap, model.pk_d[b], pk_matched[b], pk_lost[b]));
      else
        $display("[%0d] %s: packet B detected %0d cycles after the end at sample %0d, p0 %0d, 768 words equal", cyc, where, gap,
                 model.pk_d[b], model.pk_p0[b]);
    end
    recover(errors_before, where);
  endtask

  task automatic defect_late_detection();
    int leads[3];
    int spacings[4];
    int first, detect_before, gap, close, cases;
    leads = '{19, 20, 21};
    spacings = '{14, 15, 16, 17};
    detect_before = model.reg_detect;
    write_at_sample(ADDR_DETECT, (detect_before & ~32'hFF00) | (1 << 8), first);
    ctrl_write(32'h7);
    close = 0;
    cases = 0;
    foreach (leads[i])
      foreach (spacings[j]) begin
        late_detection(leads[i], spacings[j], 5000.0 + 1500.0 * cases, gap);
        if (gap >= 0 && gap <= 5) close++;
        cases++;
      end
    $display("[%0d] late detection: %0d of %0d packets B detected within 5 cycles of the end", cyc, close, cases);
    if (close == 0) rearm_fail("REARM_OFF set, PLATEAU 1: no detection came within 5 cycles of an end");
    ctrl_write(32'h3);
    write_at_sample(ADDR_DETECT, detect_before, first);
  endtask

  // A station's context is restored by a packet that ends in restore cycle 1, 2 or 3, after a
  // packet of another station has put another word in force. Cycle 4 must show the restored
  // word in mac_freq, as it shows the restored gains in dfe_gain.
  task automatic restore_end(int station, int other, int cycle);
    int t, p;
    string where;
    where = $sformatf("restore hit of station %h with fft_end in cycle %0d", station, cycle);
    t = add_burst(250, 340, 20000.0, other);
    tx_accept_delay[t] = -1;
    wait_sent();
    t = add_burst(250, 340, 6000.0 + 200.0 * cycle, station);
    tx_end_mode[t] = END_NONE;
    tx_accept_delay[t] = -1;
    wait_gap_start(t);
    end_after_detect = cycle;
    wait_sent();
    p = model.packets - 1;
    if (!model.pk_hit[p] || last_end_cycle != pk_detect_cycle[p] + cycle || ctx_freq_before === 16'(model.restore_freq)) begin
      rearm_fail($sformatf("bench: %s: hit %0b, end in cycle %0d, word in force %h, restored word %h", where, model.pk_hit[p],
                           last_end_cycle - pk_detect_cycle[p], ctx_freq_before, 16'(model.restore_freq)));
      return;
    end
    if (ctx_freq_seen !== 16'(model.restore_freq))
      rearm_fail($sformatf("%s: mac_freq %h in cycle 4, expected the restored word %h (%h was in force)", where, ctx_freq_seen,
                           16'(model.restore_freq), ctx_freq_before));
    if (ctx_gain_seen !== pack_gains(model.restore_gain))
      rearm_fail($sformatf("%s: dfe_gain %h in cycle 4, expected the restored gains %h", where, ctx_gain_seen,
                           pack_gains(model.restore_gain)));
    $display("[%0d] %s: cycle 4 shows word %h (was %h) and gains %h (were %h)", cyc, where, ctx_freq_seen, ctx_freq_before,
             ctx_gain_seen, ctx_gain_before);
  endtask

  task automatic defect_restore_end();
    int stations[2];
    int t;
    stations = '{13'h1C4, 13'h1C5};
    foreach (stations[b]) begin
      t = add_burst(250, 340, 6000.0, stations[b]);
      tx_accept_delay[t] = 6;
      wait_sent();
      for (int cycle = 1; cycle <= 3; cycle++) restore_end(stations[b], 13'h0D2, cycle);
    end
  endtask

  // Uncorrelated noise on I and Q of every antenna, registers at their reset values and the AGC
  // off. The normalized lag-64 correlation of such noise is near 0, so no level may detect.
  localparam int NOISE_SAMPLES = 5000;

  task automatic defect_noise();
    int first, detects_before, dgain_before, errors_before;
    real sigma_before, rms;
    string where;
    dgain_before = model.reg_dgain;
    sigma_before = noise_sigma;
    set_gains(32'h10101010);
    ctrl_write(32'h1);
    write_at_sample(ADDR_DETECT, 32'h00C03020, first);
    for (int level = 1; level <= 16; level++) begin
      where = $sformatf("noise at %0d LSB rms on I and Q of every antenna", level);
      errors_before = errors + model.errors;
      noise_sigma = level;
      wait_samples(2);
      detects_before = port_detects;
      noise_power = 0.0;
      noise_values = 0;
      wait_samples(NOISE_SAMPLES);
      rms = (noise_values > 0) ? $sqrt(noise_power / real'(noise_values)) : 0.0;
      if (rms < 0.9 * level || rms > 1.1 * level + 0.1)
        rearm_fail($sformatf("bench: %s: the samples have %0.2f LSB rms", where, rms));
      if (port_detects != detects_before)
        rearm_fail($sformatf("%s (%0.2f measured): %0d detections at mac_detect in %0d samples, none expected (THRESHOLD 32, a normalized correlation of 0.71)",
                             where, rms, port_detects - detects_before, NOISE_SAMPLES));
      else
        $display("[%0d] %s (%0.2f measured): no detection in %0d samples", cyc, where, rms, NOISE_SAMPLES);
      recover(errors_before, where);
    end
    noise_sigma = sigma_before;
    ctrl_write(32'h3);
    set_gains(dgain_before);
  endtask

  // The slot AID is loaded about 200 samples before a packet of its station and again shift cycles
  // after the strobe of the detected sample d. The timing offset stored by the accept, shown by the
  // station's next restore, must count the strobes from the first load up to and including d, or
  // be 1 when the second load comes in or before the cycle of d's strobe.
  task automatic timing_case(int station, int shift);
    int t, p, tries, expected;
    string where;
    where = $sformatf("mac_aid_valid %0d cycles after the strobe of sample d", shift);
    p = -1;
    for (tries = 0; tries < 4 && p < 0; tries++) begin
      t = add_burst(220, 340, 4000.0 + 1000.0 * shift, station);
      tx_aid_lead[t] = 200;
      tx_accept_delay[t] = 6;
      wait_gap_start(t);
      plan_aid_offset = shift - detect_latency;
      plan_aid_load = station;
      plan_armed = 1;
      planned_aid_sent = -1;
      wait_sent();
      plan_aid_offset = -1000;
      plan_armed = 0;
      p = model.packets - 1;
      if (p < 0 || pk_tx[p] != t || planned_aid_sent - pk_strobe_cycle[p] != shift) p = -1;
    end
    if (p < 0) begin
      rearm_fail($sformatf("bench: %s: the second mac_aid_valid was not placed", where));
      return;
    end
    expected = pk_expected_timing[p];
    t = add_burst(200, 340, 4000.0, station);
    wait_sent();
    if (!model.restore_hit)
      rearm_fail($sformatf("bench: %s: station %h did not hit after its accept", where, station));
    else if (ctx_timing_seen != expected)
      rearm_fail($sformatf("%s: mac_timing %0d in the next restore of station %h, expected %0d, the strobes from mac_aid_valid up to and including sample %0d",
                           where, ctx_timing_seen, station, expected, model.pk_d[p]));
    else
      $display("[%0d] %s: mac_timing %0d in the next restore of station %h, sample d %0d", cyc, where, ctx_timing_seen, station,
               model.pk_d[p]);
  endtask

  task automatic defect_timing();
    int shifts[6];
    int t;
    shifts = '{-1, 0, 1, 2, 3, 6};
    if (!detect_latency_known) begin
      t = add_burst(300, 340, 1000.0, -1);
      wait_sent();
    end
    foreach (shifts[i]) timing_case(13'h300 + 4 * i + (i % 2), shifts[i]);
  endtask

  task automatic defect_quick_end();
    int first, detect_before;
    detect_before = model.reg_detect;
    write_at_sample(ADDR_DETECT, (detect_before & ~32'hFF00) | (10 << 8), first);
    ctrl_write(32'h7);
    quick_end("REARM_OFF set, end 10 cycles after mac_detect", 0, 15000.0);
    ctrl_write(32'h3);
    quick_end("REARM_OFF clear at an end 10 cycles after mac_detect and written 1 after it", 1, 22000.0);
    write_at_sample(ADDR_DETECT, detect_before, first);
  endtask

  task automatic test_defects();
    string part;
    void'($value$plusargs("part=%s", defect_parts));
    cycle_limit = 8000000;
    configure_common();
    expect_all_detected = 1;
    for (int i = 0; i < defect_parts.len(); i++) begin
      part = defect_parts.substr(i, i);
      $display("[%0d] defects part %s", cyc, part);
      case (part)
        "a": defect_deadline();
        "b": defect_quick_end();
        "c": defect_late_detection();
        "d": defect_restore_end();
        "e": defect_noise();
        "f": defect_timing();
        default: rearm_fail({"unknown part ", part});
      endcase
    end
    check_counters();
    axi_check(ADDR_STATUS);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "gi": test_gi();
      "resets": test_resets();
      "restore": test_restore();
      "cfo": test_cfo();
      "stress14": test_stress14();
      "axi": test_axi();
      "ctxcases": test_ctxcases();
      "rearm": test_rearm();
      "rearm_off": test_rearm_off();
      "defects": test_defects();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    started = 0;
    errors = 0;
    reported = 0;
    cyc = 0;
    checks_on = 0;
    edge_check = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    dfe_valid = 1'b0;
    dfe_i = '0;
    dfe_q = '0;
    fft_ready = 1'b1;
    fft_gi_valid = 1'b0;
    fft_gi_short = 1'b0;
    fft_gi_symbol = '0;
    fft_end = 1'b0;
    mac_aid = '0;
    mac_aid_valid = 1'b0;
    mac_accept = 1'b0;
    mac_accept_aid = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    core_sync = '0;
    axi_sync = '0;
    axi_open = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'h2545F4914F6CDD1D;
    void'(next_random());

    model = new();
    tx_count = 0;
    gen_tx = 0;
    gen_in_packet = 0;
    gen_pos = 0;
    abs_index = 0;
    sym_current = 1;
    noise_sigma = 30.0;
    aid_pending = -1;
    dfe_running = 0;
    dfe_hold = 0;
    dfe_stress = 0;
    next_strobe = 0;
    last_strobe = -100;
    group_pos = 0;
    strobe_now = 0;
    reset_strobes = 0;
    reset_strobe_now = 0;
    rate_on = 0;
    pend_count = '{0, 0};
    expected_value[0] = 24'(GAIN_RESET);
    expected_value[1] = 24'h0;
    detect_pending = 0;
    detect_latency = 0;
    detect_latency_known = 0;
    ctx_cycle = -1;
    restores = 0;
    hits = 0;
    misses = 0;
    latency_active = 0;
    latency_worst = '{0, 0};
    latency_count = '{0, 0};
    ctx_ones = '{'0, '0};
    ctx_zeros = '{'0, '0};
    ctx_tag = 0;
    dec_p = -1;
    dec_tx = -1;
    dec_sig_cycle = -1;
    dec_sig_slots = 0;
    dec_gi_slots = -1;
    last_stop_cycle = -100;
    accepts_drop_seen = 0;
    plan_accept_offset = -1000;
    plan_extra_offset = -1000;
    plan_accept_cycle = -1;
    plan_extra_cycle = -1;
    plan_armed = 0;
    plan_aid_cycle = -1;
    plan_flush_offset = -1000;
    plan_aid_offset = -1000;
    plan_aid_load = 0;
    flush_target = -1;
    write_latency = 2;
    wr_activated = 0;
    planned_restore = -1;
    for (int b = 0; b < 2; b++) for (int o = 0; o < 9; o++) offsets_seen[b][o] = 0;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      pk_tx[p] = -1;
      pk_detect_cycle[p] = -1;
    end
    sink_busy_percent = 0;
    sink_stall_cycles = 0;
    sink_stall_slots = 0;
    sink_hold = 0;
    sink_symbol_stalls = 0;
    sink_stall_at = -1;
    ready_drive = 1;
    prev_valid = 0;
    prev_ready = 1;
    prev_abort = 0;
    words = 0;
    lost = 0;
    overflows = 0;
    timeouts = 0;
    verified_index = -1;
    loss_seen = 0;
    long_stall_slots = 0;
    lag_before_known = 0;
    wr_request = 0;
    wr_active = 0;
    wr_done = 0;
    wr_sync = 0;
    wr_await_response = 0;
    rd_request = 0;
    rd_active = 0;
    rd_done = 0;
    rd_await_response = 0;
    bready_random = 0;
    axi_writes = 0;
    axi_reads = 0;
    flush_seen = 0;
    flushes = 0;
    last_flush_cycle = -1000;
    sweep_unsure_from = -1;
    sweep_unsure_to = -1;
    sweep_end_unsure_from = -1;
    sweep_end_unsure_to = -1;
    same_cycle_seen = 0;
    dfe_write_pending = 0;
    dfe_write_release = 0;
    core_was_reset = 0;
    core_reset_cycles = 0;
    core_resets_seen = 0;
    axi_resets_seen = 0;
    axi_was_reset = 0;
    axi_reset_pending_apply = 0;
    expect_all_detected = 1;
    last_packet_index = 0;
    workload_packets = 0;
    config_dgain = 32'h10101010;
    cycle_limit = 4000000;
    release_accesses = 0;
    release_aid = 0;
    stray_end = 0;
    abs_at_release = 0;
    axi_background = 0;
    background_step = 0;
    prev_open = 0;
    reopen_cycle = 0;
    reopen_watch = 0;
    rd_status = 0;
    aid_during_restore = -1;
    aid_during_value = 0;
    restore_bank = 0;
    agc_sample_cycle = -100;
    agc_sample_busy = 0;
    result_seen = 0;
    result_held = '0;
    result_changes = 0;
    lag_after_stall = 0;
    lag_before_stall = 0;
    for (int i = 0; i < 4; i++) begin
      accept_history_cycle[i] = -100;
      accept_history_bank[i] = 0;
    end
    rearm_parts = "abcdefgh";
    end_at = -1;
    end_lead = -1;
    hold_after_strobe = 0;
    port_detects = 0;
    saved_detect = 0;
    window_outcomes = '{0, 0};
    timeout_slots = -1;
    window_end_cycle = -1;
    first_strobe_after_end = -1;
    agc_steps = 0;
    agc_held_in_window = 0;
    off_parts = OFF_PARTS;
    rearm_write_start = -1000;
    rearm_apply_cycle = -1;
    rearm_apply_value = 0;
    rearm_write_changed = 0;
    last_end_cycle = -1000;
    ends_met_write = 0;
    follow_read = -1;
    follow_from = -1;
    end_with_write = 0;
    read_at_reopen = 0;
    end_placed = -1;
    write_sample = 0;
    last_axi_step = -1;
    write_activate_at = -1;
    end_shift = 0;
    reset_fall_at = -1;
    reset_low_left = 0;
    reset_core = 0;
    drop_in_axi_reset = 0;
    write_dropped = 0;
    write_in_reset = 0;
    strobe_release_at = -1;
    last_abort_cycle = -1;
    abort_latency = -1;
    new_zero_waits = 0;
    axi_reset_cycle = -1;
    defect_parts = DEFECT_PARTS;
    hold_at_detect = 0;
    end_after_detect = -1;
    for (int i = 0; i < 8; i++) strobe_history[i] = -1000;
    port_detect_sample = -1;
    port_latency = 0;
    free_detections = 0;
    noise_power = 0.0;
    noise_values = 0;
    aid_sample = '{-1, -1};
    planned_aid_sent = -1;
    ctx_timing_seen = 0;
    deadline_strict = 0;
    deadline_tx = -1;
    sig_hold_from = -1;
    sig_take_phase = -1;
    deadline_strobe = '{-1, -1};
    deadline_gi_cycle = -1;
    deadline_abort_cycle = -1;
    deadline_abort_slots = -1;
    dec_gi_late = 0;

    started = 1;
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (checks_on);
    wait_cycles(4);
    start_traffic();
    run_test();
    finish_run();
  end

endmodule
