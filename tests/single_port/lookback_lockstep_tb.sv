`timescale 1ns/1ps

module lookback_lockstep_tb;
  import rxfe_pkg::*;

  localparam int BUS = ANTENNAS * SAMPLE_WIDTH;
  localparam int SLOT = 14;

  typedef enum int {
    RANDOM,
    STALL_PHASE,
    SMALL_LAG,
    PENDING_RESET
  } mode_t;

  logic clk = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #4.237 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  mode_t mode = RANDOM;
  logic  random_resets = 1'b1;
  logic  exact_slots = 1'b0;
  logic  reset_request;

  logic                   rst_n;
  logic                   sample_valid;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic [FILL_WIDTH-1:0]  sample_fill;
  logic [4:0]             slot_cycle;
  logic                   slot_open;
  int                     strobes;
  int                     resets;

  lockstep_slots #(.SALT(512)) u_slots (
    .clk           (clk),
    .reset_request (reset_request),
    .exact_slots   (exact_slots),
    .random_resets (random_resets),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_fill   (sample_fill),
    .slot_cycle    (slot_cycle),
    .slot_open     (slot_open),
    .strobes       (strobes),
    .resets        (resets)
  );

  function automatic int draw(input int low, input int high);
    return u_slots.draw(low, high);
  endfunction

  // lane outputs: gained samples from the end of c1 or c2, gained_valid in c3
  logic                gained_valid;
  logic [BUS-1:0]      gained_i;
  logic [BUS-1:0]      gained_q;
  logic [ANTENNAS-1:0] late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_valid <= 1'b0;
      gained_i <= '0;
      gained_q <= '0;
      late <= '0;
    end else begin
      gained_valid <= slot_cycle == 5'd2;
      if (slot_cycle == 5'd0) begin
        late <= ANTENNAS'(draw(0, 15));
      end else if (slot_cycle == 5'd1 || slot_cycle == 5'd2) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          if (late[a] == (slot_cycle == 5'd2)) begin
            gained_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= SAMPLE_WIDTH'(draw(0, 4095));
            gained_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= SAMPLE_WIDTH'(draw(0, 4095));
          end
        end
      end
    end
  end

  // combiner, NCO and framer as the look-back sees them
  logic                   detect = 1'b0;
  logic [INDEX_WIDTH-1:0] packet_start = '0;
  logic                   packet_done = 1'b0;
  logic                   ref_ready = 1'b0;
  logic                   final_ready = 1'b0;
  logic [1:0]             credit_return = '0;
  logic                   single_rate = 1'b0;
  logic                   sig_pending = 1'b0;

  logic                   base_step;
  logic                   base_overflow;
  logic                   base_playback_valid;
  logic [INDEX_WIDTH-1:0] base_position;
  logic [BUS-1:0]         base_playback_i;
  logic [BUS-1:0]         base_playback_q;
  logic                   single_step;
  logic                   single_overflow;
  logic                   single_playback_valid;
  logic [INDEX_WIDTH-1:0] single_position;
  logic [BUS-1:0]         single_playback_i;
  logic [BUS-1:0]         single_playback_q;

  rxfe_lookback_base u_base (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .gained_valid   (gained_valid),
    .sample_index   (sample_index),
    .gained_i       (gained_i),
    .gained_q       (gained_q),
    .detect         (detect),
    .packet_start   (packet_start),
    .packet_done    (packet_done),
    .ref_ready      (ref_ready),
    .final_ready    (final_ready),
    .step           (base_step),
    .position       (base_position),
    .credit_return  (credit_return),
    .single_rate    (single_rate),
    .sig_pending    (sig_pending),
    .overflow       (base_overflow),
    .playback_valid (base_playback_valid),
    .playback_i     (base_playback_i),
    .playback_q     (base_playback_q)
  );

  rxfe_lookback u_single (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .gained_valid   (gained_valid),
    .sample_index   (sample_index),
    .gained_i       (gained_i),
    .gained_q       (gained_q),
    .detect         (detect),
    .packet_start   (packet_start),
    .packet_done    (packet_done),
    .ref_ready      (ref_ready),
    .final_ready    (final_ready),
    .step           (single_step),
    .position       (single_position),
    .credit_return  (credit_return),
    .single_rate    (single_rate),
    .sig_pending    (sig_pending),
    .overflow       (single_overflow),
    .playback_valid (single_playback_valid),
    .playback_i     (single_playback_i),
    .playback_q     (single_playback_q)
  );

  // a write meets a read at the derivative wrapper's ports
  logic collision;
  logic collision_next;
  int   collisions = 0;
  int   phase_collisions = 0;

  assign collision = rst_n && u_single.g_buffer[0].u_buffer.a_enable && u_single.g_buffer[0].u_buffer.a_write
                  && u_single.g_buffer[0].u_buffer.b_enable;
  assign collision_next = rst_n && gained_valid && u_base.issue;

  // the buffered write, recomputed from the ports, goes in the next cycle without a read
  logic waiting = 1'b0;
  int   waited_writes = 0;

  always @(posedge clk) begin
    if (collision) begin
      collisions++;
      if (mode == STALL_PHASE) phase_collisions++;
    end
    if (rst_n && waiting && !u_single.g_buffer[0].u_buffer.b_enable) waited_writes++;
    waiting <= rst_n && u_single.g_buffer[0].u_buffer.b_enable && (collision || waiting);
  end

  // each macro write of the derivative goes with a write request that met no read,
  // or in the first clocked cycle after one that met a read
  int write_requests [ANTENNAS];
  int macro_writes [ANTENNAS];
  int dropped_writes [ANTENNAS];
  int write_errors = 0;
  logic [ANTENNAS-1:0] owed = '0;

  task automatic write_error(input int macro, input string message);
    write_errors++;
    if (write_errors <= 20) $display("[%0d] ERROR macro g_buffer[%0d] %s", cycle, macro, message);
  endtask

  for (genvar m = 0; m < ANTENNAS; m++) begin : g_writes
    logic request;
    logic read;
    logic write;

    assign request = u_single.g_buffer[m].u_buffer.a_enable;
    assign read = u_single.g_buffer[m].u_buffer.b_enable;
    assign write = u_single.g_buffer[m].u_buffer.u_macro.A_MEN && u_single.g_buffer[m].u_buffer.u_macro.A_WEN;

    always @(posedge u_single.g_buffer[m].u_buffer.u_macro.A_CLK) begin
      if (rst_n === 1'b1 && $isunknown({request, read, write})) write_error(m, "has an unknown enable");
      if (request === 1'b1) write_requests[m]++;
      if (write === 1'b1) macro_writes[m]++;
      if (write === 1'b1 && rst_n !== 1'b1) write_error(m, "writes during a core reset");

      if (owed[m] && request === 1'b1 && read !== 1'b1) write_error(m, "has two writes due in one cycle");
      if (write === 1'b1 && !owed[m] && !(request === 1'b1 && read !== 1'b1))
        write_error(m, "writes with no write request in this or the last clocked cycle");
      if (write !== 1'b1 && request === 1'b1 && read !== 1'b1) write_error(m, "misses a write request that met no read");
      // The macro clock runs during a core reset, so a buffered write that the
      // reset drops is missing in the first cycle of the reset.
      if (write !== 1'b1 && owed[m]) begin
        if (rst_n === 1'b0) dropped_writes[m]++;
        else write_error(m, "misses the write that met a read in the last clocked cycle");
      end

      owed[m] <= request === 1'b1 && read === 1'b1;
    end
  end

  // directed resets: in the cycle of a collision, or in the cycle after it, when the write is pending
  int   pending_resets = 0;
  int   collision_resets = 0;
  logic reset_armed = 1'b0;

  assign reset_request = reset_armed && (pending_resets <= collision_resets ? collision : collision_next);

  always @(posedge clk) begin
    if (reset_request) begin
      if (pending_resets <= collision_resets) pending_resets++;
      else collision_resets++;
    end
  end

  // packet state
  typedef enum int {
    IDLE,
    WAITING,
    RUNNING
  } packet_t;

  packet_t packet = IDLE;
  int      newest = -1;
  int      gap_wait = 100;
  int      ref_wait = 0;
  int      final_wait = -1;
  int      sig_wait = -1;
  int      rate_wait = -1;
  int      early_gi_wait = -1;
  int      end_wait = -1;
  int      end_position = 0;
  int      stall_wait = 0;
  int      stall_left = 0;
  int      ready_percent = 100;
  logic    stalled = 1'b0;
  longint  ready_at [$];
  int      start_lag_request = 0;
  int      ref_delay_request = 0;
  int      release_phase = -1;
  int      stall_slots = 0;
  int      packets = 0;
  int      overflows = 0;
  int      played = 0;
  int      nominal_low = 1000;
  longint  release_cycle = 0;
  logic    released = 1'b0;
  logic    recovered = 1'b0;
  int      recovery_slots = 0;

  task automatic finish_packet();
    packet_done <= 1'b1;
    packet = IDLE;
    ready_at.delete();
    credit_return <= '0;
    stalled = 1'b0;
    stall_left = 0;
    final_wait = -1;
    sig_wait = -1;
    rate_wait = -1;
    early_gi_wait = -1;
    end_wait = -1;
    gap_wait = draw(20, 400);
  endtask

  always @(posedge clk) begin
    detect <= 1'b0;
    packet_done <= 1'b0;
    credit_return <= '0;

    if (packet_done) begin
      ref_ready <= 1'b0;
      final_ready <= 1'b0;
      single_rate <= 1'b0;
      sig_pending <= 1'b0;
    end

    if (!rst_n || reset_request) begin
      packet = IDLE;
      newest = -1;
      ready_at.delete();
      detect <= 1'b0;
      packet_done <= 1'b0;
      ref_ready <= 1'b0;
      final_ready <= 1'b0;
      single_rate <= 1'b0;
      sig_pending <= 1'b0;
      stalled = 1'b0;
      stall_left = 0;
      gap_wait = draw(10, 200);
    end else begin
      if (gained_valid) newest = int'(sample_index);

      case (packet)
        IDLE: begin
          if (gap_wait > 0) gap_wait--;
          else if (!packet_done && !(mode == STALL_PHASE && release_phase < 0)) begin
            // the first sample of the packet is written, and at most 510 samples back
            int available;
            int start_lag;
            available = (slot_cycle == 5'd2 ? int'(sample_index) : newest) + 1;
            if (start_lag_request > 0) start_lag = start_lag_request;
            else if (draw(0, 9) == 0) start_lag = draw(1, 8);
            else if (draw(0, 9) == 0) start_lag = draw(400, 510);
            else start_lag = draw(150, 300);
            if (available >= start_lag && u_slots.reset_left == 0) begin
              detect <= 1'b1;
              packet_start <= INDEX_WIDTH'(available - start_lag);
              sig_pending <= 1'b1;
              single_rate <= 1'b0;
              packet = WAITING;
              packets++;
              ref_wait = ref_delay_request > 0 ? ref_delay_request : (draw(0, 3) == 0 ? 21 : draw(21, 400));
              end_position = mode == RANDOM ? (draw(0, 3) == 0 ? draw(20, 600) : draw(1000, 3000)) : draw(100, 600);
              if (mode == STALL_PHASE) end_position = 1 << 20;
              early_gi_wait = draw(0, 4) == 0 ? draw(50, 20000) : -1;
              stall_wait = draw(50, 3000);
              ready_percent = mode == STALL_PHASE || draw(0, 1) == 0 ? 100 : draw(4, 25);
              released = 1'b0;
              recovered = 1'b0;
            end
          end
        end

        WAITING: begin
          ref_wait--;
          if (ref_wait <= 0) begin
            ref_ready <= 1'b1;
            packet = RUNNING;
          end
        end

        default: begin
        end
      endcase

      if (packet == RUNNING) begin
        if (u_base.nominal_load) begin
          played++;
          if (int'(u_base.lag_next) < nominal_low) nominal_low = int'(u_base.lag_next);
        end

        // frequency word at SIG and the decoder's guard-interval mode
        if (base_step && base_position == 16'd1279) final_wait = draw(0, 9) == 0 ? draw(200, 3000) : draw(0, 40);
        if (final_wait == 0) final_ready <= 1'b1;
        if (final_wait >= 0) final_wait--;

        if (base_step && base_position == 16'd1919) sig_wait = draw(0, 9) == 0 ? draw(200, 3000) : draw(8, 120);
        if (sig_wait == 0) begin
          sig_pending <= 1'b0;
          if (draw(0, 4) != 0) begin
            single_rate <= 1'b1;
            rate_wait = draw(20, 4000);
          end
        end
        if (sig_wait >= 0) sig_wait--;
        if (rate_wait == 0) single_rate <= 1'b0;
        if (rate_wait >= 0) rate_wait--;
        if (early_gi_wait == 0 && sig_pending) sig_pending <= 1'b0;
        if (early_gi_wait >= 0) early_gi_wait--;

        // FFT side: one credit back a cycle after each word leaves the framer
        if (base_step) ready_at.push_back(cycle + longint'(draw(6, 9)));
        if (mode == STALL_PHASE) begin
          if (!released && int'(base_position) >= 300 && !stalled) begin
            stalled = 1'b1;
            stall_left = stall_slots * SLOT;
          end
          if (stalled) begin
            if (stall_left > 0) stall_left--;
            else if ((int'(slot_cycle) + 1) % SLOT == release_phase && slot_open) begin
              stalled = 1'b0;
              released = 1'b1;
              release_cycle = cycle;
            end
          end
        end else begin
          if (stall_left > 0) begin
            stall_left--;
            stalled = stall_left != 0;
          end else if (stall_wait > 0) begin
            stall_wait--;
          end else begin
            stalled = 1'b1;
            stall_left = draw(0, 5) == 0 ? SLOT * draw(30, 600) : 15;
            stall_wait = draw(100, 4000);
          end
        end
        if (!stalled && ready_at.size() > 0 && ready_at[0] <= cycle && draw(1, 100) <= ready_percent) begin
          void'(ready_at.pop_front());
          credit_return <= 2'd1;
        end

        // end of the packet at a chosen position, or its abort at an overflow
        if (mode == STALL_PHASE && released && !recovered && u_base.lag == u_base.nominal_lag) begin
          recovered = 1'b1;
          recovery_slots = int'((cycle - release_cycle) / SLOT);
          $display("[%0d] stall of %0d slots released in slot cycle %0d, back at the nominal lag %0d after %0d slots",
                   cycle, stall_slots, release_phase, u_base.nominal_lag, recovery_slots);
          end_wait = SLOT * 20;
        end
        if (base_step && int'(base_position) == end_position) end_wait = draw(5, 60);
        if (base_overflow) begin
          overflows++;
          finish_packet();
        end else if (end_wait == 0 || (mode == RANDOM && draw(0, 30000) == 0)) begin
          finish_packet();
        end else if (end_wait > 0) begin
          end_wait--;
        end
      end else if (packet == WAITING && (base_overflow || (mode == RANDOM && draw(0, 3000) == 0))) begin
        if (base_overflow) overflows++;
        finish_packet();
      end
    end
  end

  // every output in every cycle
  task automatic compare(input string name, input logic [31:0] base, input logic [31:0] single);
    if (base !== single) begin
      errors++;
      if (errors <= 20) begin
        $display("[%0d] MISMATCH rxfe_lookback %s base %h single %h (sample %0d, slot cycle %0d)",
                 cycle, name, base, single, sample_index, slot_cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    compare("step", 32'(base_step), 32'(single_step));
    compare("position", 32'(base_position), 32'(single_position));
    compare("overflow", 32'(base_overflow), 32'(single_overflow));
    compare("playback_valid", 32'(base_playback_valid), 32'(single_playback_valid));
    for (int a = 0; a < ANTENNAS; a++) begin
      compare($sformatf("playback_i[%0d]", a), 32'(base_playback_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
              32'(single_playback_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
      compare($sformatf("playback_q[%0d]", a), 32'(base_playback_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
              32'(single_playback_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
    end
  end

  // sections
  int random_cycles;
  int phases_done = 0;
  int small_lag_packets = 0;
  int section_collisions [14];

  task automatic wait_idle();
    wait (packet == IDLE && !packet_done);
    @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 60000;

    // random traffic with resets
    wait (cycle == random_cycles);

    // fft-side stalls released in each cycle of a 14-cycle slot
    random_resets = 1'b0;
    wait_idle();
    exact_slots = 1'b1;
    mode = STALL_PHASE;
    start_lag_request = 200;
    ref_delay_request = 30;
    for (int phase = 0; phase < SLOT; phase++) begin
      phase_collisions = 0;
      stall_slots = draw(100, 140);
      release_phase = phase;
      wait (packet != IDLE);
      wait_idle();
      release_phase = -1;
      section_collisions[phase] = phase_collisions;
      if (recovered) phases_done++;
    end

    // the smallest nominal lag: the start sample written last, the reference word at once
    mode = SMALL_LAG;
    exact_slots = 1'b0;
    start_lag_request = 1;
    ref_delay_request = 21;
    repeat (24) begin
      wait (packet != IDLE);
      wait_idle();
      small_lag_packets++;
    end
    start_lag_request = 0;
    ref_delay_request = 0;

    // core resets in a collision cycle and in the cycle of the pending write
    mode = PENDING_RESET;
    repeat (8) begin
      repeat (draw(2000, 6000)) @(posedge clk);
      reset_armed <= 1'b1;
      wait (reset_request);
      @(posedge clk);
      reset_armed <= 1'b0;
    end

    mode = RANDOM;
    random_resets = 1'b1;
    repeat (20000) @(posedge clk);

    // a write still buffered at the end counts as written, and every reset in
    // the cycle of a pending write drops one write on each macro
    for (int m = 0; m < ANTENNAS; m++) begin
      if (macro_writes[m] + dropped_writes[m] + int'(owed[m]) != write_requests[m]) begin
        write_error(m, $sformatf("wrote %0d times for %0d write requests, %0d dropped by a reset",
                                 macro_writes[m], write_requests[m], dropped_writes[m]));
      end
      if (dropped_writes[m] < pending_resets) begin
        write_error(m, $sformatf("dropped %0d writes in %0d resets with a write pending", dropped_writes[m], pending_resets));
      end
    end

    $display("unit rxfe_lookback cycles %0d strobes %0d resets %0d packets %0d played %0d overflows %0d collisions %0d waited writes %0d write requests %0d macro writes %0d dropped by reset %0d write errors %0d mismatches %0d",
             cycle, strobes, resets, packets, played, overflows, collisions, waited_writes,
             write_requests.sum(), macro_writes.sum(), dropped_writes.sum(), write_errors, errors);
    for (int m = 0; m < ANTENNAS; m++) begin
      $display("macro g_buffer[%0d]: write requests %0d, macro writes %0d, dropped by reset %0d",
               m, write_requests[m], macro_writes[m], dropped_writes[m]);
    end
    $display("stalls released in slot cycles 0 to 13: %0d of 14, collisions in each %p", phases_done, section_collisions);
    $display("smallest nominal lag %0d over %0d packets started at the newest sample", nominal_low, small_lag_packets);
    $display("resets in a collision cycle %0d, in the cycle of a pending write %0d", collision_resets, pending_resets);
    if (errors == 0 && write_errors == 0 && collisions > 0 && phases_done == SLOT && pending_resets >= 4 && collision_resets >= 4 && overflows > 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(8.474 * 2000000);
    $display("[%0d] ERROR watchdog: mode %0d packet %0d playing %0d lag %0d nominal %0d credits %0d position %0d queue %0d stalled %0d",
             cycle, mode, packet, u_base.playing, u_base.lag, u_base.nominal_lag, u_base.credits, u_base.next_position,
             ready_at.size(), stalled);
    $display("LOCKSTEP FAIL");
    $finish;
  end

endmodule
