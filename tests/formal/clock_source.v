// ----------------------------------------------------------------------------
// clock_source.v  Clock of the formal benches
// ----------------------------------------------------------------------------

module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
