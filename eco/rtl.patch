diff -ru a/rtl/lancetfish_pre.sv b/rtl/lancetfish_pre.sv
--- a/rtl/lancetfish_pre.sv
+++ b/rtl/lancetfish_pre.sv
@@ -176,6 +176,7 @@
   logic [LEVELS-1:0][SCORE_W-1:0] decision_score;
   logic [LEVELS-1:0][7:0][1:0] increment;
   logic [LEVELS-1:0][2:0] stash_count;
+  logic [LEVELS-1:0] hold;
 
   for (genvar l = 0; l < LEVELS; l++) begin : g_level
     pre_level_ctrl u_level_ctrl (
@@ -199,7 +200,8 @@
       .decision_valid(decision_valid[l]),
       .decision_score(decision_score[l]),
       .increment(increment[l]),
-      .stash_count(stash_count[l])
+      .stash_count(stash_count[l]),
+      .hold(hold[l])
     );
   end
 
@@ -259,6 +261,7 @@
     .accept(accept),
     .increment(increment),
     .stash_count(stash_count),
+    .hold(hold),
     .enable(enable),
     .epoch_length(epoch_length),
     .weight(weight),
diff -ru a/rtl/pre_cfg_clk.sv b/rtl/pre_cfg_clk.sv
--- a/rtl/pre_cfg_clk.sv
+++ b/rtl/pre_cfg_clk.sv
@@ -25,6 +25,7 @@
   input  logic                                    accept,
   input  logic [LEVELS-1:0][7:0][1:0]             increment,
   input  logic [LEVELS-1:0][2:0]                  stash_count,
+  input  logic [LEVELS-1:0]                       hold,
 
   output logic                                    enable,
   output logic [31:0]                             epoch_length,
@@ -155,6 +156,17 @@
     end
   end
 
+  // Insert hold seen, per level; kept through a clear while the level still holds
+  logic [LEVELS-1:0] held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held <= '0;
+    end else begin
+      held <= hold | (held & ~{LEVELS{clear_counters}});
+    end
+  end
+
   // Snapshot for counter, STATUS and EPOCH reads
   logic snapshot_reset_n;
   logic snapshot_request_sync;
@@ -174,6 +186,7 @@
     status = '0;
     status[0] = running;
     status[1] = clearing;
+    status[7:4] = held;
     for (int l = 0; l < LEVELS; l++) begin
       status[16 + 3*l +: 3] = stash_count[l];
     end
diff -ru a/rtl/pre_level_ctrl.sv b/rtl/pre_level_ctrl.sv
--- a/rtl/pre_level_ctrl.sv
+++ b/rtl/pre_level_ctrl.sv
@@ -30,7 +30,8 @@
   output logic                           decision_valid,
   output logic [SCORE_W-1:0]             decision_score,
   output logic [7:0][1:0]                increment,
-  output logic [2:0]                     stash_count
+  output logic [2:0]                     stash_count,
+  output logic                           hold
 );
 
   localparam int ENTRIES = RELOC_REGS + STASH_ENTRIES;
@@ -119,6 +120,7 @@
   logic dec_cancel;
   logic dec_cancel_way;
   logic [ID_W-1:0] dec_cancel_id;
+  logic dec_skip;
 
   // Precomputed at A+6
   logic [WAYS-1:0] pre_prev_bucket;
@@ -199,7 +201,7 @@
       pre_stash_new <= '0;
     end else if (phase == 2'd0) begin
       for (int w = 0; w < WAYS; w++) begin
-        pre_prev_bucket[w] <= dec_valid && dec_way == 1'(w) && dec_bucket == stage_bucket[w];
+        pre_prev_bucket[w] <= dec_valid && !dec_skip && dec_way == 1'(w) && dec_bucket == stage_bucket[w];
       end
       pre_prev_key <= dec_key == stage_key;
       pre_prev_decayed <= prev_decayed;
@@ -330,8 +332,23 @@
 
   assign stash_hit = |pre_match;
 
-  // Inserts are issued here alone, so that a hold of inserts can be added to this term
-  assign insert_issue = !hit[0] && !hit[1];
+  // Insert hold: from a full stash until it drains to one entry, a miss that
+  // is not a stash hit is neither inserted nor written. A clear empties the
+  // stash, so the hold ends at the next edge without a term of its own.
+  logic hold_miss;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold <= 1'b0;
+    end else if (stash_count == 3'(STASH_ENTRIES)) begin
+      hold <= 1'b1;
+    end else if (stash_count <= 3'd1) begin
+      hold <= 1'b0;
+    end
+  end
+
+  assign hold_miss = phase == 2'd1 && stage_valid && hold && !hit[0] && !hit[1] && !stash_hit;
+  assign insert_issue = !hit[0] && !hit[1] && !hold_miss;
 
   assign victim_needed = insert_issue && !(|empty[0]) && !(|empty[1]);
 
@@ -385,6 +402,7 @@
       dec_cancel <= 1'b0;
       dec_cancel_way <= 1'b0;
       dec_cancel_id <= '0;
+      dec_skip <= 1'b0;
     end else if (phase == 2'd1) begin
       dec_valid <= stage_valid;
       dec_way <= write_way;
@@ -402,6 +420,7 @@
       dec_cancel <= take_stash && entry_running[stash_entry];
       dec_cancel_way <= entry_way[stash_entry];
       dec_cancel_id <= entry_id(int'(stash_entry));
+      dec_skip <= hold_miss;
     end
   end
 
@@ -685,6 +704,18 @@
     end
   end
 
+  // A held decision sends no write command. skip_write is set only in the cycle
+  // before the write edge, so it may mask the valid bits at every edge.
+  logic skip_write;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skip_write <= 1'b0;
+    end else begin
+      skip_write <= hold_miss;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       command <= '0;
@@ -696,19 +727,19 @@
       case (phase)
         2'd1: begin
           command <= lookup_command;
-          command_valid <= lookup_valid_way;
+          command_valid <= lookup_valid_way & ~{WAYS{skip_write}};
           command_cancel <= '0;
           command_bucket <= lookup_bucket;
         end
         2'd2: begin
           command <= write_command;
-          command_valid <= write_valid_way;
+          command_valid <= write_valid_way & ~{WAYS{skip_write}};
           command_cancel <= write_cancel_way;
           command_bucket <= {WAYS{write_command.bucket}};
         end
         default: begin
           command <= relocation_command;
-          command_valid <= relocation_valid_way;
+          command_valid <= relocation_valid_way & ~{WAYS{skip_write}};
           command_cancel <= '0;
           command_bucket <= {WAYS{relocation_command.bucket}};
         end
