# ============================================================================
# tb.patch  Revision B cases of the block testbench
# ============================================================================

--- a/tb/rsm_tb_pkg.sv
+++ b/tb/rsm_tb_pkg.sv
@@ -46,12 +46,13 @@
   localparam int C_READ_ERROR   = 15;
   localparam int COUNTERS       = 16;
 
-  localparam int IRQ_CRC     = 0;
-  localparam int IRQ_FRAMING = 1;
-  localparam int IRQ_DISCARD = 2;
-  localparam int IRQ_WRITE   = 3;
-  localparam int IRQ_READ    = 4;
-  localparam int IRQ_ICV     = 5;
+  localparam int IRQ_CRC          = 0;
+  localparam int IRQ_FRAMING      = 1;
+  localparam int IRQ_DISCARD      = 2;
+  localparam int IRQ_WRITE        = 3;
+  localparam int IRQ_READ         = 4;
+  localparam int IRQ_ICV          = 5;
+  localparam int IRQ_DISCARD_DATA = 6;
 
   // ---------------------------------------------------------------- transmission kinds
   localparam int K_GOOD      = 0;
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -855,8 +855,8 @@
     end
   endtask
 
-  function automatic logic [5:0] irq_expected();
-    logic [5:0] bits;
+  function automatic logic [6:0] irq_expected();
+    logic [6:0] bits;
     bits = '0;
     bits[IRQ_CRC] = u_score.counts[V_CRC_ERROR] != 0;
     bits[IRQ_FRAMING] = u_score.counts[V_FRAMING_ERROR] != 0 || u_score.expect_count[C_FRAME_ERROR] > 0;
@@ -864,14 +864,16 @@
     bits[IRQ_WRITE] = pbm_werr_count != 0;
     bits[IRQ_READ] = pbm_rerr_count != 0;
     bits[IRQ_ICV] = u_score.counts[C_ICV_ERROR] != 0;
+    bits[IRQ_DISCARD_DATA] = u_score.expect_count[C_DISCARD_DATA] > 0;
     return bits;
   endfunction
 
-  task automatic check_irq(string what, logic [5:0] bits);
+  // DISCARD_DATA has no enable and never raises irq.
+  task automatic check_irq(string what, logic [6:0] bits);
     logic [31:0] value;
     csr_read(R_IRQ_STATUS, value);
