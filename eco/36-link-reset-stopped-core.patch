diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 04:22:30.614619017 +0000
+++ b/design.json	2026-12-22 04:22:54.874105657 +0000
@@ -92,7 +92,7 @@
       "+test=workload",
       "+test=idle",
       "+test=reset_core,reset_core_tx",
-      "+test=reset_link,flush_link",
+      "+test=reset_link,flush_link,link_reset_stopped_core",
       "+test=reset_host,reset_edges",
       "+test=contention",
       "+test=tag",
diff -ruN a/tb/masbaton_seq_tb.sv b/tb/masbaton_seq_tb.sv
--- a/tb/masbaton_seq_tb.sv	2026-12-22 04:22:30.611585309 +0000
+++ b/tb/masbaton_seq_tb.sv	2026-12-22 04:25:41.623036124 +0000
@@ -73,10 +73,17 @@
     hresetn    = 1'b0;
   end
 
+  // Hold core_clk low while core_clk_stopped is set. The half periods count on meanwhile, so the
+  // clock starts again on its old grid and never gives a short pulse.
+  bit core_clk_stopped = 1'b0;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
     #0.9;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0);
+      if (core_clk || !core_clk_stopped) core_clk = ~core_clk;
+    end
   end
 
   initial begin
@@ -2910,6 +2917,190 @@
       report_frames();
     endtask
 
