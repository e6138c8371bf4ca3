// ----------------------------------------------------------------------------
// xcheck_top_tb.sv  Unknown control outputs of the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real PERIOD_NS    = 1.111;
  localparam real DRIVE_NS     = PERIOD_NS / 8.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  WAIT_LIMIT   = 100;
  localparam int  SIGNALS      = 11;

  localparam logic [7:0]  ADDRESS_ID     = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h08;
  localparam logic [7:0]  ADDRESS_ERROR  = 8'h0C;
  localparam logic [7:0]  ADDRESS_CONFIG = 8'h1C;
  localparam logic [31:0] ID_VALUE       = 32'h5652_4601;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  // aclk toggles on every clk rise, so its rising edges fall on every second clk rise
  always begin
    #(PERIOD_NS / 2.0);
    clk  = 1'b1;
    aclk = ~aclk;
    #(PERIOD_NS / 2.0);
    clk  = 1'b0;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n       = 1'b0;
  logic         aresetn     = 1'b0;
  logic [5:0]   rd_valid    = '0;
  logic [41:0]  rd_addr     = '0;
  logic [2:0]   wr_valid    = '0;
  logic [20:0]  wr_addr     = '0;
  logic [191:0] wr_data     = '0;
  logic         nest_open   = 1'b0;
  logic         nest_commit = 1'b0;
  logic         nest_abort  = 1'b0;
  logic [2:0]   nest_level  = '0;
  logic         axi_awvalid = 1'b0;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_arvalid = 1'b0;
  logic [7:0]   axi_araddr  = '0;

  wire [383:0]  rd_data;
  wire          rf_ready;
  wire [2:0]    rf_depth;
  wire          rf_error;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire [35:0]   scan_out;
  wire          bist_pass;

  vrf_top dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .nest_open   (nest_open),
    .nest_commit (nest_commit),
    .nest_abort  (nest_abort),
    .nest_level  (nest_level),
    .rd_data     (rd_data),
    .rf_ready    (rf_ready),
    .rf_depth    (rf_depth),
    .rf_error    (rf_error),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_pass   (bist_pass)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic checking = 1'b0;
  int   unknown_count [SIGNALS];
  real  first_unknown [SIGNALS];
  int   data_unknown  = 0;
  int   data_seen     = 0;
  int   samples       = 0;
  int   errors        = 0;

  function automatic string signal_name(input int index);
    case (index)
      0:       return "rf_ready";
      1:       return "rf_depth";
      2:       return "rf_error";
      3:       return "axi_awready";
      4:       return "axi_wready";
      5:       return "axi_bvalid";
      6:       return "axi_bresp";
      7:       return "axi_arready";
      8:       return "axi_rvalid";
      9:       return "axi_rresp";
      default: return "bist_pass";
    endcase
  endfunction

  function automatic logic signal_unknown(input int index);
    case (index)
      0:       return $isunknown(rf_ready);
      1:       return $isunknown(rf_depth);
      2:       return $isunknown(rf_error);
      3:       return $isunknown(axi_awready);
      4:       return $isunknown(axi_wready);
      5:       return $isunknown(axi_bvalid);
      6:       return $isunknown(axi_bresp);
      7:       return $isunknown(axi_arready);
      8:       return $isunknown(axi_rvalid);
      9:       return $isunknown(axi_rresp);
      default: return $isunknown(bist_pass);
    endcase
  endfunction

  task automatic sample();
    samples++;
    for (int index = 0; index < SIGNALS; index++) begin
      if (signal_unknown(index)) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
      end
    end
    if ($isunknown(rd_data) || $isunknown(axi_rdata)) begin
      data_unknown++;
    end
    if (rd_data !== '0) begin
      data_seen++;
    end
  endtask

  // Sampled a quarter period after every clk edge, once the zero-delay netlist has settled
  always @(clk) begin
    if (checking) begin
      #(PERIOD_NS / 4.0);
      sample();
    end
  end

  // ==========================================================================
  // Core requests
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_ready();
    int cycles;

    cycles = 0;
    while (rf_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      clk_cycles(1);
      cycles++;
    end
    if (rf_ready !== 1'b1) begin
      $display("ERROR rf_ready did not rise within %0d cycles at %0.1f ns", WAIT_LIMIT, $realtime);
      errors++;
    end
  endtask

  task automatic write_cycle(input int first);
    wr_valid = 3'b111;
    for (int port = 0; port < 3; port++) begin
      wr_addr[7 * port +: 7]  = 7'(first + port);
      wr_data[64 * port +: 64] = {$random, $random};
    end
    clk_cycles(1);
    wr_valid = '0;
  endtask

  task automatic read_cycle(input int first);
    rd_valid = 6'b111111;
    for (int port = 0; port < 6; port++) begin
      rd_addr[7 * port +: 7] = 7'(first + 5 * port);
    end
    clk_cycles(1);
    rd_valid = '0;
  endtask

  task automatic command(input logic open, input logic commit, input logic abort, input int level);
    nest_open   = open;
    nest_commit = commit;
    nest_abort  = abort;
    nest_level  = 3'(level);
    clk_cycles(1);
    nest_open   = 1'b0;
    nest_commit = 1'b0;
    nest_abort  = 1'b0;
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Every step starts a drive delay after an aclk rise, so the ready and valid
  // outputs seen here are those that the next rise takes.
  task automatic aclk_cycle();
    @(posedge aclk);
    #(DRIVE_NS);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int   cycles;
    logic taken;

    aclk_cycle();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    cycles      = 0;
    do begin
      taken = (axi_arready === 1'b1);
      aclk_cycle();
      cycles++;
    end while (!taken && cycles <= WAIT_LIMIT);
    axi_arvalid = 1'b0;
    do begin
      taken = (axi_rvalid === 1'b1);
      data  = axi_rdata;
      aclk_cycle();
      cycles++;
    end while (!taken && cycles <= WAIT_LIMIT);
    if (cycles > WAIT_LIMIT) begin
      $display("ERROR AXI read of 0x%02h did not finish at %0.1f ns", address, $realtime);
      errors++;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int   cycles;
    logic address_taken;
    logic data_taken;
    logic taken;

    aclk_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    cycles      = 0;
    while ((axi_awvalid || axi_wvalid) && cycles <= WAIT_LIMIT) begin
      address_taken = (axi_awready === 1'b1);
      data_taken    = (axi_wready === 1'b1);
      aclk_cycle();
      cycles++;
      if (address_taken) begin
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    do begin
      taken = (axi_bvalid === 1'b1);
      aclk_cycle();
      cycles++;
    end while (!taken && cycles <= WAIT_LIMIT);
    if (cycles > WAIT_LIMIT) begin
      $display("ERROR AXI write of 0x%02h did not finish at %0.1f ns", address, $realtime);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_count[index] = 0;
    end

    // Both resets at the minimum length from an all-X start
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 16.0);
    rst_n    = 1'b1;
    aresetn  = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns after %0d clk edges", $realtime, RESET_CYCLES);

    clk_cycles(1);
    wait_ready();
    if (rf_ready === 1'b1) begin
      $display("xcheck: rf_ready high at %0.3f ns", $realtime);
    end
    axi_read(ADDRESS_ID, value);
    if (value !== ID_VALUE) begin
      $display("ERROR ID reads 0x%08h", value);
      errors++;
    end

    // Writes at level 0, then a level with writes, reads and an abort
    for (int cycle = 0; cycle < 8; cycle++) begin
      write_cycle(3 * cycle);
    end
    command(1'b1, 1'b0, 1'b0, 0);
    for (int cycle = 0; cycle < 4; cycle++) begin
      write_cycle(5 * cycle + 1);
      read_cycle(cycle);
    end
    command(1'b0, 1'b0, 1'b1, 1);
    clk_cycles(1);
    wait_ready();
    for (int cycle = 0; cycle < 8; cycle++) begin
      read_cycle(7 * cycle);
    end

    // Open and commit, then a refused commit at depth 0
    command(1'b1, 1'b0, 1'b0, 0);
    write_cycle(40);
    command(1'b0, 1'b1, 1'b0, 0);
    clk_cycles(2);
    command(1'b0, 1'b1, 1'b0, 0);
    clk_cycles(8);

    // Registers over AXI
    axi_read(ADDRESS_STATUS, value);
    axi_read(ADDRESS_ERROR, value);
    axi_write(ADDRESS_ERROR, 32'hF);
    axi_read(ADDRESS_CONFIG, value);
    clk_cycles(16);

    report();
    $finish;
  end

  task automatic report();
    int failed;

    failed = 0;
    $display("%-12s %8s %14s", "output", "unknown", "first at (ns)");
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        failed++;
        $display("%-12s %8d %14.3f", signal_name(index), unknown_count[index], first_unknown[index]);
      end else begin
        $display("%-12s %8d %14s", signal_name(index), 0, "-");
      end
    end
    $display("xcheck: %0d samples after reset, rd_data other than zero in %0d of them", samples, data_seen);
    $display("xcheck: rd_data or axi_rdata unknown in %0d samples (not judged)", data_unknown);
    if (samples == 0 || failed != 0 || errors != 0) begin
      $display("XCHECK FAIL %0d outputs unknown after reset, %0d sequence errors", failed, errors);
    end else begin
      $display("XCHECK PASS %0d control outputs known in %0d samples", SIGNALS, samples);
    end
  endtask

endmodule
