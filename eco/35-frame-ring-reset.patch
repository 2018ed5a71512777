diff -ruN a/rtl/frame_rx.sv b/rtl/frame_rx.sv
--- a/rtl/frame_rx.sv	2026-12-22 02:35:34.274427251 +0000
+++ b/rtl/frame_rx.sv	2026-12-22 02:35:53.076850626 +0000
@@ -51,6 +51,8 @@
   logic [3:0]  orphan;
   logic [3:0]  overflow;
   logic [3:0]  room;
+  logic [1:0]  room_history [4];
+  logic [3:0]  room_kept;
   logic [3:0]  writes;
   logic [3:0]  write_request;
   logic [3:0]  grant;
@@ -63,6 +65,7 @@
   logic        core_gclk;
   logic        core_busy;
   logic [6:0]  write_count [4];
+  logic [6:0]  write_seen [4];
   logic [6:0]  read_committed [4];
   logic [6:0]  read_gray [4];
   logic [3:0]  read_behind;
@@ -171,10 +174,25 @@
     assign position[phy] = commit[phy] + 7'd1 + {1'b0, length[phy]};
     assign used = position[phy] - read_count[phy];
     assign room[phy] = ~used[6];
+
+    // Trust room only once it has held for three edges
+    // A core reset clears the read count at once, and it crosses in a synchronizer of its own
+    // that can run one edge ahead of core_ready's. Room from a cleared count then reaches the
+    // write request one edge after link_usable has fallen.
+    always_ff @(posedge link_clk or negedge link_reset_n) begin
+      if (!link_reset_n) begin
+        room_history[phy] <= 2'b00;
+      end else begin
+        room_history[phy] <= {room_history[phy][0], room[phy]};
+      end
+    end
+
+    assign room_kept[phy] = room[phy] & (&room_history[phy]);
+
     assign orphan[phy] = word_continues[phy] & ~active[phy];
     assign overflow[phy] = active[phy] & (length[phy] == 6'd63);
     assign writes[phy] = header_pending[phy] | ~(orphan[phy] | overflow[phy]);
-    assign write_request[phy] = link_usable & (header_pending[phy] | (word_valid[phy] & (~writes[phy] | room[phy])));
+    assign write_request[phy] = link_usable & (header_pending[phy] | (word_valid[phy] & (~writes[phy] | room_kept[phy])));
     assign word_taken[phy] = grant[phy] & ~header_pending[phy];
 
     // Track the frame in progress
@@ -318,6 +336,17 @@
       .count (write_count[r])
     );
 
+    // Register the write count once more
+    // A link reset clears the count at once. Registered, it reaches the views one edge after
+    // core_usable, which falls as link_ready arrives low.
+    always_ff @(posedge core_clk or negedge core_reset_n) begin
+      if (!core_reset_n) begin
+        write_seen[r] <= 7'd0;
+      end else begin
+        write_seen[r] <= write_count[r];
+      end
+    end
+
     always_ff @(posedge core_gclk or negedge core_reset_n) begin
       if (!core_reset_n) begin
         read_committed[r] <= 7'd0;
@@ -353,9 +382,13 @@
     // Firmware may return a read count before the published write count has stepped up to it,
     // for example when it drops a frame after reading its header. The ring then holds more than
     // 64 words by the counts, and must not be presented again.
-    assign received = write_count[r] - read_committed[r];
+    assign received = write_seen[r] - read_committed[r];
     assign holds_words[r] = (received != 7'd0) & (~received[6] | (received == 7'd64));
-    assign write_view[r] = holds_words[r] ? write_count[r] : read_committed[r];
+
+    // Show a flushed or unusable ring empty
+    // Returned counts are ignored while the flag is set, so a frame shown then would be shown
+    // again once it is cleared.
+    assign write_view[r] = (core_usable & ~flushed[r] & holds_words[r]) ? write_seen[r] : read_committed[r];
 
     // Register the event, because its tile may sit across the die
     always_ff @(posedge core_clk or negedge core_reset_n) begin
diff -ruN a/rtl/frame_tx.sv b/rtl/frame_tx.sv
--- a/rtl/frame_tx.sv	2026-12-22 02:35:34.280049965 +0000
+++ b/rtl/frame_tx.sv	2026-12-22 02:35:45.737204167 +0000
@@ -40,6 +40,7 @@
   logic        link_flushed;
   logic [6:0]  write_sync [4];
   logic [6:0]  write_seen [4];
+  logic [3:0]  pending_last;
   ring_state_t state [4];
   logic [6:0]  read_position [4];
   logic [5:0]  remaining [4];
@@ -74,6 +75,7 @@
   logic [6:0]  write_gray [4];
   logic [3:0]  write_behind;
   logic [6:0]  read_count [4];
+  logic [6:0]  read_seen [4];
   logic [6:0]  read_view [4];
   logic [3:0]  flushed;
   logic [3:0]  write_at_zero;
