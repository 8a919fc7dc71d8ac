--- a/rtl/vcat_lcas.sv
+++ b/rtl/vcat_lcas.sv
@@ -26,6 +26,7 @@
   output logic [3:0]             next_count,
   output logic [MEMBERS-1:0]     next_mask,
   output logic [7:0]             next_mfi,
+  output logic                   next_packet,      // the map carries a packet change
 
   output logic [4*MEMBERS-1:0]   member_ctrl,
   output logic [8*MEMBERS-1:0]   member_sq,
@@ -750,6 +751,7 @@
       next_count <= '0;
       next_mask <= '0;
       next_mfi <= '0;
+      next_packet <= 1'b0;
       pending <= 1'b0;
       pending_mfi <= '0;
       sent_late <= 1'b0;
@@ -760,12 +762,14 @@
         next_count <= target_count;
         next_mask <= target_mask;
         next_mfi <= chosen_mfi;
+        next_packet <= target_tag;
         pending <= 1'b1;
         pending_mfi <= chosen_mfi;
         sent_late <= late_now;
       end else if (resend) begin
         // next_map, next_count and next_mask still hold the map last sent
         next_mfi <= read_plus_one;
+        next_packet <= 1'b0;
         pending_mfi <= read_plus_one;
         sent_late <= late_now;
       end else begin
--- a/rtl/vcat_member_slice.sv
+++ b/rtl/vcat_member_slice.sv
@@ -340,6 +340,9 @@
     endcase
   end
 
+  // A slice that gives filler has its read pointer set only at the next reload, so its fill
+  // count means nothing until then. Its overrun is masked, because a member that recovers while
+  // it is still in the map would otherwise raise LOA on a stale pointer.
   always_ff @(posedge clk) begin
     if (rst) begin
       reload_delayed <= 1'b0;
@@ -352,7 +355,7 @@
       filler <= reload ? !member_ok : (filler || !member_ok);
       ready <= reload || reload_delayed || filler || !member_ok || (present >= threshold);
       next_ready <= start_found && (written_new != start_address);
-      overrun <= ((written - read_base) >= 9'd256) && !reload;
+      overrun <= ((written - read_base) >= 9'd256) && !reload && !filler;
     end
   end
 
--- a/rtl/vcat_sink.sv
+++ b/rtl/vcat_sink.sv
@@ -255,6 +255,7 @@
   logic [3:0]            lcas_count;
   logic [MEMBERS-1:0]    lcas_mask;
   logic [7:0]            lcas_mfi;
+  logic                  lcas_packet;
   logic [4*MEMBERS-1:0]  member_ctrl;
   logic [8*MEMBERS-1:0]  member_sq;
   logic                  ev_crc;
@@ -284,6 +285,7 @@
     .next_count     (lcas_count),
     .next_mask      (lcas_mask),
     .next_mfi       (lcas_mfi),
+    .next_packet    (lcas_packet),
     .member_ctrl    (member_ctrl),
     .member_sq      (member_sq),
     .ev_crc         (ev_crc),
@@ -311,6 +313,7 @@
     .next_count      (lcas_count),
     .next_mask       (lcas_mask),
     .next_mfi        (lcas_mfi),
+    .next_packet     (lcas_packet),
     .frame_starting  (frame_starting),
     .frame_mfi       (next_mfi),
     .map_switch      (map_switch),
--- a/rtl/vcat_swap.sv
+++ b/rtl/vcat_swap.sv
@@ -1,4 +1,4 @@
-// Pending and active lane maps, switched together at the start of the named read frame.
+// Pending and active lane maps, switched together one read frame after the named one.
 module vcat_swap #(
   parameter int MEMBERS = vcat_pkg::MEMBERS
 ) (
@@ -10,6 +10,7 @@
   input  logic [3:0]             next_count,
   input  logic [MEMBERS-1:0]     next_mask,
   input  logic [7:0]             next_mfi,
+  input  logic                   next_packet,
 
   input  logic                   frame_starting,
   input  logic [7:0]             frame_mfi,        // MFI of the read frame that starts next
@@ -37,7 +38,6 @@
   logic [7:0]             pending_mfi;
   logic [4*MEMBERS-1:0]   pending_sequence;
   logic [4*MEMBERS-1:0]   sequence_of_slot;
-  logic                   pending_due;
   logic                   swap_load;
 
   always_comb begin
@@ -71,18 +71,56 @@
     end
   end
 
-  // A map is due at its own frame or at any later one, so that a frame skipped by a new
-  // alignment does not leave it waiting for a whole MFI cycle.
-  assign pending_due = pending_valid && (8'(frame_mfi - pending_mfi) < 8'd128);
-
   // SWAP ENABLE
-  // A map that arrives in the cycle of the decision is judged on its own frame, since it
-  // replaces the pending one before the load.
+  // A map is held through the read frame that it names and loaded at the decision that starts
+  // the next one. One whose frame was skipped by a realignment is loaded at the first decision.
+  // A map that arrives while another is held carries that map's change, so it is loaded at the
+  // same decision. The exception is a packet change for another frame than the held one, which
+  // keeps its own frame. It is compared with the held frame and not with pending_mfi, because the
+  // LCAS unit may send the held map again for the next frame during the hold. The LCAS unit tags
+  // packet changes, because a removal can name a packet frame too.
+  // The frame distance of the new map and of the pending one are worked out side by side, and
+  // next_valid only picks between the two results, because it arrives late from the LCAS unit.
+  logic       swap_held;
+  logic [7:0] held_mfi;          // frame decided last, the held one while swap_held
+  logic [7:0] next_distance;
+  logic [7:0] pending_distance;
+  logic       next_exact;        // the frame that starts is the one named
+  logic       next_late;         // a later frame starts
+  logic       pending_exact;
+  logic       pending_late;
+  logic       judged_exact;
+  logic       judged_late;
+  logic       packet_frame;
+  logic       keep_held;
+
+  assign next_distance = frame_mfi - next_mfi;
+  assign pending_distance = frame_mfi - pending_mfi;
+  assign next_exact = (next_distance == 8'd0);
+  assign next_late = (next_distance != 8'd0) && !next_distance[7];
+  assign pending_exact = pending_valid && (pending_distance == 8'd0);
+  assign pending_late = pending_valid && (pending_distance != 8'd0) && !pending_distance[7];
+  assign judged_exact = next_valid ? next_exact : pending_exact;
+  assign judged_late = next_valid ? next_late : pending_late;
+  assign packet_frame = next_valid && next_packet && (next_mfi != held_mfi);
+  assign keep_held = swap_held && !packet_frame;
+
   always_ff @(posedge clk) begin
     if (rst) begin
+      swap_held <= 1'b0;
       swap_load <= 1'b0;
+    end else if (frame_starting) begin
+      swap_held <= !keep_held && judged_exact;
+      swap_load <= keep_held || judged_late;
     end else begin
-      swap_load <= frame_starting && (next_valid ? (8'(frame_mfi - next_mfi) < 8'd128) : pending_due);
+      swap_held <= keep_held;
+      swap_load <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (frame_starting) begin
+      held_mfi <= frame_mfi;
     end
   end
 
@@ -161,7 +199,7 @@
     if (rst) begin
       upcoming_mask <= '0;
     end else begin
-      upcoming_mask <= pending_due ? pending_mask : active_mask;
+      upcoming_mask <= (swap_held || swap_load || pending_late) ? pending_mask : active_mask;
     end
   end
 
