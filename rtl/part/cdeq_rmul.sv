// ---------------------------------------------------------------------------
// cdeq_rmul.sv: pipelined complex-by-real multiplier with rounding
// ---------------------------------------------------------------------------
module cdeq_rmul
  import cdeq_pkg::*;
#(
  parameter int AW    = 14,
  parameter int BW    = 11,
  parameter int SHIFT = 6,
  parameter int OW    = 16
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [BW-1:0] b,
  output logic signed [OW-1:0] p_re,
  output logic signed [OW-1:0] p_im
);

  localparam int LATENCY = PRODUCT_LATENCY;

  // b splits into an unsigned low half and a signed high half
  localparam int LOW          = BW / 2;
  localparam int HIGH         = BW - LOW;
  localparam int LOW_WIDTH    = AW + LOW + 1;
  localparam int HIGH_WIDTH   = AW + HIGH;
  localparam int SUM_WIDTH    = AW + BW + 1;
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

  localparam logic signed [SUM_WIDTH-1:0]    ROUND_BIAS = (SHIFT > 0) ? (SUM_WIDTH'(1) <<< (SHIFT - 1)) : '0;
  localparam logic signed [SCALED_WIDTH-1:0] OUT_MAX    = SCALED_WIDTH'((64'sd1 <<< (OW - 1)) - 1);
  localparam logic signed [SCALED_WIDTH-1:0] OUT_MIN    = SCALED_WIDTH'(-(64'sd1 <<< (OW - 1)));

  logic signed [LOW:0]    b_low;
  logic signed [HIGH-1:0] b_high;

  assign b_low  = {1'b0, b[LOW-1:0]};
  assign b_high = b[BW-1:LOW];

  // ---------------------------------------------------------------------------
  // Stage 1: half products
  // ---------------------------------------------------------------------------
  logic signed [LOW_WIDTH-1:0]  re_low;
  logic signed [LOW_WIDTH-1:0]  im_low;
  logic signed [HIGH_WIDTH-1:0] re_high;
  logic signed [HIGH_WIDTH-1:0] im_high;

  always_ff @(posedge clk) begin
    re_low  <= a_re * b_low;
    im_low  <= a_im * b_low;
    re_high <= a_re * b_high;
    im_high <= a_im * b_high;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: exact sums with the rounding bias
  // ---------------------------------------------------------------------------
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= SUM_WIDTH'(re_low) + (SUM_WIDTH'(re_high) <<< LOW) + ROUND_BIAS;
    sum_im <= SUM_WIDTH'(im_low) + (SUM_WIDTH'(im_high) <<< LOW) + ROUND_BIAS;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: shift and saturate
  // ---------------------------------------------------------------------------
  logic signed [SCALED_WIDTH-1:0] scaled_re;
  logic signed [SCALED_WIDTH-1:0] scaled_im;

  assign scaled_re = sum_re[SUM_WIDTH-1:SHIFT];
  assign scaled_im = sum_im[SUM_WIDTH-1:SHIFT];

  always_ff @(posedge clk) begin
    if (scaled_re > OUT_MAX) begin
      p_re <= OUT_MAX[OW-1:0];
    end else if (scaled_re < OUT_MIN) begin
      p_re <= OUT_MIN[OW-1:0];
    end else begin
      p_re <= scaled_re[OW-1:0];
    end
    if (scaled_im > OUT_MAX) begin
      p_im <= OUT_MAX[OW-1:0];
    end else if (scaled_im < OUT_MIN) begin
      p_im <= OUT_MIN[OW-1:0];
    end else begin
      p_im <= scaled_im[OW-1:0];
    end
  end

endmodule
