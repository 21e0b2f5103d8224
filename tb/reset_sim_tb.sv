`timescale 1ns/1ps

module reset_sim_tb;

  localparam real PERIOD_NS = 8.474;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECKED_CYCLES = 4000;
  localparam int REPORTED = 20;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  wire        fft_valid;
  wire        fft_sos;
  wire        fft_sop;
  wire        fft_abort;
  wire        mac_detect;
  wire        mac_ctx_valid;
  wire        mac_hit;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [1:0]  axi_rresp;
  wire [23:0] dfe_gain;
  wire [7:0]  scan_out;

  leopon_rxfe dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .dfe_valid      (1'b0),
    .dfe_i          ('0),
    .dfe_q          ('0),
    .dfe_gain       (dfe_gain),
    .fft_valid      (fft_valid),
    .fft_ready      (1'b0),
    .fft_data       (),
    .fft_sos        (fft_sos),
    .fft_sop        (fft_sop),
    .fft_abort      (fft_abort),
    .fft_gi_valid   (1'b0),
    .fft_gi_short   (1'b0),
    .fft_gi_symbol  ('0),
    .fft_end        (1'b0),
    .mac_aid        ('0),
    .mac_aid_valid  (1'b0),
    .mac_accept     (1'b0),
    .mac_accept_aid ('0),
    .mac_detect     (mac_detect),
    .mac_ctx_valid  (mac_ctx_valid),
    .mac_hit        (mac_hit),
    .mac_freq       (),
    .mac_timing     (),
    .mac_rssi       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b0),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     ('0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (axi_rresp)
  );

  // axi_clk is core_clk divided by two, rising with every other core_clk edge
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  int core_reset_cycles = 3;
  int axi_reset_cycles = 3;
  bit checking = 1'b0;
  int cycle = 0;
  int unknown = 0;

  // Both ports are low from time zero for whole periods of their clocks, so
  // each is sampled low by exactly its cycle count.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    $display("core_rst_n low for %0d core_clk cycles, axi_rst_n low for %0d axi_clk cycles",
             core_reset_cycles, axi_reset_cycles);

    if (core_reset_cycles > 0) core_rst_n = 1'b0;
    if (axi_reset_cycles > 0) axi_rst_n = 1'b0;
    fork
      #(core_reset_cycles * PERIOD_NS) core_rst_n = 1'b1;
      #(axi_reset_cycles * 2 * PERIOD_NS) axi_rst_n = 1'b1;
    join

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (unknown == 0) begin
      $display("control outputs known in all %0d cycles from %0d cycles after reset", CHECKED_CYCLES, SETTLE_CYCLES);
      $display("RESET SIM PASS");
    end else begin
      $error("%0d unknown control output values in %0d cycles", unknown, CHECKED_CYCLES);
      $display("RESET SIM FAIL");
    end
    $finish;
  end

  function automatic void known(string name, int width, logic [23:0] value);
    string bits;
    if (!$isunknown(value)) return;
    unknown++;
    if (unknown <= REPORTED) begin
      bits = $sformatf("%b", value);
      $display("cycle %0d (%0.3f ns): %s is %s", cycle, $realtime, name, bits.substr(24 - width, 23));
    end
  endfunction

  // outputs change on rising edges, so they are sampled in mid-cycle
  // scan_out is left out: in the scan netlist it shows the last flop of each chain, which may
  // hold data without a reset, and the scan shift run tests the chains
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      known("fft_valid", 1, fft_valid);
      known("fft_sos", 1, fft_sos);
      known("fft_sop", 1, fft_sop);
      known("fft_abort", 1, fft_abort);
      known("mac_detect", 1, mac_detect);
      known("mac_ctx_valid", 1, mac_ctx_valid);
      known("mac_hit", 1, mac_hit);
      known("axi_awready", 1, axi_awready);
      known("axi_wready", 1, axi_wready);
      known("axi_bvalid", 1, axi_bvalid);
      known("axi_bresp", 2, axi_bresp);
      known("axi_arready", 1, axi_arready);
      known("axi_rvalid", 1, axi_rvalid);
      known("axi_rresp", 2, axi_rresp);
      known("dfe_gain", 24, dfe_gain);
    end
  end

endmodule
