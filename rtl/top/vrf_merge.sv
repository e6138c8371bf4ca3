// ----------------------------------------------------------------------------
// vrf_merge.sv  Spine read-data merge and output registers
// ----------------------------------------------------------------------------

module vrf_merge
  import vrf_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                core_reset,
  input  logic                                                scan_en,

  input  logic [READ_PORTS-1:0]                               read_issued,
  input  logic [BANKS-1:0][READ_PORTS-1:0][DATA_WIDTH-1:0]    bank_data,

  output logic [READ_PORTS-1:0][DATA_WIDTH-1:0]               rd_data
);

  // Column c holds bank c in the south row and bank c+4 in the north row,
  // with column 0 at the west edge next to the port registers.
  localparam int COLUMNS = BANKS / 2;

  logic [READ_PORTS-1:0]                              read_at_bank;
  logic [READ_PORTS-1:0]                              read_at_output;
  logic [READ_PORTS-1:0]                              read_presented;
  logic [COLUMNS:0][READ_PORTS-1:0][DATA_WIDTH-1:0]   column_data;

  // ---------------------------------------------------------------------------
  // Read valid pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_at_bank   <= '0;
      read_at_output <= '0;
      read_presented <= '0;
    end else begin
      read_at_bank   <= read_issued;
      read_at_output <= read_at_bank;
      read_presented <= read_at_output;
    end
  end

  // ---------------------------------------------------------------------------
  // Westward OR chain
  // ---------------------------------------------------------------------------
  assign column_data[COLUMNS] = '0;

  for (genvar c = COLUMNS - 1; c >= 0; c--) begin : g_column
    assign column_data[c] = column_data[c+1] | bank_data[c] | bank_data[c+COLUMNS];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // A lane is loaded with its read data and once more to return to zero.
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_lane
    logic                  lane_clk;
    logic [DATA_WIDTH-1:0] lane_data;

    vrf_clock_gate u_gate (
      .clk     (clk),
      .rst     (core_reset),
      .en      (read_at_output[p] | read_presented[p]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (core_reset) begin
        lane_data <= '0;
      end else begin
        lane_data <= column_data[0][p];
      end
    end

    assign rd_data[p] = lane_data;
  end

endmodule
