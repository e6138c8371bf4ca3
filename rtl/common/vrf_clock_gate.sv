// ----------------------------------------------------------------------------
// vrf_clock_gate.sv  Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module vrf_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // Reset opens the gate so that synchronous reset reaches every gated group.
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
