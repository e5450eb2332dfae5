// ---------------------------------------------------------------------------
// cdeq_mbist.sv: March C- memory BIST engine for one SRAM
// ---------------------------------------------------------------------------
module cdeq_mbist #(
  parameter int DEPTH      = 32,
  parameter int WIDTH      = 46,
  parameter bit TWO_PORT   = 1'b0,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  active,
  output logic                  done,
  output logic                  fail,

  // memory side, registered
  output logic                  mem_enable,
  output logic                  mem_read,
  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [WIDTH-1:0]      mem_wdata,
  input  logic [WIDTH-1:0]      mem_rdata
);

  localparam logic [ADDR_WIDTH-1:0] TOP_ADDR     = ADDR_WIDTH'(DEPTH - 1);
  localparam logic [2:0]            LAST_ELEMENT = 3'd5;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  function automatic logic element_reads(input logic [2:0] element);
    return element != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] element);
    return element != LAST_ELEMENT;
  endfunction

  function automatic logic element_descends(input logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  function automatic logic element_read_value(input logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic element_write_value(input logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  // A single-port memory spends two cycles on a read-write step, the read
  // first. A 1R1W memory does both in one cycle, because its read returns
  // the data from before the write.
  function automatic logic step_reads(input logic [2:0] element, input logic phase);
    return element_reads(element) && (TWO_PORT || !element_writes(element) || !phase);
  endfunction

  function automatic logic step_writes(input logic [2:0] element, input logic phase);
    return element_writes(element) && (TWO_PORT || !element_reads(element) || phase);
  endfunction

  // ---------------------------------------------------------------------------
  // Next step
  // ---------------------------------------------------------------------------
  logic [2:0]            element;
  logic                  phase;
  logic                  issuing;
  logic [2:0]            next_element;
  logic [ADDR_WIDTH-1:0] next_addr;
  logic                  next_phase;
  logic                  last_step;
  logic                  end_of_element;

  assign end_of_element = element_descends(element) ? mem_addr == '0 : mem_addr == TOP_ADDR;

  always_comb begin
    next_element = element;
    next_addr    = mem_addr;
    next_phase   = 1'b0;
    last_step    = 1'b0;
    if (!TWO_PORT && element_reads(element) && element_writes(element) && !phase) begin
      next_phase = 1'b1;
    end else if (end_of_element) begin
      last_step    = element == LAST_ELEMENT;
      next_element = element + 3'd1;
      next_addr    = element_descends(next_element) ? TOP_ADDR : '0;
    end else if (element_descends(element)) begin
      next_addr = mem_addr - 1'b1;
    end else begin
      next_addr = mem_addr + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic write_value;

  assign mem_enable = issuing;
  assign mem_wdata  = {WIDTH{write_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issuing     <= 1'b0;
      done        <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      mem_addr    <= '0;
      mem_read    <= 1'b0;
      mem_write   <= 1'b0;
      write_value <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      issuing     <= 1'b1;
      done        <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      mem_addr    <= '0;
      mem_read    <= 1'b0;
      mem_write   <= 1'b1;
      write_value <= 1'b0;
    end else if (issuing) begin
      if (last_step) begin
        issuing   <= 1'b0;
        mem_read  <= 1'b0;
        mem_write <= 1'b0;
      end else begin
        element     <= next_element;
        phase       <= next_phase;
        mem_addr    <= next_addr;
        mem_read    <= step_reads(next_element, next_phase);
        mem_write   <= step_writes(next_element, next_phase);
        write_value <= element_write_value(next_element);
      end
    end else if (active) begin
      active <= 1'b0;
      done   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------------------
  // Read data is compared straight from the macro, one cycle after the read.
  // A solid background makes the compare a short reduction, so no register
  // is spent on the 46 or 64 data bits.
  logic check;
  logic expected;
  logic mismatch;

  assign mismatch = expected ? !(&mem_rdata) : |mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check    <= 1'b0;
      expected <= 1'b0;
      fail     <= 1'b0;
    end else begin
      check    <= mem_read;
      expected <= element_read_value(element);
      if (start) begin
        fail <= 1'b0;
      end else if (check && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
