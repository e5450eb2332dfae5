// ---------------------------------------------------------------------------
// cdeq_merger.sv: partition output samples to the output port
// ---------------------------------------------------------------------------
module cdeq_merger
  import cdeq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // one output sample per partition
  input  logic [3:0]                     mrg_valid,
  input  logic                           mrg_seg_start,
  input  logic [3:0][OUT_WIDTH-1:0]      mrg_i,
  input  logic [3:0][OUT_WIDTH-1:0]      mrg_q,

  // output port
  output logic                           out_valid,
  output logic                           out_seg_start,
  output logic [OUT_WIDTH-1:0]           out_i0,
  output logic [OUT_WIDTH-1:0]           out_q0,
  output logic [OUT_WIDTH-1:0]           out_i1,
  output logic [OUT_WIDTH-1:0]           out_q1
);

  // partition samples to the first output cycle
  localparam int LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Mouth and route registers
  // ---------------------------------------------------------------------------
  logic [3:0]                  mouth_valid;
  logic                        mouth_seg_start;
  logic [3:0][OUT_WIDTH-1:0]   mouth_i;
  logic [3:0][OUT_WIDTH-1:0]   mouth_q;

  logic                        route_valid;
  logic                        route_seg_start;
  logic [3:0][OUT_WIDTH-1:0]   route_i;
  logic [3:0][OUT_WIDTH-1:0]   route_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mouth_valid     <= '0;
      mouth_seg_start <= 1'b0;
      route_valid     <= 1'b0;
      route_seg_start <= 1'b0;
    end else begin
      mouth_valid     <= mrg_valid;
      mouth_seg_start <= mrg_seg_start;
      route_valid     <= &mouth_valid;
      route_seg_start <= mouth_seg_start && (&mouth_valid);
    end
  end

  always_ff @(posedge clk) begin
    mouth_i <= mrg_i;
    mouth_q <= mrg_q;
    route_i <= mouth_i;
    route_q <= mouth_q;
  end

  // ---------------------------------------------------------------------------
  // Output port registers at the east mouth
  // ---------------------------------------------------------------------------
  logic                 hold_valid;
  logic [OUT_WIDTH-1:0] hold_i2;
  logic [OUT_WIDTH-1:0] hold_q2;
  logic [OUT_WIDTH-1:0] hold_i3;
  logic [OUT_WIDTH-1:0] hold_q3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      out_valid     <= 1'b0;
      out_seg_start <= 1'b0;
    end else begin
      hold_valid    <= route_valid;
      out_valid     <= route_valid || hold_valid;
      out_seg_start <= route_seg_start;
    end
  end

  // offsets 4j and 4j+1 first, then 4j+2 and 4j+3 one cycle later
  always_ff @(posedge clk) begin
    if (route_valid) begin
      hold_i2 <= route_i[2];
      hold_q2 <= route_q[2];
      hold_i3 <= route_i[3];
      hold_q3 <= route_q[3];
      out_i0  <= route_i[0];
      out_q0  <= route_q[0];
      out_i1  <= route_i[1];
      out_q1  <= route_q[1];
    end else if (hold_valid) begin
      out_i0 <= hold_i2;
      out_q0 <= hold_q2;
      out_i1 <= hold_i3;
      out_q1 <= hold_q3;
    end
  end

endmodule
