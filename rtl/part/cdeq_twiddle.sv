// ---------------------------------------------------------------------------
// cdeq_twiddle.sv: half-sample twiddle W512^(+-(2p+1)k) of a partition
// ---------------------------------------------------------------------------
module cdeq_twiddle
  import cdeq_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           part_index,

  input  logic                 in_valid,
  input  logic                 in_frame_start,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [W-1:0]         in_re,
  input  logic [W-1:0]         in_im,

  output logic                 out_valid,
  output logic                 out_frame_start,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [W-1:0]         out_re,
  output logic [W-1:0]         out_im
);

  localparam int TABLE_DELAY = 2;
  localparam int LATENCY     = TABLE_DELAY + PRODUCT_LATENCY;

  // ---------------------------------------------------------------------------
  // First-octant table W512^r, r = 0..64
  // ---------------------------------------------------------------------------
  localparam int TWIDDLE_BITS = 2 * TWIDDLE_WIDTH;

  typedef logic [65*TWIDDLE_BITS-1:0] octant_table_t;

  function automatic octant_table_t octant_twiddles();
    octant_table_t table_words;
    for (int r = 0; r <= 64; r++) begin
      table_words[r*TWIDDLE_BITS +: TWIDDLE_BITS] = twiddle(512, r);
    end
    return table_words;
  endfunction

  localparam octant_table_t OCTANT = octant_twiddles();

  // ---------------------------------------------------------------------------
  // Exponent (2p+1) k, or its negative, modulo 512
  // ---------------------------------------------------------------------------
  logic [8:0] step;
  logic [8:0] exponent_next;
  logic [8:0] exponent;

  assign step     = INVERSE ? (9'd0 - {6'd0, part_index, 1'b1}) : {6'd0, part_index, 1'b1};
  assign exponent = in_frame_start ? 9'd0 : exponent_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_next <= '0;
    end else begin
      exponent_next <= exponent + step;
    end
  end

  // ---------------------------------------------------------------------------
  // Table read with mirroring about 45 degrees
  // ---------------------------------------------------------------------------
  // cos and sin of (128 - m) steps are sin and cos of m steps, and the exact
  // table values are symmetric because none of them rounds from a tie.
  logic [1:0]                 quarter;
  logic [6:0]                 within_quarter;
  logic                       mirror;
  logic [6:0]                      table_index;
  logic [TWIDDLE_BITS-1:0]         table_word;
  logic [1:0]                      quarter_held;
  logic                            mirror_held;
  logic signed [TWIDDLE_WIDTH-1:0] table_re;
  logic signed [TWIDDLE_WIDTH-1:0] table_im;

  assign quarter        = exponent[8:7];
  assign within_quarter = exponent[6:0];
  assign mirror         = within_quarter[6] && (within_quarter[5:0] != 6'd0);
  assign table_index    = mirror ? (7'd0 - within_quarter) : within_quarter;
  assign table_word     = OCTANT[table_index*TWIDDLE_BITS +: TWIDDLE_BITS];

  always_ff @(posedge clk) begin
    table_re     <= table_word[TWIDDLE_WIDTH-1:0];
    table_im     <= table_word[TWIDDLE_BITS-1:TWIDDLE_WIDTH];
    quarter_held <= quarter;
    mirror_held  <= mirror;
  end

  // ---------------------------------------------------------------------------
  // Quarter turns by (-j)^q
  // ---------------------------------------------------------------------------
  logic signed [TWIDDLE_WIDTH-1:0] octant_re;
  logic signed [TWIDDLE_WIDTH-1:0] octant_im;
  logic signed [TWIDDLE_WIDTH-1:0] factor_re;
  logic signed [TWIDDLE_WIDTH-1:0] factor_im;

  assign octant_re = mirror_held ? -table_im : table_re;
  assign octant_im = mirror_held ? -table_re : table_im;

  always_ff @(posedge clk) begin
    case (quarter_held)
      2'd0: begin
        factor_re <= octant_re;
        factor_im <= octant_im;
      end
      2'd1: begin
        factor_re <= octant_im;
        factor_im <= -octant_re;
      end
      2'd2: begin
        factor_re <= -octant_re;
        factor_im <= -octant_im;
      end
      default: begin
        factor_re <= -octant_im;
        factor_im <= octant_re;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Product
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] sample_re [TABLE_DELAY];
  logic signed [W-1:0] sample_im [TABLE_DELAY];

  always_ff @(posedge clk) begin
    sample_re[0] <= in_re;
    sample_im[0] <= in_im;
    for (int i = 1; i < TABLE_DELAY; i++) begin
      sample_re[i] <= sample_re[i-1];
      sample_im[i] <= sample_im[i-1];
    end
  end

  cdeq_cmul #(.AW(W), .BW(TWIDDLE_WIDTH), .SHIFT(TWIDDLE_FRAC), .OW(W)) u_product (
    .clk  (clk),
    .a_re (sample_re[TABLE_DELAY-1]),
    .a_im (sample_im[TABLE_DELAY-1]),
    .b_re (factor_re),
    .b_im (factor_im),
    .p_re (out_re),
    .p_im (out_im)
  );

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] start_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      start_pipe <= {start_pipe[LATENCY-2:0], in_frame_start};
    end
  end

  // LATENCY is far below the 64-cycle frame, so one tag register suffices.
  always_ff @(posedge clk) begin
    if (in_frame_start) begin
      out_tag <= in_tag;
    end
  end

  assign out_valid       = valid_pipe[LATENCY-1];
  assign out_frame_start = start_pipe[LATENCY-1];

endmodule
