// ----------------------------------------------------------------------------
// vrf_tb.sv  Self-checking testbench of vrf_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vrf_tb;

  import vrf_pkg::LEVELS;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int REGISTERS      = 128;
  localparam int BANK_COUNT     = 8;
  localparam int READ_COUNT     = 6;
  localparam int WRITE_COUNT    = 3;
  localparam int READ_LATENCY   = 4;
  localparam int QUEUE_ENTRIES  = 4;

  localparam int RESET_CYCLES   = 4;
  localparam int ARESET_CYCLES  = 2;
  localparam int READY_LIMIT    = 64;
  localparam int RESTORE_LIMIT  = 64;
  localparam int BIST_LIMIT     = 1500;
  localparam int AXI_LIMIT      = 200;
  localparam int ERROR_LIMIT    = 20;

  // The aclk side learns of a clk domain reset from the ready status, within the
  // minimum reset length, so the AXI ready outputs are judged after two aclk edges.
  localparam int AXI_RESET_LAG  = 2;

  localparam logic [63:0] BIST_SEED = 64'h0123_4567_89AB_CDEF;

  // ==========================================================================
  // AXI register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR     = 8'h0C;
  localparam logic [7:0] ADDRESS_SIGNATURE = 8'h10;
  localparam logic [7:0] ADDRESS_SIG_HIGH  = 8'h14;
  localparam logic [7:0] ADDRESS_FAIL      = 8'h18;
  localparam logic [7:0] ADDRESS_CONFIG    = 8'h1C;

  localparam logic [31:0] ID_VALUE         = 32'h5652_4601;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  high_ns;
  real  low_ns;
  real  drive_ns;
  real  reset_ns;
  logic clock_set = 1'b0;

  logic clk;
  logic aclk;

  initial begin
    clk       = 1'b0;
    aclk      = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns   = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns    = period_ns - high_ns;
    drive_ns  = period_ns / 8.0;
    reset_ns  = period_ns / 16.0;
    clock_set = 1'b1;

    // aclk toggles on every clk rise, so its rising edges fall on every second clk rise
    forever begin
      #(low_ns);
      clk  = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic           rst_n;
  logic           aresetn;
  logic [5:0]     rd_valid;
  logic [41:0]    rd_addr;
  logic [2:0]     wr_valid;
  logic [20:0]    wr_addr;
  logic [191:0]   wr_data;
  logic           nest_open;
  logic           nest_commit;
  logic           nest_abort;
  logic [2:0]     nest_level;
  logic [383:0]   rd_data;
  logic           rf_ready;
  logic [2:0]     rf_depth;
  logic           rf_error;

  logic           axi_awvalid;
  logic           axi_awready;
  logic [7:0]     axi_awaddr;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [7:0]     axi_araddr;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           scan_en;
  logic           test_mode;
  logic [35:0]    scan_in;
  logic [35:0]    scan_out;
  logic           bist_start;
  logic           bist_pass;

  vrf_top dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .nest_open   (nest_open),
    .nest_commit (nest_commit),
    .nest_abort  (nest_abort),
    .nest_level  (nest_level),
    .rd_data     (rd_data),
    .rf_ready    (rf_ready),
    .rf_depth    (rf_depth),
    .rf_error    (rf_error),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_pass   (bist_pass)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name;
  int    error_count;
  int    cycle_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle_count, message);
    end
    if (error_count == 3 * ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats on every simulator
  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] word;
    word = random_word();
    return int'(word[62:31] % 32'(limit));
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  typedef struct packed {
    logic [5:0]        rd_valid;
    logic [5:0][6:0]   rd_addr;
    logic [2:0]        wr_valid;
    logic [2:0][6:0]   wr_addr;
    logic [2:0][63:0]  wr_data;
    logic              open;
    logic              commit;
    logic              abort;
    logic [2:0]        level;
    logic              vector;
    logic [2:0]        vector_depth;
    logic              vector_error;
    logic [3:0]        vector_cause;
    logic [5:0][63:0]  vector_data;
  } request_t;

  typedef enum int {
    SOURCE_IDLE,
    SOURCE_WORKLOAD,
    SOURCE_THIRD,
    SOURCE_RANDOM,
    SOURCE_FULL,
    SOURCE_SPREAD
  } source_t;

  typedef enum int {
    READY_RESET,
    READY_INIT,
    READY_RUN,
    READY_RESTORE,
    READY_LOCKED
  } ready_state_t;

  request_t     request_queue[$];
  source_t      source;
  int           write_percent;
  int           command_percent;
  int           nest_schedule;

  function automatic logic [6:0] register_address(input int bank, input int entry);
    return 7'(entry * BANK_COUNT + bank);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [63:0]  version [REGISTERS][LEVELS];
  logic         present [REGISTERS][LEVELS];
  int           depth;
  logic         error_next;
  logic [3:0]   error_flags;
  int           queue_count [BANK_COUNT][2];
  logic         flow_ready;
  ready_state_t ready_state;
  logic         reset_held;
  logic         clk_ready_seen;
  logic         bist_armed;
  logic         bist_locked;
  logic         bist_pass_seen;
  logic         clk_busy_history [16];
  int           bist_request_cycle;
  int           bist_earliest;
  int           bist_deadline;
  int           wait_cycles_count;

  // Read pipeline, one slot for each of the last eight cycles
  logic [63:0]  expect_data   [8][READ_COUNT];
  logic         vector_known  [8];
  logic [63:0]  vector_data   [8][READ_COUNT];
  logic         vector_check_next;
  logic [2:0]   vector_depth_next;
  logic         vector_error_next;
  logic [3:0]   vector_cause_sum;

  // Statistics
  longint       accepted_reads;
  longint       accepted_writes;
  longint       accepted_requests;
  int           refused_requests;
  int           restore_count;
  int           restore_cycles;
  int           restore_registers;
  int           init_cycles;
  int           aborts_accepted;
  int           flow_drops;

  // Latency probe
  logic         probe_active;
  int           probe_cycle;
  logic [63:0]  probe_value;
  int           probe_latency;

  function automatic logic [63:0] visible_value(input int index);
    for (int level = LEVELS - 1; level > 0; level--) begin
      if (present[index][level]) begin
        return version[index][level];
      end
    end
    return version[index][0];
  endfunction

  function automatic int visible_level(input int index);
    for (int level = LEVELS - 1; level > 0; level--) begin
      if (present[index][level]) begin
        return level;
      end
    end
    return 0;
  endfunction

  task automatic model_reset();
    for (int index = 0; index < REGISTERS; index++) begin
      for (int level = 0; level < LEVELS; level++) begin
        version[index][level] = '0;
        present[index][level] = (level == 0);
      end
    end
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      queue_count[bank][0] = 0;
      queue_count[bank][1] = 0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      vector_known[slot] = 1'b0;
      for (int port = 0; port < READ_COUNT; port++) begin
        expect_data[slot][port] = '0;
      end
    end
    depth             = 0;
    error_next        = 1'b0;
    flow_ready        = 1'b1;
    vector_check_next = 1'b0;
    probe_active      = 1'b0;
  endtask

  // Refusal cause of a command set at the present depth, 0 when it is taken
  function automatic logic [3:0] command_cause(input request_t request);
    int count;
    count = int'(request.open) + int'(request.commit) + int'(request.abort);
    if (count > 1) begin
      return 4'b1000;
    end
    if (request.open && depth == LEVELS - 1) begin
      return 4'b0001;
    end
    if (request.commit && depth == 0) begin
      return 4'b0010;
    end
    if (request.abort && (depth == 0 || request.level == 0 || int'(request.level) > depth)) begin
      return 4'b0100;
    end
    return 4'b0000;
  endfunction

  // One accepted request set, reads first, then writes, then the command
  task automatic model_accept(input request_t request, input int slot);
    logic [3:0] cause;
    int         bank;
    int         sram;
    int         freed [BANK_COUNT][2];

    for (int port = 0; port < READ_COUNT; port++) begin
      if (request.rd_valid[port]) begin
        expect_data[slot][port] = visible_value(int'(request.rd_addr[port]));
        accepted_reads++;
      end
    end

    for (int port = 0; port < WRITE_COUNT; port++) begin
      if (request.wr_valid[port]) begin
        version[request.wr_addr[port]][depth] = request.wr_data[port];
        present[request.wr_addr[port]][depth] = 1'b1;
        accepted_writes++;
      end
    end

    cause = command_cause(request);
    error_next  = (cause != 0);
    error_flags = error_flags | cause;

    if (cause == 0 && request.open) begin
      depth++;
    end

    if (cause == 0 && request.commit) begin
      for (int index = 0; index < REGISTERS; index++) begin
        if (present[index][depth]) begin
          version[index][depth - 1] = version[index][depth];
          present[index][depth - 1] = 1'b1;
          present[index][depth]     = 1'b0;
        end
      end
      depth--;
    end

    if (cause == 0 && request.abort) begin
      for (bank = 0; bank < BANK_COUNT; bank++) begin
        freed[bank][0] = 0;
        freed[bank][1] = 0;
      end
      for (int index = 0; index < REGISTERS; index++) begin
        if (visible_level(index) >= int'(request.level)) begin
          bank = index % BANK_COUNT;
          sram = (index / BANK_COUNT) % 2;
          freed[bank][sram]++;
        end
        for (int level = int'(request.level); level < LEVELS; level++) begin
          present[index][level] = 1'b0;
        end
      end
      restore_registers = 0;
      for (bank = 0; bank < BANK_COUNT; bank++) begin
        restore_registers += freed[bank][0] + freed[bank][1];
      end
      depth = int'(request.level) - 1;
      aborts_accepted++;
      ready_state       = READY_RESTORE;
      wait_cycles_count = 0;
    end

    if (request.vector) begin
      for (int port = 0; port < READ_COUNT; port++) begin
        vector_data[slot][port] = request.vector_data[port];
        if (!request.rd_valid[port] && request.vector_data[port] != 0) begin
          fail($sformatf("vector expects data on port %0d with no read", port));
        end
        if (request.rd_valid[port] && expect_data[slot][port] != request.vector_data[port]) begin
          fail($sformatf("vector and scoreboard differ on port %0d: %h / %h", port,
                         request.vector_data[port], expect_data[slot][port]));
        end
      end
      vector_known[slot] = 1'b1;
      vector_check_next  = 1'b1;
      vector_depth_next  = request.vector_depth;
      vector_error_next  = request.vector_error;
      vector_cause_sum   = vector_cause_sum | request.vector_cause;
      if (int'(request.vector_depth) != depth || request.vector_error != error_next
          || request.vector_cause != cause) begin
        fail($sformatf("vector and scoreboard differ: depth %0d/%0d error %0d/%0d cause %h/%h",
                       request.vector_depth, depth, request.vector_error, error_next,
                       request.vector_cause, cause));
      end
    end
  endtask

  // Write queue copy, drains before pushes
  task automatic flow_update(input request_t request, input logic accepted);
    int pushes [BANK_COUNT][2];
    int bank;
    int sram;
    int room;

    for (bank = 0; bank < BANK_COUNT; bank++) begin
      pushes[bank][0] = 0;
      pushes[bank][1] = 0;
    end
    if (accepted) begin
      for (int port = 0; port < WRITE_COUNT; port++) begin
        if (request.wr_valid[port]) begin
          bank = int'(request.wr_addr[port][2:0]);
          sram = int'(request.wr_addr[port][3]);
          pushes[bank][sram]++;
        end
      end
    end

    flow_ready = 1'b1;
    for (bank = 0; bank < BANK_COUNT; bank++) begin
      for (sram = 0; sram < 2; sram++) begin
        if (queue_count[bank][sram] > 0) begin
          queue_count[bank][sram]--;
        end
        queue_count[bank][sram] += pushes[bank][sram];
      end
      if (queue_count[bank][0] + queue_count[bank][1] > QUEUE_ENTRIES) begin
        fail($sformatf("bench queue copy of bank %0d holds %0d", bank,
                       queue_count[bank][0] + queue_count[bank][1]));
      end
      room = queue_count[bank][0] + queue_count[bank][1]
           - int'(queue_count[bank][0] > 0) - int'(queue_count[bank][1] > 0);
      if (room + WRITE_COUNT > QUEUE_ENTRIES) begin
        flow_ready = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Request sources
  // ==========================================================================

  function automatic request_t idle_request();
    request_t request;
    request = '0;
    return request;
  endfunction

  // Three writes to three different banks, six reads anywhere
  function automatic request_t workload_request(input int reads, input int writes,
                                                input logic nest);
    request_t request;
    int       first_bank;
    int       step;
    request = '0;
    for (int port = 0; port < reads; port++) begin
      request.rd_valid[port] = 1'b1;
      request.rd_addr[port]  = 7'(random_below(REGISTERS));
    end
    first_bank = random_below(BANK_COUNT);
    step       = 1 + random_below(2);
    for (int port = 0; port < writes; port++) begin
      request.wr_valid[port] = 1'b1;
      request.wr_addr[port]  = register_address((first_bank + step * port) % BANK_COUNT,
                                                random_below(16));
      request.wr_data[port]  = random_word();
    end
    if (nest) begin
      nest_schedule = (nest_schedule + 1) % 48;
      if (nest_schedule % 6 == 0) begin
        request.open   = (nest_schedule < 24);
        request.commit = (nest_schedule >= 24);
      end
    end
    return request;
  endfunction

  // Unconstrained traffic with collisions, refused commands and aborts
  function automatic request_t random_request(input int read_percent, input int writes_percent,
                                              input int commands_percent);
    request_t request;
    int       choice;
    int       bank;
    request = '0;
    bank = random_below(BANK_COUNT);
    for (int port = 0; port < READ_COUNT; port++) begin
      request.rd_addr[port] = 7'(random_below(REGISTERS));
      if (random_below(100) < read_percent) begin
        request.rd_valid[port] = 1'b1;
      end
    end
    for (int port = 0; port < WRITE_COUNT; port++) begin
      request.wr_data[port] = random_word();
      if (random_below(4) == 0) begin
        request.wr_addr[port] = register_address(bank, random_below(16));
      end else begin
        request.wr_addr[port] = 7'(random_below(REGISTERS));
      end
      if (random_below(100) < writes_percent) begin
        request.wr_valid[port] = 1'b1;
      end
    end
    request.level = 3'(random_below(8));
    if (random_below(100) < commands_percent) begin
      choice = random_below(20);
      if (choice < 8) begin
        request.open = 1'b1;
      end else if (choice < 14) begin
        request.commit = 1'b1;
      end else if (choice < 19) begin
        request.abort = 1'b1;
        if (depth > 0 && random_below(4) != 0) begin
          request.level = 3'(1 + random_below(depth));
        end
      end else begin
        request.open   = 1'b1;
        request.commit = random_below(2) == 1;
        request.abort  = !request.commit || random_below(2) == 1;
      end
    end
    return request;
  endfunction

  // ==========================================================================
  // Core port driver and checker
  // ==========================================================================

  function automatic logic request_active(input request_t request);
    return request.rd_valid != 0 || request.wr_valid != 0
        || request.open || request.commit || request.abort;
  endfunction

  task automatic drive_request(input request_t request);
    rd_valid    = request.rd_valid;
    rd_addr     = request.rd_addr;
    wr_valid    = request.wr_valid;
    wr_addr     = request.wr_addr;
    wr_data     = request.wr_data;
    nest_open   = request.open;
    nest_commit = request.commit;
    nest_abort  = request.abort;
    nest_level  = request.level;
  endtask

  task automatic check_outputs(input int slot_read);
    logic [63:0] lane;

    // Read data four cycles after the request
    for (int port = 0; port < READ_COUNT; port++) begin
      lane = rd_data[64 * port +: 64];
      if (lane !== expect_data[slot_read][port]) begin
        fail($sformatf("rd_data port %0d is %h, expected %h", port, lane,
                       expect_data[slot_read][port]));
      end
    end
    if (vector_known[slot_read]) begin
      for (int port = 0; port < READ_COUNT; port++) begin
        lane = rd_data[64 * port +: 64];
        if (lane !== vector_data[slot_read][port]) begin
          fail($sformatf("rd_data port %0d is %h, vector expects %h", port, lane,
                         vector_data[slot_read][port]));
        end
      end
    end

    // Latency probe on port 0
    if (probe_active && rd_data[63:0] === probe_value) begin
      probe_latency = cycle_count - probe_cycle;
      probe_active  = 1'b0;
    end

    // Depth and error one cycle after the command
    if (rf_depth !== 3'(depth)) begin
      fail($sformatf("rf_depth is %0d, expected %0d", rf_depth, depth));
    end
    if (rf_error !== error_next) begin
      fail($sformatf("rf_error is %b, expected %b", rf_error, error_next));
    end
    if (vector_check_next) begin
      if (rf_depth !== vector_depth_next || rf_error !== vector_error_next) begin
        fail($sformatf("vector expects depth %0d error %b, pins show %0d %b",
                       vector_depth_next, vector_error_next, rf_depth, rf_error));
      end
    end
  endtask

  task automatic check_ready();
    case (ready_state)
      READY_INIT: begin
        if (rf_ready === 1'b1) begin
          init_cycles    = wait_cycles_count;
          ready_state    = READY_RUN;
          clk_ready_seen = 1'b1;
        end else if (rf_ready !== 1'b0) begin
          fail("rf_ready unknown after reset");
        end else if (++wait_cycles_count > READY_LIMIT) begin
          fail("rf_ready did not rise after reset");
          wait_cycles_count = 0;
        end
      end

      READY_RUN: begin
        if (bist_armed && rf_ready === 1'b0 && flow_ready) begin
          ready_state = READY_LOCKED;
          bist_locked = 1'b1;
          if (cycle_count < bist_earliest) begin
            fail($sformatf("rf_ready fell %0d cycles before the BIST start allows",
                           bist_earliest - cycle_count));
          end
        end else if (bist_armed && rf_ready === 1'b1 && cycle_count >= bist_deadline) begin
          fail($sformatf("rf_ready still high %0d cycles after the BIST start",
                         cycle_count - bist_deadline + 1));
        end else if (rf_ready !== flow_ready) begin
          fail($sformatf("rf_ready is %b, write queue rule gives %b", rf_ready, flow_ready));
        end
        if (!flow_ready) begin
          flow_drops++;
        end
      end

      READY_RESTORE: begin
        if (rf_ready === 1'b1) begin
          if (wait_cycles_count < 3) begin
            fail($sformatf("rf_ready low for %0d cycles after an accepted abort",
                           wait_cycles_count));
          end
          if (!flow_ready) begin
            fail("rf_ready rose after a restore while the write queue rule holds it low");
          end
          restore_cycles = wait_cycles_count;
          restore_count++;
          ready_state = READY_RUN;
        end else if (rf_ready !== 1'b0) begin
          fail("rf_ready unknown during a restore");
        end else if (++wait_cycles_count > RESTORE_LIMIT) begin
          if (bist_armed) begin
            ready_state = READY_LOCKED;
            bist_locked = 1'b1;
          end else begin
            fail("rf_ready did not rise after an abort");
            wait_cycles_count = 0;
          end
        end
      end

      READY_LOCKED: begin
        if (rf_ready !== 1'b0) begin
          fail("rf_ready rose after a BIST start without rst_n");
        end
      end

      default: ;
    endcase
  endtask

  // A BIST run writes and reads 64 words twice, so bist_pass cannot rise sooner
  task automatic check_bist_pass();
    if (bist_pass === 1'b1
        && (ready_state != READY_LOCKED || cycle_count - bist_request_cycle < 4 * 64)) begin
      fail($sformatf("bist_pass high %0d cycles after the BIST start",
                     cycle_count - bist_request_cycle));
    end
    if (bist_pass !== 1'b1 && bist_pass_seen) begin
      fail("bist_pass fell without rst_n");
    end
    if (bist_pass !== 1'b0 && bist_pass !== 1'b1) begin
      fail("bist_pass unknown after reset");
    end
    bist_pass_seen = (bist_pass === 1'b1);
  endtask

  task automatic core_cycle();
    request_t request;
    logic     ready_seen;
    logic     from_queue;
    int       slot_now;
    int       slot_read;

    cycle_count++;
    slot_now  = cycle_count % 8;
    slot_read = (cycle_count - READ_LATENCY) % 8;

    // Reset
    if (rst_n !== 1'b1) begin
      if (reset_held) begin
        if (rf_ready !== 1'b0 || rf_depth !== 3'd0 || rf_error !== 1'b0 || rd_data !== '0) begin
          fail($sformatf("rf_ready %b rf_depth %0d rf_error %b rd_data %0s during rst_n",
                         rf_ready, rf_depth, rf_error, rd_data === '0 ? "zero" : "not zero"));
        end
      end
      if (reset_held && bist_pass !== 1'b0) begin
        fail("bist_pass high during rst_n");
      end
      clk_busy_history[cycle_count % 16] = 1'b1;
      reset_held     = 1'b1;
      clk_ready_seen = 1'b0;
      bist_locked    = 1'b0;
      bist_pass_seen = 1'b0;
      bist_deadline  = 1 << 30;
      ready_state    = READY_RESET;
      model_reset();
      request_queue.delete();
      drive_request(idle_request());
      return;
    end
    if (reset_held) begin
      reset_held        = 1'b0;
      ready_state       = READY_INIT;
      wait_cycles_count = 0;
    end

    // Outputs of this cycle
    check_outputs(slot_read);
    check_ready();
    check_bist_pass();
    clk_busy_history[cycle_count % 16] = (ready_state == READY_INIT);
    ready_seen = (rf_ready === 1'b1);

    // Next request, a queued one is held until it is accepted
    from_queue = request_queue.size() > 0;
    if (from_queue) begin
      request = request_queue[0];
    end else begin
      case (source)
        SOURCE_WORKLOAD: request = workload_request(READ_COUNT, WRITE_COUNT, 1'b1);
        SOURCE_THIRD:    request = workload_request(2, 1, 1'b0);
        SOURCE_RANDOM:   request = random_request(60, write_percent, command_percent);
        SOURCE_FULL:     request = random_request(100, 100, 0);
        SOURCE_SPREAD:   request = workload_request(READ_COUNT, WRITE_COUNT, 1'b0);
        default:         request = idle_request();
      endcase
    end
    drive_request(request);

    // Scoreboard
    vector_known[slot_now] = 1'b0;
    vector_check_next      = 1'b0;
    for (int port = 0; port < READ_COUNT; port++) begin
      expect_data[slot_now][port] = '0;
    end
    if (from_queue && (ready_seen || !request_active(request))) begin
      void'(request_queue.pop_front());
    end
    if (ready_seen) begin
      accepted_requests++;
      model_accept(request, slot_now);
    end else begin
      error_next = 1'b0;
      if (request_active(request)) begin
        refused_requests++;
      end
    end
    flow_update(request, ready_seen);
  endtask

  initial begin : core_port
    wait (clock_set);
    forever begin
      @(posedge clk);
      #(drive_ns);
      core_cycle();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int RULE_EITHER = 0;
  localparam int RULE_OKAY   = 1;
  localparam int RULE_SLVERR = 2;

  int response_rule;

  // The response edge is the aclk edge one clk cycle before the sample point, and the
  // response follows the clk domain at the clk edge before it. One edge of margin each side.
  function automatic int clk_domain_rule();
    logic busy_before;
    logic busy_at;
    logic busy_after;
    busy_before = clk_busy_history[(cycle_count - 3) % 16];
    busy_at     = clk_busy_history[(cycle_count - 2) % 16];
    busy_after  = clk_busy_history[(cycle_count - 1) % 16];
    if (busy_before && busy_at && busy_after) begin
      return RULE_SLVERR;
    end
    if (!busy_before && !busy_at && !busy_after) begin
      return RULE_OKAY;
    end
    return RULE_EITHER;
  endfunction

  task automatic check_response_rule(input logic [1:0] response, input string what);
    if (response_rule == RULE_SLVERR && response !== SLVERR) begin
      fail($sformatf("%s answered %b while the clk domain was in reset", what, response));
    end
    if (response_rule == RULE_OKAY && response !== OKAY) begin
      fail($sformatf("%s answered %b while the clk domain was running", what, response));
    end
  endtask

  logic axi_abandon;
  int   bready_percent;
  int   rready_percent;
  int   areset_edges;
  int   rst_edges_aclk;

  // Reset rules at the AXI pins
  always @(posedge aclk) begin
    areset_edges   = (aresetn === 1'b1) ? 0 : areset_edges + 1;
    rst_edges_aclk = (rst_n === 1'b1) ? 0 : rst_edges_aclk + 1;
  end

  // The falling edge of aclk is a clk rising edge, so the AXI pins are sampled
  // just before the next rising edge instead
  task automatic axi_sample_point();
    @(negedge aclk);
    #(period_ns - drive_ns / 2.0);
  endtask

  always begin
    wait (clock_set);
    axi_sample_point();
    if (areset_edges > 0) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI outputs active during aresetn");
      end
    end
    if (rst_edges_aclk >= AXI_RESET_LAG || (rst_n === 1'b1 && !clk_ready_seen)) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI ready while the clk domain is in reset or initialization");
      end
    end
  end

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_write_transfer(input logic [7:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input int order,
                                    output logic [1:0] response, output logic done);
    int   address_delay;
    int   data_delay;
    int   cycles;
    logic address_sent;
    logic data_sent;
    logic response_seen;
    logic response_pending;
    logic [1:0] response_held;

    address_delay    = (order == ORDER_DATA_FIRST) ? 1 + random_below(3) : 0;
    data_delay       = (order == ORDER_ADDRESS_FIRST) ? 1 + random_below(3) : 0;
    address_sent     = 1'b0;
    data_sent        = 1'b0;
    response_seen    = 1'b0;
    response_pending = 1'b0;
    response_held    = '0;
    response         = 2'b11;
    done             = 1'b0;
    cycles           = 0;

    while (!response_seen) begin
      @(posedge aclk);
      #(drive_ns);
      if (axi_abandon) begin
        axi_idle();
        return;
      end
      axi_awvalid = !address_sent && cycles >= address_delay;
      axi_awaddr  = address;
      axi_wvalid  = !data_sent && cycles >= data_delay;
      axi_wdata   = data;
      axi_wstrb   = strobe;
      axi_bready  = random_below(100) < bready_percent;

      axi_sample_point();
      if (axi_bvalid && !(address_sent && data_sent)) begin
        fail($sformatf("bvalid before address and data of write to %h", address));
      end
      if (axi_bvalid && !response_pending) begin
        response_rule = clk_domain_rule();
        if (address == ADDRESS_CONTROL && data[0] && strobe[0] && axi_bresp === OKAY
            && bist_armed && bist_deadline == 1 << 30) begin
          bist_earliest      = cycle_count;
          bist_deadline      = cycle_count + 1;
          bist_request_cycle = cycle_count;
        end
      end
      if (response_pending && (!axi_bvalid || axi_bresp !== response_held)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (axi_awvalid && axi_awready) begin
        address_sent = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_sent = 1'b1;
      end
      if (axi_bvalid && axi_bready) begin
        response      = axi_bresp;
        response_seen = 1'b1;
      end
      response_pending = axi_bvalid && !axi_bready;
      response_held    = axi_bresp;
      if (++cycles > AXI_LIMIT) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_idle();
        return;
      end
    end

    @(posedge aclk);
    #(drive_ns);
    axi_idle();
    done = 1'b1;
  endtask

  task automatic axi_read_transfer(input logic [7:0] address, output logic [31:0] data,
                                   output logic [1:0] response, output logic done);
    int   cycles;
    logic address_sent;
    logic response_seen;
    logic response_pending;
    logic [33:0] response_held;

    address_sent     = 1'b0;
    response_seen    = 1'b0;
    response_pending = 1'b0;
    response_held    = '0;
    response         = 2'b11;
    data             = '0;
    done             = 1'b0;
    cycles           = 0;

    while (!response_seen) begin
      @(posedge aclk);
      #(drive_ns);
      if (axi_abandon) begin
        axi_idle();
        return;
      end
      axi_arvalid = !address_sent;
      axi_araddr  = address;
      axi_rready  = random_below(100) < rready_percent;

      axi_sample_point();
      if (axi_rvalid && !address_sent) begin
        fail($sformatf("rvalid before the address of read from %h", address));
      end
      if (axi_rvalid && !response_pending) begin
        response_rule = clk_domain_rule();
      end
      if (response_pending && (!axi_rvalid || {axi_rresp, axi_rdata} !== response_held)) begin
        fail("rvalid, rresp or rdata changed before rready");
      end
      if (axi_arvalid && axi_arready) begin
        address_sent = 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        data          = axi_rdata;
        response      = axi_rresp;
        response_seen = 1'b1;
      end
      response_pending = axi_rvalid && !axi_rready;
      response_held    = {axi_rresp, axi_rdata};
      if (++cycles > AXI_LIMIT) begin
        fail($sformatf("AXI read from %h got no response", address));
        axi_idle();
        return;
      end
    end

    @(posedge aclk);
    #(drive_ns);
    axi_idle();
    done = 1'b1;
  endtask

  // One master process runs every transfer, the tasks below only hand it over
  logic        axi_go       = 1'b0;
  logic        axi_finished = 1'b0;
  logic        axi_is_write;
  logic [7:0]  axi_address;
  logic [31:0] axi_data;
  logic [3:0]  axi_strobe;
  int          axi_order;
  logic [31:0] axi_result_data;
  logic [1:0]  axi_result_response;
  logic        axi_result_done;

  initial begin : axi_master
    forever begin
      wait (axi_go);
      if (axi_is_write) begin
        axi_result_data = '0;
        axi_write_transfer(axi_address, axi_data, axi_strobe, axi_order, axi_result_response,
                           axi_result_done);
      end else begin
        axi_read_transfer(axi_address, axi_result_data, axi_result_response, axi_result_done);
      end
      axi_finished = 1'b1;
      wait (!axi_go);
      axi_finished = 1'b0;
    end
  end

  task automatic axi_transfer(input logic write, input logic [7:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              input int order);
    axi_is_write = write;
    axi_address  = address;
    axi_data     = data;
    axi_strobe   = strobe;
    axi_order    = order;
    axi_go       = 1'b1;
    wait (axi_finished);
    axi_go       = 1'b0;
    wait (!axi_finished);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order,
                           output logic [1:0] response, output logic done);
    axi_transfer(1'b1, address, data, strobe, order);
    response = axi_result_response;
    done     = axi_result_done;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response, output logic done);
    axi_transfer(1'b0, address, '0, '0, ORDER_TOGETHER);
    data     = axi_result_data;
    response = axi_result_response;
    done     = axi_result_done;
  endtask

  task automatic axi_expect_read(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    axi_read(address, data, response, done);
    if (!done) begin
      return;
    end
    if (response !== expected_response) begin
      fail($sformatf("AXI read %h response %b, expected %b", address, response,
                     expected_response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AXI read %h gave %h, expected %h under mask %h", address, data,
                     expected, mask));
    end
  endtask

  task automatic axi_expect_write(input logic [7:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input int order,
                                  input logic [1:0] expected_response);
    logic [1:0] response;
    logic       done;
    axi_write(address, data, strobe, order, response, done);
    if (done && response !== expected_response) begin
      fail($sformatf("AXI write %h response %b, expected %b", address, response,
                     expected_response));
    end
  endtask

  function automatic logic [31:0] status_value(input logic running, input logic finished,
                                               input logic passed);
    return {25'd0, 3'(depth), passed, finished, running, 1'b1};
  endfunction

  // ==========================================================================
  // BIST signature
  // ==========================================================================

  function automatic logic [63:0] lfsr_next(input logic [63:0] state);
    return {state[62:0], state[63] ^ state[3] ^ state[2] ^ state[0]};
  endfunction

  // Type 2 compactor with the taps of x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] misr_next(input logic [63:0] misr, input logic [63:0] word);
    return {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 64'h0) ^ word;
  endfunction

  // Both read passes feed one MISR, the LFSR words and then their complements
  function automatic logic [63:0] expected_signature();
    logic [63:0] state;
    logic [63:0] misr;
    misr = '0;
    for (int pass = 0; pass < 2; pass++) begin
      state = BIST_SEED;
      for (int address = 0; address < 64; address++) begin
        misr  = misr_next(misr, pass == 0 ? state : ~state);
        state = lfsr_next(state);
      end
    end
    return misr;
  endfunction

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic wait_queue();
    int guard;
    guard = 0;
    while (request_queue.size() > 0) begin
      @(posedge clk);
      if (++guard > 5000) begin
        fail("request queue did not drain");
        request_queue.delete();
      end
    end
    clk_cycles(1);
  endtask

  task automatic wait_run(input int limit);
    int guard;
    guard = 0;
    while (ready_state != READY_RUN) begin
      @(posedge clk);
      if (++guard > limit) begin
        fail("block did not return to operation");
        return;
      end
    end
  endtask

  task automatic push_idle(input int count);
    repeat (count) request_queue.push_back(idle_request());
  endtask

  task automatic push_write(input int address, input logic [63:0] data);
    request_t request;
    request = '0;
    request.wr_valid[0] = 1'b1;
    request.wr_addr[0]  = 7'(address);
    request.wr_data[0]  = data;
    request_queue.push_back(request);
  endtask

  task automatic push_read(input int address);
    request_t request;
    request = '0;
    request.rd_valid[0] = 1'b1;
    request.rd_addr[0]  = 7'(address);
    request_queue.push_back(request);
  endtask

  task automatic push_command(input logic open, input logic commit, input logic abort,
                              input int level);
    request_t request;
    request = '0;
    request.open   = open;
    request.commit = commit;
    request.abort  = abort;
    request.level  = 3'(level);
    request_queue.push_back(request);
  endtask

  // Every register read once, six a cycle
  task automatic push_sweep();
    request_t request;
    for (int first = 0; first < REGISTERS; first += READ_COUNT) begin
      request = '0;
      for (int port = 0; port < READ_COUNT; port++) begin
        if (first + port < REGISTERS) begin
          request.rd_valid[port] = 1'b1;
          request.rd_addr[port]  = 7'(first + port);
        end
      end
      request_queue.push_back(request);
    end
  endtask

  task automatic sweep();
    push_sweep();
    push_idle(READ_LATENCY + 2);
    wait_queue();
  endtask

  // Every register given a fresh value at the present depth, three a cycle
  task automatic fill_registers();
    request_t request;
    for (int first = 0; first < REGISTERS; first += WRITE_COUNT) begin
      request = '0;
      for (int port = 0; port < WRITE_COUNT; port++) begin
        if (first + port < REGISTERS) begin
          request.wr_valid[port] = 1'b1;
          request.wr_addr[port]  = 7'(first + port);
          request.wr_data[port]  = random_word();
        end
      end
      request_queue.push_back(request);
    end
    wait_queue();
  endtask

  // A random part of the registers given a fresh value at the present depth
  task automatic fill_some(input int percent);
    request_t request;
    int       port;
    request = '0;
    port    = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (random_below(100) < percent) begin
        request.wr_valid[port] = 1'b1;
        request.wr_addr[port]  = 7'(index);
        request.wr_data[port]  = random_word();
        port++;
      end
      if (port == WRITE_COUNT || (index == REGISTERS - 1 && port > 0)) begin
        request_queue.push_back(request);
        request = '0;
        port    = 0;
      end
    end
    wait_queue();
  endtask

  // Registers with (index + offset) % 3 != 0 given a fresh value at the present depth
  task automatic fill_pattern(input int offset);
    request_t request;
    int       port;
    request = '0;
    port    = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if ((index + offset) % 3 != 0) begin
        request.wr_valid[port] = 1'b1;
        request.wr_addr[port]  = 7'(index);
        request.wr_data[port]  = random_word();
        port++;
      end
      if (port == WRITE_COUNT || (index == REGISTERS - 1 && port > 0)) begin
        request_queue.push_back(request);
        request = '0;
        port    = 0;
      end
    end
    wait_queue();
  endtask

  task automatic push_abort_and_wait(input int level);
    push_command(1'b0, 1'b0, 1'b1, level);
    push_idle(1);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
  endtask

  task automatic start_traffic(input source_t kind);
    @(posedge clk);
    source = kind;
  endtask

  // Both resets from power-up
  task automatic power_on();
    rst_n       = 1'b0;
    aresetn     = 1'b0;
    axi_abandon = 1'b0;
    axi_idle();
    drive_request(idle_request());
    clk_cycles(2 * RESET_CYCLES);
    #(reset_ns);
    aresetn = 1'b1;
    rst_n   = 1'b1;
    wait_run(READY_LIMIT + 8);
    aclk_cycles(2);
  endtask

  // Exactly the given number of clk edges see rst_n low. The assertion edge is chosen so
  // that the release falls on an aclk rise (phase 1) or between two (phase 0).
  task automatic clk_reset(input int cycles, input logic phase);
    @(posedge clk);
    if (aclk !== (phase ^ cycles[0])) begin
      @(posedge clk);
    end
    #(reset_ns);
    rst_n = 1'b0;
    clk_cycles(cycles);
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic aclk_reset(input int cycles);
    @(posedge aclk);
    #(reset_ns);
    axi_abandon = 1'b1;
    aresetn     = 1'b0;
    aclk_cycles(cycles);
    #(reset_ns);
    aresetn     = 1'b1;
    axi_abandon = 1'b0;
  endtask

  task automatic check_error_register();
    aclk_cycles(8);
    axi_expect_read(ADDRESS_ERROR, {28'd0, error_flags}, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic clear_error_register();
    axi_expect_write(ADDRESS_ERROR, 32'hF, 4'hF, ORDER_TOGETHER, OKAY);
    error_flags = '0;
    check_error_register();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint reads_start;
    longint writes_start;
    int     window;
    real    start_ns;
    real    end_ns;

    // Latency probe on an otherwise quiet port
    push_write(37, 64'hFACE_0000_0000_0025);
    push_idle(2);
    wait_queue();
    @(posedge clk);
    probe_value  = 64'hFACE_0000_0000_0025;
    probe_cycle  = cycle_count + 1;
    probe_active = 1'b1;
    push_read(37);
    push_idle(8);
    wait_queue();
    if (probe_active) begin
      fail("latency probe read never returned");
    end

    // Sustained window
    nest_schedule = 0;
    start_traffic(SOURCE_WORKLOAD);
    clk_cycles(64);
    reads_start  = accepted_reads;
    writes_start = accepted_writes;
    start_ns     = $realtime;
    window       = 2000;
    clk_cycles(window);
    end_ns       = $realtime;
    source       = SOURCE_IDLE;

    $display("FIGURE reads_per_cycle %0.3f", real'(accepted_reads - reads_start) / window);
    $display("FIGURE writes_per_cycle %0.3f", real'(accepted_writes - writes_start) / window);
    $display("FIGURE read_latency_cycles %0d", probe_latency);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (probe_latency != READ_LATENCY) begin
      fail($sformatf("read latency %0d cycles", probe_latency));
    end
    if (accepted_reads - reads_start != READ_COUNT * window
        || accepted_writes - writes_start != WRITE_COUNT * window) begin
      fail("sustained workload lost requests");
    end

    while (depth > 0) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
      wait_queue();
    end
    sweep();
  endtask

  // ==========================================================================
  // Run: third
  // ==========================================================================

  task automatic run_third();
    longint reads_start;
    longint writes_start;
    int     window;
    real    start_ns;

    start_traffic(SOURCE_THIRD);
    clk_cycles(64);
    reads_start  = accepted_reads;
    writes_start = accepted_writes;
    start_ns     = $realtime;
    window       = 2000;
    clk_cycles(window);
    $display("FIGURE third_start_ns %0.1f", start_ns);
    $display("FIGURE third_end_ns %0.1f", $realtime);
    source = SOURCE_IDLE;
    $display("third: %0.3f reads and %0.3f writes a cycle, depth %0d",
             real'(accepted_reads - reads_start) / window,
             real'(accepted_writes - writes_start) / window, depth);
    if (accepted_reads - reads_start != 2 * window
        || accepted_writes - writes_start != window) begin
      fail("one-third workload lost requests");
    end
    sweep();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic run_idle();
    request_t request;
    real      start_ns;

    fill_registers();
    clk_cycles(64);
    start_ns = $realtime;
    clk_cycles(2000);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // Lone reads after idle gaps, every bank and port
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int port = 0; port < READ_COUNT; port++) begin
        request = '0;
        request.rd_valid[port] = 1'b1;
        request.rd_addr[port]  = register_address(bank, random_below(16));
        request_queue.push_back(request);
        push_idle(12 + random_below(20));
      end
    end
    wait_queue();

    // Lone write, then lone read of the same register after a gap
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      push_write(register_address(bank, 5), random_word());
      push_idle(30);
      push_read(register_address(bank, 5));
      push_idle(30);
    end
    wait_queue();
    sweep();
  endtask

  // ==========================================================================
  // Run: restore
  // ==========================================================================

  // Cycles with rf_ready low after one abort to level 1, from depth 1
  task automatic measure_abort(output int cycles, output int registers);
    push_command(1'b0, 1'b0, 1'b1, 1);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    cycles    = restore_cycles;
    registers = restore_registers;
  endtask

  task automatic write_bank_level(input int bank, input int first_entry, input int step,
                                  input int count);
    for (int number = 0; number < count; number++) begin
      push_write(register_address(bank, first_entry + step * number), random_word());
    end
    push_idle(12);
    wait_queue();
  endtask

  task automatic run_restore();
    request_t request;
    int  hot [2];
    int  empty_cycles;
    int  pair_cycles;
    int  full_cycles;
    int  sram_cycles;
    int  four_cycles;
    int  block_cycles;
    int  registers;
    real rate;

    fill_registers();

    // No register to restore
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(12);
    wait_queue();
    measure_abort(empty_cycles, registers);
    $display("restore: %0d registers, rf_ready low %0d cycles", registers, empty_cycles);

    // Two registers, one in each SRAM, as the reference for the rate
    push_command(1'b1, 1'b0, 1'b0, 0);
    write_bank_level(5, 0, 1, 2);
    measure_abort(pair_cycles, registers);
    $display("restore: %0d registers, rf_ready low %0d cycles", registers, pair_cycles);

    // Full bank of 16 registers, two a cycle
    push_command(1'b1, 1'b0, 1'b0, 0);
    write_bank_level(3, 0, 1, 16);
    measure_abort(full_cycles, registers);
    $display("restore: %0d registers of one bank, rf_ready low %0d cycles", registers,
             full_cycles);
    rate = (full_cycles > pair_cycles) ? 14.0 / (full_cycles - pair_cycles) : 0.0;
    $display("FIGURE restores_per_cycle %0.3f", rate);
    if (full_cycles - pair_cycles != 7) begin
      fail($sformatf("full-bank restore took %0d cycles more than two registers",
                     full_cycles - pair_cycles));
    end
    sweep();

    // Eight registers of one SRAM, one a cycle
    push_command(1'b1, 1'b0, 1'b0, 0);
    write_bank_level(6, 1, 2, 8);
    measure_abort(sram_cycles, registers);
    $display("restore: %0d registers of one SRAM, rf_ready low %0d cycles", registers,
             sram_cycles);
    if (sram_cycles - pair_cycles != 7) begin
      fail($sformatf("one-SRAM restore of 8 took %0d cycles more than two registers",
                     sram_cycles - pair_cycles));
    end

    // Four registers with equal e[0]
    push_command(1'b1, 1'b0, 1'b0, 0);
    write_bank_level(0, 0, 4, 4);
    measure_abort(four_cycles, registers);
    $display("restore: %0d registers of one SRAM, rf_ready low %0d cycles", registers,
             four_cycles);
    if (four_cycles - pair_cycles != 3) begin
      fail($sformatf("one-SRAM restore of 4 took %0d cycles more than two registers",
                     four_cycles - pair_cycles));
    end
    sweep();

    // Every bank at once
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(2);
    fill_registers();
    push_idle(12);
    wait_queue();
    measure_abort(block_cycles, registers);
    $display("restore: %0d registers of every bank, rf_ready low %0d cycles", registers,
             block_cycles);
    if (block_cycles != full_cycles) begin
      fail($sformatf("whole-block restore took %0d cycles, one bank %0d", block_cycles,
                     full_cycles));
    end
    sweep();

    // Read and write of one register held over its own restore
    while (depth > 0) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
      wait_queue();
    end
    push_write(5, 64'h1111);
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_write(5, 64'h2222);
    push_idle(1);
    push_read(5);
    push_command(1'b0, 1'b0, 1'b1, 1);
    request = '0;
    request.rd_valid[0] = 1'b1;
    request.rd_addr[0]  = 7'd5;
    request.wr_valid[0] = 1'b1;
    request.wr_addr[0]  = 7'd5;
    request.wr_data[0]  = 64'h3333;
    request_queue.push_back(request);
    push_read(5);
    push_idle(READ_LATENCY + 2);
    wait_queue();

    // Nested versions, abort into the middle
    for (int level = 1; level <= 4; level++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(1);
      wait_queue();
      fill_registers();
    end
    push_command(1'b0, 1'b0, 1'b1, 3);
    push_idle(1);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    sweep();
    push_command(1'b0, 1'b0, 1'b1, 1);
    push_idle(1);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    sweep();

    // Abort right behind queued writes, with reads and writes offered in every cycle after it
    for (int round = 0; round < 6; round++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_command(1'b1, 1'b0, 1'b0, 0);
      wait_queue();
      request_queue.push_back(random_request(100, 100, 0));
      request_queue.push_back(random_request(100, 100, 0));
      request = random_request(100, 100, 0);
      request.abort = 1'b1;
      request.level = 3'(1 + round % 2);
      request_queue.push_back(request);
      wait_queue();
      start_traffic(SOURCE_FULL);
      clk_cycles(40);
      source = SOURCE_IDLE;
      push_idle(8);
      wait_queue();
      while (depth > 0) begin
        push_command(1'b0, 1'b0, 1'b1, 1);
        wait_queue();
        wait_run(RESTORE_LIMIT + 8);
      end
    end

    // Every slot on every level, aborted one level at a time. Leaving level 1 empty in
    // the second pass moves every slot to the next level up.
    for (int pass = 0; pass < 2; pass++) begin
      for (int level = 1; level < LEVELS; level++) begin
        push_command(1'b1, 1'b0, 1'b0, 0);
        push_idle(1);
        wait_queue();
        if (level > pass) begin
          fill_registers();
        end
      end
      push_idle(8);
      wait_queue();
      for (int level = LEVELS - 1; level >= 1; level--) begin
        push_abort_and_wait(level);
        sweep();
      end
    end

    // Sparse versions on every level, aborted one level at a time
    for (int level = 1; level < LEVELS; level++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(1);
      wait_queue();
      fill_some(50);
    end
    push_idle(8);
    wait_queue();
    for (int level = LEVELS - 1; level >= 1; level--) begin
      push_abort_and_wait(level);
      sweep();
    end

    // Stored version after several writes to one register, in one cycle and in consecutive ones
    for (int round = 0; round < 8; round++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      request = '0;
      request.wr_valid = 3'b111;
      request.wr_addr[0] = register_address(round, 2 * (round % 4));
      request.wr_addr[1] = register_address(round, 2 * (round % 4) + 8);
      request.wr_addr[2] = register_address(round, 2 * (round % 4));
      for (int port = 0; port < WRITE_COUNT; port++) begin
        request.wr_data[port] = random_word();
      end
      if (round % 2 == 1) begin
        request.wr_addr[1] = request.wr_addr[0];
      end
      request_queue.push_back(request);
      request.wr_valid = 3'b011;
      request.wr_data[0] = random_word();
      request.wr_data[1] = random_word();
      request_queue.push_back(request);
      push_idle(6);
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_write(int'(request.wr_addr[0]), random_word());
      push_write(int'(request.wr_addr[1]), random_word());
      push_idle(6);
      wait_queue();
      push_abort_and_wait(2);
      sweep();
      push_abort_and_wait(1);
    end

    // Bursts to two registers of one SRAM, the newest stored value checked through a restore
    for (int round = 0; round < 32; round++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      hot[0] = register_address(round % 8, 2 * (round % 8));
      hot[1] = register_address(round % 8, 2 * ((round + 3) % 8));
      repeat (6 + random_below(6)) begin
        request = '0;
        for (int port = 0; port < WRITE_COUNT; port++) begin
          if (random_below(3) != 0) begin
            request.wr_valid[port] = 1'b1;
            request.wr_addr[port]  = hot[random_below(2)];
            request.wr_data[port]  = random_word();
          end
        end
        request_queue.push_back(request);
      end
      push_idle(random_below(3));
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_write(hot[0], random_word());
      push_write(hot[1], random_word());
      push_idle(6);
      wait_queue();
      push_abort_and_wait(2);
      push_read(hot[0]);
      push_read(hot[1]);
      push_abort_and_wait(1);
    end
    push_idle(READ_LATENCY + 2);
    wait_queue();

    // Traffic spread over the banks above a filled level, then aborted
    fill_registers();
    for (int round = 0; round < 8; round++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(1);
      wait_queue();
      start_traffic(SOURCE_SPREAD);
      clk_cycles(24);
      source = SOURCE_IDLE;
      push_idle(2);
      wait_queue();
      push_abort_and_wait(1);
      sweep();
    end

    // Every level-0 word read back through a whole-block restore
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(1);
    wait_queue();
    fill_registers();
    push_abort_and_wait(1);
    sweep();

    // Random traffic with aborts
    write_percent   = 40;
    command_percent = 12;
    start_traffic(SOURCE_RANDOM);
    clk_cycles(3000);
    source = SOURCE_IDLE;
    push_idle(4);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    $display("restore: %0d aborts accepted", aborts_accepted);
    sweep();
  endtask

  // ==========================================================================
  // Run: nesting
  // ==========================================================================

  task automatic run_nesting();
    request_t request;
    logic [63:0] value;

    // Open up to the last level, then one more
    for (int level = 1; level < LEVELS; level++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_write(level, random_word());
    end
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(2);
    wait_queue();
    if (depth != LEVELS - 1) begin
      fail("depth did not reach the last level");
    end
    check_error_register();
    clear_error_register();

    // Abort with level 0 and above the depth, then commit down to level 0
    push_command(1'b0, 1'b0, 1'b1, 0);
    push_idle(1);
    push_command(1'b0, 1'b0, 1'b1, 0);
    push_command(1'b0, 1'b0, 1'b1, 0);
    wait_queue();
    for (int level = LEVELS - 1; level > 0; level--) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
    end
    push_command(1'b0, 1'b1, 1'b0, 0);
    push_command(1'b0, 1'b0, 1'b1, 1);
    push_idle(2);
    wait_queue();
    check_error_register();
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_command(1'b0, 1'b0, 1'b1, 3);
    push_command(1'b0, 1'b0, 1'b1, 7);
    push_idle(2);
    wait_queue();
    check_error_register();
    clear_error_register();

    // Conflicting commands
    push_command(1'b1, 1'b1, 1'b0, 0);
    push_command(1'b1, 1'b0, 1'b1, 1);
    push_command(1'b0, 1'b1, 1'b1, 1);
    push_command(1'b1, 1'b1, 1'b1, 2);
    push_idle(2);
    wait_queue();
    check_error_register();
    clear_error_register();
    sweep();

    // Commit and abort alone after quiet periods
    while (depth > 0) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
      wait_queue();
    end
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_write(register_address(2, 9), 64'h1111_2222_3333_4444);
    push_idle(40);
    push_command(1'b0, 1'b1, 1'b0, 0);
    push_idle(40);
    push_read(register_address(2, 9));
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_write(register_address(5, 3), 64'h5555_6666_7777_8888);
    push_idle(40);
    push_command(1'b0, 1'b0, 1'b1, 1);
    push_idle(40);
    push_read(register_address(5, 3));
    push_idle(8);
    wait_queue();

    // Writes in the abort cycle at the aborted depth
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_command(1'b1, 1'b0, 1'b0, 0);
    request = '0;
    request.abort = 1'b1;
    request.level = 3'd2;
    request.wr_valid = 3'b011;
    request.wr_addr[0] = 7'd20;
    request.wr_data[0] = 64'hDEAD_0000_0000_0014;
    request.wr_addr[1] = 7'd21;
    request.wr_data[1] = 64'hDEAD_0000_0000_0015;
    request_queue.push_back(request);
    push_read(20);
    push_read(21);
    push_idle(6);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    request = '0;
    request.abort = 1'b1;
    request.level = 3'd1;
    request.wr_valid = 3'b100;
    request.wr_addr[2] = 7'd22;
    request.wr_data[2] = 64'hDEAD_0000_0000_0016;
    request.rd_valid = 6'b000001;
    request.rd_addr[0] = 7'd22;
    request_queue.push_back(request);
    push_idle(1);
    push_read(22);
    push_idle(6);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);

    // Writes in open and commit cycles
    request = '0;
    request.open = 1'b1;
    request.wr_valid = 3'b001;
    request.wr_addr[0] = 7'd23;
    request.wr_data[0] = 64'hBEEF_0000_0000_0017;
    request_queue.push_back(request);
    request.open = 1'b0;
    request.commit = 1'b1;
    request.wr_data[0] = 64'hBEEF_0000_0000_0018;
    request_queue.push_back(request);
    push_read(23);
    push_idle(6);
    wait_queue();

    // Several writes to one register in one cycle, read in the same and next cycle
    for (int round = 0; round < 8; round++) begin
      request = '0;
      request.wr_valid = (round % 4 == 0) ? 3'b011 : (round % 4 == 1) ? 3'b110
                       : (round % 4 == 2) ? 3'b101 : 3'b111;
      for (int port = 0; port < WRITE_COUNT; port++) begin
        request.wr_addr[port] = 7'(40 + round);
        request.wr_data[port] = random_word();
      end
      request.rd_valid = 6'b000001;
      request.rd_addr[0] = 7'(40 + round);
      request.open = (round == 4);
      request_queue.push_back(request);
      push_read(40 + round);
    end
    push_idle(6);
    wait_queue();

    // One register written by alternating ports, read in every cycle
    for (int round = 0; round < 24; round++) begin
      request = '0;
      request.wr_valid[round % 3] = 1'b1;
      request.wr_addr[round % 3]  = 7'd77;
      request.wr_data[round % 3]  = random_word();
      if (round % 5 == 4) begin
        request.wr_valid = '0;
      end
      request.rd_valid = 6'b111111;
      for (int port = 0; port < READ_COUNT; port++) begin
        request.rd_addr[port] = 7'd77;
      end
      request_queue.push_back(request);
    end
    push_idle(6);
    wait_queue();

    // Back-to-back three-write bursts to one SRAM of one bank
    flow_drops = 0;
    for (int round = 0; round < 16; round++) begin
      request = '0;
      request.wr_valid = 3'b111;
      for (int port = 0; port < WRITE_COUNT; port++) begin
        request.wr_addr[port] = register_address(4, 2 * ((3 * round + port) % 8));
        request.wr_data[port] = random_word();
      end
      request.rd_valid = 6'b000111;
      for (int port = 0; port < 3; port++) begin
        request.rd_addr[port] = register_address(4, 2 * random_below(8));
      end
      request_queue.push_back(request);
    end
    wait_queue();
    $display("nesting: bursts to one SRAM held rf_ready low in %0d cycles", flow_drops);
    if (flow_drops == 0) begin
      fail("bursts to one SRAM never lowered rf_ready");
    end
    push_idle(6);
    sweep();

    // Bursts to both SRAMs of one bank and to two banks
    for (int round = 0; round < 16; round++) begin
      request = '0;
      request.wr_valid = 3'b111;
      for (int port = 0; port < WRITE_COUNT; port++) begin
        request.wr_addr[port] = register_address((round % 4 == 3) ? port % 2 : 1,
                                                 random_below(16));
        request.wr_data[port] = random_word();
      end
      request_queue.push_back(request);
    end
    sweep();

    // Commits over every register, each checked by an abort of a fresh level above it
    while (depth > 0) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
      wait_queue();
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int level = 1; level < LEVELS; level++) begin
        push_command(1'b1, 1'b0, 1'b0, 0);
        push_idle(1);
        wait_queue();
        fill_pattern(level + pass);
      end
      while (depth > 0) begin
        push_command(1'b0, 1'b1, 1'b0, 0);
        push_idle(1);
        wait_queue();
        sweep();
        push_command(1'b1, 1'b0, 1'b0, 0);
        push_idle(1);
        wait_queue();
        fill_registers();
        push_abort_and_wait(depth);
        sweep();
      end
    end
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(1);
    wait_queue();
    fill_registers();
    push_abort_and_wait(1);
    sweep();

    // Repeated commits into one level, so that the newer version takes the lower slot
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(1);
    wait_queue();
    fill_registers();
    for (int round = 0; round < 4; round++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(1);
      wait_queue();
      fill_pattern(round);
      push_command(1'b0, 1'b1, 1'b0, 0);
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(1);
      wait_queue();
      fill_registers();
      push_abort_and_wait(2);
      sweep();
    end
    push_command(1'b0, 1'b1, 1'b0, 0);
    push_idle(1);
    wait_queue();

    // Random commands with traffic
    write_percent   = 50;
    command_percent = 30;
    start_traffic(SOURCE_RANDOM);
    clk_cycles(2500);
    source = SOURCE_IDLE;
    push_idle(4);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    check_error_register();
    clear_error_register();
    sweep();
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  localparam int VECTOR_BITS  = 688;
  localparam int VECTOR_LINES = 4096;

  logic [VECTOR_BITS-1:0] vector_memory [VECTOR_LINES];

  task automatic run_vector_file(input string name);
    request_t               request;
    logic [VECTOR_BITS-1:0] word;
    int                     sets;
    logic                   ended;

    for (int line = 0; line < VECTOR_LINES; line++) begin
      vector_memory[line] = '0;
    end
    $readmemh(name, vector_memory);

    // Each file starts from reset
    clk_reset(RESET_CYCLES, 1'b0);
    wait_run(READY_LIMIT + 8);
    aclk_cycles(4);
    clear_error_register();
    vector_cause_sum = '0;

    sets  = 0;
    ended = 1'b0;
    for (int line = 0; line < VECTOR_LINES && !ended; line++) begin
      word = vector_memory[line];
      if (word[687:684] == 4'hF) begin
        ended = 1'b1;
      end else if (word[687:684] != 4'h1) begin
        fail($sformatf("%s line %0d has kind %h", name, line, word[687:684]));
        ended = 1'b1;
      end else begin
        push_idle(int'(word[683:676]));
        request = '0;
        request.open         = word[674];
        request.commit       = word[673];
        request.abort        = word[672];
        request.level        = word[670:668];
        request.rd_valid     = word[665:660];
        request.rd_addr      = word[657:616];
        request.wr_valid     = word[614:612];
        request.wr_addr      = word[608:588];
        request.wr_data      = word[587:396];
        request.vector       = 1'b1;
        request.vector_depth = word[394:392];
        request.vector_error = word[388];
        request.vector_cause = word[387:384];
        request.vector_data  = word[383:0];
        request_queue.push_back(request);
        sets++;
        if (request_queue.size() > 64) begin
          wait (request_queue.size() < 16);
        end
      end
    end
    if (!ended || sets == 0) begin
      fail($sformatf("%s could not be read or has no end record", name));
    end
    push_idle(READ_LATENCY + 2);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    check_error_register();
    if (error_flags != vector_cause_sum) begin
      fail($sformatf("%s: scoreboard error flags %h, vectors %h", name, error_flags,
                     vector_cause_sum));
    end
    sweep();
    $display("vectors: %s, %0d sets", name, sets);
  endtask

  // The scoreboard checks every set too, so a file made for another LEVELS fails
  task automatic run_vectors();
    run_vector_file("tests/cases/nesting_limits.vec");
    run_vector_file("tests/cases/same_register.vec");
    run_vector_file("tests/cases/alternating_ports.vec");
    run_vector_file("tests/cases/abort_cycle.vec");
    run_vector_file("tests/cases/restore_full_bank.vec");
    run_vector_file("tests/cases/restore_one_sram.vec");
    run_vector_file("tests/cases/commit_fold.vec");
    run_vector_file("tests/cases/random_mix.vec");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Transactions 0 to 3 cross between the clocks, 4 to 6 change nothing
  task automatic axi_transaction(input int kind, output logic [1:0] response, output logic done,
                                 output logic [31:0] data);
    data = '0;
    case (kind)
      0, 4:    axi_read(ADDRESS_ID, data, response, done);
      1, 5:    axi_read(ADDRESS_STATUS, data, response, done);
      2:       axi_write(ADDRESS_ERROR, 32'hF, 4'hF, ORDER_TOGETHER, response, done);
      3:       axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, ORDER_ADDRESS_FIRST, response, done);
      default: axi_write(ADDRESS_ERROR, 32'h0, 4'hF, ORDER_DATA_FIRST, response, done);
    endcase
  endtask

  // Core access in the first ready cycle, AXI access in the first aclk cycle
  task automatic after_reset(input logic core_reset);
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;

    if (core_reset) begin
      push_sweep();
      push_idle(READ_LATENCY + 2);
    end
    fork
      begin
        axi_read(ADDRESS_ID, data, response, done);
        if (!done || response !== OKAY || data !== ID_VALUE) begin
          fail($sformatf("first AXI read after reset gave %h response %b", data, response));
        end
        axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0),
                        bist_armed ? 32'h70 : 32'h7F, OKAY);
      end
      begin
        wait_queue();
      end
    join
  endtask

  // Random traffic of random length with AXI reads beside it
  task automatic random_start(input int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    write_percent   = 40;
    command_percent = 15;
    start_traffic(SOURCE_RANDOM);
    fork
      begin
        clk_cycles(cycles);
        source = SOURCE_IDLE;
      end
      begin
        while (source == SOURCE_RANDOM) begin
          axi_transaction(4 + random_below(3), response, done, data);
        end
      end
    join
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    int          offset;
    int          transaction;
    logic        started;
    int          synchronized;

    // With test_mode the synchronizers are bypassed, so rf_ready rises two edges sooner
    clk_reset(RESET_CYCLES, 1'b0);
    wait_run(READY_LIMIT + 8);
    synchronized = init_cycles;
    test_mode = 1'b1;
    clk_reset(RESET_CYCLES, 1'b0);
    wait_run(READY_LIMIT + 8);
    $display("reset_clk: rf_ready rose %0d cycles after rst_n, %0d with test_mode",
             synchronized, init_cycles);
    if (synchronized - init_cycles != 2) begin
      fail("test_mode does not bypass the two-stage reset synchronizer");
    end
    clk_cycles(4);
    test_mode = 1'b0;
    after_reset(1'b1);

    for (int round = 0; round < 8; round++) begin
      random_start(100 + random_below(200));
      offset      = random_below(12);
      transaction = round % 4;

      // rst_n meets a transaction in flight, a BIST start among them
      bist_armed = 1'b0;
      if (transaction == 3) begin
        arm_bist();
      end
      fork
        begin
          axi_transaction(transaction, response, done, data);
          if (!done) begin
            fail("AXI transaction abandoned across rst_n");
          end else if (response !== OKAY && response !== SLVERR) begin
            fail($sformatf("AXI response %b across rst_n", response));
          end else if (response === OKAY && transaction == 0 && data !== ID_VALUE) begin
            fail($sformatf("ID read across rst_n returned %h", data));
          end else if (response === SLVERR && data !== 0) begin
            fail($sformatf("SLVERR read across rst_n returned %h", data));
          end
          if (done) begin
            check_response_rule(response, "transaction across rst_n");
          end
          $display("reset_clk: transaction %0d, reset %0d cycles in, response %b",
                   transaction, offset, response);
        end
        begin
          clk_cycles(offset);
          if (round % 2 == 1) begin
            source = SOURCE_RANDOM;
          end
          clk_reset(RESET_CYCLES + random_below(8), 1'(round / 2));
          source = SOURCE_IDLE;
        end
      join
      resolve_bist_start(transaction == 3, started);
      if (!started) begin
        after_reset(1'b1);
      end
      axi_expect_read(ADDRESS_ERROR, 32'h0, 32'hF, OKAY);
      error_flags = '0;
    end

    random_start(400);
    push_idle(4);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    sweep();
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    logic [3:0]  flags_before;
    int          transaction;

    fill_registers();
    for (int round = 0; round < 9; round++) begin
      transaction     = round % 3;
      write_percent   = 40;
      command_percent = (transaction == 2) ? 0 : 10;
      start_traffic(SOURCE_RANDOM);
      clk_cycles(20);
      flags_before = error_flags;

      // aresetn meets a transaction in flight, core traffic goes on
      fork
        begin
          axi_transaction(transaction, response, done, data);
          if (done && response !== OKAY) begin
            fail($sformatf("AXI response %b before aresetn", response));
          end
        end
        begin
          aclk_cycles(random_below(6));
          aclk_reset(ARESET_CYCLES + random_below(4));
        end
      join
      axi_expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      clk_cycles(50);
      source = SOURCE_IDLE;
      push_idle(4);
      wait_queue();
      wait_run(RESTORE_LIMIT + 8);
      axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'h7F, OKAY);

      // A clear still crossing to the clk domain when aresetn falls may or may not act
      if (transaction == 2) begin
        aclk_cycles(8);
        axi_read(ADDRESS_ERROR, data, response, done);
        if (data !== 32'h0 && data !== {28'd0, flags_before}) begin
          fail($sformatf("ERROR %h after a clear that met aresetn, flags were %h", data,
                         flags_before));
        end
        error_flags = data[3:0];
      end
      check_error_register();
    end
    sweep();
  endtask

  // Reset kinds: 0 rst_n alone, 1 aresetn alone, 2 both
  task automatic run_reset_min();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    int          kind;
    int          offset;
    int          transaction;
    logic        started;

    for (int round = 0; round < 60; round++) begin
      random_start(10 + random_below(100));
      kind        = round % 3;
      offset      = (round / 3) % 10;
      transaction = (round / 3) % 4;

      // Reset edge in each cycle of a transfer between the clocks
      bist_armed = 1'b0;
      if (transaction == 3) begin
        arm_bist();
      end
      fork
        begin
          axi_transaction(transaction, response, done, data);
          if (kind == 0 && !done) begin
            fail("AXI transaction abandoned across rst_n");
          end
          if (done && response !== OKAY && response !== SLVERR) begin
            fail($sformatf("AXI response %b across a reset", response));
          end
          if (done) begin
            check_response_rule(response, "transaction across a reset");
          end
        end
        begin
          clk_cycles(offset);
          case (kind)
            0: clk_reset(RESET_CYCLES, 1'(round / 30 + offset));
            1: aclk_reset(ARESET_CYCLES);
            default: begin
              fork
                clk_reset(RESET_CYCLES, 1'(round / 30 + offset));
                aclk_reset(ARESET_CYCLES);
              join
            end
          endcase
        end
      join
      resolve_bist_start(transaction == 3, started);
      if (started) begin
        continue;
      end
      if (kind == 1) begin
        push_idle(4);
        wait_queue();
        wait_run(RESTORE_LIMIT + 8);
      end
      after_reset(kind != 1);
      if (kind == 1) begin
        sweep();
      end
    end
    random_start(300);
    push_idle(4);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    sweep();
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  task automatic run_axi();
    logic [31:0] config_value;
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    int          order;

    config_value = {24'd0, 4'd8, 4'(LEVELS)};

    // Every register, with and without back-pressure
    for (int pressure = 0; pressure < 2; pressure++) begin
      bready_percent = pressure ? 30 : 100;
      rready_percent = pressure ? 30 : 100;
      axi_expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_SIGNATURE, 32'h0, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_SIG_HIGH, 32'h0, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_FAIL, 32'h0, 32'hFFFF_FFFF, OKAY);
      axi_expect_read(ADDRESS_CONFIG, config_value, 32'hFFFF_FFFF, OKAY);
    end

    // Writes to read-only registers change nothing
    for (int index = 0; index < 8; index++) begin
      if (index != 1 && index != 3) begin
        axi_expect_write(8'(4 * index), 32'hFFFF_FFFF, 4'hF, index % 3, OKAY);
      end
    end
    axi_expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_CONFIG, config_value, 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);

    // CONTROL without bit 0, or with bit 0 outside the strobe, starts nothing
    axi_expect_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, 4'hF, ORDER_TOGETHER, OKAY);
    axi_expect_write(ADDRESS_CONTROL, 32'h0000_0001, 4'hE, ORDER_DATA_FIRST, OKAY);
    clk_cycles(40);
    axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);

    // Unmapped and misaligned addresses
    bready_percent = 50;
    rready_percent = 50;
    for (int address = 'h20; address < 'h100; address += 'h1C) begin
      axi_expect_read(8'(address), 32'h0, 32'hFFFF_FFFF, SLVERR);
      axi_expect_write(8'(address), 32'hFFFF_FFFF, 4'hF, address % 3, SLVERR);
    end
    for (int address = 1; address < 'h20; address += 3) begin
      if (address % 4 != 0) begin
        axi_expect_read(8'(address), 32'h0, 32'hFFFF_FFFF, SLVERR);
        axi_expect_write(8'(address), 32'hFFFF_FFFF, 4'hF, address % 3, SLVERR);
      end
    end
    axi_expect_write(8'hFC, 32'h1, 4'hF, ORDER_TOGETHER, SLVERR);
    axi_expect_write(8'h0D, 32'hF, 4'hF, ORDER_TOGETHER, SLVERR);

    // ERROR flags, cleared bit by bit and under the strobe
    push_command(1'b0, 1'b1, 1'b0, 0);
    push_command(1'b0, 1'b0, 1'b1, 1);
    push_command(1'b1, 1'b1, 1'b0, 0);
    for (int level = 1; level < LEVELS; level++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
    end
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(2);
    wait_queue();
    check_error_register();
    axi_expect_write(ADDRESS_ERROR, 32'hF, 4'hE, ORDER_ADDRESS_FIRST, OKAY);
    check_error_register();
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      axi_expect_write(ADDRESS_ERROR, 32'(1 << bit_index), 4'h1, bit_index % 3, OKAY);
      error_flags[bit_index] = 1'b0;
      check_error_register();
    end
    axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);

    // Refusal beside a clear of the other flags
    for (int phase = 0; phase < 4; phase++) begin
      push_command(1'b1, 1'b0, 1'b0, 0);
      push_idle(phase);
      fork
        axi_expect_write(ADDRESS_ERROR, 32'hE, 4'hF, phase % 3, OKAY);
        wait_queue();
      join
      error_flags = error_flags & 4'b0001;
      check_error_register();
      clear_error_register();
    end

    // Write address and data in either order, under random back-pressure, with core traffic
    write_percent   = 30;
    command_percent = 0;
    start_traffic(SOURCE_RANDOM);
    for (int round = 0; round < 60; round++) begin
      bready_percent = 20 + random_below(81);
      rready_percent = 20 + random_below(81);
      order = random_below(3);
      case (random_below(4))
        0: axi_expect_write(ADDRESS_ERROR, 32'hF, 4'(random_below(16)), order, OKAY);
        1: axi_expect_write(8'(4 * random_below(8)) | 8'h40, random_word(), 4'hF, order, SLVERR);
        2: axi_expect_read(ADDRESS_CONFIG, config_value, 32'hFFFF_FFFF, OKAY);
        default: axi_expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
      endcase
    end
    source = SOURCE_IDLE;
    push_idle(4);
    wait_queue();
    bready_percent = 100;
    rready_percent = 100;
    while (depth > 0) begin
      push_command(1'b0, 1'b1, 1'b0, 0);
      wait_queue();
    end
    clear_error_register();
    axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);
    sweep();
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  // Poll STATUS until done, then check the result registers and pins
  task automatic bist_result();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;
    logic        seen_running;
    logic [63:0] signature;
    int          polls;

    seen_running = 1'b0;
    polls        = 0;
    data         = '0;
    while (!data[2]) begin
      axi_read(ADDRESS_STATUS, data, response, done);
      if (data[6:0] == {3'(depth), 4'b0011} && !seen_running) begin
        seen_running = 1'b1;
        axi_expect_read(ADDRESS_SIGNATURE, 32'h0, 32'hFFFF_FFFF, OKAY);
        axi_expect_read(ADDRESS_FAIL, 32'h0, 32'hFFFF_FFFF, OKAY);
      end else if (data[6:0] != {3'(depth), 4'b0011} && data[6:0] != {3'(depth), 4'b1101}
                   && (seen_running || data[6:0] != {3'(depth), 4'b0001})) begin
        fail($sformatf("STATUS %h during BIST", data));
      end
      if (++polls > BIST_LIMIT / 4) begin
        fail("BIST did not finish");
        return;
      end
    end
    if (!seen_running) begin
      fail("STATUS never showed BIST running");
    end
    if (!bist_locked) begin
      fail("rf_ready did not drop for BIST");
    end

    signature = expected_signature();
    clk_cycles(4);
    axi_expect_read(ADDRESS_STATUS, {25'd0, 3'(depth), 4'b1101}, 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_SIGNATURE, signature[31:0], 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_SIG_HIGH, signature[63:32], 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_FAIL, 32'h0, 32'hFFFF_FFFF, OKAY);
    if (bist_pass !== 1'b1) begin
      fail("bist_pass low after a passing BIST");
    end
  endtask

  task automatic bist_finish();
    logic [63:0] signature;

    bist_result();

    // A second start is ignored
    signature = expected_signature();
    bist_start = 1'b1;
    clk_cycles(6);
    bist_start = 1'b0;
    axi_expect_write(ADDRESS_CONTROL, 32'h1, 4'hF, ORDER_TOGETHER, OKAY);
    clk_cycles(20);
    axi_expect_read(ADDRESS_STATUS, {25'd0, 3'(depth), 4'b1101}, 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_SIGNATURE, signature[31:0], 32'hFFFF_FFFF, OKAY);
    axi_expect_read(ADDRESS_FAIL, 32'h0, 32'hFFFF_FFFF, OKAY);
    clk_cycles(200);
    $display("bist: signature %h, bist_pass %b", signature, bist_pass);
  endtask

  // A CONTROL write that meets a reset may still start BIST once the reset is over
  task automatic resolve_bist_start(input logic allowed, output logic started);
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;

    clk_cycles(12);
    axi_read(ADDRESS_STATUS, data, response, done);
    started = data[1] || data[2] || bist_locked;
    if (started) begin
      if (!allowed) begin
        fail("BIST started with no CONTROL write");
      end
      $display("reset: the CONTROL write started BIST after the reset");
      bist_result();
      clk_reset(RESET_CYCLES, 1'b0);
      bist_armed = 1'b0;
      after_reset(1'b1);
    end
    bist_armed = 1'b0;
  endtask

  // After rst_n the block works from a clean state again
  task automatic bist_recover(input logic odd_phase);
    clk_reset(RESET_CYCLES, odd_phase);
    bist_armed = 1'b0;
    clk_cycles(2);
    if (bist_pass !== 1'b0) begin
      fail("bist_pass still high after rst_n");
    end
    after_reset(1'b1);
    fill_registers();
    push_command(1'b1, 1'b0, 1'b0, 0);
    push_idle(1);
    wait_queue();
    fill_registers();
    push_idle(10);
    push_command(1'b0, 1'b0, 1'b1, 1);
    push_idle(2);
    wait_queue();
    wait_run(RESTORE_LIMIT + 8);
    sweep();
  endtask

  task automatic arm_bist();
    bist_armed         = 1'b1;
    bist_earliest      = 0;
    bist_deadline      = 1 << 30;
    bist_request_cycle = cycle_count;
  endtask

  // Pin rise in the present cycle, so rf_ready must fall three or four cycles later
  task automatic pin_start();
    #(period_ns / 3.0);
    arm_bist();
    bist_earliest      = cycle_count + 3;
    bist_deadline      = cycle_count + 4;
    bist_request_cycle = cycle_count;
    bist_start         = 1'b1;
    clk_cycles(5);
    bist_start    = 1'b0;
  endtask

  task automatic run_bist_pin();
    logic [31:0] data;
    logic [1:0]  response;
    logic        done;

    // Starts during reset and a pin held over the release are ignored
    @(posedge clk);
    #(reset_ns);
    rst_n = 1'b0;
    clk_cycles(1);
    bist_start = 1'b1;
    clk_cycles(4);
    bist_start = 1'b0;
    clk_cycles(2);
    bist_start = 1'b1;
    clk_cycles(4);
    #(reset_ns);
    rst_n = 1'b1;
    wait_run(READY_LIMIT + 8);
    clk_cycles(10);
    bist_start = 1'b0;
    write_percent   = 40;
    command_percent = 0;
    start_traffic(SOURCE_RANDOM);
    clk_cycles(100);
    source = SOURCE_IDLE;
    axi_expect_read(ADDRESS_STATUS, status_value(1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF, OKAY);
    push_idle(4);
    wait_queue();
    sweep();

    for (int round = 0; round < 2; round++) begin
      fill_registers();
      write_percent   = 40;
      command_percent = 0;
      start_traffic(SOURCE_RANDOM);
      clk_cycles(30 + round);

      // Pin start during traffic, in both clk phases
      pin_start();
      clk_cycles(20);
      if (!bist_locked) begin
        fail("rf_ready did not drop after bist_start");
      end
      source = SOURCE_IDLE;
      bist_finish();
      bist_recover(1'(round));
    end
  endtask

  task automatic run_bist_axi();
    request_t request;

    for (int round = 0; round < 3; round++) begin
      fill_registers();
      write_percent   = 30;
      command_percent = 0;
      arm_bist();

      case (round)
        // During traffic
        0: begin
          start_traffic(SOURCE_RANDOM);
          axi_expect_write(ADDRESS_CONTROL, 32'h1, 4'h1, ORDER_TOGETHER, OKAY);
        end

        // Behind an abort with a full bank to restore
        1: begin
          push_command(1'b1, 1'b0, 1'b0, 0);
          push_idle(1);
          wait_queue();
          write_bank_level(2, 0, 1, 16);
          push_command(1'b0, 1'b0, 1'b1, 1);
          wait_queue();
          axi_expect_write(ADDRESS_CONTROL, 32'h1, 4'h1, ORDER_DATA_FIRST, OKAY);
        end

        // CONTROL and the pin together
        default: begin
          start_traffic(SOURCE_RANDOM);
          fork
            axi_expect_write(ADDRESS_CONTROL, 32'h1, 4'hF, ORDER_ADDRESS_FIRST, OKAY);
            pin_start();
          join
        end
      endcase
      clk_cycles(20);
      if (!bist_locked && ready_state != READY_RESTORE) begin
        fail("rf_ready did not drop after the CONTROL write");
      end
      source = SOURCE_IDLE;
      clk_cycles(RESTORE_LIMIT);
      bist_finish();

      // The clk domain restarts in the other aclk phase for the next round
      bist_recover(1'(round % 2));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [63:0] seed;
    int          seed_value;

    error_count       = 0;
    cycle_count       = 0;
    source            = SOURCE_IDLE;
    write_percent     = 40;
    command_percent   = 10;
    nest_schedule     = 0;
    ready_state       = READY_RESET;
    reset_held        = 1'b0;
    clk_ready_seen    = 1'b0;
    bist_armed        = 1'b0;
    bist_locked       = 1'b0;
    bist_pass_seen    = 1'b0;
    bist_request_cycle = 0;
    bist_earliest     = 0;
    bist_deadline     = 1 << 30;
    wait_cycles_count = 0;
    error_flags       = '0;
    vector_cause_sum  = '0;
    accepted_reads    = 0;
    accepted_writes   = 0;
    accepted_requests = 0;
    refused_requests  = 0;
    restore_count     = 0;
    restore_cycles    = 0;
    restore_registers = 0;
    init_cycles       = 0;
    aborts_accepted   = 0;
    flow_drops        = 0;
    probe_latency     = -1;
    probe_cycle       = 0;
    probe_value       = '0;
    bready_percent    = 100;
    rready_percent    = 100;
    areset_edges      = 0;
    rst_edges_aclk    = 0;
    axi_abandon       = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    bist_start        = 1'b0;
    model_reset();
    for (int slot = 0; slot < 16; slot++) begin
      clk_busy_history[slot] = 1'b1;
    end
    response_rule = RULE_EITHER;
    axi_idle();
    drive_request(idle_request());
    rst_n   = 1'b0;
    aresetn = 1'b0;

    wait (clock_set);
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed_value);
    random_state = (seed == 0) ? 64'h1 : seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("vrf_tb: test %s seed %0d period %0.3f ns LEVELS %0d", test_name, seed_value,
             period_ns, LEVELS);

    power_on();
    $display("vrf_tb: rf_ready rose %0d cycles after reset", init_cycles);

    case (test_name)
      "workload", "third", "idle", "restore", "nesting", "vectors", "reset_clk",
      "reset_axi", "reset_min", "axi", "bist_pin", "bist_axi": begin
        run_started = 1'b1;
        wait (run_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(8);
    $display("FIGURE cycles %0d", cycle_count);
    $display("vrf_tb: %0d requests accepted, %0d refused, %0d restores", accepted_requests,
             refused_requests, restore_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

  // ==========================================================================
  // Run processes
  // ==========================================================================

  // Each run is its own process, which keeps every simulator coroutine small
  logic run_started  = 1'b0;
  logic run_finished = 1'b0;

  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : third_run
    wait (run_started);
    if (test_name == "third") begin
      run_third();
      run_finished = 1'b1;
    end
  end

  initial begin : idle_run
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      run_finished = 1'b1;
    end
  end

  initial begin : restore_run
    wait (run_started);
    if (test_name == "restore") begin
      run_restore();
      run_finished = 1'b1;
    end
  end

  initial begin : nesting_run
    wait (run_started);
    if (test_name == "nesting") begin
      run_nesting();
      run_finished = 1'b1;
    end
  end

  initial begin : vectors_run
    wait (run_started);
    if (test_name == "vectors") begin
      run_vectors();
      run_finished = 1'b1;
    end
  end

  initial begin : reset_clk_run
    wait (run_started);
    if (test_name == "reset_clk") begin
      run_reset_clk();
      run_finished = 1'b1;
    end
  end

  initial begin : reset_axi_run
    wait (run_started);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      run_finished = 1'b1;
    end
  end

  initial begin : reset_min_run
    wait (run_started);
    if (test_name == "reset_min") begin
      run_reset_min();
      run_finished = 1'b1;
    end
  end

  initial begin : axi_run
    wait (run_started);
    if (test_name == "axi") begin
      run_axi();
      run_finished = 1'b1;
    end
  end

  initial begin : bist_pin_run
    wait (run_started);
    if (test_name == "bist_pin") begin
      run_bist_pin();
      run_finished = 1'b1;
    end
  end

  initial begin : bist_axi_run
    wait (run_started);
    if (test_name == "bist_axi") begin
      run_bist_axi();
      run_finished = 1'b1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    int limit;
    wait (clock_set);
    limit = 200000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(period_ns * real'(limit));
    $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle_count, test_name);
    $finish;
  end

endmodule
