// ----------------------------------------------------------------------------
// vrf_restore.sv  Restore of aborted visible registers
// ----------------------------------------------------------------------------

module vrf_restore
  import vrf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [ENTRIES-1:0]               restore_needed,
  input  logic                             queue_empty,
  output logic [ENTRIES-1:0]               restore_taken,

  output logic [1:0]                       lookup_valid,
  output logic [1:0][ENTRY_BITS-2:0]       lookup_row,
  input  logic [1:0][SLOT_BITS-1:0]        lookup_slot,
  input  logic [1:0][LEVEL_BITS-1:0]       lookup_level,

  output logic [1:0]                       update_valid,
  output logic [1:0][ENTRY_BITS-2:0]       update_row,
  output logic [1:0][SLOT_BITS-1:0]        update_slot,
  output logic [1:0][LEVEL_BITS-1:0]       update_level,

  output logic [1:0]                       sram_ren,
  output logic [1:0][SRAM_ADDR-1:0]        sram_raddr,

  output logic [1:0]                       load_valid,
  output logic [1:0][ENTRY_BITS-2:0]       load_row,

  output logic                             busy
);

  localparam int ROWS = ENTRIES / 2;

  logic restore_clk;
  logic restore_en;

  assign busy       = (|restore_needed) | (|lookup_valid) | (|update_valid) | (|load_valid);
  assign restore_en = busy;

  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (restore_en),
    .scan_en (scan_en),
    .gclk    (restore_clk)
  );

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------
  // A register is taken only while the write queue is empty. No write is
  // accepted during a restore, so its SRAM read cannot pass a queued write
  // of the same word.
  logic                            start;
  logic [1:0]                      found;
  logic [1:0][ENTRY_BITS-2:0]      lowest;

  assign start = queue_empty;

  for (genvar s = 0; s < 2; s++) begin : g_take
    logic [ROWS-1:0] candidate;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign candidate[row] = restore_needed[2 * row + s];
    end

    always_comb begin
      found[s]  = 1'b0;
      lowest[s] = '0;
      for (int row = ROWS - 1; row >= 0; row--) begin
        if (candidate[row]) begin
          found[s]  = 1'b1;
          lowest[s] = (ENTRY_BITS-1)'(row);
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_taken
      assign restore_taken[2 * row + s] = start & found[s] & (lowest[s] == (ENTRY_BITS-1)'(row));
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup, SRAM read, load of the visible register
  // ---------------------------------------------------------------------------
  // The lookup result is registered before it addresses the SRAM and moves
  // the visible pointer, to keep the slot search off the macro input paths.
  always_ff @(posedge restore_clk) begin
    if (rst) begin
      lookup_valid <= '0;
      update_valid <= '0;
      load_valid   <= '0;
    end else begin
      lookup_valid <= found & {2{start}};
      update_valid <= lookup_valid;
      load_valid   <= update_valid;
    end
  end

  always_ff @(posedge restore_clk) begin
    lookup_row   <= lowest;
    update_row   <= lookup_row;
    update_slot  <= lookup_slot;
    update_level <= lookup_level;
    load_row     <= update_row;
  end

  for (genvar s = 0; s < 2; s++) begin : g_read
    assign sram_ren[s]   = update_valid[s];
    assign sram_raddr[s] = {update_row[s], update_slot[s]};
  end

endmodule
