// Corner datapath between the legs and the multiplier array.
// It forms every job's operands from the two leg mouths and a few held values (the
// extrapolation to X = 2 and 3 among them), carries each job's first word alongside the
// array for the fold add, and takes every result: the write-back value, the tree sums of
// a pair, the round sums and the alpha powers, through one shared adder. It also holds
// the outgoing proof value. Each register bank has its own clock gate.
module sumcheck_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [123:0] leg0_data,
  input  logic [123:0] leg1_data,
  input  logic         capture_leg,
  input  logic         capture_inject,
  input  logic [4:0]   capture_form,
  input  logic [30:0]  inject_address,
  input  logic         operand_leg,
  input  logic         operand_set,
  input  logic [123:0] challenge_value,
  input  logic         alpha_load,
  output logic [123:0] job_a,
  output logic [123:0] job_a_sub,
  output logic [123:0] job_b,
  output logic [123:0] alpha1,
  output logic [123:0] alpha2,
  output logic [123:0] alpha3,
  input  logic         result_valid,
  input  logic [123:0] result,
  input  logic [jamesonite_pkg::TAG_BITS-1:0] result_tag,
`ifdef JAMESONITE_GRADE_1200
  // 1.2 GHz grade: the result's valid and tag a cycle early
  input  logic         next_result_valid,
  input  logic [jamesonite_pkg::TAG_BITS-1:0] next_result_tag,
`endif
  input  logic         write_add_first,
  input  logic         write_negate,
  output logic [123:0] write_data,
  input  logic         send_load,
  input  logic         send_capture,
  input  logic [2:0]   send_source,
  input  logic [27:0]  send_word,
  output logic [123:0] send_value
);

  import jamesonite_pkg::*;

  localparam int LATENCY = ARRAY_LATENCY;
  localparam logic [123:0] ONE = 124'd1;

  function automatic logic [123:0] qm31_negate(input logic [123:0] a);
    return ~a;
  endfunction

  // First word of each job, held until its result. A fingerprint job reads nothing, so
  // its slot carries gamma - a instead, with gamma taken from the GAMMA beat that the
  // sequencer holds at the head of the challenge link during ingest.
  logic [123:0] first_word [LATENCY+1];
  logic [123:0] mouth_first;
  logic [30:0] gamma_low;
  logic [123:0] gamma_minus_address;

  assign mouth_first = capture_leg ? leg1_data : leg0_data;

  m31_adder u_gamma (
    .a(challenge_value[30:0]),
    .b(~inject_address),
    .sum(gamma_low)
  );

  assign gamma_minus_address = {challenge_value[123:31], gamma_low};

  always_ff @(posedge clk) begin
    first_word[0] <= capture_inject ? gamma_minus_address : mouth_first;
    for (int i = 1; i <= LATENCY; i++) begin
      first_word[i] <= first_word[i-1];
    end
  end

  // Operand selects, decoded a cycle ahead
  logic a_first;
  logic a_second;
  logic a_second_double;
  logic a_first_triple;
  logic a_one;
  logic a_challenge;
  logic a_alpha;
  logic a_alpha2;
  logic sub_first;
  logic sub_second;
  logic sub_second_double;
  logic sub_low;
  logic sub_low_double;
  logic b_first;
  logic b_second;
  logic b_one;
  logic b_challenge;
  logic b_alpha;
  logic b_line2;
  logic b_line3;
  logic b_sum0;
  logic b_sum2;
  logic b_sum3;
  logic capture_line0;
  logic capture_line2;

  always_ff @(posedge clk) begin
    a_first <= capture_form == FORM_PRODUCT || capture_form == FORM_LINE0 || capture_form == FORM_WEIGHT0;
    a_second <= capture_form == FORM_FOLD || capture_form == FORM_HIGH || capture_form == FORM_HIGH_FIRST;
    a_second_double <= capture_form == FORM_LINE2 || capture_form == FORM_WEIGHT2;
    a_first_triple <= capture_form == FORM_LINE3 || capture_form == FORM_WEIGHT3;
    a_one <= capture_form == FORM_LOW || capture_form == FORM_LOW_FIRST;
    a_challenge <= capture_form == FORM_VALUE;
    a_alpha <= capture_form == FORM_ALPHA_SQUARE;
    a_alpha2 <= capture_form == FORM_ALPHA_CUBE;
    sub_first <= capture_form == FORM_FOLD || capture_form == FORM_WEIGHT2;
    sub_second <= capture_form == FORM_LOW || capture_form == FORM_LOW_FIRST;
    sub_second_double <= capture_form == FORM_WEIGHT3;
    sub_low <= capture_form == FORM_LINE2;
    sub_low_double <= capture_form == FORM_LINE3;
    b_first <= capture_form == FORM_LOW || capture_form == FORM_HIGH;
    b_second <= capture_form == FORM_PRODUCT || capture_form == FORM_LINE0;
    b_one <= capture_form == FORM_LOW_FIRST || capture_form == FORM_HIGH_FIRST || capture_form == FORM_VALUE;
    b_challenge <= capture_form == FORM_FOLD;
    b_alpha <= capture_form == FORM_ALPHA_SQUARE || capture_form == FORM_ALPHA_CUBE;
    b_line2 <= capture_form == FORM_LINE2;
    b_line3 <= capture_form == FORM_LINE3;
    b_sum0 <= capture_form == FORM_WEIGHT0;
    b_sum2 <= capture_form == FORM_WEIGHT2;
    b_sum3 <= capture_form == FORM_WEIGHT3;
    capture_line0 <= capture_form == FORM_LINE0;
    capture_line2 <= capture_form == FORM_LINE2;
  end

  // Lines through a pair of a tree's tables, for X = 0, 2, 3. The X = 0 job reads L0 and
  // R0, the X = 2 job reads R1 then L1, and the X = 3 job reads L1 again, so low, right
  // and right_step hold L0, R(X) and R1 - R0 between them.
  logic [123:0] first;
  logic [123:0] second;
  logic [123:0] low;
  logic [123:0] right;
  logic [123:0] right_step;
  logic [123:0] first_triple;
  logic [123:0] right_at2;
  logic [123:0] right_step_next;
  logic [123:0] right_at3;

  assign first = first_word[0];
  assign second = operand_leg ? leg1_data : leg0_data;

  qm31_adder u_first_triple (
    .a(first),
    .b(qm31_double(first)),
    .sum(first_triple)
  );

  qm31_adder u_right_at2 (
    .a(qm31_double(first)),
    .b(qm31_negate(right)),
    .sum(right_at2)
  );

  qm31_adder u_right_step (
    .a(first),
    .b(qm31_negate(right)),
    .sum(right_step_next)
  );

  qm31_adder u_right_at3 (
    .a(right),
    .b(right_step),
    .sum(right_at3)
  );

  logic low_clk;
  logic right_clk;
  logic step_clk;

  clock_gate u_gate_low (
    .clk(clk),
    .enable(capture_line0),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(low_clk)
  );

  clock_gate u_gate_right (
    .clk(clk),
    .enable(capture_line0 | capture_line2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(right_clk)
  );

  clock_gate u_gate_step (
    .clk(clk),
    .enable(capture_line2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= first;
  end

  always_ff @(posedge right_clk) begin
    right <= capture_line0 ? second : right_at2;
  end

  always_ff @(posedge step_clk) begin
    right_step <= right_step_next;
  end

  // Tree sums of two pairs in turn, and the round sums. Each is a ring of three that
  // turns once a result, and the results of a pair come in the order X = 0, 2, 3, so the
  // adder always takes the head. The weights read a set's head and turn it as well.
  logic [123:0] tree_sum0 [3];
  logic [123:0] tree_sum1 [3];
  logic [123:0] round_sum [3];
  logic [123:0] sum_operand;
  logic weight_read;

  assign weight_read = b_sum0 | b_sum2 | b_sum3;
  assign sum_operand = {124{weight_read}} & (operand_set ? tree_sum1[0] : tree_sum0[0]);

  // Operands
  logic [123:0] alpha_q;
  logic [123:0] alpha2_q;
  logic [123:0] alpha3_q;

  assign job_a = (first & {124{a_first}}) |
                 (second & {124{a_second}}) |
                 (qm31_double(second) & {124{a_second_double}}) |
                 (first_triple & {124{a_first_triple}}) |
                 (ONE & {124{a_one}}) |
                 (challenge_value & {124{a_challenge}}) |
                 (alpha_q & {124{a_alpha}}) |
                 (alpha2_q & {124{a_alpha2}});

  assign job_a_sub = (first & {124{sub_first}}) |
                     (second & {124{sub_second}}) |
                     (qm31_double(second) & {124{sub_second_double}}) |
                     (low & {124{sub_low}}) |
                     (qm31_double(low) & {124{sub_low_double}});

  assign job_b = (first & {124{b_first}}) |
                 (second & {124{b_second}}) |
                 (ONE & {124{b_one}}) |
                 (challenge_value & {124{b_challenge}}) |
                 (alpha_q & {124{b_alpha}}) |
                 (right_at2 & {124{b_line2}}) |
                 (right_at3 & {124{b_line3}}) |
                 sum_operand;


  // Results
  logic [2:0] kind;
  logic result_set;
  logic result_first;
  logic tree_result;
  logic round_result;
  logic [123:0] add_base;
  logic [123:0] add_product;
  logic [123:0] result_sum;

  assign kind = result_tag[6:4];
  assign result_set = result_tag[3];
  assign result_first = result_tag[0];
`ifdef JAMESONITE_GRADE_1200
  // 1.2 GHz grade: the result's decode is registered beside the result, from the
  // array's valid and tag a cycle early, so that the adder's operand select and the
  // sum rings' gates start at registers and not behind the tag's decode. The array
  // and these registers share the datapath's clock and reset, so each register holds
  // what the decode of the result's own valid and tag gives.
  logic [2:0] next_kind;
  logic tree0_result_q;
  logic tree1_result_q;
  logic round_result_q;
  logic base_tree0_q;
  logic base_tree1_q;
  logic base_round_q;

  assign next_kind = next_result_tag[6:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree0_result_q <= 1'b0;
      tree1_result_q <= 1'b0;
      round_result_q <= 1'b0;
      base_tree0_q <= 1'b0;
      base_tree1_q <= 1'b0;
      base_round_q <= 1'b0;
    end else begin
      tree0_result_q <= next_result_valid && next_kind == RESULT_TREE_SUM && !next_result_tag[3];
      tree1_result_q <= next_result_valid && next_kind == RESULT_TREE_SUM && next_result_tag[3];
      round_result_q <= next_result_valid && next_kind == RESULT_ROUND_SUM;
      base_tree0_q <= next_result_valid && next_kind == RESULT_TREE_SUM && !next_result_tag[3] && !next_result_tag[0];
      base_tree1_q <= next_result_valid && next_kind == RESULT_TREE_SUM && next_result_tag[3] && !next_result_tag[0];
      base_round_q <= next_result_valid && next_kind == RESULT_ROUND_SUM && !next_result_tag[0];
    end
  end

  assign tree_result = tree0_result_q || tree1_result_q;
  assign round_result = round_result_q;

  // One adder for every result: the first word for a fold or a leaf, a ring head for a
  // sum that is not the first of its pair, zero otherwise
  assign add_base = ({124{write_add_first}} & first_word[LATENCY]) |
                    ({124{base_tree0_q}} & tree_sum0[0]) |
                    ({124{base_tree1_q}} & tree_sum1[0]) |
                    ({124{base_round_q}} & round_sum[0]);
`else
  assign tree_result = result_valid && kind == RESULT_TREE_SUM;
  assign round_result = result_valid && kind == RESULT_ROUND_SUM;

  // One adder for every result: the first word for a fold or a leaf, a ring head for a
  // sum that is not the first of its pair, zero otherwise
  assign add_base = ({124{write_add_first}} & first_word[LATENCY]) |
                    ({124{tree_result && !result_first && !result_set}} & tree_sum0[0]) |
                    ({124{tree_result && !result_first && result_set}} & tree_sum1[0]) |
                    ({124{round_result && !result_first}} & round_sum[0]);
`endif
  assign add_product = write_negate ? qm31_negate(result) : result;

  qm31_adder #(.CANONICAL(1)) u_result (
    .a(add_base),
    .b(add_product),
    .sum(result_sum)
  );

  // Sum rings
  logic [1:0] tree_turn;
  logic [1:0] tree_clk;
  logic round_clk;

`ifdef JAMESONITE_GRADE_1200
  assign tree_turn[0] = tree0_result_q || (weight_read && !operand_set);
  assign tree_turn[1] = tree1_result_q || (weight_read && operand_set);
`else
  assign tree_turn[0] = (tree_result && !result_set) || (weight_read && !operand_set);
  assign tree_turn[1] = (tree_result && result_set) || (weight_read && operand_set);
`endif

  clock_gate u_gate_tree0 (
    .clk(clk),
    .enable(tree_turn[0]),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(tree_clk[0])
  );

  clock_gate u_gate_tree1 (
    .clk(clk),
    .enable(tree_turn[1]),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(tree_clk[1])
  );

  always_ff @(posedge tree_clk[0]) begin
    tree_sum0[0] <= tree_sum0[1];
    tree_sum0[1] <= tree_sum0[2];
    tree_sum0[2] <= tree_result ? result_sum : tree_sum0[0];
  end

  always_ff @(posedge tree_clk[1]) begin
    tree_sum1[0] <= tree_sum1[1];
    tree_sum1[1] <= tree_sum1[2];
    tree_sum1[2] <= tree_result ? result_sum : tree_sum1[0];
  end

  clock_gate u_gate_round (
    .clk(clk),
    .enable(round_result),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_sum[0] <= round_sum[1];
    round_sum[1] <= round_sum[2];
    round_sum[2] <= result_sum;
  end

  // Write bus register, at this end of the bus; it drives the macros of both legs
  logic write_clk;

  clock_gate u_gate_write (
    .clk(clk),
    .enable(result_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= result_sum;
  end

  // Alpha powers
  logic alpha_clk;
  logic alpha2_clk;

  clock_gate u_gate_alpha (
    .clk(clk),
    .enable(alpha_load),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(alpha_clk)
  );

  clock_gate u_gate_alpha2 (
    .clk(clk),
    .enable(result_valid && kind == RESULT_ALPHA2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(alpha2_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_q <= challenge_value;
  end

  always_ff @(posedge alpha2_clk) begin
    alpha2_q <= result;
  end

  if (REVISION != 0) begin : table_id
    logic alpha3_clk;

    clock_gate u_gate_alpha3 (
      .clk(clk),
      .enable(result_valid && kind == RESULT_ALPHA3),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(alpha3_clk)
    );

    always_ff @(posedge alpha3_clk) begin
      alpha3_q <= result;
    end
  end else begin : base
    assign alpha3_q = 124'd0;
  end

  assign alpha1 = alpha_q;
  assign alpha2 = alpha2_q;
  assign alpha3 = alpha3_q;

  // Proof value
  logic send_clk;

  clock_gate u_gate_send (
    .clk(clk),
    .enable(send_load),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gclk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (send_capture) begin
      send_value <= first;
    end else begin
      case (send_source)
        3'd1: send_value <= qm31_canonical(round_sum[0]);
        3'd2: send_value <= qm31_canonical(round_sum[1]);
        3'd3: send_value <= qm31_canonical(round_sum[2]);
        default: send_value <= {96'd0, send_word};
      endcase
    end
  end

endmodule
