// ---------------------------------------------------------------------------
// cdeq_part_cfg.sv: partition configuration slave and BIST control
// ---------------------------------------------------------------------------
module cdeq_part_cfg (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // configuration port
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [1:0]        cfg_mem,
  input  logic [5:0]        cfg_addr,
  input  logic [22:0]       cfg_wdata,
  input  logic              cfg_bist_start,
  output logic              cfg_ack,
  output logic [22:0]       cfg_rdata,
  output logic              cfg_bist_done,
  output logic [7:0]        cfg_bist_fail,

  // coefficient and tap memories, through their arbiters
  output logic [3:0]        mem_request,
  output logic              mem_write,
  output logic [4:0]        mem_addr,
  output logic [45:0]       mem_wdata,
  input  logic [3:0]        mem_grant,
  input  logic [3:0][45:0]  mem_rdata,

  // BIST engines
  output logic              bist_start,
  input  logic [7:0]        engine_done,
  input  logic [7:0]        engine_fail
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // The request and start registers take the port reset, not the registered
  // one, so that a request in the first cycle after reset is kept.
  logic valid_reg;
  logic bist_start_reg;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_reg      <= 1'b0;
      bist_start_reg <= 1'b0;
    end else begin
      valid_reg      <= cfg_valid;
      bist_start_reg <= cfg_bist_start;
    end
  end

  // request fields, held until the next request
  logic        field_clk;
  logic        write_field;
  logic [1:0]  mem_field;
  logic [5:0]  addr_field;
  logic [22:0] wdata_field;

  cdeq_clock_gate u_field_gate (
    .clk      (clk),
    .enable   (cfg_valid),
    .scan_en  (scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    write_field <= cfg_write;
    mem_field   <= cfg_mem;
    addr_field  <= cfg_addr;
    wdata_field <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // Every access starts with a read of the whole word. A write then merges
  // its half into that word and writes it back, because the macros have no
  // write mask.
  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE
  } state_t;

  state_t state;
  logic   granted;
  logic   capture_read;
  logic   capture_write;

  assign granted       = |(mem_grant & mem_request);
  assign capture_read  = state == CAPTURE && !write_field;
  assign capture_write = state == CAPTURE && write_field;
  assign mem_addr      = addr_field[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      mem_request <= '0;
      mem_write   <= 1'b0;
      cfg_ack     <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (valid_reg) begin
            state       <= READ;
            mem_request <= 4'b0001 << mem_field;
          end
        end
        READ: begin
          if (granted) begin
            state       <= CAPTURE;
            mem_request <= '0;
          end
        end
        CAPTURE: begin
          if (write_field) begin
            state       <= WRITE;
            mem_request <= 4'b0001 << mem_field;
            mem_write   <= 1'b1;
          end else begin
            state   <= IDLE;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          if (granted) begin
            state       <= IDLE;
            mem_request <= '0;
            mem_write   <= 1'b0;
            cfg_ack     <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and merged word
  // ---------------------------------------------------------------------------
  logic        read_clk;
  logic        word_clk;
  logic [45:0] read_word;

  assign read_word = mem_rdata[mem_field];

  cdeq_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (capture_read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  cdeq_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (capture_write),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= addr_field[0] ? read_word[45:23] : read_word[22:0];
  end

  always_ff @(posedge word_clk) begin
    if (addr_field[0]) begin
      mem_wdata <= {wdata_field, read_word[22:0]};
    end else begin
      mem_wdata <= {read_word[45:23], wdata_field};
    end
  end

  // ---------------------------------------------------------------------------
  // BIST control
  // ---------------------------------------------------------------------------
  assign bist_start = bist_start_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bist_done <= 1'b0;
      cfg_bist_fail <= '0;
    end else begin
      cfg_bist_done <= !bist_start_reg && &engine_done;
      cfg_bist_fail <= engine_fail;
    end
  end

endmodule
