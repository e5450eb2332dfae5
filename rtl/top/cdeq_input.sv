// ---------------------------------------------------------------------------
// cdeq_input.sv: input port, frame tagging and run control
// ---------------------------------------------------------------------------
module cdeq_input
  import cdeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // sample port
  input  logic                    in_valid,
  input  logic                    in_seg_start,
  input  logic                    in_prelude,
  input  logic [SAMPLE_WIDTH-1:0] in_i0,
  input  logic [SAMPLE_WIDTH-1:0] in_q0,
  input  logic [SAMPLE_WIDTH-1:0] in_i1,
  input  logic [SAMPLE_WIDTH-1:0] in_q1,

  // run control
  input  logic                    run,
  input  logic                    bank_valid,
  input  logic                    busy,
  input  logic                    active_bank,
  input  logic                    swap_pending,
  output logic                    swap_taken,
  output logic                    frame_done,
  output logic                    running,
  output logic                    drained,
  output logic [31:0]             pair_count,
  output logic [31:0]             drop_count,

  // segment errors
  output logic                    seg_misaligned,
  output logic                    seg_odd,
  output logic                    short_prelude,

  // tagged stream
  output logic                    out_valid,
  output logic                    out_frame_start,
  output logic [TAG_WIDTH-1:0]    out_tag,
  output logic [SAMPLE_WIDTH-1:0] out_i0,
  output logic [SAMPLE_WIDTH-1:0] out_q0,
  output logic [SAMPLE_WIDTH-1:0] out_i1,
  output logic [SAMPLE_WIDTH-1:0] out_q1
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam int INDEX_BITS = $clog2(FILL_FRAMES + 1);

  // sample port to tagged stream
  localparam int LATENCY = 2;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic                    port_valid;
  logic                    port_seg_start;
  logic                    port_prelude;
  logic [SAMPLE_WIDTH-1:0] port_i0;
  logic [SAMPLE_WIDTH-1:0] port_q0;
  logic [SAMPLE_WIDTH-1:0] port_i1;
  logic [SAMPLE_WIDTH-1:0] port_q1;

  always_ff @(posedge clk) begin
    port_valid     <= in_valid;
    port_seg_start <= in_seg_start;
    port_prelude   <= in_prelude;
    port_i0        <= in_i0;
    port_q0        <= in_q0;
    port_i1        <= in_i1;
    port_q1        <= in_q1;
  end

  // ---------------------------------------------------------------------------
  // Frame and segment state
  // ---------------------------------------------------------------------------
  logic [5:0]            position;
  logic                  parity;
  logic [INDEX_BITS-1:0] frame_index;
  logic                  prelude_only;
  logic                  payload_seen;
  logic                  tag_bank;
  logic [DRAIN_BITS-1:0] drain_count;

  // frame opening
  logic                  seg_start;
  logic                  frame_open;
  logic                  open_parity;
  logic                  filled;
  logic [INDEX_BITS-1:0] open_index;
  logic                  pair_open;
  logic                  open_bank;
  logic                  frame_bank;
  logic                  open_prelude_only;
  logic                  open_payload_seen;
  logic                  payload;
  logic                  first;

  assign seg_start         = port_valid && port_seg_start;
  assign frame_open        = seg_start || position == 6'd0;
  assign open_parity       = seg_start ? 1'b0 : !parity;
  assign filled            = frame_index == INDEX_BITS'(FILL_FRAMES);
  assign open_index        = seg_start ? '0 : (filled ? frame_index : frame_index + 1'b1);
  assign pair_open         = frame_open && !open_parity;
  assign open_bank         = swap_pending ? !active_bank : active_bank;
  assign frame_bank        = pair_open ? open_bank : tag_bank;
  assign open_prelude_only = seg_start || prelude_only;
  assign open_payload_seen = !seg_start && payload_seen;
  assign payload           = !port_prelude && open_index == INDEX_BITS'(FILL_FRAMES);
  assign first             = payload && !open_payload_seen;

  // run decisions
  logic start;
  logic stop;
  logic accept;
  logic frame_end;

  // An idle input after a parity-1 frame is already at a pair boundary, so the
  // stop does not wait for a valid cycle.
  assign start     = !running && seg_start && run && bank_valid && !busy;
  assign stop      = running && pair_open && !run;
  assign accept    = start || (running && port_valid && !stop);
  assign frame_end = accept && !frame_open && position == 6'd63;

  // ---------------------------------------------------------------------------
  // Run state and frame counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      position     <= 6'd0;
      parity       <= 1'b0;
      frame_index  <= '0;
      prelude_only <= 1'b0;
      payload_seen <= 1'b0;
      tag_bank     <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end

      if (accept) begin
        position <= frame_open ? 6'd1 : position + 6'd1;
      end

      if (accept && frame_open) begin
        parity       <= open_parity;
        frame_index  <= open_index;
        prelude_only <= open_prelude_only && port_prelude;
        payload_seen <= open_payload_seen || payload;
        tag_bank     <= frame_bank;
      end
    end
  end

  // pair, drop and drain counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count  <= 32'd0;
      drop_count  <= 32'd0;
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
      drained     <= 1'b1;
    end else begin
      if (start) begin
        pair_count <= 32'd0;
      end else if (frame_end && parity) begin
        pair_count <= pair_count + 32'd1;
      end

      if (port_valid && !accept && !(&drop_count)) begin
        drop_count <= drop_count + 32'd1;
      end

      if (accept) begin
        drain_count <= '0;
      end else if (drain_count != DRAIN_BITS'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 1'b1;
      end

      drained <= !running && !accept && drain_count == DRAIN_BITS'(DRAIN_CYCLES);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_taken     <= 1'b0;
      frame_done     <= 1'b0;
      seg_misaligned <= 1'b0;
      seg_odd        <= 1'b0;
      short_prelude  <= 1'b0;
    end else begin
      swap_taken     <= accept && pair_open && swap_pending;
      frame_done     <= frame_end;
      seg_misaligned <= running && seg_start && position != 6'd0;
      seg_odd        <= running && seg_start && position == 6'd0 && !parity;
      short_prelude  <= accept && frame_open && !port_prelude && !payload && open_prelude_only;
    end
  end

  // ---------------------------------------------------------------------------
  // Tagged stream
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= accept;
      out_frame_start <= accept && frame_open;
    end
  end

  always_ff @(posedge clk) begin
    out_tag[TAG_BANK]    <= frame_bank;
    out_tag[TAG_PARITY]  <= open_parity;
    out_tag[TAG_FIRST]   <= first;
    out_tag[TAG_PAYLOAD] <= payload;
    out_i0               <= port_i0;
    out_q0               <= port_q0;
    out_i1               <= port_i1;
    out_q1               <= port_q1;
  end

endmodule