-    if (value !== {26'h0, bits})
-      fail($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, value, {26'h0, bits}));
+    if (value !== {25'h0, bits})
+      fail($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, value, {25'h0, bits}));
     wait_cycles(4);
     if (irq !== |(value[5:0] & shadow_irq_enable[5:0]))
       fail($sformatf("%s: irq %0b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, irq, value[5:0], shadow_irq_enable[5:0]));
@@ -1098,7 +1100,7 @@
 
     final_probes("workload");
     check_counters("workload");
-    check_irq("workload", 6'h00);
+    check_irq("workload", 7'h00);
   endtask
 
   longint msdus_at_hold = 0;
@@ -1590,9 +1592,9 @@
       plan.push_back(s);
     final_probes("errors");
     check_counters("errors");
-    check_irq("errors", (stations < MAX_STATIONS) ? 6'h3B : 6'h3A);
+    check_irq("errors", (stations < MAX_STATIONS) ? 7'h3B : 7'h3A);
     csr_write(R_IRQ_STATUS, 32'h3F);
-    check_irq("errors after clearing", 6'h00);
+    check_irq("errors after clearing", 7'h00);
 
     merge_rotation();
     resync_read_end();
@@ -2046,6 +2048,201 @@
     wait_station(d, 4000, "window opened behind the discard");
   endtask
 
+  // IRQ_STATUS.DISCARD_DATA is left clear by an empty window that closes, set with DISCARD by a
+  // window dropped with PBs in it, and cleared only by a write of 1 with wstrb[0]. The case runs
+  // before the concurrent ones, so that no other aging action sets a bit meanwhile.
+  task automatic aging_sticky_status();
+    int     id;
+    int     s;
+    longint stamp;
+
+    // empty window closes
+    s = 30;
+    new_station(s, 3000);
+    gen_to_segs(s, 1);
+    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 3000, 1);
+    wait_verdict(id);
+    wait_station(s, 4000, "sticky status, empty window");
+    wait_cycles(100);
+    id = probe(1, s, V_DUPLICATE, 3001, 1);
+    wait_verdict(id);
+    stamp = cycle_now;
+    wait_until(stamp + STAMP_AFTER);
+    id = probe(2, s, V_NO_WINDOW, 0, 0);
+    wait_verdict(id);
+    csr_expect(R_IRQ_STATUS, 32'h04, "IRQ_STATUS after an empty window closed");
+    csr_write(R_IRQ_STATUS, 32'h04);
+
+    // window with PBs dropped, PB 3101 lost
+    s = 31;
+    new_station(s, 3100);
+    void'(gen_frame(s, 700));
+    gen_to_segs(s, 5);
+    id = send_seg(0, s, 0, 1'b1, V_ACCEPTED, 3100, 1);
+    wait_verdict(id);
+    stamp = tx[id].last_cycle;
+    id = send_seg(1, s, 2, 1'b0, V_ACCEPTED, 3100, 1);
+    id = send_seg(2, s, 3, 1'b0, V_ACCEPTED, 3100, 1);
+    wait_verdict(id);
+    wait_until(stamp + STAMP_AFTER);
+    id = probe(0, s, V_DUPLICATE, 3104, 1);
+    wait_verdict(id);
+    csr_expect(R_IRQ_STATUS, 32'h44, "IRQ_STATUS after a window with PBs was dropped");
+    wait_cycles(4);
+    if (irq !== 1'b1)
+      fail("irq low with IRQ_STATUS.DISCARD and its enable set");
+
+    // clears
+    csr_write(R_IRQ_STATUS, 32'h40, 4'b1110);
+    csr_expect(R_IRQ_STATUS, 32'h44, "IRQ_STATUS after a write of 1 to DISCARD_DATA without wstrb[0]");
+    csr_write(R_IRQ_STATUS, 32'hFFFF_FFBB);
+    csr_expect(R_IRQ_STATUS, 32'h44, "IRQ_STATUS after a write of 1 to every other bit but DISCARD");
+    csr_write(R_IRQ_STATUS, 32'h04);
+    csr_expect(R_IRQ_STATUS, 32'h40, "IRQ_STATUS after DISCARD was cleared");
+    csr_write(R_IRQ_ENABLE, 32'hFF);
+    csr_expect(R_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE with DISCARD_DATA pending");
+    for (int i = 0; i < 16; i++) begin
+      @(posedge clk_core);
+      if (irq !== 1'b0) begin
+        fail("irq high with only IRQ_STATUS.DISCARD_DATA set and every enable written 1");
+        break;
+      end
+    end
+    csr_write(R_IRQ_STATUS, 32'h40, 4'b0001);
+    csr_expect(R_IRQ_STATUS, 32'h00, "IRQ_STATUS after a write of 1 to DISCARD_DATA");
+
+    id = send_seg(1, s, 1, 1'b0, V_DUPLICATE, 3104, 1);
+    wait_verdict(id);
+    send_rest(s, 4);
+    seg_abandoned[s][1] = 1'b1;
+    data_discards++;
+  endtask
+
+  // Sixteen windows, each with PB first + 1 lost, are dropped while IRQ_STATUS is cleared by one
+  // write after another, with bits 2 and 6 both written 1. A dropped window sets both bits at one
+  // edge, so every read must show them equal, also when a discard meets the edge of a clear. PBs
+  // for inactive stations go in meanwhile, because their verdicts hold the aging visits back and
+  // so shift each discard against the clk_cfg edges. The limit keeps the emptied windows from
+  // closing during the case, which the counters confirm. The last
+  // window opens late, so that its discard comes after the clears and leaves DISCARD_DATA set for
+  // rst_core_n to clear.
+  localparam int RACE_STATIONS = 16;
+  localparam int RACE_LIMIT    = 48;
+  localparam int RACE_LATE     = 1600;
+
+  task automatic aging_sticky_race();
+    int          id;
+    int          s;
+    int          first [RACE_STATIONS];
+    int          both;
+    int          reads;
+    bit          rdone;
+    logic [1:0]  rresp;
+    logic [31:0] value;
+    logic [31:0] count;
+    logic [31:0] data_before;
+    logic [31:0] all_before;
+    longint      start;
+
+    // every window closes first
+    aging_on = 1'b1;
+    csr_write(R_AGE_LIMIT, 32'(STALL_LIMIT));
+    csr_write(R_CTRL, 32'h3F);
+    wait_cycles(AGE_TICK_CYCLES * (STALL_LIMIT + 2) + 8 * stations);
+    for (s = 0; s < stations; s++) begin
+      id = tx_probe(s % LANES, s, 16'(ssn_base[s] - 16'd20000), 1'b0);
+      tx_send(id);
+    end
+    wait_lanes(6000, "windows closed before the race");
+    csr_write(R_AGE_LIMIT, 32'(RACE_LIMIT));
+    csr_write(R_IRQ_STATUS, 32'h7F);
+    csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), data_before);
+    csr_read(R_COUNTERS + 12'(4 * C_DISCARD), all_before);
+
+    // PB first + 1 of each window is lost
+    for (s = 0; s < RACE_STATIONS; s++) begin
+      if (seg_total(s) == 0)
+        ssn_base[s] = 5000 + 100 * s;
+      first[s] = seg_total(s);
+      void'(gen_frame(s, 1100));
+      gen_to_segs(s, first[s] + 3);
+    end
+    start = cycle_now;
+    for (s = 0; s < RACE_STATIONS; s++) begin
+      id = tx_seg(s % LANES, s, first[s], 1'b1);
+      tx_expect(id, V_ACCEPTED, ssn_of(s, first[s]), 1);
+      if (s == RACE_STATIONS - 1)
+        tx[id].start_cycle = start + RACE_LATE;
+      tx_send(id);
+      id = send_seg(s % LANES, s, first[s] + 2, 1'b0, V_ACCEPTED, ssn_of(s, first[s]), 1);
+    end
+    wait_until(start + AGE_TICK_CYCLES * RACE_LIMIT - 300);
+
+    // clears against the discards of all windows but the last
+    both = 0;
+    reads = 0;
+    cfg_lock();
+    race_on = 1'b1;
+    while (race_on) begin
+      cfg_read_raw(R_IRQ_STATUS, value, rresp, rdone);
+      reads++;
+      if (value[IRQ_DISCARD_DATA] != value[IRQ_DISCARD])
+        fail($sformatf("sticky race: IRQ_STATUS reads %08h, DISCARD and DISCARD_DATA differ", value));
+      if (value[IRQ_DISCARD_DATA])
+        both++;
+      cfg_read_raw(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count, rresp, rdone);
+      if (count >= data_before + 32'(RACE_STATIONS - 1) || cycle_now > start + 3 * AGE_TICK_CYCLES * RACE_LIMIT)
+        race_on = 1'b0;
+    end
+    while (race_writing)
+      @(posedge clk_core);
+    cfg_busy = 1'b0;
+    $display("sticky race: %0d reads, %0d with DISCARD_DATA set", reads, both);
+    wait_lanes(4000, "sticky race");
+
+    // last window
+    while (count < data_before + 32'(RACE_STATIONS) && cycle_now < start + 3 * AGE_TICK_CYCLES * RACE_LIMIT)
+      csr_read(R_COUNTERS + 12'(4 * C_DISCARD_DATA), count);
+    if (count != data_before + 32'(RACE_STATIONS))
+      fail($sformatf("sticky race: CNT_DISCARD_DATA went from %0d to %0d, expected %0d discards", data_before, count,
+                     RACE_STATIONS));
+    csr_expect(R_IRQ_STATUS, 32'h44, "IRQ_STATUS after the last window was dropped");
+    csr_expect(R_COUNTERS + 12'(4 * C_DISCARD), all_before + 32'(RACE_STATIONS), "CNT_DISCARD after the race");
+
+    // rst_core_n clears DISCARD_DATA
+    wait_landed(2000, "sticky race");
+    reset_pulse(4, 0);
+    csr_expect(R_IRQ_STATUS, 32'h00, "IRQ_STATUS in the first cycle after rst_core_n");
+    wait_ready();
+  endtask
+
+  // The clears and the PBs for inactive stations run in processes of their own, because Verilator's
+  // function splitting can put a join in another function than its fork.
+  bit race_on      = 1'b0;
+  bit race_writing = 1'b0;
+
+  initial begin
+    logic [1:0] resp;
+    bit         done;
+    wait (race_on);
+    race_writing = 1'b1;
+    while (race_on)
+      cfg_write_raw(R_IRQ_STATUS, 32'h44, 4'hF, 0, resp, done);
+    race_writing = 1'b0;
+  end
+
+  initial begin
+    int id;
+    wait (race_on);
+    while (race_on) begin
+      id = tx_probe(rnd_range(RS_TEST, 0, LANES - 1), rnd_range(RS_TEST, RACE_STATIONS, stations - 1),
+                    16'(rnd(RS_TEST)), 1'b0);
+      tx_expect(id, V_NO_WINDOW, 0, 0);
+      tx_send(id);
+      wait_cycles(rnd_range(RS_TEST, 30, 90));
+    end
+  end
+
   // The concurrent cases run as processes of their own, started together.
   bit aging_go       = 1'b0;
   int aging_finished = 0;
@@ -2119,6 +2316,7 @@
     gen_pad_pct = 0;
     plan_clear();
 
+    aging_sticky_status();
     aging_go = 1'b1;
     wait (aging_finished == 8);
     used = plan;
@@ -2158,6 +2356,7 @@
     $display("aging: %0d windows dropped, %0d closed", data_discards, u_score.deactivations);
     check_counters("aging");
     check_irq("aging", irq_expected());
+    aging_sticky_race();
   endtask
 
   // ================================================================ window cases
@@ -2669,6 +2868,73 @@
   endtask
 
   // ================================================================ registers
+  // A lane with NO_FREE_SLOT set takes the next burst grant ahead of round-robin. Lane 3 lands a
+  // PB, so it was granted last, and then loads a second PB alone while AW and W are held, so that
+  // every grant the held channel can take goes to lane 3. Lanes 1 and 2 then fill their three
+  // slots and lane 0 holds one PB. At the release every lane holds two full bursts, and the first
+  // grant to a lane other than 3 must go to lane 1, the first urgent lane after lane 3, and the
+  // next to lane 2. Round-robin alone would give lane 0 and then lane 1.
+  task automatic urgent_grants();
+    int          id;
+    int          first;
+    int          held;
+    logic [31:0] value;
+    string       order;
+
+    // lane 3 granted last
+    new_station(4, 4000);
+    gen_to_segs(4, 2);
+    new_station(5, 5000);
+    gen_to_segs(5, 3);
+    new_station(6, 6000);
+    gen_to_segs(6, 3);
+    new_station(7, 7000);
+    gen_to_segs(7, 1);
+    aw_log_id.delete();
+    address_log = 1'b1;
+    id = send_seg(3, 4, 0, 1'b1, V_ACCEPTED, 4000, 1);
+    wait_landed(3000, "urgent grants, first PB of lane 3");
+
+    // channel held while the lanes load
+    pbm_aw_stall = 100;
+    pbm_w_hold = 1'b1;
+    id = send_seg(3, 4, 1, 1'b0, V_ACCEPTED, -1, 1);
+    wait_verdict(id);
+    wait_cycles(100);
+    for (int seg = 0; seg < 3; seg++) begin
+      id = send_seg(1, 5, seg, seg == 0, V_ACCEPTED, 5000, 1);
+      id = send_seg(2, 6, seg, seg == 0, V_ACCEPTED, 6000, 1);
+    end
+    wait_verdict(id);
+    id = send_seg(0, 7, 0, 1'b1, V_ACCEPTED, 7000, 1);
+    wait_verdict(id);
+    wait_cycles(100);
+    csr_read(R_STATUS, value);
+    if (value != 32'h16)
+      fail($sformatf("urgent grants: STATUS %08h before the release, expected NO_FREE_SLOT 0110 and READY", value));
+    held = aw_log_id.size();
+
+    // release
+    pbm_aw_stall = 0;
+    pbm_w_hold = 1'b0;
+    wait_landed(6000, "urgent grants");
+    address_log = 1'b0;
+
+    // grant order
+    first = -1;
+    order = "";
+    foreach (aw_log_id[i]) begin
+      if (first < 0 && aw_log_id[i] != 3)
+        first = i;
+      order = {order, $sformatf("%0d", aw_log_id[i])};
+    end
+    if (held != 8 || aw_log_id.size() != 72)
+      fail($sformatf("urgent grants: %0d bursts before the hold and %0d in all, expected 8 and 72", held,
+                     aw_log_id.size()));
+    else if (first < held || first + 1 >= aw_log_id.size() || aw_log_id[first] != 1 || aw_log_id[first + 1] != 2)
+      fail($sformatf("urgent grants: AWID order %s, expected lanes 1 and 2 first after the bursts of lane 3", order));
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] last_count;
@@ -2878,6 +3144,7 @@
     pbm_w_stall = 0;
     wait_cycles(800);
     csr_expect(R_STATUS, 32'h10, "STATUS after the slots drained");
+    urgent_grants();
 
     feed_mode = 1;
     run_traffic(40000, "registers drain");
@@ -3023,7 +3290,7 @@
     end
     final_probes("stations");
     check_counters("stations");
-    check_irq("stations", 6'h00);
+    check_irq("stations", 7'h00);
   endtask
 
   // ================================================================ backlog at full load
@@ -3351,7 +3618,7 @@
       fail($sformatf("%0d PBs rejected as ahead of the window", u_score.counts[V_AHEAD]));
     final_probes("backlog");
     check_counters("backlog");
-    check_irq("backlog", 6'h00);
+    check_irq("backlog", 7'h00);
   endtask
 
   // ---------------------------------------------------------------- test selection
