--- a/tb/vcat_ref_model.sv
+++ b/tb/vcat_ref_model.sv
@@ -1,6 +1,6 @@
 module vcat_ref_model #(
   parameter int MEMBERS    = 12,
-  parameter int SWAP_DELAY = 16              // read frames from a packet's first frame to its change
+  parameter int SWAP_DELAY = 17              // read frames from a packet's first frame to its change
 ) (
   input  logic               clk,
   input  logic               rst_n,
@@ -317,9 +317,10 @@
     return seen != (1 << count) - 1;
   endfunction
 
-  // Judges the periods already applied, before the bench clears or reads the events.
+  // Judges the periods already applied, before the bench clears or reads the events. The sequence is
+  // judged at the first frame of the next period, which is a frame before the change in revision B.
   function automatic void judge_sequences(input int upto);
-    for (int f = 0; f <= upto && f < FRAMES; f++)
+    for (int f = 0; f <= upto + SWAP_DELAY - 16 && f < FRAMES; f++)
       if (seq_pending[f]) begin
         seq_pending[f] = 1'b0;
         if (sequence_bad(f))
@@ -336,9 +337,9 @@
   function automatic void take_record(input int m, input int mfas, input logic [7:0] vcoh1);
     int position;
     position = mfas % 16;
-    if (position == 2 && mfas >= 2 && seq_pending[mfas - 2]) begin
-      seq_pending[mfas - 2] = 1'b0;
-      if (sequence_bad(mfas - 2))
+    if (position == 2 && mfas + SWAP_DELAY >= 18 && seq_pending[mfas + SWAP_DELAY - 18]) begin
+      seq_pending[mfas + SWAP_DELAY - 18] = 1'b0;
+      if (sequence_bad(mfas + SWAP_DELAY - 18))
         seq_event = 1'b1;
     end
     if (last_mfas[m] >= 0 && mfas == (last_mfas[m] + 1) % FRAMES)
@@ -480,6 +481,8 @@
     frame = f;
     word = 0;
     frame_words = 952 * map_count[f];
+    if (frame_words == 0)
+      last_done = f;
   endfunction
 
   // Find the read frame that a word with dout_sof starts. Frames whose map is empty have no words and are passed.
--- a/tb/vcat_tb.sv
+++ b/tb/vcat_tb.sv
@@ -6,7 +6,7 @@
   localparam int BEATS      = 952;           // beats of one member frame
   localparam int FRAMES     = 256;
   localparam int SHOWN      = 20;            // errors printed before the run stops
-  localparam int SWAP_DELAY = 16;            // read frames from a packet's first frame to its change, 17 in revision B
+  localparam int SWAP_DELAY = 17;            // read frames from a packet's first frame to its change, 16 in revision A
   localparam logic [31:0] ALL = (32'd1 << MEMBERS) - 1;
 
   localparam logic [3:0] FIXED = 4'h0;
@@ -1238,15 +1238,15 @@
     latency_limit = 12;
     start_group();
     settle_status(20);
-    wait_done(34);
+    wait_done(SWAP_DELAY + 18);
     figure_open = 1'b0;
     if (latency_checked != 1)
-      fail($sformatf("the first word of frame 32 was checked for latency %0d times", latency_checked));
+      fail($sformatf("the first word of frame %0d was checked for latency %0d times", SWAP_DELAY + 16, latency_checked));
     gbps = real'(figure_words) * 128.0 / (real'(figure_last - figure_first + 1) * period_ns);
     $display("%0d words from cycle %0d to %0d", figure_words, figure_first, figure_last);
     $display("FIGURE payload_gbps %0.2f", gbps);
     if (figure_words != 3 * 952 * MEMBERS)
-      fail($sformatf("%0d words in frames 32 to 34", figure_words));
+      fail($sformatf("%0d words in frames %0d to %0d", figure_words, SWAP_DELAY + 16, SWAP_DELAY + 18));
     check_frame_registers();
     check_member_status();
     check_interrupts(7'd0, 7'h7F);
@@ -1329,6 +1329,59 @@
     check_member_status();
     check_interrupts(7'b0100110, 7'h7F);
     recovery_before_removal(1);
+    removal_past_restart(6);
+  endtask
+
+  // REMOVAL NAMED FOR A SKIPPED FRAME
+  // Member m fails in read frame r, so its removal is named for r + 2, and it stays failed. Back-pressure late in
+  // r + 1 then raises LOA, and the members are far enough into their frames that the read side starts again only
+  // at r + 3 or later. A change whose frame was skipped applies from the first frame after the restart, with no
+  // hold, so m must be out of that frame.
+  task automatic removal_past_restart(input int m);
+    int f;
+    int r;
+    int g;
+    int truncated;
+    bit done;
+    deadline_ns = $realtime + 12.0 * BEATS * 13.0 * period_ns;
+    f = next_send[m] / BEATS + 2;
+    for (int k = f; k < f + 8; k++)
+      defect[m][k] = 1'b1;
+    record_mode[m] = AT_BEAT;
+    record_beat[m] = 100;
+    expect_mst(m, ANY);
+    expect_failed[m] = ANY;
+    expect_confirmed[m] = ANY;
+    while (stat_mst[m] !== 1'b1)
+      @(posedge core_clk);
+    r = u_model.in_frame ? u_model.frame : u_model.frame + 1;
+    u_model.mark_undefined(m, r, FRAMES - 1);
+    u_model.leave_map(m, r + 2, r + 7);
+    $display("%0t member %0d failed in read frame %0d, its removal is named for %0d", $realtime, m, r, r + 2);
+
+    wait_inside(r + 1, 90);
+    truncated = u_model.frame;
+    for (int i = 0; i < MEMBERS; i++)
+      if (i != m && mst_expect[i] != 2'd1)
+        mst_expect[i] = ANY;
+    u_model.allow_restart(1'b1);
+    ready_level = 1'b0;
+    wait_cycles(3500);
+    words_after_hold = 0;
+    count_after_hold = 1'b1;
+    ready_level = 1'b1;
+    while (u_model.frame == truncated)
+      @(posedge core_clk);
+    u_model.allow_restart(1'b0);
+    g = u_model.frame;
+    $display("%0t stream restarted with frame %0d after frame %0d, member %0d %s", $realtime, g, truncated, m,
+             (u_model.active_mask(g) >> m) & 1 ? "still in the map" : "out of the map");
+    if (g <= r + 2)
+      fail($sformatf("stimulus: the read side restarted at frame %0d, not past the named frame %0d", g, r + 2));
+    else if ((u_model.active_mask(g) >> m) & 1)
+      fail($sformatf("member %0d is in the map of read frame %0d, the first after the restart, past its removal at %0d",
+                     m, g, r + 2));
+    wait_done_by(g, cycle + 2 * BEATS * 14, done);
   endtask
 
   task automatic test_lcas();
@@ -1383,12 +1436,13 @@
     wait_done(49);
     check_frame_registers();
 
-    // a defect reported halfway through frame 64 takes one member out at frame 66
+    // A defect reported halfway through frame 64 meets the change of the third period, which is
+    // held through read frame 64, and takes the member out with that change at frame 65.
     wait_sent(63);
     defect[failing][64] = 1'b1;
     record_mode[failing] = AT_BEAT;
-    u_model.leave_map(failing, removal(66), removal(66));
-    u_model.mark_undefined(failing, 64, removal(65));
+    u_model.leave_map(failing, 65, 65);
+    u_model.mark_undefined(failing, 64, 64);
     wait_sent(64);
     record_mode[failing] = RANDOM;
     expect_mst(failing, ANY);
@@ -1397,7 +1451,7 @@
     expect_mst(failing, 2'd1);
     expect_failed[failing] = 2'd1;
     expect_confirmed[failing] = ANY;
-    wait_done(removal(66));
+    wait_done(66);
     check_frame_registers();
     check_member_status();
     check_interrupts(7'b0100000, 7'h7F);
@@ -1636,7 +1690,7 @@
       begin
         while ((next_send[first] - next_send[late]) / 2 > 200)
           @(posedge core_clk);
-        u_model.join_map(late, u_model.frame + 1, u_model.frame + 4);
+        u_model.join_map(late, u_model.frame + 1, removal(u_model.frame + 4));
         latency_members |= 1 << late;
         while ((next_send[first] - next_send[late]) / 2 > 120)
           @(posedge core_clk);
@@ -1663,6 +1717,32 @@
     check_interrupts(7'b0000001, 7'h7B, 1'b0);
   endtask
 
+  // Failed members that report OK again before read frame f starts stay in the map, with their bytes correct from f.
+  // One that reports OK within 32 cycles of the first word of f may go either way, and the rest are out until back.
+  task automatic keep_recovered(input int skip, input int f, input int back);
+    longint ok_at [MEMBERS];
+    bit seen_fail [MEMBERS];
+    for (int m = 0; m < MEMBERS; m++) begin
+      ok_at[m] = -1;
+      seen_fail[m] = 1'b0;
+    end
+    while (u_model.frame < f) begin
+      @(posedge core_clk);
+      for (int m = 0; m < MEMBERS; m++)
+        if (m != skip) begin
+          if (stat_mst[m] === 1'b1)
+            seen_fail[m] = 1'b1;
+          if (stat_mst[m] === 1'b0 && seen_fail[m] && ok_at[m] < 0) begin
+            ok_at[m] = cycle;
+            u_model.leave_map(m, f, back);
+            u_model.join_map(m, back, back);
+          end
+          if (ok_at[m] >= 0 && cycle - ok_at[m] == 32)
+            u_model.join_map(m, f, f);
+        end
+    end
+  endtask
+
   task automatic test_outages();
     int lag_words [12] = '{0, 40, 80, 20, 60, 120, 10, 50, 90, 30, 70, 100};
     int cut_member;
@@ -1727,6 +1807,9 @@
     bus_hold = 1'b1;
     wait_cycles(6000);
     bus_hold = 1'b0;
+    fork
+      keep_recovered(cut_member, removal(40), 32 + SWAP_DELAY);
+    join_none
     recovery_after_stall(38, cut_member);
     wait_sent(43);
     for (int m = 0; m < MEMBERS; m++)
@@ -2286,8 +2369,8 @@
     expect_toggles(1, "after the first period");
 
     // The defect lasts three frames, so that the failed member also meets a defect record whose MFI matches.
-    u_model.leave_map(1, 38, 38);
-    u_model.mark_undefined(1, 36, 37);
+    u_model.leave_map(1, removal(38), removal(38));
+    u_model.mark_undefined(1, 36, removal(37));
     defect[1][37] = 1'b1;
     defect[1][38] = 1'b1;
     defect_in(1, 36);
@@ -2298,9 +2381,9 @@
     recovered(1);
     clear_interrupts();
 
-    u_model.leave_map(2, 54, 54);
-    u_model.mark_undefined(2, 52, 53);
-    u_model.join_map(2, 96, 96);
+    u_model.leave_map(2, removal(54), removal(54));
+    u_model.mark_undefined(2, 52, removal(53));
+    u_model.join_map(2, 80 + SWAP_DELAY, 80 + SWAP_DELAY);
     defect_in(2, 52);
     wait_done(55);
     expect_map(55, '{0});
@@ -2673,7 +2756,7 @@
     clear_interrupts();
     newcomers_start();
     wait_done(49);
-    expect_map(48, '{0, 1, 2});
+    expect_map(32 + SWAP_DELAY, '{0, 1, 2});
     expect_map(49, '{0, 1, 2});
     check_frame_registers();
     expect_toggles(1, "in the period of the join");
