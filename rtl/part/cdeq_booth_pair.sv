// ---------------------------------------------------------------------------
// cdeq_booth_pair.sv: carry-save sum of two signed Booth products
// ---------------------------------------------------------------------------
module cdeq_booth_pair #(
  parameter int          AW            = 14,
  parameter int          BW            = 14,
  parameter int          SUM_WIDTH     = AW + BW + 2,
  parameter logic [63:0] BIAS          = '0,
  parameter bit          NEGATE_SECOND = 1'b0,
  parameter int          OUT_ROWS      = 2
) (
  input  logic signed [AW-1:0]          multiplicand0,
  input  logic signed [BW-1:0]          multiplier0,
  input  logic signed [AW-1:0]          multiplicand1,
  input  logic signed [BW-1:0]          multiplier1,
  output logic [OUT_ROWS*SUM_WIDTH-1:0] partial
);

  // The OUT_ROWS rows of partial add up to the exact result modulo
  // 2^SUM_WIDTH, so SUM_WIDTH must hold the full signed sum.

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DIGITS    = (BW + 1) / 2;
  localparam int ROW_WIDTH = AW + 1;
  localparam int ROWS      = 2 * DIGITS + 3;

  typedef logic [SUM_WIDTH-1:0] row_t;
  typedef row_t [ROWS-1:0]      row_array_t;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > OUT_ROWS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Every row enters with its sign bit inverted, and the constant row takes
  // the matching -2^msb terms together with the bias.
  function automatic row_t constant_row();
    row_t total;
    total = row_t'(BIAS);
    for (int i = 0; i < 2 * DIGITS; i++) begin
      total = total - (row_t'(1) << (ROW_WIDTH - 1 + 2 * (i % DIGITS)));
    end
    return total;
  endfunction

  localparam row_t BASE = constant_row();

  // ---------------------------------------------------------------------------
  // Radix-4 Booth digits
  // ---------------------------------------------------------------------------
  logic [2*DIGITS:0] bits0;
  logic [2*DIGITS:0] bits1;
  logic [DIGITS-1:0] one0;
  logic [DIGITS-1:0] two0;
  logic [DIGITS-1:0] negative0;
  logic [DIGITS-1:0] one1;
  logic [DIGITS-1:0] two1;
  logic [DIGITS-1:0] negative1;

  assign bits0 = {(2*DIGITS)'(multiplier0), 1'b0};
  assign bits1 = {(2*DIGITS)'(multiplier1), 1'b0};

  // A negated product flips the sign of every nonzero digit.
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one0[i]      = bits0[2*i+1] ^ bits0[2*i];
      two0[i]      = (bits0[2*i+2] ^ bits0[2*i+1]) && !one0[i];
      negative0[i] = bits0[2*i+2] && !(bits0[2*i+1] && bits0[2*i]);
      one1[i]      = bits1[2*i+1] ^ bits1[2*i];
      two1[i]      = (bits1[2*i+2] ^ bits1[2*i+1]) && !one1[i];
      if (NEGATE_SECOND) begin
        negative1[i] = !bits1[2*i+2] && (bits1[2*i+1] || bits1[2*i]);
      end else begin
        negative1[i] = bits1[2*i+2] && !(bits1[2*i+1] && bits1[2*i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial product rows
  // ---------------------------------------------------------------------------
  function automatic row_t booth_row(input logic signed [AW-1:0] value, input logic one, input logic two,
                                     input logic negative, input int digit);
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] field;
    magnitude          = one ? {value[AW-1], value} : (two ? {value, 1'b0} : '0);
    field              = magnitude ^ {ROW_WIDTH{negative}};
    field[ROW_WIDTH-1] = !field[ROW_WIDTH-1];
    return row_t'(field) << (2 * digit);
  endfunction

  function automatic row_t carry_in_row(input logic [DIGITS-1:0] negative);
    row_t row;
    row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      row[2*i] = negative[i];
    end
    return row;
  endfunction

  row_array_t rows;

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      rows[i]        = booth_row(multiplicand0, one0[i], two0[i], negative0[i], i);
      rows[DIGITS+i] = booth_row(multiplicand1, one1[i], two1[i], negative1[i], i);
    end
    rows[2*DIGITS]   = carry_in_row(negative0);
    rows[2*DIGITS+1] = carry_in_row(negative1);
    rows[2*DIGITS+2] = BASE;
  end

  // ---------------------------------------------------------------------------
  // Wallace reduction to OUT_ROWS rows
  // ---------------------------------------------------------------------------
  always_comb begin
    row_array_t current;
    row_array_t next;
    current = rows;
    for (int level = 0; level < LEVELS; level++) begin
      next = current;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_at(level) / 3) begin
          next[2*g]   = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
          next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2])
                       | (current[3*g+1] & current[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_at(level) % 3) begin
          next[2*(rows_at(level)/3)+r] = current[3*(rows_at(level)/3)+r];
        end
      end
      current = next;
    end
    for (int r = 0; r < OUT_ROWS; r++) begin
      partial[r*SUM_WIDTH +: SUM_WIDTH] = current[r];
    end
  end

endmodule
