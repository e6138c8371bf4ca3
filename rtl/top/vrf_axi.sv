// ----------------------------------------------------------------------------
// vrf_axi.sv  AXI4-Lite registers and clock crossing
// ----------------------------------------------------------------------------

module vrf_axi
  import vrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    aclk,
  input  logic                    core_reset,
  input  logic                    axi_reset,
  input  logic                    core_ready,
  input  logic                    scan_en,

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave
  // ---------------------------------------------------------------------------
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [7:0]              axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [7:0]              axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------
  input  logic [LEVEL_BITS-1:0]   depth,
  input  logic [3:0]              refused,
  input  logic                    bist_running,
  input  logic                    bist_done,
  input  logic                    bist_pass,
  input  logic [63:0]             bist_signature,
  input  logic [15:0]             bist_fail,
  output logic                    bist_request
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [2:0]  REG_ID           = 3'd0;
  localparam logic [2:0]  REG_CONTROL      = 3'd1;
  localparam logic [2:0]  REG_STATUS       = 3'd2;
  localparam logic [2:0]  REG_ERROR        = 3'd3;
  localparam logic [2:0]  REG_SIGNATURE_LO = 3'd4;
  localparam logic [2:0]  REG_SIGNATURE_HI = 3'd5;
  localparam logic [2:0]  REG_BIST_FAIL    = 3'd6;
  localparam logic [2:0]  REG_CONFIG       = 3'd7;

  localparam logic [31:0] ID_VALUE     = 32'h5652_4601;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(BANKS), 4'(LEVELS)};

  logic                   phase_toggle;
  logic                   phase_seen;
  logic                   aclk_edge_next;

  logic                   write_ready;
  logic                   write_accept;
  logic                   write_pending;
  logic [7:0]             write_addr;
  logic [3:0]             write_data;
  logic                   write_strobe;
  logic                   write_mapped;
  logic                   start_event;
  logic                   clear_event;
  logic                   write_response_next;

  logic                   read_ready;
  logic                   read_accept;
  logic                   read_pending;
  logic [7:0]             read_addr;
  logic                   read_mapped;
  logic [31:0]            read_value;
  logic                   read_clk;
  logic                   read_response_next;

  logic                   allowed;
  logic                   core_take;
  logic [3:0]             error_flags;

  // ---------------------------------------------------------------------------
  // aclk phase seen from clk
  // ---------------------------------------------------------------------------
  // aclk is clk divided by two and timed with it, so a toggle flop on aclk
  // sampled on clk equals its sample exactly in the clk cycles that end on
  // an aclk edge. This is wrong for one clk cycle after axi_reset ends,
  // when no event can be pending yet.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  always_ff @(posedge clk) begin
    phase_seen <= phase_toggle;
  end

  assign aclk_edge_next = (phase_toggle == phase_seen);

  // ---------------------------------------------------------------------------
  // Handshake rules
  // ---------------------------------------------------------------------------
  // AWREADY and WREADY rise together one aclk cycle after both valids are
  // seen, so address and data are always taken on one edge and no half
  // transaction waits across a reset. An accepted transaction completes on
  // the next aclk edge, with SLVERR when the core clock domain is not ready.
  assign allowed      = ~axi_reset & core_ready;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign read_accept  = read_ready & axi_arvalid;

  assign write_response_next = write_pending | (axi_bvalid & ~axi_bready);
  assign read_response_next  = read_pending | (axi_rvalid & ~axi_rready);

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_ready   <= 1'b0;
      write_pending <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_bresp     <= OKAY;
      read_ready    <= 1'b0;
      read_pending  <= 1'b0;
      axi_rvalid    <= 1'b0;
      axi_rresp     <= OKAY;
    end else begin
      write_ready   <= allowed & axi_awvalid & axi_wvalid & ~write_ready & ~write_pending & ~write_response_next;
      write_pending <= write_accept;
      read_ready    <= allowed & axi_arvalid & ~read_ready & ~read_pending & ~read_response_next;
      read_pending  <= read_accept;

      if (write_pending) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= (write_mapped & core_ready) ? OKAY : SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (read_pending) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= (read_mapped & core_ready) ? OKAY : SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign axi_arready = read_ready;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  // Only CONTROL bit 0 and the four ERROR bits are writable, so only those
  // data bits and byte strobe 0 are kept.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_addr   <= '0;
      write_data   <= '0;
      write_strobe <= 1'b0;
      read_addr    <= '0;
    end else begin
      if (write_accept) begin
        write_addr   <= axi_awaddr;
        write_data   <= axi_wdata[3:0];
        write_strobe <= axi_wstrb[0];
      end
      if (read_accept) begin
        read_addr <= axi_araddr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign write_mapped = (write_addr[1:0] == 2'b00) & (write_addr[7:5] == 3'b000);
  assign read_mapped  = (read_addr[1:0] == 2'b00) & (read_addr[7:5] == 3'b000);

  assign start_event = write_pending & write_mapped & (write_addr[4:2] == REG_CONTROL) & write_strobe & write_data[0];
  assign clear_event = write_pending & write_mapped & (write_addr[4:2] == REG_ERROR) & write_strobe;

  // ---------------------------------------------------------------------------
  // Events taken on clk
  // ---------------------------------------------------------------------------
  // An event is presented for one aclk cycle and taken on the clk edge that
  // ends it, under the same core_ready that sets the response.
  assign core_take = aclk_edge_next & core_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_request <= 1'b0;
      error_flags  <= '0;
    end else begin
      bist_request <= start_event & core_take;
      if (clear_event & core_take) begin
        error_flags <= (error_flags & ~write_data) | refused;
      end else begin
        error_flags <= error_flags | refused;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (read_addr[4:2])
      REG_ID:           read_value = ID_VALUE;
      REG_STATUS:       read_value = {25'd0, depth, bist_pass, bist_done, bist_running, core_ready};
      REG_ERROR:        read_value = {28'd0, error_flags};
      REG_SIGNATURE_LO: read_value = bist_signature[31:0];
      REG_SIGNATURE_HI: read_value = bist_signature[63:32];
      REG_BIST_FAIL:    read_value = {16'd0, bist_fail};
      REG_CONFIG:       read_value = CONFIG_VALUE;
      default:          read_value = '0;
    endcase
  end

  vrf_clock_gate u_read_gate (
    .clk     (aclk),
    .rst     (axi_reset),
    .en      (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      axi_rdata <= '0;
    end else if (read_mapped & core_ready) begin
      axi_rdata <= read_value;
    end else begin
      axi_rdata <= '0;
    end
  end

endmodule
