// Sequencer: segment control, challenge intake, proof beats and job launch.
// A segment walks through the message order, and each phase hands one generator (the
// ingest, the layer builder, the sumcheck streams or the sequencer itself) the right to
// offer a job. A job is launched only when the array grants its slots, its reads find
// the leg buses and SRAM ports free, and no write to a word it reads is still in flight.
// Every job then runs on a fixed schedule, so its write-back cycle is known at launch and
// the write pipeline below is both the scoreboard and the port reservation.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Register file
  input  logic         start_valid,
  output logic         start_accept,
  input  logic [15:0]  segment,
  input  logic [7:0]   epoch,
  output logic         busy,
  output logic         done_event,
  output logic         error_event,
  output logic [3:0]   error_code,

  // Challenge link
  output logic         challenge_drop,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [2:0]   beat_kind,
  input  logic         beat_parity,
  input  logic [123:0] beat_value,
  input  logic         beat_canonical,

  // Proof link
  output logic         send_valid,
  input  logic         send_ready,
  output logic [3:0]   send_kind,
  output logic         send_load,
  output logic [2:0]   send_source,
  output logic [27:0]  send_word,

  // Tuple ingest
  output logic         tuple_block,
  output logic         tuple_drop,
  output logic         tuple_restart,
  input  logic         tuple_error,
  input  logic [3:0]   tuple_error_code,
  input  logic         tuple_full,
  input  logic         ingest_valid,
  input  logic [3:0]   ingest_write_sram,
  input  logic [7:0]   ingest_write_word,
  output logic         ingest_take,

  // Layer builder
  output logic         builder_start,
  input  logic         builder_busy,
  input  logic         builder_valid,
  input  logic [3:0]   builder_read0_sram,
  input  logic [7:0]   builder_read0_word,
  input  logic [3:0]   builder_read1_sram,
  input  logic [7:0]   builder_read1_word,
  input  logic [3:0]   builder_write_sram,
  input  logic [7:0]   builder_write_word,
  output logic         builder_take,

  // Sumcheck streams
  output logic         sumcheck_start,
  output logic [1:0]   sumcheck_pass,
  output logic [2:0]   layer,
  output logic [2:0]   round,
  input  logic         sumcheck_busy,
  input  logic         sumcheck_valid,
  input  logic         sumcheck_read0,
  input  logic [3:0]   sumcheck_read0_sram,
  input  logic [7:0]   sumcheck_read0_word,
  input  logic         sumcheck_read1,
  input  logic [3:0]   sumcheck_read1_sram,
  input  logic [7:0]   sumcheck_read1_word,
  input  logic         sumcheck_write,
  input  logic [3:0]   sumcheck_write_sram,
  input  logic [7:0]   sumcheck_write_word,
  input  logic [4:0]   sumcheck_form,
  input  logic [jamesonite_pkg::TAG_BITS-1:0] sumcheck_tag,
  input  logic         sumcheck_pop,
  output logic         sumcheck_take,

  // Multiplier array
  output logic         reserve_valid,
  output logic         reserve_fingerprint,
  input  logic         reserve_grant,
  output logic         job_valid,
  output logic         job_fingerprint,
  output logic [jamesonite_pkg::TAG_BITS-1:0] job_tag,

  // Legs
  output logic         leg0_read_valid,
  output logic [2:0]   leg0_read_select,
  output logic [7:0]   leg0_read_word,
  output logic         leg0_write_valid,
  output logic [2:0]   leg0_write_select,
  output logic [7:0]   leg0_write_word,
  output logic         leg1_read_valid,
  output logic [2:0]   leg1_read_select,
  output logic [7:0]   leg1_read_word,
  output logic         leg1_write_valid,
  output logic [2:0]   leg1_write_select,
  output logic [7:0]   leg1_write_word,

  // Corner datapath
  output logic         capture_leg,
  output logic         capture_inject,
  output logic [4:0]   capture_form,
  output logic         operand_leg,
  output logic         operand_set,
  output logic         send_capture,
  output logic         write_add_first,
  output logic         write_negate,
  output logic         alpha_load,
  output logic         datapath_enable
);

  import jamesonite_pkg::*;

  localparam int AHEAD = RESERVE_AHEAD;
  localparam int DEPTH = JOB_WRITE;

  // Segment states
  typedef enum logic [4:0] {
    IDLE,
    SEND_START,
    TAKE_ECHO,
    TAKE_ALPHA,
    TAKE_GAMMA,
    POWERS,
    INGEST,
    INGEST_DRAIN,
    TREE_START,
    TREE,
    SEND_LAYER_ONE,
    TAKE_LINE,
    TAKE_LAMBDA,
    SETUP_START,
    SETUP,
    EVALUATE_START,
    EVALUATE,
    SEND_ROUND,
    TAKE_ROUND,
    FOLD_START,
    FOLD,
    SEND_CLAIM,
    SEND_DONE,
    ABORT
  } state_t;

  state_t state;
  logic [3:0] count;
  logic [3:0] code;
  logic popping;
  logic pipe_empty;
  logic send_free;
  logic send_inflight;
  logic error_now;

  // Challenge checks
  logic [2:0] due;
  logic beat_kind_error;
  logic beat_value_error;
  logic beat_zero_error;
  logic beat_good;
  logic beat_bad;
  logic [3:0] beat_code;
  logic taking;

  always_comb begin
    case (state)
      TAKE_ALPHA: due = CHAL_ALPHA;
      TAKE_GAMMA: due = CHAL_GAMMA;
      TAKE_LINE: due = CHAL_LINE;
      TAKE_LAMBDA: due = CHAL_LAMBDA;
      default: due = CHAL_ROUND;
    endcase
  end

  assign taking = (state == TAKE_ALPHA || state == TAKE_GAMMA || state == TAKE_LINE ||
                   state == TAKE_LAMBDA || state == TAKE_ROUND) && !popping && beat_valid;
  assign beat_kind_error = beat_kind != due || beat_parity != segment[0];
  assign beat_value_error = !beat_canonical;
  assign beat_zero_error = state == TAKE_LAMBDA && beat_value == 124'd0;
  assign beat_bad = taking && (beat_kind_error || beat_value_error || beat_zero_error);
  assign beat_good = taking && !beat_bad;
  assign beat_code = beat_kind_error ? ERR_KIND : beat_value_error ? ERR_NON_CANONICAL : ERR_LAMBDA_ZERO;

  logic echo_match;

  assign echo_match = beat_kind == CHAL_ECHO && beat_parity == segment[0] &&
                      beat_value == {100'd0, epoch, segment};

  // Own jobs: alpha powers, challenge values and proof reads. The offer is registered
  // and withdrawn for a cycle after each launch, while the state moves on.
  logic offer_valid;
  logic offer_array;
  logic offer_read0;
  logic [3:0] offer_read0_sram;
  logic [7:0] offer_read0_word;
  logic offer_write;
  logic [3:0] offer_write_sram;
  logic [7:0] offer_write_word;
  logic [4:0] offer_form;
  logic [TAG_BITS-1:0] offer_tag;
  logic offer_pop;
  logic offer_send;
  logic [3:0] offer_kind;
  logic [7:0] claim_base;
  logic launch;

  logic [3:0] layer_entry;

  assign claim_base = 8'(9'd256 - (9'd2 << layer));
  assign layer_entry = count - 4'd4;

  always_comb begin
    offer_valid = 1'b0;
    offer_array = 1'b1;
    offer_read0 = 1'b0;
    offer_read0_sram = 4'd0;
    offer_read0_word = 8'd0;
    offer_write = 1'b0;
    offer_write_sram = SRAM_EQ0;
    offer_write_word = WORD_POINT;
    offer_form = FORM_VALUE;
    offer_tag = {RESULT_WRITE, 4'd0};
    offer_pop = 1'b0;
    offer_send = 1'b0;
    offer_kind = PROOF_ROOT;
    case (state)
      POWERS: begin
        offer_valid = (count == 4'd0 || count == 4'd2) && pipe_empty;
        offer_form = count[1] ? FORM_ALPHA_CUBE : FORM_ALPHA_SQUARE;
        offer_tag = {count[1] ? RESULT_ALPHA3 : RESULT_ALPHA2, 4'd0};
      end
      TAKE_LINE, TAKE_LAMBDA: begin
        offer_valid = beat_good;
        offer_write = 1'b1;
        offer_write_word = (state == TAKE_LINE) ? WORD_POINT : WORD_LAMBDA + 8'd1;
        offer_pop = 1'b1;
      end
      TAKE_ROUND: begin
        offer_valid = beat_good;
        offer_write = 1'b1;
        offer_write_word = WORD_POINT + {5'd0, layer} + 8'd1 - {5'd0, round};
      end
      SEND_LAYER_ONE: begin
        // Four roots, then entries 0 and 1 of layer one for each tree
        offer_valid = send_free;
        offer_array = 1'b0;
        offer_read0 = 1'b1;
        offer_form = FORM_SEND;
        offer_tag = {RESULT_NONE, 4'd0};
        offer_send = 1'b1;
        if (count < 4'd4) begin
          offer_read0_sram = {count[1], 1'b0, count[0], 1'b0};
          offer_read0_word = 8'd255;
          offer_kind = PROOF_ROOT;
        end else begin
          offer_read0_sram = {layer_entry[2], 1'b0, layer_entry[1], layer_entry[0]};
          offer_read0_word = 8'd254;
          offer_kind = PROOF_LAYER;
        end
      end
      SEND_CLAIM: begin
        offer_valid = send_free;
        offer_array = 1'b0;
        offer_read0 = 1'b1;
        offer_read0_sram = {count[2], 1'b0, count[1], count[0]};
        offer_read0_word = claim_base;
        offer_form = FORM_SEND;
        offer_tag = {RESULT_NONE, 4'd0};
        offer_send = 1'b1;
        offer_kind = PROOF_CLAIM;
      end
      default: begin
      end
    endcase
  end

  logic own_valid;
  logic own_array;
  logic own_read0;
  logic [3:0] own_read0_sram;
  logic [7:0] own_read0_word;
  logic own_write;
  logic [3:0] own_write_sram;
  logic [7:0] own_write_word;
  logic [4:0] own_form;
  logic [TAG_BITS-1:0] own_tag;
  logic own_pop;
  logic own_send;
  logic [3:0] own_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= offer_valid && !launch && !error_now;
    end
  end

  always_ff @(posedge clk) begin
    own_array <= offer_array;
    own_read0 <= offer_read0;
    own_read0_sram <= offer_read0_sram;
    own_read0_word <= offer_read0_word;
    own_write <= offer_write;
    own_write_sram <= offer_write_sram;
    own_write_word <= offer_write_word;
    own_form <= offer_form;
    own_tag <= offer_tag;
    own_pop <= offer_pop;
    own_send <= offer_send;
    own_kind <= offer_kind;
  end

  // Candidate of the phase's source
  logic source_ingest;
  logic source_builder;
  logic source_sumcheck;
  logic cand_valid;
  logic cand_array;
  logic cand_fingerprint;
  logic cand_read0;
  logic [3:0] cand_read0_sram;
  logic [7:0] cand_read0_word;
  logic cand_read1;
  logic [3:0] cand_read1_sram;
  logic [7:0] cand_read1_word;
  logic cand_write;
  logic [3:0] cand_write_sram;
  logic [7:0] cand_write_word;
  logic [4:0] cand_form;
  logic [TAG_BITS-1:0] cand_tag;
  logic cand_pop;
  logic cand_send;

  // Source flags follow the state a cycle late, which costs a bubble when a phase
  // starts. A phase ends only when its source has nothing more to offer.
  logic source_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ingest <= 1'b0;
      source_builder <= 1'b0;
      source_sumcheck <= 1'b0;
      source_own <= 1'b0;
    end else begin
      source_ingest <= state == INGEST && !error_now;
      source_builder <= state == TREE && !error_now;
      source_sumcheck <= (state == SETUP || state == EVALUATE || state == FOLD) && !error_now;
      source_own <= !(state == INGEST || state == TREE || state == SETUP || state == EVALUATE || state == FOLD) && !error_now;
    end
  end

  always_comb begin
    cand_valid = (source_ingest && ingest_valid) ||
                 (source_builder && builder_valid) ||
                 (source_sumcheck && sumcheck_valid) ||
                 (source_own && own_valid);
    cand_array = source_ingest || source_builder || source_sumcheck || (source_own && own_array);
    cand_fingerprint = source_ingest;
    cand_read0 = source_builder || (source_sumcheck && sumcheck_read0) || (source_own && own_read0);
    cand_read0_sram = ({4{source_builder}} & builder_read0_sram) |
                      ({4{source_sumcheck}} & sumcheck_read0_sram) |
                      ({4{source_own}} & own_read0_sram);
    cand_read0_word = ({8{source_builder}} & builder_read0_word) |
                      ({8{source_sumcheck}} & sumcheck_read0_word) |
                      ({8{source_own}} & own_read0_word);
    cand_read1 = source_builder || (source_sumcheck && sumcheck_read1);
    cand_read1_sram = ({4{source_builder}} & builder_read1_sram) |
                      ({4{source_sumcheck}} & sumcheck_read1_sram);
    cand_read1_word = ({8{source_builder}} & builder_read1_word) |
                      ({8{source_sumcheck}} & sumcheck_read1_word);
    cand_write = source_ingest || source_builder || (source_sumcheck && sumcheck_write) || (source_own && own_write);
    cand_write_sram = ({4{source_ingest}} & ingest_write_sram) |
                      ({4{source_builder}} & builder_write_sram) |
                      ({4{source_sumcheck}} & sumcheck_write_sram) |
                      ({4{source_own}} & own_write_sram);
    cand_write_word = ({8{source_ingest}} & ingest_write_word) |
                      ({8{source_builder}} & builder_write_word) |
                      ({8{source_sumcheck}} & sumcheck_write_word) |
                      ({8{source_own}} & own_write_word);
    cand_form = ({5{source_ingest}} & FORM_FINGERPRINT) |
                ({5{source_builder}} & FORM_PRODUCT) |
                ({5{source_sumcheck}} & sumcheck_form) |
                ({5{source_own}} & own_form);
    cand_tag = ({TAG_BITS{source_ingest}} & {RESULT_LEAF, 4'd0}) |
               ({TAG_BITS{source_builder}} & {RESULT_WRITE, 4'd0}) |
               ({TAG_BITS{source_sumcheck}} & sumcheck_tag) |
               ({TAG_BITS{source_own}} & own_tag);
    cand_pop = (source_sumcheck && sumcheck_pop) || (source_own && own_pop);
    cand_send = source_own && own_send;
  end

  // Write pipeline: scoreboard and port reservations
  logic [DEPTH-1:0] pipe_valid;
  logic [DEPTH-1:0] pipe_write;
  logic [DEPTH-1:0] pipe_fold;
  logic [DEPTH-1:0] pipe_leaf;
  logic [3:0] pipe_sram [DEPTH];
  logic [7:0] pipe_word [DEPTH];

  logic read0_q;
  logic [3:0] read0_sram_q;
  logic [7:0] read0_word_q;
  logic read1_q;
  logic [3:0] read1_sram_q;
  logic [7:0] read1_word_q;
  logic read1_qq;
  logic [3:0] read1_sram_qq;
  logic [7:0] read1_word_qq;

  logic bus_conflict;
  logic port_conflict;
  logic hazard;
  logic ready;

  // A job launched now reads in the next two macro cycles and writes JOB_WRITE + 1
  // cycles later. Every write in the pipeline except the oldest lands at or after its
  // first read, so a read of any of those words is held. The entries two and three from
  // the end write in the cycles of its two reads, which reserves those SRAM ports, and
  // the previous launch's second read holds the read bus of one leg.

  always_comb begin
    hazard = 1'b0;
    for (int age = 0; age < DEPTH - 1; age++) begin
      if (pipe_write[age]) begin
        if (cand_read0 && pipe_sram[age] == cand_read0_sram && pipe_word[age] == cand_read0_word) begin
          hazard = 1'b1;
        end
        if (cand_read1 && pipe_sram[age] == cand_read1_sram && pipe_word[age] == cand_read1_word) begin
          hazard = 1'b1;
        end
      end
    end
  end

  assign bus_conflict = cand_read0 && read1_q && cand_read0_sram[3] == read1_sram_q[3];
  assign port_conflict = (cand_read0 && pipe_write[DEPTH-2] && pipe_sram[DEPTH-2] == cand_read0_sram) ||
                         (cand_read1 && pipe_write[DEPTH-3] && pipe_sram[DEPTH-3] == cand_read1_sram);
  assign ready = cand_valid && !bus_conflict && !port_conflict && !hazard;
  assign reserve_valid = ready && cand_array;
  assign reserve_fingerprint = cand_fingerprint;
  assign launch = ready && (!cand_array || reserve_grant);

  assign ingest_take = launch && source_ingest;
  assign builder_take = launch && source_builder;
  assign sumcheck_take = launch && source_sumcheck;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_write <= '0;
      pipe_fold <= '0;
      pipe_leaf <= '0;
      read0_q <= 1'b0;
      read1_q <= 1'b0;
      read1_qq <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], launch};
      pipe_write <= {pipe_write[DEPTH-2:0], launch && cand_write};
      pipe_fold <= {pipe_fold[DEPTH-2:0], launch && cand_form == FORM_FOLD};
      pipe_leaf <= {pipe_leaf[DEPTH-2:0], launch && cand_fingerprint};
      read0_q <= launch && cand_read0;
      read1_q <= launch && cand_read1;
      read1_qq <= read1_q;
    end
  end

  always_ff @(posedge clk) begin
    pipe_sram[0] <= cand_write_sram;
    pipe_word[0] <= cand_write_word;
    for (int age = 1; age < DEPTH; age++) begin
      pipe_sram[age] <= pipe_sram[age-1];
      pipe_word[age] <= pipe_word[age-1];
    end
    read0_sram_q <= cand_read0_sram;
    read0_word_q <= cand_read0_word;
    read1_sram_q <= cand_read1_sram;
    read1_word_q <= cand_read1_word;
    read1_sram_qq <= read1_sram_q;
    read1_word_qq <= read1_word_q;
  end

  assign pipe_empty = pipe_valid == '0;

  // Job fields up to the array
  logic [AHEAD-1:0] early_array;
  logic [AHEAD-1:0] early_fingerprint;
  logic [AHEAD-1:0] early_pop;
  logic [AHEAD-1:0] early_send;
  logic [AHEAD-1:0] early_leg0;
  logic [AHEAD-1:0] early_leg1;
  logic [4:0] early_form [AHEAD];
  logic [TAG_BITS-1:0] early_tag [AHEAD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_array <= '0;
      early_fingerprint <= '0;
      early_pop <= '0;
      early_send <= '0;
    end else begin
      early_array <= {early_array[AHEAD-2:0], launch && cand_array};
      early_fingerprint <= {early_fingerprint[AHEAD-2:0], launch && cand_fingerprint};
      early_pop <= {early_pop[AHEAD-2:0], launch && cand_pop};
      early_send <= {early_send[AHEAD-2:0], launch && cand_send};
    end
  end

  always_ff @(posedge clk) begin
    early_leg0 <= {early_leg0[AHEAD-2:0], cand_read0_sram[3]};
    early_leg1 <= {early_leg1[AHEAD-2:0], cand_read1_sram[3]};
    early_form[0] <= launch ? cand_form : FORM_NONE;
    early_tag[0] <= cand_tag;
    for (int age = 1; age < AHEAD; age++) begin
      early_form[age] <= early_form[age-1];
      early_tag[age] <= early_tag[age-1];
    end
  end

  assign job_valid = early_array[AHEAD-1];
  assign job_fingerprint = early_fingerprint[AHEAD-1];
  assign job_tag = early_tag[AHEAD-1];
  assign capture_leg = early_leg0[AHEAD-2];
  assign capture_inject = early_fingerprint[AHEAD-2];
  assign capture_form = early_form[AHEAD-2];
  assign operand_leg = early_leg1[AHEAD-1];
  assign operand_set = early_tag[AHEAD-1][3];
  assign send_capture = early_send[AHEAD-1];

  // Leg commands: slot 0 one cycle after launch, slot 1 two cycles after, writes at the end
  logic slot0_leg1;
  logic slot1_leg1;
  logic [3:0] write_sram;
  logic [7:0] write_word;
  logic write_issue;

  assign slot0_leg1 = read0_sram_q[3];
  assign slot1_leg1 = read1_sram_qq[3];
  assign write_issue = pipe_write[DEPTH-1];
  assign write_sram = pipe_sram[DEPTH-1];
  assign write_word = pipe_word[DEPTH-1];
`ifdef JAMESONITE_GRADE_1200
  // 1.2 GHz grade: the first-word add of a fold or a leaf is a register of its own,
  // loaded from the stage before the pipes' last, so that it leaves a register
  logic write_add_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_add_first_q <= 1'b0;
    end else begin
      write_add_first_q <= pipe_fold[DEPTH-2] || pipe_leaf[DEPTH-2];
    end
  end

  assign write_add_first = write_add_first_q;
`else
  assign write_add_first = pipe_fold[DEPTH-1] || pipe_leaf[DEPTH-1];
`endif
  assign write_negate = pipe_leaf[DEPTH-1];

  always_comb begin
    leg0_read_valid = (read0_q && !slot0_leg1) || (read1_qq && !slot1_leg1);
    leg0_read_select = (read0_q && !slot0_leg1) ? read0_sram_q[2:0] : read1_sram_qq[2:0];
    leg0_read_word = (read0_q && !slot0_leg1) ? read0_word_q : read1_word_qq;
    leg1_read_valid = (read0_q && slot0_leg1) || (read1_qq && slot1_leg1);
    leg1_read_select = (read0_q && slot0_leg1) ? read0_sram_q[2:0] : read1_sram_qq[2:0];
    leg1_read_word = (read0_q && slot0_leg1) ? read0_word_q : read1_word_qq;
    leg0_write_valid = write_issue && !write_sram[3];
    leg1_write_valid = write_issue && write_sram[3];
    leg0_write_select = write_sram[2:0];
    leg1_write_select = write_sram[2:0];
    leg0_write_word = write_word;
    leg1_write_word = write_word;
  end

  // Proof beats
  logic load_direct;
  logic [3:0] direct_kind;
  logic [3:0] pending_kind;

  assign send_free = !send_valid && !send_inflight;
  assign send_load = load_direct || send_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_inflight <= 1'b0;
    end else begin
      if (send_load) begin
        send_valid <= 1'b1;
      end else if (send_ready) begin
        send_valid <= 1'b0;
      end
      if (launch && cand_send) begin
        send_inflight <= 1'b1;
      end else if (send_capture) begin
        send_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch && cand_send) begin
      pending_kind <= own_kind;
    end
    if (load_direct) begin
      send_kind <= direct_kind;
    end else if (send_capture) begin
      send_kind <= pending_kind;
    end
  end

  // Segment control
  logic accept;
  logic [3:0] error_now_code;

  assign accept = start_valid && state == IDLE;
  assign start_accept = state == IDLE;
  assign error_now = beat_bad || (tuple_error && state != IDLE && state != ABORT);
  assign error_now_code = beat_bad ? beat_code : tuple_error_code;

  always_comb begin
    load_direct = 1'b0;
    direct_kind = PROOF_START;
    send_source = 3'd4;
    send_word = {4'd0, epoch, segment};
    case (state)
      SEND_START: begin
        load_direct = send_free;
      end
      SEND_ROUND: begin
        load_direct = send_free && pipe_empty;
        direct_kind = PROOF_ROUND;
        send_source = 3'(count) + 3'd1;
      end
      SEND_DONE: begin
        load_direct = send_free && pipe_empty;
        direct_kind = PROOF_DONE;
      end
      ABORT: begin
        load_direct = send_free && pipe_empty;
        direct_kind = PROOF_ABORT;
        send_word = {code, epoch, segment};
      end
      default: begin
      end
    endcase
  end

  assign beat_ready = (state == TAKE_ECHO && beat_valid) ||
                      (state == TAKE_ALPHA && beat_good) ||
                      (state == INGEST_DRAIN && pipe_empty) ||
                      early_pop[AHEAD-1];
  assign alpha_load = state == TAKE_ALPHA && beat_good;
  assign challenge_drop = state == IDLE || state == SEND_START || state == ABORT;
  assign tuple_drop = state == IDLE || state == ABORT;
  assign tuple_restart = accept;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      code <= 4'd0;
      layer <= 3'd1;
      round <= 3'd1;
      popping <= 1'b0;
      tuple_block <= 1'b0;
      done_event <= 1'b0;
      error_event <= 1'b0;
      error_code <= 4'd0;
      builder_start <= 1'b0;
      sumcheck_start <= 1'b0;
      sumcheck_pass <= 2'd0;
      datapath_enable <= 1'b0;
    end else begin
      done_event <= 1'b0;
      error_event <= 1'b0;
      builder_start <= 1'b0;
      sumcheck_start <= 1'b0;
      datapath_enable <= state != IDLE || accept || !pipe_empty || send_valid;

      if (launch && cand_pop) begin
        popping <= 1'b1;
      end else if (early_pop[AHEAD-1]) begin
        popping <= 1'b0;
      end

      if (error_now) begin
        state <= ABORT;
        code <= error_now_code;
        tuple_block <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              state <= SEND_START;
              tuple_block <= 1'b1;
            end
          end
          SEND_START: begin
            if (load_direct) begin
              state <= TAKE_ECHO;
            end
          end
          TAKE_ECHO: begin
            if (beat_valid && echo_match) begin
              state <= TAKE_ALPHA;
            end
          end
          TAKE_ALPHA: begin
            if (beat_good) begin
              state <= TAKE_GAMMA;
            end
          end
          TAKE_GAMMA: begin
            if (beat_good) begin
              state <= POWERS;
              count <= 4'd0;
            end
          end
          POWERS: begin
            // Square, wait, cube (drop only), wait
            if (launch || ((count == 4'd1 || count == 4'd3) && pipe_empty)) begin
              count <= count + 4'd1;
            end
            if ((count == 4'd1 && pipe_empty && REVISION == 0) || (count == 4'd3 && pipe_empty)) begin
              state <= INGEST;
              tuple_block <= 1'b0;
            end
          end
          INGEST: begin
            if (tuple_full) begin
              state <= INGEST_DRAIN;
            end
          end
          INGEST_DRAIN: begin
            if (pipe_empty) begin
              state <= TREE_START;
            end
          end
          TREE_START: begin
            builder_start <= 1'b1;
            state <= TREE;
          end
          TREE: begin
            if (!builder_busy && !builder_start) begin
              state <= SEND_LAYER_ONE;
              count <= 4'd0;
            end
          end
          SEND_LAYER_ONE: begin
            if (launch) begin
              count <= count + 4'd1;
              if (count == 4'd11) begin
                state <= TAKE_LINE;
                layer <= 3'd1;
              end
            end
          end
          TAKE_LINE: begin
            if (launch) begin
              state <= TAKE_LAMBDA;
            end
          end
          TAKE_LAMBDA: begin
            if (launch) begin
              state <= SETUP_START;
            end
          end
          SETUP_START: begin
            sumcheck_start <= 1'b1;
            sumcheck_pass <= 2'd0;
            round <= 3'd1;
            state <= SETUP;
          end
          SETUP: begin
            if (!sumcheck_busy && !sumcheck_start) begin
              state <= EVALUATE_START;
            end
          end
          EVALUATE_START: begin
            sumcheck_start <= 1'b1;
            sumcheck_pass <= 2'd1;
            state <= EVALUATE;
          end
          EVALUATE: begin
            if (!sumcheck_busy && !sumcheck_start) begin
              state <= SEND_ROUND;
              count <= 4'd0;
            end
          end
          SEND_ROUND: begin
            if (load_direct) begin
              count <= count + 4'd1;
              if (count == 4'd2) begin
                state <= TAKE_ROUND;
              end
            end
          end
          TAKE_ROUND: begin
            if (launch) begin
              state <= FOLD_START;
            end
          end
          FOLD_START: begin
            sumcheck_start <= 1'b1;
            sumcheck_pass <= 2'd2;
            state <= FOLD;
          end
          FOLD: begin
            if (!sumcheck_busy && !sumcheck_start) begin
              if (round == layer) begin
                state <= SEND_CLAIM;
                count <= 4'd0;
              end else begin
                round <= round + 3'd1;
                state <= EVALUATE_START;
              end
            end
          end
          SEND_CLAIM: begin
            if (launch) begin
              count <= count + 4'd1;
              if (count == 4'd7) begin
                if (layer == 3'd7) begin
                  state <= SEND_DONE;
                end else begin
                  layer <= layer + 3'd1;
                  state <= TAKE_LINE;
                end
              end
            end
          end
          SEND_DONE: begin
            if (load_direct) begin
              state <= IDLE;
              done_event <= 1'b1;
            end
          end
          // ABORT, the only state left
          default: begin
            if (load_direct) begin
              state <= IDLE;
              error_event <= 1'b1;
              error_code <= code;
            end
          end
        endcase
      end
    end
  end

  // Checks of the launch rules
  logic [7:0] stamp;
  logic [7:0] pipe_stamp [DEPTH];
  logic [AHEAD-1:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= 8'd0;
      granted <= '0;
    end else begin
      stamp <= stamp + 8'd1;
      granted <= {granted[AHEAD-2:0], reserve_valid && reserve_grant};
    end
    pipe_stamp[0] <= stamp + 8'd1;
    for (int age = 1; age < DEPTH; age++) begin
      pipe_stamp[age] <= pipe_stamp[age-1];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (job_valid == granted[AHEAD-1])
        else $error("sequencer: job_valid outside its reserved cycle");
      assert (!(read0_q && read1_qq && slot0_leg1 == slot1_leg1))
        else $error("sequencer: two reads on one leg in one cycle");
      assert (!(write_issue && fold_latency(stamp, pipe_stamp[DEPTH-1]) > 8'd16 && pipe_fold[DEPTH-1]))
        else $error("sequencer: fold read to write-back over 16 cycles");
      for (int age = 1; age < DEPTH; age++) begin
        assert (!(read0_q && pipe_write[age] && pipe_sram[age] == read0_sram_q && pipe_word[age] == read0_word_q))
          else $error("sequencer: SRAM read of a word with a write in flight");
      end
      for (int age = 2; age < DEPTH; age++) begin
        assert (!(read1_qq && pipe_write[age] && pipe_sram[age] == read1_sram_qq && pipe_word[age] == read1_word_qq))
          else $error("sequencer: SRAM read of a word with a write in flight");
      end
    end
  end

  // Cycles from the read command of a fold's first word to its write command, plus one
  // for the write's own macro cycle.
  function automatic logic [7:0] fold_latency(input logic [7:0] now, input logic [7:0] read_cycle);
    return now - read_cycle + 8'd1;
  endfunction

endmodule
