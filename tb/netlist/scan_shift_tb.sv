// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table traced from the netlist under test
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA     = 64;
  localparam int  CYCLES    = MAX_LENGTH + EXTRA;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

`ifdef NETSIM_TOP

  // Both clocks run at the shift period, and test_mode bypasses the reset
  // synchronizers so that the pins hold every domain out of reset.
  vrf_top dut (
    .clk         (clk),
    .aclk        (clk),
    .rst_n       (1'b1),
    .aresetn     (1'b1),
    .rd_valid    ('0),
    .rd_addr     ('0),
    .wr_valid    ('0),
    .wr_addr     ('0),
    .wr_data     ('0),
    .nest_open   (1'b0),
    .nest_commit (1'b0),
    .nest_abort  (1'b0),
    .nest_level  ('0),
    .rd_data     (),
    .rf_ready    (),
    .rf_depth    (),
    .rf_error    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  ('0),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (1'b0),
    .bist_pass   ()
  );

`else

  vrf_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bc_wake      (1'b0),
    .bc_rd_valid  ('0),
    .bc_rd_entry  ('0),
    .bc_wr_valid  ('0),
    .bc_wr_entry  ('0),
    .bc_wr_data   ('0),
    .bc_depth     ('0),
    .bc_commit    (1'b0),
    .bc_abort     (1'b0),
    .bc_mask      ('0),
    .bc_bist_en   (1'b0),
    .bc_bist_we   (1'b0),
    .bc_bist_re   (1'b0),
    .bc_bist_addr ('0),
    .bk_rd_data   (),
    .bk_busy      ()
  );

`endif

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every flop starts at X, so a chain's output must stay X until the first
  // pattern bit has passed all of its stages. A known value earlier means the
  // chain is shorter than traced, and a wrong value later means it is longer,
  // cut or crossed with another chain.
  logic [CYCLES-1:0] pattern [CHAINS];
  int                early [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];
  int                seed;
  int                failed;

  initial begin
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
      early[chain]       = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle, scan_out[chain]);
      end
    end

    report();
    $finish;
  end

  task automatic check(input int chain, input int cycle, input logic observed);
    int   length;
    logic expected;

    length = CHAIN_LENGTH[16 * chain +: 16];
    if (cycle < length - 1) begin
      if (observed !== 1'bx) begin
        early[chain]++;
      end
    end else begin
      expected = pattern[chain][cycle - length + 1] ^ CHAIN_INVERT[16 * chain];
      if (observed !== expected) begin
        if (first_wrong[chain] < 0) begin
          first_wrong[chain] = cycle;
        end
        wrong[chain]++;
      end
    end
  endtask

  task automatic report();
    int length;

    failed = 0;
    $display("%6s %7s %10s %9s %7s %7s %12s  %s", "chain", "length", "inverting", "compared", "early",
             "wrong", "first wrong", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[16 * chain +: 16];
      if (early[chain] != 0 || wrong[chain] != 0) begin
        failed++;
      end
      $display("%6d %7d %10d %9d %7d %7d %12d  %s", chain, length, CHAIN_INVERT[16 * chain], CYCLES - length + 1,
               early[chain], wrong[chain], first_wrong[chain],
               (early[chain] == 0 && wrong[chain] == 0) ? "pass" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
