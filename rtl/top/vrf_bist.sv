// ----------------------------------------------------------------------------
// vrf_bist.sv  Memory BIST sequencer and signature check
// ----------------------------------------------------------------------------

module vrf_bist
  import vrf_pkg::*;
  import vrf_bist_golden_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_reset,
  input  logic                                   core_ready,
  input  logic                                   scan_en,

  input  logic                                   bist_start,
  input  logic                                   bist_request,
  input  logic [BANKS-1:0]                       bank_busy,
  input  logic                                   queues_empty,
  input  logic [BANKS-1:0][1:0][DATA_WIDTH-1:0]  bank_signature,

  output logic                                   bc_bist_en,
  output logic                                   bc_bist_we,
  output logic                                   bc_bist_re,
  output logic [SRAM_ADDR-1:0]                   bc_bist_addr,
  output logic                                   bist_write,
  output logic [DATA_WIDTH-1:0]                  bist_word,

  output logic                                   bist_hold,
  output logic                                   bist_running,
  output logic                                   bist_done,
  output logic                                   bist_pass,
  output logic [DATA_WIDTH-1:0]                  signature,
  output logic [2*BANKS-1:0]                     fail_map
);

  localparam logic [DATA_WIDTH-1:0] SEED = 64'h0123_4567_89AB_CDEF;

  // Consecutive idle cycles before the run takes the SRAMs. An abort shows
  // bk_busy three edges after it is accepted and the flow-control copy runs
  // two edges ahead of the bank queues, so six covers both.
  localparam int WAIT_CYCLES = 6;

  // Cycles from the last read strobe to the signature check. After the top
  // register the strobe passes the bank edge register, the SRAM read, the
  // MISR and the bank read output register, so the last MISR is sampled on
  // the fifth edge after the strobe leaves the top.
  localparam int FLUSH_CYCLES = 5;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    WRITE_TRUE,
    READ_TRUE,
    WRITE_COMPLEMENT,
    READ_COMPLEMENT,
    FLUSH,
    DONE
  } phase_t;

  phase_t                   phase;
  phase_t                   phase_next;
  logic [SRAM_ADDR-1:0]     index;
  logic                     last_index;
  logic [DATA_WIDTH-1:0]    lfsr;
  logic [DATA_WIDTH-1:0]    lfsr_step;

  logic                     start_level;
  logic                     start_previous;
  logic                     start_now;
  logic                     active;
  logic                     idle_banks;
  logic                     bist_read;
  logic                     bist_clk;
  logic [2*BANKS-1:0]       mismatch;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // The synchronizer and edge detector run through reset, so a pin held high
  // over a reset is not taken as a rising edge afterwards.
  vrf_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_start),
    .q     (start_level)
  );

  always_ff @(posedge clk) begin
    start_previous <= start_level;
  end

  assign start_now = ((start_level & ~start_previous) | bist_request) & core_ready & (phase == IDLE);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  assign active      = (phase != IDLE) & (phase != DONE);
  assign idle_banks  = (bank_busy == '0) & queues_empty;
  assign last_index  = (index == '1);
  assign bist_write  = (phase == WRITE_TRUE) | (phase == WRITE_COMPLEMENT);
  assign bist_read   = (phase == READ_TRUE) | (phase == READ_COMPLEMENT);
  assign bist_word   = (phase == WRITE_COMPLEMENT) ? ~lfsr : lfsr;
  assign lfsr_step   = {lfsr[62:0], lfsr[63] ^ lfsr[3] ^ lfsr[2] ^ lfsr[0]};

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start_now) begin
          phase_next = WAIT;
        end
      end
      WAIT: begin
        if (idle_banks && index == SRAM_ADDR'(WAIT_CYCLES - 1)) begin
          phase_next = WRITE_TRUE;
        end
      end
      WRITE_TRUE: begin
        if (last_index) begin
          phase_next = READ_TRUE;
        end
      end
      READ_TRUE: begin
        if (last_index) begin
          phase_next = WRITE_COMPLEMENT;
        end
      end
      WRITE_COMPLEMENT: begin
        if (last_index) begin
          phase_next = READ_COMPLEMENT;
        end
      end
      READ_COMPLEMENT: begin
        if (last_index) begin
          phase_next = FLUSH;
        end
      end
      FLUSH: begin
        if (index == SRAM_ADDR'(FLUSH_CYCLES - 1)) begin
          phase_next = DONE;
        end
      end
      default: begin
        phase_next = phase;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Signature check
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_sram
      assign mismatch[2*b+s] = (bank_signature[b][s] != GOLDEN_SIGNATURE);
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  vrf_clock_gate u_gate (
    .clk     (clk),
    .rst     (core_reset),
    .en      (start_now | active),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (core_reset) begin
      phase        <= IDLE;
      index        <= '0;
      lfsr         <= SEED;
      bc_bist_en   <= 1'b0;
      bc_bist_we   <= 1'b0;
      bc_bist_re   <= 1'b0;
      bc_bist_addr <= '0;
      bist_pass    <= 1'b0;
      signature    <= '0;
      fail_map     <= '0;
    end else begin
      phase        <= phase_next;
      bc_bist_en   <= (phase_next != IDLE) & (phase_next != WAIT) & (phase_next != DONE);
      bc_bist_we   <= bist_write;
      bc_bist_re   <= bist_read;
      bc_bist_addr <= index;

      if (phase_next != phase) begin
        index <= '0;
      end else if (phase == WAIT && !idle_banks) begin
        index <= '0;
      end else begin
        index <= index + 1'b1;
      end

      if (bist_write) begin
        lfsr <= lfsr_step;
      end
      if (phase == READ_TRUE && last_index) begin
        lfsr <= SEED;
      end

      if (phase == FLUSH && phase_next == DONE) begin
        bist_pass <= (mismatch == '0);
        signature <= bank_signature[0][0];
        fail_map  <= mismatch;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign bist_hold    = start_now | (phase != IDLE);
  assign bist_running = active;
  assign bist_done    = (phase == DONE);

endmodule
