// Recombination of the base products of one array job into its result, two stages.
// Lane outputs are held for the issue window, so the job's products are all visible
// in one cycle. Product k sits in slot k of the window, or one job length further on
// when the job started after slot k, and a select decoded a cycle ahead picks it.
// Each coordinate is a signed sum of products, some doubled by a one-bit rotation,
// compressed in stage one and added and made canonical in stage two.
module mul_recombine #(
  parameter int LANES = 4,
  parameter int ISSUE_CYCLES = 3,
  parameter int PRODUCTS = 9,
  parameter int EXTENSION_SLOTS = 9,
  parameter int FINGERPRINT_SLOTS = 8,
  parameter int SCALAR_PRODUCTS = 8,
  parameter bit TABLE_ID = 0,
  parameter int OFFSET_BITS = 4,
  parameter int TAG_BITS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31*LANES-1:0]    lane_products,
  input  logic                   job_valid,
  input  logic                   job_fingerprint,
  input  logic [OFFSET_BITS-1:0] job_offset,
  input  logic [TAG_BITS-1:0]    job_tag,
  output logic                   result_valid,
  output logic [123:0]           result,
  output logic [TAG_BITS-1:0]    result_tag
`ifdef JAMESONITE_GRADE_1200
  ,
  // 1.2 GHz grade: the result's valid and tag a cycle early (the inputs of their
  // registers), for the datapath to register their decode beside them
  output logic                   next_result_valid,
  output logic [TAG_BITS-1:0]    next_result_tag
`endif
);

  localparam int WINDOW = LANES * ISSUE_CYCLES;

  localparam logic [1:0] BOTH = 2'd0;
  localparam logic [1:0] EXTENSION = 2'd1;
  localparam logic [1:0] FINGERPRINT = 2'd2;

  function automatic int term_count(input int c);
    case (c)
      0: return 6;
      1: return 7;
      2: return 6;
      default: return 9;
    endcase
  endfunction

  // Term n of coordinate c as {product, negate, double, mode}
  function automatic logic [7:0] term(input int c, input int n);
    if (n == term_count(c)) return {4'(8 + c), 1'b1, 1'b0, FINGERPRINT};
    case (c * 16 + n)
      0: return {4'd0, 1'b0, 1'b0, EXTENSION};
      1: return {4'd1, 1'b1, 1'b0, EXTENSION};
      2: return {4'd3, 1'b0, 1'b1, EXTENSION};
      3: return {4'd3, 1'b0, 1'b0, EXTENSION};
      4: return {4'd4, 1'b1, 1'b0, BOTH};
      5: return {4'd5, 1'b1, 1'b0, BOTH};
      16: return {4'd2, 1'b0, 1'b0, EXTENSION};
      17: return {4'd0, 1'b1, 1'b0, BOTH};
      18: return {4'd1, 1'b1, 1'b0, BOTH};
      19: return {4'd3, 1'b1, 1'b0, EXTENSION};
      20: return {4'd4, 1'b1, 1'b1, EXTENSION};
      21: return {4'd4, 1'b1, 1'b0, EXTENSION};
      22: return {4'd5, 1'b0, 1'b1, EXTENSION};
      32: return {4'd6, 1'b0, 1'b0, EXTENSION};
      33: return {4'd7, 1'b1, 1'b0, BOTH};
      34: return {4'd0, 1'b1, 1'b0, EXTENSION};
      35: return {4'd1, 1'b0, 1'b0, EXTENSION};
      36: return {4'd3, 1'b1, 1'b0, BOTH};
      37: return {4'd4, 1'b0, 1'b0, EXTENSION};
      48: return {4'd8, 1'b0, 1'b0, EXTENSION};
      49: return {4'd6, 1'b1, 1'b0, BOTH};
      50: return {4'd7, 1'b1, 1'b0, EXTENSION};
      51: return {4'd2, 1'b1, 1'b0, BOTH};
      52: return {4'd0, 1'b0, 1'b0, EXTENSION};
      53: return {4'd1, 1'b0, 1'b0, EXTENSION};
      54: return {4'd5, 1'b1, 1'b0, EXTENSION};
      55: return {4'd3, 1'b0, 1'b0, EXTENSION};
      default: return {4'd4, 1'b0, 1'b0, EXTENSION};
    endcase
  endfunction

  // Issue window history
  logic [31*WINDOW-1:0] window;

  assign window[31*LANES*(ISSUE_CYCLES-1) +: 31*LANES] = lane_products;

  for (genvar row = 0; row < ISSUE_CYCLES - 1; row++) begin : history
    logic [31*LANES-1:0] held;

    always_ff @(posedge clk) begin
      held <= window[31*LANES*(row+1) +: 31*LANES];
    end

    assign window[31*LANES*row +: 31*LANES] = held;
  end

  // Job control, one cycle ahead of the last products
  logic pick_valid;
  logic pick_fingerprint;
  logic [TAG_BITS-1:0] pick_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_fingerprint <= job_fingerprint;
    pick_tag <= job_tag;
  end

  // Products of the job
  logic [31*PRODUCTS-1:0] products;

  for (genvar k = 0; k < PRODUCTS; k++) begin : pick
    localparam bit EXTENSION_WRAP = k < EXTENSION_SLOTS && k + EXTENSION_SLOTS < WINDOW;
    localparam bit FINGERPRINT_WRAP = k < SCALAR_PRODUCTS && k + FINGERPRINT_SLOTS < WINDOW;

    if (!EXTENSION_WRAP && !FINGERPRINT_WRAP) begin : fixed
      assign products[31*k +: 31] = window[31*k +: 31];
    end else begin : wrapped
      logic direct;
      logic [30:0] extension_term;
      logic [30:0] fingerprint_term;

      always_ff @(posedge clk) begin
        direct <= job_offset <= OFFSET_BITS'(k);
      end

      if (EXTENSION_WRAP) begin : extension_wrap
        logic wrap;

        always_ff @(posedge clk) begin
          wrap <= !job_fingerprint && job_offset > OFFSET_BITS'(k);
        end

        assign extension_term = {31{wrap}} & window[31*(k+EXTENSION_SLOTS) +: 31];
      end else begin : extension_fixed
        assign extension_term = '0;
      end

      if (FINGERPRINT_WRAP) begin : fingerprint_wrap
        logic wrap;

        always_ff @(posedge clk) begin
          wrap <= job_fingerprint && job_offset > OFFSET_BITS'(k);
        end

        assign fingerprint_term = {31{wrap}} & window[31*(k+FINGERPRINT_SLOTS) +: 31];
      end else begin : fingerprint_fixed
        assign fingerprint_term = '0;
      end

      assign products[31*k +: 31] = ({31{direct}} & window[31*k +: 31]) | extension_term | fingerprint_term;
    end
  end

  // Stage one
  logic [62*4-1:0] sums;
  logic [62*4-1:0] sums_q;
  logic stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;

  for (genvar c = 0; c < 4; c++) begin : coordinate
    localparam int TERMS = term_count(c) + int'(TABLE_ID);

    logic [31*TERMS-1:0] terms;

    for (genvar n = 0; n < TERMS; n++) begin : operand
      localparam logic [7:0] TERM = term(c, n);
      localparam int K = int'(TERM[7:4]);

      wire [30:0] product = products[31*K +: 31];
      wire [30:0] scaled = TERM[2] ? {product[29:0], product[30]} : product;

      // Shared terms are negative in the extension sum and enter a fingerprint sum
      // positive, so the inversion and the mode select are one XOR.
      if (TERM[1:0] == BOTH) begin : shared
        assign terms[31*n +: 31] = scaled ^ {31{!pick_fingerprint}};
      end else if (TERM[1:0] == EXTENSION) begin : extension_only
        wire [30:0] signed_term = TERM[3] ? ~scaled : scaled;

        assign terms[31*n +: 31] = signed_term & {31{!pick_fingerprint}};
      end else begin : fingerprint_only
        assign terms[31*n +: 31] = scaled & {31{pick_fingerprint}};
      end
    end

    m31_csa_tree #(.ROWS(TERMS), .OUTPUTS(2)) compressor (
      .rows(terms),
      .sums(sums[62*c +: 62])
    );
  end

  always_ff @(posedge clk) begin
    sums_q <= sums;
    stage1_tag <= pick_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
    end
  end

  // Stage two
  for (genvar c = 0; c < 4; c++) begin : release_sum
    logic [30:0] sum;

    m31_adder #(.CANONICAL(1)) adder (
      .a(sums_q[62*c +: 31]),
      .b(sums_q[62*c+31 +: 31]),
      .sum(sum)
    );

    always_ff @(posedge clk) begin
      result[31*c +: 31] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= stage1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage1_valid;
    end
  end

`ifdef JAMESONITE_GRADE_1200
  assign next_result_valid = stage1_valid;
  assign next_result_tag = stage1_tag;
`endif

endmodule
