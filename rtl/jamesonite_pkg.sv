package jamesonite_pkg;

  // Configuration
  parameter int MUL_LANES = 3;
  parameter int REVISION = 0;
  parameter int METAL_REVISION = 0;

  localparam logic [30:0] P = 31'h7fffffff;

  // Multiplier array, job_valid to result_valid. A drop fingerprint job needs four
  // issue cycles at three lanes, one more than every other case.
  localparam int ARRAY_LATENCY = (MUL_LANES == 3 && REVISION != 0) ? 11 : 10;

  // Proof beat kinds
  localparam logic [3:0] PROOF_START = 4'd1;
  localparam logic [3:0] PROOF_ROOT = 4'd2;
  localparam logic [3:0] PROOF_LAYER = 4'd3;
  localparam logic [3:0] PROOF_ROUND = 4'd4;
  localparam logic [3:0] PROOF_CLAIM = 4'd5;
  localparam logic [3:0] PROOF_DONE = 4'd6;
  localparam logic [3:0] PROOF_ABORT = 4'd7;

  // Challenge beat kinds
  localparam logic [2:0] CHAL_ECHO = 3'd1;
  localparam logic [2:0] CHAL_ALPHA = 3'd2;
  localparam logic [2:0] CHAL_GAMMA = 3'd3;
  localparam logic [2:0] CHAL_LINE = 3'd4;
  localparam logic [2:0] CHAL_LAMBDA = 3'd5;
  localparam logic [2:0] CHAL_ROUND = 3'd6;

  // Error codes
  localparam logic [3:0] ERR_KIND = 4'd1;
  localparam logic [3:0] ERR_LAMBDA_ZERO = 4'd2;
  localparam logic [3:0] ERR_SET_FULL = 4'd3;
  localparam logic [3:0] ERR_SET_TAG = 4'd4;
  localparam logic [3:0] ERR_NON_CANONICAL = 4'd5;

  // Ring flit opcodes
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [2:0] RING_WRITE = 3'd2;
  localparam logic [2:0] RING_READ_RSP = 3'd4;
  localparam logic [2:0] RING_WRITE_RSP = 3'd5;
  localparam logic [2:0] RING_BUSY_RSP = 3'd6;

  // Register addresses
  localparam logic [7:0] REG_CAPABILITY = 8'h00;
  localparam logic [7:0] REG_START = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SEGMENT = 8'h03;
  localparam logic [7:0] REG_CYCLES = 8'h04;
  localparam logic [7:0] REG_TUPLES = 8'h05;
  localparam logic [7:0] REG_SCRATCH = 8'h06;

  // Core job pipeline. A job launched in cycle D reads its SRAM words in D + 2 and
  // D + 3, meets the array in D + RESERVE_AHEAD and is written back in D + JOB_WRITE + 1.
  localparam int RESERVE_AHEAD = 5;
  localparam int JOB_WRITE = RESERVE_AHEAD + ARRAY_LATENCY;
  localparam int TAG_BITS = 7;

  // SRAM numbers: bit 3 is the leg, bits 2:0 the wrapper in it (A0, B0, A1, B1, EQ),
  // so tree t has A_t = {t[1], 0, t[0], 0} and B_t = {t[1], 0, t[0], 1}
  localparam logic [3:0] SRAM_EQ0 = 4'h4;
  localparam logic [3:0] SRAM_EQ1 = 4'hc;

  // EQ0 words above the equality tables: point coordinates, then lambda powers
  localparam logic [7:0] WORD_POINT = 8'hf0;
  localparam logic [7:0] WORD_LAMBDA = 8'hf8;

  // Operand forms of a job
  localparam logic [4:0] FORM_NONE = 5'd0;
  localparam logic [4:0] FORM_PRODUCT = 5'd1;
  localparam logic [4:0] FORM_FOLD = 5'd2;
  localparam logic [4:0] FORM_LINE0 = 5'd3;
  localparam logic [4:0] FORM_LINE2 = 5'd4;
  localparam logic [4:0] FORM_LINE3 = 5'd5;
  localparam logic [4:0] FORM_WEIGHT0 = 5'd6;
  localparam logic [4:0] FORM_WEIGHT2 = 5'd7;
  localparam logic [4:0] FORM_WEIGHT3 = 5'd8;
  localparam logic [4:0] FORM_LOW = 5'd9;
  localparam logic [4:0] FORM_HIGH = 5'd10;
  localparam logic [4:0] FORM_LOW_FIRST = 5'd11;
  localparam logic [4:0] FORM_HIGH_FIRST = 5'd12;
  localparam logic [4:0] FORM_VALUE = 5'd13;
  localparam logic [4:0] FORM_ALPHA_SQUARE = 5'd14;
  localparam logic [4:0] FORM_ALPHA_CUBE = 5'd15;
  localparam logic [4:0] FORM_FINGERPRINT = 5'd16;
  localparam logic [4:0] FORM_SEND = 5'd17;

  // Result kinds in tag bits 6:4. Bit 3 is the tree sum set, bits 2:1 the point, bit 0 first.
  localparam logic [2:0] RESULT_NONE = 3'd0;
  localparam logic [2:0] RESULT_WRITE = 3'd1;
  localparam logic [2:0] RESULT_FOLD = 3'd2;
  localparam logic [2:0] RESULT_LEAF = 3'd3;
  localparam logic [2:0] RESULT_TREE_SUM = 3'd4;
  localparam logic [2:0] RESULT_ROUND_SUM = 3'd5;
  localparam logic [2:0] RESULT_ALPHA2 = 3'd6;
  localparam logic [2:0] RESULT_ALPHA3 = 3'd7;

  // Mersenne-31 arithmetic; inputs may hold p as a second code for zero
  function automatic logic [30:0] m31_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[30:0] + {30'd0, sum[31]};
  endfunction

  function automatic logic [30:0] m31_neg(input logic [30:0] a);
    return ~a;
  endfunction

  function automatic logic [30:0] m31_sub(input logic [30:0] a, input logic [30:0] b);
    return m31_add(a, ~b);
  endfunction

  function automatic logic [30:0] m31_double(input logic [30:0] a);
    return {a[29:0], a[30]};
  endfunction

  function automatic logic [30:0] m31_canonical(input logic [30:0] a);
    return (a == P) ? 31'd0 : a;
  endfunction

  function automatic logic [123:0] qm31_add(input logic [123:0] a, input logic [123:0] b);
    logic [123:0] sum;
    for (int c = 0; c < 4; c++) begin
      sum[31*c +: 31] = m31_add(a[31*c +: 31], b[31*c +: 31]);
    end
    return sum;
  endfunction

  function automatic logic [123:0] qm31_sub(input logic [123:0] a, input logic [123:0] b);
    logic [123:0] difference;
    for (int c = 0; c < 4; c++) begin
      difference[31*c +: 31] = m31_sub(a[31*c +: 31], b[31*c +: 31]);
    end
    return difference;
  endfunction

  function automatic logic [123:0] qm31_double(input logic [123:0] a);
    logic [123:0] doubled;
    for (int c = 0; c < 4; c++) begin
      doubled[31*c +: 31] = m31_double(a[31*c +: 31]);
    end
    return doubled;
  endfunction

  function automatic logic [123:0] qm31_canonical(input logic [123:0] a);
    logic [123:0] canonical;
    for (int c = 0; c < 4; c++) begin
      canonical[31*c +: 31] = m31_canonical(a[31*c +: 31]);
    end
    return canonical;
  endfunction

  function automatic logic qm31_is_canonical(input logic [123:0] a);
    logic ok;
    ok = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (a[31*c +: 31] == P) ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic logic qm31_is_zero(input logic [123:0] a);
    return qm31_canonical(a) == 124'd0;
  endfunction

endpackage
