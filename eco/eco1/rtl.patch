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
@@ -21,6 +21,9 @@
 
   // Challenge link
   output logic         challenge_drop,
+  input  logic         beat_flushed,
+  output logic         challenge_flushed,
+  output logic         echo_dropped,
   input  logic         beat_valid,
   output logic         beat_ready,
   input  logic [2:0]   beat_kind,
@@ -647,6 +650,32 @@
   assign tuple_restart = accept;
   assign busy = state != IDLE;
 
+  // Dropped challenge beats, for STATUS.dropped
+  // The flush in the first cycle of ABORT is not counted. The head beat is then the one
+  // that raised the error, or after a tuple error mostly one that the segment has already
+  // taken (GAMMA during ingest). source_own is low in that cycle only.
+  // A beat offered while the engine waits for ECHO is registered (echo_pending), and is
+  // dropped unless the state has moved on to TAKE_ALPHA in the next cycle. The state can
+  // then only be TAKE_ECHO, TAKE_ALPHA or ABORT, which bits 0, 3 and 4 tell apart.
+  // The 124-bit ECHO compare is thus not needed on its own, and STATUS.dropped is set
+  // one cycle after every drop (register_file.sv).
+  logic aborting;
+  logic abort_flush;
+  logic echo_pending;
+
+  assign aborting = state == ABORT;
+  assign abort_flush = aborting && !source_own;
+  assign challenge_flushed = beat_flushed && !abort_flush;
+  assign echo_dropped = echo_pending && !(state[0] && !state[3] && !state[4]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      echo_pending <= 1'b0;
+    end else begin
+      echo_pending <= state == TAKE_ECHO && beat_valid;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,6 +25,8 @@
   input  logic        error_event,
   input  logic [3:0]  error_code,
   input  logic        tuple_event,
+  input  logic        drop_event,
+  input  logic        echo_dropped,
   output logic [15:0] segment,
   output logic [7:0]  epoch
 );
@@ -111,6 +113,7 @@
   logic perform_read;
   logic start_taken;
   logic start_refused;
+  logic status_selected;
   logic status_write;
   logic scratch_write;
 
@@ -121,7 +124,8 @@
   assign start_epoch = command_wdata[23:16];
   assign start_taken = start_valid && start_accept;
   assign start_refused = start_valid && !start_accept;
-  assign status_write = perform_write && (command_addr == REG_STATUS);
+  assign status_selected = command_addr == REG_STATUS;
+  assign status_write = perform_write && status_selected;
   assign scratch_write = perform_write && (command_addr == REG_SCRATCH);
 
   // Segment
@@ -173,6 +177,8 @@
   logic       status_error;
   logic       status_start_ignored;
   logic [3:0] status_code;
+  logic       status_dropped;
+  logic       drop_seen;
 
   always_ff @(posedge clk) begin
     if (!logic_rst_n) begin
@@ -180,6 +186,8 @@
       status_error <= 1'b0;
       status_start_ignored <= 1'b0;
       status_code <= 4'd0;
+      status_dropped <= 1'b0;
+      drop_seen <= 1'b0;
     end else begin
       if (done_event) begin
         status_done <= 1'b1;
@@ -200,6 +208,15 @@
       end else if (status_write && command_wdata[3]) begin
         status_start_ignored <= 1'b0;
       end
+
+      // A drop sets the bit one cycle later: drop_seen for this cycle's drops, and
+      // echo_dropped for the beat that the last cycle offered in TAKE_ECHO
+      drop_seen <= drop_event;
+      if (drop_seen || echo_dropped) begin
+        status_dropped <= 1'b1;
+      end else if (status_write && command_wdata[8]) begin
+        status_dropped <= 1'b0;
+      end
     end
   end
 
@@ -220,7 +237,7 @@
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
@@ -58,6 +58,8 @@
   logic error_event;
   logic [3:0] error_code;
   logic tuple_event;
+  logic drop_event;
+  logic echo_dropped;
   logic [15:0] segment;
   logic [7:0] epoch;
 
@@ -98,12 +100,16 @@
     .error_event(error_event),
     .error_code(error_code),
     .tuple_event(tuple_event),
+    .drop_event(drop_event),
+    .echo_dropped(echo_dropped),
     .segment(segment),
     .epoch(epoch)
   );
 
   // Transcript links
   logic challenge_drop;
+  logic challenge_flushed;
+  logic beat_flushed;
   logic beat_valid;
   logic beat_ready;
   logic [2:0] beat_kind;
@@ -125,6 +131,7 @@
     .drop(challenge_drop),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
+    .beat_flushed(beat_flushed),
     .beat_kind(beat_kind),
     .beat_parity(beat_parity),
     .beat_value(beat_value),
@@ -148,6 +155,7 @@
   logic tuple_block;
   logic tuple_drop;
   logic tuple_restart;
+  logic tuple_dropped;
   logic tuple_error;
   logic [3:0] tuple_error_code;
   logic tuple_full;
@@ -175,6 +183,7 @@
     .error_valid(tuple_error),
     .error_code(tuple_error_code),
     .tuple_event(tuple_event),
+    .tuple_dropped(tuple_dropped),
     .full(tuple_full),
     .cand_valid(ingest_valid),
     .cand_write_sram(ingest_write_sram),
@@ -303,6 +312,9 @@
     .error_event(error_event),
     .error_code(error_code),
     .challenge_drop(challenge_drop),
+    .beat_flushed(beat_flushed),
+    .challenge_flushed(challenge_flushed),
+    .echo_dropped(echo_dropped),
     .beat_valid(beat_valid),
     .beat_ready(beat_ready),
     .beat_kind(beat_kind),
@@ -384,6 +396,10 @@
     .datapath_enable(datapath_enable)
   );
 
+  // Beats accepted and dropped in this cycle, into STATUS.dropped (the beats offered
+  // in TAKE_ECHO follow a cycle later as echo_dropped)
+  assign drop_event = tuple_dropped || challenge_flushed;
+
   // Corner datapath and multiplier array, clocked while a segment runs or drains
   logic datapath_clk;
   logic [123:0] leg0_data;
