// ---------------------------------------------------------------------------
// cdeq_synthesis.sv: polyphase synthesis with overlap-add of one partition
// ---------------------------------------------------------------------------
module cdeq_synthesis
  import cdeq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            part_index,

  input  logic                  in_valid,
  input  logic                  in_frame_start,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic signed [W-1:0]   in_re,
  input  logic signed [W-1:0]   in_im,

  output logic                  mrg_valid,
  output logic                  mrg_seg_start,
  output logic [OUT_WIDTH-1:0]  mrg_i,
  output logic [OUT_WIDTH-1:0]  mrg_q,

  output logic                  coef_rd,
  output logic [4:0]            coef_addr,
  input  logic [45:0]           coef_rdata,

  output logic                  ovl_ren,
  output logic [6:0]            ovl_raddr,
  input  logic [63:0]           ovl_rdata,
  output logic                  ovl_wen,
  output logic [6:0]            ovl_waddr,
  output logic [63:0]           ovl_wdata,
  output logic [63:0]           ovl_wmask
);

  // read request, read data and coefficient register ahead of the products
  localparam int COEF_DELAY  = 3;
  localparam int SUM_STAGE   = COEF_DELAY + PRODUCT_LATENCY;
  localparam int LATENCY     = SUM_STAGE + 2;
  localparam int STATE_WIDTH = 2 * ACC_WIDTH;

  localparam logic signed [ACC_WIDTH:0] ACC_MAX  = (ACC_WIDTH+1)'((1 << (ACC_WIDTH - 1)) - 1);
  localparam logic signed [ACC_WIDTH:0] ACC_MIN  = (ACC_WIDTH+1)'(-(1 << (ACC_WIDTH - 1)));
  localparam logic signed [OUT_SHIFT:0] OUT_BIAS = (OUT_SHIFT+1)'(1 << (OUT_SHIFT - 1));
  localparam logic signed [OUT_WIDTH:0] OUT_MAX  = (OUT_WIDTH+1)'((1 << (OUT_WIDTH - 1)) - 1);

  // ---------------------------------------------------------------------------
  // Frame position and tag
  // ---------------------------------------------------------------------------
  // Position 2j carries ua = u_r and position 2j + 1 carries ub = u_(r+128)
  logic [5:0]           position;
  logic [5:0]           position_next;
  logic [TAG_WIDTH-1:0] tag_hold;
  logic                 payload_now;

  assign position_next = in_frame_start ? 6'd0 : position + 6'd1;
  assign payload_now   = in_frame_start ? in_tag[TAG_PAYLOAD] : tag_hold[TAG_PAYLOAD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_hold <= '0;
    end else if (in_frame_start) begin
      tag_hold <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-sample control
  // ---------------------------------------------------------------------------
  // emit marks the ua samples of payload frames, first the segment's first one
  logic       valid_pipe    [LATENCY-1];
  logic       emit_pipe     [LATENCY-1];
  logic       first_pipe    [LATENCY-1];
  logic [5:0] position_pipe [SUM_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY - 1; i++) begin
        valid_pipe[i] <= 1'b0;
        emit_pipe[i]  <= 1'b0;
        first_pipe[i] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= in_valid;
      emit_pipe[0]  <= in_valid && !position_next[0] && payload_now;
      first_pipe[0] <= in_frame_start && in_tag[TAG_FIRST] && (part_index == 2'd0);
      for (int i = 1; i < LATENCY - 1; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        emit_pipe[i]  <= emit_pipe[i-1];
        first_pipe[i] <= first_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    position_pipe[0] <= position_next;
    for (int i = 1; i < SUM_STAGE; i++) begin
      position_pipe[i] <= position_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient read, one word per branch pair
  // ---------------------------------------------------------------------------
  logic        read_pending;
  logic [21:0] coef_current;
  logic [21:0] coef_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_rd      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      coef_rd      <= in_valid && !position_next[0];
      read_pending <= coef_rd;
    end
  end

  always_ff @(posedge clk) begin
    coef_addr <= position_next[5:1];
  end

  // Half 0 serves ua and half 1 serves ub; the word is captured in the cycle
  // after the read because a configuration access may follow it.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      coef_current <= coef_rdata[21:0];
      coef_next    <= coef_rdata[44:23];
    end else begin
      coef_current <= coef_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch products
  // ---------------------------------------------------------------------------
  logic signed [W-1:0]         sample_re [COEF_DELAY];
  logic signed [W-1:0]         sample_im [COEF_DELAY];
  logic signed [ACC_WIDTH-1:0] near_re;
  logic signed [ACC_WIDTH-1:0] near_im;
  logic signed [ACC_WIDTH-1:0] far_re;
  logic signed [ACC_WIDTH-1:0] far_im;

  always_ff @(posedge clk) begin
    sample_re[0] <= in_re;
    sample_im[0] <= in_im;
    for (int i = 1; i < COEF_DELAY; i++) begin
      sample_re[i] <= sample_re[i-1];
      sample_im[i] <= sample_im[i-1];
    end
  end

  // near: HS[r] * ua, HS[r+128] * ub; far: HS[r+256] * ua, HS[r+384] * ub
  cdeq_rmul #(
    .AW    (W),
    .BW    (COEF_WIDTH),
    .SHIFT (SYNTH_SHIFT),
    .OW    (ACC_WIDTH)
  ) u_near_product (
    .clk  (clk),
    .a_re (sample_re[COEF_DELAY-1]),
    .a_im (sample_im[COEF_DELAY-1]),
    .b    (coef_current[10:0]),
    .p_re (near_re),
    .p_im (near_im)
  );

  cdeq_rmul #(
    .AW    (W),
    .BW    (COEF_WIDTH),
    .SHIFT (SYNTH_SHIFT),
    .OW    (ACC_WIDTH)
  ) u_far_product (
    .clk  (clk),
    .a_re (sample_re[COEF_DELAY-1]),
    .a_im (sample_im[COEF_DELAY-1]),
    .b    (coef_current[21:11]),
    .p_re (far_re),
    .p_im (far_im)
  );

  // ---------------------------------------------------------------------------
  // Overlap state read
  // ---------------------------------------------------------------------------
  // Word j holds {S3, S1} and word 32 + j holds S2 in its low half. A word is
  // written at most four cycles after its read and read again 64 cycles after
  // it, so back-to-back frames never read a word with a write in flight.
  logic                         read_odd;
  logic signed [ACC_WIDTH-1:0]  near_state_re;
  logic signed [ACC_WIDTH-1:0]  near_state_im;
  logic signed [ACC_WIDTH-1:0]  far_state_re;
  logic signed [ACC_WIDTH-1:0]  far_state_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovl_ren <= 1'b0;
    end else begin
      ovl_ren <= valid_pipe[COEF_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    ovl_raddr <= {1'b0, position_pipe[COEF_DELAY-1][0], position_pipe[COEF_DELAY-1][5:1]};
    read_odd  <= position_pipe[COEF_DELAY][0];
  end

  // the high half of word 32 + j is never written, so ub reads take zero
  always_ff @(posedge clk) begin
    near_state_re <= ovl_rdata[ACC_WIDTH-1:0];
    near_state_im <= ovl_rdata[STATE_WIDTH-1:ACC_WIDTH];
    if (read_odd) begin
      far_state_re <= '0;
      far_state_im <= '0;
    end else begin
      far_state_re <= ovl_rdata[STATE_WIDTH+ACC_WIDTH-1:STATE_WIDTH];
      far_state_im <= ovl_rdata[2*STATE_WIDTH-1:STATE_WIDTH+ACC_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Overlap-add
  // ---------------------------------------------------------------------------
  // ua: y = S1 + near, S2' = S3 + far; ub: S1' = S2 + near, S3' = far
  logic                        sum_odd;
  logic [4:0]                  sum_branch;
  logic signed [ACC_WIDTH-1:0] near_sum_re;
  logic signed [ACC_WIDTH-1:0] near_sum_im;
  logic signed [ACC_WIDTH-1:0] far_sum_re;
  logic signed [ACC_WIDTH-1:0] far_sum_im;
  logic signed [ACC_WIDTH-1:0] y_re;
  logic signed [ACC_WIDTH-1:0] y_im;

  assign sum_odd    = position_pipe[SUM_STAGE-1][0];
  assign sum_branch = position_pipe[SUM_STAGE-1][5:1];

  assign near_sum_re = accumulate(near_state_re, near_re);
  assign near_sum_im = accumulate(near_state_im, near_im);
  assign far_sum_re  = accumulate(far_state_re, far_re);
  assign far_sum_im  = accumulate(far_state_im, far_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovl_wen <= 1'b0;
    end else begin
      ovl_wen <= valid_pipe[SUM_STAGE-1];
    end
  end

  always_ff @(posedge clk) begin
    ovl_waddr <= {1'b0, !sum_odd, sum_branch};
    if (sum_odd) begin
      ovl_wdata <= {far_sum_im, far_sum_re, near_sum_im, near_sum_re};
      ovl_wmask <= '1;
    end else begin
      ovl_wdata <= {{STATE_WIDTH{1'b0}}, far_sum_im, far_sum_re};
      ovl_wmask <= {{STATE_WIDTH{1'b0}}, {STATE_WIDTH{1'b1}}};
    end
    y_re <= near_sum_re;
    y_im <= near_sum_im;
  end

  // ---------------------------------------------------------------------------
  // Output samples
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid     <= 1'b0;
      mrg_seg_start <= 1'b0;
    end else begin
      mrg_valid     <= emit_pipe[LATENCY-2];
      mrg_seg_start <= first_pipe[LATENCY-2];
    end
  end

  always_ff @(posedge clk) begin
    mrg_i <= round_output(y_re);
    mrg_q <= round_output(y_im);
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic signed [ACC_WIDTH-1:0] accumulate(input logic signed [ACC_WIDTH-1:0] state,
                                                             input logic signed [ACC_WIDTH-1:0] product);
    logic signed [ACC_WIDTH:0] sum;
    sum = (ACC_WIDTH+1)'(state) + (ACC_WIDTH+1)'(product);
    if (sum > ACC_MAX) begin
      return ACC_MAX[ACC_WIDTH-1:0];
    end else if (sum < ACC_MIN) begin
      return ACC_MIN[ACC_WIDTH-1:0];
    end
    return sum[ACC_WIDTH-1:0];
  endfunction

  function automatic logic [OUT_WIDTH-1:0] round_output(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH:0]  biased;
    logic signed [OUT_WIDTH:0]  scaled;
    biased = (ACC_WIDTH+1)'(value) + (ACC_WIDTH+1)'(OUT_BIAS);
    scaled = (OUT_WIDTH+1)'(biased >>> OUT_SHIFT);

    // rounding a 16-bit value can only overflow upwards
    if (scaled > OUT_MAX) begin
      return OUT_MAX[OUT_WIDTH-1:0];
    end
    return scaled[OUT_WIDTH-1:0];
  endfunction

endmodule
