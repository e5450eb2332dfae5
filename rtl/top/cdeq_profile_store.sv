// ---------------------------------------------------------------------------
// cdeq_profile_store.sv: four CD profile SRAMs with BIST
// ---------------------------------------------------------------------------
module cdeq_profile_store
  import cdeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // copy engine port
  input  logic        copy_read,
  input  logic [1:0]  copy_sram,
  input  logic [7:0]  copy_address,
  output logic        copy_rvalid,
  output logic [31:0] copy_rdata,

  // register window port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [1:0]  access_sram,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // memory BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // ---------------------------------------------------------------------------
  // Arbitration: the copy engine first, the window in a free cycle
  // ---------------------------------------------------------------------------
  logic       access_pending;
  logic       grant;
  logic [3:0] copy_hit;
  logic [3:0] grant_hit;

  assign grant = access_pending && !(copy_read && copy_sram == access_sram);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      copy_hit[s]  = copy_read && copy_sram == 2'(s);
      grant_hit[s] = grant && access_sram == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (access_valid) begin
      access_pending <= 1'b1;
    end else if (grant) begin
      access_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM input registers, one set beside each macro
  // ---------------------------------------------------------------------------
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_address;
  logic [3:0][31:0]  sram_wdata;
  logic [3:0][31:0]  sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 4'd0;
      sram_we <= 4'd0;
    end else begin
      sram_ce <= copy_hit | grant_hit;
      sram_we <= grant_hit & {4{access_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (copy_hit[s]) begin
        sram_address[s] <= copy_address;
      end else if (grant_hit[s]) begin
        sram_address[s] <= access_address;
        sram_wdata[s]   <= access_wdata;
      end
    end
  end

  // read return tags
  logic       copy_issued;
  logic [1:0] copy_issued_sram;
  logic       copy_in_macro;
  logic [1:0] copy_macro_sram;
  logic       access_issued;
  logic       access_in_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_issued     <= 1'b0;
      copy_in_macro   <= 1'b0;
      copy_rvalid     <= 1'b0;
      access_issued   <= 1'b0;
      access_in_macro <= 1'b0;
      access_done     <= 1'b0;
    end else begin
      copy_issued     <= copy_read;
      copy_in_macro   <= copy_issued;
      copy_rvalid     <= copy_in_macro;
      access_issued   <= grant;
      access_in_macro <= access_issued;
      access_done     <= access_in_macro;
    end
  end

  always_ff @(posedge clk) begin
    copy_issued_sram <= copy_sram;
    copy_macro_sram  <= copy_issued_sram;
  end

  // SRAM output registers
  always_ff @(posedge clk) begin
    if (copy_in_macro) begin
      copy_rdata <= sram_rdata[copy_macro_sram];
    end
    if (access_in_macro) begin
      access_rdata <= sram_rdata[access_sram];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros and BIST engines
  // ---------------------------------------------------------------------------
  logic [3:0] engine_active;
  logic [3:0] engine_done;
  logic       bist_clk;
  logic       bist_enable;

  assign bist_enable = !rst_n || bist_start || (|engine_active);
  assign bist_done   = &engine_done;

  cdeq_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_profile
    logic        bist_enable_sram;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [31:0] bist_wdata;

    cdeq_mbist #(
      .DEPTH (256),
      .WIDTH (32)
    ) u_mbist (
      .clk        (bist_clk),
      .rst_n      (rst_n),
      .start      (bist_start),
      .active     (engine_active[s]),
      .done       (engine_done[s]),
      .fail       (bist_fail[s]),
      .mem_enable (bist_enable_sram),
      .mem_read   (),
      .mem_write  (bist_write),
      .mem_addr   (bist_address),
      .mem_wdata  (bist_wdata),
      .mem_rdata  (sram_rdata[s])
    );

    cdeq_sram_256x32 u_sram (
      .clk        (clk),
      .bist_mode  (engine_active[s]),
      .ce         (sram_ce[s]),
      .we         (sram_we[s]),
      .addr       (sram_address[s]),
      .wdata      (sram_wdata[s]),
      .rdata      (sram_rdata[s]),
      .bist_ce    (bist_enable_sram),
      .bist_we    (bist_write),
      .bist_addr  (bist_address),
      .bist_wdata (bist_wdata)
    );
  end

endmodule
