// ---------------------------------------------------------------------------
// cdeq_fft_fwd.sv: radix-2^2 delay-feedback forward FFT64
// ---------------------------------------------------------------------------
module cdeq_fft_fwd
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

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

  // ---------------------------------------------------------------------------
  // Stage offsets from in_frame_start
  // ---------------------------------------------------------------------------
  // A butterfly with delay D passes each position on after D + 1 cycles.
  localparam int STAGE1   = 32 + 1;
  localparam int TWIDDLE0 = STAGE1 + 16 + 1;
  localparam int STAGE2   = TWIDDLE0 + PRODUCT_LATENCY;
  localparam int STAGE3   = STAGE2 + 8 + 1;
  localparam int TWIDDLE1 = STAGE3 + 4 + 1;
  localparam int STAGE4   = TWIDDLE1 + PRODUCT_LATENCY;
  localparam int STAGE5   = STAGE4 + 2 + 1;
  localparam int LATENCY  = STAGE5 + 1 + 1;

  // ---------------------------------------------------------------------------
  // Twiddle tables W_B^(n3 r), r = bitrev2(2 n1 + n2)
  // ---------------------------------------------------------------------------
  localparam int TWIDDLE_BITS = 2 * TWIDDLE_WIDTH;

  typedef logic [64*TWIDDLE_BITS-1:0] twiddle_table_t;

  function automatic twiddle_table_t stage_twiddles(input int points);
    twiddle_table_t table_words;
    int             quarter;
    int             rotation;
    for (int n = 0; n < 64; n++) begin
      quarter        = (n % points) / (points / 4);
      rotation       = 2 * (quarter % 2) + quarter / 2;
      table_words[n*TWIDDLE_BITS +: TWIDDLE_BITS] = twiddle(points, (n % (points / 4)) * rotation);
    end
    return table_words;
  endfunction

  localparam twiddle_table_t TWIDDLES0 = stage_twiddles(64);
  localparam twiddle_table_t TWIDDLES1 = stage_twiddles(16);

  // ---------------------------------------------------------------------------
  // Frame timing
  // ---------------------------------------------------------------------------
  // Frames start at least 64 cycles apart and LATENCY stays below 128, so two
  // timers cover every frame in flight.
  logic [6:0]           frame_age [2];
  logic [TAG_WIDTH-1:0] frame_tag [2];
  logic                 newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_age[0] <= '1;
      frame_age[1] <= '1;
      newest       <= 1'b1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (in_frame_start && (newest != 1'(i))) begin
          frame_age[i] <= 7'd1;
        end else if (frame_age[i] != '1) begin
          frame_age[i] <= frame_age[i] + 7'd1;
        end
      end
      if (in_frame_start) begin
        newest <= !newest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame_start) begin
      frame_tag[!newest] <= in_tag;
    end
  end

  // stage starts of the frames in flight
  logic start_stage1;
  logic start_twiddle0;
  logic start_stage2;
  logic start_stage3;
  logic start_twiddle1;
  logic start_stage4;
  logic start_stage5;
  logic start_output;

  assign start_stage1   = (frame_age[0] == 7'(STAGE1))       || (frame_age[1] == 7'(STAGE1));
  assign start_twiddle0 = (frame_age[0] == 7'(TWIDDLE0 - 1)) || (frame_age[1] == 7'(TWIDDLE0 - 1));
  assign start_stage2   = (frame_age[0] == 7'(STAGE2))       || (frame_age[1] == 7'(STAGE2));
  assign start_stage3   = (frame_age[0] == 7'(STAGE3))       || (frame_age[1] == 7'(STAGE3));
  assign start_twiddle1 = (frame_age[0] == 7'(TWIDDLE1 - 1)) || (frame_age[1] == 7'(TWIDDLE1 - 1));
  assign start_stage4   = (frame_age[0] == 7'(STAGE4))       || (frame_age[1] == 7'(STAGE4));
  assign start_stage5   = (frame_age[0] == 7'(STAGE5))       || (frame_age[1] == 7'(STAGE5));
  assign start_output   = (frame_age[0] == 7'(LATENCY - 1))  || (frame_age[1] == 7'(LATENCY - 1));

  // ---------------------------------------------------------------------------
  // Stage pair 0: B = 64
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] stage0_re;
  logic signed [W-1:0] stage0_im;
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;

  cdeq_fft_fwd_butterfly #(.DELAY(32), .SHIFT(int'(FWD_FFT_SHIFT[0])), .ROTATE(1'b1)) u_stage0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (in_frame_start),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (stage0_re),
    .out_im (stage0_im)
  );

  cdeq_fft_fwd_butterfly #(.DELAY(16), .SHIFT(int'(FWD_FFT_SHIFT[1])), .ROTATE(1'b0)) u_stage1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_stage1),
    .in_re  (stage0_re),
    .in_im  (stage0_im),
    .out_re (stage1_re),
    .out_im (stage1_im)
  );

  logic [5:0]              twiddle0_address;
  logic [5:0]              twiddle0_index;
  logic [TWIDDLE_BITS-1:0] twiddle0;
  logic signed [W-1:0]     rotated0_re;
  logic signed [W-1:0]     rotated0_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle0_address <= '0;
    end else if (start_twiddle0) begin
      twiddle0_address <= 6'd1;
    end else begin
      twiddle0_address <= twiddle0_address + 6'd1;
    end
  end

  assign twiddle0_index = start_twiddle0 ? 6'd0 : twiddle0_address;

  always_ff @(posedge clk) begin
    twiddle0 <= TWIDDLES0[twiddle0_index*TWIDDLE_BITS +: TWIDDLE_BITS];
  end

  cdeq_cmul #(.AW(W), .BW(TWIDDLE_WIDTH), .SHIFT(TWIDDLE_FRAC), .OW(W)) u_twiddle0 (
    .clk  (clk),
    .a_re (stage1_re),
    .a_im (stage1_im),
    .b_re (twiddle0[TWIDDLE_WIDTH-1:0]),
    .b_im (twiddle0[2*TWIDDLE_WIDTH-1:TWIDDLE_WIDTH]),
    .p_re (rotated0_re),
    .p_im (rotated0_im)
  );

  // ---------------------------------------------------------------------------
  // Stage pair 1: B = 16
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;

  cdeq_fft_fwd_butterfly #(.DELAY(8), .SHIFT(int'(FWD_FFT_SHIFT[2])), .ROTATE(1'b1)) u_stage2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_stage2),
    .in_re  (rotated0_re),
    .in_im  (rotated0_im),
    .out_re (stage2_re),
    .out_im (stage2_im)
  );

  cdeq_fft_fwd_butterfly #(.DELAY(4), .SHIFT(int'(FWD_FFT_SHIFT[3])), .ROTATE(1'b0)) u_stage3 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_stage3),
    .in_re  (stage2_re),
    .in_im  (stage2_im),
    .out_re (stage3_re),
    .out_im (stage3_im)
  );

  logic [3:0]              twiddle1_address;
  logic [3:0]              twiddle1_index;
  logic [TWIDDLE_BITS-1:0] twiddle1;
  logic signed [W-1:0]     rotated1_re;
  logic signed [W-1:0]     rotated1_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle1_address <= '0;
    end else if (start_twiddle1) begin
      twiddle1_address <= 4'd1;
    end else begin
      twiddle1_address <= twiddle1_address + 4'd1;
    end
  end

  assign twiddle1_index = start_twiddle1 ? 4'd0 : twiddle1_address;

  always_ff @(posedge clk) begin
    twiddle1 <= TWIDDLES1[twiddle1_index*TWIDDLE_BITS +: TWIDDLE_BITS];
  end

  cdeq_cmul #(.AW(W), .BW(TWIDDLE_WIDTH), .SHIFT(TWIDDLE_FRAC), .OW(W)) u_twiddle1 (
    .clk  (clk),
    .a_re (stage3_re),
    .a_im (stage3_im),
    .b_re (twiddle1[TWIDDLE_WIDTH-1:0]),
    .b_im (twiddle1[2*TWIDDLE_WIDTH-1:TWIDDLE_WIDTH]),
    .p_re (rotated1_re),
    .p_im (rotated1_im)
  );

  // ---------------------------------------------------------------------------
  // Stage pair 2: B = 4, all twiddles 1
  // ---------------------------------------------------------------------------
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;

  cdeq_fft_fwd_butterfly #(.DELAY(2), .SHIFT(int'(FWD_FFT_SHIFT[4])), .ROTATE(1'b1)) u_stage4 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_stage4),
    .in_re  (rotated1_re),
    .in_im  (rotated1_im),
    .out_re (stage4_re),
    .out_im (stage4_im)
  );

  cdeq_fft_fwd_butterfly #(.DELAY(1), .SHIFT(int'(FWD_FFT_SHIFT[5])), .ROTATE(1'b0)) u_stage5 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_stage5),
    .in_re  (stage4_re),
    .in_im  (stage4_im),
    .out_re (out_re),
    .out_im (out_im)
  );

  // ---------------------------------------------------------------------------
  // Output framing
  // ---------------------------------------------------------------------------
  logic [5:0] out_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
      out_position    <= '0;
    end else begin
      out_frame_start <= start_output;
      if (start_output) begin
        out_valid    <= 1'b1;
        out_position <= '0;
      end else if (out_valid) begin
        out_valid    <= (out_position != 6'd63);
        out_position <= out_position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_age[0] == 7'(LATENCY - 1)) begin
      out_tag <= frame_tag[0];
    end else if (frame_age[1] == 7'(LATENCY - 1)) begin
      out_tag <= frame_tag[1];
    end
  end

endmodule
