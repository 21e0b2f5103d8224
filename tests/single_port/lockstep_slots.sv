module lockstep_slots
  import rxfe_pkg::*;
#(
  parameter int SALT = 1
) (
  input  logic                    clk,
  input  logic                    reset_request,
  input  logic                    exact_slots,
  input  logic                    random_resets,
  output logic                    rst_n,
  output logic                    sample_valid,
  output logic [INDEX_WIDTH-1:0]  sample_index,
  output logic [FILL_WIDTH-1:0]   sample_fill,
  output logic [4:0]              slot_cycle,
  output logic                    slot_open,
  output int                      strobes,
  output int                      resets
);

  localparam int SLOT_SHORT = 14;
  localparam int SLOT_LONG = 20;
  localparam int NO_SLOT = 31;

  longint unsigned random_state;

  function automatic int draw(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state % longint'(high - low + 1));
  endfunction

  int seed;
  int wait_cycles;
  int burst_left;
  int reset_left;
  int reset_at;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [FILL_WIDTH-1:0] next_fill;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 16) ^ longint'(SALT);
    repeat (4) void'(draw(0, 1));
    rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_index = '0;
    sample_fill = '0;
    slot_cycle = 5'(NO_SLOT);
    slot_open = 1'b0;
    strobes = 0;
    resets = 0;
    reset_left = 4;
    reset_at = -1;
    wait_cycles = 0;
    burst_left = 0;
    next_index = '0;
    next_fill = '0;
  end

  // a reset starts in the cycle after the request, like the synchronizer output
  task automatic start_reset();
    rst_n <= 1'b0;
    sample_valid <= 1'b0;
    sample_index <= '0;
    sample_fill <= '0;
    slot_cycle <= 5'(NO_SLOT);
    slot_open <= 1'b0;
    next_index = '0;
    next_fill = '0;
    reset_left = draw(2, 5);
    reset_at = -1;
    resets <= resets + 1;
  endtask

  always @(posedge clk) begin
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        // the input registers need two cycles before the first strobe
        wait_cycles = draw(2, 20);
      end
    end else if (reset_request || (slot_open && int'(slot_cycle) == reset_at)) begin
      start_reset();
    end else begin
      if (slot_cycle != 5'(NO_SLOT)) begin
        slot_cycle <= slot_cycle + 1'b1;
      end
      sample_valid <= 1'b0;
      wait_cycles = wait_cycles - 1;
      if (wait_cycles <= 0) begin
        sample_valid <= 1'b1;
        sample_index <= next_index;
        sample_fill <= next_fill;
        slot_cycle <= '0;
        slot_open <= 1'b1;
        strobes <= strobes + 1;
        next_index = next_index + 1'b1;
        if (next_fill != 9'd256) begin
          next_fill = next_fill + 1'b1;
        end

        // bursts of 14-cycle slots among slots of 14 to 20 cycles
        if (burst_left == 0 && draw(0, 40) == 0) begin
          burst_left = draw(4, 40);
        end
        if (exact_slots || burst_left > 0) begin
          wait_cycles = SLOT_SHORT;
          if (burst_left > 0) burst_left = burst_left - 1;
        end else begin
          wait_cycles = draw(SLOT_SHORT, SLOT_LONG);
        end

        // now and then a reset inside this slot, often in its access cycles
        reset_at = -1;
        if (random_resets && draw(0, 700) == 0) begin
          reset_at = draw(0, 10);
        end
      end
    end
  end

endmodule
