// ---------------------------------------------------------------------------
// cdeq_fft_inv_rotate.sv: inverse FFT twiddles ahead of one butterfly
// ---------------------------------------------------------------------------
module cdeq_fft_inv_rotate
  import cdeq_pkg::*;
#(
  parameter int STAGE = 2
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

  // the final stage pairs neighbours and turns by W64^-o
  localparam int POINTS      = (STAGE == 5) ? 64 : (2 << STAGE);
  localparam int SELECT_BIT  = (STAGE == 5) ? 0 : STAGE + 1;
  localparam int INDEX_WIDTH = $clog2(POINTS / 2);
  localparam int LATENCY     = (POINTS == 4) ? 1 : (POINTS == 8) ? 3 : (POINTS == 64) ? 5 : 4;

  localparam int TW = TWIDDLE_WIDTH;

  localparam logic signed [W-1:0] MAX_VALUE = W'((1 << (W - 1)) - 1);
  localparam logic signed [W-1:0] MIN_VALUE = W'(-(1 << (W - 1)));

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------
  logic [5:0]             position;
  logic [5:0]             position_next;
  logic                   second;
  logic [INDEX_WIDTH-1:0] index;

  assign position_next = in_frame_start ? 6'd0 : position + 6'd1;
  assign second        = in_valid && position_next[SELECT_BIT];
  assign index         = second ? position_next[INDEX_WIDTH:1] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Turn of the second element
  // ---------------------------------------------------------------------------
  // Every variant forms the exact complex product of the twiddle rule before
  // rnd(., 12) and saturation, so the results do not depend on the variant.
  if (POINTS == 4) begin : g_quarter

    // W4^-1 is +j, exact apart from saturating -(-2^(W-1))
    always_ff @(posedge clk) begin
      if (index[0]) begin
        out_re <= negate(in_im);
        out_im <= in_re;
      end else begin
        out_re <= in_re;
        out_im <= in_im;
      end
    end

  end else if (POINTS == 8) begin : g_eighth

    // W8^-1 = c (1 + j) and W8^-3 = c (-1 + j), so one constant serves both
    localparam logic [2*TW-1:0]        EIGHTH_PAIR = twiddle(POINTS, -1);
    localparam logic signed [TW-1:0]   EIGHTH      = EIGHTH_PAIR[TW-1:0];
    localparam logic signed [W+TW+2:0] ROUND_BIAS  = (W+TW+3)'(1) <<< (TWIDDLE_FRAC - 1);

    logic signed [W+1:0]    operand_re;
    logic signed [W+1:0]    operand_im;
    logic signed [W-1:0]    pass_re;
    logic signed [W-1:0]    pass_im;
    logic                   odd;
    logic signed [W+TW+2:0] product_re;
    logic signed [W+TW+2:0] product_im;
    logic signed [W-1:0]    pass_re_hold;
    logic signed [W-1:0]    pass_im_hold;
    logic                   odd_hold;

    always_ff @(posedge clk) begin
      odd <= index[0];
      if (index[1]) begin
        operand_re <= -(W+2)'(in_re) - (W+2)'(in_im);
        operand_im <= (W+2)'(in_re) - (W+2)'(in_im);
        pass_re    <= negate(in_im);
        pass_im    <= in_re;
      end else begin
        operand_re <= (W+2)'(in_re) - (W+2)'(in_im);
        operand_im <= (W+2)'(in_re) + (W+2)'(in_im);
        pass_re    <= in_re;
        pass_im    <= in_im;
      end
    end

    always_ff @(posedge clk) begin
      product_re   <= operand_re * EIGHTH + ROUND_BIAS;
      product_im   <= operand_im * EIGHTH + ROUND_BIAS;
      pass_re_hold <= pass_re;
      pass_im_hold <= pass_im;
      odd_hold     <= odd;
    end

    always_ff @(posedge clk) begin
      if (odd_hold) begin
        out_re <= shift_saturate(product_re);
        out_im <= shift_saturate(product_im);
      end else begin
        out_re <= pass_re_hold;
        out_im <= pass_im_hold;
      end
    end

  end else if (POINTS == 64) begin : g_alternate

    // The second elements arrive every other cycle, so two real multipliers
    // form the real part in the first cycle and the imaginary part in the next.
    localparam logic [(POINTS/2)*2*TW-1:0] TWIDDLES = twiddle_table();

    logic signed [W-1:0]  held_re;
    logic signed [W-1:0]  held_im;
    logic signed [TW-1:0] factor_first;
    logic signed [TW-1:0] factor_second;
    logic                 real_phase;
    logic                 sum_real_phase;
    logic [2*TW-1:0]      twiddle_now;

    assign twiddle_now = TWIDDLES[index*2*TW +: 2*TW];

    always_ff @(posedge clk) begin
      if (second) begin
        held_re       <= in_re;
        held_im       <= in_im;
        factor_first  <= twiddle_now[TW-1:0];
        factor_second <= twiddle_now[2*TW-1:TW];
      end else begin
        factor_first  <= factor_second;
        factor_second <= factor_first;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        real_phase     <= 1'b0;
        sum_real_phase <= 1'b0;
      end else begin
        real_phase     <= second;
        sum_real_phase <= real_phase;
      end
    end

    // half products against factor_first and factor_second
    localparam int LOW       = TW / 2;
    localparam int HIGH      = TW - LOW;
    localparam int SUM_WIDTH = W + TW + 3;
    localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS = SUM_WIDTH'(1) <<< (TWIDDLE_FRAC - 1);

    logic signed [W+LOW:0]       first_low;
    logic signed [W+HIGH-1:0]    first_high;
    logic signed [W+LOW:0]       second_low;
    logic signed [W+HIGH-1:0]    second_high;
    logic signed [SUM_WIDTH-1:0] sum;
    logic signed [W-1:0]         real_result;

    always_ff @(posedge clk) begin
      first_low   <= held_re * $signed({1'b0, factor_first[LOW-1:0]});
      first_high  <= held_re * $signed(factor_first[TW-1:LOW]);
      second_low  <= held_im * $signed({1'b0, factor_second[LOW-1:0]});
      second_high <= held_im * $signed(factor_second[TW-1:LOW]);
    end

    // real part subtracts, imaginary part adds
    always_ff @(posedge clk) begin
      if (sum_real_phase) begin
        sum <= SUM_WIDTH'(first_low) + (SUM_WIDTH'(first_high) <<< LOW)
             - SUM_WIDTH'(second_low) - (SUM_WIDTH'(second_high) <<< LOW) + ROUND_BIAS;
      end else begin
        sum <= SUM_WIDTH'(first_low) + (SUM_WIDTH'(first_high) <<< LOW)
             + SUM_WIDTH'(second_low) + (SUM_WIDTH'(second_high) <<< LOW) + ROUND_BIAS;
      end
    end

    // first elements wait in a delay matching the product
    logic signed [W-1:0] pass_re [LATENCY-1];
    logic signed [W-1:0] pass_im [LATENCY-1];
    logic [LATENCY-2:0]  turned;

    always_ff @(posedge clk) begin
      pass_re[0] <= in_re;
      pass_im[0] <= in_im;
      for (int i = 1; i < LATENCY - 1; i++) begin
        pass_re[i] <= pass_re[i-1];
        pass_im[i] <= pass_im[i-1];
      end
      turned <= (LATENCY-1)'({turned, second});
    end

    always_ff @(posedge clk) begin
      real_result <= shift_saturate(sum);
      if (turned[LATENCY-2]) begin
        out_re <= real_result;
        out_im <= shift_saturate(sum);
      end else begin
        out_re <= pass_re[LATENCY-2];
        out_im <= pass_im[LATENCY-2];
      end
    end

  end else begin : g_general

    // Three products k1 = t_re (re + im), k2 = re (t_im - t_re) and
    // k3 = im (t_re + t_im) give real = k1 - k3 and imaginary = k1 + k2.
    localparam logic [(POINTS/2)*3*TW-1:0] FACTORS = factor_table();

    localparam int LOW       = TW / 2;
    localparam int HIGH      = TW - LOW;
    localparam int SUM_WIDTH = W + TW + 3;
    localparam logic signed [SUM_WIDTH-1:0] ROUND_BIAS = SUM_WIDTH'(1) <<< (TWIDDLE_FRAC - 1);

    logic signed [W-1:0]  sample_re;
    logic signed [W-1:0]  sample_im;
    logic signed [W:0]    sample_sum;
    logic [3*TW-1:0]      factor;
    logic signed [TW-1:0] factor_re;
    logic signed [TW-1:0] factor_difference;
    logic signed [TW-1:0] factor_sum;

    always_ff @(posedge clk) begin
      sample_re  <= in_re;
      sample_im  <= in_im;
      sample_sum <= (W+1)'(in_re) + (W+1)'(in_im);
      factor     <= FACTORS[index*3*TW +: 3*TW];
    end

    assign factor_re         = factor[TW-1:0];
    assign factor_difference = factor[2*TW-1:TW];
    assign factor_sum        = factor[3*TW-1:2*TW];

    logic signed [W+LOW+1:0]  k1_low;
    logic signed [W+HIGH:0]   k1_high;
    logic signed [W+LOW:0]    k2_low;
    logic signed [W+HIGH-1:0] k2_high;
    logic signed [W+LOW:0]    k3_low;
    logic signed [W+HIGH-1:0] k3_high;

    always_ff @(posedge clk) begin
      k1_low  <= sample_sum * $signed({1'b0, factor_re[LOW-1:0]});
      k1_high <= sample_sum * $signed(factor_re[TW-1:LOW]);
      k2_low  <= sample_re * $signed({1'b0, factor_difference[LOW-1:0]});
      k2_high <= sample_re * $signed(factor_difference[TW-1:LOW]);
      k3_low  <= sample_im * $signed({1'b0, factor_sum[LOW-1:0]});
      k3_high <= sample_im * $signed(factor_sum[TW-1:LOW]);
    end

    logic signed [SUM_WIDTH-1:0] sum_re;
    logic signed [SUM_WIDTH-1:0] sum_im;

    always_ff @(posedge clk) begin
      sum_re <= SUM_WIDTH'(k1_low) + (SUM_WIDTH'(k1_high) <<< LOW)
              - SUM_WIDTH'(k3_low) - (SUM_WIDTH'(k3_high) <<< LOW) + ROUND_BIAS;
      sum_im <= SUM_WIDTH'(k1_low) + (SUM_WIDTH'(k1_high) <<< LOW)
              + SUM_WIDTH'(k2_low) + (SUM_WIDTH'(k2_high) <<< LOW) + ROUND_BIAS;
    end

    always_ff @(posedge clk) begin
      out_re <= shift_saturate(sum_re);
      out_im <= shift_saturate(sum_im);
    end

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

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    return (value == MIN_VALUE) ? MAX_VALUE : -value;
  endfunction

  function automatic logic signed [W-1:0] saturate(input logic signed [W+10:0] value);
    if (value > (W+11)'(MAX_VALUE)) begin
      return MAX_VALUE;
    end else if (value < (W+11)'(MIN_VALUE)) begin
      return MIN_VALUE;
    end
    return value[W-1:0];
  endfunction

  function automatic logic signed [W-1:0] shift_saturate(input logic signed [W+TW+2:0] value);
    return saturate((W+11)'(value >>> TWIDDLE_FRAC));
  endfunction

  // ---------------------------------------------------------------------------
  // Twiddle tables
  // ---------------------------------------------------------------------------
  // W_POINTS^-o for o = 0 .. POINTS/2-1 as {t_im, t_re}
  function automatic logic [(POINTS/2)*2*TW-1:0] twiddle_table();
    logic [(POINTS/2)*2*TW-1:0] table_bits;
    for (int o = 0; o < POINTS / 2; o++) begin
      table_bits[o*2*TW +: 2*TW] = twiddle(POINTS, -o);
    end
    return table_bits;
  endfunction

  // {t_re + t_im, t_im - t_re, t_re}; every sum fits because |t| <= 4096
  function automatic logic [(POINTS/2)*3*TW-1:0] factor_table();
    logic [(POINTS/2)*3*TW-1:0] table_bits;
    logic [2*TW-1:0]            pair;
    logic signed [TW-1:0]       part_re;
    logic signed [TW-1:0]       part_im;
    for (int o = 0; o < POINTS / 2; o++) begin
      pair    = twiddle(POINTS, -o);
      part_re = pair[TW-1:0];
      part_im = pair[2*TW-1:TW];
      table_bits[o*3*TW +: 3*TW] = {TW'(part_re + part_im), TW'(part_im - part_re), part_re};
    end
    return table_bits;
  endfunction

endmodule
