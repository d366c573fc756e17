--- a/rtl/slice/pf_conflict_buffer.sv
+++ b/rtl/slice/pf_conflict_buffer.sv
@@ -44,7 +44,8 @@
   output logic                     late_remote,
   input  logic                     late_accept,
 
-  output logic [CB_ENTRIES-1:0]    released_late
+  output logic [CB_ENTRIES-1:0]    released_late,
+  output logic                     freed
 );
 
   // ----------------------------------------------------------------------
@@ -423,9 +424,18 @@
     d2d_entry_late <= d2d_entry;
   end
 
-  assign ack_returns = {1'b0, mesh_hit_late & released_late[mesh_entry_late]} +
-                       {1'b0, d2d_hit_late & released_late[d2d_entry_late] &
-                              ~(mesh_hit_late & (mesh_entry_late == d2d_entry_late))};
+  logic                     mesh_freed;
+  logic                     d2d_freed;
+
+  assign mesh_freed = mesh_hit_late & released_late[mesh_entry_late];
+  assign d2d_freed = d2d_hit_late & released_late[d2d_entry_late];
+  assign ack_returns = {1'b0, mesh_freed} +
+                       {1'b0, d2d_freed & ~(mesh_hit_late & (mesh_entry_late == d2d_entry_late))};
+
+  // Only an entry freed by an acknowledgement can have held a directory
+  // entry, so only such a release can make a waiting read's victim eligible.
+  // A read's entry given back by its retried lookup holds none.
+  assign freed = mesh_freed | d2d_freed;
 
   // Returns count late, which only understates what is free. The entries
   // taken by the last issue are subtracted at the compare.
--- a/rtl/slice/pf_req_queue.sv
+++ b/rtl/slice/pf_req_queue.sv
@@ -42,7 +42,8 @@
   input  logic [INDEX_BITS-1:0]    finish_index,
   input  logic                     finish_retry,
 
-  input  logic [CB_ENTRIES-1:0]    released
+  input  logic [CB_ENTRIES-1:0]    released,
+  input  logic                     freed
 );
 
   // ----------------------------------------------------------------------
@@ -57,9 +58,6 @@
   logic [DEPTH-1:0]         older [DEPTH];
 
   logic [3:0]               release_history;
-  logic                     any_release;
-
-  assign any_release = (released != '0);
 
   // ----------------------------------------------------------------------
   // Arrival
@@ -255,11 +253,13 @@
           valid[i] <= 1'b0;
           issued[i] <= 1'b0;
         end
-        // A release since the lookup sampled its holds may have freed a victim
+        // A read with no eligible victim waits for an entry freed by an
+        // acknowledgement. One freed since the lookup sampled its holds may
+        // already have freed a victim.
         if (finish_here & finish_retry) begin
           issued[i] <= 1'b0;
-          wait_full[i] <= ~any_release & (release_history == 4'd0);
-        end else if (any_release) begin
+          wait_full[i] <= ~freed & (release_history == 4'd0);
+        end else if (freed) begin
           wait_full[i] <= 1'b0;
         end
       end
@@ -291,7 +291,7 @@
     if (!rst_n) begin
       release_history <= '0;
     end else begin
-      release_history <= {release_history[2:0], any_release};
+      release_history <= {release_history[2:0], freed};
     end
   end
 
--- a/rtl/slice/pf_slice.sv
+++ b/rtl/slice/pf_slice.sv
@@ -125,6 +125,7 @@
   logic [INDEX_BITS-1:0]    finish_index;
   logic                     finish_retry;
   logic [CB_ENTRIES-1:0]    released;
+  logic                     freed;
 
   pf_req_queue #(
     .DEPTH        (QUEUE_DEPTH),
@@ -154,7 +155,8 @@
     .finish_valid     (finish_valid),
     .finish_index     (finish_index),
     .finish_retry     (finish_retry),
-    .released         (released)
+    .released         (released),
+    .freed            (freed)
   );
 
   // ----------------------------------------------------------------------
@@ -317,7 +319,8 @@
     .late_data        (late_data),
     .late_remote      (late_remote),
     .late_accept      (late_accept),
-    .released_late    (released)
+    .released_late    (released),
+    .freed            (freed)
   );
 
   // ----------------------------------------------------------------------
