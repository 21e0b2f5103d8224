`timescale 1ns/1ps

// The bench with a fault planted between it and the design, to show that the
// workload's figures fail: FAULT 1 loses one dfe_valid strobe in 100, FAULT 2
// flips one fft_data bit in one word of 1000.
module rxfe_fault_tb #(parameter int FAULT = 1);

  logic core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en;
  logic [7:0] scan_in, scan_out;
  logic dfe_valid;
  logic [39:0] dfe_i, dfe_q;
  logic [23:0] dfe_gain;
  logic fft_valid, fft_ready, fft_sos, fft_sop, fft_abort;
  logic [95:0] fft_data;
  logic fft_gi_valid, fft_gi_short, fft_end;
  logic [8:0] fft_gi_symbol;
  logic [12:0] mac_aid, mac_accept_aid;
  logic mac_aid_valid, mac_accept, mac_detect, mac_ctx_valid, mac_hit;
  logic [15:0] mac_freq;
  logic [9:0] mac_timing;
  logic [7:0] mac_rssi;
  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [11:0] axi_awaddr, axi_araddr;
  logic [31:0] axi_wdata, axi_rdata;
  logic [3:0] axi_wstrb;
  logic [1:0] axi_bresp, axi_rresp;

  logic dut_dfe_valid;
  logic [95:0] dut_fft_data;
  int strobes, words;

  always @(posedge core_clk) begin
    if (dfe_valid) strobes <= strobes + 1;
    if (fft_valid && fft_ready) words <= words + 1;
  end
  initial begin
    strobes = 0;
    words = 0;
  end

  assign dut_dfe_valid = (FAULT == 1 && strobes % 100 == 99) ? 1'b0 : dfe_valid;
  assign fft_data = (FAULT == 2 && words % 1000 == 999) ? dut_fft_data ^ 96'h1 : dut_fft_data;

  leopon_rxfe dut (.dfe_valid(dut_dfe_valid), .fft_data(dut_fft_data), .*);
  rxfe_bench bench (.*);

endmodule
