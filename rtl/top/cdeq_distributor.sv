// ---------------------------------------------------------------------------
// cdeq_distributor.sv: residue samples from the input stream
// ---------------------------------------------------------------------------
module cdeq_distributor
  import cdeq_pkg::*;
(
  input  logic                               clk,
  input  logic [2:0]                         stage_rst_n,

  // tagged stream, two samples per cycle
  input  logic                               in_valid,
  input  logic                               in_frame_start,
  input  logic [TAG_WIDTH-1:0]               in_tag,
  input  logic [SAMPLE_WIDTH-1:0]            in_i0,
  input  logic [SAMPLE_WIDTH-1:0]            in_q0,
  input  logic [SAMPLE_WIDTH-1:0]            in_i1,
  input  logic [SAMPLE_WIDTH-1:0]            in_q1,

  // one residue sample per partition
  output logic [3:0]                         dist_valid,
  output logic [3:0]                         dist_frame_start,
  output logic [3:0][TAG_WIDTH-1:0]          dist_tag,
  output logic [3:0][SAMPLE_WIDTH-1:0]       dist_i,
  output logic [3:0][SAMPLE_WIDTH-1:0]       dist_q
);

  // second cycle of a sample pair to the residue samples
  localparam int LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Pairing at the west mouth
  // ---------------------------------------------------------------------------
  logic                          phase;
  logic                          hold_frame_start;
  logic [TAG_WIDTH-1:0]          hold_tag;
  logic [SAMPLE_WIDTH-1:0]       hold_i0;
  logic [SAMPLE_WIDTH-1:0]       hold_q0;
  logic [SAMPLE_WIDTH-1:0]       hold_i1;
  logic [SAMPLE_WIDTH-1:0]       hold_q1;

  logic                          pair_valid;
  logic                          pair_frame_start;
  logic [TAG_WIDTH-1:0]          pair_tag;
  logic [3:0][SAMPLE_WIDTH-1:0]  pair_i;
  logic [3:0][SAMPLE_WIDTH-1:0]  pair_q;

  logic first_half;
  logic second_half;

  // A frame start always opens a pair, so a partial frame leaves no odd sample behind
  assign first_half  = in_valid && (in_frame_start || !phase);
  assign second_half = in_valid && !in_frame_start && phase;

  always_ff @(posedge clk) begin
    if (!stage_rst_n[0]) begin
      phase            <= 1'b0;
      pair_valid       <= 1'b0;
      pair_frame_start <= 1'b0;
    end else begin
      if (in_valid) begin
        phase <= first_half;
      end
      pair_valid       <= second_half;
      pair_frame_start <= second_half && hold_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half) begin
      hold_frame_start <= in_frame_start;
      hold_tag         <= in_tag;
      hold_i0          <= in_i0;
      hold_q0          <= in_q0;
      hold_i1          <= in_i1;
      hold_q1          <= in_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      pair_tag  <= hold_tag;
      pair_i[0] <= hold_i0;
      pair_q[0] <= hold_q0;
      pair_i[1] <= hold_i1;
      pair_q[1] <= hold_q1;
      pair_i[2] <= in_i0;
      pair_q[2] <= in_q0;
      pair_i[3] <= in_i1;
      pair_q[3] <= in_q1;
    end
  end

  // ---------------------------------------------------------------------------
  // Route and mouth registers, one set per partition
  // ---------------------------------------------------------------------------
  logic [3:0]                    route_valid;
  logic [3:0]                    route_frame_start;
  logic [3:0][TAG_WIDTH-1:0]     route_tag;
  logic [3:0][SAMPLE_WIDTH-1:0]  route_i;
  logic [3:0][SAMPLE_WIDTH-1:0]  route_q;

  always_ff @(posedge clk) begin
    if (!stage_rst_n[1]) begin
      route_valid       <= '0;
      route_frame_start <= '0;
    end else begin
      route_valid       <= {4{pair_valid}};
      route_frame_start <= {4{pair_frame_start}};
    end
  end

  always_ff @(posedge clk) begin
    route_tag <= {4{pair_tag}};
    route_i   <= pair_i;
    route_q   <= pair_q;
  end

  always_ff @(posedge clk) begin
    if (!stage_rst_n[2]) begin
      dist_valid       <= '0;
      dist_frame_start <= '0;
    end else begin
      dist_valid       <= route_valid;
      dist_frame_start <= route_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    dist_tag <= route_tag;
    dist_i   <= route_i;
    dist_q   <= route_q;
  end

endmodule
