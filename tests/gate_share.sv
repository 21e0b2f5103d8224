module gate_share (
  input logic clk,
  input logic reset_n,
  input logic gated_clk
);

  longint unsigned clock_edges = 0;
  longint unsigned open_edges = 0;
  realtime last_edge = 0.0;
  realtime period = 0.0;

  // The period tells the clock apart, since the gate sees only its own pin.
  always @(posedge clk) begin
    if (last_edge > 0.0 && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (reset_n === 1'b1)
      clock_edges++;
  end

  always @(posedge gated_clk)
    if (reset_n === 1'b1)
      open_edges++;

  final
    $display("GATE_SHARE %m %0.3f %0d %0d", period, clock_edges, open_edges);

endmodule

bind rxfe_clock_gate gate_share u_share (
  .clk       (clk),
  .reset_n   (reset_n),
  .gated_clk (gated_clk)
);
