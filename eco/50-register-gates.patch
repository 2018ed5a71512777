diff -ruN a/rtl/ctx_store.sv b/rtl/ctx_store.sv
--- a/rtl/ctx_store.sv	2026-12-21 14:50:38.734693632 +0000
+++ b/rtl/ctx_store.sv	2026-12-21 14:50:38.752176582 +0000
@@ -52,6 +52,7 @@
     logic [INITIATOR_BITS-1:0] read_initiator;
     logic [INITIATOR_BITS-1:0] response_initiator;
     logic [63:0]               response_data;
+    logic                      response_clk;
 
     assign has_work[b] = bank_request[b].valid | read_pending[b] | response_valid[b];
 
@@ -74,8 +75,15 @@
       end
     end
 
-    // Capture DOUT with nothing in front of the register but its enable
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Capture DOUT with nothing in front of the register but its enable, clocked only for a read
+    clock_gate u_response_gate (
+      .clk         (unit_clk),
+      .enable      (read_pending[b] | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (response_clk)
+    );
+
+    always_ff @(posedge response_clk or negedge rst_n) begin
       if (!rst_n) begin
         response_initiator <= '0;
         response_data <= '0;
diff -ruN a/rtl/frame_rx.sv b/rtl/frame_rx.sv
--- a/rtl/frame_rx.sv	2026-12-21 14:50:38.734562547 +0000
+++ b/rtl/frame_rx.sv	2026-12-21 14:50:38.752115638 +0000
@@ -157,6 +157,7 @@
     ) u_skid (
       .clk       (link_gclk),
       .rst_n     (link_reset_n),
+      .scan_en   (scan_en),
       .clear     (link_flush),
       .wake      (rx_valid[phy]),
       .in_valid  (rx_valid[phy]),
diff -ruN a/rtl/host_if.sv b/rtl/host_if.sv
--- a/rtl/host_if.sv	2026-12-21 14:50:38.738423066 +0000
+++ b/rtl/host_if.sv	2026-12-21 14:50:38.753144104 +0000
@@ -40,6 +40,10 @@
   logic                  regrant;
   logic                  room;
   logic [63:0]           merged;
+  logic                  take_first;
+  logic                  take_second;
+  logic                  first_clk;
+  logic                  second_clk;
 
   // Gate the clock
   always_ff @(posedge clk or negedge rst_n) begin
@@ -63,10 +67,12 @@
 
   // Take command words
   skid_buffer #(
-    .WIDTH (64)
+    .WIDTH      (64),
+    .DATA_GATES (1'b1)
   ) u_command_skid (
     .clk       (gclk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .clear     (1'b0),
     .wake      (cmd_valid),
     .in_valid  (cmd_valid),
@@ -87,7 +93,6 @@
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       have_first <= 1'b0;
-      command_data <= 128'd0;
       command_valid <= '0;
       bad_port <= 1'b0;
     end else begin
@@ -95,10 +100,8 @@
       bad_port <= 1'b0;
       if (word_taken & ~have_first) begin
         have_first <= 1'b1;
-        command_data[63:0] <= word;
       end else if (word_taken) begin
         have_first <= 1'b0;
-        command_data[127:64] <= word;
         bad_port <= 32'(port) >= SEQUENCERS;
         for (int t = 0; t < SEQUENCERS; t++) begin
           if (32'(port) == t) begin
@@ -109,6 +112,40 @@
     end
   end
 
+  // Clock each half of the descriptor only for its own word, and in reset
+  assign take_first = word_taken & ~have_first;
+  assign take_second = word_taken & have_first;
+
+  clock_gate u_first_gate (
+    .clk         (gclk),
+    .enable      (take_first | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (first_clk)
+  );
+
+  clock_gate u_second_gate (
+    .clk         (gclk),
+    .enable      (take_second | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (second_clk)
+  );
+
+  always_ff @(posedge first_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command_data[63:0] <= 64'd0;
+    end else if (take_first) begin
+      command_data[63:0] <= word;
+    end
+  end
+
+  always_ff @(posedge second_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command_data[127:64] <= 64'd0;
+    end else if (take_second) begin
+      command_data[127:64] <= word;
+    end
+  end
+
   // Merge completions round-robin
   assign completion_ready = grant & {SEQUENCERS{room}};
   assign transfer = completion_valid & completion_ready;
@@ -146,6 +183,7 @@
   ) u_completion_skid (
     .clk       (gclk),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .clear     (1'b0),
     .wake      (1'b1),
     .in_valid  (|transfer),
diff -ruN a/rtl/seq_core.sv b/rtl/seq_core.sv
--- a/rtl/seq_core.sv	2026-12-21 14:50:38.734937850 +0000
+++ b/rtl/seq_core.sv	2026-12-21 14:50:38.752407995 +0000
@@ -3,6 +3,7 @@
 module seq_core (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   output logic                         imem_select,
   output logic                         imem_write,
@@ -223,6 +224,7 @@
   logic          access_memory_window;
   logic          access_register_window;
   logic [31:0]   register_value;
+  logic          answer_clk;
   logic          capture_scratch;
   logic          waiting;
 
@@ -358,6 +360,7 @@
   seq_regfile u_regfile (
     .clk            (clk),
     .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .read_address_1 (decoded_source_1),
     .read_address_2 (decoded_source_2),
     .read_data_1    (register_1),
@@ -765,7 +768,6 @@
       access_state <= ACCESS_IDLE;
       access_imem  <= 1'b0;
       doorbell     <= 1'b0;
-      answer       <= '0;
     end else begin
       case (access_state)
         ACCESS_IDLE: begin
@@ -774,38 +776,64 @@
               access_state <= ACCESS_MEMORY;
               access_imem  <= !access.address[11];
             end else begin
-              access_state     <= ACCESS_DONE;
-              answer.done      <= 1'b1;
-              answer.error     <= access_memory_window || !access_register_window;
-              answer.read_data <= access.write ? 32'd0 : register_value;
-              doorbell         <= access.write && access_register_window && access.address[4:2] == 3'd3;
+              access_state <= ACCESS_DONE;
+              doorbell     <= access.write && access_register_window && access.address[4:2] == 3'd3;
             end
           end
         end
         ACCESS_MEMORY: begin
+          access_state <= access.write ? ACCESS_DONE : ACCESS_CAPTURE;
+        end
+        ACCESS_CAPTURE: begin
+          access_state <= ACCESS_REPLY;
+        end
+        ACCESS_REPLY: begin
+          access_state <= ACCESS_DONE;
+        end
+        default: begin
+          access_state <= ACCESS_IDLE;
+          doorbell     <= 1'b0;
+        end
+      endcase
+    end
+  end
+
+  // Clock the answer only while an access is under way
+  clock_gate u_answer_gate (
+    .clk         (clk),
+    .enable      (access.valid || access_state != ACCESS_IDLE || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      answer <= '0;
+    end else begin
+      case (access_state)
+        ACCESS_IDLE: begin
+          if (access.valid && !(access_memory_window && halted)) begin
+            answer.done      <= 1'b1;
+            answer.error     <= access_memory_window || !access_register_window;
+            answer.read_data <= access.write ? 32'd0 : register_value;
+          end
+        end
+        ACCESS_MEMORY: begin
           if (access.write) begin
-            access_state     <= ACCESS_DONE;
             answer.done      <= 1'b1;
             answer.error     <= 1'b0;
             answer.read_data <= 32'd0;
-          end else begin
-            access_state <= ACCESS_CAPTURE;
           end
         end
-        ACCESS_CAPTURE: begin
-          access_state <= ACCESS_REPLY;
-        end
+        ACCESS_CAPTURE: ;
         ACCESS_REPLY: begin
-          access_state     <= ACCESS_DONE;
           answer.done      <= 1'b1;
           answer.error     <= 1'b0;
           answer.read_data <= access_imem ? fetch_data : writeback_data;
         end
         default: begin
-          access_state <= ACCESS_IDLE;
           answer.done  <= 1'b0;
           answer.error <= 1'b0;
-          doorbell     <= 1'b0;
         end
       endcase
     end
diff -ruN a/rtl/seq_regfile.sv b/rtl/seq_regfile.sv
--- a/rtl/seq_regfile.sv	2026-12-21 14:50:38.738876005 +0000
+++ b/rtl/seq_regfile.sv	2026-12-21 14:50:38.753327617 +0000
@@ -3,6 +3,7 @@
 module seq_regfile (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [3:0]  read_address_1,
   input  logic [3:0]  read_address_2,
@@ -17,9 +18,18 @@
   logic [31:0] registers [1:15];
   logic [31:0] view [16];
 
-  // Write registers
+  // Write registers, each clocked only for its own writes and in reset
   for (genvar i = 1; i < 16; i++) begin : g_register
-    always_ff @(posedge clk or negedge rst_n) begin
+    logic register_clk;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((write_enable && write_address == 4'(i)) || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (register_clk)
+    );
+
+    always_ff @(posedge register_clk or negedge rst_n) begin
       if (!rst_n) begin
         registers[i] <= 32'd0;
       end else if (write_enable && write_address == 4'(i)) begin
diff -ruN a/rtl/seq_tile.sv b/rtl/seq_tile.sv
--- a/rtl/seq_tile.sv	2026-12-21 14:50:38.734897975 +0000
+++ b/rtl/seq_tile.sv	2026-12-21 14:50:38.752350908 +0000
@@ -150,6 +150,7 @@
   seq_core u_core (
     .clk                 (pipe_clk),
     .rst_n               (rst_n),
+    .scan_en             (scan_en),
     .imem_select         (imem_select),
     .imem_write          (imem_write),
     .imem_address        (imem_address),
diff -ruN a/rtl/skid_buffer.sv b/rtl/skid_buffer.sv
--- a/rtl/skid_buffer.sv	2026-12-21 14:50:38.735029782 +0000
+++ b/rtl/skid_buffer.sv	2026-12-21 14:50:38.752479168 +0000
@@ -1,10 +1,12 @@
 // Two-entry skid buffer
 
 module skid_buffer #(
-  parameter int WIDTH = 32
+  parameter int WIDTH = 32,
+  parameter bit DATA_GATES = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             clear,
   input  logic             wake,
   input  logic             in_valid,
@@ -20,6 +22,8 @@
   logic             skid_valid;
   logic             skid_valid_next;
   logic [WIDTH-1:0] skid_data;
+  logic             out_clk;
+  logic             skid_clk;
 
   assign push = in_valid & in_ready;
   assign main_free = ~out_valid | out_ready;
@@ -29,11 +33,37 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
-      out_data <= '0;
     end else if (clear) begin
       out_valid <= 1'b0;
     end else if (main_free) begin
       out_valid <= skid_valid | push;
+    end
+  end
+
+  // Gate the data registers by their own loads where the instance asks for it, and keep them open in reset
+  if (DATA_GATES) begin : g_data_gates
+    clock_gate u_out_gate (
+      .clk         (clk),
+      .enable      ((main_free & ~clear) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (out_clk)
+    );
+
+    clock_gate u_skid_gate (
+      .clk         (clk),
+      .enable      (~skid_valid | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (skid_clk)
+    );
+  end else begin : g_data_clock
+    assign out_clk = clk;
+    assign skid_clk = clk;
+  end
+
+  always_ff @(posedge out_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_data <= '0;
+    end else if (!clear && main_free) begin
       out_data <= skid_valid ? skid_data : in_data;
     end
   end
@@ -43,12 +73,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       skid_valid <= 1'b0;
-      skid_data <= '0;
     end else begin
       skid_valid <= skid_valid_next & ~clear;
-      if (~skid_valid) begin
-        skid_data <= in_data;
-      end
+    end
+  end
+
+  always_ff @(posedge skid_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skid_data <= '0;
+    end else if (~skid_valid) begin
+      skid_data <= in_data;
     end
   end
 
diff -ruN a/rtl/swap_dma.sv b/rtl/swap_dma.sv
--- a/rtl/swap_dma.sv	2026-12-21 14:50:38.735472451 +0000
+++ b/rtl/swap_dma.sv	2026-12-21 14:50:38.752847017 +0000
@@ -104,6 +104,9 @@
   logic                  finish_valid;
   logic [1:0]            finish_tile;
 
+  logic                  save_clk;
+  logic                  count_clk;
+
   // Gate the unit clock
   assign has_work = (|swap_valid) | next_valid | front_valid | current_valid | finish_valid | (|swap_accept)
                   | (|swap_done) | (|port_select) | stage1_valid | stage2_valid | stage3_valid | (|hold_valid);
@@ -148,6 +151,7 @@
   ) u_residency (
     .clk     (unit_clk),
     .rst_n   (rst_n),
+    .scan_en (scan_en),
     .check   (check),
     .tile    (next_tile),
     .request (next_request),
@@ -361,7 +365,15 @@
     end
   end
 
-  always_ff @(posedge unit_clk or negedge rst_n) begin
+  // Clock the low save word only as it arrives, and in reset
+  clock_gate u_save_gate (
+    .clk         (unit_clk),
+    .enable      ((stage3_valid & ~stage3_index[0]) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (save_clk)
+  );
+
+  always_ff @(posedge save_clk or negedge rst_n) begin
     if (!rst_n) begin
       save_low <= '0;
     end else if (stage3_valid && !stage3_index[0]) begin
@@ -396,6 +408,9 @@
     logic [2:0] front_writes_now;
     logic [2:0] front_reads_now;
     logic       front_fenced_now;
+    logic       take_load;
+    logic       hold_clk;
+    logic       load_clk;
 
     assign arrival_high = stage3_valid & stage3_index[0] & (stage3_index[1] == b[0]);
 
@@ -444,7 +459,15 @@
       end
     end
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Clock the save word only as its high half arrives, and in reset
+    clock_gate u_hold_gate (
+      .clk         (unit_clk),
+      .enable      (arrival_high | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk or negedge rst_n) begin
       if (!rst_n) begin
         hold_data[b] <= '0;
         hold_row[b] <= '0;
@@ -550,10 +573,20 @@
     assert property (@(posedge clk) disable iff (!rst_n)
       3'(outstanding[b]) == 3'(kind_valid[0]) + 3'(kind_valid[1]) + 3'(held[b]) + 3'(parked[b]));
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Clock the load register only as it takes a word, and in reset
+    assign take_load = (stored & ~held[b]) | (consume & (parked[b] | stored));
+
+    clock_gate u_load_gate (
+      .clk         (unit_clk),
+      .enable      (take_load | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (load_clk)
+    );
+
+    always_ff @(posedge load_clk or negedge rst_n) begin
       if (!rst_n) begin
         load_data[b] <= '0;
-      end else if ((stored && !held[b]) || (consume && (parked[b] || stored))) begin
+      end else if (take_load) begin
         load_data[b] <= bank_response_data[b];
       end
     end
@@ -582,7 +615,15 @@
     end
   end
 
-  always_ff @(posedge unit_clk or negedge rst_n) begin
+  // Count completed swaps, clocked only as one finishes and in reset
+  clock_gate u_count_gate (
+    .clk         (unit_clk),
+    .enable      (finish_valid | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       swap_count <= '0;
     end else if (finish_valid) begin
diff -ruN a/rtl/swap_residency.sv b/rtl/swap_residency.sv
--- a/rtl/swap_residency.sv	2026-12-21 14:50:38.735380679 +0000
+++ b/rtl/swap_residency.sv	2026-12-21 14:50:38.752789730 +0000
@@ -7,6 +7,7 @@
 ) (
   input  logic          clk,
   input  logic          rst_n,
+  input  logic          scan_en,
   input  logic          check,
   input  logic [1:0]    tile,
   input  swap_request_t request,
@@ -24,6 +25,7 @@
   logic             out_allowed;
   logic             in_allowed;
   logic             apply;
+  logic             table_clk;
 
   assign area = {tile, request.area};
 
@@ -47,6 +49,14 @@
   assign legal = out_allowed & in_allowed;
   assign apply = check & legal;
 
+  // Clock the table only in the cycle of a check, and in reset
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (check | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (table_clk)
+  );
+
   // Release whatever slot the area held on a load, saved or not
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
     logic saved;
@@ -57,7 +67,7 @@
     assign released = request.in_valid & held_valid & (held_slot == 6'(s));
     assign loaded = request.in_valid & (request.in_slot == 6'(s));
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge table_clk or negedge rst_n) begin
       if (!rst_n) begin
         resident[s] <= 1'b0;
       end else if (apply) begin
@@ -71,7 +81,7 @@
 
     assign selected = apply & (area == 3'(a));
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge table_clk or negedge rst_n) begin
       if (!rst_n) begin
         area_valid[a] <= 1'b0;
         area_slot[a] <= '0;
diff -ruN a/rtl/xbar.sv b/rtl/xbar.sv
--- a/rtl/xbar.sv	2026-12-21 14:50:38.739070248 +0000
+++ b/rtl/xbar.sv	2026-12-21 14:50:38.753425210 +0000
@@ -97,6 +97,7 @@
     ) u_buffer (
       .clk        (unit_clk),
       .rst_n      (rst_n),
+      .scan_en    (scan_en),
       .push_valid (tile_request_valid[t]),
       .push_ready (tile_request_ready[t]),
       .push_data  (tile_entry[t]),
@@ -123,6 +124,7 @@
     ) u_buffer (
       .clk        (unit_clk),
       .rst_n      (rst_n),
+      .scan_en    (scan_en),
       .push_valid (dma_request_valid[b]),
       .push_ready (dma_request_ready[b]),
       .push_data  (dma_entry[b]),
@@ -146,6 +148,7 @@
     logic [3:0]                byte_enable;
     tile_entry_t               selected;
     logic [INITIATOR_BITS-1:0] selected_initiator;
+    logic                      payload_clk;
 
     for (genvar t = 0; t < SEQUENCERS; t++) begin : g_request
       assign request[t] = tile_head_valid[t] & tile_head[t].target[x];
@@ -181,7 +184,16 @@
       end
     end
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Clock the payload only for a request. Every register gate also opens in reset, because a flop whose
+    // reset is low from the start is cleared in simulation only by a clock edge.
+    clock_gate u_payload_gate (
+      .clk         (unit_clk),
+      .enable      ((|request) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (payload_clk)
+    );
+
+    always_ff @(posedge payload_clk or negedge rst_n) begin
       if (!rst_n) begin
         initiator <= '0;
         write <= 1'b0;
@@ -225,6 +237,7 @@
     logic [7:0]                selected_row;
     logic [63:0]               selected_data;
     logic [7:0]                selected_enable;
+    logic                      payload_clk;
 
     for (genvar t = 0; t < SEQUENCERS; t++) begin : g_request
       assign request[t] = tile_head_valid[t] & tile_head[t].target[X];
@@ -270,7 +283,15 @@
       end
     end
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Clock the payload only for a request
+    clock_gate u_payload_gate (
+      .clk         (unit_clk),
+      .enable      ((|request) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (payload_clk)
+    );
+
+    always_ff @(posedge payload_clk or negedge rst_n) begin
       if (!rst_n) begin
         initiator <= '0;
         write <= 1'b0;
@@ -305,6 +326,7 @@
   for (genvar t = 0; t < SEQUENCERS; t++) begin : g_tile_response
     logic [TARGETS-1:0] hit;
     logic [63:0]        data;
+    logic               data_clk;
 
     // Take the upper half from the store banks only
     always_comb begin
@@ -325,7 +347,15 @@
       end
     end
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    // Clock the response data only for a response
+    clock_gate u_data_gate (
+      .clk         (unit_clk),
+      .enable      ((|hit) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge data_clk or negedge rst_n) begin
       if (!rst_n) begin
         tile_response_data[t] <= '0;
       end else if (|hit) begin
@@ -337,6 +367,7 @@
   // Load DMA response data only on a response, because the DMA keeps a load word waiting in this register
   for (genvar b = 0; b < 2; b++) begin : g_dma_response
     logic hit;
+    logic data_clk;
 
     assign hit = target_response[TARGET_CTX0 + b].valid
                & (target_response[TARGET_CTX0 + b].initiator == INITIATOR_DMA);
@@ -349,7 +380,14 @@
       end
     end
 
-    always_ff @(posedge unit_clk or negedge rst_n) begin
+    clock_gate u_data_gate (
+      .clk         (unit_clk),
+      .enable      (hit | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge data_clk or negedge rst_n) begin
       if (!rst_n) begin
         dma_response_data[b] <= '0;
       end else if (hit) begin
diff -ruN a/rtl/xbar_input_buffer.sv b/rtl/xbar_input_buffer.sv
--- a/rtl/xbar_input_buffer.sv	2026-12-21 14:50:38.738928573 +0000
+++ b/rtl/xbar_input_buffer.sv	2026-12-21 14:50:38.753372601 +0000
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             push_valid,
   output logic             push_ready,
   input  logic [WIDTH-1:0] push_data,
@@ -16,6 +17,10 @@
   logic             second_valid;
   logic [WIDTH-1:0] second_data;
   logic             push;
+  logic             load_head;
+  logic             load_second;
+  logic             head_clk;
+  logic             second_clk;
 
   assign push_ready = ~second_valid;
   assign push = push_valid & ~second_valid;
@@ -31,7 +36,25 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Clock each data register only for its loads, and in reset
+  assign load_head = (second_valid & pop) | (push & (~head_valid | pop));
+  assign load_second = push & head_valid & ~pop;
+
+  clock_gate u_head_gate (
+    .clk         (clk),
+    .enable      (load_head | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  clock_gate u_second_gate (
+    .clk         (clk),
+    .enable      (load_second | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (second_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rst_n) begin
     if (!rst_n) begin
       head_data <= '0;
     end else if (second_valid && pop) begin
@@ -41,10 +64,10 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge second_clk or negedge rst_n) begin
     if (!rst_n) begin
       second_data <= '0;
-    end else if (push && head_valid && !pop) begin
+    end else if (load_second) begin
       second_data <= push_data;
     end
   end
