// ----------------------------------------------------------------------------
// vrf_sram.sv  Version SRAM macro with BIST input multiplexer
// ----------------------------------------------------------------------------

module vrf_sram
  import vrf_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_en,
  input  logic [SRAM_ADDR-1:0]  write_addr,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic                  read_en,
  input  logic [SRAM_ADDR-1:0]  read_addr,
  output logic [DATA_WIDTH-1:0] read_data,

  input  logic                  bist_en,
  input  logic                  bist_we,
  input  logic                  bist_re,
  input  logic [SRAM_ADDR-1:0]  bist_addr,
  input  logic [DATA_WIDTH-1:0] bist_data
);

  logic                  macro_wen;
  logic [SRAM_ADDR-1:0]  macro_waddr;
  logic [DATA_WIDTH-1:0] macro_wdata;
  logic                  macro_ren;
  logic [SRAM_ADDR-1:0]  macro_raddr;

  // ---------------------------------------------------------------------------
  // BIST input multiplexer
  // ---------------------------------------------------------------------------
  assign macro_wen   = bist_en ? bist_we   : write_en;
  assign macro_waddr = bist_en ? bist_addr : write_addr;
  assign macro_wdata = bist_en ? bist_data : write_data;
  assign macro_ren   = bist_en ? bist_re   : read_en;
  assign macro_raddr = bist_en ? bist_addr : read_addr;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // Every write covers the whole word, so the bit mask is tied high.
  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  ({DATA_WIDTH{1'b1}}),
    .wclk      (clk)
  );

endmodule
