// ---------------------------------------------------------------------------
// cdeq_config.sv: profile copy, tap bank swap and BIST control
// ---------------------------------------------------------------------------
module cdeq_config
  import cdeq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // requests from the registers
  input  logic                                  profile_select,
  input  logic [1:0]                            profile_index,
  input  logic                                  bist_start,

  // partition memory window from the registers
  input  logic                                  window_valid,
  input  logic [1:0]                            window_part,
  input  logic                                  window_write,
  input  logic [1:0]                            window_mem,
  input  logic [5:0]                            window_address,
  input  logic [CFG_DATA_WIDTH-1:0]             window_wdata,

  // datapath
  input  logic                                  running,
  input  logic                                  drained,
  input  logic                                  swap_taken,
  input  logic                                  frame_done,
  input  logic [31:0]                           pair_count,
  output logic                                  swap_pending,

  // bank and BIST status
  output logic                                  busy,
  output logic                                  bank_valid,
  output logic                                  active_bank,
  output logic [1:0]                            active_profile,
  output logic [1:0]                            selected_profile,
  output logic [31:0]                           swap_pair,
  output logic                                  bist_busy,
  output logic                                  bist_done,
  output logic                                  bist_pass,
  output logic [31:0]                           bist_fail_part,
  output logic [3:0]                            bist_fail_top,

  // profile store
  output logic                                  copy_read,
  output logic [1:0]                            copy_sram,
  output logic [7:0]                            copy_address,
  input  logic                                  copy_rvalid,
  input  logic [31:0]                           copy_rdata,
  output logic                                  store_bist_start,
  input  logic                                  store_bist_done,
  input  logic [3:0]                            store_bist_fail,

  // partition configuration ports
  output logic [3:0]                            cfg_valid,
  output logic [3:0]                            cfg_write,
  output logic [3:0][1:0]                       cfg_mem,
  output logic [3:0][5:0]                       cfg_addr,
  output logic [3:0][CFG_DATA_WIDTH-1:0]        cfg_wdata,
  output logic [3:0]                            cfg_bist_start,
  input  logic [3:0]                            cfg_ack,
  input  logic [3:0]                            cfg_bist_done,
  input  logic [3:0][PART_SRAMS-1:0]            cfg_bist_fail,
  input  logic [3:0]                            cfg_bank_used
);

  localparam int SETTLE_BITS = $clog2(DRAIN_CYCLES + 1);
  // A frame's bank reaches cfg_bank_used 151 cycles after its frame_done
  // (workload and switch runs), and the datapath has no stall after the
  // input, so 192 cycles leave margin.
  localparam int REACH_CYCLES = 192;
  localparam int REACH_BITS   = $clog2(REACH_CYCLES + 1);

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_COPY,
    BANK_SWAP,
    BANK_SETTLE
  } bank_state_t;

  bank_state_t bank_state;

  assign busy         = bank_state != BANK_IDLE;
  assign swap_pending = bank_state == BANK_SWAP;

  // ---------------------------------------------------------------------------
  // Copy engine: profile reads
  // ---------------------------------------------------------------------------
  // Taps K = 64q + k are gathered for one k from all four quarters, then
  // written to the four partitions together. Reads use every second cycle so
  // that profile window accesses find a free cycle.
  logic [5:0] write_k;
  logic [2:0] reads_issued;
  logic [1:0] return_q;
  logic       read_slot;
  logic       last_issued;
  logic [3:0] staged;
  logic [3:0] outstanding;
  logic       copy_issue;
  logic       copy_finished;

  assign copy_sram     = selected_profile;
  assign copy_address  = {reads_issued[1:0], write_k};
  assign copy_read     = bank_state == BANK_COPY && read_slot && !reads_issued[2] && !last_issued;
  assign copy_issue    = bank_state == BANK_COPY && (&staged) && outstanding == 4'd0;
  assign copy_finished = bank_state == BANK_COPY && last_issued && outstanding == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_k      <= 6'd0;
      reads_issued <= 3'd0;
      return_q     <= 2'd0;
      read_slot    <= 1'b0;
      last_issued  <= 1'b0;
      outstanding  <= 4'd0;
    end else begin
      read_slot <= bank_state == BANK_COPY && !read_slot;

      if (bank_state == BANK_IDLE) begin
        write_k      <= 6'd0;
        reads_issued <= 3'd0;
        return_q     <= 2'd0;
        last_issued  <= 1'b0;
      end else if (copy_issue) begin
        write_k      <= write_k + 6'd1;
        reads_issued <= 3'd0;
        return_q     <= 2'd0;
        last_issued  <= write_k == 6'd63;
      end else begin
        if (copy_read) begin
          reads_issued <= reads_issued + 3'd1;
        end
        if (copy_rvalid) begin
          return_q <= return_q + 2'd1;
        end
      end

      if (copy_issue) begin
        outstanding <= 4'hF;
      end else begin
        outstanding <= outstanding & ~cfg_ack;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy engine: Q1.15 to Q1.10 with saturation, then parity
  // ---------------------------------------------------------------------------
  function automatic logic [COEF_WIDTH-1:0] round_tap(input logic [PROFILE_WIDTH-1:0] value);
    logic signed [PROFILE_WIDTH:0] biased;
    logic signed [PROFILE_WIDTH:0] shifted;
    logic signed [PROFILE_WIDTH:0] largest;
    logic signed [PROFILE_WIDTH:0] smallest;
    largest  = (PROFILE_WIDTH + 1)'((1 << (COEF_WIDTH - 1)) - 1);
    smallest = -(PROFILE_WIDTH + 1)'(1 << (COEF_WIDTH - 1));
    biased   = (PROFILE_WIDTH + 1)'(signed'(value)) + (PROFILE_WIDTH + 1)'(1 << (PROFILE_SHIFT - 1));
    shifted  = biased >>> PROFILE_SHIFT;
    if (shifted > largest) begin
      return largest[COEF_WIDTH-1:0];
    end else if (shifted < smallest) begin
      return smallest[COEF_WIDTH-1:0];
    end
    return shifted[COEF_WIDTH-1:0];
  endfunction

  logic                  rounded_valid;
  logic [1:0]            rounded_q;
  logic [COEF_WIDTH-1:0] rounded_re;
  logic [COEF_WIDTH-1:0] rounded_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= copy_rvalid && bank_state == BANK_COPY;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_rvalid) begin
      rounded_q  <= return_q;
      rounded_re <= round_tap(copy_rdata[PROFILE_WIDTH-1:0]);
      rounded_im <= round_tap(copy_rdata[2*PROFILE_WIDTH-1:PROFILE_WIDTH]);
    end
  end

  // staging, one gated word per partition
  logic [3:0][CFG_DATA_WIDTH-1:0] staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 4'd0;
    end else if (copy_issue || bank_state == BANK_IDLE) begin
      staged <= 4'd0;
    end else if (rounded_valid) begin
      staged[rounded_q] <= 1'b1;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_staging
    logic                      stage_enable;
    logic                      stage_clk;
    logic [CFG_DATA_WIDTH-1:0] word;

    assign stage_enable = rounded_valid && rounded_q == 2'(q);
    assign staging[q]   = word;

    cdeq_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word <= {half_parity({rounded_im, rounded_re}), rounded_im, rounded_re};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank state and swap
  // ---------------------------------------------------------------------------
  // Busy is also held until the last frame tagged with the old bank has had
  // time to reach every equalizer. Without it, a cfg_bank_used still at its
  // reset value could match the new bank before the old frames arrive.
  // The bank reports are levels that can name the new bank before any frame
  // carries it (after a core reset or swaps made while stopped), so busy also
  // waits for a frame accepted after the swap to end at the input and to pass
  // the pipeline ahead of the equalizers.
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settle_done;
  logic [REACH_BITS-1:0]  reach_count;
  logic                   frame_seen;
  logic                   reached;
  logic                   stopped_drained;
  logic                   bank_used_new;
  logic                   swap_now;

  assign settle_done     = settle_count == SETTLE_BITS'(DRAIN_CYCLES);
  assign stopped_drained = !running && drained;
  assign bank_used_new   = cfg_bank_used == {4{active_bank}};
  assign reached         = frame_seen && reach_count == REACH_BITS'(REACH_CYCLES);
  assign swap_now        = bank_state == BANK_SWAP && !swap_taken && stopped_drained;

  logic swap_pair_clk;
  logic swap_pair_enable;

  assign swap_pair_enable = !rst_n || swap_now || (bank_state == BANK_SWAP && swap_taken);

  cdeq_clock_gate u_swap_pair_gate (
    .clk       (clk),
    .enable    (swap_pair_enable),
    .scan_en   (scan_en),
    .gated_clk (swap_pair_clk)
  );

  always_ff @(posedge swap_pair_clk) begin
    if (!rst_n || swap_now) begin
      swap_pair <= 32'd0;
    end else begin
      swap_pair <= pair_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state       <= BANK_IDLE;
      bank_valid       <= 1'b0;
      active_bank      <= 1'b0;
      active_profile   <= 2'd0;
      selected_profile <= 2'd0;
      settle_count     <= '0;
      reach_count      <= '0;
      frame_seen       <= 1'b0;
    end else begin
      case (bank_state)
        BANK_IDLE: begin
          if (profile_select) begin
            selected_profile <= profile_index;
            bank_state       <= BANK_COPY;
          end
        end
        BANK_COPY: begin
          if (copy_finished) begin
            bank_state <= BANK_SWAP;
          end
        end
        BANK_SWAP: begin
          settle_count <= '0;
          reach_count  <= '0;
          frame_seen   <= 1'b0;
          if (swap_taken || swap_now) begin
            active_bank    <= !active_bank;
            active_profile <= selected_profile;
            bank_valid     <= 1'b1;
          end
          if (swap_taken) begin
            bank_state <= BANK_SETTLE;
          end else if (swap_now) begin
            bank_state <= BANK_IDLE;
          end
        end
        BANK_SETTLE: begin
          if (!settle_done) begin
            settle_count <= settle_count + 1'b1;
          end
          if (frame_done) begin
            frame_seen <= 1'b1;
          end
          if (frame_seen && !reached) begin
            reach_count <= reach_count + 1'b1;
          end
          if (stopped_drained || (settle_done && reached && bank_used_new)) begin
            bank_state <= BANK_IDLE;
          end
        end
        default: begin
          bank_state <= BANK_IDLE;
        end
      endcase

      // every SRAM is left undefined by BIST
      if (bist_start) begin
        bank_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition configuration ports
  // ---------------------------------------------------------------------------
  // The copy engine and the window never overlap: a window access is refused
  // while busy, and a profile selection is the only access in flight.
  logic cfg_load;
  logic cfg_clk;

  assign cfg_load = copy_issue || window_valid;

  cdeq_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid      <= 4'd0;
      cfg_bist_start <= 4'd0;
    end else begin
      if (copy_issue) begin
        cfg_valid <= 4'hF;
      end else if (window_valid) begin
        cfg_valid <= 4'd1 << window_part;
      end else begin
        cfg_valid <= 4'd0;
      end
      cfg_bist_start <= {4{bist_start}};
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (copy_issue) begin
        cfg_write[p] <= 1'b1;
        cfg_mem[p]   <= {1'b1, !active_bank};
        cfg_addr[p]  <= write_k;
        cfg_wdata[p] <= staging[p];
      end else begin
        cfg_write[p] <= window_write;
        cfg_mem[p]   <= window_mem;
        cfg_addr[p]  <= window_address;
        cfg_wdata[p] <= window_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start and result collection
  // ---------------------------------------------------------------------------
  // A done level counts only after it has been seen low since the start,
  // because the partitions clear it a few cycles after cfg_bist_start.
  logic [3:0] part_armed;
  logic       store_armed;
  logic       bist_finished;
  logic       result_clk;
  logic       result_enable;

  assign bist_finished = bist_busy && (&(part_armed & cfg_bist_done)) && store_armed && store_bist_done;
  assign result_enable = !rst_n || bist_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy        <= 1'b0;
      bist_done        <= 1'b0;
      bist_pass        <= 1'b0;
      part_armed       <= 4'd0;
      store_armed      <= 1'b0;
      store_bist_start <= 1'b0;
    end else begin
      store_bist_start <= bist_start;
      if (bist_start) begin
        bist_busy   <= 1'b1;
        bist_done   <= 1'b0;
        bist_pass   <= 1'b0;
        part_armed  <= 4'd0;
        store_armed <= 1'b0;
      end else if (bist_finished) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= !(|cfg_bist_fail) && !(|store_bist_fail);
      end else if (bist_busy) begin
        part_armed  <= part_armed | ~cfg_bist_done;
        store_armed <= store_armed || !store_bist_done;
      end
    end
  end

  cdeq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      bist_fail_part <= 32'd0;
      bist_fail_top  <= 4'd0;
    end else begin
      bist_fail_part <= cfg_bist_fail;
      bist_fail_top  <= store_bist_fail;
    end
  end

endmodule
