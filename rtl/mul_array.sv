// Shared multiplier array: LANES Mersenne-31 lanes fed from one slot queue.
// The ledger fixes a job's start slot when it is reserved. On arrival the job is
// pre-added into one operand pair per base product and written into the queue from
// that slot on, behind the earlier jobs. The queue shifts by one row of LANES slots a
// cycle and its head row feeds the lanes. Recombination always waits for the last row
// of the issue window, so every job has the same latency and results leave in order.
module mul_array #(
  parameter int LANES = jamesonite_pkg::MUL_LANES,
  parameter int TAG_BITS = 16,
  parameter int RESERVE_AHEAD = 4,
  parameter bit TABLE_ID = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reserve_valid,
  input  logic                reserve_fingerprint,
  output logic                reserve_grant,
  input  logic                job_valid,
  input  logic                job_fingerprint,
  input  logic [123:0]        job_a,
  input  logic [123:0]        job_a_sub,
  input  logic [123:0]        job_b,
  input  logic [30:0]         job_v,
  input  logic [30:0]         job_t,
  input  logic [7:0]          job_id,
  input  logic [TAG_BITS-1:0] job_tag,
  input  logic [123:0]        alpha1,
  input  logic [123:0]        alpha2,
  input  logic [123:0]        alpha3,
  output logic                result_valid,
  output logic [123:0]        result,
  output logic [TAG_BITS-1:0] result_tag
