`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;
  localparam real HALF_NS = 20.0;

  // Bits compared after each chain has filled. A chain one flop longer or
  // shorter passes only if 256 random bits equal themselves shifted by one.
  localparam int CHECKED = 256;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  leopon_rxfe dut (
    .core_clk       (clock),
    .axi_clk        (clock),
    .core_rst_n     (1'b1),
    .axi_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dfe_valid      (1'b0),
    .dfe_i          ('0),
    .dfe_q          ('0),
    .dfe_gain       (),
    .fft_valid      (),
    .fft_ready      (1'b0),
    .fft_data       (),
    .fft_sos        (),
    .fft_sop        (),
    .fft_abort      (),
    .fft_gi_valid   (1'b0),
    .fft_gi_short   (1'b0),
    .fft_gi_symbol  ('0),
    .fft_end        (1'b0),
    .mac_aid        ('0),
    .mac_aid_valid  (1'b0),
    .mac_accept     (1'b0),
    .mac_accept_aid ('0),
    .mac_detect     (),
    .mac_ctx_valid  (),
    .mac_hit        (),
    .mac_freq       (),
    .mac_timing     (),
    .mac_rssi       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      ()
  );

  int unsigned seed = 1;
  int          length [CHAINS];
  int          cycles = 0;
  logic        pattern [CHAINS][LONGEST + CHECKED];
  logic        seen [CHAINS][LONGEST + CHECKED];
  int          failed = 0;

  // number of leading bits of the pattern seen after this many shifts
  function automatic int matching (int chain, int shifts);
    int count = 0;
    while (shifts + count < cycles && count < CHECKED && seen[chain][shifts + count] === pattern[chain][count]) begin
      count++;
    end
    return count;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "chain %0d: length %0d is outside 1 to %0d", chain, length[chain], LONGEST);
      end
      if (length[chain] + CHECKED > cycles) cycles = length[chain] + CHECKED;
    end

    // every chain gets its own random bits, so a short between chains shows too
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < cycles; index++) begin
        pattern[chain][index] = 1'($urandom_range(1));
      end
    end

    // shift, sampling each output before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_NS / 2);
      clock = 1'b1;
      #(HALF_NS);
      clock = 1'b0;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int emerges = -1;
      for (int index = 0; index < CHECKED; index++) begin
        if ($isunknown(seen[chain][length[chain] + index])) unknown++;
        else if (seen[chain][length[chain] + index] !== pattern[chain][index]) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], CHECKED);
        continue;
      end
      failed++;
      for (int shifts = 0; shifts + 64 <= cycles && emerges < 0; shifts++) begin
        if (matching(chain, shifts) >= 64) emerges = shifts;
      end
      $error("chain %0d: %0d flops expected, %0d of %0d bits wrong and %0d unknown, %s", chain, length[chain],
             wrong, CHECKED, unknown,
             emerges < 0 ? "the pattern never emerges" : $sformatf("the pattern emerges after %0d shifts", emerges));
    end

    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
