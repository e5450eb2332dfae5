// ---------------------------------------------------------------------------
// cdeq_fft_fwd_butterfly.sv: delay-feedback radix-2 stage of the forward FFT
// ---------------------------------------------------------------------------
module cdeq_fft_fwd_butterfly
  import cdeq_pkg::*;
#(
  parameter int DELAY  = 32,
  parameter int SHIFT  = 1,
  parameter bit ROTATE = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int LATENCY    = DELAY + 1;
  localparam int COUNT_BITS = $clog2(DELAY) + 1;
  localparam int SUM_WIDTH  = W + 2;

  localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS  = (SHIFT > 0) ? (SUM_WIDTH'(1) <<< (SHIFT - 1)) : '0;
  localparam logic signed [SUM_WIDTH-1:0] NEGATE_BIAS = (SHIFT > 0) ? (ROUND_BIAS - SUM_WIDTH'(1)) : '0;
  localparam logic signed [W-1:0]         MAX_VALUE   = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0]         MIN_VALUE   = {1'b1, {(W-1){1'b0}}};

  // ---------------------------------------------------------------------------
  // Position within the block
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] position;
  logic                  compute;
  logic                  rotate_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= COUNT_BITS'(1);
    end else begin
      position <= position + COUNT_BITS'(1);
    end
  end

  // first half of a block fills the delay line, second half combines
  assign compute    = !start && position[COUNT_BITS-1];
  assign rotate_now = ROTATE && compute && position[(COUNT_BITS > 1) ? COUNT_BITS - 2 : 0];

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // Every other stage holds inverted data, so the QN output of one flop drives
  // the next without an inverter.
  localparam logic INVERTED_END = 1'((DELAY - 1) % 2);

  logic signed [W-1:0] delay_re [DELAY];
  logic signed [W-1:0] delay_im [DELAY];
  logic signed [W-1:0] feedback_re;
  logic signed [W-1:0] feedback_im;
  logic signed [W-1:0] held_re;
  logic signed [W-1:0] held_im;

  assign held_re = delay_re[DELAY-1] ^ {W{INVERTED_END}};
  assign held_im = delay_im[DELAY-1] ^ {W{INVERTED_END}};

  always_ff @(posedge clk) begin
    delay_re[0] <= feedback_re;
    delay_im[0] <= feedback_im;
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= ~delay_re[i-1];
      delay_im[i] <= ~delay_im[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly with rounding and saturation
  // ---------------------------------------------------------------------------
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;

  function automatic logic signed [W-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0]    biased;
    logic signed [SCALED_WIDTH-1:0] scaled;
    biased = value + ROUND_BIAS;
    scaled = biased[SUM_WIDTH-1:SHIFT];
    if (scaled[SCALED_WIDTH-1:W-1] != '0 && scaled[SCALED_WIDTH-1:W-1] != '1) begin
      return scaled[SCALED_WIDTH-1] ? MIN_VALUE : MAX_VALUE;
    end
    return scaled[W-1:0];
  endfunction

  // -rnd(x) equals (-x + 2^(s-1) - 1) >> s, and the negated value clamps
  // symmetrically, so the -j product needs no adder of its own.
  function automatic logic signed [W-1:0] saturate_negated(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0]    biased;
    logic signed [SCALED_WIDTH-1:0] scaled;
    biased = value + NEGATE_BIAS;
    scaled = biased[SUM_WIDTH-1:SHIFT];
    if (scaled[SCALED_WIDTH-1:W-1] != '0 && scaled[SCALED_WIDTH-1:W-1] != '1) begin
      return scaled[SCALED_WIDTH-1] ? -MAX_VALUE : MAX_VALUE;
    end else if (scaled[W-1:0] == MIN_VALUE) begin
      return -MAX_VALUE;
    end
    return scaled[W-1:0];
  endfunction

  logic signed [W-1:0] top_re;
  logic signed [W-1:0] top_im;
  logic signed [W-1:0] bottom_re;
  logic signed [W-1:0] bottom_im;
  logic signed [W-1:0] rotated_im;

  assign top_re     = saturate(SUM_WIDTH'(held_re) + SUM_WIDTH'(in_re));
  assign top_im     = saturate(SUM_WIDTH'(held_im) + SUM_WIDTH'(in_im));
  assign bottom_re  = saturate(SUM_WIDTH'(held_re) - SUM_WIDTH'(in_re));
  assign bottom_im  = saturate(SUM_WIDTH'(held_im) - SUM_WIDTH'(in_im));
  assign rotated_im = saturate_negated(SUM_WIDTH'(in_re) - SUM_WIDTH'(held_re));

  // times -j on the last quarter of a BF-I block
  always_comb begin
    if (rotate_now) begin
      feedback_re = bottom_im;
      feedback_im = rotated_im;
    end else if (compute) begin
      feedback_re = bottom_re;
      feedback_im = bottom_im;
    end else begin
      feedback_re = in_re;
      feedback_im = in_im;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      out_re <= top_re;
      out_im <= top_im;
    end else begin
      out_re <= held_re;
      out_im <= held_im;
    end
  end

endmodule