`ifdef JAMESONITE_GRADE_1200
  ,
  // 1.2 GHz grade: the result's valid and tag a cycle early, from the recombination
  output logic                next_result_valid,
  output logic [TAG_BITS-1:0] next_result_tag
`endif
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    for (int n = 1; n < 32; n++) begin
      if ((value >> n) != 0) bits = n + 1;
    end
    return bits;
  endfunction

  // Slot counts and window
  localparam int EXTENSION_SLOTS = 9;
  localparam int SCALAR_SLOTS = TABLE_ID ? 12 : 8;
  localparam int SCALAR_PRODUCTS = SCALAR_SLOTS;
  localparam int PRODUCTS = TABLE_ID ? 12 : 9;

  // At three lanes a fingerprint job is padded to whole rows, so that every job
  // starts on lane 0 and a nine-slot job never spans four cycles.
  localparam int FINGERPRINT_SLOTS = (LANES == 3) ? 3 * ((SCALAR_SLOTS + 2) / 3) : SCALAR_SLOTS;
  localparam int LARGEST = (FINGERPRINT_SLOTS > EXTENSION_SLOTS) ? FINGERPRINT_SLOTS : EXTENSION_SLOTS;
  localparam int ISSUE_CYCLES = ((LARGEST + LANES - 1) / LANES > 3) ? (LARGEST + LANES - 1) / LANES : 3;
  localparam int WINDOW = LANES * ISSUE_CYCLES;
  localparam int OFFSET_BITS = bits_for(WINDOW - 1);

  // Ledger
  logic [OFFSET_BITS-1:0] arrival_offset;

  mul_packer #(
    .LANES(LANES),
    .WINDOW(WINDOW),
    .EXTENSION_SLOTS(EXTENSION_SLOTS),
    .FINGERPRINT_SLOTS(FINGERPRINT_SLOTS),
    .RESERVE_AHEAD(RESERVE_AHEAD),
    .OFFSET_BITS(OFFSET_BITS)
  ) packer (
    .clk(clk),
    .rst_n(rst_n),
    .reserve_valid(reserve_valid),
    .reserve_fingerprint(reserve_fingerprint),
    .reserve_grant(reserve_grant),
    .arrival_offset(arrival_offset)
  );

  // Input register
  logic input_valid;
  logic input_fingerprint;
  logic [OFFSET_BITS-1:0] input_offset;
  logic [123:0] input_a;
  logic [123:0] input_a_sub;
  logic [123:0] input_b;
  logic [30:0] input_v;
  logic [30:0] input_t;
  logic [7:0] input_id;
  logic [TAG_BITS-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_fingerprint <= job_fingerprint;
    input_offset <= arrival_offset;
    input_a <= job_a;
    input_a_sub <= job_a_sub;
    input_b <= job_b;
    input_v <= job_v;
    input_t <= job_t;
    input_id <= TABLE_ID ? job_id : 8'd0;
    input_tag <= job_tag;
  end

  // Pre-add
  logic [62*9-1:0] extension;
  logic [62*SCALAR_PRODUCTS-1:0] scalars;

  mul_preadd #(
    .SCALAR_PRODUCTS(SCALAR_PRODUCTS)
  ) preadd (
    .clk(clk),
    .a(input_a),
    .a_sub(input_a_sub),
    .b(input_b),
    .v(input_v),
    .t(input_t),
    .id(input_id),
    .alpha1(alpha1),
    .alpha2(alpha2),
    .alpha3(alpha3),
    .extension(extension),
    .scalars(scalars)
  );

  // Slot selects, decoded a cycle ahead of the queue write. Slot s always takes
  // operand s mod n of an n-slot job: the job covers n consecutive slots, so this
  // places every operand exactly once for any start slot, and the start slot only
  // decides which slots are written.
  logic [WINDOW-1:0] covered;
  logic [WINDOW-1:0] insert_extension;
  logic [WINDOW-1:0] insert_fingerprint;
  logic [WINDOW-LANES-1:0] shift;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      covered[slot] = input_valid
                   && OFFSET_BITS'(slot) >= input_offset
                   && slot < int'(input_offset) + (input_fingerprint ? FINGERPRINT_SLOTS : EXTENSION_SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      insert_extension[slot] <= covered[slot] && !input_fingerprint;
      insert_fingerprint[slot] <= covered[slot] && input_fingerprint && slot % FINGERPRINT_SLOTS < SCALAR_PRODUCTS;
    end
    for (int slot = 0; slot < WINDOW - LANES; slot++) begin
      shift[slot] <= !covered[slot];
    end
  end

  // Slot queue
  logic [62*WINDOW-1:0] queue;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : entry
    localparam int EXTENSION_OPERAND = slot % EXTENSION_SLOTS;
    localparam int SCALAR_OPERAND = slot % FINGERPRINT_SLOTS;

    logic [61:0] placed;

    if (SCALAR_OPERAND < SCALAR_PRODUCTS) begin : either
      assign placed = ({62{insert_extension[slot]}} & extension[62*EXTENSION_OPERAND +: 62])
                    | ({62{insert_fingerprint[slot]}} & scalars[62*SCALAR_OPERAND +: 62]);
    end else begin : padded
      assign placed = {62{insert_extension[slot]}} & extension[62*EXTENSION_OPERAND +: 62];
    end

    // The top row has nothing to shift in, and a slot that no job covers is never read.
    if (slot + LANES < WINDOW) begin : shifted
      always_ff @(posedge clk) begin
        queue[62*slot +: 62] <= placed | ({62{shift[slot]}} & queue[62*(slot+LANES) +: 62]);
      end
    end else begin : top
      always_ff @(posedge clk) begin
        queue[62*slot +: 62] <= placed;
      end
    end
  end

  // Lanes
  logic [31*LANES-1:0] lane_products;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mul_lane multiplier (
      .clk(clk),
      .a(queue[62*lane +: 31]),
      .b(queue[62*lane+31 +: 31]),
      .product(lane_products[31*lane +: 31])
    );
  end

  // Job control, carried until the cycle before the last row leaves the lanes
  localparam int HOLD = ISSUE_CYCLES + 3;

  logic hold_valid [HOLD];
  logic hold_fingerprint [HOLD];
  logic [OFFSET_BITS-1:0] hold_offset [HOLD];
  logic [TAG_BITS-1:0] hold_tag [HOLD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HOLD; stage++) begin
        hold_valid[stage] <= 1'b0;
      end
    end else begin
      hold_valid[0] <= input_valid;
      for (int stage = 1; stage < HOLD; stage++) begin
        hold_valid[stage] <= hold_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_fingerprint[0] <= input_fingerprint;
    hold_offset[0] <= input_offset;
    hold_tag[0] <= input_tag;
    for (int stage = 1; stage < HOLD; stage++) begin
      hold_fingerprint[stage] <= hold_fingerprint[stage-1];
      hold_offset[stage] <= hold_offset[stage-1];
      hold_tag[stage] <= hold_tag[stage-1];
    end
  end

  // Recombination
  mul_recombine #(
    .LANES(LANES),
    .ISSUE_CYCLES(ISSUE_CYCLES),
    .PRODUCTS(PRODUCTS),
    .EXTENSION_SLOTS(EXTENSION_SLOTS),
    .FINGERPRINT_SLOTS(FINGERPRINT_SLOTS),
    .SCALAR_PRODUCTS(SCALAR_PRODUCTS),
    .TABLE_ID(TABLE_ID),
    .OFFSET_BITS(OFFSET_BITS),
    .TAG_BITS(TAG_BITS)
  ) recombine (
    .clk(clk),
    .rst_n(rst_n),
    .lane_products(lane_products),
    .job_valid(hold_valid[HOLD-1]),
    .job_fingerprint(hold_fingerprint[HOLD-1]),
    .job_offset(hold_offset[HOLD-1]),
    .job_tag(hold_tag[HOLD-1]),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag)
`ifdef JAMESONITE_GRADE_1200
    ,
    .next_result_valid(next_result_valid),
    .next_result_tag(next_result_tag)
`endif
  );

endmodule
