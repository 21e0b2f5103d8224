module rxfe_regs
  import rxfe_pkg::*;
(
  input  logic                                    axi_clk,
  input  logic                                    axi_reset_n,
  input  logic                                    core_clk,
  input  logic                                    core_reset_n,
  input  logic                                    core_early_reset_n,
  input  logic                                    test_enable,

  input  logic                                    axi_awvalid,
  output logic                                    axi_awready,
  input  logic [11:0]                             axi_awaddr,
  input  logic                                    axi_wvalid,
  output logic                                    axi_wready,
  input  logic [31:0]                             axi_wdata,
  input  logic [3:0]                              axi_wstrb,
  output logic                                    axi_bvalid,
  input  logic                                    axi_bready,
  output logic [1:0]                              axi_bresp,
  input  logic                                    axi_arvalid,
  output logic                                    axi_arready,
  input  logic [11:0]                             axi_araddr,
  output logic                                    axi_rvalid,
  input  logic                                    axi_rready,
  output logic [31:0]                             axi_rdata,
  output logic [1:0]                              axi_rresp,

  input  logic                                    detect_event,
  input  logic                                    hit_event,
  input  logic                                    overflow_event,
  input  logic                                    timeout_event,
  input  logic                                    drop_event,
  input  logic                                    end_event,
  input  logic                                    sweep_busy,
  input  logic                                    packet_busy,
  input  logic                                    detect_waiting,

  output logic                                    detect_enable,
  output logic                                    agc_enable,
  output logic                                    rearm_off,
  output logic [ANTENNAS*DIGITAL_GAIN_WIDTH-1:0]  digital_gain,
  output logic [6:0]                              threshold,
  output logic [7:0]                              plateau,
  output logic [7:0]                              offset,
  output logic [7:0]                              agc_low,
  output logic [7:0]                              agc_high,
  output logic [15:0]                             freq_tol,
  output logic                                    flush_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4645;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_DGAIN = 10'h004;
  localparam logic [9:0] ADDR_DETECT = 10'h005;
  localparam logic [9:0] ADDR_AGC = 10'h006;
  localparam logic [9:0] ADDR_FREQTOL = 10'h007;
  localparam logic [9:0] ADDR_CNT_DET = 10'h008;
  localparam logic [9:0] ADDR_CNT_HIT = 10'h009;
  localparam logic [9:0] ADDR_CNT_OVF = 10'h00A;
  localparam logic [9:0] ADDR_CNT_TMO = 10'h00B;
  localparam logic [9:0] ADDR_CNT_DROP = 10'h00C;
  localparam logic [9:0] ADDR_CNT_END = 10'h00D;

  localparam int COUNTERS = 6;

  logic                     port_open;
  logic                     write_accept;
  logic                     read_accept;
  logic [9:0]               write_address;
  logic [9:0]               read_address;
  logic [31:0]              write_mask;
  logic [31:0]              read_value;

  logic [31:0]              write_data;
  logic [1:0]               ctrl_field;
  logic                     ctrl_rearm_off;
  logic [31:0]              dgain_field;
  logic [6:0]               threshold_field;
  logic [7:0]               plateau_field;
  logic [7:0]               offset_field;
  logic [15:0]              agc_field;
  logic [15:0]              freqtol_field;
  logic [31:0]              ctrl_word;
  logic [31:0]              detect_word;
  logic [31:0]              status_word;

  logic [COUNTERS-1:0]      counter_event;
  logic [15:0]              counter [COUNTERS];

  logic                     config_clk;
  logic                     read_clk;

  // port state
  // the port closes when the early copy of the core reset is seen and stays closed until the
  // core domain has left reset, so no transfer is accepted while the core logic is in reset.
  assign port_open = core_early_reset_n && core_reset_n;

  assign write_accept = axi_awready && axi_awvalid && axi_wvalid;
  assign read_accept = axi_arready && axi_arvalid;

  // write channel
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= port_open && axi_awvalid && axi_wvalid && !axi_bvalid && !axi_awready;
      axi_wready <= port_open && axi_awvalid && axi_wvalid && !axi_bvalid && !axi_awready;
      if (write_accept) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_bresp = 2'b00;

  // read channel
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= port_open && axi_arvalid && !axi_rvalid && !axi_arready;
      if (read_accept) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_rresp = 2'b00;

  // register file
  assign write_address = axi_awaddr[11:2];
  assign read_address = axi_araddr[11:2];

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i +: 8] = {8{axi_wstrb[i]}};
  end

  rxfe_clock_gate u_config_gate (
    .clk         (axi_clk),
    .reset_n     (axi_reset_n),
    .enable      (write_accept),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // every register takes its old value in bytes that the strobes leave out
  always_comb begin
    case (write_address)
      ADDR_CTRL: write_data = {30'd0, ctrl_field};
      ADDR_DGAIN: write_data = dgain_field;
      ADDR_DETECT: write_data = detect_word;
      ADDR_AGC: write_data = {16'd0, agc_field};
      ADDR_FREQTOL: write_data = {16'd0, freqtol_field};
      default: write_data = '0;
    endcase
    write_data = (write_data & ~write_mask) | (axi_wdata & write_mask);
  end

  always_ff @(posedge config_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      ctrl_field <= 2'b11;
      dgain_field <= 32'h1010_1010;
      threshold_field <= 7'd32;
      plateau_field <= 8'd48;
      offset_field <= 8'd192;
      agc_field <= 16'h4008;
      freqtol_field <= 16'h0080;
    end else begin
      case (write_address)
        ADDR_CTRL: ctrl_field <= write_data[1:0];
        ADDR_DGAIN: dgain_field <= write_data;
        ADDR_DETECT: begin
          threshold_field <= write_data[6:0];
          plateau_field <= write_data[15:8];
          offset_field <= write_data[23:16];
        end
        ADDR_AGC: agc_field <= write_data[15:0];
        ADDR_FREQTOL: freqtol_field <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // REARM_OFF is clocked by axi_clk itself and not by the gated clock of the other fields
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      ctrl_rearm_off <= 1'b0;
    end else if (write_accept && write_address == ADDR_CTRL && axi_wstrb[0]) begin
      ctrl_rearm_off <= axi_wdata[2];
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      flush_pulse <= 1'b0;
    end else begin
      flush_pulse <= write_accept && write_address == ADDR_CMD && axi_wstrb[0] && axi_wdata[0];
    end
  end

  assign ctrl_word = {29'd0, ctrl_rearm_off, ctrl_field};
  assign detect_word = {8'd0, offset_field, plateau_field, 1'b0, threshold_field};

  assign detect_enable = ctrl_field[0];
  assign agc_enable = ctrl_field[1];
  assign rearm_off = ctrl_rearm_off;
  assign digital_gain = dgain_field;
  assign threshold = threshold_field;
  assign plateau = plateau_field;
  assign offset = offset_field;
  assign agc_low = agc_field[7:0];
  assign agc_high = agc_field[15:8];
  assign freq_tol = freqtol_field;

  // event counters in the core domain
  assign counter_event = {end_event, drop_event, timeout_event, overflow_event, hit_event, detect_event};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    rxfe_clock_gate u_gate (
      .clk         (core_clk),
      .reset_n     (core_reset_n),
      .enable      (counter_event[c]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[c] = count;
  end

  // read data, sampled at acceptance
  // core domain values are read straight, because axi_clk is core_clk divided with aligned edges.
  assign status_word = {28'd0, detect_waiting, !core_early_reset_n, packet_busy, sweep_busy};

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = ctrl_word;
      ADDR_STATUS: read_value = status_word;
      ADDR_DGAIN: read_value = dgain_field;
      ADDR_DETECT: read_value = detect_word;
      ADDR_AGC: read_value = {16'd0, agc_field};
      ADDR_FREQTOL: read_value = {16'd0, freqtol_field};
      ADDR_CNT_DET: read_value = {16'd0, counter[0]};
      ADDR_CNT_HIT: read_value = {16'd0, counter[1]};
      ADDR_CNT_OVF: read_value = {16'd0, counter[2]};
      ADDR_CNT_TMO: read_value = {16'd0, counter[3]};
      ADDR_CNT_DROP: read_value = {16'd0, counter[4]};
      ADDR_CNT_END: read_value = {16'd0, counter[5]};
      default: read_value = '0;
    endcase
  end

  rxfe_clock_gate u_read_gate (
    .clk         (axi_clk),
    .reset_n     (axi_reset_n),
    .enable      (read_accept),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= read_value;
    end
  end

endmodule
