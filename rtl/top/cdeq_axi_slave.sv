// ---------------------------------------------------------------------------
// cdeq_axi_slave.sv: AXI4-Lite slave and AXI-domain registers
// ---------------------------------------------------------------------------
module cdeq_axi_slave
  import cdeq_pkg::*;
(
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core access handshake
  input  logic        core_rst_n,
  output logic        axi_in_reset,
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_seen;
  logic        prefer_write;
  logic [31:0] scratch;

  // each domain's reset port as a register of this domain
  always_ff @(posedge axi_aclk) begin
    core_reset_seen <= !core_rst_n;
    axi_in_reset    <= !axi_aresetn;
  end

  // ---------------------------------------------------------------------------
  // Request selection
  // ---------------------------------------------------------------------------
  // Readies are raised one cycle after the address is seen, so that no ready
  // depends on an input in the same cycle. A core ready also takes rst_n as
  // sampled at this edge, so that none rises at the edge at which the reset
  // register first captures the core reset.
  logic core_ready;
  logic read_eligible;
  logic write_eligible;
  logic pick_write;
  logic pick_read;
  logic offer;
  logic read_accept;
  logic write_accept;

  assign core_ready     = core_rst_n && !core_reset_seen && !core_ack;
  assign read_eligible  = s_axi_arvalid && (!is_core_address(s_axi_araddr) || core_ready);
  assign write_eligible = s_axi_awvalid && s_axi_wvalid && (!is_core_address(s_axi_awaddr) || core_ready);
  assign pick_write     = write_eligible && (!read_eligible || prefer_write);
  assign pick_read      = read_eligible && !pick_write;
  assign offer          = state == IDLE && !s_axi_arready && !s_axi_awready;
  assign read_accept    = s_axi_arready && s_axi_arvalid;
  assign write_accept   = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      prefer_write  <= 1'b0;
    end else begin
      s_axi_arready <= offer && pick_read;
      s_axi_awready <= offer && pick_write;
      s_axi_wready  <= offer && pick_write;
      if (read_accept) begin
        prefer_write <= 1'b1;
      end else if (write_accept) begin
        prefer_write <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access and response
  // ---------------------------------------------------------------------------
  logic        read_local;
  logic        read_core;
  logic        write_local;
  logic        write_core;
  logic        write_scratch;
  logic [31:0] local_rdata;

  assign read_local    = is_local_address(s_axi_araddr);
  assign read_core     = is_core_address(s_axi_araddr);
  assign write_local   = is_local_address(s_axi_awaddr);
  assign write_core    = is_core_address(s_axi_awaddr);
  assign write_scratch = write_accept && s_axi_awaddr[15:2] == ADDR_SCRATCH[15:2];

  always_comb begin
    case (s_axi_araddr[3:2])
      ADDR_ID[3:2]:         local_rdata = ID_VALUE;
      ADDR_SCRATCH[3:2]:    local_rdata = scratch;
      ADDR_AXI_STATUS[3:2]: local_rdata = {31'd0, core_reset_seen};
      default:              local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      state        <= IDLE;
      core_req     <= 1'b0;
      core_write   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (read_accept) begin
            core_write <= 1'b0;
            if (read_core && !core_reset_seen) begin
              core_req <= 1'b1;
              state    <= CORE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= read_local ? RESP_OKAY : (read_core ? RESP_SLVERR : RESP_DECERR);
              state        <= RESPOND;
            end
          end else if (write_accept) begin
            core_write <= 1'b1;
            if (write_core && !core_reset_seen && s_axi_wstrb == 4'hF) begin
              core_req <= 1'b1;
              state    <= CORE;
            end else begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= write_local ? RESP_OKAY : (write_core ? RESP_SLVERR : RESP_DECERR);
              state        <= RESPOND;
            end
          end
        end

        // An access accepted before the core reset was seen ends with SLVERR
        CORE: begin
          if (core_reset_seen || core_ack) begin
            core_req <= 1'b0;
            state    <= RESPOND;
            if (core_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (core_reset_seen || core_error) ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= (core_reset_seen || core_error) ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end

        RESPOND: begin
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data and the request held for the core
  always_ff @(posedge axi_aclk) begin
    if (state == IDLE && read_accept) begin
      s_axi_rdata <= read_local ? local_rdata : 32'd0;
    end else if (state == CORE && !core_write && core_ack && !core_reset_seen) begin
      s_axi_rdata <= core_error ? 32'd0 : core_rdata;
    end

    if (state == IDLE && read_accept) begin
      core_address <= s_axi_araddr;
    end else if (state == IDLE && write_accept) begin
      core_address <= s_axi_awaddr;
      core_wdata   <= s_axi_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // SCRATCH, one gated byte lane each
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_scratch
    logic       lane_enable;
    logic       lane_clk;
    logic [7:0] lane;

    assign lane_enable       = !axi_aresetn || (write_scratch && s_axi_wstrb[b]);
    assign scratch[8*b +: 8] = lane;

    cdeq_clock_gate u_gate (
      .clk       (axi_aclk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!axi_aresetn) begin
        lane <= 8'd0;
      end else begin
        lane <= s_axi_wdata[8*b +: 8];
      end
    end
  end

endmodule
