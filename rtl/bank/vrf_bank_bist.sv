// ----------------------------------------------------------------------------
// vrf_bank_bist.sv  Signature registers of the two SRAMs
// ----------------------------------------------------------------------------

module vrf_bank_bist
  import vrf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         bist_en,
  input  logic                         bist_en_prev,
  input  logic                         capture,
  input  logic [1:0][DATA_WIDTH-1:0]   read_data,

  output logic [1:0][DATA_WIDTH-1:0]   signature
);

  logic bist_clk;
  logic start;

  assign start = bist_en & ~bist_en_prev;

  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (bist_en),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  // ---------------------------------------------------------------------------
  // MISR, x^64 + x^4 + x^3 + x + 1, internal XOR
  // ---------------------------------------------------------------------------
  // Type 2 on purpose: a type-1 MISR shares the pattern LFSR's update, and a good
  // memory then compacts to zero whatever the seed.
  localparam logic [DATA_WIDTH-1:0] TAPS = 64'h1B;

  for (genvar s = 0; s < 2; s++) begin : g_misr
    logic [DATA_WIDTH-1:0] shifted;

    assign shifted = {signature[s][62:0], 1'b0} ^ (signature[s][63] ? TAPS : '0);

    always_ff @(posedge bist_clk) begin
      if (rst | start) begin
        signature[s] <= '0;
      end else if (capture) begin
        signature[s] <= shifted ^ read_data[s];
      end
    end
  end

endmodule
