// ---------------------------------------------------------------------------
// cdeq_top.sv: chromatic-dispersion equalizer block top level
// ---------------------------------------------------------------------------
module cdeq_top
  import cdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    axi_aclk,
  input  logic                    rst_n,
  input  logic                    axi_aresetn,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [27:0]             scan_in,
  output logic [27:0]             scan_out,

  // samples in
  input  logic                    in_valid,
  input  logic                    in_seg_start,
  input  logic                    in_prelude,
  input  logic [SAMPLE_WIDTH-1:0] in_i0,
  input  logic [SAMPLE_WIDTH-1:0] in_q0,
  input  logic [SAMPLE_WIDTH-1:0] in_i1,
  input  logic [SAMPLE_WIDTH-1:0] in_q1,

  // samples out
  output logic                    out_valid,
  output logic                    out_seg_start,
  output logic [OUT_WIDTH-1:0]    out_i0,
  output logic [OUT_WIDTH-1:0]    out_q0,
  output logic [OUT_WIDTH-1:0]    out_i1,
  output logic [OUT_WIDTH-1:0]    out_q1,

  // AXI4-Lite slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [15:0]             s_axi_awaddr,
  input  logic [2:0]              s_axi_awprot,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [15:0]             s_axi_araddr,
  input  logic [2:0]              s_axi_arprot,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp
);

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------
  // The distributor's mouth registers sit at stage 4, so the partitions, the
  // hub, the merger, the copy engine and the profile store take that stage.
  logic [4:0] stage_rst_n;
  logic       part_rst_n;

  cdeq_reset #(
    .STAGES (5)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .stage_rst_n (stage_rst_n)
  );

  assign part_rst_n = stage_rst_n[4];

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  // Chains 0 to 3 are the top's own and are stitched by the flow.
  assign scan_out[3:0] = 4'd0;

  // ---------------------------------------------------------------------------
  // Input and distributor
  // ---------------------------------------------------------------------------
  logic                    run;
  logic                    busy;
  logic                    bank_valid;
  logic                    active_bank;
  logic                    swap_pending;
  logic                    swap_taken;
  logic                    frame_done;
  logic                    running;
  logic                    drained;
  logic [31:0]             pair_count;
  logic [31:0]             drop_count;
  logic                    seg_misaligned;
  logic                    seg_odd;
  logic                    short_prelude;

  logic                    tagged_valid;
  logic                    tagged_frame_start;
  logic [TAG_WIDTH-1:0]    tagged_tag;
  logic [SAMPLE_WIDTH-1:0] tagged_i0;
  logic [SAMPLE_WIDTH-1:0] tagged_q0;
  logic [SAMPLE_WIDTH-1:0] tagged_i1;
  logic [SAMPLE_WIDTH-1:0] tagged_q1;

  cdeq_input u_input (
    .clk             (clk),
    .rst_n           (stage_rst_n[0]),
    .in_valid        (in_valid),
    .in_seg_start    (in_seg_start),
    .in_prelude      (in_prelude),
    .in_i0           (in_i0),
    .in_q0           (in_q0),
    .in_i1           (in_i1),
    .in_q1           (in_q1),
    .run             (run),
    .bank_valid      (bank_valid),
    .busy            (busy),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .swap_taken      (swap_taken),
    .frame_done      (frame_done),
    .running         (running),
    .drained         (drained),
    .pair_count      (pair_count),
    .drop_count      (drop_count),
    .seg_misaligned  (seg_misaligned),
    .seg_odd         (seg_odd),
    .short_prelude   (short_prelude),
    .out_valid       (tagged_valid),
    .out_frame_start (tagged_frame_start),
    .out_tag         (tagged_tag),
    .out_i0          (tagged_i0),
    .out_q0          (tagged_q0),
    .out_i1          (tagged_i1),
    .out_q1          (tagged_q1)
  );

  logic [3:0]                    dist_valid;
  logic [3:0]                    dist_frame_start;
  logic [3:0][TAG_WIDTH-1:0]     dist_tag;
  logic [3:0][SAMPLE_WIDTH-1:0]  dist_i;
  logic [3:0][SAMPLE_WIDTH-1:0]  dist_q;

  cdeq_distributor u_distributor (
    .clk              (clk),
    .stage_rst_n      (stage_rst_n[3:1]),
    .in_valid         (tagged_valid),
    .in_frame_start   (tagged_frame_start),
    .in_tag           (tagged_tag),
    .in_i0            (tagged_i0),
    .in_q0            (tagged_q0),
    .in_i1            (tagged_i1),
    .in_q1            (tagged_q1),
    .dist_valid       (dist_valid),
    .dist_frame_start (dist_frame_start),
    .dist_tag         (dist_tag),
    .dist_i           (dist_i),
    .dist_q           (dist_q)
  );

  // ---------------------------------------------------------------------------
  // Exchanges
  // ---------------------------------------------------------------------------
  logic [1:0]          inject_part;
  logic                inject_fx_slip;
  logic                inject_ix_slip;
  logic                fx_align_error;
  logic                ix_align_error;

  logic [3:0]          fx_out_valid;
  logic [3:0]          fx_out_frame_start;
  logic [3:0][W-1:0]   fx_out_re;
  logic [3:0][W-1:0]   fx_out_im;
  logic [3:0]          fx_in_valid;
  logic [3:0]          fx_in_frame_start;
  logic [3:0][W-1:0]   fx_in_re;
  logic [3:0][W-1:0]   fx_in_im;

  logic [3:0]          ix_out_valid;
  logic [3:0]          ix_out_frame_start;
  logic [3:0][W-1:0]   ix_out_re;
  logic [3:0][W-1:0]   ix_out_im;
  logic [3:0]          ix_in_valid;
  logic [3:0]          ix_in_frame_start;
  logic [3:0][W-1:0]   ix_in_re;
  logic [3:0][W-1:0]   ix_in_im;

  cdeq_exchange #(
    .INVERSE (1'b0)
  ) u_forward_exchange (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .slip_enable     (inject_fx_slip),
    .slip_part       (inject_part),
    .in_valid        (fx_out_valid),
    .in_frame_start  (fx_out_frame_start),
    .in_re           (fx_out_re),
    .in_im           (fx_out_im),
    .out_valid       (fx_in_valid),
    .out_frame_start (fx_in_frame_start),
    .out_re          (fx_in_re),
    .out_im          (fx_in_im),
    .align_error     (fx_align_error)
  );

  cdeq_exchange #(
    .INVERSE (1'b1)
  ) u_inverse_exchange (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .slip_enable     (inject_ix_slip),
    .slip_part       (inject_part),
    .in_valid        (ix_out_valid),
    .in_frame_start  (ix_out_frame_start),
    .in_re           (ix_out_re),
    .in_im           (ix_out_im),
    .out_valid       (ix_in_valid),
    .out_frame_start (ix_in_frame_start),
    .out_re          (ix_in_re),
    .out_im          (ix_in_im),
    .align_error     (ix_align_error)
  );

  // ---------------------------------------------------------------------------
  // Merger
  // ---------------------------------------------------------------------------
  logic [3:0]                  mrg_valid;
  logic [3:0]                  mrg_seg_start;
  logic [3:0][OUT_WIDTH-1:0]   mrg_i;
  logic [3:0][OUT_WIDTH-1:0]   mrg_q;

  // all four partitions mark the frame's first sample in the same cycle
  cdeq_merger u_merger (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .mrg_valid     (mrg_valid),
    .mrg_seg_start (mrg_seg_start[0]),
    .mrg_i         (mrg_i),
    .mrg_q         (mrg_q),
    .out_valid     (out_valid),
    .out_seg_start (out_seg_start),
    .out_i0        (out_i0),
    .out_q0        (out_q0),
    .out_i1        (out_i1),
    .out_q1        (out_q1)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave and core registers
  // ---------------------------------------------------------------------------
  logic        axi_in_reset;
  logic        core_req;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;

  cdeq_axi_slave u_axi_slave (
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_rst_n    (rst_n),
    .axi_in_reset  (axi_in_reset),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_address  (core_address),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  logic                                  profile_select;
  logic [1:0]                            profile_index;
  logic                                  bist_start;
  logic [1:0]                            active_profile;
  logic [1:0]                            selected_profile;
  logic [31:0]                           swap_pair;
  logic                                  bist_busy;
  logic                                  bist_done;
  logic                                  bist_pass;
  logic [31:0]                           bist_fail_part;
  logic [3:0]                            bist_fail_top;

  logic                                  window_valid;
  logic [1:0]                            window_part;
  logic                                  window_write;
  logic [1:0]                            window_mem;
  logic [5:0]                            window_address;
  logic [CFG_DATA_WIDTH-1:0]             window_wdata;

  logic                                  profile_valid;
  logic                                  profile_write;
  logic [1:0]                            profile_sram;
  logic [7:0]                            profile_address;
  logic [31:0]                           profile_wdata;
  logic                                  profile_done;
  logic [31:0]                           profile_rdata;

  logic [3:0]                            cfg_valid;
  logic [3:0]                            cfg_write;
  logic [3:0][1:0]                       cfg_mem;
  logic [3:0][5:0]                       cfg_addr;
  logic [3:0][CFG_DATA_WIDTH-1:0]        cfg_wdata;
  logic [3:0]                            cfg_bist_start;
  logic [3:0]                            cfg_ack;
  logic [3:0][CFG_DATA_WIDTH-1:0]        cfg_rdata;
  logic [3:0][3:0]                       cfg_parity_err;
  logic [3:0]                            cfg_bist_done;
  logic [3:0][PART_SRAMS-1:0]            cfg_bist_fail;
  logic [3:0]                            cfg_bank_used;

  // The register block takes the port stage, so that it serves a core access
  // that the AXI slave takes in its first cycle after the reset.
  cdeq_regs u_regs (
    .clk              (clk),
    .rst_n            (stage_rst_n[0]),
    .axi_in_reset     (axi_in_reset),
    .scan_en          (scan_en),
    .req              (core_req),
    .req_write        (core_write),
    .req_address      (core_address),
    .req_wdata        (core_wdata),
    .ack              (core_ack),
    .ack_error        (core_error),
    .ack_rdata        (core_rdata),
    .run              (run),
    .inject_part      (inject_part),
    .inject_fx_slip   (inject_fx_slip),
    .inject_ix_slip   (inject_ix_slip),
    .profile_select   (profile_select),
    .profile_index    (profile_index),
    .bist_start       (bist_start),
    .running          (running),
    .drained          (drained),
    .busy             (busy),
    .bank_valid       (bank_valid),
    .active_bank      (active_bank),
    .active_profile   (active_profile),
    .selected_profile (selected_profile),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .swap_pair        (swap_pair),
    .pair_count       (pair_count),
    .drop_count       (drop_count),
    .bist_fail_part   (bist_fail_part),
    .bist_fail_top    (bist_fail_top),
    .fx_align_error   (fx_align_error),
    .ix_align_error   (ix_align_error),
    .seg_misaligned   (seg_misaligned),
    .seg_odd          (seg_odd),
    .short_prelude    (short_prelude),
    .parity_error     (cfg_parity_err),
    .window_valid     (window_valid),
    .window_part      (window_part),
    .window_write     (window_write),
    .window_mem       (window_mem),
    .window_address   (window_address),
    .window_wdata     (window_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .profile_valid    (profile_valid),
    .profile_write    (profile_write),
    .profile_sram     (profile_sram),
    .profile_address  (profile_address),
    .profile_wdata    (profile_wdata),
    .profile_done     (profile_done),
    .profile_rdata    (profile_rdata)
  );

  // ---------------------------------------------------------------------------
  // Configuration engine and profile store
  // ---------------------------------------------------------------------------
  logic        copy_read;
  logic [1:0]  copy_sram;
  logic [7:0]  copy_address;
  logic        copy_rvalid;
  logic [31:0] copy_rdata;
  logic        store_bist_start;
  logic        store_bist_done;
  logic [3:0]  store_bist_fail;

  cdeq_config u_config (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .scan_en          (scan_en),
    .profile_select   (profile_select),
    .profile_index    (profile_index),
    .bist_start       (bist_start),
    .window_valid     (window_valid),
    .window_part      (window_part),
    .window_write     (window_write),
    .window_mem       (window_mem),
    .window_address   (window_address),
    .window_wdata     (window_wdata),
    .running          (running),
    .drained          (drained),
    .swap_taken       (swap_taken),
    .frame_done       (frame_done),
    .pair_count       (pair_count),
    .swap_pending     (swap_pending),
    .busy             (busy),
    .bank_valid       (bank_valid),
    .active_bank      (active_bank),
    .active_profile   (active_profile),
    .selected_profile (selected_profile),
    .swap_pair        (swap_pair),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail_part   (bist_fail_part),
    .bist_fail_top    (bist_fail_top),
    .copy_read        (copy_read),
    .copy_sram        (copy_sram),
    .copy_address     (copy_address),
    .copy_rvalid      (copy_rvalid),
    .copy_rdata       (copy_rdata),
    .store_bist_start (store_bist_start),
    .store_bist_done  (store_bist_done),
    .store_bist_fail  (store_bist_fail),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_mem          (cfg_mem),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_bist_start   (cfg_bist_start),
    .cfg_ack          (cfg_ack),
    .cfg_bist_done    (cfg_bist_done),
    .cfg_bist_fail    (cfg_bist_fail),
    .cfg_bank_used    (cfg_bank_used)
  );

  cdeq_profile_store u_profile_store (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .copy_read      (copy_read),
    .copy_sram      (copy_sram),
    .copy_address   (copy_address),
    .copy_rvalid    (copy_rvalid),
    .copy_rdata     (copy_rdata),
    .access_valid   (profile_valid),
    .access_write   (profile_write),
    .access_sram    (profile_sram),
    .access_address (profile_address),
    .access_wdata   (profile_wdata),
    .access_done    (profile_done),
    .access_rdata   (profile_rdata),
    .bist_start     (store_bist_start),
    .bist_done      (store_bist_done),
    .bist_fail      (store_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  cdeq_part u_part0 (
    .clk                (clk),
    .rst_n              (part_rst_n),
    .part_index         (2'd0),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[9:4]),
    .scan_out           (scan_out[9:4]),
    .dist_valid         (dist_valid[0]),
    .dist_frame_start   (dist_frame_start[0]),
    .dist_tag           (dist_tag[0]),
    .dist_i             (dist_i[0]),
    .dist_q             (dist_q[0]),
    .fx_out_valid       (fx_out_valid[0]),
    .fx_out_frame_start (fx_out_frame_start[0]),
    .fx_out_re          (fx_out_re[0]),
    .fx_out_im          (fx_out_im[0]),
    .fx_in_valid        (fx_in_valid[0]),
    .fx_in_frame_start  (fx_in_frame_start[0]),
    .fx_in_re           (fx_in_re[0]),
    .fx_in_im           (fx_in_im[0]),
    .ix_out_valid       (ix_out_valid[0]),
    .ix_out_frame_start (ix_out_frame_start[0]),
    .ix_out_re          (ix_out_re[0]),
    .ix_out_im          (ix_out_im[0]),
    .ix_in_valid        (ix_in_valid[0]),
    .ix_in_frame_start  (ix_in_frame_start[0]),
    .ix_in_re           (ix_in_re[0]),
    .ix_in_im           (ix_in_im[0]),
    .mrg_valid          (mrg_valid[0]),
    .mrg_seg_start      (mrg_seg_start[0]),
    .mrg_i              (mrg_i[0]),
    .mrg_q              (mrg_q[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write[0]),
    .cfg_mem            (cfg_mem[0]),
    .cfg_addr           (cfg_addr[0]),
    .cfg_wdata          (cfg_wdata[0]),
    .cfg_bist_start     (cfg_bist_start[0]),
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .cfg_parity_err     (cfg_parity_err[0]),
    .cfg_bist_done      (cfg_bist_done[0]),
    .cfg_bist_fail      (cfg_bist_fail[0]),
    .cfg_bank_used      (cfg_bank_used[0])
  );

  cdeq_part u_part1 (
    .clk                (clk),
    .rst_n              (part_rst_n),
    .part_index         (2'd1),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:10]),
    .scan_out           (scan_out[15:10]),
    .dist_valid         (dist_valid[1]),
    .dist_frame_start   (dist_frame_start[1]),
    .dist_tag           (dist_tag[1]),
    .dist_i             (dist_i[1]),
    .dist_q             (dist_q[1]),
    .fx_out_valid       (fx_out_valid[1]),
    .fx_out_frame_start (fx_out_frame_start[1]),
    .fx_out_re          (fx_out_re[1]),
    .fx_out_im          (fx_out_im[1]),
    .fx_in_valid        (fx_in_valid[1]),
    .fx_in_frame_start  (fx_in_frame_start[1]),
    .fx_in_re           (fx_in_re[1]),
    .fx_in_im           (fx_in_im[1]),
    .ix_out_valid       (ix_out_valid[1]),
    .ix_out_frame_start (ix_out_frame_start[1]),
    .ix_out_re          (ix_out_re[1]),
    .ix_out_im          (ix_out_im[1]),
    .ix_in_valid        (ix_in_valid[1]),
    .ix_in_frame_start  (ix_in_frame_start[1]),
    .ix_in_re           (ix_in_re[1]),
    .ix_in_im           (ix_in_im[1]),
    .mrg_valid          (mrg_valid[1]),
    .mrg_seg_start      (mrg_seg_start[1]),
    .mrg_i              (mrg_i[1]),
    .mrg_q              (mrg_q[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write[1]),
    .cfg_mem            (cfg_mem[1]),
    .cfg_addr           (cfg_addr[1]),
    .cfg_wdata          (cfg_wdata[1]),
    .cfg_bist_start     (cfg_bist_start[1]),
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .cfg_parity_err     (cfg_parity_err[1]),
    .cfg_bist_done      (cfg_bist_done[1]),
    .cfg_bist_fail      (cfg_bist_fail[1]),
    .cfg_bank_used      (cfg_bank_used[1])
  );

  cdeq_part u_part2 (
    .clk                (clk),
    .rst_n              (part_rst_n),
    .part_index         (2'd2),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[21:16]),
    .scan_out           (scan_out[21:16]),
    .dist_valid         (dist_valid[2]),
    .dist_frame_start   (dist_frame_start[2]),
    .dist_tag           (dist_tag[2]),
    .dist_i             (dist_i[2]),
    .dist_q             (dist_q[2]),
    .fx_out_valid       (fx_out_valid[2]),
    .fx_out_frame_start (fx_out_frame_start[2]),
    .fx_out_re          (fx_out_re[2]),
    .fx_out_im          (fx_out_im[2]),
    .fx_in_valid        (fx_in_valid[2]),
    .fx_in_frame_start  (fx_in_frame_start[2]),
    .fx_in_re           (fx_in_re[2]),
    .fx_in_im           (fx_in_im[2]),
    .ix_out_valid       (ix_out_valid[2]),
    .ix_out_frame_start (ix_out_frame_start[2]),
    .ix_out_re          (ix_out_re[2]),
    .ix_out_im          (ix_out_im[2]),
    .ix_in_valid        (ix_in_valid[2]),
    .ix_in_frame_start  (ix_in_frame_start[2]),
    .ix_in_re           (ix_in_re[2]),
    .ix_in_im           (ix_in_im[2]),
    .mrg_valid          (mrg_valid[2]),
    .mrg_seg_start      (mrg_seg_start[2]),
    .mrg_i              (mrg_i[2]),
    .mrg_q              (mrg_q[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write[2]),
    .cfg_mem            (cfg_mem[2]),
    .cfg_addr           (cfg_addr[2]),
    .cfg_wdata          (cfg_wdata[2]),
    .cfg_bist_start     (cfg_bist_start[2]),
    .cfg_ack            (cfg_ack[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .cfg_parity_err     (cfg_parity_err[2]),
    .cfg_bist_done      (cfg_bist_done[2]),
    .cfg_bist_fail      (cfg_bist_fail[2]),
    .cfg_bank_used      (cfg_bank_used[2])
  );

  cdeq_part u_part3 (
    .clk                (clk),
    .rst_n              (part_rst_n),
    .part_index         (2'd3),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:22]),
    .scan_out           (scan_out[27:22]),
    .dist_valid         (dist_valid[3]),
    .dist_frame_start   (dist_frame_start[3]),
    .dist_tag           (dist_tag[3]),
    .dist_i             (dist_i[3]),
    .dist_q             (dist_q[3]),
    .fx_out_valid       (fx_out_valid[3]),
    .fx_out_frame_start (fx_out_frame_start[3]),
    .fx_out_re          (fx_out_re[3]),
    .fx_out_im          (fx_out_im[3]),
    .fx_in_valid        (fx_in_valid[3]),
    .fx_in_frame_start  (fx_in_frame_start[3]),
    .fx_in_re           (fx_in_re[3]),
    .fx_in_im           (fx_in_im[3]),
    .ix_out_valid       (ix_out_valid[3]),
    .ix_out_frame_start (ix_out_frame_start[3]),
    .ix_out_re          (ix_out_re[3]),
    .ix_out_im          (ix_out_im[3]),
    .ix_in_valid        (ix_in_valid[3]),
    .ix_in_frame_start  (ix_in_frame_start[3]),
    .ix_in_re           (ix_in_re[3]),
    .ix_in_im           (ix_in_im[3]),
    .mrg_valid          (mrg_valid[3]),
    .mrg_seg_start      (mrg_seg_start[3]),
    .mrg_i              (mrg_i[3]),
    .mrg_q              (mrg_q[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write[3]),
    .cfg_mem            (cfg_mem[3]),
    .cfg_addr           (cfg_addr[3]),
    .cfg_wdata          (cfg_wdata[3]),
    .cfg_bist_start     (cfg_bist_start[3]),
    .cfg_ack            (cfg_ack[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .cfg_parity_err     (cfg_parity_err[3]),
    .cfg_bist_done      (cfg_bist_done[3]),
    .cfg_bist_fail      (cfg_bist_fail[3]),
    .cfg_bank_used      (cfg_bank_used[3])
  );

endmodule
