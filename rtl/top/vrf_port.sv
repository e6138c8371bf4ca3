// ----------------------------------------------------------------------------
// vrf_port.sv  Core port registers and nesting control
// ----------------------------------------------------------------------------

module vrf_port
  import vrf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      core_reset,
  input  logic                                      scan_en,

  // ---------------------------------------------------------------------------
  // Core interface
  // ---------------------------------------------------------------------------
  input  logic [READ_PORTS-1:0]                     rd_valid,
  input  logic [READ_PORTS*ADDR_BITS-1:0]           rd_addr,
  input  logic [WRITE_PORTS-1:0]                    wr_valid,
  input  logic [WRITE_PORTS*ADDR_BITS-1:0]          wr_addr,
  input  logic [WRITE_PORTS*DATA_WIDTH-1:0]         wr_data,
  input  logic                                      nest_open,
  input  logic                                      nest_commit,
  input  logic                                      nest_abort,
  input  logic [LEVEL_BITS-1:0]                     nest_level,

  output logic                                      rf_ready,
  output logic [LEVEL_BITS-1:0]                     rf_depth,
  output logic                                      rf_error,

  // ---------------------------------------------------------------------------
  // Block state
  // ---------------------------------------------------------------------------
  input  logic                                      core_ready,
  input  logic [BANKS-1:0]                          bank_busy,
  input  logic                                      flow_ok,
  input  logic                                      bist_hold,
  input  logic                                      bist_enable,
  input  logic                                      bist_write,
  input  logic [DATA_WIDTH-1:0]                     bist_word,

  output logic [WRITE_PORTS-1:0]                    write_accept,
  output logic [READ_PORTS-1:0]                     read_issued,
  output logic [3:0]                                refused,

  // ---------------------------------------------------------------------------
  // Broadcast to the banks
  // ---------------------------------------------------------------------------
  output logic [BANKS-1:0]                          bc_wake,
  output logic [BANKS-1:0][READ_PORTS-1:0]          bc_rd_valid,
  output logic [READ_PORTS-1:0][ENTRY_BITS-1:0]     bc_rd_entry,
  output logic [BANKS-1:0][WRITE_PORTS-1:0]         bc_wr_valid,
  output logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0]    bc_wr_entry,
  output logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0]    bc_wr_data,
  output logic [LEVEL_BITS-1:0]                     bc_depth,
  output logic                                      bc_commit,
  output logic                                      bc_abort,
  output logic [(1<<LEVEL_BITS)-1:0]                bc_mask
);

  localparam int MASK_BITS = 1 << LEVEL_BITS;

  // Edges after an accepted abort before bk_busy can be seen at the top:
  // top register (1), bank edge register (2), tag update and busy flag (3).
  // rf_ready is forced low at edge 1 by the abort itself and at edges 2 and 3
  // by this count, then follows bk_busy.
  localparam int ABORT_HOLD = 2;

  logic [READ_PORTS-1:0]                    read_accept;
  logic [BANKS-1:0][READ_PORTS-1:0]         read_hit;
  logic [BANKS-1:0][WRITE_PORTS-1:0]        write_hit;
  logic [BANKS-1:0]                         wake_next;

  logic                                     several;
  logic                                     open_ok;
  logic                                     commit_ok;
  logic                                     abort_ok;
  logic                                     level_in_range;
  logic [3:0]                               refused_next;
  logic [LEVEL_BITS-1:0]                    depth;
  logic [LEVEL_BITS-1:0]                    depth_next;
  logic [MASK_BITS-1:0]                     mask_next;
  logic [$clog2(ABORT_HOLD+1)-1:0]          abort_count;
  logic                                     ready_next;

  logic                                     read_clk;
  logic [WRITE_PORTS-1:0]                   write_clk;
  logic [WRITE_PORTS-1:0]                   write_load;
  logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0]   write_word;

  // ---------------------------------------------------------------------------
  // Acceptance and bank decode
  // ---------------------------------------------------------------------------
  assign read_accept  = rd_valid & {READ_PORTS{rf_ready}};
  assign write_accept = wr_valid & {WRITE_PORTS{rf_ready}};

  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
      assign read_hit[b][p] = read_accept[p] & (rd_addr[p*ADDR_BITS +: BANK_BITS] == b[BANK_BITS-1:0]);
    end

    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_write
      assign write_hit[b][p] = write_accept[p] & (wr_addr[p*ADDR_BITS +: BANK_BITS] == b[BANK_BITS-1:0]);
    end

    assign wake_next[b] = (|read_hit[b]) | (|write_hit[b]) | commit_ok | abort_ok | ~core_ready | bist_enable;
  end

  // ---------------------------------------------------------------------------
  // Nesting commands
  // ---------------------------------------------------------------------------
  assign several        = (nest_open & nest_commit) | (nest_open & nest_abort) | (nest_commit & nest_abort);
  assign level_in_range = (nest_level != '0) & (nest_level <= depth);

  assign open_ok   = rf_ready & nest_open & ~several & (depth != LEVEL_BITS'(LEVELS - 1));
  assign commit_ok = rf_ready & nest_commit & ~several & (depth != '0);
  assign abort_ok  = rf_ready & nest_abort & ~several & level_in_range;

  assign refused_next[0] = rf_ready & nest_open & ~several & ~open_ok;
  assign refused_next[1] = rf_ready & nest_commit & ~several & ~commit_ok;
  assign refused_next[2] = rf_ready & nest_abort & ~several & ~abort_ok;
  assign refused_next[3] = rf_ready & several;

  always_comb begin
    depth_next = depth;
    mask_next  = '0;
    if (open_ok) begin
      depth_next = depth + 1'b1;
    end
    if (commit_ok) begin
      depth_next = depth - 1'b1;
      mask_next  = MASK_BITS'(1) << depth;
    end
    if (abort_ok) begin
      depth_next = nest_level - 1'b1;
      mask_next  = {MASK_BITS{1'b1}} << nest_level;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  assign ready_next = core_ready & ~abort_ok & (abort_count == '0) & (bank_busy == '0) & flow_ok & ~bist_hold;

  // ---------------------------------------------------------------------------
  // Free-running registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rf_ready    <= 1'b0;
      rf_error    <= 1'b0;
      refused     <= '0;
      depth       <= '0;
      abort_count <= '0;
      read_issued <= '0;
      bc_rd_valid <= '0;
      bc_wr_valid <= '0;
      bc_depth    <= '0;
      bc_commit   <= 1'b0;
      bc_abort    <= 1'b0;
      bc_mask     <= '0;
    end else begin
      rf_ready    <= ready_next;
      rf_error    <= |refused_next;
      refused     <= refused_next;
      depth       <= depth_next;
      read_issued <= read_accept;
      bc_rd_valid <= read_hit;
      bc_wr_valid <= write_hit;
      bc_depth    <= depth;
      bc_commit   <= commit_ok;
      bc_abort    <= abort_ok;
      bc_mask     <= mask_next;
      if (abort_ok) begin
        abort_count <= ABORT_HOLD[$bits(abort_count)-1:0];
      end else if (abort_count != '0) begin
        abort_count <= abort_count - 1'b1;
      end
    end
  end

  // Wake is high through reset and initialization so that every bank root
  // gate stays open until the banks have cleared themselves.
  always_ff @(posedge clk) begin
    bc_wake <= wake_next | {BANKS{core_reset}};
  end

  assign rf_depth = depth;

  // ---------------------------------------------------------------------------
  // Read entries
  // ---------------------------------------------------------------------------
  vrf_clock_gate u_read_gate (
    .clk     (clk),
    .rst     (core_reset),
    .en      (|rd_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int p = 0; p < READ_PORTS; p++) begin
      bc_rd_entry[p] <= rd_addr[p*ADDR_BITS+BANK_BITS +: ENTRY_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Write entries and data
  // ---------------------------------------------------------------------------
  // Lane 0 carries the BIST pattern while BIST owns the banks.
  for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_write_lane
    if (p == 0) begin : g_bist
      assign write_load[p] = wr_valid[p] | bist_write;
      assign write_word[p] = bist_enable ? bist_word : wr_data[p*DATA_WIDTH +: DATA_WIDTH];
    end else begin : g_core
      assign write_load[p] = wr_valid[p];
      assign write_word[p] = wr_data[p*DATA_WIDTH +: DATA_WIDTH];
    end

    vrf_clock_gate u_write_gate (
      .clk     (clk),
      .rst     (core_reset),
      .en      (write_load[p]),
      .scan_en (scan_en),
      .gclk    (write_clk[p])
    );

    logic [ENTRY_BITS-1:0] entry;
    logic [DATA_WIDTH-1:0] data;

    always_ff @(posedge write_clk[p]) begin
      entry <= wr_addr[p*ADDR_BITS+BANK_BITS +: ENTRY_BITS];
      data  <= write_word[p];
    end

    assign bc_wr_entry[p] = entry;
    assign bc_wr_data[p]  = data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(open_ok & commit_ok) && !(open_ok & abort_ok) && !(commit_ok & abort_ok));
      assert (int'(depth) < LEVELS);
    end
  end

endmodule
