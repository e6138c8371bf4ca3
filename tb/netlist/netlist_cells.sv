// ----------------------------------------------------------------------------
// netlist_cells.sv  Sequential kit cells for Verilator netlist runs
// ----------------------------------------------------------------------------

// These models take the place of the kit's sequential cells in Verilator
// builds, with the same names, pins and functions. The kit's sequential
// primitives are updated there without nonblocking semantics, so two flops in
// series on one clock pass a bit through both on one edge. Icarus reads the
// kit's own models.

`define NETSIM_FLOP(name) \
  module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~D; \
  endmodule

`define NETSIM_SCAN_FLOP(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) QN <= SE ? ~SI : ~D; \
  endmodule

// RESETN low sets QN and SETN low clears it, and SETN wins when both are low.
// The output follows the reset level, as the kit's table does, because a
// reset that is already low at time 0 gives no edge to a two-state simulator.
`define NETSIM_RESET_FLOP(name) \
  module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
    logic stored; \
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!SETN) stored <= 1'b0; \
      else if (!RESETN) stored <= 1'b1; \
      else stored <= ~D; \
    assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : stored; \
  endmodule

// The enable is latched while CLK is low, as in the kit's gate
`define NETSIM_CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic open; \
    always_latch if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

`NETSIM_FLOP(DFFHQNx1_ASAP7_75t_R)
`NETSIM_FLOP(DFFHQNx2_ASAP7_75t_R)
`NETSIM_FLOP(DFFHQNx3_ASAP7_75t_R)

`NETSIM_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`NETSIM_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`NETSIM_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`NETSIM_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`NETSIM_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

`NETSIM_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`NETSIM_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
