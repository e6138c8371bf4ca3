// ----------------------------------------------------------------------------
// vrf_visible.sv  Visible register versions in flip-flops
// ----------------------------------------------------------------------------

module vrf_visible
  import vrf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  input  logic [WRITE_PORTS-1:0]                    wr_valid,
  input  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0]    wr_entry,
  input  logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0]    wr_data,

  input  logic [1:0]                                restore_valid,
  input  logic [1:0][ENTRY_BITS-2:0]                restore_row,
  input  logic [1:0][DATA_WIDTH-1:0]                restore_data,

  output logic [ENTRIES-1:0][DATA_WIDTH-1:0]        visible
);

  for (genvar r = 0; r < ENTRIES; r++) begin : g_register
    logic [WRITE_PORTS-1:0] port_hit;
    logic                   restore_hit;
    logic                   load;
    logic [DATA_WIDTH-1:0]  load_data;
    logic                   register_clk;
    logic [DATA_WIDTH-1:0]  value;

    // Write decode
    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_port
      assign port_hit[p] = wr_valid[p] & (wr_entry[p] == ENTRY_BITS'(r));
    end

    assign restore_hit = restore_valid[r % 2] & (restore_row[r % 2] == (ENTRY_BITS-1)'(r / 2));
    assign load        = (|port_hit) | restore_hit;

    // Highest port wins
    always_comb begin
      load_data = wr_data[0];
      for (int p = 1; p < WRITE_PORTS; p++) begin
        if (port_hit[p]) begin
          load_data = wr_data[p];
        end
      end
      if (restore_hit) begin
        load_data = restore_data[r % 2];
      end
    end

    vrf_clock_gate u_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= load_data;
      end
    end

    assign visible[r] = value;
  end

endmodule
