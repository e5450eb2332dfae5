// ---------------------------------------------------------------------------
// cdeq_fft_inv_butterfly.sv: radix-2 delay-feedback butterfly stage
// ---------------------------------------------------------------------------
module cdeq_fft_inv_butterfly
  import cdeq_pkg::*;
#(
  parameter int DISTANCE = 2,
  parameter int SHIFT    = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_frame_start,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,

  output logic                out_valid,
  output logic                out_frame_start,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int LATENCY    = DISTANCE + 1;
  localparam int SELECT_BIT = $clog2(DISTANCE);

  localparam logic signed [W+1:0] ROUND_BIAS = (SHIFT > 0) ? ((W+2)'(1) <<< (SHIFT - 1)) : '0;
  localparam logic signed [W+1:0] MAX_VALUE  = (W+2)'((1 << (W - 1)) - 1);
  localparam logic signed [W+1:0] MIN_VALUE  = (W+2)'(-(1 << (W - 1)));

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------
  logic [5:0] position;
  logic [5:0] position_next;
  logic       second;

  assign position_next = in_frame_start ? 6'd0 : position + 6'd1;
  assign second        = in_valid && position_next[SELECT_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly on the delayed first element
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] delay_re [DISTANCE];
  logic signed [W-1:0] delay_im [DISTANCE];
  logic signed [W-1:0] first_re;
  logic signed [W-1:0] first_im;
  logic signed [W+1:0] sum_re_wide;
  logic signed [W+1:0] sum_im_wide;
  logic signed [W+1:0] difference_re_wide;
  logic signed [W+1:0] difference_im_wide;
  logic signed [W-1:0] sum_re;
  logic signed [W-1:0] sum_im;
  logic signed [W-1:0] difference_re;
  logic signed [W-1:0] difference_im;

  assign first_re = delay_re[DISTANCE-1];
  assign first_im = delay_im[DISTANCE-1];

  assign sum_re_wide        = ((W+2)'(first_re) + (W+2)'(in_re) + ROUND_BIAS) >>> SHIFT;
  assign sum_im_wide        = ((W+2)'(first_im) + (W+2)'(in_im) + ROUND_BIAS) >>> SHIFT;
  assign difference_re_wide = ((W+2)'(first_re) - (W+2)'(in_re) + ROUND_BIAS) >>> SHIFT;
  assign difference_im_wide = ((W+2)'(first_im) - (W+2)'(in_im) + ROUND_BIAS) >>> SHIFT;

  assign sum_re        = saturate(sum_re_wide);
  assign sum_im        = saturate(sum_im_wide);
  assign difference_re = saturate(difference_re_wide);
  assign difference_im = saturate(difference_im_wide);

  // The delay line shifts in every cycle, so the last differences of a frame
  // leave during the idle cycles that follow it.
  always_ff @(posedge clk) begin
    delay_re[0] <= second ? difference_re : in_re;
    delay_im[0] <= second ? difference_im : in_im;
    for (int i = 1; i < DISTANCE; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= second ? sum_re : first_re;
    out_im <= second ? sum_im : first_im;
  end

  // ---------------------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------------------
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= LATENCY'({valid_pipe, in_valid});
      start_pipe <= LATENCY'({start_pipe, in_frame_start});
    end
  end

  assign out_valid       = valid_pipe[LATENCY-1];
  assign out_frame_start = start_pipe[LATENCY-1];

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > MAX_VALUE) begin
      return MAX_VALUE[W-1:0];
    end else if (value < MIN_VALUE) begin
      return MIN_VALUE[W-1:0];
    end
    return value[W-1:0];
  endfunction

endmodule
