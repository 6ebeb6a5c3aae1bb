ECO 1 RTL: STATUS bit 8 (dropped) and metal revision 1 in CAPABILITY bits 11:8.
The package hunk has no context lines, so that it also applies after the drop's
patch, which changes the line above it.
--- a/rtl/jamesonite_pkg.sv
+++ b/rtl/jamesonite_pkg.sv
@@ -6 +6 @@
-  parameter int METAL_REVISION = 0;
+  parameter int METAL_REVISION = 1;
--- a/rtl/tuple_ingest.sv
+++ b/rtl/tuple_ingest.sv
@@ -19,6 +19,7 @@
   output logic         error_valid,
   output logic [3:0]   error_code,
   output logic         tuple_event,
+  output logic         tuple_dropped,
   output logic         full,
   output logic         cand_valid,
   output logic [3:0]   cand_write_sram,
@@ -92,6 +93,12 @@
   assign head_ready = drop || halted || !running || candidate_free;
   assign accept = head_valid && !drop && !halted && running && candidate_free;
 
+  // Popped and not taken, for STATUS.dropped
+  logic discard;
+
+  assign discard = drop || halted || !running;
+  assign tuple_dropped = head_valid && discard;
+
   always_ff @(posedge clk) begin
     if (!logic_rst_n || restart) begin
       halted <= 1'b0;
--- a/rtl/challenge_receiver.sv
+++ b/rtl/challenge_receiver.sv
@@ -9,6 +9,7 @@
   input  logic         drop,
   output logic         beat_valid,
   input  logic         beat_ready,
+  output logic         beat_flushed,
   output logic [2:0]   beat_kind,
   output logic         beat_parity,
   output logic [123:0] beat_value,
@@ -34,6 +35,7 @@
   // Drop mode empties the buffer at one beat a cycle
   assign buffered_ready = drop | beat_ready;
   assign beat_valid = buffered_valid & ~drop;
+  assign beat_flushed = buffered_valid & drop;
 
   // Fields
   assign beat_kind = buffered_data[127:125];
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -21,6 +21,8 @@
 
   // Challenge link
   output logic         challenge_drop,
+  input  logic         beat_flushed,
+  output logic         challenge_dropped,
   input  logic         beat_valid,
   output logic         beat_ready,
   input  logic [2:0]   beat_kind,
@@ -647,6 +649,23 @@
   assign tuple_restart = accept;
   assign busy = state != IDLE;
 
+  // Dropped challenge beats, for STATUS.dropped
+  // The flush in the first cycle of ABORT is not counted. The head beat is then the one
+  // that raised the error, or after a tuple error mostly one that the segment has already
+  // taken (GAMMA during ingest). source_own is low in that cycle only.
+  // A beat taken while the engine waits for ECHO is dropped unless the state
+  // register moves on with it, under the same condition as the register's own.
+  logic aborting;
+  logic abort_flush;
+  logic echo_waiting;
+  logic echo_taken;
+
+  assign aborting = state == ABORT;
+  assign abort_flush = aborting && !source_own;
+  assign echo_waiting = state == TAKE_ECHO && beat_valid;
+  assign echo_taken = rst_n && !error_now && echo_match;
+  assign challenge_dropped = (beat_flushed && !abort_flush) || (echo_waiting && !echo_taken);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,6 +25,7 @@
   input  logic        error_event,
   input  logic [3:0]  error_code,
   input  logic        tuple_event,
+  input  logic        drop_event,
   output logic [15:0] segment,
   output logic [7:0]  epoch
 );
@@ -111,6 +112,7 @@
   logic perform_read;
   logic start_taken;
   logic start_refused;
+  logic status_selected;
   logic status_write;
   logic scratch_write;
 
@@ -121,7 +123,8 @@
   assign start_epoch = command_wdata[23:16];
   assign start_taken = start_valid && start_accept;
   assign start_refused = start_valid && !start_accept;
-  assign status_write = perform_write && (command_addr == REG_STATUS);
+  assign status_selected = command_addr == REG_STATUS;
+  assign status_write = perform_write && status_selected;
   assign scratch_write = perform_write && (command_addr == REG_SCRATCH);
 
   // Segment
@@ -173,6 +176,7 @@
   logic       status_error;
   logic       status_start_ignored;
   logic [3:0] status_code;
+  logic       status_dropped;
 
   always_ff @(posedge clk) begin
     if (!logic_rst_n) begin
@@ -180,6 +184,7 @@
       status_error <= 1'b0;
       status_start_ignored <= 1'b0;
       status_code <= 4'd0;
+      status_dropped <= 1'b0;
     end else begin
       if (done_event) begin
         status_done <= 1'b1;
@@ -200,6 +205,12 @@
       end else if (status_write && command_wdata[3]) begin
         status_start_ignored <= 1'b0;
       end
+
+      if (drop_event) begin
+        status_dropped <= 1'b1;
+      end else if (status_write && command_wdata[8]) begin
+        status_dropped <= 1'b0;
+      end
     end
   end
 
@@ -220,7 +231,7 @@
   always_comb begin
     case (command_addr)
       REG_CAPABILITY: read_value = capability;
-      REG_STATUS: read_value = {24'd0, status_code, status_start_ignored, status_error, status_done, busy};
+      REG_STATUS: read_value = {23'd0, status_dropped, status_code, status_start_ignored, status_error, status_done, busy};
       REG_SEGMENT: read_value = {8'd0, epoch, segment};
       REG_CYCLES: read_value = cycles;
       REG_TUPLES: read_value = tuples;
--- a/rtl/jamesonite.sv
+++ b/rtl/jamesonite.sv
@@ -58,6 +58,7 @@
   logic error_event;
   logic [3:0] error_code;
   logic tuple_event;
+  logic drop_event;
   logic [15:0] segment;
   logic [7:0] epoch;
 
@@ -98,12 +99,15 @@
     .error_event(error_event),
     .error_code(error_code),
     .tuple_event(tuple_event),
+    .drop_event(drop_event),
     .segment(segment),
     .epoch(epoch)
   );
 
   // Transcript links
   logic challenge_drop;
+  logic challenge_dropped;
+  logic beat_flushed;
   logic beat_valid;
   logic beat_ready;
   logic [2:0] beat_kind;
@@ -125,6 +129,7 @@
     .drop(challenge_drop),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
+    .beat_flushed(beat_flushed),
     .beat_kind(beat_kind),
     .beat_parity(beat_parity),
     .beat_value(beat_value),
@@ -148,6 +153,7 @@
   logic tuple_block;
   logic tuple_drop;
   logic tuple_restart;
+  logic tuple_dropped;
   logic tuple_error;
   logic [3:0] tuple_error_code;
   logic tuple_full;
@@ -175,6 +181,7 @@
     .error_valid(tuple_error),
     .error_code(tuple_error_code),
     .tuple_event(tuple_event),
+    .tuple_dropped(tuple_dropped),
     .full(tuple_full),
     .cand_valid(ingest_valid),
     .cand_write_sram(ingest_write_sram),
@@ -303,6 +310,8 @@
     .error_event(error_event),
     .error_code(error_code),
     .challenge_drop(challenge_drop),
+    .beat_flushed(beat_flushed),
+    .challenge_dropped(challenge_dropped),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
     .beat_kind(beat_kind),
@@ -384,6 +393,9 @@
     .datapath_enable(datapath_enable)
   );
 
+  // Beats accepted and dropped, into STATUS.dropped
+  assign drop_event = tuple_dropped || challenge_dropped;
+
   // Corner datapath and multiplier array, clocked while a segment runs or drains
   logic datapath_clk;
   logic [123:0] leg0_data;
