// ----------------------------------------------------------------------------
// xcheck_bank_tb.sv  Unknown outputs of the bank netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_bank_tb;

  localparam real PERIOD_NS    = 1.111;
  localparam real DRIVE_NS     = PERIOD_NS / 8.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  WAIT_LIMIT   = 100;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         bc_wake      = 1'b0;
  logic [5:0]   bc_rd_valid  = '0;
  logic [23:0]  bc_rd_entry  = '0;
  logic [2:0]   bc_wr_valid  = '0;
  logic [11:0]  bc_wr_entry  = '0;
  logic [191:0] bc_wr_data   = '0;
  logic [2:0]   bc_depth     = '0;
  logic         bc_commit    = 1'b0;
  logic         bc_abort     = 1'b0;
  logic [7:0]   bc_mask      = '0;

  wire [383:0]  bk_rd_data;
  wire          bk_busy;
  wire [3:0]    scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  vrf_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bc_wake      (bc_wake),
    .bc_rd_valid  (bc_rd_valid),
    .bc_rd_entry  (bc_rd_entry),
    .bc_wr_valid  (bc_wr_valid),
    .bc_wr_entry  (bc_wr_entry),
    .bc_wr_data   (bc_wr_data),
    .bc_depth     (bc_depth),
    .bc_commit    (bc_commit),
    .bc_abort     (bc_abort),
    .bc_mask      (bc_mask),
    .bc_bist_en   (1'b0),
    .bc_bist_we   (1'b0),
    .bc_bist_re   (1'b0),
    .bc_bist_addr ('0),
    .bk_rd_data   (bk_rd_data),
    .bk_busy      (bk_busy)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic checking     = 1'b0;
  int   busy_unknown = 0;
  int   data_unknown = 0;
  int   lane_unknown [6];
  real  busy_first   = 0.0;
  real  data_first   = 0.0;
  int   data_seen    = 0;
  int   samples      = 0;
  int   errors       = 0;

  task automatic sample();
    samples++;
    if (bk_rd_data !== '0) begin
      data_seen++;
    end
    if ($isunknown(bk_busy)) begin
      if (busy_unknown == 0) begin
        busy_first = $realtime;
      end
      busy_unknown++;
    end
    if ($isunknown(bk_rd_data)) begin
      if (data_unknown == 0) begin
        data_first = $realtime;
      end
      data_unknown++;
      for (int lane = 0; lane < 6; lane++) begin
        if ($isunknown(bk_rd_data[64 * lane +: 64])) begin
          lane_unknown[lane]++;
        end
      end
    end
  endtask

  always @(clk) begin
    if (checking) begin
      #(PERIOD_NS / 4.0);
      sample();
    end
  end

  // ==========================================================================
  // Broadcast requests
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_idle();
    int cycles;

    cycles = 0;
    while (bk_busy !== 1'b0 && cycles < WAIT_LIMIT) begin
      clk_cycles(1);
      cycles++;
    end
    if (bk_busy !== 1'b0) begin
      $display("ERROR bk_busy did not fall within %0d cycles at %0.1f ns", WAIT_LIMIT, $realtime);
      errors++;
    end
  endtask

  task automatic write_cycle(input int first, input int depth);
    bc_wr_valid = 3'b111;
    bc_depth    = 3'(depth);
    for (int port = 0; port < 3; port++) begin
      bc_wr_entry[4 * port +: 4] = 4'(first + port);
      bc_wr_data[64 * port +: 64] = {$random, $random};
    end
    clk_cycles(1);
    bc_wr_valid = '0;
  endtask

  task automatic read_cycle(input int first);
    bc_rd_valid = 6'b111111;
    for (int port = 0; port < 6; port++) begin
      bc_rd_entry[4 * port +: 4] = 4'(first + 3 * port);
    end
    clk_cycles(1);
    bc_rd_valid = '0;
  endtask

  // The wake bit is held high through the traffic, where the top would raise
  // it a cycle ahead of each request.
  initial begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_unknown[lane] = 0;
    end

    // Reset at the minimum length from an all-X start
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 16.0);
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("xcheck: reset released at %0.3f ns after %0d clk edges", $realtime, RESET_CYCLES);
    clk_cycles(1);
    wait_idle();
    if (bk_busy === 1'b0) begin
      $display("xcheck: bk_busy low at %0.3f ns", $realtime);
    end

    // Level 0 writes and reads
    bc_wake = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      write_cycle(3 * cycle, 0);
    end
    for (int cycle = 0; cycle < 4; cycle++) begin
      read_cycle(cycle);
    end

    // Level 1 writes, then an abort to level 1 that restores them
    for (int cycle = 0; cycle < 4; cycle++) begin
      write_cycle(5 * cycle, 1);
      read_cycle(cycle + 2);
    end
    bc_abort = 1'b1;
    bc_depth = 3'd1;
    bc_mask  = 8'hFE;
    clk_cycles(1);
    bc_abort = 1'b0;
    bc_depth = 3'd0;
    bc_mask  = '0;
    clk_cycles(2);
    wait_idle();
    for (int cycle = 0; cycle < 6; cycle++) begin
      read_cycle(cycle);
    end

    // Level 1 writes folded by a commit
    write_cycle(7, 1);
    bc_commit = 1'b1;
    bc_depth  = 3'd1;
    bc_mask   = 8'h02;
    clk_cycles(1);
    bc_commit = 1'b0;
    bc_depth  = 3'd0;
    bc_mask   = '0;
    for (int cycle = 0; cycle < 6; cycle++) begin
      read_cycle(2 * cycle + 1);
    end
    clk_cycles(8);
    bc_wake = 1'b0;
    clk_cycles(16);

    report();
    $finish;
  end

  task automatic report();
    int failed;

    failed = (busy_unknown != 0) + (data_unknown != 0);
    $display("%-12s %8s %14s", "output", "unknown", "first at (ns)");
    $display("%-12s %8d %14.3f", "bk_busy", busy_unknown, busy_first);
    $display("%-12s %8d %14.3f", "bk_rd_data", data_unknown, data_first);
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_unknown[lane] != 0) begin
        $display("  lane %0d unknown in %0d samples", lane, lane_unknown[lane]);
      end
    end
    $display("xcheck: %0d samples after reset, read data other than zero in %0d of them", samples, data_seen);
    if (samples == 0 || failed != 0 || errors != 0) begin
      $display("XCHECK FAIL %0d outputs unknown after reset, %0d sequence errors", failed, errors);
    end else begin
      $display("XCHECK PASS bk_busy and bk_rd_data known in %0d samples", samples);
    end
  endtask

endmodule
