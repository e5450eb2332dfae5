// ---------------------------------------------------------------------------
// cdeq_analysis.sv: polyphase analysis of one partition
// ---------------------------------------------------------------------------
module cdeq_analysis
  import cdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_index,

  input  logic                    s_valid,
  input  logic                    s_frame_start,
  input  logic [TAG_WIDTH-1:0]    s_tag,
  input  logic [SAMPLE_WIDTH-1:0] s_i,
  input  logic [SAMPLE_WIDTH-1:0] s_q,

  output logic                    out_valid,
  output logic                    out_frame_start,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic [W-1:0]            out_re,
  output logic [W-1:0]            out_im,

  output logic                    coef_rd,
  output logic [4:0]              coef_addr,
  input  logic [45:0]             coef_rdata,

  output logic                    hist_ren,
  output logic [6:0]              hist_raddr,
  input  logic [63:0]             hist_rdata,
  output logic                    hist_wen,
  output logic [6:0]              hist_waddr,
  output logic [63:0]             hist_wdata,
  output logic [63:0]             hist_wmask
);

  // Cycles from the frame's last sample at s_ to out_frame_start.
  localparam int LATENCY = 7;

  // The loaded coefficients already belong to branches 4j + p, so the
  // datapath never needs part_index.

  localparam int SUM_WIDTH    = COEF_WIDTH + SAMPLE_WIDTH + 2;
  localparam int SCALED_WIDTH = SUM_WIDTH - ANALYSIS_SHIFT;

  localparam logic [63:0] ROUND_BIAS = (ANALYSIS_SHIFT > 0) ? (64'd1 << (ANALYSIS_SHIFT - 1)) : 64'd0;

  // ---------------------------------------------------------------------------
  // Sample intake and history writes
  // ---------------------------------------------------------------------------
  // Frame F occupies the 32 ring positions 32 * (F mod 4) + k. Sample s[i]
  // sits in word i mod 64, half (i >> 6) & 1, with i in bits [9:0] and q in
  // bits [19:10] of the half, so the two samples of one branch share a word.
  // A partial frame keeps its slot for the next frame. A sample of frame F+1
  // overwrites the one of F-3 read by branch k no earlier than that read,
  // because samples arrive at most every second cycle.
  logic                 receiving;
  logic [4:0]           sample_count;
  logic [1:0]           write_slot;
  logic [TAG_WIDTH-1:0] receive_tag;
  logic                 frame_done;
  logic [4:0]           write_offset;
  logic [6:0]           write_index;

  assign write_offset = s_frame_start ? 5'd0 : sample_count;
  assign write_index  = {write_slot, write_offset};
  assign frame_done   = s_valid && (s_frame_start || receiving) && (write_offset == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving    <= 1'b0;
      sample_count <= '0;
      write_slot   <= '0;
      hist_wen     <= 1'b0;
    end else begin
      hist_wen <= s_valid && (s_frame_start || receiving);
      if (s_valid && (s_frame_start || receiving)) begin
        sample_count <= write_offset + 5'd1;
        receiving    <= !frame_done;
      end
      if (frame_done) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid && s_frame_start) begin
      receive_tag <= s_tag;
    end
    hist_waddr <= {1'b0, write_index[5:0]};
    hist_wdata <= {2{12'd0, s_q, s_i}};
    hist_wmask <= write_index[6] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  // ---------------------------------------------------------------------------
  // Branch sequencing and memory reads
  // ---------------------------------------------------------------------------
  logic                 active;
  logic [5:0]           branch;
  logic [1:0]           oldest_slot;
  logic [TAG_WIDTH-1:0] frame_tag;
  logic [6:0]           read_index;

  // Branch j reads s[32 (F-3) + j] and s[32 (F-1) + j], 64 positions apart.
  assign read_index = {oldest_slot, 5'd0} + {1'b0, branch};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      branch <= '0;
    end else begin
      if (frame_done) begin
        active <= 1'b1;
        branch <= '0;
      end else if (active) begin
        active <= (branch != 6'd63);
        branch <= branch + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      oldest_slot <= write_slot + 2'd1;
      frame_tag   <= receive_tag;
    end
  end

  assign hist_ren   = active;
  assign hist_raddr = {1'b0, read_index[5:0]};
  assign coef_rd    = active && !branch[0];
  assign coef_addr  = branch[5:1];

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [1:0] stage_odd;
  logic [1:0] stage_swap;
  logic       coef_returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_first    <= '0;
      coef_returning <= 1'b0;
    end else begin
      stage_valid    <= {stage_valid[3:0], active};
      stage_first    <= {stage_first[3:0], active && (branch == 6'd0)};
      coef_returning <= coef_rd;
    end
  end

  always_ff @(posedge clk) begin
    stage_odd  <= {stage_odd[0], branch[0]};
    stage_swap <= {stage_swap[0], read_index[6]};
  end

  logic [63:0] history_word;
  logic [45:0] coef_word;

  always_ff @(posedge clk) begin
    history_word <= hist_rdata;
    if (coef_returning) begin
      coef_word <= coef_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand selection
  // ---------------------------------------------------------------------------
  logic [31:0] older_half;
  logic [31:0] newer_half;
  logic [22:0] coef_half;

  assign older_half = stage_swap[1] ? history_word[63:32] : history_word[31:0];
  assign newer_half = stage_swap[1] ? history_word[31:0] : history_word[63:32];
  assign coef_half  = stage_odd[1] ? coef_word[45:23] : coef_word[22:0];

  logic signed [SAMPLE_WIDTH-1:0] older_i;
  logic signed [SAMPLE_WIDTH-1:0] older_q;
  logic signed [SAMPLE_WIDTH-1:0] newer_i;
  logic signed [SAMPLE_WIDTH-1:0] newer_q;
  logic signed [COEF_WIDTH-1:0]   older_coef;
  logic signed [COEF_WIDTH-1:0]   newer_coef;

  always_ff @(posedge clk) begin
    older_i    <= older_half[SAMPLE_WIDTH-1:0];
    older_q    <= older_half[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    newer_i    <= newer_half[SAMPLE_WIDTH-1:0];
    newer_q    <= newer_half[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    older_coef <= coef_half[COEF_WIDTH-1:0];
    newer_coef <= coef_half[2*COEF_WIDTH-1:COEF_WIDTH];
  end

  // ---------------------------------------------------------------------------
  // Branch sums, carry-save then carry-propagated
  // ---------------------------------------------------------------------------
  logic [2*SUM_WIDTH-1:0] re_partial;
  logic [2*SUM_WIDTH-1:0] im_partial;

  cdeq_booth_pair #(
    .AW            (COEF_WIDTH),
    .BW            (SAMPLE_WIDTH),
    .SUM_WIDTH     (SUM_WIDTH),
    .BIAS          (ROUND_BIAS),
    .NEGATE_SECOND (1'b0),
    .OUT_ROWS      (2)
  ) u_real (
    .multiplicand0 (older_coef),
    .multiplier0   (older_i),
    .multiplicand1 (newer_coef),
    .multiplier1   (newer_i),
    .partial       (re_partial)
  );

  cdeq_booth_pair #(
    .AW            (COEF_WIDTH),
    .BW            (SAMPLE_WIDTH),
    .SUM_WIDTH     (SUM_WIDTH),
    .BIAS          (ROUND_BIAS),
    .NEGATE_SECOND (1'b0),
    .OUT_ROWS      (2)
  ) u_imaginary (
    .multiplicand0 (older_coef),
    .multiplier0   (older_q),
    .multiplicand1 (newer_coef),
    .multiplier1   (newer_q),
    .partial       (im_partial)
  );

  logic [2*SUM_WIDTH-1:0] re_rows;
  logic [2*SUM_WIDTH-1:0] im_rows;
  logic [SUM_WIDTH-1:0]   re_total;
  logic [SUM_WIDTH-1:0]   im_total;

  always_ff @(posedge clk) begin
    re_rows <= re_partial;
    im_rows <= im_partial;
  end

  assign re_total = re_rows[0 +: SUM_WIDTH] + re_rows[SUM_WIDTH +: SUM_WIDTH];
  assign im_total = im_rows[0 +: SUM_WIDTH] + im_rows[SUM_WIDTH +: SUM_WIDTH];

  logic [SCALED_WIDTH-1:0] scaled_re;
  logic [SCALED_WIDTH-1:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= re_total[SUM_WIDTH-1:ANALYSIS_SHIFT];
    scaled_im <= im_total[SUM_WIDTH-1:ANALYSIS_SHIFT];
  end

  // ---------------------------------------------------------------------------
  // Saturation and output
  // ---------------------------------------------------------------------------
  logic overflow_re;
  logic overflow_im;

  assign overflow_re = (scaled_re[SCALED_WIDTH-1:W-1] != '0) && (scaled_re[SCALED_WIDTH-1:W-1] != '1);
  assign overflow_im = (scaled_im[SCALED_WIDTH-1:W-1] != '0) && (scaled_im[SCALED_WIDTH-1:W-1] != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= stage_valid[4];
      out_frame_start <= stage_first[4];
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_re) begin
      out_re <= {scaled_re[SCALED_WIDTH-1], {(W-1){~scaled_re[SCALED_WIDTH-1]}}};
    end else begin
      out_re <= scaled_re[W-1:0];
    end
    if (overflow_im) begin
      out_im <= {scaled_im[SCALED_WIDTH-1], {(W-1){~scaled_im[SCALED_WIDTH-1]}}};
    end else begin
      out_im <= scaled_im[W-1:0];
    end
  end

  assign out_tag = frame_tag;

endmodule
