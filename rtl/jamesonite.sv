// Jamesonite-GKR engine: memory-checking grand-product prover, one of sixteen per chip.
module jamesonite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tuple_valid,
  output logic         tuple_ready,
  input  logic [127:0] tuple_data,
  input  logic         challenge_valid,
  output logic         challenge_ready,
  input  logic [127:0] challenge_data,
  output logic         proof_valid,
  input  logic         proof_ready,
  output logic [127:0] proof_data,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import jamesonite_pkg::*;

  // Scan chains are stitched on the placed database.
  assign scan_out = 8'd0;

  // Resets
  logic port_rst_n;
  logic logic_rst_n;

  reset_synchronizer u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  // Register ring and register file
  logic cross_req;
  logic cross_write;
  logic [7:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic [31:0] cross_rdata;
  logic ring_reset;
  logic start_valid;
  logic [15:0] start_segment;
  logic [7:0] start_epoch;
  logic start_accept;
  logic busy;
  logic done_event;
  logic error_event;
  logic [3:0] error_code;
  logic tuple_event;
  logic [15:0] segment;
  logic [7:0] epoch;

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .rst_n(rst_n),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .ring_reset(ring_reset)
  );

  register_file #(.LANES(MUL_LANES), .REVISION(REVISION)) u_registers (
    .clk(clk),
    .logic_rst_n(logic_rst_n),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .ring_reset(ring_reset),
    .start_valid(start_valid),
    .start_segment(start_segment),
    .start_epoch(start_epoch),
    .start_accept(start_accept),
    .busy(busy),
    .done_event(done_event),
    .error_event(error_event),
    .error_code(error_code),
    .tuple_event(tuple_event),
    .segment(segment),
    .epoch(epoch)
  );

  // Transcript links
  logic challenge_drop;
  logic beat_valid;
  logic beat_ready;
  logic [2:0] beat_kind;
  logic beat_parity;
  logic [123:0] beat_value;
  logic beat_canonical;
  logic send_valid;
  logic send_ready;
  logic [3:0] send_kind;
  logic [123:0] send_value;

  challenge_receiver u_challenge (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n),
    .challenge_valid(challenge_valid),
    .challenge_ready(challenge_ready),
    .challenge_data(challenge_data),
    .drop(challenge_drop),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_parity(beat_parity),
    .beat_value(beat_value),
    .beat_canonical(beat_canonical)
  );

  proof_sender u_proof (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_kind(send_kind),
    .send_value(send_value),
    .proof_valid(proof_valid),
    .proof_ready(proof_ready),
    .proof_data(proof_data)
  );

  // Tuple ingest
  logic tuple_block;
  logic tuple_drop;
  logic tuple_restart;
  logic tuple_error;
  logic [3:0] tuple_error_code;
  logic tuple_full;
  logic ingest_valid;
  logic [3:0] ingest_write_sram;
  logic [7:0] ingest_write_word;
  logic ingest_take;
  logic [30:0] inject_address;
  logic [30:0] job_v;
  logic [30:0] job_t;
  logic [7:0] job_id;

  tuple_ingest u_ingest (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n),
    .tuple_valid(tuple_valid),
    .tuple_ready(tuple_ready),
    .tuple_data(tuple_data),
    .segment(segment),
    .epoch(epoch),
    .block(tuple_block),
    .drop(tuple_drop),
    .restart(tuple_restart),
    .error_valid(tuple_error),
    .error_code(tuple_error_code),
    .tuple_event(tuple_event),
    .full(tuple_full),
    .cand_valid(ingest_valid),
    .cand_write_sram(ingest_write_sram),
    .cand_write_word(ingest_write_word),
    .take(ingest_take),
    .inject_address(inject_address),
    .job_v(job_v),
    .job_t(job_t),
    .job_id(job_id)
  );

  // Layer builder
  logic builder_start;
  logic builder_busy;
  logic builder_valid;
  logic [3:0] builder_read0_sram;
  logic [7:0] builder_read0_word;
  logic [3:0] builder_read1_sram;
  logic [7:0] builder_read1_word;
  logic [3:0] builder_write_sram;
  logic [7:0] builder_write_word;
  logic builder_take;

  layer_builder u_builder (
    .clk(clk),
    .rst_n(logic_rst_n),
    .start(builder_start),
    .take(builder_take),
    .busy(builder_busy),
    .cand_valid(builder_valid),
    .cand_read0_sram(builder_read0_sram),
    .cand_read0_word(builder_read0_word),
    .cand_read1_sram(builder_read1_sram),
    .cand_read1_word(builder_read1_word),
    .cand_write_sram(builder_write_sram),
    .cand_write_word(builder_write_word)
  );

  // Sumcheck streams
  logic sumcheck_start;
  logic [1:0] sumcheck_pass;
  logic [2:0] layer;
  logic [2:0] round;
  logic sumcheck_busy;
  logic sumcheck_valid;
  logic sumcheck_read0;
  logic [3:0] sumcheck_read0_sram;
  logic [7:0] sumcheck_read0_word;
  logic sumcheck_read1;
  logic [3:0] sumcheck_read1_sram;
  logic [7:0] sumcheck_read1_word;
  logic sumcheck_write;
  logic [3:0] sumcheck_write_sram;
  logic [7:0] sumcheck_write_word;
  logic [4:0] sumcheck_form;
  logic [TAG_BITS-1:0] sumcheck_tag;
  logic sumcheck_pop;
  logic sumcheck_take;

  sumcheck u_sumcheck (
    .clk(clk),
    .rst_n(logic_rst_n),
    .start(sumcheck_start),
    .pass(sumcheck_pass),
    .layer(layer),
    .round(round),
    .take(sumcheck_take),
    .busy(sumcheck_busy),
    .cand_valid(sumcheck_valid),
    .cand_read0(sumcheck_read0),
    .cand_read0_sram(sumcheck_read0_sram),
    .cand_read0_word(sumcheck_read0_word),
    .cand_read1(sumcheck_read1),
    .cand_read1_sram(sumcheck_read1_sram),
    .cand_read1_word(sumcheck_read1_word),
    .cand_write(sumcheck_write),
    .cand_write_sram(sumcheck_write_sram),
    .cand_write_word(sumcheck_write_word),
    .cand_form(sumcheck_form),
    .cand_tag(sumcheck_tag),
    .cand_pop(sumcheck_pop)
  );

  // Sequencer
  logic send_load;
  logic [2:0] send_source;
  logic [27:0] send_word;
  logic reserve_valid;
  logic reserve_fingerprint;
  logic reserve_grant;
  logic job_valid;
  logic job_fingerprint;
  logic [TAG_BITS-1:0] job_tag;
  logic leg0_read_valid;
  logic [2:0] leg0_read_select;
  logic [7:0] leg0_read_word;
  logic leg0_write_valid;
  logic [2:0] leg0_write_select;
  logic [7:0] leg0_write_word;
  logic leg1_read_valid;
  logic [2:0] leg1_read_select;
  logic [7:0] leg1_read_word;
  logic leg1_write_valid;
  logic [2:0] leg1_write_select;
  logic [7:0] leg1_write_word;
  logic capture_leg;
  logic capture_inject;
  logic [4:0] capture_form;
  logic operand_leg;
  logic operand_set;
  logic send_capture;
  logic write_add_first;
  logic write_negate;
  logic alpha_load;
  logic datapath_enable;

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .start_valid(start_valid),
    .start_accept(start_accept),
    .segment(segment),
    .epoch(epoch),
    .busy(busy),
    .done_event(done_event),
    .error_event(error_event),
    .error_code(error_code),
    .challenge_drop(challenge_drop),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_kind(beat_kind),
    .beat_parity(beat_parity),
    .beat_value(beat_value),
    .beat_canonical(beat_canonical),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_kind(send_kind),
    .send_load(send_load),
    .send_source(send_source),
    .send_word(send_word),
    .tuple_block(tuple_block),
    .tuple_drop(tuple_drop),
    .tuple_restart(tuple_restart),
    .tuple_error(tuple_error),
    .tuple_error_code(tuple_error_code),
    .tuple_full(tuple_full),
    .ingest_valid(ingest_valid),
    .ingest_write_sram(ingest_write_sram),
    .ingest_write_word(ingest_write_word),
    .ingest_take(ingest_take),
    .builder_start(builder_start),
    .builder_busy(builder_busy),
    .builder_valid(builder_valid),
    .builder_read0_sram(builder_read0_sram),
    .builder_read0_word(builder_read0_word),
    .builder_read1_sram(builder_read1_sram),
    .builder_read1_word(builder_read1_word),
    .builder_write_sram(builder_write_sram),
    .builder_write_word(builder_write_word),
    .builder_take(builder_take),
    .sumcheck_start(sumcheck_start),
    .sumcheck_pass(sumcheck_pass),
    .layer(layer),
    .round(round),
    .sumcheck_busy(sumcheck_busy),
    .sumcheck_valid(sumcheck_valid),
    .sumcheck_read0(sumcheck_read0),
    .sumcheck_read0_sram(sumcheck_read0_sram),
    .sumcheck_read0_word(sumcheck_read0_word),
    .sumcheck_read1(sumcheck_read1),
    .sumcheck_read1_sram(sumcheck_read1_sram),
    .sumcheck_read1_word(sumcheck_read1_word),
    .sumcheck_write(sumcheck_write),
    .sumcheck_write_sram(sumcheck_write_sram),
    .sumcheck_write_word(sumcheck_write_word),
    .sumcheck_form(sumcheck_form),
    .sumcheck_tag(sumcheck_tag),
    .sumcheck_pop(sumcheck_pop),
    .sumcheck_take(sumcheck_take),
    .reserve_valid(reserve_valid),
    .reserve_fingerprint(reserve_fingerprint),
    .reserve_grant(reserve_grant),
    .job_valid(job_valid),
    .job_fingerprint(job_fingerprint),
    .job_tag(job_tag),
    .leg0_read_valid(leg0_read_valid),
    .leg0_read_select(leg0_read_select),
    .leg0_read_word(leg0_read_word),
    .leg0_write_valid(leg0_write_valid),
    .leg0_write_select(leg0_write_select),
    .leg0_write_word(leg0_write_word),
    .leg1_read_valid(leg1_read_valid),
    .leg1_read_select(leg1_read_select),
    .leg1_read_word(leg1_read_word),
    .leg1_write_valid(leg1_write_valid),
    .leg1_write_select(leg1_write_select),
    .leg1_write_word(leg1_write_word),
    .capture_leg(capture_leg),
    .capture_inject(capture_inject),
    .capture_form(capture_form),
    .operand_leg(operand_leg),
    .operand_set(operand_set),
    .send_capture(send_capture),
    .write_add_first(write_add_first),
    .write_negate(write_negate),
    .alpha_load(alpha_load),
    .datapath_enable(datapath_enable)
  );

  // Corner datapath and multiplier array, clocked while a segment runs or drains
  logic datapath_clk;
  logic [123:0] leg0_data;
  logic [123:0] leg1_data;
  logic [123:0] job_a;
  logic [123:0] job_a_sub;
  logic [123:0] job_b;
  logic [123:0] alpha1;
  logic [123:0] alpha2;
  logic [123:0] alpha3;
  logic result_valid;
  logic [123:0] result;
  logic [TAG_BITS-1:0] result_tag;
