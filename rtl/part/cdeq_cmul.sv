// ---------------------------------------------------------------------------
// cdeq_cmul.sv: pipelined complex multiplier with rounding and saturation
// ---------------------------------------------------------------------------
module cdeq_cmul
  import cdeq_pkg::*;
#(
  parameter int AW    = 14,
  parameter int BW    = 14,
  parameter int SHIFT = 12,
  parameter int OW    = 14
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [BW-1:0] b_re,
  input  logic signed [BW-1:0] b_im,
  output logic signed [OW-1:0] p_re,
  output logic signed [OW-1:0] p_im
);

  localparam int LATENCY = PRODUCT_LATENCY;

  localparam int SUM_WIDTH    = AW + BW + 2;
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

  localparam logic [63:0] ROUND_BIAS = (SHIFT > 0) ? (64'd1 << (SHIFT - 1)) : 64'd0;

  // ---------------------------------------------------------------------------
  // Stage 1: Booth products down to three carry-save rows
  // ---------------------------------------------------------------------------
  // The last 3:2 level waits for stage 2, which keeps both stages near 13
  // gate levels.
  localparam int ROWS = 3;

  logic [ROWS*SUM_WIDTH-1:0] re_partial;
  logic [ROWS*SUM_WIDTH-1:0] im_partial;

  cdeq_booth_pair #(
    .AW            (AW),
    .BW            (BW),
    .SUM_WIDTH     (SUM_WIDTH),
    .BIAS          (ROUND_BIAS),
    .NEGATE_SECOND (1'b1),
    .OUT_ROWS      (ROWS)
  ) u_real (
    .multiplicand0 (a_re),
    .multiplier0   (b_re),
    .multiplicand1 (a_im),
    .multiplier1   (b_im),
    .partial       (re_partial)
  );

  cdeq_booth_pair #(
    .AW            (AW),
    .BW            (BW),
    .SUM_WIDTH     (SUM_WIDTH),
    .BIAS          (ROUND_BIAS),
    .NEGATE_SECOND (1'b0),
    .OUT_ROWS      (ROWS)
  ) u_imaginary (
    .multiplicand0 (a_re),
    .multiplier0   (b_im),
    .multiplicand1 (a_im),
    .multiplier1   (b_re),
    .partial       (im_partial)
  );

  logic [ROWS*SUM_WIDTH-1:0] re_rows;
  logic [ROWS*SUM_WIDTH-1:0] im_rows;

  always_ff @(posedge clk) begin
    re_rows <= re_partial;
    im_rows <= im_partial;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry propagation
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0]           re_total;
  logic [SUM_WIDTH-1:0]           im_total;
  logic signed [SCALED_WIDTH-1:0] scaled_re;
  logic signed [SCALED_WIDTH-1:0] scaled_im;

  assign re_total = re_rows[0 +: SUM_WIDTH] + re_rows[SUM_WIDTH +: SUM_WIDTH] + re_rows[2*SUM_WIDTH +: SUM_WIDTH];
  assign im_total = im_rows[0 +: SUM_WIDTH] + im_rows[SUM_WIDTH +: SUM_WIDTH] + im_rows[2*SUM_WIDTH +: SUM_WIDTH];

  always_ff @(posedge clk) begin
    scaled_re <= re_total[SUM_WIDTH-1:SHIFT];
    scaled_im <= im_total[SUM_WIDTH-1:SHIFT];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: saturation
  // ---------------------------------------------------------------------------
  logic overflow_re;
  logic overflow_im;

  assign overflow_re = (scaled_re[SCALED_WIDTH-1:OW-1] != '0) && (scaled_re[SCALED_WIDTH-1:OW-1] != '1);
  assign overflow_im = (scaled_im[SCALED_WIDTH-1:OW-1] != '0) && (scaled_im[SCALED_WIDTH-1:OW-1] != '1);

  always_ff @(posedge clk) begin
    if (overflow_re) begin
      p_re <= {scaled_re[SCALED_WIDTH-1], {(OW-1){~scaled_re[SCALED_WIDTH-1]}}};
    end else begin
      p_re <= scaled_re[OW-1:0];
    end
    if (overflow_im) begin
      p_im <= {scaled_im[SCALED_WIDTH-1], {(OW-1){~scaled_im[SCALED_WIDTH-1]}}};
    end else begin
      p_im <= scaled_im[OW-1:0];
    end
  end

endmodule
