// Transcript hash neighbor, which checks proof beats and answers requests
module transcript_model (
  input  logic         clk,
  input  logic         proof_valid,
  input  logic [127:0] proof_data,
  output logic         proof_ready,
  output logic         challenge_valid,
  output logic [127:0] challenge_data,
  input  logic         challenge_ready
);
  import jamesonite_tb_pkg::*;

  // Settings
  int delay = 32;
  int ready_percent = 100;
  bit ready_hold = 1;
  int gap_percent = 0;
  bit answer_early = 0;
  bit answer_ahead = 0;

  // Expected beats of the segment
  bench_case active_case;
  bit active = 0;
  bit complete = 0;
  int received = 0;
  int mismatches = 0;
  int next_challenge = 0;
  logic [127:0] start_prefix[$];

  // Requests seen
  int layer_beats = 0;
  int round_beats = 0;
  int claim_beats = 0;

  // Challenge beats waiting to be sent, each with its release cycle
  logic [127:0] send_words[$];
  longint send_release[$];
  int challenges_taken = 0;
  bit gamma_taken = 0;

  // Timing of the last beat
  longint cycle = 0;
  longint last_progress_cycle = 0;
  real beat_valid_time = 0.0;
  real last_valid_time = 0.0;
  real last_taken_time = 0.0;

  logic valid_seen = 1'b0;
  logic [127:0] data_seen = '0;
  logic challenge_ready_seen = 1'b0;

  initial begin
    proof_ready = 1'b0;
    challenge_valid = 1'b0;
    challenge_data = '0;
  end

  function automatic void schedule(int count, bit after_start);
    if (after_start) begin
      foreach (start_prefix[index]) begin
        send_words.push_back(start_prefix[index]);
        send_release.push_back(cycle + longint'(delay));
      end
      start_prefix.delete();
    end
    if (active_case == null) return;
    repeat (count) begin
      if (next_challenge < active_case.challenges.size()) begin
        send_words.push_back(active_case.challenges[next_challenge]);
        send_release.push_back(cycle + longint'(delay));
        next_challenge++;
      end
    end
  endfunction

  function automatic void take_beat(logic [127:0] beat);
    last_progress_cycle = cycle;
    last_valid_time = beat_valid_time;
    last_taken_time = $realtime;
    if (!active || complete) begin
      fail($sformatf("unexpected proof beat %h (%s)", beat, proof_name(proof_kind(beat))));
      return;
    end

    if (beat !== active_case.proof[received]) begin
      mismatches++;
      fail($sformatf("%s proof beat %0d: expected %h (%s), seen %h (%s)", active_case.name, received,
                     active_case.proof[received], proof_name(proof_kind(active_case.proof[received])),
                     beat, proof_name(proof_kind(beat))));
    end
    received++;
    if (received == active_case.proof.size()) complete = 1;

    // Requests, from the kinds seen. An early answer goes out at the first beat of its
    // request, and the engine must hold it until it is due. Ahead, every challenge of the
    // segment follows the START at once, in link order.
    case (proof_kind(beat))
      PROOF_START: schedule(answer_ahead ? active_case.challenges.size() : 3, 1);
      PROOF_ROOT: begin
        if (answer_early && received == 2) schedule(2, 0);
      end
      PROOF_LAYER: begin
        layer_beats++;
        if (!answer_early && layer_beats == 8) schedule(2, 0);
      end
      PROOF_ROUND: begin
        round_beats++;
        if (round_beats % 3 == (answer_early ? 1 : 0)) schedule(1, 0);
      end
      PROOF_CLAIM: begin
        claim_beats++;
        if (answer_early ? claim_beats % 8 == 1 && claim_beats / 8 < 6
                         : claim_beats % 8 == 0 && claim_beats / 8 < 7)
          schedule(2, 0);
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk) begin
    bit challenge_sent;
    cycle++;

    // Beats at the edge just passed
    if (valid_seen && proof_ready) take_beat(data_seen);
    challenge_sent = challenge_valid && challenge_ready_seen;
    if (challenge_sent) begin
      if (active_case != null) begin
        if (active_case.challenges.size() > 2) begin
          if (send_words[0] === active_case.challenges[2]) gamma_taken = 1;
        end
      end
      void'(send_words.pop_front());
      void'(send_release.pop_front());
      challenges_taken++;
    end

    // Proof link for the next edge
    if (proof_valid && (!valid_seen || (valid_seen && proof_ready))) beat_valid_time = $realtime;
    valid_seen = proof_valid;
    data_seen = proof_data;
    proof_ready = !ready_hold && chance(ready_percent);

    // Challenge link for the next edge
    challenge_ready_seen = challenge_ready;
    if (challenge_sent || !challenge_valid) begin
      if (send_words.size() > 0 && send_release[0] <= cycle && !chance(gap_percent)) begin
        challenge_valid = 1'b1;
        challenge_data = send_words[0];
      end else begin
        challenge_valid = 1'b0;
        challenge_data = random_word();
      end
    end
  end

  function automatic void begin_segment(bench_case segment_case);
    active_case = segment_case;
    active = 1;
    complete = 0;
    received = 0;
    mismatches = 0;
    next_challenge = 0;
    layer_beats = 0;
    round_beats = 0;
    claim_beats = 0;
    gamma_taken = 0;
    last_progress_cycle = cycle;
  endfunction

  // The engine was reset: no further beat of this segment may come, and every challenge
  // beat not yet sent follows at once as a stale flood
  function automatic void abandon();
    active = 0;
    if (active_case != null) begin
      while (next_challenge < active_case.challenges.size()) begin
        send_words.push_back(active_case.challenges[next_challenge]);
        send_release.push_back(cycle);
        next_challenge++;
      end
    end
  endfunction

  function automatic void end_segment();
    active = 0;
  endfunction

  function automatic void inject(logic [127:0] word);
    send_words.push_back(word);
    send_release.push_back(cycle);
  endfunction

  function automatic void add_start_prefix(logic [127:0] word);
    start_prefix.push_back(word);
  endfunction

  // Cycles until the last queued beat is released
  function automatic int pending_cycles();
    longint latest = cycle;
    foreach (send_release[index]) if (send_release[index] > latest) latest = send_release[index];
    return int'(latest - cycle);
  endfunction

  function automatic int queued();
    return send_words.size();
  endfunction

endmodule
