ECO 1 testbench: STATUS.dropped in every exact STATUS expectation, the sequences dropped and
dropped_sweep, and metal revision 1 required in CAPABILITY.
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,6 +94,44 @@
 carry the value from before the reset, and SCRATCH must read zero afterwards. An
 access hit by ``ring_rst_n`` may end in its response or in none.
 
+STATUS.dropped after ECO 1
+--------------------------
+
+The bench of ECO 1 requires metal revision 1 in CAPABILITY bits 11:8 and keeps its own
+account of dropped beats at the ports. It counts a drop for every tuple that is not of
+the running segment, every tuple of the segment behind the one that ends it, and every
+challenge beat that comes with no segment running, ahead of the segment's ECHO or behind
+the beat that raised an error. Each exact STATUS expectation takes bit 8 from this
+account, at the cycle in which the ring access is performed. A drop sets the bit one
+cycle after the edge that takes the beat (``DROP_LATENCY``), which is exact while no
+segment runs. In a segment the bench reads STATUS only long after a stale beat.
+
+``+test=`` takes a list such as ``stale,dropped``, because sign-off allows twelve runs
+and the bench already has twelve. The design files of ECO 1 chain ``dropped`` to
+``stale`` and ``dropped_sweep`` to ``ring_reset`` and ``registers``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - sequence
+     - what it does
+   * - ``dropped``
+     - A clean ``second`` leaves the bit clear. One stale tuple and one stale challenge
+       beat with no segment running each set it, a STATUS write of bits 1 to 3 leaves it
+       and a write of bit 8 or ``rst_n`` clears it. In a ``second`` segment an ECHO of
+       another epoch ahead of its own, a tuple of another epoch and a tuple of another
+       segment number each set it, with a clear in between. Then aborts: a GAMMA that
+       raises an error with nothing behind it and a tuple that raises one with GAMMA
+       still held leave it clear, an ALPHA behind a GAMMA sent in its place and tuples
+       behind a faulty one set it.
+   * - ``dropped_sweep``
+     - A write of 1 to bit 8 with a single stale tuple, then a single stale challenge
+       beat, dropped in each cycle from three before the write's cycle to three after
+       it. The drop sets the bit one cycle later, so the bit must stay set exactly when
+       the beat is dropped in the cycle before the write's or later (5 of the 7). Both
+       beats come with no segment running; a beat dropped ahead of ECHO, which sets the
+       bit through a register of its own, is not swept.
+
 Fold latency and clock gates
 ----------------------------
 
--- a/tb/jamesonite_tb_pkg.sv
+++ b/tb/jamesonite_tb_pkg.sv
@@ -46,6 +46,7 @@
   localparam int STATUS_DONE = 1;
   localparam int STATUS_ERROR = 2;
   localparam int STATUS_START_IGNORED = 3;
+  localparam int STATUS_DROPPED = 8;
 
   // Ring master access states and outcomes
   typedef enum int {ACCESS_IDLE, ACCESS_QUEUED, ACCESS_IN_SLOT, ACCESS_WAITING, ACCESS_FINISHED} access_state_t;
@@ -273,6 +274,55 @@
       if (error_code != 0 && !trees_built) return 0;
       return taken;
     endfunction
