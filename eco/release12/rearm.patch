--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=cfo +seed=1",
       "+test=stress14 +seed=1",
       "+test=axi +seed=1",
-      "+test=ctxcases +seed=1"
+      "+test=ctxcases +seed=1",
+      "+test=rearm +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/leopon_rxfe.sv
+++ b/rtl/leopon_rxfe.sv
@@ -101,6 +101,7 @@
   // combiner
   logic                                 detect;
   logic                                 busy;
+  logic                                 detect_waiting;
   logic [INDEX_WIDTH-1:0]               packet_start;
   logic [RSSI_WIDTH-1:0]                packet_rssi;
   logic [TIMING_WIDTH-1:0]              packet_timing;
@@ -353,6 +354,7 @@
     .packet_done    (packet_done),
     .detect         (detect),
     .busy           (busy),
+    .detect_waiting (detect_waiting),
     .packet_start   (packet_start),
     .packet_rssi    (packet_rssi),
     .packet_timing  (packet_timing),
@@ -523,6 +525,7 @@
     .end_event          (packet_end),
     .sweep_busy         (sweep_busy),
     .packet_busy        (busy),
+    .detect_waiting     (detect_waiting),
     .detect_enable      (detect_enable),
     .agc_enable         (agc_enable),
     .digital_gain       (digital_gain),
--- a/rtl/rxfe_combiner.sv
+++ b/rtl/rxfe_combiner.sv
@@ -28,6 +28,7 @@
 
   output logic                                  detect,
   output logic                                  busy,
+  output logic                                  detect_waiting,
   output logic [INDEX_WIDTH-1:0]                packet_start,
   output logic [RSSI_WIDTH-1:0]                 packet_rssi,
   output logic [TIMING_WIDTH-1:0]               packet_timing,
@@ -171,6 +172,9 @@
   logic [14:0]        power_square_high;
   logic [31:0]        correlation_square;
   logic [METRIC_WIDTH-1:0] power_bound;
+  logic               comparison;
+  logic               held_above;
+  logic               rearm;
   logic               above;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -213,12 +217,32 @@
     end
   end
 
