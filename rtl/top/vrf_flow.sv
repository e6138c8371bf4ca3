// ----------------------------------------------------------------------------
// vrf_flow.sv  Write-queue occupancy copy and flow control
// ----------------------------------------------------------------------------

module vrf_flow
  import vrf_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  input  logic [WRITE_PORTS-1:0]             write_accept,
  input  logic [WRITE_PORTS*ADDR_BITS-1:0]   wr_addr,

  output logic                               flow_ok,
  output logic                               queues_empty
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0][1:0][COUNT_BITS-1:0] count;
  logic [BANKS-1:0][1:0][COUNT_BITS-1:0] count_next;
  logic [BANKS-1:0]                      bank_ok;
  logic [BANKS-1:0]                      bank_empty;

  // ---------------------------------------------------------------------------
  // Occupancy after this cycle's drain and pushes
  // ---------------------------------------------------------------------------
  // Each SRAM of a bank drains one entry a cycle while it has one, and the
  // writes accepted now are pushed after the drain. The bank applies the same
  // rule two edges later, so the copy is exact. Every accepted write counts,
  // also one that a same-cycle abort discards and each of several writes to
  // one register, because the bank pushes an entry for each of them.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0][COUNT_BITS-1:0] drained;
    logic [1:0][COUNT_BITS-1:0] pushes;
    logic [1:0][COUNT_BITS-1:0] after_next_drain;

    for (genvar s = 0; s < 2; s++) begin : g_sram
      always_comb begin
        pushes[s] = '0;
        for (int p = 0; p < WRITE_PORTS; p++) begin
          if (write_accept[p]
              && wr_addr[p*ADDR_BITS +: BANK_BITS] == b[BANK_BITS-1:0]
              && wr_addr[p*ADDR_BITS+BANK_BITS] == s[0]) begin
            pushes[s] = pushes[s] + 1'b1;
          end
        end
      end

      assign drained[s]          = (count[b][s] != '0) ? count[b][s] - 1'b1 : count[b][s];
      assign count_next[b][s]    = drained[s] + pushes[s];
      assign after_next_drain[s] = (count_next[b][s] != '0) ? count_next[b][s] - 1'b1 : count_next[b][s];
    end

    // Room for three more writes after the next drain
    assign bank_ok[b]    = (after_next_drain[0] + after_next_drain[1]) <= COUNT_BITS'(QUEUE_DEPTH - WRITE_PORTS);
    assign bank_empty[b] = (count[b] == '0);
  end

  assign flow_ok      = &bank_ok;
  assign queues_empty = &bank_empty;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (int'(count_next[b][0]) + int'(count_next[b][1]) <= QUEUE_DEPTH);
      end
    end
  end

endmodule
