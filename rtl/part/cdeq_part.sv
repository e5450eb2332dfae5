// ---------------------------------------------------------------------------
// cdeq_part.sv: one partition of the filter bank
// ---------------------------------------------------------------------------
module cdeq_part
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           part_index,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out,

  // residue samples
  input  logic                 dist_valid,
  input  logic                 dist_frame_start,
  input  logic [TAG_WIDTH-1:0] dist_tag,
  input  logic [9:0]           dist_i,
  input  logic [9:0]           dist_q,

  // forward exchange
  output logic                 fx_out_valid,
  output logic                 fx_out_frame_start,
  output logic [W-1:0]         fx_out_re,
  output logic [W-1:0]         fx_out_im,
  input  logic                 fx_in_valid,
  input  logic                 fx_in_frame_start,
  input  logic [W-1:0]         fx_in_re,
  input  logic [W-1:0]         fx_in_im,

  // inverse exchange
  output logic                 ix_out_valid,
  output logic                 ix_out_frame_start,
  output logic [W-1:0]         ix_out_re,
  output logic [W-1:0]         ix_out_im,
  input  logic                 ix_in_valid,
  input  logic                 ix_in_frame_start,
  input  logic [W-1:0]         ix_in_re,
  input  logic [W-1:0]         ix_in_im,

  // output samples
  output logic                 mrg_valid,
  output logic                 mrg_seg_start,
  output logic [11:0]          mrg_i,
  output logic [11:0]          mrg_q,

  // configuration
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [1:0]           cfg_mem,
  input  logic [5:0]           cfg_addr,
  input  logic [22:0]          cfg_wdata,
  input  logic                 cfg_bist_start,
  output logic                 cfg_ack,
  output logic [22:0]          cfg_rdata,
  output logic [3:0]           cfg_parity_err,
  output logic                 cfg_bist_done,
  output logic [7:0]           cfg_bist_fail,
  output logic                 cfg_bank_used
);

  // memory numbering, as cfg_mem and cfg_bist_fail
  localparam int ANALYSIS_COEF  = int'(CFG_MEM_ANALYSIS);
  localparam int SYNTHESIS_COEF = int'(CFG_MEM_SYNTHESIS);
  localparam int TAP_A          = int'(CFG_MEM_TAP_A);
  localparam int TAP_B          = int'(CFG_MEM_TAP_B);
  localparam int HISTORY        = 4;
  localparam int OVERLAP        = 5;
  localparam int REORDER_A      = 6;
  localparam int REORDER_B      = 7;

  // The flow stitches the scan chains, so the RTL ties them to zero.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and static inputs
  // ---------------------------------------------------------------------------
  logic       rst_n_reg;
  logic [1:0] part_index_reg;

  always_ff @(posedge clk) begin
    rst_n_reg      <= rst_n;
    part_index_reg <= part_index;
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Valid and frame-start registers take the port reset, so that a transfer
  // in the first cycle after reset reaches the units, which leave reset one
  // cycle later.
  logic                 dist_valid_reg;
  logic                 dist_frame_start_reg;
  logic [TAG_WIDTH-1:0] dist_tag_reg;
  logic [9:0]           dist_i_reg;
  logic [9:0]           dist_q_reg;
  logic                 fx_in_valid_reg;
  logic                 fx_in_frame_start_reg;
  logic [W-1:0]         fx_in_re_reg;
  logic [W-1:0]         fx_in_im_reg;
  logic                 ix_in_valid_reg;
  logic                 ix_in_frame_start_reg;
  logic [W-1:0]         ix_in_re_reg;
  logic [W-1:0]         ix_in_im_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_reg        <= 1'b0;
      dist_frame_start_reg  <= 1'b0;
      fx_in_valid_reg       <= 1'b0;
      fx_in_frame_start_reg <= 1'b0;
      ix_in_valid_reg       <= 1'b0;
      ix_in_frame_start_reg <= 1'b0;
    end else begin
      dist_valid_reg        <= dist_valid;
      dist_frame_start_reg  <= dist_frame_start;
      fx_in_valid_reg       <= fx_in_valid;
      fx_in_frame_start_reg <= fx_in_frame_start;
      ix_in_valid_reg       <= ix_in_valid;
      ix_in_frame_start_reg <= ix_in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    dist_tag_reg <= dist_tag;
    dist_i_reg   <= dist_i;
    dist_q_reg   <= dist_q;
    fx_in_re_reg <= fx_in_re;
    fx_in_im_reg <= fx_in_im;
    ix_in_re_reg <= ix_in_re;
    ix_in_im_reg <= ix_in_im;
  end

  // ---------------------------------------------------------------------------
  // Memory signals
  // ---------------------------------------------------------------------------
  // single-port memories, indexed as cfg_mem
  logic [3:0]       sram_read;
  logic [3:0][4:0]  sram_read_addr;
  logic [3:0][45:0] sram_rdata;
  logic [3:0]       sram_ce;
  logic [3:0]       sram_we;
  logic [3:0][4:0]  sram_addr;
  logic [3:0][45:0] sram_wdata;
  logic [3:0]       sram_check;

  // register files
  logic        history_ren;
  logic [6:0]  history_raddr;
  logic [63:0] history_rdata;
  logic        history_wen;
  logic [6:0]  history_waddr;
  logic [63:0] history_wdata;
  logic [63:0] history_wmask;
  logic        overlap_ren;
  logic [6:0]  overlap_raddr;
  logic [63:0] overlap_rdata;
  logic        overlap_wen;
  logic [6:0]  overlap_waddr;
  logic [63:0] overlap_wdata;
  logic [63:0] overlap_wmask;
  logic        reorder_a_ren;
  logic [5:0]  reorder_a_raddr;
  logic [63:0] reorder_a_rdata;
  logic        reorder_a_wen;
  logic [5:0]  reorder_a_waddr;
  logic [63:0] reorder_a_wdata;
  logic [63:0] reorder_a_wmask;
  logic        reorder_b_ren;
  logic [5:0]  reorder_b_raddr;
  logic [63:0] reorder_b_rdata;
  logic        reorder_b_wen;
  logic [5:0]  reorder_b_waddr;
  logic [63:0] reorder_b_wdata;
  logic [63:0] reorder_b_wmask;

  // ---------------------------------------------------------------------------
  // Forward path
  // ---------------------------------------------------------------------------
  logic                 analysis_valid;
  logic                 analysis_frame_start;
  logic [TAG_WIDTH-1:0] analysis_tag;
  logic [W-1:0]         analysis_re;
  logic [W-1:0]         analysis_im;
  logic                 fft_fwd_valid;
  logic                 fft_fwd_frame_start;
  logic [TAG_WIDTH-1:0] fft_fwd_tag;
  logic [W-1:0]         fft_fwd_re;
  logic [W-1:0]         fft_fwd_im;
  logic                 reorder_fwd_valid;
  logic                 reorder_fwd_frame_start;
  logic [TAG_WIDTH-1:0] reorder_fwd_tag;
  logic [W-1:0]         reorder_fwd_re;
  logic [W-1:0]         reorder_fwd_im;
  logic                 twiddle_fwd_valid;
  logic                 twiddle_fwd_frame_start;
  logic [TAG_WIDTH-1:0] twiddle_fwd_tag;
  logic [W-1:0]         twiddle_fwd_re;
  logic [W-1:0]         twiddle_fwd_im;

  cdeq_analysis u_analysis (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .part_index     (part_index_reg),
    .s_valid        (dist_valid_reg),
    .s_frame_start  (dist_frame_start_reg),
    .s_tag          (dist_tag_reg),
    .s_i            (dist_i_reg),
    .s_q            (dist_q_reg),
    .out_valid      (analysis_valid),
    .out_frame_start(analysis_frame_start),
    .out_tag        (analysis_tag),
    .out_re         (analysis_re),
    .out_im         (analysis_im),
    .coef_rd        (sram_read[ANALYSIS_COEF]),
    .coef_addr      (sram_read_addr[ANALYSIS_COEF]),
    .coef_rdata     (sram_rdata[ANALYSIS_COEF]),
    .hist_ren       (history_ren),
    .hist_raddr     (history_raddr),
    .hist_rdata     (history_rdata),
    .hist_wen       (history_wen),
    .hist_waddr     (history_waddr),
    .hist_wdata     (history_wdata),
    .hist_wmask     (history_wmask)
  );

  cdeq_fft_fwd u_fft_fwd (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .in_valid       (analysis_valid),
    .in_frame_start (analysis_frame_start),
    .in_tag         (analysis_tag),
    .in_re          (analysis_re),
    .in_im          (analysis_im),
    .out_valid      (fft_fwd_valid),
    .out_frame_start(fft_fwd_frame_start),
    .out_tag        (fft_fwd_tag),
    .out_re         (fft_fwd_re),
    .out_im         (fft_fwd_im)
  );

  cdeq_reorder #(
    .MODE(0)
  ) u_reorder_fwd (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .in_valid       (fft_fwd_valid),
    .in_frame_start (fft_fwd_frame_start),
    .in_tag         (fft_fwd_tag),
    .in_re          (fft_fwd_re),
    .in_im          (fft_fwd_im),
    .out_valid      (reorder_fwd_valid),
    .out_frame_start(reorder_fwd_frame_start),
    .out_tag        (reorder_fwd_tag),
    .out_re         (reorder_fwd_re),
    .out_im         (reorder_fwd_im),
    .ram_ren        (reorder_a_ren),
    .ram_raddr      (reorder_a_raddr),
    .ram_rdata      (reorder_a_rdata),
    .ram_wen        (reorder_a_wen),
    .ram_waddr      (reorder_a_waddr),
    .ram_wdata      (reorder_a_wdata),
    .ram_wmask      (reorder_a_wmask)
  );

  cdeq_twiddle #(
    .INVERSE(0)
  ) u_twiddle_fwd (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .part_index     (part_index_reg),
    .in_valid       (reorder_fwd_valid),
    .in_frame_start (reorder_fwd_frame_start),
    .in_tag         (reorder_fwd_tag),
    .in_re          (reorder_fwd_re),
    .in_im          (reorder_fwd_im),
    .out_valid      (twiddle_fwd_valid),
    .out_frame_start(twiddle_fwd_frame_start),
    .out_tag        (twiddle_fwd_tag),
    .out_re         (twiddle_fwd_re),
    .out_im         (twiddle_fwd_im)
  );

  // ---------------------------------------------------------------------------
  // Equalizer between the exchanges
  // ---------------------------------------------------------------------------
  // The hub carries no tag, so each frame's tag waits here from its fx_out
  // frame start to its fx_in frame start, and likewise on the inverse side.
  // This holds because the hub latency is far below one frame.
  logic [TAG_WIDTH-1:0] fx_tag;
  logic [TAG_WIDTH-1:0] ix_tag;
  logic                 equalizer_valid;
  logic                 equalizer_frame_start;
  logic [TAG_WIDTH-1:0] equalizer_tag;
  logic [W-1:0]         equalizer_re;
  logic [W-1:0]         equalizer_im;
  logic                 bank_used;

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      fx_tag <= '0;
      ix_tag <= '0;
    end else begin
      if (twiddle_fwd_frame_start) begin
        fx_tag <= twiddle_fwd_tag;
      end
      if (equalizer_frame_start) begin
        ix_tag <= equalizer_tag;
      end
    end
  end

  cdeq_equalizer u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .part_index     (part_index_reg),
    .in_valid       (fx_in_valid_reg),
    .in_frame_start (fx_in_frame_start_reg),
    .in_tag         (fx_tag),
    .in_re          (fx_in_re_reg),
    .in_im          (fx_in_im_reg),
    .out_valid      (equalizer_valid),
    .out_frame_start(equalizer_frame_start),
    .out_tag        (equalizer_tag),
    .out_re         (equalizer_re),
    .out_im         (equalizer_im),
    .tap_a_rd       (sram_read[TAP_A]),
    .tap_a_addr     (sram_read_addr[TAP_A]),
    .tap_a_rdata    (sram_rdata[TAP_A]),
    .tap_b_rd       (sram_read[TAP_B]),
    .tap_b_addr     (sram_read_addr[TAP_B]),
    .tap_b_rdata    (sram_rdata[TAP_B]),
    .bank_used      (bank_used)
  );

  // ---------------------------------------------------------------------------
  // Inverse path
  // ---------------------------------------------------------------------------
  logic                 twiddle_inv_valid;
  logic                 twiddle_inv_frame_start;
  logic [TAG_WIDTH-1:0] twiddle_inv_tag;
  logic [W-1:0]         twiddle_inv_re;
  logic [W-1:0]         twiddle_inv_im;
  logic                 reorder_inv_valid;
  logic                 reorder_inv_frame_start;
  logic [TAG_WIDTH-1:0] reorder_inv_tag;
  logic [W-1:0]         reorder_inv_re;
  logic [W-1:0]         reorder_inv_im;
  logic                 fft_inv_valid;
  logic                 fft_inv_frame_start;
  logic [TAG_WIDTH-1:0] fft_inv_tag;
  logic [W-1:0]         fft_inv_re;
  logic [W-1:0]         fft_inv_im;
  logic                 synthesis_valid;
  logic                 synthesis_seg_start;
  logic [11:0]          synthesis_i;
  logic [11:0]          synthesis_q;

  cdeq_twiddle #(
    .INVERSE(1)
  ) u_twiddle_inv (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .part_index     (part_index_reg),
    .in_valid       (ix_in_valid_reg),
    .in_frame_start (ix_in_frame_start_reg),
    .in_tag         (ix_tag),
    .in_re          (ix_in_re_reg),
    .in_im          (ix_in_im_reg),
    .out_valid      (twiddle_inv_valid),
    .out_frame_start(twiddle_inv_frame_start),
    .out_tag        (twiddle_inv_tag),
    .out_re         (twiddle_inv_re),
    .out_im         (twiddle_inv_im)
  );

  cdeq_reorder #(
    .MODE(1)
  ) u_reorder_inv (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .in_valid       (twiddle_inv_valid),
    .in_frame_start (twiddle_inv_frame_start),
    .in_tag         (twiddle_inv_tag),
    .in_re          (twiddle_inv_re),
    .in_im          (twiddle_inv_im),
    .out_valid      (reorder_inv_valid),
    .out_frame_start(reorder_inv_frame_start),
    .out_tag        (reorder_inv_tag),
    .out_re         (reorder_inv_re),
    .out_im         (reorder_inv_im),
    .ram_ren        (reorder_b_ren),
    .ram_raddr      (reorder_b_raddr),
    .ram_rdata      (reorder_b_rdata),
    .ram_wen        (reorder_b_wen),
    .ram_waddr      (reorder_b_waddr),
    .ram_wdata      (reorder_b_wdata),
    .ram_wmask      (reorder_b_wmask)
  );

  cdeq_fft_inv u_fft_inv (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .in_valid       (reorder_inv_valid),
    .in_frame_start (reorder_inv_frame_start),
    .in_tag         (reorder_inv_tag),
    .in_re          (reorder_inv_re),
    .in_im          (reorder_inv_im),
    .out_valid      (fft_inv_valid),
    .out_frame_start(fft_inv_frame_start),
    .out_tag        (fft_inv_tag),
    .out_re         (fft_inv_re),
    .out_im         (fft_inv_im)
  );

  cdeq_synthesis u_synthesis (
    .clk            (clk),
    .rst_n          (rst_n_reg),
    .part_index     (part_index_reg),
    .in_valid       (fft_inv_valid),
    .in_frame_start (fft_inv_frame_start),
    .in_tag         (fft_inv_tag),
    .in_re          (fft_inv_re),
    .in_im          (fft_inv_im),
    .mrg_valid      (synthesis_valid),
    .mrg_seg_start  (synthesis_seg_start),
    .mrg_i          (synthesis_i),
    .mrg_q          (synthesis_q),
    .coef_rd        (sram_read[SYNTHESIS_COEF]),
    .coef_addr      (sram_read_addr[SYNTHESIS_COEF]),
    .coef_rdata     (sram_rdata[SYNTHESIS_COEF]),
    .ovl_ren        (overlap_ren),
    .ovl_raddr      (overlap_raddr),
    .ovl_rdata      (overlap_rdata),
    .ovl_wen        (overlap_wen),
    .ovl_waddr      (overlap_waddr),
    .ovl_wdata      (overlap_wdata),
    .ovl_wmask      (overlap_wmask)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      fx_out_valid       <= 1'b0;
      fx_out_frame_start <= 1'b0;
      ix_out_valid       <= 1'b0;
      ix_out_frame_start <= 1'b0;
      mrg_valid          <= 1'b0;
      mrg_seg_start      <= 1'b0;
      cfg_bank_used      <= 1'b0;
    end else begin
      fx_out_valid       <= twiddle_fwd_valid;
      fx_out_frame_start <= twiddle_fwd_frame_start;
      ix_out_valid       <= equalizer_valid;
      ix_out_frame_start <= equalizer_frame_start;
      mrg_valid          <= synthesis_valid;
      mrg_seg_start      <= synthesis_seg_start;
      cfg_bank_used      <= bank_used;
    end
  end

  always_ff @(posedge clk) begin
    fx_out_re <= twiddle_fwd_re;
    fx_out_im <= twiddle_fwd_im;
    ix_out_re <= equalizer_re;
    ix_out_im <= equalizer_im;
    mrg_i     <= synthesis_i;
    mrg_q     <= synthesis_q;
  end

  // ---------------------------------------------------------------------------
  // Configuration slave and BIST control
  // ---------------------------------------------------------------------------
  logic [3:0]  cfg_request;
  logic        cfg_request_write;
  logic [4:0]  cfg_request_addr;
  logic [45:0] cfg_request_wdata;
  logic [3:0]  cfg_grant;
  logic        bist_start;
  logic [7:0]  bist_active;
  logic [7:0]  bist_done;
  logic [7:0]  bist_fail;

  cdeq_part_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n_reg),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_mem       (cfg_mem),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_bist_start(cfg_bist_start),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_bist_done (cfg_bist_done),
    .cfg_bist_fail (cfg_bist_fail),
    .mem_request   (cfg_request),
    .mem_write     (cfg_request_write),
    .mem_addr      (cfg_request_addr),
    .mem_wdata     (cfg_request_wdata),
    .mem_grant     (cfg_grant),
    .mem_rdata     (sram_rdata),
    .bist_start    (bist_start),
    .engine_done   (bist_done),
    .engine_fail   (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // BIST clock
  // ---------------------------------------------------------------------------
  // The engines keep their clock while reset is applied, so that their
  // synchronous reset takes effect.
  logic bist_clk;

  cdeq_clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (!rst_n_reg || bist_start || |bist_active),
    .scan_en  (scan_en),
    .gated_clk(bist_clk)
  );

  // ---------------------------------------------------------------------------
  // Coefficient and tap memories
  // ---------------------------------------------------------------------------
  logic [3:0]       bist_sram_enable;
  logic [3:0]       bist_sram_write;
  logic [3:0][4:0]  bist_sram_addr;
  logic [3:0][45:0] bist_sram_wdata;
  logic [3:0]       parity_error;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    cdeq_sp_arbiter #(
      .ADDR_WIDTH(5),
      .DATA_WIDTH(46)
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n_reg),
      .bist_mode     (bist_active[m]),
      .datapath_read (sram_read[m]),
      .datapath_addr (sram_read_addr[m]),
      .datapath_check(sram_check[m]),
      .cfg_request   (cfg_request[m]),
      .cfg_write     (cfg_request_write),
      .cfg_addr      (cfg_request_addr),
      .cfg_wdata     (cfg_request_wdata),
      .cfg_grant     (cfg_grant[m]),
      .mem_ce        (sram_ce[m]),
      .mem_we        (sram_we[m]),
      .mem_addr      (sram_addr[m]),
      .mem_wdata     (sram_wdata[m])
    );

    cdeq_mbist #(
      .DEPTH   (32),
      .WIDTH   (46),
      .TWO_PORT(1'b0)
    ) u_bist (
      .clk       (bist_clk),
      .rst_n     (rst_n_reg),
      .start     (bist_start),
      .active    (bist_active[m]),
      .done      (bist_done[m]),
      .fail      (bist_fail[m]),
      .mem_enable(bist_sram_enable[m]),
      .mem_read  (),
      .mem_write (bist_sram_write[m]),
      .mem_addr  (bist_sram_addr[m]),
      .mem_wdata (bist_sram_wdata[m]),
      .mem_rdata (sram_rdata[m])
    );

    assign parity_error[m] = sram_check[m] && (^sram_rdata[m][22:0] || ^sram_rdata[m][45:23]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_reg) begin
      cfg_parity_err <= '0;
    end else begin
      cfg_parity_err <= parity_error;
    end
  end

  cdeq_sram_32x46 u_analysis_coef (
    .clk       (clk),
    .bist_mode (bist_active[ANALYSIS_COEF]),
    .ce        (sram_ce[ANALYSIS_COEF]),
    .we        (sram_we[ANALYSIS_COEF]),
    .addr      (sram_addr[ANALYSIS_COEF]),
    .wdata     (sram_wdata[ANALYSIS_COEF]),
    .rdata     (sram_rdata[ANALYSIS_COEF]),
    .bist_ce   (bist_sram_enable[ANALYSIS_COEF]),
    .bist_we   (bist_sram_write[ANALYSIS_COEF]),
    .bist_addr (bist_sram_addr[ANALYSIS_COEF]),
    .bist_wdata(bist_sram_wdata[ANALYSIS_COEF])
  );

  cdeq_sram_32x46 u_synthesis_coef (
    .clk       (clk),
    .bist_mode (bist_active[SYNTHESIS_COEF]),
    .ce        (sram_ce[SYNTHESIS_COEF]),
    .we        (sram_we[SYNTHESIS_COEF]),
    .addr      (sram_addr[SYNTHESIS_COEF]),
    .wdata     (sram_wdata[SYNTHESIS_COEF]),
    .rdata     (sram_rdata[SYNTHESIS_COEF]),
    .bist_ce   (bist_sram_enable[SYNTHESIS_COEF]),
    .bist_we   (bist_sram_write[SYNTHESIS_COEF]),
    .bist_addr (bist_sram_addr[SYNTHESIS_COEF]),
    .bist_wdata(bist_sram_wdata[SYNTHESIS_COEF])
  );

  cdeq_sram_32x46 u_tap_a (
    .clk       (clk),
    .bist_mode (bist_active[TAP_A]),
    .ce        (sram_ce[TAP_A]),
    .we        (sram_we[TAP_A]),
    .addr      (sram_addr[TAP_A]),
    .wdata     (sram_wdata[TAP_A]),
    .rdata     (sram_rdata[TAP_A]),
    .bist_ce   (bist_sram_enable[TAP_A]),
    .bist_we   (bist_sram_write[TAP_A]),
    .bist_addr (bist_sram_addr[TAP_A]),
    .bist_wdata(bist_sram_wdata[TAP_A])
  );

  cdeq_sram_32x46 u_tap_b (
    .clk       (clk),
    .bist_mode (bist_active[TAP_B]),
    .ce        (sram_ce[TAP_B]),
    .we        (sram_we[TAP_B]),
    .addr      (sram_addr[TAP_B]),
    .wdata     (sram_wdata[TAP_B]),
    .rdata     (sram_rdata[TAP_B]),
    .bist_ce   (bist_sram_enable[TAP_B]),
    .bist_we   (bist_sram_write[TAP_B]),
    .bist_addr (bist_sram_addr[TAP_B]),
    .bist_wdata(bist_sram_wdata[TAP_B])
  );

  // ---------------------------------------------------------------------------
  // History and overlap register files
  // ---------------------------------------------------------------------------
  logic [1:0]       bist_long_read;
  logic [1:0]       bist_long_write;
  logic [1:0][6:0]  bist_long_addr;
  logic [1:0][63:0] bist_long_wdata;
  logic [1:0][63:0] long_rdata;

  assign long_rdata = {overlap_rdata, history_rdata};

  for (genvar r = 0; r < 2; r++) begin : g_long_bist
    cdeq_mbist #(
      .DEPTH   (128),
      .WIDTH   (64),
      .TWO_PORT(1'b1)
    ) u_bist (
      .clk       (bist_clk),
      .rst_n     (rst_n_reg),
      .start     (bist_start),
      .active    (bist_active[HISTORY + r]),
      .done      (bist_done[HISTORY + r]),
      .fail      (bist_fail[HISTORY + r]),
      .mem_enable(),
      .mem_read  (bist_long_read[r]),
      .mem_write (bist_long_write[r]),
      .mem_addr  (bist_long_addr[r]),
      .mem_wdata (bist_long_wdata[r]),
      .mem_rdata (long_rdata[r])
    );
  end

  cdeq_rf_128x64 u_history (
    .clk       (clk),
    .bist_mode (bist_active[HISTORY]),
    .ren       (history_ren),
    .raddr     (history_raddr),
    .rdata     (history_rdata),
    .wen       (history_wen),
    .waddr     (history_waddr),
    .wdata     (history_wdata),
    .wmask     (history_wmask),
    .bist_ren  (bist_long_read[0]),
    .bist_wen  (bist_long_write[0]),
    .bist_addr (bist_long_addr[0]),
    .bist_wdata(bist_long_wdata[0])
  );

  cdeq_rf_128x64 u_overlap (
    .clk       (clk),
    .bist_mode (bist_active[OVERLAP]),
    .ren       (overlap_ren),
    .raddr     (overlap_raddr),
    .rdata     (overlap_rdata),
    .wen       (overlap_wen),
    .waddr     (overlap_waddr),
    .wdata     (overlap_wdata),
    .wmask     (overlap_wmask),
    .bist_ren  (bist_long_read[1]),
    .bist_wen  (bist_long_write[1]),
    .bist_addr (bist_long_addr[1]),
    .bist_wdata(bist_long_wdata[1])
  );

  // ---------------------------------------------------------------------------
  // Reorder register files
  // ---------------------------------------------------------------------------
  logic [1:0]       bist_short_read;
  logic [1:0]       bist_short_write;
  logic [1:0][5:0]  bist_short_addr;
  logic [1:0][63:0] bist_short_wdata;
  logic [1:0][63:0] short_rdata;

  assign short_rdata = {reorder_b_rdata, reorder_a_rdata};

  for (genvar r = 0; r < 2; r++) begin : g_short_bist
    cdeq_mbist #(
      .DEPTH   (64),
      .WIDTH   (64),
      .TWO_PORT(1'b1)
    ) u_bist (
      .clk       (bist_clk),
      .rst_n     (rst_n_reg),
      .start     (bist_start),
      .active    (bist_active[REORDER_A + r]),
      .done      (bist_done[REORDER_A + r]),
      .fail      (bist_fail[REORDER_A + r]),
      .mem_enable(),
      .mem_read  (bist_short_read[r]),
      .mem_write (bist_short_write[r]),
      .mem_addr  (bist_short_addr[r]),
      .mem_wdata (bist_short_wdata[r]),
      .mem_rdata (short_rdata[r])
    );
  end

  cdeq_rf_64x64 u_reorder_a (
    .clk       (clk),
    .bist_mode (bist_active[REORDER_A]),
    .ren       (reorder_a_ren),
    .raddr     (reorder_a_raddr),
    .rdata     (reorder_a_rdata),
    .wen       (reorder_a_wen),
    .waddr     (reorder_a_waddr),
    .wdata     (reorder_a_wdata),
    .wmask     (reorder_a_wmask),
    .bist_ren  (bist_short_read[0]),
    .bist_wen  (bist_short_write[0]),
    .bist_addr (bist_short_addr[0]),
    .bist_wdata(bist_short_wdata[0])
  );

  cdeq_rf_64x64 u_reorder_b (
    .clk       (clk),
    .bist_mode (bist_active[REORDER_B]),
    .ren       (reorder_b_ren),
    .raddr     (reorder_b_raddr),
    .rdata     (reorder_b_rdata),
    .wen       (reorder_b_wen),
    .waddr     (reorder_b_waddr),
    .wdata     (reorder_b_wdata),
    .wmask     (reorder_b_wmask),
    .bist_ren  (bist_short_read[1]),
    .bist_wen  (bist_short_write[1]),
    .bist_addr (bist_short_addr[1]),
    .bist_wdata(bist_short_wdata[1])
  );

endmodule
