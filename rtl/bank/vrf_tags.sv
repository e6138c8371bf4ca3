// ----------------------------------------------------------------------------
// vrf_tags.sv  Version tags and slot allocation
// ----------------------------------------------------------------------------

module vrf_tags
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic [WRITE_PORTS-1:0]                  wr_valid,
  input  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0]  wr_entry,
  input  logic [LEVEL_BITS-1:0]                   depth,
  input  logic                                    commit_valid,
  input  logic                                    abort_valid,
  input  logic [7:0]                              mask,
  output logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]   wr_slot,

  output logic [ENTRIES-1:0]                      restore_needed,
  input  logic [ENTRIES-1:0]                      restore_taken,
  input  logic [1:0]                              lookup_valid,
  input  logic [1:0][ENTRY_BITS-2:0]              lookup_row,
  output logic [1:0][SLOT_BITS-1:0]               lookup_slot,
  output logic [1:0][LEVEL_BITS-1:0]              lookup_level,
  input  logic [1:0]                              update_valid,
  input  logic [1:0][ENTRY_BITS-2:0]              update_row,
  input  logic [1:0][SLOT_BITS-1:0]               update_slot,
  input  logic [1:0][LEVEL_BITS-1:0]              update_level
);

  // Checks hold only once a reset has been seen, because a random start
  // state can break them before the pipelined reset arrives.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [ENTRIES-1:0][LEVELS-1:0]                  slot_valid;
  logic [ENTRIES-1:0][LEVELS-1:0][LEVEL_BITS-1:0]  slot_level;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]               visible_slot;
  logic [ENTRIES-1:0][LEVEL_BITS-1:0]              visible_level;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]               target_slot;
  logic [ENTRIES-1:0]                              written;
  logic [ENTRIES-1:0]                              hit;

  logic [LEVEL_BITS-1:0] parent_level;
  logic [7:0]            parent_mask;
  logic                  tag_clk;
  logic                  tag_en;

  assign parent_level = depth - LEVEL_BITS'(1);
  assign parent_mask  = {1'b0, mask[7:1]};

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  assign tag_en = (|wr_valid) | commit_valid | abort_valid | (|restore_taken) | (|update_valid);

  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (tag_en),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  // ---------------------------------------------------------------------------
  // Restore lookup
  // ---------------------------------------------------------------------------
  // Each SRAM looks up one register a cycle. Its new visible slot is the
  // valid slot with the highest level. Level 0 is never freed, so exactly
  // one slot qualifies.
  for (genvar s = 0; s < 2; s++) begin : g_lookup
    logic [ENTRY_BITS-1:0]                 lookup_entry;
    logic [LEVELS-1:0]                     row_valid;
    logic [LEVELS-1:0][LEVEL_BITS-1:0]     row_level;
    logic [LEVELS-1:0]                     highest;

    assign lookup_entry = {lookup_row[s], 1'(s)};
    assign row_valid    = slot_valid[lookup_entry];
    assign row_level    = slot_level[lookup_entry];

    always_comb begin
      for (int k = 0; k < LEVELS; k++) begin
        highest[k] = row_valid[k];
        for (int j = 0; j < LEVELS; j++) begin
          if (j != k && row_valid[j] && row_level[j] > row_level[k]) begin
            highest[k] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      lookup_slot[s]  = '0;
      lookup_level[s] = '0;
      for (int k = 0; k < LEVELS; k++) begin
        if (highest[k]) begin
          lookup_slot[s]  = SLOT_BITS'(k);
          lookup_level[s] = row_level[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst && lookup_valid[s]) begin
        assert (highest != '0 && (highest & (highest - LEVELS'(1))) == '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < ENTRIES; r++) begin : g_register
    logic [WRITE_PORTS-1:0]                port_hit;
    logic [SLOT_BITS-1:0]                  free_slot;
    logic                                  free_any;
    logic [LEVELS-1:0]                     alloc;
    logic                                  has_top;
    logic                                  update_hit;
    logic [1:0]                            update_side;
    logic [LEVELS-1:0]                     next_valid;
    logic [LEVELS-1:0][LEVEL_BITS-1:0]     next_level;
    logic [SLOT_BITS-1:0]                  next_visible_slot;
    logic [LEVEL_BITS-1:0]                 next_visible_level;
    logic                                  next_needed;

    // Write decode
    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_port
      assign port_hit[p] = wr_valid[p] & (wr_entry[p] == ENTRY_BITS'(r));
    end

    assign written[r] = |port_hit;

    // Every valid level is at most the depth, so the visible slot is the
    // only one that can already carry the write's level.
    assign hit[r] = visible_level[r] == depth;

    always_comb begin
      free_slot = '0;
      free_any  = 1'b0;
      for (int s = LEVELS - 1; s >= 0; s--) begin
        if (!slot_valid[r][s]) begin
          free_slot = SLOT_BITS'(s);
          free_any  = 1'b1;
        end
      end
    end

    assign target_slot[r] = hit[r] ? visible_slot[r] : free_slot;

    for (genvar s = 0; s < LEVELS; s++) begin : g_alloc
      assign alloc[s] = written[r] & (target_slot[r] == SLOT_BITS'(s));
    end

    assign has_top = written[r] | mask[visible_level[r]];

    assign update_side[0] = update_valid[0] & (r % 2 == 0) & (update_row[0] == (ENTRY_BITS-1)'(r / 2));
    assign update_side[1] = update_valid[1] & (r % 2 == 1) & (update_row[1] == (ENTRY_BITS-1)'(r / 2));
    assign update_hit     = |update_side;

    // Next state. The cycle's writes are applied first and the command
    // acts on the result.
    always_comb begin
      next_valid         = slot_valid[r];
      next_level         = slot_level[r];
      next_visible_slot  = visible_slot[r];
      next_visible_level = visible_level[r];
      next_needed        = restore_needed[r] & ~restore_taken[r];

      if (abort_valid) begin
        // Writes of an abort cycle carry the old depth and are freed with
        // it, so only the restore needs to know about them.
        for (int s = 0; s < LEVELS; s++) begin
          next_valid[s] = slot_valid[r][s] & ~mask[slot_level[r][s]];
        end
        next_needed = mask[visible_level[r]] | written[r];
      end else if (commit_valid) begin
        for (int s = 0; s < LEVELS; s++) begin
          if (alloc[s] || (slot_valid[r][s] && mask[slot_level[r][s]])) begin
            next_valid[s] = 1'b1;
            next_level[s] = parent_level;
          end else if (slot_valid[r][s] && parent_mask[slot_level[r][s]] && has_top) begin
            next_valid[s] = 1'b0;
          end
        end
        if (written[r]) begin
          next_visible_slot = target_slot[r];
        end
        if (has_top) begin
          next_visible_level = parent_level;
        end
      end else begin
        for (int s = 0; s < LEVELS; s++) begin
          if (alloc[s]) begin
            next_valid[s] = 1'b1;
            next_level[s] = depth;
          end
        end
        if (written[r]) begin
          next_visible_slot  = target_slot[r];
          next_visible_level = depth;
        end
      end

      if (update_hit) begin
        next_visible_slot  = update_side[1] ? update_slot[1] : update_slot[0];
        next_visible_level = update_side[1] ? update_level[1] : update_level[0];
      end
    end

    // After reset every register holds one version, at level 0 in slot 0
    always_ff @(posedge tag_clk) begin
      if (rst) begin
        slot_valid[r]     <= LEVELS'(1);
        slot_level[r]     <= '0;
        visible_slot[r]   <= '0;
        visible_level[r]  <= '0;
        restore_needed[r] <= 1'b0;
      end else begin
        slot_valid[r]     <= next_valid;
        slot_level[r]     <= next_level;
        visible_slot[r]   <= next_visible_slot;
        visible_level[r]  <= next_visible_level;
        restore_needed[r] <= next_needed;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst && written[r] && !hit[r]) begin
        assert (free_any);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot of each write port
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_write_slot
    assign wr_slot[p] = target_slot[wr_entry[p]];
  end

  // ---------------------------------------------------------------------------
  // Command checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(commit_valid && abort_valid));
      if (commit_valid) begin
        assert (depth != '0 && mask == (8'd1 << depth));
      end
      if (abort_valid) begin
        assert (!mask[0] && mask[depth] && mask[7]);
      end
    end
  end

endmodule
