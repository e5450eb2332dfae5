// ---------------------------------------------------------------------------
// cdeq_reorder.sv: frame reorder buffer in a 64x64 register file
// ---------------------------------------------------------------------------
module cdeq_reorder
  import cdeq_pkg::*;
#(
  parameter int MODE = 0
) (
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
  output logic [W-1:0]         out_im,

  output logic                 ram_ren,
  output logic [5:0]           ram_raddr,
  input  logic [63:0]          ram_rdata,
  output logic                 ram_wen,
  output logic [5:0]           ram_waddr,
  output logic [63:0]          ram_wdata,
  output logic [63:0]          ram_wmask
);

  // ---------------------------------------------------------------------------
  // Read order
  // ---------------------------------------------------------------------------
  // MODE 0 turns bit-reversed k into natural k. MODE 1 turns natural k into
  // k = 2 rev5(t >> 1) + (t & 1), the input order of the inverse FFT. Output
  // position t reads the value written at source_index(t), which arrives at
  // most lead() cycles after position t of the input frame.
  function automatic int source_index(input int position);
    int reversed;
    reversed = 0;
    if (MODE == 0) begin
      for (int b = 0; b < 6; b++) begin
        reversed = 2 * reversed + (position / (2 ** b)) % 2;
      end
      return reversed;
    end
    for (int b = 1; b < 6; b++) begin
      reversed = 2 * reversed + (position / (2 ** b)) % 2;
    end
    return 2 * reversed + position % 2;
  endfunction

  function automatic int lead();
    int longest;
    longest = 0;
    for (int t = 0; t < 64; t++) begin
      if (source_index(t) - t > longest) begin
        longest = source_index(t) - t;
      end
    end
    return longest;
  endfunction

  localparam int READ_START = lead() + 1;
  localparam int LATENCY    = READ_START + 3;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  // Value k of a frame goes to word k, in the half named by the frame's
  // buffer bit, so two frames share the memory. Each half holds re in bits
  // [15:0] and im in bits [31:16], sign-extended from W bits.
  logic [5:0]           in_position;
  logic                 write_buffer;
  logic [TAG_WIDTH-1:0] in_frame_tag;
  logic [6:0]           frame_age;
  logic [5:0]           write_position;
  logic [31:0]          write_half;

  assign write_position = in_frame_start ? 6'd0 : in_position;
  assign write_half     = {16'(signed'(in_im)), 16'(signed'(in_re))};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_position  <= '0;
      write_buffer <= 1'b1;
      frame_age    <= '1;
      ram_wen      <= 1'b0;
    end else begin
      in_position <= write_position + 6'd1;
      ram_wen     <= in_valid;
      if (in_frame_start) begin
        write_buffer <= !write_buffer;
        frame_age    <= 7'd1;
      end else if (frame_age != '1) begin
        frame_age <= frame_age + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame_start) begin
      in_frame_tag <= in_tag;
    end
    ram_waddr <= write_position;
    ram_wdata <= {write_half, write_half};
    if (in_frame_start ? !write_buffer : write_buffer) begin
      ram_wmask <= {{32{1'b1}}, 32'd0};
    end else begin
      ram_wmask <= {32'd0, {32{1'b1}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  // READ_START stays below 64, so a frame's reads begin before the next frame
  // can start and its buffer bit is still the current one.
  logic                 reading;
  logic                 read_first;
  logic [5:0]           out_position;
  logic                 read_buffer;
  logic [TAG_WIDTH-1:0] read_tag;
  logic                 read_start;

  assign read_start = (frame_age == 7'(READ_START));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_first   <= 1'b0;
      out_position <= '0;
    end else begin
      read_first <= read_start;
      if (read_start) begin
        reading      <= 1'b1;
        out_position <= '0;
      end else if (reading) begin
        reading      <= (out_position != 6'd63);
        out_position <= out_position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_buffer <= write_buffer;
      read_tag    <= in_frame_tag;
    end
  end

  assign ram_ren   = reading;
  assign ram_raddr = 6'(source_index(int'(out_position)));

  // ---------------------------------------------------------------------------
  // Read data and output
  // ---------------------------------------------------------------------------
  logic        returning;
  logic        returning_first;
  logic        returning_buffer;
  logic [31:0] read_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning       <= 1'b0;
      returning_first <= 1'b0;
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      returning       <= reading;
      returning_first <= read_first;
      out_valid       <= returning;
      out_frame_start <= returning_first;
    end
  end

  always_ff @(posedge clk) begin
    returning_buffer <= read_buffer;
    out_re           <= read_half[W-1:0];
    out_im           <= read_half[16+W-1:16];
    if (returning_first) begin
      out_tag <= read_tag;
    end
  end

  assign read_half = returning_buffer ? ram_rdata[63:32] : ram_rdata[31:0];

endmodule