+  assign comparison = metric_full && ({correlation_square, 6'd0} > power_bound);
+  assign held_above = (step == 4'd8) ? comparison : above;
+
+  // The plateau is held at 0 through a packet and after it until one sample falls below the
+  // threshold, so that a plateau that outlasts its packet cannot detect again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rearm <= 1'b0;
+      above <= 1'b0;
+    end else begin
+      if (busy) begin
+        rearm <= 1'b1;
+      end else if (step == 4'd8 && !held_above) begin
+        rearm <= 1'b0;
+      end
+      above <= held_above && !(step == 4'd8 && (busy || rearm));
+    end
+  end
+
+  assign detect_waiting = rearm && !busy;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       power_square_high <= '0;
       correlation_square <= '0;
       power_bound <= '0;
-      above <= 1'b0;
     end else begin
       case (step)
         4'd3: begin
@@ -236,9 +260,6 @@
         4'd7: begin
           correlation_square <= correlation_square + product;
         end
-        4'd8: begin
-          above <= metric_full && ({correlation_square, 6'd0} > power_bound);
-        end
         default: begin
         end
       endcase
--- a/rtl/rxfe_regs.sv
+++ b/rtl/rxfe_regs.sv
@@ -34,6 +34,7 @@
   input  logic                                    end_event,
   input  logic                                    sweep_busy,
   input  logic                                    packet_busy,
+  input  logic                                    detect_waiting,
 
   output logic                                    detect_enable,
   output logic                                    agc_enable,
@@ -240,7 +241,7 @@
 
   // read data, sampled at acceptance
   // core domain values are read straight, because axi_clk is core_clk divided with aligned edges.
-  assign status_word = {29'd0, !core_early_reset_n, packet_busy, sweep_busy};
+  assign status_word = {28'd0, detect_waiting, !core_early_reset_n, packet_busy, sweep_busy};
 
   always_comb begin
     case (read_address)
--- a/tb/reset_sim_tb.sv
+++ b/tb/reset_sim_tb.sv
@@ -139,6 +139,8 @@
   endfunction
 
   // outputs change on rising edges, so they are sampled in mid-cycle
+  // scan_out is left out: in the scan netlist it shows the last flop of each chain, which may
+  // hold data without a reset, and the scan shift run tests the chains
   always @(negedge core_clk) begin
     if (checking) begin
       cycle++;
@@ -157,7 +159,6 @@
       known("axi_rvalid", 1, axi_rvalid);
       known("axi_rresp", 2, axi_rresp);
       known("dfe_gain", 24, dfe_gain);
-      known("scan_out", 8, scan_out);
     end
   end
 
--- a/tb/rxfe_model.sv
+++ b/tb/rxfe_model.sv
@@ -73,7 +73,16 @@
     longint corr_re[4], corr_im[4], power[4];
     longint corr_sum_re, corr_sum_im, power_sum;
     int count;
-    bit armed;
+    bit idle;
+    int last_below;
+
+    // wait after an end or abort for a sample below the threshold
+    bit waiting;
+    int wait_early;
+    longint wait_over_at;
+    int recent_n[2];
+    bit recent_above[2];
+    longint recent_cycle[2];
     int gain[4];
     int freq;
     int aid_count;
@@ -131,6 +140,7 @@
     bit pk_active[MAX_PACKETS];
     bit pk_stopped[MAX_PACKETS];
     bit pk_finish_window[MAX_PACKETS];
+    bit pk_ending[MAX_PACKETS];
     int pk_end_kind[MAX_PACKETS];
     int pk_symbol[MAX_PACKETS];
     int pk_symbol_start[MAX_PACKETS];
@@ -157,6 +167,7 @@
     logic [95:0] word_data;
     int word_position;
     int word_packet;
+    bit word_ended;
 
     int sine_table[256];
     int arc_table[14];
@@ -263,7 +274,14 @@
       corr_sum_im = 0;
       power_sum = 0;
       count = 0;
-      armed = 1;
+      idle = 1;
+      last_below = -1;
+      waiting = 0;
+      wait_early = -1;
+      wait_over_at = -1000;
+      recent_n = '{-1, -1};
+      recent_above = '{1, 1};
+      recent_cycle = '{-1000, -1000};
       freq = 0;
       aid_count = 1023;
       aid_count_unsure = 0;
@@ -372,7 +390,7 @@
       int slot, slot64, slot128;
       longint cr, ci, pp, level;
       bit above;
-      bit was_armed;
+      bit was_idle;
 
       sample_detect = 0;
       sample_agc_step = 0;
@@ -425,9 +443,27 @@
       pp = power_sum >> 9;
       above = (n >= 128) && (64 * (cr * cr + ci * ci) > threshold * pp * pp);
       count = above ? ((count < 255) ? count + 1 : 255) : 0;
+      if (!above) last_below = n;
+      recent_n[1] = recent_n[0];
+      recent_above[1] = recent_above[0];
+      recent_cycle[1] = recent_cycle[0];
+      recent_n[0] = n;
+      recent_above[0] = above;
+      recent_cycle[0] = now;
+
+      if (waiting && !above) begin
+        waiting = 0;
+        wait_early = -1;
+        wait_over_at = now;
+      end else if (waiting && wait_early >= 0 && idle && detect_en && count >= ((plateau == 0) ? 1 : plateau)) begin
+        // the design detects here only if the wait ended at the earlier sample
+        errors++;
+        $display("ERROR model: sample %0d detects only if sample %0d ended the wait, which was not resolved", n, wait_early);
+        wait_early = -1;
+      end
 
-      was_armed = armed;
-      if (armed && detect_en && count >= ((plateau == 0) ? 1 : plateau)) begin
+      was_idle = idle;
+      if (idle && !waiting && detect_en && count >= ((plateau == 0) ? 1 : plateau)) begin
         sample_detect = 1;
         detect();
       end
@@ -440,7 +476,7 @@
           if (level > agc_high) sample_agc_gain[a] = (gain[a] > 0) ? gain[a] - 1 : 0;
           else if (level < agc_low) sample_agc_gain[a] = (gain[a] < 63) ? gain[a] + 1 : 63;
         end
-        if (agc_en && was_armed && !sample_detect) begin
+        if (agc_en && was_idle && !sample_detect) begin
           sample_agc_step = 1;
           for (int a = 0; a < 4; a++) gain[a] = sample_agc_gain[a];
         end
@@ -454,14 +490,14 @@
       int p;
       longint rssi;
       if (packets == MAX_PACKETS) begin
+        if (errors == 0) $display("ERROR model: more than %0d packets in one run", MAX_PACKETS);
         errors++;
-        $display("ERROR model: more than %0d packets in one run", MAX_PACKETS);
         return;
       end
       p = packets;
       packets++;
       input_packet = p;
-      armed = 0;
+      idle = 0;
       cnt_det++;
       pk_d[p] = n;
       pk_p0[p] = (n - offset > 0) ? n - offset : 0;
@@ -482,6 +518,7 @@
       pk_active[p] = 1;
       pk_stopped[p] = 0;
       pk_finish_window[p] = 0;
+      pk_ending[p] = 0;
       pk_end_kind[p] = 0;
       pk_symbol[p] = 0;
       pk_symbol_start[p] = 0;
@@ -593,7 +630,7 @@
       end
     endfunction
 
-    // a detection that the design never showed: no words, receiver armed again
+    // a detection that the design never showed: no words, receiver idle and armed again
     function void forget();
       int p;
       p = input_packet;
@@ -602,7 +639,10 @@
       pk_active[p] = 0;
       pk_stopped[p] = 1;
       pk_finish_window[p] = 0;
-      armed = 1;
+      pk_ending[p] = 0;
+      idle = 1;
+      waiting = 0;
+      wait_early = -1;
     endfunction
 
     // the NCO register takes the initial word
@@ -707,6 +747,7 @@
       bit match;
       p = due_packet();
       word_packet = p;
+      word_ended = 0;
       if (p < 0) begin
         word_position = -1;
         return 0;
@@ -740,6 +781,12 @@
         pk_offset[p] = 0;
         if (pk_symbol[p] == 2) pk_symbol_start[p] = 1280;
         if (pk_finish_window[p]) pk_finish_window[p] = 0;
+        if (pk_ending[p]) begin
+          pk_ending[p] = 0;
+          cnt_end++;
+          finish(p);
+          word_ended = 1;
+        end
       end
       return match;
     endfunction
@@ -769,7 +816,7 @@
       int p, symbol, s;
       bit between;
       p = input_packet;
-      if (p < 0 || !pk_active[p]) return 0;
+      if (p < 0 || !pk_active[p] || pk_ending[p]) return 0;
       framer_symbol(p, symbol, between);
       s = pk_strobes[p];
       if (s == MAX_STROBES) return 1;
@@ -782,22 +829,50 @@
       return 1;
     endfunction
 
+    // The end or abort happens in the current cycle, so a strobe of this cycle comes after it.
+    // A sample that came less than 30 cycles before it may also be the first of the wait. The
+    // earliest such sample below the threshold is kept until the bench has read which way the
+    // design took it.
     function void finish(int p);
       pk_active[p] = 0;
-      armed = 1;
+      idle = 1;
+      waiting = 1;
+      wait_early = -1;
+      for (int i = 1; i >= 0; i--)
+        if (wait_early < 0 && recent_n[i] >= 0 && !recent_above[i] && now - recent_cycle[i] < 30 && recent_n[i] > pk_d[p])
+          wait_early = recent_n[i];
+    endfunction
+
+    // the design showed whether the wait ended at the sample before the end or abort
+    function void resolve_wait(bit ended);
+      if (wait_early < 0) return;
+      if (ended) begin
+        waiting = 0;
+        wait_over_at = now;
+      end
+      wait_early = -1;
+    endfunction
+
+    // STATUS.REARM
+    function bit rearm();
+      return idle && waiting;
     endfunction
 
-    // fft_end; returns 0 when ignored
+    // fft_end; returns 0 when ignored. Inside a window the packet ends only in the cycle
+    // in which the window's last word is taken (consume), and stays busy until then.
     function bit end_strobe();
       int p;
       p = input_packet;
-      if (p < 0 || !pk_active[p]) return 0;
+      if (p < 0 || !pk_active[p] || pk_ending[p]) return 0;
       pk_stopped[p] = 1;
       pk_finish_window[p] = (pk_offset[p] != 0);
+      pk_ending[p] = pk_finish_window[p];
       pk_end_kind[p] = 1;
-      cnt_end++;
       if (pk_final_ready[p] && pk_symbol[p] >= 2) freq = pk_final[p];
-      finish(p);
+      if (!pk_ending[p]) begin
+        cnt_end++;
+        finish(p);
+      end
       return 1;
     endfunction
 
@@ -808,6 +883,7 @@
       if (p < 0 || !pk_active[p]) return 0;
       pk_stopped[p] = 1;
       pk_finish_window[p] = 0;
+      pk_ending[p] = 0;
       pk_end_kind[p] = kind;
       if (kind == 2) cnt_ovf++;
       else cnt_tmo++;
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -102,6 +102,7 @@
   localparam int END_NONE = 2;
   localparam int END_AFTER_BURST = 3;
   localparam int END_WITH_GI = 4;
+  localparam int END_AFTER_WINDOWS = 5;
 
   rxfe_model model;
 
@@ -225,6 +226,7 @@
   int tx_length[MAX_TX];
   bit tx_detected[MAX_TX];
   bit tx_aid_sent[MAX_TX];
+  bit tx_tone[MAX_TX];
 
   real noise_sigma;
 
@@ -262,6 +264,7 @@
     tx_length[t] = 0;
     tx_detected[t] = 0;
     tx_aid_sent[t] = 0;
+    tx_tone[t] = 0;
     return t;
   endfunction
 
@@ -323,7 +326,10 @@
 
   function automatic void packet_value(int t, int m, output real re, output real im);
     int u;
-    if (m < tx_stf[t] && (tx_burst[t] || m < 640)) begin
+    if (tx_tone[t]) begin
+      re = 1.0;
+      im = 0.0;
+    end else if (m < tx_stf[t] && (tx_burst[t] || m < 640)) begin
       re = stf_re[m % 64];
       im = stf_im[m % 64];
     end else if (m < 1280) begin
@@ -445,7 +451,6 @@
   localparam int TAG_REFERENCE = 1;
   localparam int TAG_FINAL = 2;
   localparam int TAG_OPTIONAL = 3;
-  localparam int TAG_EITHER = 4;
   localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;
 
   logic [23:0] expected_value[2];
@@ -516,11 +521,6 @@
     forced = -1;
     for (int i = 0; i < pend_count[s]; i++)
       if (pend_by[s][i] <= cyc) forced = i;
-    if (forced >= 0 && pend_tag[s][forced] == TAG_EITHER && observed === expected_value[s] && forced == pend_count[s] - 1) begin
-      for (int a = 0; a < 4; a++) model.gain[a] = int'(expected_value[s][6 * a +: 6]);
-      pend_count[s] = 0;
-      forced = -1;
-    end
     if (forced >= 0) commit(s, forced);
     if (observed === expected_value[s]) return;
     found = -1;
@@ -551,6 +551,7 @@
   int pk_matched[MAX_PACKETS];
   int pk_lost[MAX_PACKETS];
   bit pk_overflow_missed[MAX_PACKETS];
+  int pk_restart[MAX_PACKETS];
 
   // detection and restore
 
@@ -694,6 +695,20 @@
   longint accept_history_cycle[4];
   int accept_history_bank[4];
 
+  // rearm run
+  string rearm_parts;
+  longint end_at;
+  int end_lead;
+  bit hold_after_strobe;
+  int port_detects;
+  int saved_detect;
+  int window_outcomes[2];
+  int timeout_slots;
+  longint window_end_cycle;
+  longint first_strobe_after_end;
+  int agc_steps;
+  int agc_held_in_window;
+
   // model events
 
   function automatic int next_position(int p);
@@ -729,6 +744,7 @@
     if (dec_p == p && dec_sig_cycle >= 0 && !dec_gi_done && !dec_end_done && dec_sig_slots >= 319) begin
       kind = 3;
       timeouts++;
+      timeout_slots = dec_sig_slots;
       if (dec_sig_slots > 321) fail($sformatf("timeout abort %0d slots after SIG left the framer", dec_sig_slots));
     end else if (lag >= 511) begin
       kind = 2;
@@ -745,7 +761,7 @@
 
   // the step that a busy AGC sample skipped, accepted when the end follows it closely
   function automatic void agc_either_way();
-    if (REARM_BEFORE && model.agc_en && cyc - agc_sample_cycle <= REARM && agc_sample_busy)
+    if (REARM_BEFORE && model.agc_en && cyc - agc_sample_cycle < REARM && agc_sample_busy)
       add_pending(0, pack_gains(model.sample_agc_gain), cyc, NEVER, 0, TAG_OPTIONAL);
   endfunction
 
@@ -823,6 +839,7 @@
       pk_matched[p] = 0;
       pk_lost[p] = 0;
       pk_overflow_missed[p] = 0;
+      pk_restart[p] = model.last_below;
       for (t = 0; t < tx_count; t++)
         if (tx_start[t] >= 0 && detect_abs >= tx_start[t] && detect_abs < tx_start[t] + (tx_burst[t] ? tx_stf[t] : 1280)) begin
           pk_tx[p] = t;
@@ -833,11 +850,14 @@
       agc_sample_cycle = cyc;
       agc_sample_busy = !model.sample_agc_step;
     end
-    // an end or abort reaches the detection and the AGC within two sample periods
-    if (model.sample_agc_step && pack_gains(model.gain) !== previous_gains)
-      add_pending(0, pack_gains(model.gain), cyc + 1, NEVER, 2, (cyc - last_stop_cycle <= REARM) ? TAG_EITHER : TAG_PLAIN);
-    if (model.sample_detect && cyc - last_stop_cycle <= REARM)
-      $display("[%0d] note: detection within two sample periods of an end; the sample may differ by one", cyc);
+    if (model.sample_agc_step && pack_gains(model.gain) !== previous_gains) begin
+      add_pending(0, pack_gains(model.gain), cyc + 1, NEVER, 2, TAG_PLAIN);
+      agc_steps++;
+    end
+    if ((model.n - 1) % 64 == 63 && !model.sample_agc_step && model.input_packet >= 0
+        && model.pk_ending[model.input_packet] && pack_gains(model.sample_agc_gain) !== pack_gains(model.gain))
+      agc_held_in_window++;
+    if (window_end_cycle >= 0 && first_strobe_after_end < 0) first_strobe_after_end = cyc;
   endfunction
 
   function automatic void word_event();
@@ -847,6 +867,13 @@
     p = model.word_packet;
     k = model.word_position;
     words++;
+    if (model.word_ended) begin
+      agc_either_way();
+      last_stop_cycle = cyc;
+      window_end_cycle = cyc;
+      first_strobe_after_end = -1;
+      $display("[%0d] packet %0d ended with the last word of its window, after sample %0d", cyc, p, model.n - 1);
+    end
     if (p < 0) begin
       fail($sformatf("fft word %h with no packet due", fft_data));
       lost++;
@@ -912,6 +939,7 @@
     end
 
     // detection strobe
+    if (mac_detect === 1'b1) port_detects++;
     if (mac_detect === 1'b1) begin
       if (!detect_pending) begin
         fail("mac_detect without a detection in the model");
@@ -1156,6 +1184,9 @@
     if (busy) value |= 2;
     if (detect_pending || cyc - last_stop_cycle < 64 || (ctx_cycle >= 0 && cyc - ctx_cycle < 64)) mask &= ~2;
     if (!core_sync[1] || core_rst_n !== 1'b1 || core_was_reset) mask &= ~4;
+    if (model.rearm()) value |= 8;
+    if (cyc - last_stop_cycle < 64 || cyc - model.wait_over_at < 64 || model.wait_early >= 0
+        || !core_sync[1] || core_rst_n !== 1'b1 || core_was_reset) mask &= ~8;
   endfunction
 
   // reads and writes in every cycle that the port allows
@@ -1244,6 +1275,7 @@
           END_NORMAL: end_drive = (model.pk_symbol[p] >= 4 + tx_symbols[dec_tx]);
           END_SIG_FAIL: end_drive = (dec_sig_cycle >= 0 && dec_sig_slots >= tx_end_delay[dec_tx]);
           END_AFTER_BURST: end_drive = (abs_index >= tx_start[dec_tx] + tx_stf[dec_tx] + tx_end_delay[dec_tx]);
+          END_AFTER_WINDOWS: end_drive = (model.pk_symbol[p] >= tx_end_delay[dec_tx] && model.pk_offset[p] == 0);
           default: ;
         endcase
       end
@@ -1266,6 +1298,10 @@
       end_drive = 1;
       stray_end = 0;
     end
+    if (end_at == cyc) begin
+      end_drive = 1;
+      end_at = -1;
+    end
 
     // scheduled accepts around a restore
     if (plan_accept_cycle == cyc) begin
@@ -1317,6 +1353,17 @@
 
     if (live && aid_drive) model.aid_load(aid_value_drive);
 
+    // a strobe in the cycle of the end comes after it
+    if (live && end_drive && model.end_strobe()) begin
+      if (model.pk_ending[model.input_packet]) begin
+        $display("[%0d] fft_end after sample %0d, inside a window", cyc, model.n - 1);
+      end else begin
+        agc_either_way();
+        $display("[%0d] fft_end after sample %0d", cyc, model.n - 1);
+      end
+      stop_stream();
+    end
+
     if (strobe_now && live) sample_event();
 
     if (live) model.buffer_step();
@@ -1338,13 +1385,6 @@
       end
     end
     if (live && gi_drive) void'(model.gi_strobe(gi_short_drive, gi_symbol_drive));
-    if (live && end_drive) begin
-      if (model.input_packet >= 0 && model.pk_active[model.input_packet]) agc_either_way();
-      if (model.end_strobe()) begin
-        $display("[%0d] fft_end after sample %0d", cyc, model.n - 1);
-        stop_stream();
-      end
-    end
 
     prev_valid = (fft_valid === 1'b1);
     prev_ready = ready_drive;
@@ -1362,7 +1402,7 @@
   function automatic void plan_from_prediction();
     longint predicted;
     if (!plan_armed || !detect_latency_known) return;
-    if (!(model.armed && model.detect_en && model.count == ((model.plateau == 0) ? 1 : model.plateau) - 1)) return;
+    if (!(model.idle && !model.waiting && model.detect_en && model.count == ((model.plateau == 0) ? 1 : model.plateau) - 1)) return;
     predicted = next_strobe + detect_latency;
     if (plan_accept_offset > -100) plan_accept_cycle = predicted + plan_accept_offset;
     if (plan_extra_offset > -100) plan_extra_cycle = predicted + plan_extra_offset;
@@ -1451,6 +1491,14 @@
         next_strobe = cyc + group_gaps[group_pos];
         group_pos = (group_pos + 1) % 4;
         if (group_pos == 0) new_group();
+        if (end_lead >= 0) begin
+          end_at = cyc + end_lead;
+          end_lead = -1;
+        end
+        if (hold_after_strobe) begin
+          dfe_hold = 1;
+          hold_after_strobe = 0;
+        end
       end
     end
     reset_strobe_now = reset_strobes && !live && (core_sync[CORE_STAGES-2] || random_below(2) == 0);
@@ -1643,7 +1691,8 @@
         lost += missing;
       end
     end
-    if (words == 0 && test_name != "axi" && test_name != "restore" && test_name != "ctxcases" && test_name != "resets")
+    if (words == 0 && test_name != "axi" && test_name != "restore" && test_name != "ctxcases" && test_name != "resets"
+        && !(test_name == "rearm" && rearm_parts != "abcdefgh"))
       fail("no fft_data word was compared");
     if (restores == 0 && test_name != "axi") fail("no restore was checked");
 
@@ -2319,6 +2368,580 @@
     check_counters();
   endtask
 
+  // the wait after an end or abort
+
+  // the checks of this run are printed past the report limit
+  function automatic void rearm_fail(string text);
+    errors++;
+    $display("[%0d] ERROR %s", cyc, text);
+  endfunction
+
+  function automatic int tone_burst(int gap, int length, real frequency);
+    int t;
+    t = add_burst(gap, length, frequency, -1);
+    tx_tone[t] = 1;
+    for (int a = 0; a < 4; a++) tx_amp[t][a] = 110.0 + 50.0 * a + 20.0 * random_unit();
+    return t;
+  endfunction
+
+  // The decoder ends the packet in the guard after the first SIG window, so that no
+  // window is left to complete and the final word has had its deadline.
+  function automatic void end_after_windows(int t);
+    tx_end_mode[t] = END_AFTER_WINDOWS;
+    tx_end_delay[t] = 3;
+  endfunction
+
+  task automatic settle();
+    wait_idle(40000);
+    if (model.input_packet >= 0 && model.pk_active[model.input_packet] || detect_pending || model.due_packet() >= 0
+        || has_pending(1))
+      rearm_fail($sformatf("packet %0d did not finish", model.packets - 1));
+  endtask
+
+  task automatic wait_samples(int count);
+    int target, waited;
+    target = model.n + count;
+    waited = 0;
+    while (model.n < target && waited < 20 * count + 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (model.n < target) rearm_fail($sformatf("bench: %0d samples did not arrive", count));
+  endtask
+
+  // mac_detect seen and the restore result passed
+  task automatic wait_restored(int detects_before, string where);
+    int waited;
+    waited = 0;
+    while (waited < 100000 && !(port_detects > detects_before && cyc > ctx_cycle + 2)) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (port_detects <= detects_before) rearm_fail($sformatf("%s: no detection", where));
+  endtask
+
+  task automatic wait_rearm(string where);
+    int waited;
+    waited = 0;
+    while (!model.rearm() && waited < 200000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!model.rearm()) rearm_fail($sformatf("bench: %s: the packet did not end", where));
+  endtask
+
+  task automatic expect_status(bit busy, bit rearm, string where);
+    int data;
+    bit model_busy;
+    model_busy = model.input_packet >= 0 && model.pk_active[model.input_packet];
+    if (model_busy !== busy) rearm_fail($sformatf("bench: the model gives BUSY %0b %s", model_busy, where));
+    if (model.rearm() !== rearm) rearm_fail($sformatf("bench: the model gives REARM %0b %s", model.rearm(), where));
+    axi_read(ADDR_STATUS, data);
+    if (data[1] !== busy || data[3] !== rearm)
+      rearm_fail($sformatf("STATUS %h %s: BUSY %0b and REARM %0b expected", data, where, busy, rearm));
+  endtask
+
+  task automatic read_counter(int address, output int value);
+    axi_read(address, value);
+    value = value & 16'hFFFF;
+  endtask
+
+  task automatic expect_counter(int address, int expected, string name);
+    int value;
+    read_counter(address, value);
+    if (value != (expected & 16'hFFFF)) rearm_fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
+  endtask
+
+  // a register write that takes effect from sample first on
+  task automatic write_at_sample(int address, int data, output int first);
+    axi_write(address, data, 4'hF, 1);
+    first = model.n;
+    if (!dfe_write_pending) rearm_fail("bench: a sample arrived before the write took effect");
+  endtask
+
+  // THRESHOLD at 127 makes the comparison false for exactly one sample; the DFE then
+  // waits until threshold_back, and an end can be placed lead cycles after that strobe
+  task automatic threshold_up(output int below, input int lead);
+    saved_detect = model.reg_detect;
+    write_at_sample(ADDR_DETECT, saved_detect | 127, below);
+    hold_after_strobe = 1;
+    end_lead = lead;
+    wait_samples(1);
+    if (model.last_below != below) rearm_fail($sformatf("bench: sample %0d was not below the threshold", below));
+  endtask
+
+  task automatic threshold_back();
+    axi_write(ADDR_DETECT, saved_detect, 4'hF, 1);
+    dfe_hold = 0;
+  endtask
+
+  task automatic expect_detection_at(int detects_before, int sample, string where);
+    int p;
+    wait_restored(detects_before, where);
+    p = model.packets - 1;
+    if (port_detects != detects_before + 1)
+      rearm_fail($sformatf("%s: %0d detections at mac_detect, expected 1", where, port_detects - detects_before));
+    if (model.pk_d[p] != sample) rearm_fail($sformatf("%s: detection at sample %0d, expected %0d", where, model.pk_d[p], sample));
+    else $display("[%0d] %s: detection at sample %0d", cyc, where, sample);
+  endtask
+
+  task automatic expect_words(string where);
+    int p;
+    p = model.packets - 1;
+    if (p < 0 || pk_matched[p] < 256) rearm_fail($sformatf("%s: no whole window compared", where));
+  endtask
+
+  function automatic int plateau_length();
+    return ((model.reg_detect >> 8) & 255) == 0 ? 1 : (model.reg_detect >> 8) & 255;
+  endfunction
+
+  // a tone that outlasts several deadlines, then one that the decoder ends
+  task automatic rearm_tone();
+    int t, detections, aborts, ends, detects_before;
+    read_counter(ADDR_CNT_DET, detections);
+    read_counter(ADDR_CNT_TMO, aborts);
+    read_counter(ADDR_CNT_END, ends);
+    detects_before = port_detects;
+    t = tone_burst(300, 7000, 150000.0);
+    tx_end_mode[t] = END_NONE;
+    wait_restored(detects_before, "tone");
+    wait_samples(400);
+    expect_status(1, 0, "while the tone's packet is in progress");
+    wait_rearm("tone");
+    if (timeouts != 1) rearm_fail($sformatf("tone: %0d timeout aborts, expected 1", timeouts));
+    wait_samples(300);
+    expect_status(0, 1, "on the tone after the deadline abort");
+    stray_end = 1;
+    wait_samples(200);
+    expect_status(0, 1, "on the tone after an fft_end in the wait");
+    wait_gap_start(t + 1);
+    wait_samples(150);
+    expect_status(0, 0, "after the tone");
+    expect_counter(ADDR_CNT_DET, detections + 1, "CNT_DET after the tone");
+    expect_counter(ADDR_CNT_TMO, aborts + 1, "CNT_TMO after the tone");
+    expect_counter(ADDR_CNT_END, ends, "CNT_END after the tone");
+    if (port_detects != detects_before + 1)
+      rearm_fail($sformatf("tone: %0d detections at mac_detect, expected 1", port_detects - detects_before));
+
+    t = tone_burst(250, 3000, -90000.0);
+    end_after_windows(t);
+    wait_restored(detects_before + 1, "second tone");
+    wait_rearm("second tone");
+    wait_samples(800);
+    expect_status(0, 1, "on the second tone after its fft_end");
+    wait_gap_start(t + 1);
+    wait_samples(150);
+    expect_status(0, 0, "after the second tone");
+    expect_counter(ADDR_CNT_DET, detections + 2, "CNT_DET after the second tone");
+    expect_counter(ADDR_CNT_END, ends + 1, "CNT_END after the second tone");
+    if (port_detects != detects_before + 2)
+      rearm_fail($sformatf("second tone: %0d detections at mac_detect, expected 1", port_detects - detects_before - 1));
+    settle();
+  endtask
+
+  // a plateau still up at fft_end
+  task automatic rearm_plateau();
+    int t, second, below, detects_before, p;
+    detects_before = port_detects;
+    t = add_burst(300, 1800, 1200.0, -1);
+    tx_end_delay[t] = 700 - 1800;
+    wait_restored(detects_before, "plateau");
+    wait_rearm("plateau");
+    end_after_windows(t);
+    wait_samples(150);
+    expect_status(0, 1, "on the plateau after fft_end");
+    if (port_detects != detects_before + 1) rearm_fail("plateau: detected again after fft_end");
+    threshold_up(below, -1);
+    threshold_back();
+    wait_samples(10);
+    expect_status(0, 0, "after one sample below the threshold");
+    expect_detection_at(detects_before + 1, below + plateau_length(), "plateau after one sample below the threshold");
+    settle();
+    expect_words("plateau after one sample below the threshold");
+
+    // a new STF straight after the one that was up at fft_end
+    detects_before = port_detects;
+    t = add_burst(300, 1000, -700.0, -1);
+    tx_end_delay[t] = 600 - 1000;
+    second = add_burst(0, 1000, 900.0, -1);
+    end_after_windows(second);
+    wait_restored(detects_before, "first STF");
+    wait_rearm("first STF");
+    wait_samples(100);
+    expect_status(0, 1, "on the first STF after fft_end");
+    wait_restored(detects_before + 1, "new STF");
+    p = model.packets - 1;
+    if (port_detects != detects_before + 2) rearm_fail("new STF: more than one detection after the first STF");
+    if (pk_tx[p] != second) rearm_fail($sformatf("new STF: detection at sample %0d is not on the new STF", model.pk_d[p]));
+    if (model.pk_d[p] - pk_restart[p] != plateau_length())
+      rearm_fail($sformatf("new STF: detection %0d samples after the plateau restarted", model.pk_d[p] - pk_restart[p]));
+    else $display("[%0d] new STF: plateau restarted after sample %0d, detection at sample %0d", cyc, pk_restart[p], model.pk_d[p]);
+    settle();
+    expect_words("new STF");
+  endtask
+
+  task automatic rearm_reset();
+    int t, detects_before, p;
+    detects_before = port_detects;
+    t = tone_burst(300, 3000, 60000.0);
+    tx_end_delay[t] = 700 - 3000;
+    wait_restored(detects_before, "tone before the core reset");
+    wait_rearm("tone before the core reset");
+    end_after_windows(t);
+    wait_samples(200);
+    expect_status(0, 1, "before the core reset");
+    detects_before = port_detects;
+    core_reset_pulse(3 + random_below(4), random_below(2));
+    wait (core_sync[CORE_STAGES-1]);
+    wait_cycles(8);
+    expect_status(0, 0, "after the core reset in the wait");
+    // the plateau counts from sample 128, the first full window after the reset
+    expect_detection_at(detects_before, 127 + plateau_length(), "tone after the core reset");
+    settle();
+    expect_words("tone after the core reset");
+  endtask
+
+  task automatic rearm_enable();
+    int t, detects_before, first, below;
+    detects_before = port_detects;
+    t = tone_burst(300, 3500, -40000.0);
+    tx_end_delay[t] = 700 - 3500;
+    wait_restored(detects_before, "tone for DETECT_EN");
+    wait_rearm("tone for DETECT_EN");
+    end_after_windows(t);
+    write_at_sample(ADDR_CTRL, 32'h2, first);
+    wait_samples(60);
+    expect_status(0, 1, "with DETECT_EN cleared in the wait");
+    write_at_sample(ADDR_CTRL, 32'h3, first);
+    wait_samples(100);
+    expect_status(0, 1, "with DETECT_EN set again in the wait");
+    if (port_detects != detects_before + 1) rearm_fail("DETECT_EN: detection in the wait after DETECT_EN was set");
+    threshold_up(below, -1);
+    threshold_back();
+    expect_detection_at(detects_before + 1, below + plateau_length(), "DETECT_EN set in the wait");
+    settle();
+    expect_words("DETECT_EN set in the wait");
+
+    // the wait ends while DETECT_EN is clear, and the plateau detects once it is set
+    detects_before = port_detects;
+    t = tone_burst(300, 3000, 25000.0);
+    tx_end_delay[t] = 700 - 3000;
+    wait_restored(detects_before, "second tone for DETECT_EN");
+    wait_rearm("second tone for DETECT_EN");
+    end_after_windows(t);
+    write_at_sample(ADDR_CTRL, 32'h2, first);
+    wait_samples(20);
+    threshold_up(below, -1);
+    threshold_back();
+    wait_samples(80);
+    expect_status(0, 0, "after the wait ended with DETECT_EN clear");
+    write_at_sample(ADDR_CTRL, 32'h3, first);
+    expect_detection_at(detects_before + 1, first, "DETECT_EN set after the wait");
+    settle();
+    expect_words("DETECT_EN set after the wait");
+  endtask
+
+  // One sample below the threshold just before the end or abort, and the plateau up after it.
+  // Within 30 cycles either reading is allowed, and REARM shows which one the design took.
+  task automatic window_outcome(string name, int below, int detects_before);
+    int data;
+    bit ended;
+    axi_read(ADDR_STATUS, data);
+    if (data[1] !== 1'b0) rearm_fail($sformatf("%s: STATUS %h, still busy", name, data));
+    if (data[3] !== 1'b0 && data[3] !== 1'b1) rearm_fail($sformatf("%s: STATUS.REARM unknown", name));
+    ended = (data[3] === 1'b0);
+    if (model.wait_early >= 0) begin
+      model.resolve_wait(ended);
+      window_outcomes[ended]++;
+      if (ended) $display("[%0d] %s: sample %0d counted as the first of the wait", cyc, name, below);
+      else $display("[%0d] %s: sample %0d counted in the packet", cyc, name, below);
+    end else if (data[3] !== model.rearm()) begin
+      rearm_fail($sformatf("%s: STATUS.REARM %b, expected %b for sample %0d", name, data[3], model.rearm(), below));
+    end
+    threshold_back();
+    wait_samples(plateau_length() + 4);
+    if (model.waiting) begin
+      if (port_detects != detects_before) rearm_fail($sformatf("%s: detection although sample %0d counted in the packet", name, below));
+      expect_status(0, 1, {"with the plateau up after ", name});
+    end else begin
+      expect_detection_at(detects_before, below + plateau_length(), {"plateau after ", name});
+      settle();
+      expect_words({"plateau after ", name});
+    end
+  endtask
+
+  task automatic rearm_window();
+    int leads[6];
+    int t, detects_before, below, waited, aborts;
+    leads = '{0, 9, 17, 24, 29, 34};
+    for (int i = 0; i < 6; i++) begin
+      detects_before = port_detects;
+      t = tone_burst(250, 700, 30000.0 + 7000.0 * i);
+      end_after_windows(t);
+      wait_restored(detects_before, "tone for the window");
+      wait_samples(100);
+      threshold_up(below, leads[i]);
+      wait_cycles(leads[i] + 50);
+      window_outcome($sformatf("fft_end %0d cycles after the strobe", leads[i]), below, detects_before + 1);
+      settle();
+    end
+
+    // The deadline abort comes at a strobe, so that sample is always inside the window.
+    // Its slot count is taken from an earlier timeout of the run, because the bench
+    // accepts the abort at 319 to 321 slots.
+    if (timeout_slots < 0) begin
+      aborts = timeouts;
+      t = tone_burst(250, 2700, 20000.0);
+      tx_end_mode[t] = END_NONE;
+      wait_rearm("tone for the deadline");
+      if (timeouts == aborts) rearm_fail("window: no deadline abort");
+      settle();
+    end
+    detects_before = port_detects;
+    aborts = timeouts;
+    t = tone_burst(250, 2900, -30000.0);
+    tx_end_mode[t] = END_NONE;
+    wait_restored(detects_before, "tone for the abort");
+    waited = 0;
+    while (waited < 200000 && !(dec_p >= 0 && dec_sig_cycle >= 0 && dec_sig_slots >= timeout_slots - 1)) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    threshold_up(below, -1);
+    waited = 0;
+    while (waited < 100 && timeouts == aborts) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (timeouts == aborts) rearm_fail($sformatf("window: no deadline abort at slot %0d", timeout_slots));
+    wait_cycles(40);
+    end_after_windows(t);
+    window_outcome("the deadline abort", below, detects_before + 1);
+    settle();
+    $display("window: %0d samples counted in the packet, %0d as the first of the wait", window_outcomes[0],
+             window_outcomes[1]);
+    // the strobe in the cycle of fft_end comes after the end, so five of the six are left open
+    if (window_outcomes[0] + window_outcomes[1] != 5) rearm_fail("window: not every end or abort met its sample in the window");
+  endtask
+
+  task automatic rearm_settings();
+    int t, detects_before, first, below, data, plateau_before;
+    detects_before = port_detects;
+    t = tone_burst(300, 2500, 45000.0);
+    tx_end_delay[t] = 700 - 2500;
+    wait_restored(detects_before, "tone for PLATEAU");
+    wait_rearm("tone for PLATEAU");
+    end_after_windows(t);
+    plateau_before = model.reg_detect;
+    write_at_sample(ADDR_DETECT, (plateau_before & ~32'hFF00) | (20 << 8), first);
+    wait_samples(60);
+    expect_status(0, 1, "after PLATEAU was written in the wait");
+    axi_write(ADDR_CMD, 32'h1);
+    axi_read(ADDR_STATUS, data);
+    if (data[0] !== 1'b1 || data[3] !== 1'b1) rearm_fail($sformatf("STATUS %h during a sweep in the wait: SWEEP and REARM expected", data));
+    wait_samples(60);
+    expect_status(0, 1, "after a clear sweep in the wait");
+    if (port_detects != detects_before + 1) rearm_fail("PLATEAU: detection in the wait");
+    threshold_up(below, -1);
+    threshold_back();
+    expect_detection_at(detects_before + 1, below + 20, "PLATEAU of 20 written in the wait");
+    write_at_sample(ADDR_DETECT, plateau_before, first);
+    settle();
+    expect_words("PLATEAU of 20 written in the wait");
+  endtask
+
+  // fft_end inside a window
+
+  longint status_cycle[$];
+  bit status_busy[$];
+  bit status_rearm[$];
+
+  // fft_end inside symbol 2's window, with fft_ready then held low for 120 slots
+  task automatic end_inside(int p, output longint end_cycle);
+    int waited;
+    waited = 0;
+    while (waited < 100000 && !(model.pk_symbol[p] == 2 && model.pk_offset[p] >= 100)) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    window_end_cycle = -1;
+    end_at = cyc + 1;
+    end_cycle = cyc + 1;
+    sink_stall_slots = 120;
+    wait_cycles(4);
+    if (!model.pk_ending[p]) rearm_fail($sformatf("bench: packet %0d was not ended inside a window", p));
+  endtask
+
+  // STATUS read back to back until some cycles after the window's last word
+  task automatic poll_status(int after_end);
+    int data, reads;
+    status_cycle.delete();
+    status_busy.delete();
+    status_rearm.delete();
+    reads = 0;
+    while (reads < 5000 && !(window_end_cycle >= 0 && cyc > window_end_cycle + after_end)) begin
+      axi_read(ADDR_STATUS, data);
+      status_cycle.push_back(rd_handshake);
+      status_busy.push_back(data[1]);
+      status_rearm.push_back(data[3]);
+      reads++;
+    end
+    if (window_end_cycle < 0) rearm_fail("bench: the window open at fft_end was never completed");
+  endtask
+
+  // BUSY must hold until the last word is taken and REARM must take over from it. A read
+  // within 30 cycles of either change may show the old value.
+  task automatic check_status_around(string where, longint end_cycle, bit plateau_up);
+    string faults[5];
+    int fault_count[5];
+    longint fault_first[5];
+    longint c, wait_over;
+    int kind, busy_late, rearm_after;
+    faults = '{"BUSY and REARM both high", "BUSY low before the window's last word", "BUSY high after the window's last word",
+               "BUSY and REARM both low with the plateau up", "REARM high after the wait ended"};
+    fault_count = '{0, 0, 0, 0, 0};
+    busy_late = 0;
+    rearm_after = 0;
+    wait_over = first_strobe_after_end + REARM;
+    foreach (status_cycle[i]) begin
+      c = status_cycle[i];
+      kind = -1;
+      if (status_busy[i] && status_rearm[i]) kind = 0;
+      else if (c <= window_end_cycle - REARM && !status_busy[i]) kind = 1;
+      else if (c >= window_end_cycle + REARM && status_busy[i]) kind = 2;
+      else if (plateau_up && !status_busy[i] && !status_rearm[i]) kind = 3;
+      else if (!plateau_up && c >= wait_over + REARM && status_rearm[i]) kind = 4;
+      if (kind >= 0) begin
+        if (fault_count[kind] == 0) fault_first[kind] = c;
+        fault_count[kind]++;
+      end
+      if (status_busy[i] && c >= end_cycle + 64 && c <= window_end_cycle - REARM) busy_late++;
+      if (status_rearm[i] && c >= window_end_cycle + REARM) rearm_after++;
+    end
+    $display("[%0d] %s: fft_end at cycle %0d, last word at cycle %0d, %0d reads of BUSY high between them", cyc, where,
+             end_cycle, window_end_cycle, busy_late);
+    for (int k = 0; k < 5; k++)
+      if (fault_count[k] > 0)
+        rearm_fail($sformatf("%s: %s in %0d of %0d STATUS reads, the first at cycle %0d", where, faults[k], fault_count[k],
+                             status_cycle.size(), fault_first[k]));
+    if (busy_late == 0) rearm_fail($sformatf("%s: BUSY was not read while the window completed", where));
+    if (plateau_up && rearm_after == 0) rearm_fail($sformatf("%s: REARM was not read high after the window", where));
+  endtask
+
+  // the AGC steps that the window held, and a step again after it
+  task automatic expect_agc(string where, int held_before, int steps_before);
+    if (agc_held_in_window == held_before)
+      rearm_fail($sformatf("%s: no AGC sample with a step to make fell inside the window", where));
+    if (agc_steps == steps_before) rearm_fail($sformatf("%s: the AGC did not step after the window", where));
+    $display("[%0d] %s: %0d AGC steps held inside the window, %0d made after it", cyc, where,
+             agc_held_in_window - held_before, agc_steps - steps_before);
+  endtask
+
+  // AGC_HIGH 0 and AGC_LOW 1: a tone steps the gains down and noise steps them up
+  task automatic agc_both_ways(output int agc_before);
+    int first;
+    agc_before = model.reg_agc;
+    write_at_sample(ADDR_AGC, 32'h0001, first);
+  endtask
+
+  // a tone whose plateau is still up when the window completes
+  task automatic rearm_inside_up();
+    int t, p, detects_before, below, first, agc_before, held_before, steps_before;
+    longint end_cycle, below_cycle;
+    agc_both_ways(agc_before);
+    detects_before = port_detects;
+    t = tone_burst(300, 3200, 70000.0);
+    tx_end_mode[t] = END_NONE;
+    wait_restored(detects_before, "tone ended inside a window");
+    p = model.packets - 1;
+    held_before = agc_held_in_window;
+    end_inside(p, end_cycle);
+    wait_cycles(100);
+    expect_status(1, 0, "while the window after fft_end completes");
+    threshold_up(below, -1);
+    below_cycle = last_strobe;
+    wait_cycles(60);
+    threshold_back();
+    expect_status(1, 0, "after a sample below the threshold inside the window");
+    steps_before = agc_steps;
+    poll_status(300);
+    if (window_end_cycle - below_cycle < REARM)
+      rearm_fail("bench: the sample below the threshold came less than 30 cycles before the window's last word");
+    check_status_around("plateau up", end_cycle, 1);
+    end_after_windows(t);
+    wait_samples(150);
+    expect_status(0, 1, "on the plateau after the window completed");
+    if (port_detects != detects_before + 1) rearm_fail("plateau up: detected again on the running plateau");
+    expect_agc("plateau up", held_before, steps_before);
+    threshold_up(below, -1);
+    threshold_back();
+    wait_samples(10);
+    expect_status(0, 0, "after one sample below the threshold");
+    expect_detection_at(detects_before + 1, below + plateau_length(), "plateau after the window completed");
+    settle();
+    expect_words("plateau after the window completed");
+    write_at_sample(ADDR_AGC, agc_before, first);
+  endtask
+
+  // a tone that has fallen long before the end, then a new STF
+  task automatic rearm_inside_fallen();
+    int t, second, p, detects_before, first, agc_before, held_before, steps_before;
+    longint end_cycle;
+    agc_both_ways(agc_before);
+    detects_before = port_detects;
+    t = tone_burst(300, 600, -50000.0);
+    tx_end_mode[t] = END_NONE;
+    wait_restored(detects_before, "short tone ended inside a window");
+    p = model.packets - 1;
+    held_before = agc_held_in_window;
+    end_inside(p, end_cycle);
+    wait_cycles(100);
+    expect_status(1, 0, "while the window after fft_end completes, plateau fallen");
+    steps_before = agc_steps;
+    poll_status(300);
+    check_status_around("plateau fallen", end_cycle, 0);
+    wait_samples(150);
+    expect_status(0, 0, "after the window completed, plateau fallen");
+    expect_agc("plateau fallen", held_before, steps_before);
+    second = add_burst(200, 1000, 900.0, -1);
+    end_after_windows(second);
+    wait_restored(detects_before + 1, "new STF after the window completed");
+    p = model.packets - 1;
+    if (port_detects != detects_before + 2) rearm_fail("new STF: not one detection after the window completed");
+    if (pk_tx[p] != second) rearm_fail($sformatf("new STF: detection at sample %0d is not on the new STF", model.pk_d[p]));
+    if (model.pk_d[p] - pk_restart[p] != plateau_length())
+      rearm_fail($sformatf("new STF: detection %0d samples after the plateau restarted", model.pk_d[p] - pk_restart[p]));
+    else $display("[%0d] new STF: plateau restarted after sample %0d, detection at sample %0d", cyc, pk_restart[p], model.pk_d[p]);
+    settle();
+    expect_words("new STF after the window completed");
+    write_at_sample(ADDR_AGC, agc_before, first);
+  endtask
+
+  task automatic test_rearm();
+    string part;
+    void'($value$plusargs("part=%s", rearm_parts));
+    cycle_limit = 1000000;
+    configure_common();
+    expect_all_detected = 1;
+    for (int i = 0; i < rearm_parts.len(); i++) begin
+      part = rearm_parts.substr(i, i);
+      $display("[%0d] rearm part %s", cyc, part);
+      case (part)
+        "a": rearm_tone();
+        "b": rearm_plateau();
+        "c": rearm_reset();
+        "d": rearm_enable();
+        "e": rearm_window();
+        "f": rearm_settings();
+        "g": rearm_inside_up();
+        "h": rearm_inside_fallen();
+        default: rearm_fail({"unknown part ", part});
+      endcase
+    end
+    check_counters();
+    axi_check(ADDR_STATUS);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2330,6 +2953,7 @@
       "stress14": test_stress14();
       "axi": test_axi();
       "ctxcases": test_ctxcases();
+      "rearm": test_rearm();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2511,6 +3135,18 @@
       accept_history_cycle[i] = -100;
       accept_history_bank[i] = 0;
     end
+    rearm_parts = "abcdefgh";
+    end_at = -1;
+    end_lead = -1;
+    hold_after_strobe = 0;
+    port_detects = 0;
+    saved_detect = 0;
+    window_outcomes = '{0, 0};
+    timeout_slots = -1;
+    window_end_cycle = -1;
+    first_strobe_after_end = -1;
+    agc_steps = 0;
+    agc_held_in_window = 0;
 
     started = 1;
     wait_cycles(12);
