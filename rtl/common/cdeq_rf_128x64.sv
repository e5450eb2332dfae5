// ---------------------------------------------------------------------------
// cdeq_rf_128x64.sv: 128x64 1R1W register file with BIST port
// ---------------------------------------------------------------------------
module cdeq_rf_128x64 (
  input  logic        clk,
  input  logic        bist_mode,

  // functional port
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // BIST port, one address for both sides
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_ren   = bist_mode ? bist_ren   : ren;
  assign macro_wen   = bist_mode ? bist_wen   : wen;
  assign macro_raddr = bist_mode ? bist_addr  : raddr;
  assign macro_waddr = bist_mode ? bist_addr  : waddr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;
  assign macro_wmask = bist_mode ? '1         : wmask;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_ren),
    .wen_in   (macro_wen),
    .raddr_in (macro_raddr),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask),
    .rdata_out(rdata)
  );

endmodule
