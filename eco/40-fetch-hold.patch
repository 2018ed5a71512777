diff -ruN a/rtl/seq_core.sv b/rtl/seq_core.sv
--- a/rtl/seq_core.sv	2026-12-21 13:27:14.033947354 +0000
+++ b/rtl/seq_core.sv	2026-12-21 13:41:58.802826965 +0000
@@ -69,6 +69,9 @@
   logic [8:0]    next_pc;
   logic [8:0]    sequential_pc;
   logic          take_fetch;
+  logic          held_word_valid;
+  logic          execute_branch_or_jump;
+  logic          fetch_read;
   logic          redirect;
   logic [8:0]    redirect_target;
 
@@ -227,7 +230,7 @@
   assign start      = halted && run;
   assign take_fetch = decode_accept && run && !halted;
 
-  // Select the next fetch address. A held fetch reads its row again, so DOUT keeps the
+  // Select the next fetch address. A held fetch stays in its row, so DOUT keeps the
   // waiting instruction.
   always_comb begin
     if (halt_commit) begin
@@ -292,8 +295,26 @@
     end
   end
 
+  // Read the instruction memory only when DOUT may not hold the next fetch's word. The
+  // decision comes from registers alone, because MEN needs more setup than the stall and
+  // branch signals leave, so a branch or jump in execute reads whether it is taken or not.
+  assign execute_branch_or_jump = execute_valid && (execute_branch || execute_jump || execute_jump_register);
+  assign fetch_read             = (!halted || run) && (!held_word_valid || fetch_pc[0] || execute_branch_or_jump);
+
+  // Track the word held on DOUT. A halt clears the bit on its own edge, because halt_commit
+  // can move fetch_pc to memory_pc without a read, and a start can follow in the next cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_word_valid <= 1'b0;
+    end else if (halt_commit || stop_done || (access_state == ACCESS_MEMORY && access_imem)) begin
+      held_word_valid <= 1'b0;
+    end else if (fetch_read) begin
+      held_word_valid <= 1'b1;
+    end
+  end
+
   // Share the instruction memory with AHB while halted
-  assign imem_select      = !halted || run || (access_state == ACCESS_MEMORY && access_imem);
+  assign imem_select      = fetch_read || (access_state == ACCESS_MEMORY && access_imem);
   assign imem_write       = access_state == ACCESS_MEMORY && access_imem && access.write;
   assign imem_address     = access_state == ACCESS_MEMORY ? access.address[10:3] : next_pc[8:1];
   assign imem_write_data  = {access.write_data, access.write_data};
