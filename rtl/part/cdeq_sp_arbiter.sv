// ---------------------------------------------------------------------------
// cdeq_sp_arbiter.sv: single-port SRAM access, datapath before configuration
// ---------------------------------------------------------------------------
module cdeq_sp_arbiter #(
  parameter int ADDR_WIDTH = 5,
  parameter int DATA_WIDTH = 46
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,

  // datapath reads
  input  logic                  datapath_read,
  input  logic [ADDR_WIDTH-1:0] datapath_addr,
  output logic                  datapath_check,

  // configuration access
  input  logic                  cfg_request,
  input  logic                  cfg_write,
  input  logic [ADDR_WIDTH-1:0] cfg_addr,
  input  logic [DATA_WIDTH-1:0] cfg_wdata,
  output logic                  cfg_grant,

  // wrapper functional port
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_wdata
);

  // The datapath reads at most every second cycle, so a configuration
  // request waits for one cycle at most.
  assign cfg_grant = cfg_request && !datapath_read;

  assign mem_ce    = datapath_read || cfg_request;
  assign mem_we    = cfg_grant && cfg_write;
  assign mem_addr  = datapath_read ? datapath_addr : cfg_addr;
  assign mem_wdata = cfg_wdata;

  // read data of a datapath access, to be parity checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_check <= 1'b0;
    end else begin
      datapath_check <= datapath_read && !bist_mode;
    end
  end

endmodule