+    // Check the counts and flags of every ring against the model, read through the tiles
+    task check_rings(input string when);
+      bit [31:0] low [2][PHYS][3];
+      bit [31:0] expected [3];
+      bit [15:0] address;
+      string     direction;
+
+      for (int phy = 0; phy < PHYS; phy++)
+        for (int transmit = 0; transmit < 2; transmit++) begin
+          address = transmit ? transmit_counts(phy) : receive_counts(phy);
+          low[transmit][phy][0] = peek(phy % TILES, address, $sformatf("WR_COUNT %s", when));
+          low[transmit][phy][1] = peek(phy % TILES, address + 4, $sformatf("RD_COUNT %s", when));
+          low[transmit][phy][2] = peek(phy % TILES, address + 8, $sformatf("FLUSHED %s", when));
+        end
+      wait_drained(40.0, $sformatf("ring counts %s", when));
+
+      for (int phy = 0; phy < PHYS; phy++)
+        for (int transmit = 0; transmit < 2; transmit++) begin
+          expected[0] = ring_views.write_value(phy, transmit);
+          expected[1] = ring_views.read_value(phy, transmit);
+          expected[2] = ring_views.flag_value(phy, transmit);
+          direction   = transmit ? "transmit" : "receive";
+          check(captured.exists(low[transmit][phy][0]) && captured.exists(low[transmit][phy][1]) &&
+                captured.exists(low[transmit][phy][2]) && captured[low[transmit][phy][0]] == expected[0] &&
+                captured[low[transmit][phy][1]] == expected[1] && captured[low[transmit][phy][2]] == expected[2],
+                $sformatf("%s ring of PHY %0d %s: WR_COUNT %0d, RD_COUNT %0d, FLUSHED %0d, expected %0d, %0d and %0d",
+                          direction, phy, when, captured[low[transmit][phy][0]],
+                          captured[low[transmit][phy][1]], captured[low[transmit][phy][2]], expected[0], expected[1],
+                          expected[2]));
+        end
+    endtask
+
+    task check_frame_status(input string when);
+      bit [31:0] value;
+      ahb_read(AHB_FRAME_STATUS, value);
+      check(value == ring_views.frame_status(),
+            $sformatf("FRAME_STATUS 0x%08h %s, expected 0x%08h", value, when, ring_views.frame_status()));
+    endtask
+
+    // Send a frame on every PHY and require each back once, looped by the firmware
+    task frames_through(input int base, input string what);
+      int taken [PHYS];
+      for (int phy = 0; phy < PHYS; phy++) begin
+        taken[phy] = u_lanes.taken_frames[phy];
+        void'(u_lanes.send_length(phy, base + 2 * phy));
+      end
+      wait_frames_drained(60.0, what);
+      for (int phy = 0; phy < PHYS; phy++) begin
+        check(u_lanes.taken_frames[phy] == taken[phy] + 1,
+              $sformatf("%s: %0d frames came back on PHY %0d, expected 1", what, u_lanes.taken_frames[phy] - taken[phy],
+                        phy));
+        frame_through(phy, base + 2 * phy);
+      end
+
+      // Let the returned counts cross back before they are read
+      #2000;
+    endtask
+
+    // Link reset while core_clk is stopped. The core side can learn of it only once core_clk runs again,
+    // through the handshake, and must then flag and empty every ring as after a link reset seen at once.
+    task test_link_reset_stopped_core();
+      int        held_phys [2] = '{0, 5};
+      int        held_length [2] = '{12, 17};
+      int        sent_words [PHYS];
+      int        taken [PHYS];
+      int        open_edges;
+      int        offered_edges;
+      bit [31:0] flags;
+      realtime   deadline;
+
+      u_lanes.ready_percent = 100;
+      boot("interp", PHY_MAP_DEFAULT, 7);
+      wait_tiles_waiting(7, 20.0);
+
+      // Loop frames through every ring, so that each has counts that the firmware returned
+      frames_through(6, "frames before the stop");
+      frames_through(9, "second frames before the stop");
+      check(ring_views.read_value(0, RECEIVE) != 0 && ring_views.read_value(5, RECEIVE) != 0,
+            "receive rings 0 and 5 still at count 0 before the stop");
+      check_rings("before the stop");
+      check_frame_status("before the stop");
+      note($sformatf("receive ring 0 at count %0d and ring 5 at %0d before the stop", ring_views.read_value(0, RECEIVE),
+                     ring_views.read_value(5, RECEIVE)));
+
+      // Keep the firmware's frame and flush handling off, so that the flags stay up to be read
+      for (int tile = 0; tile < TILES; tile++) void'(poke(tile, 16'h1004, 32'h11, "EVENT_ENABLE without rx and flush"));
+      wait_drained(20.0, "events set");
+      while (u_ahb.busy) @(posedge hclk);
+
+      // Stop core_clk low
+      @(posedge core_clk);
+      #1.0;
+      core_clk_stopped = 1'b1;
+      @(negedge core_clk);
+      note("core_clk stopped");
+      repeat (4) @(posedge link_clk);
+
+      // Pulse the link reset, then offer a frame on a lane of each receive buffer
+      #3.1;
+      link_rst_n = 1'b0;
+      note("link reset asserted with core_clk stopped");
+      repeat (6) @(posedge link_clk);
+      foreach (held_phys[index]) void'(u_lanes.send_length(held_phys[index], held_length[index]));
+      #4.4;
+      link_rst_n = 1'b1;
+      note("link reset released with core_clk stopped");
+
+      // Require every word refused until core_clk runs again
+      for (int phy = 0; phy < PHYS; phy++) sent_words[phy] = u_lanes.sent_words[phy];
+      open_edges    = 0;
+      offered_edges = 0;
+      repeat (150) begin
+        @(posedge link_clk);
+        if (rx_ready !== 8'd0) begin
+          open_edges++;
+          if (open_edges == 1) fail($sformatf("rx_ready 0x%02h with core_clk stopped after a link reset", rx_ready));
+        end
+        if (rx_valid[0] && rx_valid[5]) offered_edges++;
+      end
+      check(open_edges == 0, $sformatf("rx_ready high on %0d of 150 link edges with core_clk stopped", open_edges));
+      check(offered_edges > 140, $sformatf("frames offered on only %0d of 150 link edges with core_clk stopped",
+                                           offered_edges));
+      for (int phy = 0; phy < PHYS; phy++)
+        check(u_lanes.sent_words[phy] == sent_words[phy],
+              $sformatf("PHY %0d delivered %0d words with core_clk stopped", phy,
+                        u_lanes.sent_words[phy] - sent_words[phy]));
+      if (open_edges == 0) note("rx_ready low on all 150 link edges with core_clk stopped");
+
+      // Start core_clk between link edges
+      #2.1;
+      core_clk_stopped = 1'b0;
+      note("core_clk started");
+
+      // Wait for the held frames to enter the flagged rings
+      deadline = $realtime + 20000.0;
+      while ((u_lanes.queued(held_phys[0]) > 0 || u_lanes.queued(held_phys[1]) > 0) && $realtime < deadline)
+        @(posedge link_clk);
+      check(u_lanes.queued(held_phys[0]) == 0 && u_lanes.queued(held_phys[1]) == 0,
+            "frames offered with core_clk stopped still not taken 20 us after it started");
+      #1000;
+
+      // Check that every ring is flagged and reads empty, the held frames included
+      check_frame_status("after the link reset under the stopped core_clk");
+      check_rings("after the link reset under the stopped core_clk");
+      note("every ring flagged and empty");
+
+      // Wake tile 0 on the flush event, and let the firmware of each tile clear the flags of its PHYs
+      for (int phy = 0; phy < PHYS; phy++) taken[phy] = u_lanes.taken_frames[phy];
+      void'(command(0, OP_WAIT_EVENT, 0, 32'h20, 0, 0, {26'd0, ring_views.flush_pending(0, regs.phy_map) != 0, 5'd0},
+                    ALL, "flush event"));
+      for (int tile = 1; tile < TILES; tile++) void'(poke(tile, 16'h1004, 32'h33, "EVENT_ENABLE with rx and flush"));
+      wait_drained(20.0, "flush handled");
+      for (int tile = 0; tile < TILES; tile++) begin
+        flags = ring_views.flush_pending(tile, regs.phy_map);
+        for (int phy = 0; phy < PHYS; phy++)
+          if (flags[phy]) begin
+            ring_views.flag_write(phy, RECEIVE, 32'd1);
+            ring_views.flag_write(phy, TRANSMIT, 32'd1);
+          end
+      end
+
+      // Require each held frame back once, from counts 0
+      wait_frames_drained(40.0, "frames held while core_clk was stopped");
+      foreach (held_phys[index]) begin
+        check(u_lanes.taken_frames[held_phys[index]] == taken[held_phys[index]] + 1,
+              $sformatf("%0d frames came back on PHY %0d for the frame held while core_clk was stopped, expected 1",
+                        u_lanes.taken_frames[held_phys[index]] - taken[held_phys[index]], held_phys[index]));
+        frame_through(held_phys[index], held_length[index]);
+      end
+      #2000;
+      check_frame_status("once the flags are cleared");
+      check_rings("once the flags are cleared");
+      note("flags cleared and the held frames looped back once");
+
+      // Run a frame through every ring again
+      frames_through(4, "frames after the flags are cleared");
+      check_rings("after the last frames");
+      check_frame_status("after the last frames");
+      check(u_lanes.dropped_frames.sum() == 0 && u_lanes.junk_frames.sum() == 0,
+            $sformatf("%0d frames dropped and %0d stale frames sent", u_lanes.dropped_frames.sum(),
+                      u_lanes.junk_frames.sum()));
+      report_frames();
+    endtask
+
     // Core reset while PHY 0 holds a transmit frame with 10 of its 40 words taken
     task test_reset_core_tx();
       bit [31:0] write_low;
@@ -3307,6 +3498,7 @@
       "random":            sequences.test_random();
       "frame_drop":        sequences.test_frame_drop();
       "flush_link":        sequences.test_flush_link();
+      "link_reset_stopped_core": sequences.test_link_reset_stopped_core();
       "reset_core_tx":     sequences.test_reset_core_tx();
       "reset_edges":       sequences.test_reset_edges();
       "swap_same_slot":    sequences.test_swap_same_slot();
