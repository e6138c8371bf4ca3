// ----------------------------------------------------------------------------
// vrf_reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module vrf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  // Asserted asynchronously, released after two clk edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Scan controls reset directly from the pin
  assign rst_sync_n = test_mode ? rst_async_n : stable;

endmodule