@@ -141,8 +143,11 @@
   );
 
   // Report the rings flushed once every one is rewound
-  // The frame logic trusts the counts only while usable. A new count passes three flops before
-  // use, one more than the handshake, so a count cleared by a reset is never acted on.
+  // The frame logic trusts the counts only while usable. After a core reset, usable rises only
+  // once the cleared count has passed write_seen. A core reset clears the count and core_ready
+  // at once, and the two cross in separate synchronizers that can differ by one edge, so an
+  // idle ring starts a frame only on a count that was pending on the edge before as well. A
+  // cleared count therefore reaches that test one edge after usable has fallen.
   assign link_flushed = (&idle) & (&at_zero) & ~(|read_behind);
 
   // Send each ring's frames to its PHY
@@ -170,11 +175,21 @@
 
     assign has_words[r] = write_sync[r] != read_position[r];
     assign pending = write_seen[r] != read_position[r];
+
+    // Keep the last edge's pending
+    always_ff @(posedge link_clk or negedge link_reset_n) begin
+      if (!link_reset_n) begin
+        pending_last[r] <= 1'b0;
+      end else begin
+        pending_last[r] <= pending;
+      end
+    end
+
     assign idle[r] = state[r] == RING_IDLE;
     assign at_zero[r] = read_position[r] == 7'd0;
 
     // Ask for a header, or for a payload word the count covers or a flush must finish
-    assign fetch_request[r] = (idle[r] & usable & pending)
+    assign fetch_request[r] = (idle[r] & usable & pending & pending_last[r])
                             | ((state[r] == RING_PAYLOAD) & ~occupancy[r][1] & (pending | ~usable));
     assign payload_grant = grant[r] & (state[r] == RING_PAYLOAD);
 
@@ -378,6 +393,17 @@
       .count (read_count[r])
     );
 
+    // Register the read count once more
+    // A link reset clears the count at once. Registered, it reaches the views one edge after
+    // ready, which falls as link_ready arrives low.
+    always_ff @(posedge core_clk or negedge core_reset_n) begin
+      if (!core_reset_n) begin
+        read_seen[r] <= 7'd0;
+      end else begin
+        read_seen[r] <= read_count[r];
+      end
+    end
+
     // Flag a flush by the link side
     always_ff @(posedge core_gclk or negedge core_reset_n) begin
       if (!core_reset_n) begin
@@ -389,8 +415,8 @@
       end
     end
 
-    assign read_view[r] = ready ? read_count[r] : write_committed[r] ^ 7'h40;
-    assign ring_pending[r] = ready & ~flushed[r] & (write_committed[r] != read_count[r]);
+    assign read_view[r] = ready ? read_seen[r] : write_committed[r] ^ 7'h40;
+    assign ring_pending[r] = ready & ~flushed[r] & (write_committed[r] != read_seen[r]);
   end
 
   assign ring_flushed = flushed;
diff -ruN a/rtl/ring_handshake.sv b/rtl/ring_handshake.sv
--- a/rtl/ring_handshake.sv	2026-12-22 02:35:34.284132297 +0000
+++ b/rtl/ring_handshake.sv	2026-12-22 02:39:15.139669898 +0000
@@ -20,6 +20,7 @@
   logic core_ready_link;
   logic link_ready_core;
   logic link_alive_core;
+  logic core_settled;
 
   // Each reset clears only its own side. The other side learns of it through a pair of flops
   // that are raised and dropped in turn, so that even the shortest reset is seen, every ring
@@ -69,19 +70,26 @@
     if (!core_reset_n) begin
       core_alive <= 1'b0;
       core_ready <= 1'b0;
-      core_usable <= 1'b0;
+      core_settled <= 1'b0;
       core_lost_link <= 1'b0;
     end else begin
       core_alive <= core_alive | ~link_ready_core;
       core_ready <= link_alive_core & (core_ready | core_flushed);
-      core_usable <= core_alive & link_ready_core & core_ready;
+      core_settled <= core_alive & link_ready_core & core_ready;
       core_lost_link <= core_ready & ~link_alive_core;
     end
   end
 
+  // Close the core side at the second stage
+  // A link reset clears the link's published counts at once, and they cross in two flops like
+  // link_ready, one edge earlier at worst. The core side registers each count once more before
+  // use, so usable falls as link_ready arrives low, one edge ahead of a cleared count.
+  assign core_usable = core_settled & link_ready_core;
+
   // Step the link side
-  // The usable flops add a third stage, so that counts that changed with the other side's
-  // flop have passed their own two-flop synchronizers before they are used.
+  // The usable flop adds a third stage, so that a count that changed with the other side's
+  // flop has passed its own synchronizer before usable rises. It falls on that stage too, so
+  // the frame logic acts on a count only once it has held for one more edge.
   always_ff @(posedge link_clk or negedge link_reset_n) begin
     if (!link_reset_n) begin
       link_alive <= 1'b0;
