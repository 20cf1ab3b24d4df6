# ============================================================================
# cancel_last_cycle.patch
# No CANCEL for a host write in a step's last cycle
# ============================================================================

--- a/rtl/goshenite.sv
+++ b/rtl/goshenite.sv
@@ -122,6 +122,7 @@
   logic [3:0]   step_channel;
   logic         step_cancel;
   logic         step_done;
+  logic         step_last;
   logic         step_floor;
 
   logic         host_req;
@@ -375,6 +376,7 @@
     .step_channel  (step_channel),
     .step_cancel   (step_cancel),
     .step_done     (step_done),
+    .step_last     (step_last),
     .step_floor    (step_floor)
   );
 
@@ -446,6 +448,7 @@
     .step_active         (step_active),
     .step_channel        (step_channel),
     .step_done           (step_done),
+    .step_last           (step_last),
     .step_floor          (step_floor),
     .step_cancel         (step_cancel),
     .proj_ram_enable     (proj_ram_enable),
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -36,6 +36,7 @@
   input  logic        step_active,
   input  logic [3:0]  step_channel,
   input  logic        step_done,
+  input  logic        step_last,
   input  logic        step_floor,
   output logic        step_cancel,
 
@@ -361,9 +362,10 @@
   // ==========================================================================
 
   // Registered, so it is valid in every cycle that proj_req is high, because
-  // a host write is only made in a cycle where proj_req is low.
+  // a host write is only made in a cycle where proj_req is low. A write in
+  // the step's last cycle comes after the store, so it cancels nothing.
   assign cancel_set = host_go && access_write && column_exists
-                    && step_active && !step_done
+                    && step_active && !step_done && !step_last
                     && access_addr[10:7] == step_channel;
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -45,6 +45,7 @@
   output logic [3:0]  step_channel,
   input  logic        step_cancel,
   output logic        step_done,
+  output logic        step_last,
   output logic        step_floor
 );
 
@@ -117,6 +118,7 @@
 
   assign desc_ready = take_q;
   assign step_done  = done_q;
+  assign step_last  = finish;
   assign step_floor = floor_q;
 
   // The step clock opens in the cycle that the descriptor is taken and
