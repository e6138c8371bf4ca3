// ----------------------------------------------------------------------------
// vrf_read.sv  Read multiplexers and output registers
// ----------------------------------------------------------------------------

module vrf_read
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic [READ_PORTS-1:0]                   rd_valid,
  input  logic [READ_PORTS-1:0]                   rd_valid_prev,
  input  logic [READ_PORTS-1:0][ENTRY_BITS-1:0]   rd_entry,
  input  logic [ENTRIES-1:0][DATA_WIDTH-1:0]      visible,

  input  logic                                    bist_en,
  input  logic                                    bist_en_prev,
  input  logic [1:0][DATA_WIDTH-1:0]              signature,

  output logic [READ_PORTS-1:0][DATA_WIDTH-1:0]   rd_data
);

  for (genvar p = 0; p < READ_PORTS; p++) begin : g_lane
    logic                  load;
    logic [DATA_WIDTH-1:0] lane_data;
    logic                  lane_clk;
    logic [DATA_WIDTH-1:0] value;

    // A lane is clocked once more after its read so that it returns to zero
    // for the OR merge on the spine.
    if (p < 2) begin : g_signature
      assign load = rd_valid[p] | rd_valid_prev[p] | bist_en | bist_en_prev;

      always_comb begin
        if (bist_en) begin
          lane_data = signature[p];
        end else if (rd_valid[p]) begin
          lane_data = visible[rd_entry[p]];
        end else begin
          lane_data = '0;
        end
      end
    end else begin : g_plain
      assign load = rd_valid[p] | rd_valid_prev[p];

      always_comb begin
        if (rd_valid[p]) begin
          lane_data = visible[rd_entry[p]];
        end else begin
          lane_data = '0;
        end
      end
    end

    vrf_clock_gate u_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= lane_data;
      end
    end

    assign rd_data[p] = value;
  end

endmodule
