diff --git a/rtl/decapsulator.sv b/rtl/decapsulator.sv
index 9ed5e17..436ff4d 100644
--- a/rtl/decapsulator.sv
+++ b/rtl/decapsulator.sv
@@ -27,6 +27,7 @@ module decapsulator (
   output logic [1:0]   stream_open,       // a port's packet in progress at the merge
   output logic         merge_hp_valid,    // a stream header packet has been taken at the merge
   output logic         merge_hp_port,
+  output logic         resend_left,       // a resend's last byte has left west_tx
 
   // WEST TRANSMIT
   output logic         west_tx_valid,
@@ -508,6 +509,7 @@ module decapsulator (
   logic [1:0]  segment_tail [4];
   logic        segment_taken;
   logic        segment_clk;
+  logic        segment_resend;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -560,6 +562,9 @@ module decapsulator (
 
   assign segment_ready = ~segment_valid | segment_taken;
 
+  // Only a resend has a lead unit and more than 15 bytes
+  assign segment_resend = segment_lead & segment_register_bytes[4];
+
   // PACKING AND OUTPUT
   west_packer u_west_packer (
     .clk               (clk),
@@ -574,6 +579,7 @@ module decapsulator (
     .segment_count     (segment_count),
     .segment_position  (segment_position),
     .segment_tail      (segment_tail),
+    .segment_resend    (segment_resend),
     .segment_taken     (segment_taken),
     .more_expected     (head_valid | (reads_in_flight != 3'd0)),
     .west_tx_valid     (west_tx_valid),
@@ -584,7 +590,8 @@ module decapsulator (
     .west_tx_eop       (west_tx_eop),
     .west_tx_port      (west_tx_port),
     .west_tx_sent      (west_tx_sent),
-    .west_tx_sent_port (west_tx_sent_port)
+    .west_tx_sent_port (west_tx_sent_port),
+    .resend_left       (resend_left)
   );
 
 endmodule
diff --git a/rtl/local_retry.sv b/rtl/local_retry.sv
index d9a0556..a86297c 100644
--- a/rtl/local_retry.sv
+++ b/rtl/local_retry.sv
@@ -33,6 +33,8 @@ module local_retry (
   output logic             resend_port,
   output logic [127:0]     resend_payload,
   input  logic             resend_taken,
+  input  logic             resend_left,     // the cycle after the resend's last byte left west_tx
+  output logic [1:0]       release_hold,
   input  logic             west_tx_ready,
 
   // STREAM HOLD
@@ -84,8 +86,8 @@ module local_retry (
   // RESEND ISSUE
   // A read issues only with no resend in flight and no capture in the cycle, and the resend set ends at the
   // copies counted as passed. The stream of the port is held, so that count only falls with releases.
-  // A read also waits while west_tx_ready was low in the cycle before. The packer takes a resend during a
-  // stall and can't drop it, so a copy released at its timeout in that stall would still be resent.
+  // A read also waits while west_tx_ready was low in the cycle before, so that a resend is not read into a
+  // stalled west_tx.
   logic west_moving;
 
   always_ff @(posedge clk) begin
@@ -102,7 +104,8 @@ module local_retry (
 
   // RELEASES
   // A release of the head moves every entry down. A released entry not yet resent is skipped, and a resend
-  // in flight whose copy is released is dropped unless the merge takes it in that cycle.
+  // in flight whose copy is released is dropped unless the merge has taken it. The packer can't drop a
+  // resend, so the overdue release of the port's oldest copy waits from the offer until the resend has left.
   assign released = head_released[port];
   assign issued   = offset + 3'(issue);
   assign cancel   = running & (busy | issue) & ({1'b0, released} >= issued);
@@ -183,13 +186,15 @@ module local_retry (
 
   // RESEND PIPELINE
   // Macro access, the store's output register, then two register stages across the block toward the merge.
+  // A resend stays in flight after the merge takes it, until its last byte has left west_tx.
   logic [1:0]   read_steps;             // read issued one and two cycles ago
   logic         near_valid;
+  logic         leaving;                // taken at the merge, not yet left west_tx
   logic [127:0] near_payload;
   logic         near_clk;
   logic         offer_clk;
 
-  assign busy = (|read_steps) | near_valid | resend_valid;
+  assign busy = (|read_steps) | near_valid | resend_valid | leaving;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -207,6 +212,14 @@ module local_retry (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      leaving <= 1'b0;
+    end else begin
+      leaving <= (resend_valid & resend_taken) | (leaving & ~resend_left);
+    end
+  end
+
   clock_gate u_near_gate (
     .clk       (clk),
     .enable    (read_steps[1]),
@@ -233,8 +246,12 @@ module local_retry (
 
   assign resend_port = port;
 
+  for (genvar index = 0; index < 2; index++) begin : holds
+    assign release_hold[index] = (resend_valid | leaving) & (port == 1'(index));
+  end
+
   // STREAM HOLD
-  // A port's new packets wait at the merge from its LBAD until its last resend is taken. Until its LRTY is
+  // A port's new packets wait at the merge from its LBAD until its last resend has left. Until its LRTY is
   // taken they still go while the other port has a packet in progress, whose rest or whose local link
   // command may be stuck behind them, and a pending retry held for low-power entry lets them go for the
   // LGO_Ux that the host must answer. Header packets that pass then are resent.
@@ -261,5 +278,6 @@ module local_retry (
 
   // CHECKS
   resend_in_list : assert property (@(posedge clk) disable iff (reset !== 1'b0) !issue || (offset < 3'd4));
+  left_in_flight : assert property (@(posedge clk) disable iff (reset !== 1'b0) !resend_left || leaving);
 
 endmodule
diff --git a/rtl/regenerator.sv b/rtl/regenerator.sv
index b77853f..dd4d8df 100644
--- a/rtl/regenerator.sv
+++ b/rtl/regenerator.sv
@@ -44,6 +44,7 @@ module regenerator (
   // UPSTREAM MERGE
   input  logic             merge_hp_valid,
   input  logic             merge_hp_port,
+  input  logic             resend_left,
   input  logic [1:0]       stream_open,
   output logic [1:0]       stream_hold,
 
@@ -152,9 +153,10 @@ module regenerator (
   end
 
   // SCANS
-  logic down_replay_counted;
-  logic down_release_counted;
-  logic up_release_counted;
+  logic       down_replay_counted;
+  logic       down_release_counted;
+  logic       up_release_counted;
+  logic [1:0] release_hold;             // the port's oldest upstream copy waits past its timeout
 
   // Only the downstream slice replays on a timer, into the tunnel. A timer replay toward the host would reach
   // it as a duplicate, so the upstream slice releases an overdue copy without sending it, and its copies are
@@ -169,6 +171,7 @@ module regenerator (
     .replay_timeout    (replay_timeout),
     .replay_limit      (replay_limit),
     .capture_write     (down_capture_write),
+    .release_hold      (2'b00),
     .outstanding       (down_outstanding),
     .head_slot         (down_head_slot),
     .head_freed        (down_head_freed),
@@ -200,6 +203,7 @@ module regenerator (
     .replay_timeout    (replay_timeout),
     .replay_limit      (replay_limit),
     .capture_write     (up_capture_write),
+    .release_hold      (release_hold),
     .outstanding       (up_outstanding),
     .head_slot         (up_head_slot),
     .head_freed        (up_head_freed),
@@ -263,6 +267,8 @@ module regenerator (
     .resend_port    (up_replay_port),
     .resend_payload (up_replay_payload),
     .resend_taken   (up_replay_taken),
+    .resend_left    (resend_left),
+    .release_hold   (release_hold),
     .west_tx_ready  (west_tx_ready),
     .stream_open    (stream_open),
     .stream_hold    (stream_hold)
diff --git a/rtl/replay_scan.sv b/rtl/replay_scan.sv
index 192cb50..8d90612 100644
--- a/rtl/replay_scan.sv
+++ b/rtl/replay_scan.sv
@@ -13,6 +13,7 @@ module replay_scan #(
 
   // HEADER STORE
   input  logic             capture_write,
+  input  logic [1:0]       release_hold,    // a port whose oldest copy is not released when overdue
   input  logic [1:0]       outstanding,
   input  logic [1:0][7:0]  head_slot,
   input  logic [1:0]       head_freed,
@@ -145,8 +146,9 @@ module replay_scan #(
   // A copy with its last replay done is released at the timeout, and any other overdue copy is replayed
   // with a new time, both only if no acknowledgment or LRTY releases it in the same cycle. The header store
   // drops a release that meets such a release by itself, so the request is left ungated for timing. A
-  // replay waits for a cycle without a capture, since it reads the header and writes the stamp.
-  assign expire = (stage == DECIDE) & overdue & at_limit;
+  // replay waits for a cycle without a capture, since it reads the header and writes the stamp. A held
+  // release sends the token idle, and a later pass finds the copy overdue again.
+  assign expire = (stage == DECIDE) & overdue & at_limit & ~release_hold[token_port];
   assign replay = REPLAYS & (stage == DECIDE) & ~token_freed & overdue & ~at_limit & ~capture_write;
 
   assign release_valid     = expire;
diff --git a/rtl/usb3_adapter.sv b/rtl/usb3_adapter.sv
index 8bb9bc3..37b4ad9 100644
--- a/rtl/usb3_adapter.sv
+++ b/rtl/usb3_adapter.sv
@@ -130,6 +130,7 @@ module usb3_adapter (
   logic [1:0]   stream_open;
   logic         merge_hp_valid;
   logic         merge_hp_port;
+  logic         resend_left;
 
   // DOWNSTREAM
   logic                            delineated_valid;
@@ -302,6 +303,7 @@ module usb3_adapter (
     .stream_open       (stream_open),
     .merge_hp_valid    (merge_hp_valid),
     .merge_hp_port     (merge_hp_port),
+    .resend_left       (resend_left),
     .west_tx_valid     (west_tx_valid),
     .west_tx_ready     (west_tx_ready),
     .west_tx_data      (west_tx_data),
@@ -484,6 +486,7 @@ module usb3_adapter (
     .up_replay_taken        (up_replay_taken),
     .merge_hp_valid         (merge_hp_valid),
     .merge_hp_port          (merge_hp_port),
+    .resend_left            (resend_left),
     .stream_open            (stream_open),
     .stream_hold            (stream_hold),
     .replays                (replays),
diff --git a/rtl/west_packer.sv b/rtl/west_packer.sv
index 8084640..0849c5d 100644
--- a/rtl/west_packer.sv
+++ b/rtl/west_packer.sv
@@ -14,6 +14,7 @@ module west_packer (
   input  logic [1:0]   segment_count [4],
   input  logic [2:0]   segment_position [4],
   input  logic [1:0]   segment_tail [4],
+  input  logic         segment_resend,
   output logic         segment_taken,
   input  logic         more_expected,     // words behind the segment may still add to the run
 
@@ -26,7 +27,8 @@ module west_packer (
   output logic         west_tx_eop,
   output logic         west_tx_port,
   output logic         west_tx_sent,
-  output logic         west_tx_sent_port
+  output logic         west_tx_sent_port,
+  output logic         resend_left        // with west_tx_sent_port as its port
 );
 
   localparam logic [31:0] DPPEND = 32'hF7FDFDFD;
@@ -97,6 +99,7 @@ module west_packer (
   logic [4:0]   placed_bytes;
   logic         placed_port;
   logic         placed_new_run;
+  logic         placed_resend;
   logic         placed_clk;
   logic         placed_taken;
 
@@ -122,6 +125,7 @@ module west_packer (
     placed_bytes   <= segment_bytes;
     placed_port    <= segment_port;
     placed_new_run <= new_run;
+    placed_resend  <= segment_resend;
   end
 
   assign placed_ready = ~placed_valid | placed_taken;
@@ -132,6 +136,8 @@ module west_packer (
   logic [5:0]   hold_count;
   logic         hold_port;
   logic         hold_started;           // the run's first word has gone out
+  logic         hold_resend;            // the held bytes include a resend's last byte
+  logic         hold_resend_late;       // that byte lies beyond the first 16 held bytes
   logic         room;                   // registered: the skid register is free
 
   logic [319:0] lane_shifted;
@@ -151,6 +157,8 @@ module west_packer (
   logic [5:0]   push_count;
   logic         push_sop;
   logic         push_port;
+  logic         push_resend;
+  logic         expected;
 
   assign lane_shifted = {96'd0, placed_data} << (32 * placed_lane);
   assign accept       = placed_valid & room & (hold_count <= 6'd15);
@@ -173,11 +181,14 @@ module west_packer (
 
   // What follows the merged bytes decides where the run ends. A segment of the same port continues it.
   // Words still on their way may continue it, so the bytes wait for them rather than end the run early.
+  // A resend's last byte does not wait, because the stream behind it can be held until it has left.
+  assign expected = more_expected & ~hold_resend;
+
   always_comb begin
     if (accept) begin
       next_valid   = segment_valid;
       next_same    = segment_valid & (segment_port == merged_port);
-      next_unknown = ~segment_valid & more_expected;
+      next_unknown = ~segment_valid & expected;
     end else if (placed_valid) begin
       next_valid   = 1'b1;
       next_same    = ~placed_new_run;
@@ -185,7 +196,7 @@ module west_packer (
     end else begin
       next_valid   = segment_valid;
       next_same    = segment_valid & (segment_port == merged_port);
-      next_unknown = ~segment_valid & more_expected;
+      next_unknown = ~segment_valid & expected;
     end
   end
 
@@ -221,6 +232,8 @@ module west_packer (
     end
   end
 
+  assign push_resend = hold_resend & ~hold_resend_late;
+
   // Only a run that no waiting placed segment has moved past closes the placement's run
   assign run_ended = emit & ~switch_run & emit_end & (~placed_valid | accept);
 
@@ -236,26 +249,33 @@ module west_packer (
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      hold_count   <= 6'd0;
-      hold_port    <= 1'b0;
-      hold_started <= 1'b0;
+      hold_count       <= 6'd0;
+      hold_port        <= 1'b0;
+      hold_started     <= 1'b0;
+      hold_resend      <= 1'b0;
+      hold_resend_late <= 1'b0;
     end else if (room) begin
       if (switch_run) begin
-        hold_count   <= {1'b0, placed_bytes};
-        hold_port    <= placed_port;
-        hold_started <= 1'b0;
+        hold_count       <= {1'b0, placed_bytes};
+        hold_port        <= placed_port;
+        hold_started     <= 1'b0;
+        hold_resend      <= placed_resend;
+        hold_resend_late <= 1'b1;
       end else if (emit_end) begin
-        hold_count   <= 6'd0;
-        hold_started <= 1'b0;
-        hold_port    <= merged_port;
+        hold_count       <= 6'd0;
+        hold_started     <= 1'b0;
+        hold_port        <= merged_port;
+        hold_resend      <= 1'b0;
       end else if (emit_full) begin
-        hold_count   <= merged_count - 6'd16;
-        hold_started <= 1'b1;
-        hold_port    <= merged_port;
+        hold_count       <= merged_count - 6'd16;
+        hold_started     <= 1'b1;
+        hold_port        <= merged_port;
+        hold_resend      <= (accept & placed_resend) | (hold_resend & hold_resend_late);
+        hold_resend_late <= merged_count > 6'd32;
       end else begin
-        hold_count   <= merged_count;
-        hold_started <= merged_started;
-        hold_port    <= merged_port;
+        hold_count       <= merged_count;
+        hold_started     <= merged_started;
+        hold_port        <= merged_port;
       end
     end
   end
@@ -285,6 +305,8 @@ module west_packer (
   logic         skid_sop;
   logic         skid_eop;
   logic         skid_port;
+  logic         skid_resend;
+  logic         west_tx_resend;
   logic [15:0]  push_be;
   logic         push_eop;
   logic         out_clk;
@@ -317,17 +339,19 @@ module west_packer (
 
   always_ff @(posedge out_clk) begin
     if (skid_valid) begin
-      west_tx_data <= skid_data;
-      west_tx_be   <= skid_be;
-      west_tx_sop  <= skid_sop;
-      west_tx_eop  <= skid_eop;
-      west_tx_port <= skid_port;
+      west_tx_data   <= skid_data;
+      west_tx_be     <= skid_be;
+      west_tx_sop    <= skid_sop;
+      west_tx_eop    <= skid_eop;
+      west_tx_port   <= skid_port;
+      west_tx_resend <= skid_resend;
     end else begin
-      west_tx_data <= push_data;
-      west_tx_be   <= push_be;
-      west_tx_sop  <= push_sop;
-      west_tx_eop  <= push_eop;
-      west_tx_port <= push_port;
+      west_tx_data   <= push_data;
+      west_tx_be     <= push_be;
+      west_tx_sop    <= push_sop;
+      west_tx_eop    <= push_eop;
+      west_tx_port   <= push_port;
+      west_tx_resend <= push_resend;
     end
   end
 
@@ -340,11 +364,12 @@ module west_packer (
   );
 
   always_ff @(posedge skid_clk) begin
-    skid_data <= push_data;
-    skid_be   <= push_be;
-    skid_sop  <= push_sop;
-    skid_eop  <= push_eop;
-    skid_port <= push_port;
+    skid_data   <= push_data;
+    skid_be     <= push_be;
+    skid_sop    <= push_sop;
+    skid_eop    <= push_eop;
+    skid_port   <= push_port;
+    skid_resend <= push_resend;
   end
 
   // TRANSMIT ACTIVITY
@@ -352,9 +377,11 @@ module west_packer (
     if (reset) begin
       west_tx_sent      <= 1'b0;
       west_tx_sent_port <= 1'b0;
+      resend_left       <= 1'b0;
     end else begin
       west_tx_sent      <= west_tx_valid & west_tx_ready;
       west_tx_sent_port <= west_tx_port;
+      resend_left       <= west_tx_valid & west_tx_ready & west_tx_resend;
     end
   end
 
