// ---------------------------------------------------------------------------
// cdeq_fft_inv.sv: 64-point inverse FFT as a delay-feedback pipeline
// ---------------------------------------------------------------------------
module cdeq_fft_inv
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_frame_start,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [W-1:0]  in_re,
  input  logic signed [W-1:0]  in_im,

  output logic                 out_valid,
  output logic                 out_frame_start,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [W-1:0]  out_re,
  output logic signed [W-1:0]  out_im
);

  localparam int STAGES  = 6;
  localparam int LATENCY = total_latency();

  // ---------------------------------------------------------------------------
  // Stage chain: butterfly 0, then a rotation and a butterfly per stage
  // ---------------------------------------------------------------------------
  logic                valid [STAGES+1];
  logic                start [STAGES+1];
  logic signed [W-1:0] re    [STAGES+1];
  logic signed [W-1:0] im    [STAGES+1];

  assign valid[0] = in_valid;
  assign start[0] = in_frame_start;
  assign re[0]    = in_re;
  assign im[0]    = in_im;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    logic                turned_valid;
    logic                turned_start;
    logic signed [W-1:0] turned_re;
    logic signed [W-1:0] turned_im;

    if (s == 0) begin : g_direct
      assign turned_valid = valid[s];
      assign turned_start = start[s];
      assign turned_re    = re[s];
      assign turned_im    = im[s];
    end else begin : g_turn
      cdeq_fft_inv_rotate #(
        .STAGE (s)
      ) u_rotate (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (valid[s]),
        .in_frame_start  (start[s]),
        .in_re           (re[s]),
        .in_im           (im[s]),
        .out_valid       (turned_valid),
        .out_frame_start (turned_start),
        .out_re          (turned_re),
        .out_im          (turned_im)
      );
    end

    cdeq_fft_inv_butterfly #(
      .DISTANCE (stage_distance(s)),
      .SHIFT    (int'(INV_FFT_SHIFT[s]))
    ) u_butterfly (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (turned_valid),
      .in_frame_start  (turned_start),
      .in_re           (turned_re),
      .in_im           (turned_im),
      .out_valid       (valid[s+1]),
      .out_frame_start (start[s+1]),
      .out_re          (re[s+1]),
      .out_im          (im[s+1])
    );

  end

  assign out_valid       = valid[STAGES];
  assign out_frame_start = start[STAGES];
  assign out_re          = re[STAGES];
  assign out_im          = im[STAGES];

  // ---------------------------------------------------------------------------
  // Frame tags
  // ---------------------------------------------------------------------------
  // The pipeline is longer than one frame, so two tags can be in flight.
  logic [TAG_WIDTH-1:0] tag_slot [2];
  logic                 write_slot;
  logic                 read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_slot[0] <= '0;
      tag_slot[1] <= '0;
      write_slot  <= 1'b0;
    end else if (in_frame_start) begin
      tag_slot[write_slot] <= in_tag;
      write_slot           <= !write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else if (out_frame_start) begin
      read_slot <= !read_slot;
    end
  end

  assign out_tag = tag_slot[read_slot];

  // ---------------------------------------------------------------------------
  // Stage sizes
  // ---------------------------------------------------------------------------
  function automatic int stage_distance(input int s);
    return (s == STAGES - 1) ? 1 : (2 << s);
  endfunction

  // rotation ahead of butterfly s: none, +j, constant, three products, two
  // products at half rate
  function automatic int total_latency();
    int sum;
    sum = 0;
    for (int s = 0; s < STAGES; s++) begin
      sum += stage_distance(s) + 1;
      case (s)
        1:       sum += 1;
        2:       sum += 3;
        5:       sum += 5;
        default: sum += (s == 0) ? 0 : 4;
      endcase
    end
    return sum;
  endfunction

endmodule
