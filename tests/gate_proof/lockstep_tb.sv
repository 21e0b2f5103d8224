`timescale 1ns/1ps

module rxfe_lockstep_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic dfe_valid = 1'b0;
  logic [39:0] dfe_i = '0;
  logic [39:0] dfe_q = '0;
  logic [23:0] dfe_gain;
  logic fft_valid, fft_sos, fft_sop, fft_abort;
  logic fft_ready = 1'b1;
  logic [95:0] fft_data;
  logic fft_gi_valid = 1'b0;
  logic fft_gi_short = 1'b0;
  logic fft_end = 1'b0;
  logic [8:0] fft_gi_symbol = '0;
  logic [12:0] mac_aid = '0;
  logic [12:0] mac_accept_aid = '0;
  logic mac_aid_valid = 1'b0;
  logic mac_accept = 1'b0;
  logic mac_detect, mac_ctx_valid, mac_hit;
  logic [15:0] mac_freq;
  logic [9:0] mac_timing;
  logic [7:0] mac_rssi;
  logic axi_awvalid = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b0;
  logic axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [11:0] axi_awaddr = '0;
  logic [11:0] axi_araddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [31:0] axi_rdata;
  logic [3:0] axi_wstrb = '0;
  logic [1:0] axi_bresp, axi_rresp;

  leopon_rxfe dut (.*);

  localparam realtime PERIOD = 8.474;

  int seed = 1;
  int cycles = 200000;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // axi_clk rises with every other core_clk rising edge
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  // resets, the first at start and then now and again in mid-traffic
  int reset_wait = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (12) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (cycles) @(posedge core_clk);
    $display("LOCKSTEP RANDOM DONE seed %0d", seed);
    $finish;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && axi_rst_n && $urandom_range(59999) == 0) begin
      if ($urandom_range(2) != 0) core_rst_n <= 1'b0;
      if ($urandom_range(2) != 1) axi_rst_n <= 1'b0;
      reset_wait <= 8 + $urandom_range(12);
    end else if (reset_wait > 0) begin
      reset_wait <= reset_wait - 1;
      if (reset_wait == 1) begin
        core_rst_n <= 1'b1;
        axi_rst_n <= 1'b1;
      end
    end
  end

  // DFE samples: 59 cycles per four strobes, with stretches of a repeated
  // 64-sample pattern between noise so that the detector fires
  int slot = 0;
  int strobe = 0;
  int repeat_left = 0;
  int noise_left = 400;
  int pattern_index = 0;
  int gap = 14;
  logic [39:0] pattern_i [64];
  logic [39:0] pattern_q [64];

  function automatic logic [39:0] random_word(int amplitude);
    logic [39:0] word;
    for (int antenna = 0; antenna < 4; antenna++)
      word[antenna*10 +: 10] = 10'($signed($urandom_range(2 * amplitude)) - amplitude);
    return word;
  endfunction

  always @(posedge core_clk) begin
    dfe_valid <= 1'b0;
    slot <= slot + 1;
    if (slot + 1 >= gap) begin
      slot <= 0;
      strobe <= strobe + 1;
      gap <= ((strobe + 1) % 4 == 3) ? 15 : 14;
      dfe_valid <= 1'b1;
      if (repeat_left > 0) begin
        dfe_i <= pattern_i[pattern_index];
        dfe_q <= pattern_q[pattern_index];
        pattern_index <= (pattern_index + 1) % 64;
        repeat_left <= repeat_left - 1;
        if (repeat_left == 1) noise_left <= 300 + $urandom_range(3000);
      end else begin
        dfe_i <= random_word(8 + $urandom_range(100));
        dfe_q <= random_word(8 + $urandom_range(100));
        if (noise_left > 0) begin
          noise_left <= noise_left - 1;
        end else begin
          for (int k = 0; k < 64; k++) begin
            pattern_i[k] = random_word(300);
            pattern_q[k] = random_word(300);
          end
          pattern_index <= 0;
          repeat_left <= 64 * (3 + $urandom_range(40));
        end
      end
    end
  end

  // MAC strobes, the FFT side and its guard-interval indication
  always @(posedge core_clk) begin
    mac_aid_valid <= $urandom_range(799) == 0;
    if ($urandom_range(799) == 0) mac_aid <= 13'($urandom_range(8191) & ($urandom_range(1) ? 13'h1FFF : 13'h0007));
    mac_accept <= $urandom_range(1999) == 0;
    if ($urandom_range(1999) == 0) mac_accept_aid <= ($urandom_range(1) ? mac_aid : 13'($urandom_range(8191)));
    fft_ready <= $urandom_range(19) != 0;
    fft_gi_valid <= $urandom_range(2999) == 0;
    fft_gi_short <= $urandom_range(1);
    fft_gi_symbol <= 9'($urandom_range(20));
    fft_end <= $urandom_range(19999) == 0;
  end

  // AXI: a write or a read now and again, each held until accepted
  always @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) axi_awvalid <= 1'b0;
    if (axi_wvalid && axi_wready) axi_wvalid <= 1'b0;
    if (axi_arvalid && axi_arready) axi_arvalid <= 1'b0;
    axi_bready <= $urandom_range(3) != 0;
    axi_rready <= $urandom_range(3) != 0;
    if (!axi_awvalid && !axi_wvalid && $urandom_range(2999) == 0) begin
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
      axi_awaddr <= 12'($urandom_range(15) << 2);
      axi_wdata <= $urandom;
      axi_wstrb <= 4'($urandom_range(15));
    end
    if (!axi_arvalid && $urandom_range(199) == 0) begin
      axi_arvalid <= 1'b1;
      axi_araddr <= 12'($urandom_range(20) << 2);
    end
  end

endmodule
