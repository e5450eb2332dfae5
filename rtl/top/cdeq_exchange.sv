// ---------------------------------------------------------------------------
// cdeq_exchange.sv: radix-4 butterfly across the four partitions
// ---------------------------------------------------------------------------
module cdeq_exchange
  import cdeq_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // error injection
  input  logic                  slip_enable,
  input  logic [1:0]            slip_part,

  // partition outputs
  input  logic [3:0]            in_valid,
  input  logic [3:0]            in_frame_start,
  input  logic [3:0][W-1:0]     in_re,
  input  logic [3:0][W-1:0]     in_im,

  // partition inputs
  output logic [3:0]            out_valid,
  output logic [3:0]            out_frame_start,
  output logic [3:0][W-1:0]     out_re,
  output logic [3:0][W-1:0]     out_im,

  output logic                  align_error
);

  localparam int SHIFT     = INVERSE ? INV_HUB_SHIFT : FWD_HUB_SHIFT;
  localparam int SUM_WIDTH = W + 2;
  localparam int ROUNDING  = (1 << SHIFT) >> 1;

  // partition output register to hub output register
  localparam int LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Hub input registers
  // ---------------------------------------------------------------------------
  logic            slip_valid;
  logic            slip_frame_start;
  logic [W-1:0]    slip_re;
  logic [W-1:0]    slip_im;

  logic [3:0]          hub_valid;
  logic [3:0]          hub_frame_start;
  logic [3:0][W-1:0]   hub_re;
  logic [3:0][W-1:0]   hub_im;
  logic [3:0]          slipped;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slipped[p] = slip_enable && slip_part == 2'(p);
    end
  end

  // The slipped partition is taken one cycle late to test the alignment check
  always_ff @(posedge clk) begin
    slip_valid       <= in_valid[slip_part];
    slip_frame_start <= in_frame_start[slip_part];
    slip_re          <= in_re[slip_part];
    slip_im          <= in_im[slip_part];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid       <= '0;
      hub_frame_start <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        hub_valid[p]       <= slipped[p] ? slip_valid : in_valid[p];
        hub_frame_start[p] <= slipped[p] ? slip_frame_start : in_frame_start[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      hub_re[p] <= slipped[p] ? slip_re : in_re[p];
      hub_im[p] <= slipped[p] ? slip_im : in_im[p];
    end
  end

  // frame-start alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else begin
      align_error <= (|hub_frame_start) && !(&hub_frame_start);
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly sums, exact
  // ---------------------------------------------------------------------------
  logic signed [SUM_WIDTH-1:0] x_re [4];
  logic signed [SUM_WIDTH-1:0] x_im [4];
  logic signed [SUM_WIDTH-1:0] a_re;
  logic signed [SUM_WIDTH-1:0] a_im;
  logic signed [SUM_WIDTH-1:0] b_re;
  logic signed [SUM_WIDTH-1:0] b_im;
  logic signed [SUM_WIDTH-1:0] c_re;
  logic signed [SUM_WIDTH-1:0] c_im;
  logic signed [SUM_WIDTH-1:0] d_re;
  logic signed [SUM_WIDTH-1:0] d_im;
  logic signed [SUM_WIDTH-1:0] rotated_re;
  logic signed [SUM_WIDTH-1:0] rotated_im;

  logic [3:0]                         sum_valid;
  logic [3:0]                         sum_frame_start;
  logic [3:0][SUM_WIDTH-1:0]          sum_re;
  logic [3:0][SUM_WIDTH-1:0]          sum_im;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      x_re[p] = SUM_WIDTH'(signed'(hub_re[p]));
      x_im[p] = SUM_WIDTH'(signed'(hub_im[p]));
    end

    a_re = x_re[0] + x_re[2];
    a_im = x_im[0] + x_im[2];
    b_re = x_re[0] - x_re[2];
    b_im = x_im[0] - x_im[2];
    c_re = x_re[1] + x_re[3];
    c_im = x_im[1] + x_im[3];
    d_re = x_re[1] - x_re[3];
    d_im = x_im[1] - x_im[3];

    // d times -j (forward) or +j (inverse)
    if (INVERSE) begin
      rotated_re = -d_im;
      rotated_im = d_re;
    end else begin
      rotated_re = d_im;
      rotated_im = -d_re;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid       <= '0;
      sum_frame_start <= '0;
    end else begin
      sum_valid       <= hub_valid;
      sum_frame_start <= hub_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    sum_re[0] <= a_re + c_re;
    sum_im[0] <= a_im + c_im;
    sum_re[1] <= b_re + rotated_re;
    sum_im[1] <= b_im + rotated_im;
    sum_re[2] <= a_re - c_re;
    sum_im[2] <= a_im - c_im;
    sum_re[3] <= b_re - rotated_re;
    sum_im[3] <= b_im - rotated_im;
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation to the hub output registers
  // ---------------------------------------------------------------------------
  function automatic logic [W-1:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH:0] biased;
    logic signed [SUM_WIDTH:0] shifted;
    logic signed [SUM_WIDTH:0] largest;
    logic signed [SUM_WIDTH:0] smallest;
    largest  = (SUM_WIDTH + 1)'((1 << (W - 1)) - 1);
    smallest = -(SUM_WIDTH + 1)'(1 << (W - 1));
    biased   = (SUM_WIDTH + 1)'(sum) + (SUM_WIDTH + 1)'(ROUNDING);
    shifted  = biased >>> SHIFT;
    if (shifted > largest) begin
      return largest[W-1:0];
    end else if (shifted < smallest) begin
      return smallest[W-1:0];
    end
    return shifted[W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= '0;
      out_frame_start <= '0;
    end else begin
      out_valid       <= sum_valid;
      out_frame_start <= sum_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      out_re[q] <= round_saturate(sum_re[q]);
      out_im[q] <= round_saturate(sum_im[q]);
    end
  end

endmodule
