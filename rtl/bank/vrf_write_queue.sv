// ----------------------------------------------------------------------------
// vrf_write_queue.sv  SRAM write queue and initialization
// ----------------------------------------------------------------------------

module vrf_write_queue
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic [WRITE_PORTS-1:0]                  push_valid,
  input  logic [WRITE_PORTS-1:0][ENTRY_BITS-1:0]  push_entry,
  input  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]   push_slot,
  input  logic [WRITE_PORTS-1:0][DATA_WIDTH-1:0]  push_data,

  output logic [1:0]                              sram_wen,
  output logic [1:0][SRAM_ADDR-1:0]               sram_waddr,
  output logic [1:0][DATA_WIDTH-1:0]              sram_wdata,

  output logic                                    empty,
  output logic                                    init_busy
);

  // Checks hold only once a reset has been seen, because a random start
  // state can break them before the pipelined reset arrives.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int RANK_BITS = 2;

  logic [QUEUE_DEPTH-1:0]                        entry_valid;
  logic [QUEUE_DEPTH-1:0]                        entry_sram;
  logic [QUEUE_DEPTH-1:0][SRAM_ADDR-1:0]         entry_addr;
  logic [QUEUE_DEPTH-1:0][DATA_WIDTH-1:0]        entry_data;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]       older;

  logic                                          init_active;
  logic [ENTRY_BITS-2:0]                         init_row;
  logic                                          queue_clk;
  logic                                          queue_en;

  assign empty     = ~(|entry_valid);
  assign init_busy = init_active;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  assign queue_en = (|push_valid) | (|entry_valid) | init_active;

  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (queue_en),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // ---------------------------------------------------------------------------
  // Oldest entry of each SRAM
  // ---------------------------------------------------------------------------
  logic [1:0][QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0]      popped;

  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] younger;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_younger
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair
      assign younger[i][j] = older[j][i];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_head
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic [QUEUE_DEPTH-1:0] same_sram;

      assign same_sram  = entry_valid & (s == 1 ? entry_sram : ~entry_sram);
      assign head[s][i] = same_sram[i] & ~(|(same_sram & younger[i]));
    end
  end

  assign popped = head[0] | head[1];

  // ---------------------------------------------------------------------------
  // SRAM write ports
  // ---------------------------------------------------------------------------
  // After reset the level-0 slot of every entry is written with zero, one
  // row of both SRAMs a cycle.
  for (genvar s = 0; s < 2; s++) begin : g_write
    always_comb begin
      sram_wen[s]   = init_active | (|head[s]);
      sram_waddr[s] = '0;
      sram_wdata[s] = '0;
      if (init_active) begin
        sram_waddr[s] = {init_row, SLOT_BITS'(0)};
      end else begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (head[s][i]) begin
            sram_waddr[s] = entry_addr[i];
            sram_wdata[s] = entry_data[i];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push allocation
  // ---------------------------------------------------------------------------
  // Entries drained at this edge are free for this edge's pushes. Port p
  // takes the free entry whose rank among free entries equals the number of
  // pushing ports below p, so pushes keep port order.
  logic [QUEUE_DEPTH-1:0]                        free;
  logic [QUEUE_DEPTH-1:0][RANK_BITS-1:0]         free_rank;
  logic [WRITE_PORTS-1:0][RANK_BITS-1:0]         push_rank;
  logic [QUEUE_DEPTH-1:0][WRITE_PORTS-1:0]       take;
  logic [QUEUE_DEPTH-1:0]                        fresh;
  logic [QUEUE_DEPTH-1:0][RANK_BITS-1:0]         fresh_port;

  assign free = ~entry_valid | popped;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      free_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        free_rank[i] = free_rank[i] + RANK_BITS'(free[j]);
      end
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      push_rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        push_rank[p] = push_rank[p] + RANK_BITS'(push_valid[q]);
      end
    end
  end

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]        fresh_entry;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]         fresh_slot;
  logic [QUEUE_DEPTH-1:0][DATA_WIDTH-1:0]        fresh_data;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_take
    for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_port
      assign take[i][p] = free[i] & push_valid[p] & (free_rank[i] == push_rank[p]);
    end

    // One-hot select, so the data path is a plain AND-OR
    always_comb begin
      fresh[i]       = |take[i];
      fresh_port[i]  = '0;
      fresh_entry[i] = '0;
      fresh_slot[i]  = '0;
      fresh_data[i]  = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        if (take[i][p]) begin
          fresh_port[i] = RANK_BITS'(p);
        end
        fresh_entry[i] = fresh_entry[i] | (push_entry[p] & {ENTRY_BITS{take[i][p]}});
        fresh_slot[i]  = fresh_slot[i] | (push_slot[p] & {SLOT_BITS{take[i][p]}});
        fresh_data[i]  = fresh_data[i] | (push_data[p] & {DATA_WIDTH{take[i][p]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= fresh | (entry_valid & ~popped);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic                  payload_sram;
    logic [SRAM_ADDR-1:0]  payload_addr;
    logic [DATA_WIDTH-1:0] payload_data;

    // Each entry's payload has its own gate, so that the allocation result
    // drives one gate enable instead of a hold multiplexer on every bit.
    vrf_clock_gate u_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (fresh[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload_sram <= fresh_entry[i][0];
      payload_addr <= {fresh_entry[i][ENTRY_BITS-1:1], fresh_slot[i]};
      payload_data <= fresh_data[i];
    end

    assign entry_sram[i] = payload_sram;
    assign entry_addr[i] = payload_addr;
    assign entry_data[i] = payload_data;

    // Age order. Entries that stay are older than new ones, and new ones
    // are ordered by port.
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_age
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        always_ff @(posedge queue_clk) begin
          if (fresh[i] && fresh[j]) begin
            older[i][j] <= fresh_port[i] < fresh_port[j];
          end else if (fresh[i]) begin
            older[i][j] <= 1'b0;
          end else if (fresh[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row    <= init_row + 1'b1;
      init_active <= init_row != '1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [RANK_BITS:0]     held;
  logic [RANK_BITS:0]     drained;
  logic [RANK_BITS:0]     pushed;
  logic [WRITE_PORTS-1:0] placed;

  for (genvar p = 0; p < WRITE_PORTS; p++) begin : g_placed
    logic [QUEUE_DEPTH-1:0] taker;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      assign taker[i] = take[i][p];
    end

    assign placed[p] = |taker;
  end

  always_comb begin
    held    = '0;
    drained = '0;
    pushed  = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held    = held + (RANK_BITS+1)'(entry_valid[i]);
      drained = drained + (RANK_BITS+1)'(popped[i]);
    end
    for (int p = 0; p < WRITE_PORTS; p++) begin
      pushed = pushed + (RANK_BITS+1)'(push_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (held - drained + pushed <= (RANK_BITS+1)'(QUEUE_DEPTH));
      assert ((push_valid & ~placed) == '0);
      if (init_active) begin
        assert (push_valid == '0);
      end
    end
  end

endmodule
