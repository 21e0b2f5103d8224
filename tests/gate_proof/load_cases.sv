module rxfe_load_case #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  int unsigned loads = 0;
  int unsigned changes = 0;
  logic pending = 1'b0;
  logic [WIDTH-1:0] previous;

  // the value is read back half a cycle after the edge that loads it
  always @(posedge clk) begin
    pending <= rst_n === 1'b1 && load === 1'b1;
    previous <= value;
  end

  always @(negedge clk)
    if (pending) begin
      loads++;
      if (value !== previous)
        changes++;
    end

  final
    $display("LOAD CASE %s %m loads %0d changes %0d", NAME, loads, changes);

endmodule

// mac_freq: restored word in cycle 4 of a hit, reference word after a miss
// or an offset over the tolerance, final word at SIG
bind rxfe_nco rxfe_load_case #(.NAME("frequency_restore"), .WIDTH(16)) u_case_restore (
  .clk (clk), .rst_n (rst_n), .load (packet && restore_load && restore_hit), .value (frequency));
bind rxfe_nco rxfe_load_case #(.NAME("frequency_reference"), .WIDTH(16)) u_case_reference (
  .clk (clk), .rst_n (rst_n), .load (compare_stage == 2'd2 && take_coarse), .value (frequency));
bind rxfe_nco rxfe_load_case #(.NAME("frequency_final"), .WIDTH(16)) u_case_final (
  .clk (clk), .rst_n (rst_n), .load (at_sig && final_known && !final_ready), .value (frequency));

// phase cleared at packet start
bind rxfe_nco rxfe_load_case #(.NAME("phase_clear"), .WIDTH(16)) u_case_phase (
  .clk (clk), .rst_n (rst_n), .load (detect && phase != '0), .value (phase));

// timing count restarted by an AID strobe
bind rxfe_combiner rxfe_load_case #(.NAME("timing_restart"), .WIDTH(10)) u_case_timing (
  .clk (clk), .rst_n (rst_n), .load (aid_strobe && timing_count != '0), .value (timing_count));

// write-back buffer loaded by a header accept
bind rxfe_ctx rxfe_load_case #(.NAME("accept_buffer"), .WIDTH(13)) u_case_accept (
  .clk (clk), .rst_n (rst_n), .load (accept_taken), .value (buffer_aid));

// pending request discarded by an end or abort
bind rxfe_cordic rxfe_load_case #(.NAME("request_discard"), .WIDTH(1)) u_case_discard (
  .clk (clk), .rst_n (rst_n), .load (cancel && queued), .value (queued));
