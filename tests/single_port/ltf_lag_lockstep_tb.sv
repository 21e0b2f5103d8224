`timescale 1ns/1ps

module ltf_lag_lockstep_tb;
  import rxfe_pkg::*;

  localparam int BUS = ANTENNAS * SAMPLE_WIDTH;

  logic clk = 1'b0;
  longint cycle = 0;
  int cycles;
  int errors = 0;
  int compared = 0;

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

  lockstep_slots #(.SALT(256)) u_slots (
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

  // gained samples change at the end of c1 or c2, as the lanes write them
  logic [BUS-1:0] gained_i;
  logic [BUS-1:0] gained_q;
  logic [ANTENNAS-1:0] late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gained_i <= '0;
      gained_q <= '0;
      late <= '0;
    end else if (slot_cycle == 5'd0) begin
      late <= ANTENNAS'(u_slots.draw(0, 15));
    end else if (slot_cycle == 5'd1 || slot_cycle == 5'd2) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (late[a] == (slot_cycle == 5'd2)) begin
          gained_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= SAMPLE_WIDTH'(u_slots.draw(0, 4095));
          gained_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= SAMPLE_WIDTH'(u_slots.draw(0, 4095));
        end
      end
    end
  end

  logic [BUS-1:0] base_i;
  logic [BUS-1:0] base_q;
  logic [BUS-1:0] single_i;
  logic [BUS-1:0] single_q;

  rxfe_ltf_lag_base u_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .gained_i     (gained_i),
    .gained_q     (gained_q),
    .delayed_i    (base_i),
    .delayed_q    (base_q)
  );

  rxfe_ltf_lag u_single (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .gained_i     (gained_i),
    .gained_q     (gained_q),
    .delayed_i    (single_i),
    .delayed_q    (single_q)
  );

  // the lanes' written_256, taken in c2 from the sample's fill count
  logic written_256;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_256 <= 1'b0;
    end else if (slot_cycle == 5'd2) begin
      written_256 <= sample_fill >= 9'd256;
    end
  end

  task automatic compare(input string name, input logic [SAMPLE_WIDTH-1:0] base, input logic [SAMPLE_WIDTH-1:0] single);
    if (base !== single) begin
      errors++;
      if (errors <= 20) begin
        $display("[%0d] MISMATCH rxfe_ltf_lag %s base %h single %h (sample %0d, slot cycle %0d)",
                 cycle, name, base, single, sample_index, slot_cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && written_256) begin
      compared++;
      for (int a = 0; a < ANTENNAS; a++) begin
        compare($sformatf("delayed_i[%0d]", a), base_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH], single_i[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
        compare($sformatf("delayed_q[%0d]", a), base_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH], single_q[a*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    wait (cycle == cycles);
    $display("unit rxfe_ltf_lag cycles %0d strobes %0d resets %0d compared %0d mismatches %0d",
             cycles, strobes, resets, compared, errors);
    if (errors == 0 && compared > cycles / 4 && resets > 2) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule
