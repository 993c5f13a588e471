--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -131,8 +131,9 @@
   assign write_enable = word_arrives && !full && !overflow_pending;
 
   // frame count
-  // every start word that arrives advances the count, stored or dropped, so that the
-  // merge can tell which frame each lane holds after an overflow
+  // Every start word that arrives advances the count, stored or dropped. The merge
+  // pairs the lanes by fill level alone and no longer reads it, and the count stays
+  // because the released layout holds it.
   assign frame_arrives = word_arrives && lane_word[65];
   assign word_frame = frame_arrives ? frame_count + 1'b1 : frame_count;
 
--- a/rtl/lane_merge.sv
+++ b/rtl/lane_merge.sv
@@ -55,13 +55,6 @@
   logic [3:0]      mismatch_drop;
   logic [3:0]      fresh;
 
-  logic [3:0][4:0] frame;
-  logic [3:0][4:0] frame_number;
-  logic [3:1][4:0] offset;
-  logic            offsets_known;
-  logic            frames_aligned;
-  logic [3:0]      leading;
-
   logic [3:0]      draining_before;
   logic [3:0]      overflow_owed;
   logic [3:0]      overflow_count;
@@ -99,7 +92,6 @@
       eof[lane] = lane_head[lane][66];
       error[lane] = lane_head[lane][67];
       count[lane] = lane_head[lane][71:68];
-      frame[lane] = lane_head[lane][76:72];
       full_lane[lane] = count[lane] == 4'd8;
       used_lane[lane] = count[lane] != 4'd0;
     end
@@ -165,52 +157,6 @@
             || lane_level[3] >= LEVEL_WIDTH'(CROWDED_LEVEL);
   end
 
-  // frame numbers
-  // each lane's frame count less its offset from lane 0, a cycle old
-  always_ff @(posedge clk) begin
-    frame_number[0] <= frame[0];
-    for (int lane = 1; lane < 4; lane++) begin
-      frame_number[lane] <= offsets_known ? frame[lane] - offset[lane] : frame[lane];
-    end
-  end
-
-  assign frames_aligned = frame_number[1] == frame_number[0]
-                       && frame_number[2] == frame_number[0]
-                       && frame_number[3] == frame_number[0];
-
-  // a lane leads when no other lane is 1 to 15 frames ahead of it
-  always_comb begin
-    for (int lane = 0; lane < 4; lane++) begin
-      leading[lane] = 1'b1;
-      for (int other = 0; other < 4; other++) begin
-        if (5'(frame_number[lane] - frame_number[other]) > 5'd15) begin
-          leading[lane] = 1'b0;
-        end
-      end
-    end
-  end
-
-  // offsets from lane 0
-  // Until the first pairing after a reset the offsets follow the heads in every cycle,
-  // and the pairing freezes them. This keeps the pairing decision off their load enable.
-  // Paired lanes whose words then disagree were paired one single-word frame apart by
-  // their fill levels, so the offsets are learned again.
-  always_ff @(posedge clk) begin
-    if (reset || (|lane_core_reset) || (synced && pop_all && !agree)) begin
-      offsets_known <= 1'b0;
-    end else if (pair) begin
-      offsets_known <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (!offsets_known) begin
-      for (int lane = 1; lane < 4; lane++) begin
-        offset[lane] <= frame_number[lane] - frame_number[0];
-      end
-    end
-  end
-
   // overflow runs, counted one lane per cycle
   assign overflow_count = overflow_owed & (~overflow_owed + 4'd1);
 
@@ -242,23 +188,22 @@
   assign settled = !(|lane_draining) && !(|lane_core_reset) && !close_pending && spread_ok;
   assign drop_head = {4{!synced}} & lane_nonempty
                    & (lane_draining | ~sof | (fresh & fuller) | {4{crowded}} | ({4{all_sof_ready}} & mismatch_drop));
-  assign pair = !synced && all_sof_ready && agree && settled && hunt_count == PAIR_COUNT
-             && (frames_aligned || !offsets_known);
+  assign pair = !synced && all_sof_ready && agree && settled && hunt_count == PAIR_COUNT;
 
-  // mismatched start words
-  // With the offsets known, the lanes behind the leading frame number discard their
-  // heads, and all four discard when no lane leads. Before that, four start words that
-  // cannot form one word are taken to be at most one word apart, so a lane whose head
-  // is a whole one-word frame is the one behind. The decision is a cycle old and rests
-  // on frame numbers a further cycle old, which is safe while every lane is fresh.
+  // start words that cannot be paired
+  // The fill levels cannot tell aligned lanes from lanes one single-word frame apart,
+  // so four one-word heads are discarded together, ready or not. Such heads never see
+  // the fourth sample of a pairing, since the discard follows the first. Of heads that
+  // disagree on eof, the one-word frames are the ones behind, because the fill levels
+  // put the lanes at most one word apart.
   always_ff @(posedge clk) begin
-    if (synced || !all_sof_ready) begin
+    if (synced) begin
       mismatch_drop <= '0;
-    end else if (offsets_known && !frames_aligned) begin
-      mismatch_drop <= (|leading) ? ~leading : 4'b1111;
-    end else if (agree) begin
+    end else if (&eof) begin
+      mismatch_drop <= 4'b1111;
+    end else if (!all_sof_ready || agree) begin
       mismatch_drop <= '0;
-    end else if (offsets_known || eof == 4'b0000 || eof == 4'b1111) begin
+    end else if (eof == 4'b0000) begin
       mismatch_drop <= 4'b1111;
     end else begin
       mismatch_drop <= eof;