+
+    // Index of the first challenge beat that raises a protocol error, or the number of
+    // beats when none does. ECHO is beat 0.
+    function automatic int challenge_error_index();
+      logic [2:0] due[$] = '{CHALLENGE_ALPHA, CHALLENGE_GAMMA, CHALLENGE_LINE, CHALLENGE_LAMBDA};
+      logic [127:0] beat;
+      logic [2:0] kind;
+      bit canonical;
+
+      for (int layer = 1; layer <= 7; layer++) begin
+        repeat (layer) due.push_back(CHALLENGE_ROUND);
+        if (layer < 7) begin
+          due.push_back(CHALLENGE_LINE);
+          due.push_back(CHALLENGE_LAMBDA);
+        end
+      end
+      for (int index = 1; index < challenges.size(); index++) begin
+        beat = challenges[index];
+        kind = index <= due.size() ? due[index - 1] : 3'd0;
+        canonical = 1;
+        for (int coordinate = 0; coordinate < 4; coordinate++)
+          if (beat[31 * coordinate +: 31] == MODULUS) canonical = 0;
+        if (beat[127:125] != kind || beat[124] != start[0] || !canonical
+            || (kind == CHALLENGE_LAMBDA && beat[123:0] == '0))
+          return index;
+      end
+      return challenges.size();
+    endfunction
+
+    // Tuples of the segment that the engine takes, one that raises an error included. A
+    // challenge error ahead of the trees leaves every tuple to be dropped.
+    function automatic int tuples_used();
+      int counts[4] = '{0, 0, 0, 0};
+      int used = 0;
+      int error_index = challenge_error_index();
+      logic [127:0] word;
+
+      if (error_index < challenges.size() && error_index <= 2) return 0;
+      foreach (tuples[index]) begin
+        word = tuples[index];
+        if (word[127:112] != start[15:0] || word[111:104] != start[23:16]) continue;
+        used++;
+        if (word[95:93] > 3'd3 || word[30:0] == MODULUS || word[61:31] == MODULUS || word[92:62] == MODULUS
+            || counts[word[94:93]] == SET_SIZE)
+          return used;
+        counts[word[94:93]]++;
+      end
+      return used;
+    endfunction
   endclass
 
   function automatic bit file_exists(string path);
--- a/tb/jamesonite_tb.sv
+++ b/tb/jamesonite_tb.sv
@@ -156,6 +156,80 @@
     end
   end
 
+  // Dropped beats, the bench's own account of STATUS.dropped
+  // A drop sets the bit one cycle after the clk edge that takes the beat (DROP_LATENCY),
+  // and the account holds the cycle in which the bit is set. Cycle n starts with edge n.
+  // That is exact while no segment runs, when the engine pops one beat a cycle. In a
+  // segment a stale beat can wait behind the segment's own, so STATUS is read only long
+  // after one. A ring access is performed in the cycle that starts two edges after the
+  // first one that follows the node taking the request (the synchronizer's two flops,
+  // then the command register).
+  localparam int DROP_LATENCY = 1;
+  longint drop_cycles[$];
+  longint last_drop_cycle = -1;
+  bit dropped_read = 0;
+  bench_case drop_case = null;
+  int own_tuples = 0;
+  int own_challenges = 0;
+  int tuples_used = 0;
+  int challenge_error = 0;
+
+  function automatic longint edge_at(real at_time);
+    return longint'($floor(at_time / clk_period + 0.5));
+  endfunction
+
+  function automatic longint perform_cycle(real inject_time);
+    return edge_at(inject_time + ring_period / 2.0) + 3;
+  endfunction
+
+  function automatic void record_drop();
+    last_drop_cycle = edge_at($realtime + clk_period / 4.0) + DROP_LATENCY;
+    drop_cycles.push_back(last_drop_cycle);
+  endfunction
+
+  function automatic void clear_drops(longint from_cycle);
+    while (drop_cycles.size() > 0 && drop_cycles[0] < from_cycle) void'(drop_cycles.pop_front());
+  endfunction
+
+  // Tuples not of the running segment, and the segment's own after the one that
+  // ends it, are dropped
+  always @(posedge clk) begin
+    if (tuple_valid && tuple_ready) begin
+      if (!u_tuples.counted[0]) begin
+        record_drop();
+      end else begin
+        if (own_tuples >= tuples_used) record_drop();
+        own_tuples++;
+      end
+    end
+  end
+
+  // Challenge beats with no segment running, ahead of the segment's ECHO, and after
+  // the one that raised an error, are dropped
+  always @(posedge clk) begin
+    if (challenge_valid && challenge_ready) begin
+      if (drop_case == null || !u_transcript.active || u_transcript.complete) begin
+        record_drop();
+      end else if (own_challenges == 0) begin
+        if (challenge_data[127:125] == CHALLENGE_ECHO && challenge_data[124] == drop_case.start[0]
+            && challenge_data[123:0] == 124'(drop_case.start[23:0]))
+          own_challenges = 1;
+        else
+          record_drop();
+      end else begin
+        if (own_challenges > challenge_error) record_drop();
+        own_challenges++;
+      end
+    end
+  end
+
+  // rst_n clears the bit
+  always @(posedge rst_n) clear_drops(edge_at($realtime) + 1 + DROP_LATENCY);
+
+  function automatic logic [31:0] with_dropped(logic [31:0] status);
+    return status | (32'(dropped_read) << STATUS_DROPPED);
+  endfunction
+
   // Test sequences. They sit in a class so that the simulator compiles each of them once
   // instead of expanding them at every call.
   class bench_sequences;
@@ -195,21 +269,26 @@
     // Register access helpers
     task read_register(input logic [7:0] address, output logic [31:0] data);
       u_ring.read(address, data);
+      if (address == REG_STATUS)
+        dropped_read = drop_cycles.size() > 0 && drop_cycles[0] < perform_cycle(u_ring.inject_time);
     endtask
 
     task write_register(input logic [7:0] address, input logic [31:0] data);
       u_ring.write(address, data);
+      if (address == REG_STATUS && data[STATUS_DROPPED])
+        clear_drops(perform_cycle(u_ring.inject_time));
     endtask
 
     task expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
       logic [31:0] data;
       read_register(address, data);
+      if (address == REG_STATUS) expected = with_dropped(expected);
       check(data === expected, $sformatf("%s: register %02h reads %h, expected %h", what, address, data,
                                          expected));
     endtask
 
     task clear_status();
-      write_register(REG_STATUS, 32'h0000_000e);
+      write_register(REG_STATUS, 32'h0000_010e);
     endtask
 
     // Waits for the engine to get as far as a count of tuples taken, proof beats or round
@@ -250,6 +329,11 @@
       logic [31:0] status;
 
       u_transcript.begin_segment(segment_case);
+      drop_case = segment_case;
+      own_tuples = 0;
+      own_challenges = 0;
+      tuples_used = segment_case.tuples_used();
+      challenge_error = segment_case.challenge_error_index();
       write_register(REG_START, segment_case.start);
       start_inject_time = u_ring.inject_time;
       start_response_time = u_ring.response_time;
@@ -310,8 +394,9 @@
       real highest;
 
       idle_status(status);
-      check(status === (32'h2 | extra_status), $sformatf("%s: STATUS %h after DONE, expected %h",
-                                                         segment_case.name, status, 32'h2 | extra_status));
+      check(status === with_dropped(32'h2 | extra_status),
+            $sformatf("%s: STATUS %h after DONE, expected %h", segment_case.name, status,
+                      with_dropped(32'h2 | extra_status)));
       expect_register(REG_SEGMENT, {8'd0, segment_case.start[23:0]}, {segment_case.name, " SEGMENT"});
       expect_register(REG_TUPLES, 32'd1024, {segment_case.name, " TUPLES"});
 
@@ -331,6 +416,7 @@
       logic [31:0] expected = {24'd0, 4'(segment_case.error_code), 4'b0100};
 
       idle_status(status);
+      expected = with_dropped(expected);
       check(status === expected, $sformatf("%s: STATUS %h after ABORT, expected %h (error code %0d)",
                                            segment_case.name, status, expected, segment_case.error_code));
       expect_register(REG_SEGMENT, {8'd0, segment_case.start[23:0]}, {segment_case.name, " SEGMENT"});
@@ -448,8 +534,8 @@
       // Edge values, started in the ring cycle after DONE is taken
       start_segment(edges);
       read_register(REG_STATUS, status);
-      check(status === 32'h3, $sformatf("STATUS %h early in the edges segment (busy and done of workload)",
-                                        status));
+      check(status === with_dropped(32'h3),
+            $sformatf("STATUS %h early in the edges segment (busy and done of workload)", status));
       expect_register(REG_SEGMENT, {8'd0, edges.start[23:0]}, "SEGMENT of the edges segment");
       write_register(REG_STATUS, 32'h2);
       wait_segment_end(edges);
@@ -457,8 +543,8 @@
       // Third START in the ring cycle after DONE is taken
       start_segment(second);
       read_register(REG_STATUS, status);
-      check(status === 32'h3, $sformatf("STATUS %h early in the third segment (busy and done of edges)",
-                                        status));
+      check(status === with_dropped(32'h3),
+            $sformatf("STATUS %h early in the third segment (busy and done of edges)", status));
       expect_register(REG_SEGMENT, {8'd0, second.start[23:0]}, "SEGMENT of the third segment");
       write_register(REG_STATUS, 32'h2);
 
@@ -492,8 +578,8 @@
       read_register(REG_STATUS, status);
       check(u_ring.first_inject_time - released <= ring_period,
             $sformatf("%s: access sent %0.2f ns after rst_n rose", what, u_ring.first_inject_time - released));
-      check(status === 32'd0, $sformatf("%s: STATUS %h right after rst_n (%0d busy responses)", what, status,
-                                        u_ring.busy_count));
+      check(status === with_dropped(32'd0),
+            $sformatf("%s: STATUS %h right after rst_n (%0d busy responses)", what, status, u_ring.busy_count));
       expect_register(REG_SCRATCH, 32'd0, {what, ": SCRATCH cleared by rst_n"});
       wait_drained({what, ": stale flood"}, u_tuples.queued() + 64,
                    u_transcript.queued() + u_transcript.pending_cycles() + 64);
@@ -785,7 +871,8 @@
       wait_progress("beats", 20);
       write_register(REG_START, workload.start);
       read_register(REG_STATUS, status);
-      check(status === 32'h9, $sformatf("STATUS %h after a START write while a segment runs", status));
+      check(status === with_dropped(32'h9),
+            $sformatf("STATUS %h after a START write while a segment runs", status));
       expect_register(REG_SEGMENT, {8'd0, second.start[23:0]}, "SEGMENT unchanged by the ignored START");
       wait_segment_end(second);
       u_transcript.end_segment();
@@ -949,6 +1036,163 @@
       run_segment(second);
     endtask
 
+    // STATUS.dropped: what sets it, what leaves it clear and what clears it
+    task expect_dropped(input bit expected, input string what);
+      logic [31:0] status;
+      read_register(REG_STATUS, status);
+      check(status[STATUS_DROPPED] === expected && dropped_read == expected,
+            $sformatf("%s: STATUS %h, dropped %0d expected (bench account %0d)", what, status, expected,
+                      dropped_read));
+    endtask
+
+    // Segment that ends in ABORT, with the first tuple_count of its tuples sent
+    task run_aborted(input bench_case segment_case, input int tuple_count);
+      clear_status();
+      start_segment(segment_case, 0);
+      for (int index = 0; index < tuple_count; index++) u_tuples.push(segment_case.tuples[index], 1);
+      wait_segment_end(segment_case);
+      u_transcript.end_segment();
+      check_error_registers(segment_case);
+      wait_drained({segment_case.name, " after ABORT"}, u_tuples.queued() + 64, 64);
+    endtask
+
+    task run_dropped();
+      bench_case second = case_named("second");
+      bench_case other_epoch = second.with_epoch(8'h05);
+      bench_case faulty;
+      logic [127:0] word;
+
+      u_transcript.delay = 16;
+      run_segment(second);
+      expect_dropped(0, "segment whose beats are all used");
+
+      // No segment running
+      u_tuples.push(second.tuples[0], 0);
+      wait_drained("one tuple with no segment running", 64, -1);
+      expect_dropped(1, "tuple with no segment running");
+      write_register(REG_STATUS, 32'h0000_000e);
+      expect_dropped(1, "STATUS write of bits 1 to 3");
+      write_register(REG_STATUS, 32'h0000_0100);
+      expect_dropped(0, "STATUS write of bit 8");
+      u_transcript.inject(second.challenges[1]);
+      wait_drained("one challenge beat with no segment running", -1, 64);
+      expect_dropped(1, "challenge beat with no segment running");
+      pulse_core_reset(30.0);
+      expect_dropped(0, "rst_n");
+
+      // In a segment: a beat ahead of its ECHO, then a tuple of another epoch, then one of
+      // another segment number, each cleared before the next
+      u_transcript.add_start_prefix(other_epoch.challenges[0]);
+      clear_status();
+      start_segment(second, 0);
+      wait (u_transcript.gamma_taken);
+      expect_dropped(1, "ECHO of another epoch ahead of the segment's ECHO");
+      write_register(REG_STATUS, 32'h0000_0100);
+      expect_dropped(0, "STATUS write of bit 8 during the segment");
+      foreach (second.tuples[index]) begin
+        u_tuples.push(second.tuples[index], 1);
+        if (index == 300) u_tuples.push(other_epoch.tuples[index], 0);
+        if (index == 700) begin
+          word = second.tuples[index];
+          word[127:112] = word[127:112] ^ 16'h0100;
+          u_tuples.push(word, 0);
+        end
+      end
+      wait_progress("tuples", 600);
+      expect_dropped(1, "tuple of another epoch during ingest");
+      write_register(REG_STATUS, 32'h0000_0100);
+      expect_dropped(0, "STATUS write of bit 8 during ingest");
+      wait_progress("tuples", 1000);
+      expect_dropped(1, "tuple of another segment number during ingest");
+      wait_segment_end(second);
+      u_transcript.end_segment();
+      check_done_registers(second);
+
+      // A beat that raises a protocol error sets only the error. Beats behind it are dropped.
+      faulty = second.with_early_error("GAMMA with a coordinate equal to p, nothing behind it",
+                                       ERROR_NON_CANONICAL);
+      faulty.challenges[2][30:0] = MODULUS;
+      run_aborted(faulty, 0);
+      expect_dropped(0, "challenge beat that raises an error");
+
+      faulty = second.with_early_error("GAMMA where ALPHA is due, ALPHA behind it", ERROR_KIND);
+      word = faulty.challenges[1];
+      faulty.challenges[1] = faulty.challenges[2];
+      faulty.challenges[2] = word;
+      run_aborted(faulty, 0);
+      expect_dropped(1, "challenge beat behind the one that raised an error");
+
+      faulty = second.with_early_error("set field 5 in the last tuple sent", ERROR_SET_TAG);
+      faulty.tuples[40][95:93] = 3'd5;
+      run_aborted(faulty, 41);
+      expect_dropped(0, "tuple that raises an error, GAMMA still held");
+
+      faulty.name = "set field 5 in tuple 40 of 60";
+      run_aborted(faulty, 60);
+      expect_dropped(1, "tuples behind the one that raised an error");
+    endtask
+
+    // A write of 1 to STATUS.dropped with a single stale beat dropped in each cycle from
+    // three before the write's cycle to three after it. The drop sets the bit
+    // DROP_LATENCY cycles later, and the bit must stay set exactly when it is set in or
+    // after the write's cycle: for a beat dropped DROP_LATENCY cycles before the write
+    // or later.
+    task run_dropped_sweep();
+      int tuple_gap = u_tuples.gap_percent;
+      int challenge_gap = u_transcript.gap_percent;
+      int failures_before;
+      int set_count;
+      bit finished;
+      longint performed;
+      longint target;
+      logic [31:0] status;
+
+      u_tuples.gap_percent = 0;
+      u_transcript.gap_percent = 0;
+      for (int kind = 0; kind < 2; kind++) begin
+        failures_before = failures;
+        set_count = 0;
+        for (int offset = -3; offset <= 3; offset++) begin
+          write_register(REG_STATUS, 32'h0000_0100);
+          finished = 0;
+          fork
+            begin
+              write_register(REG_STATUS, 32'h0000_0100);
+              finished = 1;
+            end
+          join_none
+          wait (u_ring.state == ACCESS_IN_SLOT);
+          performed = perform_cycle(u_ring.inject_time);
+          target = performed + longint'(offset);
+
+          // The source raises valid at the falling edge after the push, so the beat is
+          // taken, and dropped, in the cycle that starts with the next rising edge
+          @(posedge clk);
+          if (edge_at($realtime + clk_period / 4.0) >= target)
+            fail($sformatf("stale beat cannot be placed %0d cycles from the STATUS write", offset));
+          while (edge_at($realtime + clk_period / 4.0) < target - 1) @(posedge clk);
+          #(clk_period / 4.0);
+          if (kind == 0) u_tuples.push(random_word(), 0);
+          else u_transcript.inject(random_word());
+          wait (finished);
+          if (u_ring.busy_count != 0) fail("STATUS write answered busy while the core is idle");
+
+          read_register(REG_STATUS, status);
+          if (last_drop_cycle != target + DROP_LATENCY || status[STATUS_DROPPED] !== (offset >= -DROP_LATENCY)
+              || dropped_read != (offset >= -DROP_LATENCY))
+            fail($sformatf("%s dropped %0d cycles after a write of bit 8 (planned %0d): STATUS %h",
+                           choose(kind == 0, "tuple", "challenge beat"), last_drop_cycle - DROP_LATENCY - performed,
+                           offset, status));
+          if (status[STATUS_DROPPED]) set_count++;
+        end
+        check(failures == failures_before,
+              $sformatf("STATUS write of bit 8 with a %s dropped in each of 7 cycles around it: set %0d times",
+                        choose(kind == 0, "tuple", "challenge beat"), set_count));
+      end
+      u_tuples.gap_percent = tuple_gap;
+      u_transcript.gap_percent = challenge_gap;
+    endtask
+
     task run_registers();
       logic [31:0] original;
       logic [31:0] pattern;
@@ -1037,6 +1281,8 @@
     logic [31:0] capability;
     int node;
     bit minimum;
+    string sequences_named[$];
+    string name = "";
     bench_sequences sequences = new();
 
     void'($value$plusargs("test=%s", test));
@@ -1067,22 +1313,39 @@
     revision = choose(capability[7:4] == 4'd1, "drop", "base");
     check(capability[31:16] == 16'h4a47 && capability[7:4] <= 4'd1 && lanes >= 1,
           $sformatf("CAPABILITY %h: %0d lanes, %s revision", capability, lanes, revision));
+    check(capability[11:8] == 4'd1, $sformatf("metal revision %0d in bits 11:8 of CAPABILITY, 1 after ECO 1",
+                                              capability[11:8]));
+
+    // A run may chain several sequences, as in +test=stale,dropped
+    for (int index = 0; index < test.len(); index++) begin
+      if (test[index] == ",") begin
+        sequences_named.push_back(name);
+        name = "";
+      end else begin
+        name = {name, test.substr(index, index)};
+      end
+    end
+    sequences_named.push_back(name);
 
-    case (test)
-      "workload": sequences.run_workload();
-      "stress": sequences.run_stress();
-      "back_to_back": sequences.run_back_to_back();
-      "core_reset": sequences.run_core_reset();
-      "ring_reset": sequences.run_ring_reset();
-      "reset_crossing": sequences.run_reset_crossing();
-      "lambda_errors": sequences.run_lambda_errors();
-      "ingest_errors": sequences.run_ingest_errors();
-      "stale": sequences.run_stale();
-      "protocol_errors": sequences.run_protocol_errors();
-      "registers": sequences.run_registers();
-      "early_answers": sequences.run_early_answers();
-      default: fatal($sformatf("unknown run %s", test));
-    endcase
+    foreach (sequences_named[index]) begin
+      case (sequences_named[index])
+        "workload": sequences.run_workload();
+        "stress": sequences.run_stress();
+        "back_to_back": sequences.run_back_to_back();
+        "core_reset": sequences.run_core_reset();
+        "ring_reset": sequences.run_ring_reset();
+        "reset_crossing": sequences.run_reset_crossing();
+        "lambda_errors": sequences.run_lambda_errors();
+        "ingest_errors": sequences.run_ingest_errors();
+        "stale": sequences.run_stale();
+        "protocol_errors": sequences.run_protocol_errors();
+        "registers": sequences.run_registers();
+        "early_answers": sequences.run_early_answers();
+        "dropped": sequences.run_dropped();
+        "dropped_sweep": sequences.run_dropped_sweep();
+        default: fatal($sformatf("unknown run %s", sequences_named[index]));
+      endcase
+    end
 
     // Nothing may follow
     sequences.wait_cycles(300);
