// ----------------------------------------------------------------------------
// restore_lookup.sv  Proof bench of the bank's restore lookup
// ----------------------------------------------------------------------------

module restore_lookup
  import vrf_pkg::*;
#(
  parameter bit BUSY_RULE = 1'b1
) (
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                bc_wake,
  input  logic [READ_PORTS-1:0]               bc_rd_valid,
  input  logic [READ_PORTS*ENTRY_BITS-1:0]    bc_rd_entry,
  input  logic [WRITE_PORTS-1:0]              bc_wr_valid,
  input  logic [WRITE_PORTS*ENTRY_BITS-1:0]   bc_wr_entry,
  input  logic [WRITE_PORTS*DATA_WIDTH-1:0]   bc_wr_data,
  input  logic [LEVEL_BITS-1:0]               bc_depth,
  input  logic                                bc_commit,
  input  logic                                bc_abort,
  input  logic [7:0]                          bc_mask,
  input  logic [LEVEL_BITS-1:0]               abort_level,
  input  logic                                bc_bist_en,
  input  logic                                bc_bist_we,
  input  logic                                bc_bist_re,
  input  logic [SRAM_ADDR-1:0]                bc_bist_addr
);

  logic clk;
  logic bk_busy;
  logic request;

  // The solver's clock toggles at every step, so that no step of the
  // induction is spent with a stopped clock.
  clock_source u_clock (
    .clk (clk)
  );

  vrf_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (),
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
    .bc_bist_en   (bc_bist_en),
    .bc_bist_we   (bc_bist_we),
    .bc_bist_re   (bc_bist_re),
    .bc_bist_addr (bc_bist_addr),
    .bk_rd_data   (),
    .bk_busy      (bk_busy)
  );

  assign request = (|bc_rd_valid) | (|bc_wr_valid) | bc_commit | bc_abort;

  // ---------------------------------------------------------------------------
  // Pins of the previous cycle
  // ---------------------------------------------------------------------------
  logic                  last_rst_n;
  logic [LEVEL_BITS-1:0] last_depth;
  logic                  last_commit;
  logic                  last_abort;
  logic [LEVEL_BITS-1:0] last_level;
  logic                  reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    last_rst_n  <= rst_n;
    last_depth  <= bc_depth;
    last_commit <= bc_commit;
    last_abort  <= bc_abort;
    last_level  <= abort_level;
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands as the top sends them
  // ---------------------------------------------------------------------------
  always_comb begin
    assume (int'(bc_depth) < LEVELS);
    assume (!(bc_commit && bc_abort));
    if (bc_commit) begin
      assume (bc_depth != '0 && bc_mask == 8'(1) << bc_depth);
    end else if (bc_abort) begin
      assume (abort_level != '0 && abort_level <= bc_depth && bc_mask == 8'hff << abort_level);
    end else begin
      assume (bc_mask == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Depth
  // ---------------------------------------------------------------------------
  // The top's registers are cleared while the bank's reset pin is low and
  // still in the cycle after, because the pin is itself one register behind
  // the top's reset. An open reaches the bank only as a higher depth.
  always_comb begin
    if (!rst_n || !last_rst_n) begin
      assume (bc_depth == '0 && !request);
    end else if (last_commit) begin
      assume (bc_depth == last_depth - 1'b1);
    end else if (last_abort) begin
      assume (bc_depth == last_level - 1'b1);
    end else begin
      assume (bc_depth == last_depth || bc_depth == last_depth + 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Busy bank
  // ---------------------------------------------------------------------------
  always_comb begin
    if (BUSY_RULE && request) begin
      assume (!bk_busy && !last_abort);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  // The lookup alone is not inductive. These invariants make it so in two
  // steps, and each of them is proved with it.
  logic checked;

  assign checked = reset_applied && u_bank.u_tags.reset_seen && !u_bank.rst;

  always_comb begin
    if (reset_applied) begin
      assert (u_bank.rst == !last_rst_n);
    end
    if (checked) begin
      assert (u_bank.depth == last_depth && u_bank.commit_valid == last_commit && u_bank.abort_valid == last_abort);
      assert (int'(u_bank.depth) < LEVELS);
      assert (!(u_bank.commit_valid && u_bank.abort_valid));
      if (u_bank.commit_valid) begin
        assert (u_bank.depth != '0 && u_bank.mask == 8'(1) << u_bank.depth);
      end else if (u_bank.abort_valid) begin
        assert (last_level != '0 && last_level <= u_bank.depth && u_bank.mask == 8'hff << last_level);
      end else begin
        assert (u_bank.mask == '0);
      end
      if (u_bank.u_restore.busy || u_bank.init_busy) begin
        assert (bk_busy);
      end
      if (bk_busy) begin
        assert (u_bank.wr_valid == '0 && !u_bank.commit_valid && !u_bank.abort_valid);
      end
    end
  end

  // Every register keeps a version at level 0, its levels are distinct and
  // at most the depth, and unless it is being restored its visible slot holds
  // its highest version.
  for (genvar r = 0; r < ENTRIES; r++) begin : g_entry
    localparam int SIDE = r % 2;
    localparam int ROW  = r / 2;

    logic [LEVELS-1:0]                 valid;
    logic [LEVELS-1:0][LEVEL_BITS-1:0] level;
    logic [SLOT_BITS-1:0]              visible_slot;
    logic [LEVEL_BITS-1:0]             visible_level;
    logic [SLOT_BITS-1:0]              update_slot;
    logic [LEVEL_BITS-1:0]             update_level;
    logic                              looked_up;
    logic                              updated;
    logic                              pending;
    logic                              has_base;

    assign valid         = u_bank.u_tags.slot_valid[r];
    assign level         = u_bank.u_tags.slot_level[r];
    assign visible_slot  = u_bank.u_tags.visible_slot[r];
    assign visible_level = u_bank.u_tags.visible_level[r];
    assign update_slot   = u_bank.u_restore.update_slot[SIDE];
    assign update_level  = u_bank.u_restore.update_level[SIDE];

    assign looked_up = u_bank.u_restore.lookup_valid[SIDE] && u_bank.u_restore.lookup_row[SIDE] == 3'(ROW);
    assign updated   = u_bank.u_restore.update_valid[SIDE] && u_bank.u_restore.update_row[SIDE] == 3'(ROW);
    assign pending   = u_bank.u_tags.restore_needed[r] || looked_up || updated;

    always_comb begin
      has_base = 1'b0;
      for (int s = 0; s < LEVELS; s++) begin
        if (valid[s] && level[s] == '0) begin
          has_base = 1'b1;
        end
      end
    end

    always_comb begin
      if (checked) begin
        assert (has_base);

        for (int s = 0; s < LEVELS; s++) begin
          if (valid[s]) begin
            assert (level[s] <= u_bank.depth);
          end
          for (int t = s + 1; t < LEVELS; t++) begin
            if (valid[s] && valid[t]) begin
              assert (level[s] != level[t]);
            end
          end
        end

        if (!pending) begin
          assert (int'(visible_slot) < LEVELS && valid[visible_slot] && level[visible_slot] == visible_level);
          for (int s = 0; s < LEVELS; s++) begin
            if (valid[s]) begin
              assert (level[s] <= visible_level);
            end
          end
        end

        if (updated) begin
          assert (int'(update_slot) < LEVELS && valid[update_slot] && level[update_slot] == update_level);
          for (int s = 0; s < LEVELS; s++) begin
            if (valid[s]) begin
              assert (level[s] <= update_level);
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Goal
  // ---------------------------------------------------------------------------
  // A slot qualifies in each lookup in every cycle, so the lookup's default
  // value (vrf_tags.sv, 'if (highest[k])') is never selected.
  always_comb begin
    if (checked) begin
      lookup_sram0: assert (u_bank.u_tags.g_lookup[0].highest != '0);
      lookup_sram1: assert (u_bank.u_tags.g_lookup[1].highest != '0);
    end
  end

  // The assumptions leave room for a restore to a level above 0
  always_comb begin
    restore_reached: cover (checked && u_bank.u_restore.lookup_valid[0] && u_bank.u_tags.lookup_level[0] != '0);
  end

endmodule
