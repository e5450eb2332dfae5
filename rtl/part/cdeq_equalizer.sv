// ---------------------------------------------------------------------------
// cdeq_equalizer.sv: subchannel tap and real or imaginary projection
// ---------------------------------------------------------------------------
module cdeq_equalizer
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           part_index,

  input  logic                 in_valid,
  input  logic                 in_frame_start,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [W-1:0]  in_re,
  input  logic signed [W-1:0]  in_im,

  output logic                 out_valid,
  output logic                 out_frame_start,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [W-1:0]  out_re,
  output logic signed [W-1:0]  out_im,

  output logic                 tap_a_rd,
  output logic [4:0]           tap_a_addr,
  input  logic [45:0]          tap_a_rdata,
  output logic                 tap_b_rd,
  output logic [4:0]           tap_b_addr,
  input  logic [45:0]          tap_b_rdata,

  output logic                 bank_used
);

  // read request, read data and tap register ahead of the product
  localparam int TAP_DELAY = 3;
  localparam int LATENCY   = TAP_DELAY + PRODUCT_LATENCY + 2;

  localparam logic signed [W-1:0] MAX_VALUE = W'((1 << (W - 1)) - 1);

  // ---------------------------------------------------------------------------
  // Frame position and tag
  // ---------------------------------------------------------------------------
  logic [5:0]           position;
  logic [5:0]           position_next;
  logic [TAG_WIDTH-1:0] tag_hold;
  logic                 bank_now;
  logic                 parity_now;

  assign position_next = in_frame_start ? 6'd0 : position + 6'd1;
  assign bank_now      = in_frame_start ? in_tag[TAG_BANK] : tag_hold[TAG_BANK];
  assign parity_now    = in_frame_start ? in_tag[TAG_PARITY] : tag_hold[TAG_PARITY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_hold  <= '0;
      bank_used <= 1'b0;
    end else if (in_frame_start) begin
      tag_hold  <= in_tag;
      bank_used <= in_tag[TAG_BANK];
    end
  end

  // ---------------------------------------------------------------------------
  // Tap read, one word per even position
  // ---------------------------------------------------------------------------
  logic       read_bank;
  logic       read_pending;
  logic       pending_bank;
  logic [4:0] tap_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_a_rd     <= 1'b0;
      tap_b_rd     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      tap_a_rd     <= in_valid && !position_next[0] && !bank_now;
      tap_b_rd     <= in_valid && !position_next[0] && bank_now;
      read_pending <= tap_a_rd || tap_b_rd;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr     <= position_next[5:1];
    read_bank    <= bank_now;
    pending_bank <= read_bank;
  end

  assign tap_a_addr = tap_addr;
  assign tap_b_addr = tap_addr;

  // The word is captured only in the cycle after the read, because a
  // configuration access may reuse the macro in the next free cycle.
  logic [45:0] tap_word;
  logic [21:0] tap_current;
  logic [21:0] tap_next;

  assign tap_word = pending_bank ? tap_b_rdata : tap_a_rdata;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      tap_current <= tap_word[21:0];
      tap_next    <= tap_word[44:23];
    end else begin
      tap_current <= tap_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample delay and per-sample control
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] sample_re [TAP_DELAY];
  logic signed [W-1:0] sample_im [TAP_DELAY];
  logic [LATENCY-1:0]  valid_pipe;
  logic [LATENCY-1:0]  start_pipe;
  logic [LATENCY-2:0]  second_pipe;

  always_ff @(posedge clk) begin
    sample_re[0] <= in_re;
    sample_im[0] <= in_im;
    for (int i = 1; i < TAP_DELAY; i++) begin
      sample_re[i] <= sample_re[i-1];
      sample_im[i] <= sample_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      start_pipe <= {start_pipe[LATENCY-2:0], in_frame_start};
    end
  end

  // second_pipe marks (0, z_im) for even q and (-b, b) for odd q
  always_ff @(posedge clk) begin
    second_pipe <= {second_pipe[LATENCY-3:0], position_next[0] ^ parity_now ^ part_index[1]};
  end

  // ---------------------------------------------------------------------------
  // Tap product
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;

  cdeq_cmul #(
    .AW    (W),
    .BW    (COEF_WIDTH),
    .SHIFT (TAP_SHIFT),
    .OW    (W)
  ) u_tap_product (
    .clk  (clk),
    .a_re (sample_re[TAP_DELAY-1]),
    .a_im (sample_im[TAP_DELAY-1]),
    .b_re (tap_current[10:0]),
    .b_im (tap_current[21:11]),
    .p_re (z_re),
    .p_im (z_im)
  );

  // ---------------------------------------------------------------------------
  // Projection onto the branch line
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] sum_narrow;
  logic signed [W:0]   difference_wide;
  logic signed [W-1:0] z_re_hold;
  logic signed [W-1:0] z_im_hold;
  logic signed [W-1:0] half_sum;
  logic signed [W-1:0] half_difference;

  // rnd(., 1) as (a + b + 1) >>> 1 with the one on the carry-in
  assign sum_narrow      = W'(((W+2)'(z_re) + (W+2)'(z_im) + (W+2)'(1)) >>> 1);
  assign difference_wide = (W+1)'(((W+2)'(z_im) - (W+2)'(z_re) + (W+2)'(1)) >>> 1);

  // The halved sum always fits W bits and the halved difference can only
  // reach +2^(W-1), so one saturation covers a, b and -b.
  always_ff @(posedge clk) begin
    z_re_hold <= z_re;
    z_im_hold <= z_im;
    half_sum  <= sum_narrow;
    if (difference_wide > (W+1)'(MAX_VALUE)) begin
      half_difference <= MAX_VALUE;
    end else begin
      half_difference <= difference_wide[W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!part_index[0]) begin
      out_re <= second_pipe[LATENCY-2] ? '0 : z_re_hold;
      out_im <= second_pipe[LATENCY-2] ? z_im_hold : '0;
    end else begin
      out_re <= second_pipe[LATENCY-2] ? -half_difference : half_sum;
      out_im <= second_pipe[LATENCY-2] ? half_difference : half_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream control
  // ---------------------------------------------------------------------------
  assign out_valid       = valid_pipe[LATENCY-1];
  assign out_frame_start = start_pipe[LATENCY-1];

  always_ff @(posedge clk) begin
    if (start_pipe[LATENCY-2]) begin
      out_tag <= tag_hold;
    end
  end

endmodule
