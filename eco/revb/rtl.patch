--- a/rtl/rsm.sv
+++ b/rtl/rsm.sv
@@ -294,6 +294,7 @@
     .pb_ssn          (pb_ssn),
     .slot_free_valid (slot_free_valid),
     .slot_free       (slot_free),
+    .no_free_slot    (no_free_slot),
     .stg_ren         (stg_ren),
     .stg_raddr       (stg_raddr),
     .stg_rdata       (stg_rdata),
--- a/rtl/rsm_csr.sv
+++ b/rtl/rsm_csr.sv
@@ -67,7 +67,7 @@
   logic [31:0] count_value;
   logic [7:0]  verdict_hit;
   logic [15:0] count_event;
-  logic [5:0]  irq_event;
+  logic [6:0]  irq_event;
 
   // event decode
   for (genvar code = 0; code < 8; code++) begin : g_verdict
@@ -86,7 +86,8 @@
                         verdict_hit};
 
   // IRQ_STATUS bit order
-  assign irq_event = {icv_error_event,
+  assign irq_event = {discard_data_event,
+                      icv_error_event,
                       read_error_event,
                       write_error_event,
                       discard_event,
--- a/rtl/rsm_csr_registers.sv
+++ b/rtl/rsm_csr_registers.sv
@@ -35,7 +35,7 @@
   // status and interrupt sources
   input  logic        core_ready,
   input  logic [3:0]  no_free_slot,
-  input  logic [5:0]  irq_event,
+  input  logic [6:0]  irq_event,
   output logic        irq
 );
 
@@ -62,8 +62,8 @@
   logic       write_max_msdu;
   logic       write_irq_status;
   logic       write_irq_enable;
-  logic [5:0] irq_clear;
-  logic [5:0] irq_status;
+  logic [6:0] irq_clear;
+  logic [6:0] irq_status;
   logic [5:0] irq_enable;
   logic       count_selected;
 
@@ -193,12 +193,13 @@
     end
   end
 
-  // IRQ_STATUS, an event beats a clear in the same cycle
-  assign irq_clear = (write_irq_status && write_strobe[0]) ? write_data[5:0] : 6'h00;
+  // IRQ_STATUS, an event beats a clear in the same cycle. Bit 6
+  // (DISCARD_DATA) has no enable and raises no interrupt.
+  assign irq_clear = (write_irq_status && write_strobe[0]) ? write_data[6:0] : 7'h00;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 6'h00;
+      irq_status <= 7'h00;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_event;
     end
@@ -208,7 +209,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status[5:0] & irq_enable);
     end
   end
 
@@ -230,7 +231,7 @@
         ADDR_AGE_TICK:   read_value = {16'h0, age_tick};
         ADDR_MAX_MSDU:   read_value = {18'h0, max_msdu};
         ADDR_STATUS:     read_value = {27'h0, core_ready, no_free_slot};
-        ADDR_IRQ_STATUS: read_value = {26'h0, irq_status};
+        ADDR_IRQ_STATUS: read_value = {25'h0, irq_status};
         ADDR_IRQ_ENABLE: read_value = {26'h0, irq_enable};
         default:         read_error = 1'b1;
       endcase
--- a/rtl/rsm_merge.sv
+++ b/rtl/rsm_merge.sv
@@ -14,6 +14,7 @@
   input  logic [3:0][15:0]  pb_ssn,
   output logic [3:0]        slot_free_valid,
   output logic [3:0][1:0]   slot_free,
+  input  logic [3:0]        no_free_slot,
 
   output logic [3:0]        stg_ren,
   output logic [3:0][8:0]   stg_raddr,
@@ -53,6 +54,8 @@
 
   // ---------------------------------------------------------------- declarations
   logic [LANES-1:0]        burst_ready;
+  logic [LANES-1:0]        burst_urgent;
+  logic [LANES-1:0]        request;
   logic [LANES-1:0]        grant;
   logic [LANES-1:0]        beat_send;
   logic [LANES-1:0][127:0] beat_data;
@@ -126,6 +129,11 @@
   assign burst_end       = beat_go & (send_beat == 2'd3);
   assign grant_go        = (~sending | burst_end) & aw_stage_accept & (|burst_ready);
 
+  // A lane with no free staging slot goes ahead of round-robin. The OR of
+  // the requests equals the OR of burst_ready, so grant_go keeps its timing.
+  assign burst_urgent = burst_ready & no_free_slot;
+  assign request      = (|burst_urgent) ? burst_urgent : burst_ready;
+
   always_comb begin
     logic [1:0] candidate;
     logic       found;
@@ -133,7 +141,7 @@
     found      = 1'b0;
     for (int step = 1; step <= LANES; step++) begin
       candidate = last_grant + 2'(step);
-      if (!found && burst_ready[candidate]) begin
+      if (!found && request[candidate]) begin
         grant_lane = candidate;
         found      = 1'b1;
       end
