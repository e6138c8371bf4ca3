// ----------------------------------------------------------------------------
// vrf_reset.sv  Reset synchronizers, bank reset and ready status
// ----------------------------------------------------------------------------

module vrf_reset
  import vrf_pkg::*;
(
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             aresetn,
  input  logic             test_mode,

  input  logic [BANKS-1:0] bank_busy,

  output logic             core_reset,
  output logic             axi_reset,
  output logic [BANKS-1:0] bank_reset_n,
  output logic             core_ready
);

  // bk_busy is set three edges after core_reset is first sampled (bank reset
  // register here, bank reset register, busy flag) and then stays high
  // until the bank has initialized. Two edges of hold after release cover a
  // core_reset of a single edge, as test_mode can give.
  localparam int INIT_HOLD = 2;

  logic                         core_sync_n;
  logic                         axi_sync_n;
  logic [$clog2(INIT_HOLD+1)-1:0] init_count;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  vrf_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  vrf_reset_sync u_axi_sync (
    .clk         (aclk),
    .rst_async_n (aresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_sync_n)
  );

  assign core_reset = ~core_sync_n;
  assign axi_reset  = ~axi_sync_n;

  // ---------------------------------------------------------------------------
  // Bank reset pipeline
  // ---------------------------------------------------------------------------
  // The reset reaches the bank edge one cycle later, like the rest of the
  // broadcast. Synthesis merges the equal bits into one register, whose
  // fan-out is buffered along the spine.
  always_ff @(posedge clk) begin
    bank_reset_n <= {BANKS{core_sync_n}};
  end

  // ---------------------------------------------------------------------------
  // Initialization status
  // ---------------------------------------------------------------------------
  // core_ready rises once after reset and stays high through later restores,
  // because the AXI side reads it as "out of reset and initialization".
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_count <= INIT_HOLD[$bits(init_count)-1:0];
      core_ready <= 1'b0;
    end else begin
      if (init_count != '0) begin
        init_count <= init_count - 1'b1;
      end
      if (init_count == '0 && bank_busy == '0) begin
        core_ready <= 1'b1;
      end
    end
  end

endmodule
