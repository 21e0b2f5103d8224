package rxfe_model_pkg;

  localparam int HISTORY = 4096;
  localparam int MAX_PACKETS = 192;
  localparam int MAX_STROBES = 16;

  // readings of the specification that a later edition may settle otherwise
  localparam bit BUFFER_FULL_WHILE_WRITING = 0;

  // register addresses
  localparam int ADDR_ID      = 12'h000;
  localparam int ADDR_CTRL    = 12'h004;
  localparam int ADDR_CMD     = 12'h008;
  localparam int ADDR_STATUS  = 12'h00C;
  localparam int ADDR_DGAIN   = 12'h010;
  localparam int ADDR_DETECT  = 12'h014;
  localparam int ADDR_AGC     = 12'h018;
  localparam int ADDR_FREQTOL = 12'h01C;
  localparam int ADDR_CNT_DET = 12'h020;
  localparam int ADDR_CNT_HIT = 12'h024;
  localparam int ADDR_CNT_OVF = 12'h028;
  localparam int ADDR_CNT_TMO = 12'h02C;
  localparam int ADDR_CNT_DROP = 12'h030;
  localparam int ADDR_CNT_END = 12'h034;

  // context fields that a restore compares
  localparam int KNOWN_GAINS  = 1;
  localparam int KNOWN_FREQ   = 2;
  localparam int KNOWN_TIMING = 4;
  localparam int KNOWN_RSSI   = 8;
  localparam int KNOWN_ALL    = 15;

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int wrap16(longint value);
    int word;
    word = int'(value & 64'hFFFF);
    if (word >= 32768) word = word - 65536;
    return word;
  endfunction

  function automatic int sext8(int value);
    int low;
    low = value & 255;
    if (low >= 128) low = low - 256;
    return low;
  endfunction

  class rxfe_model;

    // register file as seen over the bus
    int reg_ctrl, reg_dgain, reg_detect, reg_agc, reg_freqtol;

    // register values in use by the core
    int gain_digital[4];
    int threshold, plateau, offset, agc_low, agc_high, freq_tol;
    bit detect_en, agc_en, rearm_off;

    // sample path
    int n;
    int stf_i[4][256];
    int stf_q[4][256];
    int hist_i[4][HISTORY];
    int hist_q[4][HISTORY];
    longint corr_re[4], corr_im[4], power[4];
    longint corr_sum_re, corr_sum_im, power_sum;
    int count;
    // plateau count as the combiner keeps it, 0 while detection is blocked
    int armed_count;
    // extra plateau samples of the other reading when samples met an end or a REARM_OFF write
    int count_extra;
    bit idle;
    int last_below;

    // wait after an end or abort for a sample below the threshold
    bit waiting;
    int wait_early;
    longint wait_over_at;
    // an end met a REARM_OFF write of 0: whether it started a wait is read from STATUS
    bit wait_unsure;
    int recent_n[3];
    bit recent_above[3];
    longint recent_cycle[3];
    // the sums of the last samples, for a detection at a sample that an end left free to count
    // after it, and whether the sample may detect so
    longint recent_cs_re[3], recent_cs_im[3], recent_power[3];
    int recent_timing[3];
    bit recent_timing_unsure[3];
    bit recent_agc[3];
    bit recent_free[3];
    longint finish_cycle;
    longint free_cycle;
    int gain[4];
    int freq;
    int aid_count;
    bit aid_count_unsure;
    int slot_aid;

    // outcome of the last sample
    bit sample_detect;
    bit sample_agc_step;
    int sample_agc_gain[4];
    bit sample_agc_alt;
    int sample_agc_alt_gain[4];

    // counters
    int cnt_det, cnt_hit, cnt_ovf, cnt_tmo, cnt_drop, cnt_end;

    // context cache and packet context
    bit cache_valid[1024];
    int cache_tag[1024];
    int cache_gain[1024][4];
    int cache_freq[1024];
    int cache_timing[1024];
    int cache_rssi[1024];
    int cache_known[1024];
    int context_gain[4];
    int context_timing, context_rssi;
    int context_known;
    bit buffer_valid;
    bit buffer_busy;
    int buffer_bank;
    bit sweeping;
    longint sweep_end;
    longint now;
    bit restore_bank_read[2];

    // packets
    int packets;
    int input_packet;
    int output_packet;
    int pk_d[MAX_PACKETS];
    int pk_p0[MAX_PACKETS];
    longint pk_cs_re[MAX_PACKETS], pk_cs_im[MAX_PACKETS];
    int pk_rssi[MAX_PACKETS];
    int pk_timing[MAX_PACKETS];
    bit pk_timing_unsure[MAX_PACKETS];
    int pk_wc[MAX_PACKETS];
    bit pk_restored[MAX_PACKETS];
    bit pk_hit[MAX_PACKETS];
    int pk_fr[MAX_PACKETS];
    int pk_ref[MAX_PACKETS];
    int pk_wf[MAX_PACKETS];
    int pk_final[MAX_PACKETS];
    bit pk_final_ready[MAX_PACKETS];
    longint pk_ltf_re[MAX_PACKETS], pk_ltf_im[MAX_PACKETS];
    bit pk_active[MAX_PACKETS];
    bit pk_stopped[MAX_PACKETS];
    bit pk_finish_window[MAX_PACKETS];
    bit pk_ending[MAX_PACKETS];
    int pk_end_kind[MAX_PACKETS];
    int pk_symbol[MAX_PACKETS];
    int pk_symbol_start[MAX_PACKETS];
    int pk_window_start[MAX_PACKETS];
    int pk_offset[MAX_PACKETS];
    int pk_words[MAX_PACKETS];
    int pk_strobes[MAX_PACKETS];
    int pk_gi_low[MAX_PACKETS][MAX_STROBES];
    int pk_gi_high[MAX_PACKETS][MAX_STROBES];
    bit pk_gi_short[MAX_PACKETS][MAX_STROBES];
    bit pk_gi_seen[MAX_PACKETS];
    int pk_sig_done[MAX_PACKETS];

    // restore result
    bit restore_hit;
    int restore_gain[4];
    int restore_freq;
    int restore_timing, restore_rssi;
    int restore_known;
    int restore_packet;

    // outcome of the last output word
    bit word_sos, word_sop;
    logic [95:0] word_data;
    int word_position;
    int word_packet;
    bit word_ended;

    int sine_table[256];
    int arc_table[14];

    int errors;

    function new();
      for (int i = 0; i < 256; i++)
        sine_table[i] = $rtoi($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (i + 0.5) / 1024.0) + 0.5));
      arc_table = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
      axi_reset();
      core_reset();
      for (int row = 0; row < 1024; row++)
        clear_row(row);
      now = 0;
      errors = 0;
    endfunction

    // register file

    function void axi_reset();
      reg_ctrl = 32'h3;
      reg_dgain = 32'h10101010;
      reg_detect = 32'h00C03020;
      reg_agc = 32'h4008;
      reg_freqtol = 32'h80;
    endfunction

    // the core takes the register values from here on
    function void apply_registers();
      for (int a = 0; a < 4; a++)
        gain_digital[a] = (reg_dgain >> (8 * a)) & 255;
      threshold = reg_detect & 127;
      plateau = (reg_detect >> 8) & 255;
      offset = (reg_detect >> 16) & 255;
      agc_low = reg_agc & 255;
      agc_high = (reg_agc >> 8) & 255;
      freq_tol = reg_freqtol & 16'hFFFF;
      detect_en = reg_ctrl[0];
      agc_en = reg_ctrl[1];
      if (rearm_off != reg_ctrl[2]) use_rearm_off(reg_ctrl[2], now);
    endfunction

    // The core takes a new REARM_OFF in the third cycle of the write handshake, which began
    // in cycle handshake. A 1 ends a running wait. Samples strobed in or after the handshake's
    // first cycle count as armed, those less than 30 cycles before it either way.
    function void use_rearm_off(bit value, longint handshake);
      rearm_off = value;
      if (!value || !idle || !(waiting || wait_unsure)) return;
      waiting = 0;
      wait_early = -1;
      wait_unsure = 0;
      wait_over_at = now;
      armed_count = 0;
      count_extra = 0;
      for (int i = 2; i >= 0; i--) begin
        if (recent_n[i] < 0) continue;
        if (!recent_above[i] || recent_cycle[i] <= handshake - 30) begin
          armed_count = 0;
          count_extra = 0;
        end else if (recent_cycle[i] >= handshake) begin
          armed_count++;
        end else begin
          count_extra++;
        end
      end
    endfunction

    function int merge(int old_value, int data, int strobe, int mask);
      int value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) value = (value & ~(255 << (8 * b))) | (data & (255 << (8 * b)));
      return value & mask;
    endfunction

    // returns 1 when the write asks for a flush
    function bit register_write(int address, int data, int strobe);
      case (address & 12'hFFC)
        ADDR_CTRL:    reg_ctrl = merge(reg_ctrl, data, strobe, 32'h7);
        ADDR_DGAIN:   reg_dgain = merge(reg_dgain, data, strobe, 32'hFFFFFFFF);
        ADDR_DETECT:  reg_detect = merge(reg_detect, data, strobe, 32'h00FFFF7F);
        ADDR_AGC:     reg_agc = merge(reg_agc, data, strobe, 32'hFFFF);
        ADDR_FREQTOL: reg_freqtol = merge(reg_freqtol, data, strobe, 32'hFFFF);
        ADDR_CMD:     return strobe[0] && data[0];
        default: ;
      endcase
      return 0;
    endfunction

    // expected read data; STATUS is checked by the bench field by field
    function int register_read(int address);
      case (address & 12'hFFC)
        ADDR_ID:       return 32'h52584645;
        ADDR_CTRL:     return reg_ctrl;
        ADDR_DGAIN:    return reg_dgain;
        ADDR_DETECT:   return reg_detect;
        ADDR_AGC:      return reg_agc;
        ADDR_FREQTOL:  return reg_freqtol;
        ADDR_CNT_DET:  return cnt_det & 16'hFFFF;
        ADDR_CNT_HIT:  return cnt_hit & 16'hFFFF;
        ADDR_CNT_OVF:  return cnt_ovf & 16'hFFFF;
        ADDR_CNT_TMO:  return cnt_tmo & 16'hFFFF;
        ADDR_CNT_DROP: return cnt_drop & 16'hFFFF;
        ADDR_CNT_END:  return cnt_end & 16'hFFFF;
        default:       return 0;
      endcase
    endfunction

    // core domain

    function void core_reset();
      n = 0;
      for (int a = 0; a < 4; a++) begin
        corr_re[a] = 0;
        corr_im[a] = 0;
        power[a] = 0;
        gain[a] = 32;
        context_gain[a] = 0;
        for (int i = 0; i < 256; i++) begin
          stf_i[a][i] = 0;
          stf_q[a][i] = 0;
        end
        for (int i = 0; i < HISTORY; i++) begin
          hist_i[a][i] = 0;
          hist_q[a][i] = 0;
        end
      end
      corr_sum_re = 0;
      corr_sum_im = 0;
      power_sum = 0;
      count = 0;
      armed_count = 0;
      count_extra = 0;
      idle = 1;
      last_below = -1;
      waiting = 0;
      wait_early = -1;
      wait_unsure = 0;
      wait_over_at = -1000;
      recent_n = '{-1, -1, -1};
      recent_above = '{1, 1, 1};
      recent_cycle = '{-1000, -1000, -1000};
      recent_cs_re = '{0, 0, 0};
      recent_cs_im = '{0, 0, 0};
      recent_power = '{0, 0, 0};
      recent_timing = '{1023, 1023, 1023};
      recent_timing_unsure = '{0, 0, 0};
      recent_agc = '{0, 0, 0};
      recent_free = '{0, 0, 0};
      finish_cycle = -1000;
      free_cycle = -1000;
      freq = 0;
      aid_count = 1023;
      aid_count_unsure = 0;
      slot_aid = 0;
      context_timing = 0;
      context_rssi = 0;
      context_known = KNOWN_ALL;
      cnt_det = 0;
      cnt_hit = 0;
      cnt_ovf = 0;
      cnt_tmo = 0;
      cnt_drop = 0;
      cnt_end = 0;
      buffer_valid = 0;
      buffer_busy = 0;
      buffer_bank = 0;
      packets = 0;
      input_packet = -1;
      output_packet = 0;
      sample_detect = 0;
      sample_agc_step = 0;
      sample_agc_alt = 0;
      restore_bank_read = '{0, 0};
      apply_registers();
      start_sweep();
    endfunction

    function void clear_row(int row);
      cache_valid[row] = 0;
      cache_tag[row] = 0;
      for (int a = 0; a < 4; a++) cache_gain[row][a] = 0;
      cache_freq[row] = 0;
      cache_timing[row] = 0;
      cache_rssi[row] = 0;
      cache_known[row] = KNOWN_ALL;
    endfunction

    // the cache is cleared as a whole; rows are never read during the sweep
    function void start_sweep();
      for (int row = 0; row < 1024; row++)
        clear_row(row);
      buffer_valid = 0;
      sweeping = 1;
      sweep_end = now + 512;
    endfunction

    function void advance_cycle(longint cycle);
      now = cycle;
      if (sweeping && now >= sweep_end) sweeping = 0;
    endfunction

    // arithmetic

    function int cordic(longint x_in, longint y_in);
      longint x, y, x_next, y_next;
      int z;
      int k;
      k = 0;
      while ((x_in >>> k) > 16383 || (x_in >>> k) < -16384 || (y_in >>> k) > 16383 || (y_in >>> k) < -16384)
        k++;
      x = x_in >>> k;
      y = y_in >>> k;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 32768;
      end else begin
        z = 0;
      end
      for (int i = 0; i < 14; i++) begin
        if (y >= 0) begin
          x_next = x + (y >>> i);
          y_next = y - (x >>> i);
          z = z + arc_table[i];
        end else begin
          x_next = x - (y >>> i);
          y_next = y + (x >>> i);
          z = z - arc_table[i];
        end
        x = x_next;
        y = y_next;
      end
      return wrap16(z);
    endfunction

    function int sine(int phase);
      int quadrant, address;
      quadrant = (phase >> 14) & 3;
      address = (phase >> 6) & 255;
      case (quadrant)
        0: return sine_table[address];
        1: return sine_table[255 - address];
        2: return -sine_table[address];
        default: return -sine_table[255 - address];
      endcase
    endfunction

    function int cosine(int phase);
      return sine((phase + 16384) & 16'hFFFF);
    endfunction

    // one accepted dfe_valid strobe
    function void sample(int in_i[4], int in_q[4]);
      int y_i, y_q, s_i, s_q;
      int lag_i, lag_q, old_i, old_q;
      int slot, slot64, slot128;
      longint cr, ci, pp, level;
      bit above;
      bit was_idle;

      sample_detect = 0;
      sample_agc_step = 0;
      sample_agc_alt = 0;
      slot = n % 256;
      slot64 = (n + 256 - 64) % 256;
      slot128 = (n + 256 - 128) % 256;

      for (int a = 0; a < 4; a++) begin
        y_i = int'(sat((longint'(in_i[a]) * gain_digital[a]) >>> 4, 12));
        y_q = int'(sat((longint'(in_q[a]) * gain_digital[a]) >>> 4, 12));
        s_i = y_i >>> 4;
        s_q = y_q >>> 4;
        hist_i[a][n % HISTORY] = y_i;
        hist_q[a][n % HISTORY] = y_q;

        if (n >= 64) begin
          lag_i = stf_i[a][slot64];
          lag_q = stf_q[a][slot64];
          corr_re[a] += s_i * lag_i + s_q * lag_q;
          corr_im[a] += s_q * lag_i - s_i * lag_q;
          power[a] -= lag_i * lag_i + lag_q * lag_q;
        end
        if (n >= 128) begin
          old_i = stf_i[a][slot128];
          old_q = stf_q[a][slot128];
          lag_i = stf_i[a][slot64];
          lag_q = stf_q[a][slot64];
          corr_re[a] -= lag_i * old_i + lag_q * old_q;
          corr_im[a] -= lag_q * old_i - lag_i * old_q;
        end
        power[a] += s_i * s_i + s_q * s_q;
        stf_i[a][slot] = s_i;
        stf_q[a][slot] = s_q;
      end

      corr_sum_re = 0;
      corr_sum_im = 0;
      power_sum = 0;
      for (int a = 0; a < 4; a++) begin
        corr_sum_re += corr_re[a];
        corr_sum_im += corr_im[a];
        power_sum += power[a];
      end

      if (aid_count < 1023) aid_count++;

      // truncated toward zero, so that a small negative part reads 0 as a small positive one does
      cr = corr_sum_re / 512;
      ci = corr_sum_im / 512;
      pp = power_sum >> 9;
      above = (n >= 128) && (64 * (cr * cr + ci * ci) > threshold * pp * pp);
      count = above ? ((count < 255) ? count + 1 : 255) : 0;
      if (!above) last_below = n;
      for (int i = 2; i > 0; i--) begin
        recent_n[i] = recent_n[i - 1];
        recent_above[i] = recent_above[i - 1];
        recent_cycle[i] = recent_cycle[i - 1];
        recent_cs_re[i] = recent_cs_re[i - 1];
        recent_cs_im[i] = recent_cs_im[i - 1];
        recent_power[i] = recent_power[i - 1];
        recent_timing[i] = recent_timing[i - 1];
        recent_timing_unsure[i] = recent_timing_unsure[i - 1];
        recent_agc[i] = recent_agc[i - 1];
        recent_free[i] = recent_free[i - 1];
      end
      recent_n[0] = n;
      recent_above[0] = above;
      recent_cycle[0] = now;
      recent_cs_re[0] = corr_sum_re;
      recent_cs_im[0] = corr_sum_im;
      recent_power[0] = power_sum;
      recent_timing[0] = aid_count;
      recent_timing_unsure[0] = aid_count_unsure;
      recent_agc[0] = 0;
      recent_free[0] = 0;

      if (wait_unsure) begin
        if (above) begin
          errors++;
          $display("ERROR model: sample %0d arrived before STATUS showed whether the last end started a wait", n);
        end
        wait_unsure = 0;
        if (!above) waiting = 0;
      end
      if (waiting && !above) begin
        waiting = 0;
        wait_early = -1;
        wait_over_at = now;
      end else if (waiting && wait_early >= 0 && idle && detect_en && count >= ((plateau == 0) ? 1 : plateau)) begin
        // the design detects here only if the wait ended at the earlier sample
        errors++;
        $display("ERROR model: sample %0d detects only if sample %0d ended the wait, which was not resolved", n, wait_early);
        wait_early = -1;
      end

      if (!idle || waiting || !above) begin
        armed_count = 0;
        count_extra = 0;
      end else if (armed_count < 255) begin
        armed_count++;
      end

      was_idle = idle;
      if (idle && !waiting && detect_en && armed_count >= ((plateau == 0) ? 1 : plateau)) begin
        sample_detect = 1;
        detect();
      end else if (idle && !waiting && detect_en && armed_count + count_extra >= ((plateau == 0) ? 1 : plateau)) begin
        errors++;
        $display("ERROR model: sample %0d detects only if %0d earlier samples counted after the end or write, which is free",
                 n, count_extra);
        count_extra = 0;
      end

      if (n % 64 == 63) begin
        for (int a = 0; a < 4; a++) begin
          level = power[a] >> 13;
          if (level > 255) level = 255;
          sample_agc_gain[a] = gain[a];
          if (level > agc_high) sample_agc_gain[a] = (gain[a] > 0) ? gain[a] - 1 : 0;
          else if (level < agc_low) sample_agc_gain[a] = (gain[a] < 63) ? gain[a] + 1 : 63;
        end
        if (agc_en && was_idle && !sample_detect) begin
          sample_agc_step = 1;
          for (int a = 0; a < 4; a++) gain[a] = sample_agc_gain[a];
        end
      end

      recent_agc[0] = sample_agc_step;
      ltf_step();
      n++;
    endfunction

    function void detect();
      open_packet(n, corr_sum_re, corr_sum_im, power_sum, aid_count, aid_count_unsure);
    endfunction

    // a packet detected at sample d with the sums and the timing count of that sample
    function void open_packet(int d, longint cs_re, longint cs_im, longint psum, int timing, bit timing_unsure);
      int p;
      longint rssi;
      if (packets == MAX_PACKETS) begin
        if (errors == 0) $display("ERROR model: more than %0d packets in one run", MAX_PACKETS);
        errors++;
        return;
      end
      p = packets;
      packets++;
      input_packet = p;
      idle = 0;
      cnt_det++;
      pk_d[p] = d;
      pk_p0[p] = (d - offset > 0) ? d - offset : 0;
      pk_cs_re[p] = cs_re;
      pk_cs_im[p] = cs_im;
      rssi = psum >> 12;
      pk_rssi[p] = (rssi > 255) ? 255 : int'(rssi);
      pk_timing[p] = timing;
      pk_timing_unsure[p] = timing_unsure;
      pk_wc[p] = wrap16(cordic(cs_re, cs_im) >>> 6);
      pk_restored[p] = 0;
      pk_hit[p] = 0;
      pk_fr[p] = 0;
      pk_ref[p] = pk_wc[p];
      pk_final_ready[p] = 0;
      pk_ltf_re[p] = 0;
      pk_ltf_im[p] = 0;
      pk_active[p] = 1;
      pk_stopped[p] = 0;
      pk_finish_window[p] = 0;
      pk_ending[p] = 0;
      pk_end_kind[p] = 0;
      pk_symbol[p] = 0;
      pk_symbol_start[p] = 0;
      pk_window_start[p] = 768;
      pk_offset[p] = 0;
      pk_words[p] = 0;
      pk_strobes[p] = 0;
      pk_gi_seen[p] = 0;
      pk_sig_done[p] = 0;
    endfunction

    function void ltf_step();
      int p, first, back;
      longint z;
      p = input_packet;
      if (p < 0 || !pk_active[p]) return;
      first = pk_p0[p] + 1024;
      if (n < first || n > first + 255) return;
      for (int a = 0; a < 4; a++) begin
        back = (n - 256) % HISTORY;
        pk_ltf_re[p] += longint'(hist_i[a][n % HISTORY]) * hist_i[a][back] + longint'(hist_q[a][n % HISTORY]) * hist_q[a][back];
        pk_ltf_im[p] += longint'(hist_q[a][n % HISTORY]) * hist_i[a][back] - longint'(hist_i[a][n % HISTORY]) * hist_q[a][back];
      end
      if (n == first + 255) begin
        pk_wf[p] = wrap16(cordic(pk_ltf_re[p], pk_ltf_im[p]) >>> 8);
        pk_final[p] = wrap16(pk_ref[p] + sext8(wrap16(pk_wf[p] - pk_ref[p])));
        pk_final_ready[p] = 1;
      end
    endfunction

    // mac_aid_valid; a strobe in the same cycle is counted, so call this first
    function void aid_load(int aid);
      slot_aid = aid & 13'h1FFF;
      aid_count = 0;
      aid_count_unsure = 0;
    endfunction

    // context engine

    // cycle 0 of a restore, seen as mac_detect; returns 0 when no detection is pending
    function bit restore();
      int p, row, bank;
      p = input_packet;
      if (p < 0 || pk_restored[p] || !pk_active[p] && pk_end_kind[p] == 0) return 0;
      pk_restored[p] = 1;
      restore_packet = p;
      context_timing = pk_timing[p];
      context_rssi = pk_rssi[p];
      context_known = pk_timing_unsure[p] ? KNOWN_ALL & ~KNOWN_TIMING : KNOWN_ALL;
      row = slot_aid & 10'h3FF;
      bank = slot_aid & 1;
      restore_hit = 0;
      restore_known = KNOWN_ALL;
      if (!sweeping) begin
        restore_bank_read[bank] = 1;
        restore_hit = cache_valid[row] && cache_tag[row] == (slot_aid >> 10);
      end
      if (restore_hit) begin
        for (int a = 0; a < 4; a++) restore_gain[a] = cache_gain[row][a];
        restore_freq = cache_freq[row];
        restore_timing = cache_timing[row];
        restore_rssi = cache_rssi[row];
        restore_known = cache_known[row];
        cnt_hit++;
        pk_hit[p] = 1;
        pk_fr[p] = restore_freq;
        for (int a = 0; a < 4; a++) gain[a] = restore_gain[a];
        freq = restore_freq;
      end else begin
        for (int a = 0; a < 4; a++) restore_gain[a] = gain[a];
        restore_freq = freq;
        restore_timing = 0;
        restore_rssi = 0;
      end
      for (int a = 0; a < 4; a++) context_gain[a] = gain[a];
      choose_reference(p);
      return 1;
    endfunction

    function void choose_reference(int p);
      int error;
      if (!pk_hit[p]) begin
        pk_ref[p] = pk_wc[p];
      end else begin
        error = wrap16(pk_wc[p] - pk_fr[p]);
        if (error < 0) error = -error;
        pk_ref[p] = (error > freq_tol) ? pk_wc[p] : pk_fr[p];
      end
      if (pk_final_ready[p])
        pk_final[p] = wrap16(pk_ref[p] + sext8(wrap16(pk_wf[p] - pk_ref[p])));
    endfunction

    // a field the context did not pin down, as the port showed it in cycle 4
    function void learn_restored(int gains[4], int word);
      int p;
      p = restore_packet;
      if ((restore_known & KNOWN_GAINS) == 0) begin
        for (int a = 0; a < 4; a++) begin
          restore_gain[a] = gains[a];
          gain[a] = gains[a];
          context_gain[a] = gains[a];
        end
      end
      if ((restore_known & KNOWN_FREQ) == 0) begin
        restore_freq = wrap16(word);
        pk_fr[p] = restore_freq;
        freq = restore_freq;
        choose_reference(p);
      end
    endfunction

    // The sample strobed in cycle strobe (give or take one) that the last end left free to count
    // after it, with enough such samples above the threshold to detect there; -1 when none, or
    // when a later sample made an AGC step that a packet would have held.
    function int free_sample(longint strobe);
      int i;
      i = -1;
      for (int j = 0; j < 3; j++)
        if (recent_n[j] >= 0 && recent_free[j] && recent_cycle[j] >= strobe - 1 && recent_cycle[j] <= strobe + 1) i = j;
      if (i < 0 || now <= finish_cycle) return -1;
      for (int j = 0; j < i; j++) if (recent_agc[j]) return -1;
      return i;
    endfunction

    // the design detected at such a sample
    function bit free_detect(longint strobe);
      int i;
      i = free_sample(strobe);
      if (i < 0 || !idle || waiting || !detect_en) return 0;
      free_cycle = recent_cycle[i];
      recent_free = '{0, 0, 0};
      armed_count = 0;
      count_extra = 0;
      open_packet(recent_n[i], recent_cs_re[i], recent_cs_im[i], recent_power[i], recent_timing[i], recent_timing_unsure[i]);
      return 1;
    endfunction

    // the model's detection at the last sample, taken back for the design's at an earlier one
    function void undo_detection();
      int p;
      p = packets - 1;
      if (p < 0 || p != input_packet || pk_restored[p]) return;
      packets--;
      cnt_det--;
      idle = 1;
      input_packet = p - 1;
    endfunction

    // a detection that the design never showed: no words, receiver idle and armed again
    function void forget();
      int p;
      p = input_packet;
      if (p < 0) return;
      pk_restored[p] = 1;
      pk_active[p] = 0;
      pk_stopped[p] = 1;
      pk_finish_window[p] = 0;
      pk_ending[p] = 0;
      idle = 1;
      waiting = 0;
      wait_early = -1;
      wait_unsure = 0;
      armed_count = count;
      count_extra = 0;
    endfunction

    // the NCO register takes the initial word
    function void load_reference();
      if (input_packet >= 0) freq = pk_ref[input_packet];
    endfunction

    // called after the restore decisions of a cycle; the buffer drains into a bank no restore reads
    function void buffer_step();
      buffer_busy = buffer_valid;
      if (buffer_valid && !restore_bank_read[buffer_bank]) buffer_valid = 0;
      restore_bank_read = '{0, 0};
    endfunction

    // mac_accept; unknown marks context fields that the cycle does not pin down
    function bit accept(int aid, int unknown);
      int row;
      if (sweeping || buffer_valid || BUFFER_FULL_WHILE_WRITING && buffer_busy) begin
        cnt_drop++;
        return 0;
      end
      row = aid & 10'h3FF;
      cache_valid[row] = 1;
      cache_tag[row] = (aid >> 10) & 7;
      for (int a = 0; a < 4; a++) cache_gain[row][a] = context_gain[a];
      cache_freq[row] = freq;
      cache_timing[row] = context_timing;
      cache_rssi[row] = context_rssi;
      cache_known[row] = context_known & ~unknown;
      buffer_valid = 1;
      buffer_bank = aid & 1;
      return 1;
    endfunction

    // framer

    function int guard(int p, int symbol, output bit unsure, output int other);
      int value;
      unsure = 0;
      other = 64;
      if (symbol <= 4) return 64;
      value = 64;
      for (int s = 0; s < pk_strobes[p]; s++) begin
        if (pk_gi_high[p][s] <= symbol) begin
          value = pk_gi_short[p][s] ? 32 : 64;
        end else if (pk_gi_low[p][s] <= symbol) begin
          other = pk_gi_short[p][s] ? 32 : 64;
          if (other != value) unsure = 1;
        end
      end
      return value;
    endfunction

    // window start of the packet's current symbol; a doubt about the guard is left to the data
    function void window_start(int p, output int start, output bit unsure, output int other_start);
      int g, other_guard;
      bit doubt;
      unsure = 0;
      other_start = 0;
      if (pk_symbol[p] == 0) begin
        start = 768;
      end else if (pk_symbol[p] == 1) begin
        start = 1024;
      end else begin
        g = guard(p, pk_symbol[p], doubt, other_guard);
        start = pk_symbol_start[p] + g;
        unsure = doubt;
        other_start = pk_symbol_start[p] + other_guard;
      end
    endfunction

    function logic [95:0] word_at(int p, int k);
      logic [95:0] data;
      int phase, c, s, y_i, y_q, index;
      if (k <= 1280) phase = (k * pk_ref[p]) & 16'hFFFF;
      else phase = (1280 * pk_ref[p] + (k - 1280) * pk_final[p]) & 16'hFFFF;
      c = cosine(phase);
      s = sine(phase);
      index = (pk_p0[p] + k) % HISTORY;
      for (int a = 0; a < 4; a++) begin
        y_i = hist_i[a][index];
        y_q = hist_q[a][index];
        data[24 * a +: 12] = 12'(sat((longint'(y_i) * c + longint'(y_q) * s) >>> 11, 12));
        data[24 * a + 12 +: 12] = 12'(sat((longint'(y_q) * c - longint'(y_i) * s) >>> 11, 12));
      end
      return data;
    endfunction

    // packet whose words are due; -1 when none
    function int due_packet();
      while (output_packet < packets && pk_stopped[output_packet] && !pk_finish_window[output_packet])
        output_packet++;
      if (output_packet >= packets) return -1;
      return output_packet;
    endfunction

    // compares one fft_data word; returns 1 when it matches
    function bit consume(logic [95:0] data, bit sos, bit sop);
      int p, start, other_start, k;
      bit unsure;
      logic [95:0] first, second;
      bit match;
      p = due_packet();
      word_packet = p;
      word_ended = 0;
      if (p < 0) begin
        word_position = -1;
        return 0;
      end
      if (pk_offset[p] == 0) begin
        window_start(p, start, unsure, other_start);
        if (unsure) begin
          first = word_at(p, start);
          second = word_at(p, other_start);
          if (data !== first && data === second) begin
            start = other_start;
            resolve_guard(p);
          end else if (data === first) begin
            confirm_guard(p);
          end
        end
        pk_window_start[p] = start;
      end
      k = pk_window_start[p] + pk_offset[p];
      word_position = k;
      word_data = word_at(p, k);
      word_sos = (pk_offset[p] == 0);
      word_sop = (pk_offset[p] == 0) && (pk_symbol[p] == 0);
      match = (data === word_data) && (sos === word_sos) && (sop === word_sop);
      pk_words[p]++;
      pk_offset[p]++;
      if (pk_offset[p] == 256) begin
        if (pk_symbol[p] == 3) pk_sig_done[p] = 1;
        pk_symbol_start[p] = pk_window_start[p] + 256;
        pk_symbol[p]++;
        pk_offset[p] = 0;
        if (pk_symbol[p] == 2) pk_symbol_start[p] = 1280;
        if (pk_finish_window[p]) pk_finish_window[p] = 0;
        if (pk_ending[p]) begin
          pk_ending[p] = 0;
          cnt_end++;
          finish(p);
          word_ended = 1;
        end
      end
      return match;
    endfunction

    // the guard of the current symbol took the later reading of a pending strobe
    function void resolve_guard(int p);
      for (int s = 0; s < pk_strobes[p]; s++)
        if (pk_gi_low[p][s] <= pk_symbol[p] && pk_gi_high[p][s] > pk_symbol[p])
          pk_gi_high[p][s] = pk_symbol[p];
    endfunction

    function void confirm_guard(int p);
      for (int s = 0; s < pk_strobes[p]; s++)
        if (pk_gi_low[p][s] <= pk_symbol[p] && pk_gi_high[p][s] > pk_symbol[p])
          pk_gi_high[p][s] = pk_symbol[p] + 1;
    endfunction

    // the framer's symbol as seen at the port: the last word that left, and whether its window is complete
    function void framer_symbol(int p, output int symbol, output bit between);
      symbol = pk_symbol[p];
      between = (pk_offset[p] == 0);
      if (between && symbol > 0) symbol = symbol - 1;
    endfunction

    // fft_gi_valid; returns 0 when no packet takes it
    function bit gi_strobe(bit short_mode, int first_symbol);
      int p, symbol, s;
      bit between;
      p = input_packet;
      if (p < 0 || !pk_active[p] || pk_ending[p]) return 0;
      framer_symbol(p, symbol, between);
      s = pk_strobes[p];
      if (s == MAX_STROBES) return 1;
      pk_gi_short[p][s] = short_mode;
      pk_gi_low[p][s] = (first_symbol > symbol + 1) ? first_symbol : symbol + 1;
      // between windows the framer may already be in the next guard
      pk_gi_high[p][s] = (between && first_symbol <= symbol + 1) ? pk_gi_low[p][s] + 1 : pk_gi_low[p][s];
      pk_strobes[p]++;
      pk_gi_seen[p] = 1;
      return 1;
    endfunction

    // The end or abort happens in the current cycle, so a strobe of this cycle comes after it.
    // A sample that came less than 30 cycles before it may also be the first of the wait. The
    // earliest such sample below the threshold is kept until the bench has read which way the
    // design took it.
    function void finish(int p);
      pk_active[p] = 0;
      idle = 1;
      wait_early = -1;
      wait_unsure = 0;
      armed_count = 0;
      count_extra = 0;
      finish_cycle = now;
      recent_free = '{0, 0, 0};
      if (rearm_off) begin
        // no wait: the plateau counts from the first sample after the end, or from
        // the samples in the free window before it, which may then detect
        waiting = 0;
        for (int i = 2; i >= 0; i--)
          if (recent_n[i] >= 0 && recent_n[i] > pk_d[p]) begin
            count_extra = (recent_above[i] && now - recent_cycle[i] < 30) ? count_extra + 1 : 0;
            recent_free[i] = detect_en && count_extra >= ((plateau == 0) ? 1 : plateau);
          end
        return;
      end
      waiting = 1;
      for (int i = 1; i >= 0; i--)
        if (wait_early < 0 && recent_n[i] >= 0 && !recent_above[i] && now - recent_cycle[i] < 30 && recent_n[i] > pk_d[p])
          wait_early = recent_n[i];
    endfunction

    // the end met a REARM_OFF write of 0 in the free cycles, so it may have started a wait or not
    function void unsure_wait_start();
      if (idle) wait_unsure = 1;
    endfunction

    // STATUS.REARM read while no sample has arrived since that end
    function void resolve_wait_start(bit started);
      if (!wait_unsure) return;
      wait_unsure = 0;
      waiting = started;
      wait_early = -1;
      armed_count = 0;
      if (!started) wait_over_at = now;
    endfunction

    // the design showed whether the wait ended at the sample before the end or abort
    function void resolve_wait(bit ended);
      if (wait_early < 0) return;
      if (ended) begin
        waiting = 0;
        wait_over_at = now;
        armed_count = count;
      end
      wait_early = -1;
    endfunction

    // STATUS.REARM
    function bit rearm();
      return idle && waiting;
    endfunction

    // fft_end; returns 0 when ignored. Inside a window the packet ends only in the cycle
    // in which the window's last word is taken (consume), and stays busy until then.
    function bit end_strobe();
      int p;
      p = input_packet;
      if (p < 0 || !pk_active[p] || pk_ending[p]) return 0;
      pk_stopped[p] = 1;
      pk_finish_window[p] = (pk_offset[p] != 0);
      pk_ending[p] = pk_finish_window[p];
      pk_end_kind[p] = 1;
      if (pk_final_ready[p] && pk_symbol[p] >= 2) freq = pk_final[p];
      if (!pk_ending[p]) begin
        cnt_end++;
        finish(p);
      end
      return 1;
    endfunction

    // kind 2 overflow, 3 timeout
    function bit abort(int kind);
      int p;
      p = input_packet;
      if (p < 0 || !pk_active[p]) return 0;
      pk_stopped[p] = 1;
      pk_finish_window[p] = 0;
      pk_ending[p] = 0;
      pk_end_kind[p] = kind;
      if (kind == 2) cnt_ovf++;
      else cnt_tmo++;
      if (pk_final_ready[p] && pk_symbol[p] >= 2) freq = pk_final[p];
      finish(p);
      return 1;
    endfunction

    // the word in F once playback is past the start of SIG
    function void load_final();
      int p;
      p = input_packet;
      if (p >= 0 && pk_final_ready[p]) freq = pk_final[p];
    endfunction

    // words of a stopped packet that are still owed
    function int owed_words(int p);
      if (pk_finish_window[p]) return 256 - pk_offset[p];
      return 0;
    endfunction

  endclass

endpackage
