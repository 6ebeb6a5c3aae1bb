// Self-checking testbench of the engine, seen only at its ports
module jamesonite_tb;
  import jamesonite_tb_pkg::*;

  // Clocks and resets
  real clk_period = 0.938;
  real ring_period = 5.0;
  real ring_phase = 1.37;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n;
  longint cycle = 0;

  // Links
  logic tuple_valid;
  logic tuple_ready;
  logic [127:0] tuple_data;
  logic challenge_valid;
  logic challenge_ready;
  logic [127:0] challenge_data;
  logic proof_valid;
  logic proof_ready;
  logic [127:0] proof_data;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [3:0] node_id = 4'd5;
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  // Run settings
  string test = "workload";
  string cases_folder = "tests/cases";
  int unsigned seed = 1;
  real watchdog_ns = 500000.0;

  // Engine, from CAPABILITY
  int lanes = 0;
  string revision = "base";

  // START write of the running segment, and the tuples sent before it
  real start_inject_time = 0.0;
  real start_response_time = 0.0;
  int tuples_before_start = 0;

  jamesonite dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .tuple_valid     (tuple_valid),
    .tuple_ready     (tuple_ready),
    .tuple_data      (tuple_data),
    .challenge_valid (challenge_valid),
    .challenge_ready (challenge_ready),
    .challenge_data  (challenge_data),
    .proof_valid     (proof_valid),
    .proof_ready     (proof_ready),
    .proof_data      (proof_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_node_id    (node_id),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (node_id),
    .core_rst_n     (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tuple_source u_tuples (
    .clk         (clk),
    .tuple_valid (tuple_valid),
    .tuple_data  (tuple_data),
    .tuple_ready (tuple_ready)
  );

  transcript_model u_transcript (
    .clk             (clk),
    .proof_valid     (proof_valid),
    .proof_data      (proof_data),
    .proof_ready     (proof_ready),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .challenge_ready (challenge_ready)
  );

  link_checker #(.NAME("tuple link"), .ENGINE_SENDS(0)) u_tuple_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .valid     (tuple_valid),
    .ready     (tuple_ready),
    .data      (tuple_data)
  );

  link_checker #(.NAME("challenge link"), .ENGINE_SENDS(0)) u_challenge_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .valid     (challenge_valid),
    .ready     (challenge_ready),
    .data      (challenge_data)
  );

  link_checker #(.NAME("proof link"), .ENGINE_SENDS(1)) u_proof_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .valid     (proof_valid),
    .ready     (proof_ready),
    .data      (proof_data)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk) cycle++;

  // tuple_ready stays low from the start until alpha and gamma have arrived
  bit ingest_closed = 0;

  always @(negedge clk) begin
    if (ingest_closed && (u_transcript.gamma_taken || !rst_n)) ingest_closed = 0;
    if (ingest_closed && tuple_ready) begin
      fail("tuple_ready high before GAMMA was taken");
      ingest_closed = 0;
    end
  end

  // Test sequences. They sit in a class so that the simulator compiles each of them once
  // instead of expanding them at every call.
  class bench_sequences;

    // Time helpers
    task wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_ring_cycles(input int count);
      repeat (count) @(negedge ring_clk);
    endtask

    function real cycles_between(real from_time, real to_time);
      return (to_time - from_time) / clk_period;
    endfunction

    function real clock_edge_distance(real at_time);
      real half = clk_period / 2.0;
      real phase = at_time - $floor(at_time / half) * half;
      return phase < half - phase ? phase : half - phase;
    endfunction

    // Core reset pulse starting now. Both of its edges are moved clear of clk edges, since a
    // zero-delay simulation would otherwise race the synchronizer.
    task pulse_core_reset(input real length_ns);
      real shift = 0.0;
      while ((clock_edge_distance($realtime + shift) < 0.06
              || clock_edge_distance($realtime + shift + length_ns) < 0.06) && shift < clk_period)
        shift += 0.02;
      #(shift);
      rst_n = 1'b0;
      #(length_ns);
      rst_n = 1'b1;
    endtask

    // Register access helpers
    task read_register(input logic [7:0] address, output logic [31:0] data);
      u_ring.read(address, data);
    endtask

    task write_register(input logic [7:0] address, input logic [31:0] data);
      u_ring.write(address, data);
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      read_register(address, data);
      check(data === expected, $sformatf("%s: register %02h reads %h, expected %h", what, address, data,
                                         expected));
    endtask

    task clear_status();
      write_register(REG_STATUS, 32'h0000_000e);
    endtask

    // Waits for the engine to get as far as a count of tuples taken, proof beats or round
    // beats, or for proof_valid
    task wait_progress(input string what, input int count);
      longint limit = cycle + 60000;
      forever begin
        if (what == "tuples" && u_tuples.taken_counted - tuples_before_start >= count) break;
        if (what == "beats" && u_transcript.received >= count) break;
        if (what == "rounds" && u_transcript.round_beats >= count) break;
        if (what == "proof_valid" && proof_valid) break;
        if (cycle > limit) fatal($sformatf("engine did not reach %0d %s in 60000 cycles", count, what));
        @(negedge clk);
      end
    endtask

    // Waits for the engine to leave busy, then returns STATUS
    task idle_status(output logic [31:0] status);
      int reads = 0;
      read_register(REG_STATUS, status);
      while (status[STATUS_BUSY] && reads < 50) begin
        wait_ring_cycles(4);
        read_register(REG_STATUS, status);
        reads++;
      end
      if (status[STATUS_BUSY]) fail("STATUS.busy still set long after the last beat");
    endtask

    // Vectors
    function bench_case case_named(string name);
      bench_case loaded = load_case(cases_folder, name, revision);
      if (loaded == null) fatal($sformatf("case %s could not be loaded", name));
      return loaded;
    endfunction

    // Segment steps
    task start_segment(input bench_case segment_case, input bit push_tuples = 1);
      logic [31:0] status;

      u_transcript.begin_segment(segment_case);
      write_register(REG_START, segment_case.start);
      start_inject_time = u_ring.inject_time;
      start_response_time = u_ring.response_time;
      tuples_before_start = u_tuples.taken_counted;
      ingest_closed = segment_case.error_code == 0 && !u_transcript.gamma_taken;
      if (push_tuples) foreach (segment_case.tuples[index]) u_tuples.push(segment_case.tuples[index], 1);

      // The START response comes only once the engine has left idle
      read_register(REG_STATUS, status);
      if (u_transcript.received < segment_case.proof.size() - 1)
        check(status[STATUS_BUSY], $sformatf("%s: STATUS %h right after the START response", segment_case.name,
                                             status));
    endtask

    task wait_segment_end(input bench_case segment_case);
      longint begin_cycle = u_transcript.cycle;
      while (!u_transcript.complete) begin
        @(negedge clk);
        if (u_transcript.cycle - u_transcript.last_progress_cycle > 25000)
          fatal($sformatf("%s: no proof beat for 25000 cycles after beat %0d of %0d", segment_case.name,
                          u_transcript.received, segment_case.proof.size()));
        if (u_transcript.cycle - begin_cycle > 200000)
          fatal($sformatf("%s: segment not finished after 200000 cycles", segment_case.name));
      end
      check(u_transcript.mismatches == 0, $sformatf("%s: %0d proof beats received, %0d differ from the model",
                                                    segment_case.name, u_transcript.received,
                                                    u_transcript.mismatches));
    endtask

    // Stale beats must leave at one a cycle while no segment runs. A negative budget leaves
    // that link out.
    task wait_drained(input string what, input int tuple_budget, input int challenge_budget);
      longint begin_cycle = cycle;
      int tuples_before = u_tuples.taken;
      int challenges_before = u_transcript.challenges_taken;
      int tuple_gap = u_tuples.gap_percent;
      int challenge_gap = u_transcript.gap_percent;

      u_tuples.gap_percent = 0;
      u_transcript.gap_percent = 0;
      while ((tuple_budget >= 0 && u_tuples.queued() > 0 && cycle - begin_cycle <= tuple_budget)
             || (challenge_budget >= 0 && u_transcript.queued() > 0 && cycle - begin_cycle <= challenge_budget))
        @(negedge clk);
      check((tuple_budget < 0 || u_tuples.queued() == 0) && (challenge_budget < 0 || u_transcript.queued() == 0),
            $sformatf("%s: %0d tuples and %0d challenge beats accepted and dropped in %0d cycles", what,
                      u_tuples.taken - tuples_before, u_transcript.challenges_taken - challenges_before,
                      cycle - begin_cycle));
      u_tuples.gap_percent = tuple_gap;
      u_transcript.gap_percent = challenge_gap;
    endtask

    // Registers after a segment that ended with DONE
    task check_done_registers(input bench_case segment_case, input logic [31:0] extra_status = 0);
      logic [31:0] status;
      logic [31:0] cycles;
      logic [31:0] cycles_again;
      real lowest;
      real highest;

      idle_status(status);
      check(status === (32'h2 | extra_status), $sformatf("%s: STATUS %h after DONE, expected %h",
                                                         segment_case.name, status, 32'h2 | extra_status));
      expect_register(REG_SEGMENT, {8'd0, segment_case.start[23:0]}, {segment_case.name, " SEGMENT"});
      expect_register(REG_TUPLES, 32'd1024, {segment_case.name, " TUPLES"});

      // CYCLES runs from the START write to the DONE beat
      read_register(REG_CYCLES, cycles);
      lowest = cycles_between(start_response_time, u_transcript.last_valid_time) - 4.0;
      highest = cycles_between(start_inject_time, u_transcript.last_taken_time) + 4.0;
      check(real'(cycles) >= lowest && real'(cycles) <= highest,
            $sformatf("%s: CYCLES %0d, bench sees %0.0f to %0.0f", segment_case.name, cycles, lowest, highest));
      read_register(REG_CYCLES, cycles_again);
      check(cycles_again == cycles, $sformatf("%s: CYCLES holds %0d after DONE", segment_case.name, cycles_again));
    endtask

    // Registers after a segment that ended with ABORT
    task check_error_registers(input bench_case segment_case);
      logic [31:0] status;
      logic [31:0] expected = {24'd0, 4'(segment_case.error_code), 4'b0100};

      idle_status(status);
      check(status === expected, $sformatf("%s: STATUS %h after ABORT, expected %h (error code %0d)",
                                           segment_case.name, status, expected, segment_case.error_code));
      expect_register(REG_SEGMENT, {8'd0, segment_case.start[23:0]}, {segment_case.name, " SEGMENT"});
      expect_register(REG_TUPLES, 32'(segment_case.expected_tuples()), {segment_case.name, " TUPLES"});
      write_register(REG_STATUS, 32'h0000_0004);
      expect_register(REG_STATUS, 32'd0, {segment_case.name, ": clearing STATUS.error clears the code"});
    endtask

    // Full segment, from the START write to the register checks
    task run_segment(input bench_case segment_case);
      clear_status();
      start_segment(segment_case);
      wait_segment_end(segment_case);
      u_transcript.end_segment();
      if (segment_case.error_code == 0) begin
        check_done_registers(segment_case);
      end else begin
        check_error_registers(segment_case);
        wait_drained({segment_case.name, " after ABORT"}, u_tuples.queued() + 64, 64);
      end
    endtask

    // Reads TUPLES, CYCLES and STATUS while a segment runs
    task watch_registers(input bench_case segment_case);
      logic [31:0] value;
      logic [31:0] last_tuples = 0;
      logic [31:0] last_cycles = 0;
      int reads = 0;
      int counted_before;
      int beats_before;
      real asked;
      real lowest;
      real highest;

      forever begin
        if (u_transcript.complete) begin
          pass($sformatf("%s: %0d rounds of TUPLES, CYCLES and STATUS reads during the segment",
                         segment_case.name, reads));
          break;
        end
        counted_before = u_tuples.taken_counted - tuples_before_start;
        read_register(REG_TUPLES, value);
        if (value < last_tuples || value > u_tuples.taken_counted - tuples_before_start
            || value + 16 < counted_before)
          fail($sformatf("TUPLES read %0d during the segment (last %0d, sent %0d to %0d)", value, last_tuples,
                         counted_before, u_tuples.taken_counted - tuples_before_start));
        last_tuples = value;

        read_register(REG_CYCLES, value);
        asked = u_ring.inject_time;
        if (u_transcript.complete && u_transcript.last_valid_time < asked) asked = u_transcript.last_valid_time;
        lowest = cycles_between(start_response_time, asked) - 4.0;
        highest = cycles_between(start_inject_time, u_ring.response_time) + 4.0;
        if (value < last_cycles || real'(value) > highest || real'(value) < lowest)
          fail($sformatf("CYCLES read %0d during the segment (last %0d, bench sees %0.0f to %0.0f)", value,
                         last_cycles, lowest, highest));
        last_cycles = value;

        beats_before = u_transcript.received;
        read_register(REG_STATUS, value);
        if (u_transcript.received < segment_case.proof.size() - 1 && !value[STATUS_BUSY])
          fail($sformatf("STATUS %h during the segment, after beat %0d", value, beats_before));
        reads++;
        wait_ring_cycles(int'(random_below(40)));
      end
    endtask

    // Runs
    task run_workload();
      bench_case workload = case_named("workload");
      logic [31:0] cycles;
      logic [31:0] capability;

      u_transcript.delay = 32;
      run_segment(workload);
      read_register(REG_CYCLES, cycles);
      read_register(REG_CAPABILITY, capability);
      $display("FIGURE segment_cycles %0d", cycles);
      $display("FIGURE mul_lanes %0d", capability[3:0]);
      check(capability[3:0] != 0 && cycles * capability[3:0] <= 120000,
            $sformatf("segment of %0d cycles at %0d lanes within 120000 / P", cycles, capability[3:0]));
    endtask

    task run_stress();
      bench_case workload = case_named("workload");

      u_transcript.delay = 0;
      u_transcript.ready_percent = 55;
      u_transcript.gap_percent = 30;
      u_tuples.gap_percent = 30;
      u_ring.traffic_percent = 60;
      clear_status();
      start_segment(workload);
      fork
        watch_registers(workload);
        wait_segment_end(workload);
      join
      u_transcript.end_segment();
      check_done_registers(workload);
    endtask

    task run_back_to_back();
      bench_case workload = case_named("workload");
      bench_case edges = case_named("edges");
      bench_case second = case_named("second");
      logic [31:0] status;
      int tail;

      u_transcript.delay = 32;
      u_transcript.ready_percent = 85;
      clear_status();
      start_segment(workload);
      wait_segment_end(workload);

      // Edge values, started in the ring cycle after DONE is taken
      start_segment(edges);
      read_register(REG_STATUS, status);
      check(status === 32'h3, $sformatf("STATUS %h early in the edges segment (busy and done of workload)",
                                        status));
      expect_register(REG_SEGMENT, {8'd0, edges.start[23:0]}, "SEGMENT of the edges segment");
      write_register(REG_STATUS, 32'h2);
      wait_segment_end(edges);

      // Third START in the ring cycle after DONE is taken
      start_segment(second);
      read_register(REG_STATUS, status);
      check(status === 32'h3, $sformatf("STATUS %h early in the third segment (busy and done of edges)",
                                        status));
      expect_register(REG_SEGMENT, {8'd0, second.start[23:0]}, "SEGMENT of the third segment");
      write_register(REG_STATUS, 32'h2);

      // STATUS writes that clear only start_ignored, around the last DONE
      tail = second.proof.size() - 20;
      fork
        watch_registers(second);
        begin
          wait_progress("beats", tail);
          while (!u_transcript.complete) write_register(REG_STATUS, 32'h8);
        end
        wait_segment_end(second);
      join
      u_transcript.end_segment();
      check_done_registers(second);
    endtask

    // Core reset in the middle of a workload segment, then a stale flood and a clean segment
    task reset_and_recover(input bench_case old_case, input bench_case clean, input string what);
      logic [31:0] status;
      real released;

      u_transcript.abandon();
      u_tuples.mark_stale();
      foreach (old_case.tuples[index]) u_tuples.push(old_case.tuples[index], 0);
      pulse_core_reset(30.0);
      released = $realtime;
      u_transcript.ready_hold = 0;

      // Access in the first ring cycle after the reset; busy only while the core is in reset
      read_register(REG_STATUS, status);
      check(u_ring.first_inject_time - released <= ring_period,
            $sformatf("%s: access sent %0.2f ns after rst_n rose", what, u_ring.first_inject_time - released));
      check(status === 32'd0, $sformatf("%s: STATUS %h right after rst_n (%0d busy responses)", what, status,
                                        u_ring.busy_count));
      expect_register(REG_SCRATCH, 32'd0, {what, ": SCRATCH cleared by rst_n"});
      wait_drained({what, ": stale flood"}, u_tuples.queued() + 64,
                   u_transcript.queued() + u_transcript.pending_cycles() + 64);
      u_transcript.delay = 32;
      run_segment(clean);
    endtask

    task run_core_reset();
      bench_case workload = case_named("workload");
      bench_case second = case_named("second");

      u_transcript.delay = 32;
      u_transcript.ready_percent = 80;
      u_tuples.gap_percent = 10;

      // After tuple 600
      write_register(REG_SCRATCH, 32'h1234_5678);
      clear_status();
      start_segment(workload);
      wait_progress("tuples", 600);
      reset_and_recover(workload, second, "rst_n after tuple 600");

      // Round challenge pending
      write_register(REG_SCRATCH, 32'h8765_4321);
      clear_status();
      u_transcript.delay = 300;
      start_segment(workload);
      wait_progress("rounds", 3);
      wait_cycles(40);
      check(u_transcript.queued() > 0 && !challenge_valid, "round challenge pending when rst_n falls");
      reset_and_recover(workload, second, "rst_n with a round challenge pending");

      // Proof beat held against proof_ready low
      write_register(REG_SCRATCH, 32'h0f0f_f0f0);
      clear_status();
      start_segment(workload);
      wait_progress("beats", 20);
      u_transcript.ready_hold = 1;
      wait_progress("proof_valid", 1);
      wait_cycles(16);
      check(proof_valid, "proof beat held against proof_ready low when rst_n falls");
      u_transcript.abandon();
      fork
        begin
          wait (!rst_n);
          wait_cycles(8);
          u_transcript.ready_hold = 0;
          u_transcript.ready_percent = 100;
        end
      join_none
      reset_and_recover(workload, second, "rst_n with proof_valid held");
    endtask

    task run_ring_reset();
      bench_case workload = case_named("workload");
      logic [31:0] data;
      int outcome;
      bit finished;

      u_transcript.delay = 32;
      u_tuples.gap_percent = 10;
      clear_status();
      start_segment(workload);

      // During ingest, with a STATUS read in flight
      wait_progress("tuples", 300);
      finished = 0;
      fork
        begin
          u_ring.access(RING_READ, REG_STATUS, 32'd0, data, outcome);
          finished = 1;
        end
      join_none
      wait (u_ring.state == ACCESS_WAITING);
      wait_ring_cycles(1);
      u_ring.reset_cycles_left = 4;
      wait (finished);
      check(outcome == OUTCOME_ABANDONED, $sformatf("ring reset abandons the STATUS read in flight (outcome %0d)",
                                                    outcome));
      read_register(REG_SEGMENT, data);
      check(u_ring.inject_time == u_ring.release_time && u_ring.busy_count == 0,
            "access in the first ring cycle after ring_rst_n taken without busy");
      check(data === {8'd0, workload.start[23:0]}, $sformatf("SEGMENT %h after the ring reset", data));

      // During the sumcheck, with a SCRATCH write in flight
      write_register(REG_SCRATCH, 32'h1111_1111);
      wait_progress("beats", 30);
      finished = 0;
      fork
        begin
          u_ring.access(RING_WRITE, REG_SCRATCH, 32'h2222_2222, data, outcome);
          finished = 1;
        end
      join_none
      wait (u_ring.state == ACCESS_WAITING);
      wait_ring_cycles(2);
      u_ring.reset_cycles_left = 4;
      wait (finished);
      read_register(REG_SCRATCH, data);
      check(u_ring.inject_time == u_ring.release_time && u_ring.busy_count == 0,
            "access in the first ring cycle after ring_rst_n taken without busy");
      check(data === 32'h1111_1111 || data === 32'h2222_2222,
            $sformatf("SCRATCH %h after a ring reset during its write (outcome %0d)", data, outcome));

      // Heavy traffic only
      wait_progress("beats", 90);
      u_ring.traffic_percent = 80;
      u_ring.reset_cycles_left = 4;
      wait_ring_cycles(8);
      expect_register(REG_SEGMENT, {8'd0, workload.start[23:0]}, "SEGMENT after a ring reset in traffic");
      u_ring.traffic_percent = 40;

      wait_segment_end(workload);
      u_transcript.end_segment();
      check_done_registers(workload);
    endtask

    // One access with a reset placed a given time after the node took the request
    task access_with_reset(input logic [2:0] opcode, input real core_offset, input int ring_offset,
                                     input bit core, input bit ring, output int outcome,
                                     output logic [31:0] data);
      bit finished = 0;
      real taken_time;

      u_ring.retry_busy = 0;
      fork
        begin
          u_ring.access(opcode, REG_SCRATCH, 32'hb0b0_0000 | 32'(ring_offset), data, outcome);
          finished = 1;
        end
      join_none
      wait (u_ring.state == ACCESS_IN_SLOT);
      taken_time = u_ring.inject_time + ring_period / 2.0;
      if (ring) begin
        wait_ring_cycles(ring_offset);
        u_ring.reset_cycles_left = 4;
        if (core) begin
          @(negedge ring_clk);
          pulse_core_reset(20.0);
        end
      end else begin
        #(taken_time + core_offset - $realtime);
        pulse_core_reset(20.0);
      end
      wait (finished);
      u_ring.retry_busy = 1;

      // A ring reset alone returns while it lasts, so that the next access goes out in its first
      // ring cycle after it
      if (ring && !core) wait (!ring_rst_n);
      else wait (rst_n && ring_rst_n);
    endtask

    task run_reset_crossing();
      bench_case second = case_named("second");
      logic [31:0] data;
      logic [31:0] scratch;
      int outcome;
      int crossing_cycles;
      int crossing_ring_cycles;
      int counts[4];
      int failures_before;
      real released;

      // Engine out of the minimum resets, taking stale beats at once
      expect_register(REG_STATUS, 32'd0, "STATUS after both resets at minimum length from a random state");
      expect_register(REG_SCRATCH, 32'd0, "SCRATCH after both resets at minimum length");
      repeat (64) u_tuples.push(random_word(), 0);
      repeat (16) u_transcript.inject(random_word());
      wait_drained("stale beats after power-up", 64 + 32, 16 + 32);

      // rst_n alone at minimum length in mid-traffic, then an access in the first ring cycle
      repeat (256) u_tuples.push(random_word(), 0);
      wait_cycles(40);
      pulse_core_reset(20.0);
      released = $realtime;
      read_register(REG_SCRATCH, data);
      check(data === 32'd0 && u_ring.first_inject_time - released <= ring_period,
            $sformatf("access in the first ring cycle after rst_n at minimum length reads SCRATCH %h (%0d busy)",
                      data, u_ring.busy_count));
      wait_drained("stale tuples across rst_n", 256 + 64, 64);

      // ring_rst_n alone at minimum length
      u_ring.reset_cycles_left = 4;
      wait (!ring_rst_n);
      read_register(REG_CAPABILITY, data);
      check(u_ring.inject_time == u_ring.release_time && u_ring.busy_count == 0,
            "access in the first ring cycle after ring_rst_n at minimum length");

      // Length of one crossing
      write_register(REG_SCRATCH, 32'h5a5a_5a5a);
      crossing_cycles = int'($ceil(cycles_between(u_ring.inject_time, u_ring.response_time)));
      crossing_ring_cycles = int'($ceil((u_ring.response_time - u_ring.inject_time) / ring_period));
      note($sformatf("SCRATCH write crosses in %0d core cycles, %0d ring cycles", crossing_cycles,
                     crossing_ring_cycles));

      // rst_n in each core cycle of a write and of a read. The write must not be performed
      // after the reset, and a read must return the value from before it.
      for (int kind = 0; kind < 2; kind++) begin
        bit is_write = kind == 0;
        foreach (counts[index]) counts[index] = 0;
        failures_before = failures;
        for (int offset = -1; offset <= crossing_cycles + 2; offset++) begin
          logic [31:0] held = 32'ha0a0_0000 | 32'(offset + 1);
          write_register(REG_SCRATCH, held);
          access_with_reset(is_write ? RING_WRITE : RING_READ, clk_period * (real'(offset) + 0.3), 0, 1, 0,
                            outcome, data);
          counts[outcome]++;
          wait_ring_cycles(8);
          read_register(REG_SCRATCH, scratch);
          if (outcome > OUTCOME_BUSY || scratch !== 32'd0
              || (!is_write && outcome == OUTCOME_RESPONSE && data !== held))
            fail($sformatf("rst_n %0d cycles into a SCRATCH %s: outcome %0d, data %h, SCRATCH %h afterwards",
                           offset, choose(is_write, "write", "read"), outcome, data, scratch));
        end
        check(failures == failures_before,
              $sformatf("rst_n in each of %0d core cycles of a SCRATCH %s: %0d responses, %0d busy",
                        crossing_cycles + 4, choose(is_write, "write, performed at most once", "read"),
                        counts[OUTCOME_RESPONSE], counts[OUTCOME_BUSY]));
      end

      // ring_rst_n, alone and with rst_n, in each ring cycle of a write and of a read. Alone,
      // it leaves SCRATCH with the old or the new value, and the next access goes out in the
      // first ring cycle after it without busy.
      for (int kind = 0; kind < 4; kind++) begin
        bit with_core = kind >= 2;
        bit is_write = kind % 2 == 0;
        foreach (counts[index]) counts[index] = 0;
        failures_before = failures;
        for (int offset = 0; offset <= crossing_ring_cycles + 1; offset++) begin
          logic [31:0] held = 32'hc0c0_0000 | 32'(offset);
          logic [31:0] written = 32'hb0b0_0000 | 32'(offset);
          bit good;
          write_register(REG_SCRATCH, held);
          access_with_reset(is_write ? RING_WRITE : RING_READ, 0.0, offset, with_core, 1, outcome, data);
          counts[outcome]++;
          if (with_core) wait_ring_cycles(8);
          read_register(REG_SCRATCH, scratch);
          if (with_core) begin
            good = outcome != OUTCOME_TIMEOUT && scratch === 32'd0;
          end else if (is_write) begin
            good = (outcome == OUTCOME_RESPONSE && scratch === written)
                   || (outcome == OUTCOME_ABANDONED && (scratch === written || scratch === held));
          end else begin
            good = (outcome == OUTCOME_RESPONSE && data === held && scratch === held)
                   || (outcome == OUTCOME_ABANDONED && scratch === held);
          end
          if (!with_core && u_ring.first_inject_time != u_ring.release_time) good = 0;
          if (!good)
            fail($sformatf("%s %0d ring cycles into a SCRATCH %s: outcome %0d, data %h, SCRATCH %h",
                           choose(with_core, "both resets", "ring_rst_n"), offset, choose(is_write, "write", "read"),
                           outcome, data, scratch));
        end
        check(failures == failures_before,
              $sformatf("%s in each of %0d ring cycles of a SCRATCH %s: %0d responses, %0d abandoned or busy",
                        choose(with_core, "rst_n with ring_rst_n", "ring_rst_n"), crossing_ring_cycles + 2,
                        choose(is_write, "write", "read"), counts[OUTCOME_RESPONSE],
                        counts[OUTCOME_ABANDONED] + counts[OUTCOME_BUSY]));
      end

      u_transcript.delay = 16;
      run_segment(second);
    endtask

    task run_lambda_errors();
      bench_case second = case_named("second");

      u_transcript.delay = 20;
      run_segment(case_named("lambda_zero"));
      run_segment(second);
      run_segment(case_named("lambda_early"));
      run_segment(second);
    endtask

    task run_ingest_errors();
      bench_case second = case_named("second");
      bench_case workload = case_named("workload");
      logic [31:0] status;

      u_transcript.delay = 20;
      u_tuples.gap_percent = 5;
      run_segment(case_named("set_overflow"));
      run_segment(second);
      run_segment(case_named("non_canonical"));

      // START while a segment runs
      clear_status();
      start_segment(second);
      wait_progress("beats", 20);
      write_register(REG_START, workload.start);
      read_register(REG_STATUS, status);
      check(status === 32'h9, $sformatf("STATUS %h after a START write while a segment runs", status));
      expect_register(REG_SEGMENT, {8'd0, second.start[23:0]}, "SEGMENT unchanged by the ignored START");
      wait_segment_end(second);
      u_transcript.end_segment();
      check_done_registers(second, 32'h8);
      write_register(REG_STATUS, 32'h8);
      expect_register(REG_STATUS, 32'h2, "STATUS after clearing start_ignored alone");
    endtask

    task run_stale();
      bench_case workload = case_named("workload");
      bench_case second = case_named("second");
      bench_case earlier = second.with_epoch(8'h01);
      bench_case retry = second.with_epoch(8'h03);
      logic [127:0] word;
      int position;

      u_transcript.delay = 24;
      u_tuples.gap_percent = 10;
      u_transcript.ready_percent = 90;

      // Stale tuples and challenges with no segment running
      for (int index = 0; index < 200; index++) begin
        u_tuples.push(index % 2 == 0 ? workload.tuples[index] : earlier.tuples[index], 0);
      end
      foreach (workload.challenges[index]) u_transcript.inject(workload.challenges[index]);
      u_transcript.inject(earlier.challenges[0]);
      wait_drained("stale beats before the segment", 200 + 64, 64);

      // Attempt that rst_n ends with tuples still queued
      clear_status();
      start_segment(second);
      wait_progress("tuples", 400);
      u_tuples.paused = 1;
      u_transcript.abandon();
      u_tuples.mark_stale();
      pulse_core_reset(30.0);
      wait_drained("challenges of the abandoned attempt", -1, 64);

      // Retry with a new epoch: stale challenges ahead of its ECHO, stale tuples among its own
      word = retry.challenges[0];
      u_transcript.add_start_prefix(earlier.challenges[0]);
      u_transcript.add_start_prefix({word[127:125], ~word[124], word[123:0]});
      u_transcript.add_start_prefix(second.challenges[0]);
      u_transcript.add_start_prefix(workload.challenges[1]);
      u_transcript.add_start_prefix({3'd7, word[124], word[123:0]});
      u_transcript.add_start_prefix({CHALLENGE_ALPHA, word[124], 31'h7fffffff, 93'd5});
      u_transcript.add_start_prefix({3'd0, 125'd0});
      clear_status();
      start_segment(retry, 0);
      position = 0;
      foreach (retry.tuples[index]) begin
        u_tuples.push(retry.tuples[index], 1);
        if (index % 5 == 2) begin
          word = position % 2 == 0 ? workload.tuples[position] : earlier.tuples[position];
          if (position % 7 == 3) word[95:93] = 3'd6;
          if (position % 11 == 5) word[61:31] = MODULUS;
          u_tuples.push(word, 0);
          position++;
        end
      end
      u_tuples.paused = 0;
      wait_segment_end(retry);
      u_transcript.end_segment();
      check_done_registers(retry);
    endtask

    task run_protocol_errors();
      bench_case second = case_named("second");
      bench_case faulty;
      logic [127:0] word;
      int position;

      u_transcript.delay = 8;

      // Ingest errors. Tuples ahead of the faulty one carry p - 1, which is canonical.
      faulty = second.with_early_error("set field 5 in tuple 50", ERROR_SET_TAG);
      for (int index = 0; index < 30; index++) faulty.tuples[index][31 * (index % 3) +: 31] = MODULUS - 31'd1;
      faulty.tuples[50][95:93] = 3'd5;
      run_segment(faulty);

      faulty = second.with_early_error("set field 7 in tuple 70", ERROR_SET_TAG);
      faulty.tuples[70][95:93] = 3'd7;
      run_segment(faulty);

      faulty = second.with_early_error("address equal to p in tuple 70", ERROR_NON_CANONICAL);
      faulty.tuples[70][30:0] = MODULUS;
      run_segment(faulty);

      faulty = second.with_early_error("timestamp equal to p in tuple 70", ERROR_NON_CANONICAL);
      faulty.tuples[70][92:62] = MODULUS;
      run_segment(faulty);

      // A final tuple sent twice makes a 257th of its set near the end of ingest
      faulty = second.with_early_error("257th final tuple", ERROR_SET_FULL);
      position = 0;
      while (faulty.tuples[position][95:93] != 3'd3) position++;
      faulty.tuples.insert(400, faulty.tuples[position]);
      run_segment(faulty);

      // Challenge errors. ALPHA with every coordinate p - 1 must be taken.
      faulty = second.with_early_error("ALPHA with a coordinate equal to p", ERROR_NON_CANONICAL);
      faulty.challenges[1][92:62] = MODULUS;
      run_segment(faulty);

      faulty = second.with_early_error("GAMMA with a coordinate equal to p", ERROR_NON_CANONICAL);
      faulty.challenges[2][30:0] = MODULUS;
      run_segment(faulty);

      faulty = second.with_early_error("ALPHA with coordinate 3 equal to p", ERROR_NON_CANONICAL);
      faulty.challenges[1][123:93] = MODULUS;
      run_segment(faulty);

      faulty = second.with_early_error("GAMMA with coordinate 1 equal to p", ERROR_NON_CANONICAL);
      faulty.challenges[2][61:31] = MODULUS;
      run_segment(faulty);

      // Challenges after the trees. Only one coordinate is changed, so the LAMBDA is not
      // zero as well.
      faulty = second.with_challenge_error("LAMBDA with coordinate 3 equal to p", 4, ERROR_NON_CANONICAL);
      faulty.challenges[4][123:93] = MODULUS;
      run_segment(faulty);

      faulty = second.with_challenge_error("round challenge 2 of layer 3 with coordinate 1 equal to p", 13,
                                           ERROR_NON_CANONICAL);
      faulty.challenges[13][61:31] = MODULUS;
      run_segment(faulty);

      faulty = second.with_early_error("GAMMA with the wrong segment bit", ERROR_KIND);
      faulty.challenges[1][123:0] = {4{MODULUS - 31'd1}};
      faulty.challenges[2][124] = ~faulty.challenges[2][124];
      run_segment(faulty);

      faulty = second.with_early_error("kind 0 where GAMMA is due", ERROR_KIND);
      faulty.challenges[1][123:0] = '0;
      faulty.challenges[2][127:125] = 3'd0;
      run_segment(faulty);

      faulty = second.with_early_error("GAMMA where ALPHA is due", ERROR_KIND);
      word = faulty.challenges[1];
      faulty.challenges[1] = faulty.challenges[2];
      faulty.challenges[2] = word;
      run_segment(faulty);

      u_transcript.delay = 32;
      run_segment(second);
    endtask

    task run_early_answers();
      bench_case workload = case_named("workload");
      bench_case second = case_named("second");

      u_transcript.answer_early = 1;
      u_transcript.delay = 0;
      u_transcript.ready_percent = 70;
      u_tuples.gap_percent = 20;
      run_segment(workload);

      // Every challenge queued right behind the ECHO
      u_transcript.answer_early = 0;
      u_transcript.answer_ahead = 1;
      run_segment(second);
    endtask

    task run_registers();
      logic [31:0] original;
      logic [31:0] pattern;
      logic [7:0] address;

      // Read-only registers ignore writes
      for (int index = 0; index < 4; index++) begin
        address = index == 0 ? REG_CAPABILITY : index == 1 ? REG_SEGMENT : index == 2 ? REG_CYCLES : REG_TUPLES;
        read_register(address, original);
        write_register(address, ~original);
        expect_register(address, original, "read-only register after a write");
      end
      expect_register(REG_START, 32'd0, "START reads zero");
      expect_register(REG_STATUS, 32'd0, "STATUS idle");

      // SCRATCH holds every bit
      for (int index = 0; index < 6; index++) begin
        pattern = index == 0 ? 32'hffff_ffff : index == 1 ? 32'h0 : index == 2 ? 32'ha5a5_5a5a
                  : index == 3 ? 32'h5a5a_a5a5 : 32'(random_next());
        write_register(REG_SCRATCH, pattern);
        expect_register(REG_SCRATCH, pattern, "SCRATCH");
      end

      // Unlisted addresses read zero and ignore writes
      for (int index = 0; index < 10; index++) begin
        address = index < 4 ? 8'h07 + 8'(index) : index == 4 ? 8'h7f : index == 5 ? 8'h80 : index == 6 ? 8'hff
                  : 8'h08 + 8'(random_below(248));
        write_register(address, 32'(random_next()));
        expect_register(address, 32'd0, "unlisted register");
      end

      // A second request while one access is held
      for (int index = 0; index < 4; index++) begin
        u_ring.probe_requested = 1;
        write_register(REG_SCRATCH, 32'h3c3c_0000 | 32'(index));
        check(!u_ring.probe_requested, "probe request sent");
        expect_register(REG_SCRATCH, 32'h3c3c_0000 | 32'(index), "SCRATCH unchanged by the busy probe");
      end

      // Responses find free slots in heavy traffic
      u_ring.traffic_percent = 90;
      for (int index = 0; index < 8; index++) begin
        pattern = 32'(random_next());
        write_register(REG_SCRATCH, pattern);
        expect_register(REG_SCRATCH, pattern, "SCRATCH in 90% ring traffic");
      end
      u_ring.traffic_percent = 40;
      check(u_ring.forwarded > 100, $sformatf("%0d flits for other nodes forwarded unchanged", u_ring.forwarded));

      // Core reset in test mode, where rst_n bypasses the synchronizer, in stale traffic
      write_register(REG_SCRATCH, 32'h6d6d_0001);
      @(negedge clk);
      test_mode = 1'b1;
      repeat (32) u_tuples.push(random_word(), 0);
      repeat (8) u_transcript.inject(random_word());
      wait_drained("stale beats in test mode", 32 + 32, 8 + 32);
      repeat (200) u_tuples.push(random_word(), 0);
      wait_cycles(24);
      pulse_core_reset(30.0);
      expect_register(REG_STATUS, 32'd0, "STATUS after rst_n in test mode");
      expect_register(REG_SCRATCH, 32'd0, "SCRATCH cleared by rst_n in test mode");
      write_register(REG_SCRATCH, 32'h6d6d_0002);
      expect_register(REG_SCRATCH, 32'h6d6d_0002, "SCRATCH after rst_n in test mode");
      repeat (8) u_transcript.inject(random_word());
      wait_drained("stale beats across rst_n in test mode", 200 + 64, 8 + 32);

      // Back to functional mode
      @(negedge clk);
      test_mode = 1'b0;
      repeat (32) u_tuples.push(random_word(), 0);
      wait_drained("stale tuples after test mode", 32 + 32, -1);
      expect_register(REG_SCRATCH, 32'h6d6d_0002, "SCRATCH after leaving test mode");
    endtask

  endclass

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fatal($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
  end

  // Main sequence
  initial begin
    logic [31:0] capability;
    int node;
    bit minimum;
    bench_sequences sequences = new();

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("node=%d", node)) node_id = 4'(node);
    random_seed(seed);
    minimum = test == "reset_crossing";

    // Both resets together from power-up, at minimum length in the reset run. CAPABILITY is
    // asked for in the first ring cycle after ring_rst_n.
    u_ring.reset_cycles_left = minimum ? 3 : 7;
    rst_n = 1'b0;
    fork
      sequences.read_register(REG_CAPABILITY, capability);
    join_none
    #(minimum ? 20.0 : 60.0);
    while (sequences.clock_edge_distance($realtime) < 0.06) #0.02;
    rst_n = 1'b1;
    sequences.wait_cycles(4);
    u_transcript.ready_hold = 0;
    note($sformatf("run %s, seed %0d, node %0d, clk %0.3f ns, ring phase %0.3f ns", test, seed, node_id,
                   clk_period, ring_phase));
    wait (u_ring.state == ACCESS_IDLE && !u_ring.locked);
    check(u_ring.first_inject_time == u_ring.release_time,
          $sformatf("CAPABILITY asked in the first ring cycle after ring_rst_n (%0d busy)", u_ring.busy_count));
    lanes = int'(capability[3:0]);
    revision = choose(capability[7:4] == 4'd1, "drop", "base");
    check(capability[31:16] == 16'h4a47 && capability[7:4] <= 4'd1 && lanes >= 1,
          $sformatf("CAPABILITY %h: %0d lanes, %s revision", capability, lanes, revision));

    case (test)
      "workload": sequences.run_workload();
      "stress": sequences.run_stress();
      "back_to_back": sequences.run_back_to_back();
      "core_reset": sequences.run_core_reset();
      "ring_reset": sequences.run_ring_reset();
      "reset_crossing": sequences.run_reset_crossing();
      "lambda_errors": sequences.run_lambda_errors();
      "ingest_errors": sequences.run_ingest_errors();
      "stale": sequences.run_stale();
      "protocol_errors": sequences.run_protocol_errors();
      "registers": sequences.run_registers();
      "early_answers": sequences.run_early_answers();
      default: fatal($sformatf("unknown run %s", test));
    endcase

    // Nothing may follow
    sequences.wait_cycles(300);
    sequences.wait_drained("beats left at the end", 2000, 200);
    check(u_ring.state == ACCESS_IDLE, "ring master idle at the end");
    finish_bench();
  end

endmodule