`ifdef JAMESONITE_GRADE_1200
  // 1.2 GHz grade: the result's valid and tag a cycle early, from the array to the datapath
  logic next_result_valid;
  logic [TAG_BITS-1:0] next_result_tag;
`endif
  logic [123:0] write_data;

  clock_gate u_gate_datapath (
    .clk(clk),
    .enable(datapath_enable),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .gclk(datapath_clk)
  );

  sumcheck_datapath u_datapath (
    .clk(datapath_clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .leg0_data(leg0_data),
    .leg1_data(leg1_data),
    .capture_leg(capture_leg),
    .capture_inject(capture_inject),
    .capture_form(capture_form),
    .inject_address(inject_address),
    .operand_leg(operand_leg),
    .operand_set(operand_set),
    .challenge_value(beat_value),
    .alpha_load(alpha_load),
    .job_a(job_a),
    .job_a_sub(job_a_sub),
    .job_b(job_b),
    .alpha1(alpha1),
    .alpha2(alpha2),
    .alpha3(alpha3),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag),
`ifdef JAMESONITE_GRADE_1200
    .next_result_valid(next_result_valid),
    .next_result_tag(next_result_tag),
`endif
    .write_add_first(write_add_first),
    .write_negate(write_negate),
    .write_data(write_data),
    .send_load(send_load),
    .send_capture(send_capture),
    .send_source(send_source),
    .send_word(send_word),
    .send_value(send_value)
  );

  mul_array #(
    .LANES(MUL_LANES),
    .TAG_BITS(TAG_BITS),
    .RESERVE_AHEAD(RESERVE_AHEAD),
    .TABLE_ID(REVISION != 0)
  ) u_array (
    .clk(datapath_clk),
    .rst_n(logic_rst_n),
    .reserve_valid(reserve_valid),
    .reserve_fingerprint(reserve_fingerprint),
    .reserve_grant(reserve_grant),
    .job_valid(job_valid),
    .job_fingerprint(job_fingerprint),
    .job_a(job_a),
    .job_a_sub(job_a_sub),
    .job_b(job_b),
    .job_v(job_v),
    .job_t(job_t),
    .job_id(job_id),
    .job_tag(job_tag),
    .alpha1(alpha1),
    .alpha2(alpha2),
    .alpha3(alpha3),
    .result_valid(result_valid),
    .result(result),
    .result_tag(result_tag)
`ifdef JAMESONITE_GRADE_1200
    ,
    .next_result_valid(next_result_valid),
    .next_result_tag(next_result_tag)
`endif
  );

  // Legs: trees 0 and 1 with EQ0 in the northwest, trees 2 and 3 with EQ1 in the southeast
  leg_interface u_leg0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .read_valid(leg0_read_valid),
    .read_select(leg0_read_select),
    .read_word(leg0_read_word),
    .write_valid(leg0_write_valid),
    .write_select(leg0_write_select),
    .write_word(leg0_write_word),
    .write_data(write_data),
    .read_data(leg0_data)
  );

  leg_interface u_leg1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .read_valid(leg1_read_valid),
    .read_select(leg1_read_select),
    .read_word(leg1_read_word),
    .write_valid(leg1_write_valid),
    .write_select(leg1_write_select),
    .write_word(leg1_write_word),
    .write_data(write_data),
    .read_data(leg1_data)
  );

endmodule
