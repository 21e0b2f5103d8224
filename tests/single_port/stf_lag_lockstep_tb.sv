`timescale 1ns/1ps

module stf_lag_lockstep_tb;
  import rxfe_pkg::*;

  localparam int BUS = ANTENNAS * REDUCED_WIDTH;

  logic clk = 1'b0;
  longint cycle = 0;
  int cycles;
  int errors = 0;
  int compared_64 = 0;
  int compared_128 = 0;

  always #4.237 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic                   rst_n;
  logic                   sample_valid;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic [FILL_WIDTH-1:0]  sample_fill;
  logic [4:0]             slot_cycle;
  logic                   slot_open;
  int                     strobes;
  int                     resets;

  lockstep_slots #(.SALT(64)) u_slots (
    .clk           (clk),
    .reset_request (1'b0),
    .exact_slots   (1'b0),
    .random_resets (1'b1),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_fill   (sample_fill),
    .slot_cycle    (slot_cycle),
    .slot_open     (slot_open),
    .strobes       (strobes),
    .resets        (resets)
  );

  // reduced samples change at the end of c1 or c2, as the lanes write them
  logic [BUS-1:0] reduced_i;
  logic [BUS-1:0] reduced_q;
  logic [ANTENNAS-1:0] late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduced_i <= '0;
      reduced_q <= '0;
      late <= '0;
    end else if (slot_cycle == 5'd0) begin
      late <= ANTENNAS'(u_slots.draw(0, 15));
    end else if (slot_cycle == 5'd1 || slot_cycle == 5'd2) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (late[a] == (slot_cycle == 5'd2)) begin
          reduced_i[a*REDUCED_WIDTH +: REDUCED_WIDTH] <= REDUCED_WIDTH'(u_slots.draw(0, 255));
          reduced_q[a*REDUCED_WIDTH +: REDUCED_WIDTH] <= REDUCED_WIDTH'(u_slots.draw(0, 255));
        end
      end
    end
  end

  logic [BUS-1:0] base_64_i;
  logic [BUS-1:0] base_64_q;
  logic [BUS-1:0] base_128_i;
  logic [BUS-1:0] base_128_q;
  logic [BUS-1:0] single_64_i;
  logic [BUS-1:0] single_64_q;
  logic [BUS-1:0] single_128_i;
  logic [BUS-1:0] single_128_q;

  rxfe_stf_lag_base u_base (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .reduced_i     (reduced_i),
    .reduced_q     (reduced_q),
    .delayed_64_i  (base_64_i),
    .delayed_64_q  (base_64_q),
    .delayed_128_i (base_128_i),
    .delayed_128_q (base_128_q)
  );

  rxfe_stf_lag u_single (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .reduced_i     (reduced_i),
    .reduced_q     (reduced_q),
    .delayed_64_i  (single_64_i),
    .delayed_64_q  (single_64_q),
    .delayed_128_i (single_128_i),
    .delayed_128_q (single_128_q)
  );

  // The lanes read these words in c4 to c9, with written_64 and written_128
  // from the sample's fill count, so each pair is compared from the end of the
  // cycle that loads the word of sample 64 (or 128) since reset: c2 for
  // antennas 0 and 1, c3 for antennas 2 and 3.
  logic [FILL_WIDTH-1:0] held_fill [2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_fill[0] <= '0;
      held_fill[1] <= '0;
    end else begin
      if (slot_cycle == 5'd2) held_fill[0] <= sample_fill;
      if (slot_cycle == 5'd3) held_fill[1] <= sample_fill;
    end
  end

  task automatic compare(input string name, input logic [REDUCED_WIDTH-1:0] base, input logic [REDUCED_WIDTH-1:0] single);
    if (base !== single) begin
      errors++;
      if (errors <= 20) begin
        $display("[%0d] MISMATCH rxfe_stf_lag %s base %h single %h (sample %0d, slot cycle %0d)",
                 cycle, name, base, single, sample_index, slot_cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (held_fill[a/2] >= 9'd64) begin
          compared_64++;
          compare($sformatf("delayed_64_i[%0d]", a), base_64_i[a*REDUCED_WIDTH +: REDUCED_WIDTH], single_64_i[a*REDUCED_WIDTH +: REDUCED_WIDTH]);
          compare($sformatf("delayed_64_q[%0d]", a), base_64_q[a*REDUCED_WIDTH +: REDUCED_WIDTH], single_64_q[a*REDUCED_WIDTH +: REDUCED_WIDTH]);
        end
        if (held_fill[a/2] >= 9'd128) begin
          compared_128++;
          compare($sformatf("delayed_128_i[%0d]", a), base_128_i[a*REDUCED_WIDTH +: REDUCED_WIDTH], single_128_i[a*REDUCED_WIDTH +: REDUCED_WIDTH]);
          compare($sformatf("delayed_128_q[%0d]", a), base_128_q[a*REDUCED_WIDTH +: REDUCED_WIDTH], single_128_q[a*REDUCED_WIDTH +: REDUCED_WIDTH]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    wait (cycle == cycles);
    $display("unit rxfe_stf_lag cycles %0d strobes %0d resets %0d compared %0d mismatches %0d",
             cycles, strobes, resets, compared_64 / ANTENNAS, errors);
    if (errors == 0 && compared_128 > cycles && resets > 2) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule
