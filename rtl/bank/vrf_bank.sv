// ----------------------------------------------------------------------------
// vrf_bank.sv  Register file bank partition
// ----------------------------------------------------------------------------

module vrf_bank
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SCAN_CHAINS-1:0]                  scan_in,
  output logic [SCAN_CHAINS-1:0]                  scan_out,

  input  logic                                    bc_wake,
  input  logic [READ_PORTS-1:0]                   bc_rd_valid,
  input  logic [READ_PORTS*ENTRY_BITS-1:0]        bc_rd_entry,
  input  logic [WRITE_PORTS-1:0]                  bc_wr_valid,
  input  logic [WRITE_PORTS*ENTRY_BITS-1:0]       bc_wr_entry,
  input  logic [WRITE_PORTS*DATA_WIDTH-1:0]       bc_wr_data,
  input  logic [LEVEL_BITS-1:0]                   bc_depth,
  input  logic                                    bc_commit,
  input  logic                                    bc_abort,
  input  logic [7:0]                              bc_mask,
  input  logic                                    bc_bist_en,
  input  logic                                    bc_bist_we,
  input  logic                                    bc_bist_re,
  input  logic [SRAM_ADDR-1:0]                    bc_bist_addr,

  output logic [READ_PORTS*DATA_WIDTH-1:0]        bk_rd_data,
  output logic                                    bk_busy
);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, so the ports only reserve pins here.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Edge registers for valids and commands, free running
  // ---------------------------------------------------------------------------
  logic [READ_PORTS-1:0]  rd_valid;
  logic [WRITE_PORTS-1:0] wr_valid;
  logic [LEVEL_BITS-1:0]  depth;
  logic                   commit_valid;
  logic                   abort_valid;
  logic [7:0]             mask;
  logic                   bist_en;
  logic                   bist_we;
  logic                   bist_re;
  logic [READ_PORTS-1:0]  rd_valid_prev;
  logic                   bist_en_prev;
  logic                   bist_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid      <= '0;
      wr_valid      <= '0;
      depth         <= '0;
      commit_valid  <= 1'b0;
      abort_valid   <= 1'b0;
      mask          <= '0;
      bist_en       <= 1'b0;
      bist_we       <= 1'b0;
      bist_re       <= 1'b0;
      rd_valid_prev <= '0;
      bist_en_prev  <= 1'b0;
      bist_capture  <= 1'b0;
    end else begin
      rd_valid      <= bc_rd_valid;
      wr_valid      <= bc_wr_valid;
      depth         <= bc_depth;
      commit_valid  <= bc_commit;
      abort_valid   <= bc_abort;
      mask          <= bc_mask;
      bist_en       <= bc_bist_en;
      bist_we       <= bc_bist_we;
      bist_re       <= bc_bist_re;
      rd_valid_prev <= rd_valid;
      bist_en_prev  <= bist_en;
      bist_capture  <= bist_re;
    end
  end

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------
  logic root_clk;
  logic local_busy;
  logic root_en;
  logic init_busy;
  logic queue_busy;
  logic restore_busy;

  assign local_busy = init_busy
                    | (|rd_valid)
                    | (|wr_valid)
                    | (|rd_valid_prev)
                    | commit_valid
                    | abort_valid
                    | queue_busy
                    | restore_busy
                    | bist_en
                    | bist_en_prev;

  // bc_wake is taken straight from the spine because it must open the root
  // for the edge in which this cycle's requests are registered.
  assign root_en = bc_wake | local_busy;

  vrf_clock_gate u_gate_root (
    .clk     (clk),
    .rst     (rst),
    .en      (root_en),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  // ---------------------------------------------------------------------------
  // Edge registers for addresses and data
  // ---------------------------------------------------------------------------
  logic                                   edge_clk;
  logic                                   edge_en;
  logic [READ_PORTS-1:0][ENTRY_BITS-1:0]  rd_entry;
  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0] wr_entry;
  logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0] wr_data;
  logic [SRAM_ADDR-1:0]                   bist_addr;

  assign edge_en = (|bc_rd_valid) | (|bc_wr_valid) | bc_bist_we | bc_bist_re;

  vrf_clock_gate u_gate_edge (
    .clk     (root_clk),
    .rst     (rst),
    .en      (edge_en),
    .scan_en (scan_en),
    .gclk    (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    rd_entry  <= bc_rd_entry;
    wr_entry  <= bc_wr_entry;
    wr_data   <= bc_wr_data;
    bist_addr <= bc_bist_addr;
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0] wr_slot;
  logic [ENTRIES-1:0]                    restore_needed;
  logic [ENTRIES-1:0]                    restore_taken;
  logic [1:0]                            lookup_valid;
  logic [1:0][ENTRY_BITS-2:0]            lookup_row;
  logic [1:0][SLOT_BITS-1:0]             lookup_slot;
  logic [1:0][LEVEL_BITS-1:0]            lookup_level;
  logic [1:0]                            update_valid;
  logic [1:0][ENTRY_BITS-2:0]            update_row;
  logic [1:0][SLOT_BITS-1:0]             update_slot;
  logic [1:0][LEVEL_BITS-1:0]            update_level;

  vrf_tags u_tags (
    .clk            (root_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_entry       (wr_entry),
    .depth          (depth),
    .commit_valid   (commit_valid),
    .abort_valid    (abort_valid),
    .mask           (mask),
    .wr_slot        (wr_slot),
    .restore_needed (restore_needed),
    .restore_taken  (restore_taken),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_slot    (lookup_slot),
    .lookup_level   (lookup_level),
    .update_valid   (update_valid),
    .update_row     (update_row),
    .update_slot    (update_slot),
    .update_level   (update_level)
  );

  // ---------------------------------------------------------------------------
  // Visible registers
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0][DATA_WIDTH-1:0] visible;
  logic [1:0]                         load_valid;
  logic [1:0][ENTRY_BITS-2:0]         load_row;
  logic [1:0][DATA_WIDTH-1:0]         sram_rdata;

  vrf_visible u_visible (
    .clk           (root_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_entry      (wr_entry),
    .wr_data       (wr_data),
    .restore_valid (load_valid),
    .restore_row   (load_row),
    .restore_data  (sram_rdata),
    .visible       (visible)
  );

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  logic [1:0][DATA_WIDTH-1:0] signature;

  vrf_read u_read (
    .clk           (root_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_valid_prev (rd_valid_prev),
    .rd_entry      (rd_entry),
    .visible       (visible),
    .bist_en       (bist_en),
    .bist_en_prev  (bist_en_prev),
    .signature     (signature),
    .rd_data       (bk_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Write queue and initialization
  // ---------------------------------------------------------------------------
  logic [1:0]                 sram_wen;
  logic [1:0][SRAM_ADDR-1:0]  sram_waddr;
  logic [1:0][DATA_WIDTH-1:0] sram_wdata;
  logic                       queue_empty;

  vrf_write_queue u_queue (
    .clk         (root_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (wr_valid),
    .push_entry  (wr_entry),
    .push_slot   (wr_slot),
    .push_data   (wr_data),
    .sram_wen    (sram_wen),
    .sram_waddr  (sram_waddr),
    .sram_wdata  (sram_wdata),
    .empty       (queue_empty),
    .init_busy   (init_busy)
  );

  assign queue_busy = ~queue_empty;

  // ---------------------------------------------------------------------------
  // Restore engine
  // ---------------------------------------------------------------------------
  logic [1:0]                sram_ren;
  logic [1:0][SRAM_ADDR-1:0] sram_raddr;

  vrf_restore u_restore (
    .clk            (root_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .restore_needed (restore_needed),
    .queue_empty    (queue_empty),
    .restore_taken  (restore_taken),
    .lookup_valid   (lookup_valid),
    .lookup_row     (lookup_row),
    .lookup_slot    (lookup_slot),
    .lookup_level   (lookup_level),
    .update_valid   (update_valid),
    .update_row     (update_row),
    .update_slot    (update_slot),
    .update_level   (update_level),
    .sram_ren       (sram_ren),
    .sram_raddr     (sram_raddr),
    .load_valid     (load_valid),
    .load_row       (load_row),
    .busy           (restore_busy)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_sram
    vrf_sram u_sram (
      .clk        (root_clk),
      .write_en   (sram_wen[s]),
      .write_addr (sram_waddr[s]),
      .write_data (sram_wdata[s]),
      .read_en    (sram_ren[s]),
      .read_addr  (sram_raddr[s]),
      .read_data  (sram_rdata[s]),
      .bist_en    (bist_en),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_data  (wr_data[0])
    );
  end

  // ---------------------------------------------------------------------------
  // BIST signatures
  // ---------------------------------------------------------------------------
  vrf_bank_bist u_bist (
    .clk          (root_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bist_en      (bist_en),
    .bist_en_prev (bist_en_prev),
    .capture      (bist_capture),
    .read_data    (sram_rdata),
    .signature    (signature)
  );

  // ---------------------------------------------------------------------------
  // Busy flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bk_busy <= 1'b1;
    end else begin
      bk_busy <= init_busy | abort_valid | restore_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Checks hold only once a reset has been seen, because a random start
  // state can break them before the pipelined reset arrives.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && bk_busy) begin
      assert (rd_valid == '0 && wr_valid == '0 && !commit_valid && !abort_valid);
    end
  end

endmodule
