// ----------------------------------------------------------------------------
// vrf_top.sv  Versioned speculation register file top level
// ----------------------------------------------------------------------------

module vrf_top
  import vrf_pkg::*;
(
  input  logic                                clk,
  input  logic                                aclk,
  input  logic                                rst_n,
  input  logic                                aresetn,

  // ---------------------------------------------------------------------------
  // Core interface
  // ---------------------------------------------------------------------------
  input  logic [READ_PORTS-1:0]               rd_valid,
  input  logic [READ_PORTS*ADDR_BITS-1:0]     rd_addr,
  input  logic [WRITE_PORTS-1:0]              wr_valid,
  input  logic [WRITE_PORTS*ADDR_BITS-1:0]    wr_addr,
  input  logic [WRITE_PORTS*DATA_WIDTH-1:0]   wr_data,
  input  logic                                nest_open,
  input  logic                                nest_commit,
  input  logic                                nest_abort,
  input  logic [LEVEL_BITS-1:0]               nest_level,
  output logic [READ_PORTS*DATA_WIDTH-1:0]    rd_data,
  output logic                                rf_ready,
  output logic [LEVEL_BITS-1:0]               rf_depth,
  output logic                                rf_error,

  // ---------------------------------------------------------------------------
  // AXI4-Lite
  // ---------------------------------------------------------------------------
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [7:0]                          axi_awaddr,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [31:0]                         axi_wdata,
  input  logic [3:0]                          axi_wstrb,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  input  logic [7:0]                          axi_araddr,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [31:0]                         axi_rdata,
  output logic [1:0]                          axi_rresp,

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [35:0]                         scan_in,
  output logic [35:0]                         scan_out,
  input  logic                                bist_start,
  output logic                                bist_pass
);

  logic                                               core_reset;
  logic                                               axi_reset;
  logic                                               core_ready;
  logic [BANKS-1:0]                                   bank_reset_n;
  logic [BANKS-1:0]                                   bank_busy;

  logic                                               flow_ok;
  logic                                               queues_empty;
  logic [WRITE_PORTS-1:0]                             write_accept;
  logic [READ_PORTS-1:0]                              read_issued;
  logic [3:0]                                         refused;

  logic [BANKS-1:0]                                   bc_wake;
  logic [BANKS-1:0][READ_PORTS-1:0]                   bc_rd_valid;
  logic [READ_PORTS-1:0][ENTRY_BITS-1:0]              bc_rd_entry;
  logic [BANKS-1:0][WRITE_PORTS-1:0]                  bc_wr_valid;
  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0]             bc_wr_entry;
  logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0]             bc_wr_data;
  logic [LEVEL_BITS-1:0]                              bc_depth;
  logic                                               bc_commit;
  logic                                               bc_abort;
  logic [7:0]                                         bc_mask;
  logic                                               bc_bist_en;
  logic                                               bc_bist_we;
  logic                                               bc_bist_re;
  logic [SRAM_ADDR-1:0]                               bc_bist_addr;

  logic [BANKS-1:0][READ_PORTS-1:0][DATA_WIDTH-1:0]   bank_data;
  logic [BANKS-1:0][1:0][DATA_WIDTH-1:0]              bank_signature;

  logic                                               bist_request;
  logic                                               bist_write;
  logic [DATA_WIDTH-1:0]                              bist_word;
  logic                                               bist_hold;
  logic                                               bist_running;
  logic                                               bist_done;
  logic [DATA_WIDTH-1:0]                              bist_signature;
  logic [2*BANKS-1:0]                                 bist_fail;

  // Chains are stitched after synthesis, so the pins are only reserved here.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  vrf_reset u_reset (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .test_mode    (test_mode),
    .bank_busy    (bank_busy),
    .core_reset   (core_reset),
    .axi_reset    (axi_reset),
    .bank_reset_n (bank_reset_n),
    .core_ready   (core_ready)
  );

  // ---------------------------------------------------------------------------
  // Core ports
  // ---------------------------------------------------------------------------
  vrf_port u_port (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .nest_open    (nest_open),
    .nest_commit  (nest_commit),
    .nest_abort   (nest_abort),
    .nest_level   (nest_level),
    .rf_ready     (rf_ready),
    .rf_depth     (rf_depth),
    .rf_error     (rf_error),
    .core_ready   (core_ready),
    .bank_busy    (bank_busy),
    .flow_ok      (flow_ok),
    .bist_hold    (bist_hold),
    .bist_enable  (bc_bist_en),
    .bist_write   (bist_write),
    .bist_word    (bist_word),
    .write_accept (write_accept),
    .read_issued  (read_issued),
    .refused      (refused),
    .bc_wake      (bc_wake),
    .bc_rd_valid  (bc_rd_valid),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask)
  );

  // ---------------------------------------------------------------------------
  // Write flow control
  // ---------------------------------------------------------------------------
  vrf_flow u_flow (
    .clk          (clk),
    .core_reset   (core_reset),
    .write_accept (write_accept),
    .wr_addr      (wr_addr),
    .flow_ok      (flow_ok),
    .queues_empty (queues_empty)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  vrf_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .bc_wake      (bc_wake[0]),
    .bc_rd_valid  (bc_rd_valid[0]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[0]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[0]),
    .bk_busy      (bank_busy[0])
  );

  vrf_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .bc_wake      (bc_wake[1]),
    .bc_rd_valid  (bc_rd_valid[1]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[1]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[1]),
    .bk_busy      (bank_busy[1])
  );

  vrf_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .bc_wake      (bc_wake[2]),
    .bc_rd_valid  (bc_rd_valid[2]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[2]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[2]),
    .bk_busy      (bank_busy[2])
  );

  vrf_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .bc_wake      (bc_wake[3]),
    .bc_rd_valid  (bc_rd_valid[3]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[3]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[3]),
    .bk_busy      (bank_busy[3])
  );

  vrf_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_reset_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (),
    .bc_wake      (bc_wake[4]),
    .bc_rd_valid  (bc_rd_valid[4]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[4]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[4]),
    .bk_busy      (bank_busy[4])
  );

  vrf_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_reset_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (),
    .bc_wake      (bc_wake[5]),
    .bc_rd_valid  (bc_rd_valid[5]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[5]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[5]),
    .bk_busy      (bank_busy[5])
  );

  vrf_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_reset_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (),
    .bc_wake      (bc_wake[6]),
    .bc_rd_valid  (bc_rd_valid[6]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[6]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[6]),
    .bk_busy      (bank_busy[6])
  );

  vrf_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_reset_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (),
    .bc_wake      (bc_wake[7]),
    .bc_rd_valid  (bc_rd_valid[7]),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid[7]),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (bank_data[7]),
    .bk_busy      (bank_busy[7])
  );

  // ---------------------------------------------------------------------------
  // Read data merge
  // ---------------------------------------------------------------------------
  vrf_merge u_merge (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .read_issued (read_issued),
    .bank_data   (bank_data),
    .rd_data     (rd_data)
  );

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  // While BIST runs, lanes 0 and 1 of every bank carry its two MISRs.
  for (genvar b = 0; b < BANKS; b++) begin : g_signature
    assign bank_signature[b][0] = bank_data[b][0];
    assign bank_signature[b][1] = bank_data[b][1];
  end

  vrf_bist u_bist (
    .clk            (clk),
    .core_reset     (core_reset),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_request   (bist_request),
    .bank_busy      (bank_busy),
    .queues_empty   (queues_empty),
    .bank_signature (bank_signature),
    .bc_bist_en     (bc_bist_en),
    .bc_bist_we     (bc_bist_we),
    .bc_bist_re     (bc_bist_re),
    .bc_bist_addr   (bc_bist_addr),
    .bist_write     (bist_write),
    .bist_word      (bist_word),
    .bist_hold      (bist_hold),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .signature      (bist_signature),
    .fail_map       (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite registers
  // ---------------------------------------------------------------------------
  vrf_axi u_axi (
    .clk            (clk),
    .aclk           (aclk),
    .core_reset     (core_reset),
    .axi_reset      (axi_reset),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .depth          (rf_depth),
    .refused        (refused),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_signature (bist_signature),
    .bist_fail      (bist_fail),
    .bist_request   (bist_request)
  );

endmodule
