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

  localparam int END_NORMAL = 0;
  localparam int END_SIG_FAIL = 1;
  localparam int END_NONE = 2;
  localparam int END_AFTER_BURST = 3;
  localparam int END_WITH_GI = 4;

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
    if (m < tx_stf[t] && (tx_burst[t] || m < 640)) begin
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
  localparam int TAG_EITHER = 4;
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
      if (pend_tag[s][i] != TAG_OPTIONAL) return 1;
    return 0;
  endfunction

  function automatic void commit(int s, int upto);
    for (int i = 0; i <= upto; i++) begin
      if (s == 1 && pend_tag[s][i] == TAG_REFERENCE) model.load_reference();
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
    if (forced >= 0 && pend_tag[s][forced] == TAG_EITHER && observed === expected_value[s] && forced == pend_count[s] - 1) begin
      for (int a = 0; a < 4; a++) model.gain[a] = int'(expected_value[s][6 * a +: 6]);
      pend_count[s] = 0;
      forced = -1;
    end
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
    if (dec_p == p && dec_sig_cycle >= 0 && !dec_gi_done && !dec_end_done && dec_sig_slots >= 319) begin
      kind = 3;
      timeouts++;
      if (dec_sig_slots > 321) fail($sformatf("timeout abort %0d slots after SIG left the framer", dec_sig_slots));
    end else if (lag >= 511) begin
      kind = 2;
      overflows++;
    end else begin
      fail($sformatf("fft_abort without cause: lag at most %0d, %0d slots after SIG", lag, dec_sig_slots));
      kind = 2;
    end
    $display("[%0d] packet %0d aborted (%s)", cyc, p, kind == 2 ? "overflow" : "timeout");
    agc_either_way();
    void'(model.abort(kind));
    stop_stream();
  endfunction

  // the step that a busy AGC sample skipped, accepted when the end follows it closely
  function automatic void agc_either_way();
    if (REARM_BEFORE && model.agc_en && cyc - agc_sample_cycle <= REARM && agc_sample_busy)
      add_pending(0, pack_gains(model.sample_agc_gain), cyc, NEVER, 0, TAG_OPTIONAL);
  endfunction

  function automatic void do_restore();
    int p, t;
    logic [23:0] gains_before;
    p = model.input_packet;
    gains_before = dfe_gain;
    if (!model.restore()) begin
      fail("bench: restore with no detection");
      return;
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
    $display("[%0d] (strobe %0d) restore packet %0d d=%0d p0=%0d aid=%h %s wc=%0d ref=%0d tx=%0d", cyc, detect_strobe_cycle, p, model.pk_d[p],
             model.pk_p0[p], model.slot_aid, ctx_hit ? "hit" : "miss", model.pk_wc[p], model.pk_ref[p], t);
  endfunction

  function automatic void sample_event();
    int p, t;
    logic [23:0] previous_gains;
    previous_gains = chain_value(0);
    model.sample(sample_i, sample_q);
    if (model.sample_detect) begin
      p = model.input_packet;
      detect_pending = 1;
      detect_strobe_cycle = cyc;
      detect_strobes_left = 2;
      detect_by = NEVER;
      detect_abs = abs_index - 1;
      pk_tx[p] = -1;
      pk_final_pending[p] = 0;
      pk_matched[p] = 0;
      pk_lost[p] = 0;
      pk_overflow_missed[p] = 0;
      for (t = 0; t < tx_count; t++)
        if (tx_start[t] >= 0 && detect_abs >= tx_start[t] && detect_abs < tx_start[t] + (tx_burst[t] ? tx_stf[t] : 1280)) begin
          pk_tx[p] = t;
          tx_detected[t] = 1;
        end
    end
    if ((model.n - 1) % 64 == 63) begin
      agc_sample_cycle = cyc;
      agc_sample_busy = !model.sample_agc_step;
    end
    // an end or abort reaches the detection and the AGC within two sample periods
    if (model.sample_agc_step && pack_gains(model.gain) !== previous_gains)
      add_pending(0, pack_gains(model.gain), cyc + 1, NEVER, 2, (cyc - last_stop_cycle <= REARM) ? TAG_EITHER : TAG_PLAIN);
    if (model.sample_detect && cyc - last_stop_cycle <= REARM)
      $display("[%0d] note: detection within two sample periods of an end; the sample may differ by one", cyc);
  endfunction

  function automatic void word_event();
    int p, k;
    bit match;
    match = model.consume(fft_data, fft_sos, fft_sop);
    p = model.word_packet;
    k = model.word_position;
    words++;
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
      if (!detect_pending) begin
        fail("mac_detect without a detection in the model");
      end else begin
        detect_pending = 0;
        detect_latency = int'(cyc - detect_strobe_cycle);
        detect_latency_known = 1;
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
      if (mac_ctx_valid !== 1'b1) fail("mac_ctx_valid not high in cycle 4 of the restore");
      if (mac_hit !== ctx_hit) fail($sformatf("mac_hit %b, expected %b", mac_hit, ctx_hit));
      if (ctx_hit && (ctx_known & KNOWN_TIMING) && mac_timing !== 10'(ctx_timing))
        fail($sformatf("mac_timing %0d, expected %0d", mac_timing, ctx_timing));
      if (!ctx_hit && mac_timing !== 10'd0) fail($sformatf("mac_timing %0d on a miss", mac_timing));
      if (ctx_hit && (ctx_known & KNOWN_RSSI) && mac_rssi !== 8'(ctx_rssi))
        fail($sformatf("mac_rssi %0d, expected %0d", mac_rssi, ctx_rssi));
      if (!ctx_hit && mac_rssi !== 8'd0) fail($sformatf("mac_rssi %0d on a miss", mac_rssi));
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
    if (dec_p >= 0 && dec_sig_cycle >= 0 && !dec_gi_done && sig_rate_words > dec_sig_slots + LEAD && !dec_rate_failed) begin
      dec_rate_failed = 1;
      fail($sformatf("playback ran %0d words in %0d slots before the guard-interval mode", sig_rate_words, dec_sig_slots));
    end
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
      if (model.register_write(wr_addr, wr_data, wr_strb)) begin
        flush_seen = 1;
        flush_cycle = cyc;
        if (flush_accept_shift > -100) begin
          plan_accept_cycle = cyc + 1 + flush_accept_shift;
          plan_accept_aid = flush_accept_aid;
        end
      end
      if (wr_sync) dfe_write_release = cyc + 4;
    end

    // drive the next transfer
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
    if (!wr_active && !write_taken && wr_request && !wr_await_response && !(wr_sync && cyc - last_strobe < SETTLE)) begin
      wr_request = 0;
      wr_active = 1;
      wr_activated = cyc;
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
    fft_ready = ready_drive;

    // DFE
    dfe_valid = strobe_now;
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

    if (live && aid_drive) model.aid_load(aid_value_drive);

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
    if (live && end_drive) begin
      if (model.input_packet >= 0 && model.pk_active[model.input_packet]) agc_either_way();
      if (model.end_strobe()) begin
        $display("[%0d] fft_end after sample %0d", cyc, model.n - 1);
        stop_stream();
      end
    end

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
    if (!(model.armed && model.detect_en && model.count == ((model.plateau == 0) ? 1 : model.plateau) - 1)) return;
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
      model.axi_reset();
      axi_reset_pending_apply = 1;
    end else if (axi_sync[AXI_STAGES-1] && axi_was_reset) begin
      axi_was_reset = 0;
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
      end
    end
    if (strobe_now && live && checks_on) begin
      count_pending_strobes();
      if (detect_pending) begin
        detect_strobes_left--;
        if (detect_strobes_left == 0) detect_by = cyc;
      end
      if (dec_p >= 0) begin
        dec_detect_slots++;
        if (dec_sig_cycle >= 0) dec_sig_slots++;
        if (dec_gi_slots >= 0) dec_gi_slots++;
      end
      if (sink_stall_slots > 0) sink_stall_slots--;
    end

    if (checks_on) observe_core();
    if (axi_clk == 1'b0) axi_step();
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
    if (words == 0 && test_name != "axi" && test_name != "restore" && test_name != "ctxcases" && test_name != "resets")
      fail("no fft_data word was compared");
    if (restores == 0 && test_name != "axi") fail("no restore was checked");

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
    set_gains(32'h20202020);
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
    check_counters();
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
