// ---------------------------------------------------------------------------
// cdeq_pkg.sv: widths, scaling and twiddle tables
// ---------------------------------------------------------------------------
package cdeq_pkg;

  // widths
  localparam int TRANSFORM_WIDTH = 12;
  localparam int W               = TRANSFORM_WIDTH;
  localparam int SAMPLE_WIDTH    = 10;
  localparam int OUT_WIDTH       = 12;
  localparam int COEF_WIDTH      = 11;
  localparam int ACC_WIDTH       = 16;
  localparam int TWIDDLE_FRAC    = 12;
  localparam int TWIDDLE_WIDTH   = TWIDDLE_FRAC + 2;
  localparam int TAG_WIDTH       = 4;

  // scaling
  localparam int ANALYSIS_SHIFT  = 20 - W;
  localparam int TAP_SHIFT       = COEF_WIDTH - 1;
  localparam int FWD_HUB_SHIFT   = 2;
  localparam int INV_HUB_SHIFT   = 0;
  localparam int SYNTH_SHIFT     = W - 8;
  localparam int OUT_SHIFT       = ACC_WIDTH - OUT_WIDTH;
  localparam logic [5:0] FWD_FFT_SHIFT = 6'b111111;
  localparam logic [5:0] INV_FFT_SHIFT = 6'b110000;

  // frame tag fields
  localparam int TAG_PAYLOAD = 0;
  localparam int TAG_FIRST   = 1;
  localparam int TAG_PARITY  = 2;
  localparam int TAG_BANK    = 3;

  // segment fill before the first valid output
  localparam int FILL_FRAMES = 6;

  // pipeline depth of cdeq_cmul and cdeq_rmul
  localparam int PRODUCT_LATENCY = 3;

  typedef logic signed [TWIDDLE_WIDTH-1:0] twiddle_part_t;

  // W_n^e as Q1.12 integers, rounded half up
  function automatic logic [2*TWIDDLE_WIDTH-1:0] twiddle(input int n, input int e);
    real angle;
    int  re;
    int  im;
    angle = 2.0 * 3.141592653589793 * real'(e) / real'(n);
    re    = $rtoi($floor(4096.0 * $cos(angle) + 0.5));
    im    = $rtoi($floor(-4096.0 * $sin(angle) + 0.5));
    return {TWIDDLE_WIDTH'(im), TWIDDLE_WIDTH'(re)};
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] a);
    return {a[0], a[1], a[2], a[3], a[4], a[5]};
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] a);
    return {a[0], a[1], a[2], a[3], a[4]};
  endfunction

  // even parity bit over a half-word
  function automatic logic half_parity(input logic [21:0] value);
    return ^value;
  endfunction

  // register map
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH        = 16'h0004;
  localparam logic [15:0] ADDR_AXI_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_CTRL           = 16'h0100;
  localparam logic [15:0] ADDR_STATUS         = 16'h0104;
  localparam logic [15:0] ADDR_PROFILE_SELECT = 16'h0108;
  localparam logic [15:0] ADDR_SWAP_PAIR      = 16'h010C;
  localparam logic [15:0] ADDR_PAIR_COUNT     = 16'h0110;
  localparam logic [15:0] ADDR_DROP_COUNT     = 16'h0114;
  localparam logic [15:0] ADDR_ERROR          = 16'h0118;
  localparam logic [15:0] ADDR_ERR_INJECT     = 16'h011C;
  localparam logic [15:0] ADDR_BIST_CTRL      = 16'h0120;
  localparam logic [15:0] ADDR_BIST_FAIL_PART = 16'h0124;
  localparam logic [15:0] ADDR_BIST_FAIL_TOP  = 16'h0128;
  localparam logic [15:0] ADDR_PARITY_STATUS  = 16'h012C;

  localparam logic [31:0] ID_VALUE = 32'h43444551;

  // memory windows, selected by address bits 15:12
  localparam logic [3:0] PROFILE_WINDOW   = 4'h1;
  localparam logic [3:0] PARTITION_WINDOW = 4'h2;

  // ERROR register bits
  localparam int ERROR_FX_ALIGN       = 0;
  localparam int ERROR_IX_ALIGN       = 1;
  localparam int ERROR_SEG_MISALIGNED = 2;
  localparam int ERROR_SEG_ODD        = 3;
  localparam int ERROR_SHORT_PRELUDE  = 4;
  localparam int ERROR_PARITY         = 5;
  localparam int ERROR_BITS           = 6;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // partition configuration memories (cfg_mem numbering)
  localparam logic [1:0] CFG_MEM_ANALYSIS  = 2'd0;
  localparam logic [1:0] CFG_MEM_SYNTHESIS = 2'd1;
  localparam logic [1:0] CFG_MEM_TAP_A     = 2'd2;
  localparam logic [1:0] CFG_MEM_TAP_B     = 2'd3;
  localparam int          CFG_DATA_WIDTH    = 23;
  localparam int          PART_SRAMS        = 8;

  // profile taps, Q1.15 rounded to the tap width
  localparam int PROFILE_WIDTH = 16;
  localparam int PROFILE_SHIFT = PROFILE_WIDTH - COEF_WIDTH;

  // Upper bound on the cycles from the last accepted input sample until its
  // frame has left the output port. It must stay above the partition latency
  // plus the top's own stages, because drained and the bank swap rest on it.
  localparam int DRAIN_CYCLES = 1024;

  // AXI-domain registers answer without the core
  function automatic logic is_local_address(input logic [15:0] address);
    return address[15:4] == 12'h000 && address[3:2] != 2'b11;
  endfunction

  // core registers and memory windows
  function automatic logic is_core_address(input logic [15:0] address);
    logic is_register;
    logic is_window;
    is_register = address[15:8] == 8'h01 && address[7:2] <= 6'h0B;
    is_window   = address[15:12] == PROFILE_WINDOW || address[15:12] == PARTITION_WINDOW;
    return is_register || is_window;
  endfunction

endpackage
