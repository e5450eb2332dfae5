// ---------------------------------------------------------------------------
// cdeq_regs.sv: core registers and the clk half of the handshake
// ---------------------------------------------------------------------------
module cdeq_regs
  import cdeq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            axi_in_reset,
  input  logic                            scan_en,

  // core access handshake
  input  logic                            req,
  input  logic                            req_write,
  input  logic [15:0]                     req_address,
  input  logic [31:0]                     req_wdata,
  output logic                            ack,
  output logic                            ack_error,
  output logic [31:0]                     ack_rdata,

  // control
  output logic                            run,
  output logic [1:0]                      inject_part,
  output logic                            inject_fx_slip,
  output logic                            inject_ix_slip,
  output logic                            profile_select,
  output logic [1:0]                      profile_index,
  output logic                            bist_start,

  // status
  input  logic                            running,
  input  logic                            drained,
  input  logic                            busy,
  input  logic                            bank_valid,
  input  logic                            active_bank,
  input  logic [1:0]                      active_profile,
  input  logic [1:0]                      selected_profile,
  input  logic                            bist_busy,
  input  logic                            bist_done,
  input  logic                            bist_pass,
  input  logic [31:0]                     swap_pair,
  input  logic [31:0]                     pair_count,
  input  logic [31:0]                     drop_count,
  input  logic [31:0]                     bist_fail_part,
  input  logic [3:0]                      bist_fail_top,

  // error events
  input  logic                            fx_align_error,
  input  logic                            ix_align_error,
  input  logic                            seg_misaligned,
  input  logic                            seg_odd,
  input  logic                            short_prelude,
  input  logic [3:0][3:0]                 parity_error,

  // partition memory window
  output logic                            window_valid,
  output logic [1:0]                      window_part,
  output logic                            window_write,
  output logic [1:0]                      window_mem,
  output logic [5:0]                      window_address,
  output logic [CFG_DATA_WIDTH-1:0]       window_wdata,
  input  logic [3:0]                      cfg_ack,
  input  logic [3:0][CFG_DATA_WIDTH-1:0]  cfg_rdata,

  // profile window
  output logic                            profile_valid,
  output logic                            profile_write,
  output logic [1:0]                      profile_sram,
  output logic [7:0]                      profile_address,
  output logic [31:0]                     profile_wdata,
  input  logic                            profile_done,
  input  logic [31:0]                     profile_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WINDOW,
    PROFILE,
    HOLD
  } state_t;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  state_t state;
  logic   axi_reset_seen;
  logic   abandon;
  logic   start;

  // The AXI reset port has the AXI input budget, so it is taken from the
  // AXI side's register rather than sampled on a core edge.
  always_ff @(posedge clk) begin
    axi_reset_seen <= axi_in_reset;
  end

  // The request is read straight from the AXI register, which an AXI reset
  // clears on the same edge, so a request left from an aborted access never
  // starts. A core reset leaves the block in HOLD, so that it takes no request
  // until req has fallen, because after a short core reset the AXI side may
  // still hold the request of an access that it ends with SLVERR.
  assign start = state == IDLE && req && !ack;

  // access capture
  logic        capture_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  cdeq_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= req_write;
    access_address <= req_address;
    access_wdata   <= req_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic       to_register;
  logic       to_profile;
  logic       to_window;
  logic [5:0] register_index;
  logic       window_allowed;
  logic       profile_allowed;
  logic       bist_allowed;

  assign to_register    = access_address[15:12] == 4'h0;
  assign to_profile     = access_address[15:12] == PROFILE_WINDOW;
  assign to_window      = access_address[15:12] == PARTITION_WINDOW;
  assign register_index = access_address[7:2];

  assign window_allowed  = !run && drained && !busy && !bist_busy;
  assign profile_allowed = !bist_busy && !(access_write && busy && access_address[11:10] == selected_profile);
  assign bist_allowed    = !run && drained && !busy && !bist_busy;

  assign window_part    = access_address[11:10];
  assign window_mem     = access_address[9:8];
  assign window_address = access_address[7:2];
  assign window_write   = access_write;
  assign window_wdata   = {half_parity(access_wdata[21:0]), access_wdata[21:0]};

  assign profile_sram    = access_address[11:10];
  assign profile_address = access_address[9:2];
  assign profile_write   = access_write;
  assign profile_wdata   = access_wdata;

  // register writes in the execute cycle
  logic register_write;
  logic write_ctrl;
  logic write_select;
  logic write_error;
  logic write_inject;
  logic write_bist;
  logic write_parity;
  logic select_refused;
  logic bist_refused;

  assign register_write = state == EXECUTE && to_register && access_write;
  assign write_ctrl     = register_write && register_index == ADDR_CTRL[7:2];
  assign write_select   = register_write && register_index == ADDR_PROFILE_SELECT[7:2];
  assign write_error    = register_write && register_index == ADDR_ERROR[7:2];
  assign write_inject   = register_write && register_index == ADDR_ERR_INJECT[7:2];
  assign write_bist     = register_write && register_index == ADDR_BIST_CTRL[7:2] && access_wdata[0];
  assign write_parity   = register_write && register_index == ADDR_PARITY_STATUS[7:2];
  assign select_refused = busy || bist_busy;
  assign bist_refused   = !bist_allowed;

  // register read
  logic [31:0] status_word;
  logic [31:0] register_rdata;
  logic [ERROR_BITS-1:0] error_status;
  logic [15:0]           parity_status;

  assign status_word = {21'd0, bist_pass, bist_done, bist_busy, 1'b0, active_profile, active_bank,
                        bank_valid, busy, drained, running};

  always_comb begin
    case (register_index)
      ADDR_CTRL[7:2]:           register_rdata = {31'd0, run};
      ADDR_STATUS[7:2]:         register_rdata = status_word;
      ADDR_SWAP_PAIR[7:2]:      register_rdata = swap_pair;
      ADDR_PAIR_COUNT[7:2]:     register_rdata = pair_count;
      ADDR_DROP_COUNT[7:2]:     register_rdata = drop_count;
      ADDR_ERROR[7:2]:          register_rdata = {{(32 - ERROR_BITS){1'b0}}, error_status};
      ADDR_ERR_INJECT[7:2]:     register_rdata = {26'd0, inject_ix_slip, inject_fx_slip, 2'd0, inject_part};
      ADDR_BIST_FAIL_PART[7:2]: register_rdata = bist_fail_part;
      ADDR_BIST_FAIL_TOP[7:2]:  register_rdata = {28'd0, bist_fail_top};
      ADDR_PARITY_STATUS[7:2]:  register_rdata = {16'd0, parity_status};
      default:                  register_rdata = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // After an AXI reset the access still completes here, but its acknowledge
  // is dropped so that it cannot answer the next request.
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic                      window_done;
  logic [CFG_DATA_WIDTH-1:0] window_rdata;

  assign window_done  = cfg_ack[window_part];
  assign window_rdata = cfg_rdata[window_part];

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'd0;
    case (state)
      EXECUTE: begin
        if (to_register) begin
          finish       = 1'b1;
          finish_error = (write_select && select_refused) || (write_bist && bist_refused);
          finish_rdata = access_write ? 32'd0 : register_rdata;
        end else if ((to_profile && !profile_allowed) || (to_window && !window_allowed)) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end
      end
      WINDOW: begin
        finish       = window_done;
        finish_rdata = access_write ? 32'd0 : {10'd0, window_rdata[21:0]};
      end
      PROFILE: begin
        finish       = profile_done;
        finish_rdata = access_write ? 32'd0 : profile_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= HOLD;
      ack           <= 1'b0;
      ack_error     <= 1'b0;
      abandon       <= 1'b0;
      window_valid  <= 1'b0;
      profile_valid <= 1'b0;
    end else begin
      window_valid  <= state == EXECUTE && to_window && window_allowed;
      profile_valid <= state == EXECUTE && to_profile && profile_allowed;

      if (start) begin
        abandon <= 1'b0;
      end else if (axi_reset_seen) begin
        abandon <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (to_window && window_allowed) begin
            state <= WINDOW;
          end else if (to_profile && profile_allowed) begin
            state <= PROFILE;
          end
        end
        HOLD: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (finish) begin
        if (abandon) begin
          state <= IDLE;
        end else begin
          ack       <= 1'b1;
          ack_error <= finish_error;
          state     <= HOLD;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= finish_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and sticky status registers
  // ---------------------------------------------------------------------------
  logic [ERROR_BITS-1:0] error_events;
  logic [ERROR_BITS-1:0] error_clear;
  logic [15:0]           parity_events;
  logic [15:0]           parity_clear;

  always_comb begin
    error_events                       = '0;
    error_events[ERROR_FX_ALIGN]       = fx_align_error;
    error_events[ERROR_IX_ALIGN]       = ix_align_error;
    error_events[ERROR_SEG_MISALIGNED] = seg_misaligned;
    error_events[ERROR_SEG_ODD]        = seg_odd;
    error_events[ERROR_SHORT_PRELUDE]  = short_prelude;
    error_events[ERROR_PARITY]         = |parity_error;
  end

  assign error_clear  = write_error ? access_wdata[ERROR_BITS-1:0] : '0;
  assign parity_events = parity_error;
  assign parity_clear  = write_parity ? access_wdata[15:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run            <= 1'b0;
      inject_part    <= 2'd0;
      inject_fx_slip <= 1'b0;
      inject_ix_slip <= 1'b0;
      profile_select <= 1'b0;
      profile_index  <= 2'd0;
      bist_start     <= 1'b0;
      error_status   <= '0;
      parity_status  <= '0;
    end else begin
      if (write_ctrl) begin
        run <= access_wdata[0];
      end

      if (write_inject) begin
        inject_part    <= access_wdata[1:0];
        inject_fx_slip <= access_wdata[4];
        inject_ix_slip <= access_wdata[5];
      end

      profile_select <= write_select && !select_refused;
      if (write_select && !select_refused) begin
        profile_index <= access_wdata[1:0];
      end

      bist_start <= write_bist && !bist_refused;

      error_status  <= (error_status & ~error_clear) | error_events;
      parity_status <= (parity_status & ~parity_clear) | parity_events;
    end
  end

endmodule
