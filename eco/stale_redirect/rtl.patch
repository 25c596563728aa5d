diff -ru a/rtl/bpu_ftq.v b/rtl/bpu_ftq.v
--- a/rtl/bpu_ftq.v	2026-12-20 17:57:26.951040033 +0000
+++ b/rtl/bpu_ftq.v	2026-12-20 18:15:16.115798651 +0000
@@ -30,6 +30,7 @@
   input      [4:0]   restore_index,
   input      [31:0]  restore_select,
   input      [31:0]  restore_cond_select,
+  output             restore_live,
   output     [38:5]  restore_window,
   output             restore_has_cond,
   output     [6:0]   restore_history_pointer,
@@ -90,6 +91,10 @@
   wire [4:0]               truncated_index;
   wire                     truncated_wrap;
   wire                     truncate;
+  wire                     window_wrapped;
+  wire                     from_head;
+  wire                     before_tail;
+  wire [4:0]               cut_index;
   wire [5:0]               tail_pointer;
   wire                     full;
   wire                     commit_fire;
@@ -213,8 +218,22 @@
   // youngest entry) or empty (the entry is already committed). An entry
   // that is given up is removed too, so the new tail is the entry itself,
   // and when that equals the head index the queue is empty.
-  assign truncated_index = ~restore_keep ? restore_index :
-                           (restore_index == LAST) ? 5'd0 : restore_index + 5'd1;
+  // Cut at the head for an entry outside the live window
+  // The queue holds the entries from the commit pointer up to the enqueue
+  // pointer. A restore that names any other entry (committed in an earlier
+  // cycle, removed by an earlier redirect, or never allocated) empties the
+  // queue, so a commit in the same cycle finds no entry. The restore unit
+  // then gives keep at 0, and the history and the return stack come from the
+  // named entry's storage.
+  assign window_wrapped = enqueue_pointer[5] ^ commit_pointer[5];
+  assign from_head = restore_index >= commit_pointer[4:0];
+  assign before_tail = restore_index < enqueue_pointer[4:0];
+  assign restore_live = (restore_index <= LAST) &
+                        (window_wrapped ? from_head | before_tail : from_head & before_tail);
+  assign cut_index = restore_live ? restore_index : commit_pointer[4:0];
+
+  assign truncated_index = ~restore_keep ? cut_index :
+                           (cut_index == LAST) ? 5'd0 : cut_index + 5'd1;
   assign truncated_wrap = (truncated_index > commit_pointer[4:0]) ? commit_pointer[5] :
                           (truncated_index < commit_pointer[4:0]) ? ~commit_pointer[5] :
                           (restore_keep & full ? ~commit_pointer[5] : commit_pointer[5]);
diff -ru a/rtl/bpu_predict_pipe.v b/rtl/bpu_predict_pipe.v
--- a/rtl/bpu_predict_pipe.v	2026-12-20 17:57:26.951215752 +0000
+++ b/rtl/bpu_predict_pipe.v	2026-12-20 18:15:16.116488568 +0000
@@ -110,6 +110,7 @@
   output [31:0]  restore_select,
   output [31:0]  restore_cond_select,
   input          restore_has_cond,
+  input          restore_live,
   output [2:0]   epoch,
 
   // Events
@@ -295,7 +296,8 @@
   assign restore_valid = restore_q_valid;
   assign restore_boot = restore_q_valid & restore_q_boot;
   assign restore_index = restore_q_index;
-  assign restore_keep = restore_q_keep;
+  // Keep nothing for an entry outside the FTQ's live window
+  assign restore_keep = restore_q_keep & restore_live;
   assign restore_select = restore_q_select;
 
   // Read the entry's branch flag through a copy of the select
@@ -310,12 +312,12 @@
   assign restore_call = (restore_q_kind == KIND_CALL) | (restore_q_kind == KIND_INDIRECT_CALL) | (restore_q_kind == KIND_SHORT_CALL);
 
   assign history_restore_valid = restore_valid & ~restore_boot;
-  assign history_restore_shift = restore_q_keep & (restore_cond | restore_has_cond);
-  assign history_restore_bit = restore_q_keep & restore_cond & restore_q_taken;
+  assign history_restore_shift = restore_keep & (restore_cond | restore_has_cond);
+  assign history_restore_bit = restore_keep & restore_cond & restore_q_taken;
 
   assign ras_restore_valid = restore_valid & ~restore_boot;
-  assign ras_restore_push = restore_q_keep & restore_q_taken & restore_call;
-  assign ras_restore_pop = restore_q_keep & restore_q_taken & (restore_q_kind == KIND_RETURN);
+  assign ras_restore_push = restore_keep & restore_q_taken & restore_call;
+  assign ras_restore_pop = restore_keep & restore_q_taken & (restore_q_kind == KIND_RETURN);
 
   // Give the return address offset within the window
   // A slot names the last halfword of its transfer, so every call returns
diff -ru a/rtl/sirente_bpu.v b/rtl/sirente_bpu.v
--- a/rtl/sirente_bpu.v	2026-12-20 17:57:26.951766329 +0000
+++ b/rtl/sirente_bpu.v	2026-12-20 18:15:16.116928449 +0000
@@ -149,6 +149,7 @@
   wire         redirect_flush;
   wire         restore_valid;
   wire         restore_boot;
+  wire         restore_live;
   wire         restore_keep;
   wire [4:0]   restore_index;
   wire [31:0]  restore_select;
@@ -335,6 +336,7 @@
     .restore_select           (restore_select),
     .restore_cond_select      (restore_cond_select),
     .restore_has_cond         (restore_has_cond),
+    .restore_live             (restore_live),
     .epoch                    (epoch),
     .event_override           (event_override),
     .event_redirect           (event_redirect),
@@ -442,6 +444,7 @@
     .restore_index           (restore_index),
     .restore_select          (restore_select),
     .restore_cond_select     (restore_cond_select),
+    .restore_live            (restore_live),
     .restore_window          (restore_window),
     .restore_has_cond        (restore_has_cond),
     .restore_history_pointer (restore_history_pointer),
