diff --git a/tb/mataura_fhp_tb.sv b/tb/mataura_fhp_tb.sv
index 2e9c5e1..ac4c374 100644
--- a/tb/mataura_fhp_tb.sv
+++ b/tb/mataura_fhp_tb.sv
@@ -212,6 +212,7 @@ module mataura_fhp_tb;
     int serial;
     int kind;
     int least_kind;
+    bit unpaired;
     longint prb_bytes;
   endclass
 
@@ -237,6 +238,10 @@ module mataura_fhp_tb;
   int known_cuts;
   longint counter_values[COUNTER_COUNT];
 
+  // one-word frames that start from the first time on may be lost, and from the second are lost
+  real unpaired_maybe_from;
+  real unpaired_from;
+
   function automatic real lane_edge(int lane, longint index);
     return LANE_START + lane_phase[lane] + index * LANE_PERIOD;
   endfunction
@@ -292,6 +297,10 @@ module mataura_fhp_tb;
     frame.kind = classify(tick, (frame.bytes.size() + 31) / 32);
     if (frame.kind < frame.least_kind)
       frame.kind = frame.least_kind;
+    if (frame.unpaired && tick >= unpaired_from)
+      frame.kind = KIND_ABSENT;
+    else if (frame.unpaired && tick >= unpaired_maybe_from && frame.kind == KIND_CERTAIN)
+      frame.kind = KIND_OPTIONAL;
     if (frame.kind == KIND_ABSENT) begin
       absent_frames++;
     end else begin
@@ -1074,8 +1083,10 @@ module mataura_fhp_tb;
   function automatic real watchdog_for(string name);
     case (name)
       "workload", "pages", "resets", "scrubber", "reorder", "reserve", "held_contexts", "clock_stop_resets",
-          "lane_clock_slip", "lane_stop_core_reset":
+          "lane_clock_slip", "lane_stop_core_reset", "core_reset_pairing", "lane_reset_pairing",
+          "overflow_pairing":
         return 60000.0;
+      "pairing_trace": return 150000.0;
       "lane_reset_phase": return 150000.0;
       "lane_slip": return 500000.0;
       "ring_core_reset": return 200000.0;
@@ -1093,6 +1104,7 @@ module mataura_fhp_tb;
       "resync": begin
         scenarios.push_back("lane_slip");
         scenarios.push_back("lane_clock_slip");
+        scenarios.push_back("overflow_pairing");
       end
       "pages": begin
         scenarios.push_back("reserve");
@@ -1105,6 +1117,9 @@ module mataura_fhp_tb;
         scenarios.push_back("lane_clock_stop");
         scenarios.push_back("clock_stop_resets");
         scenarios.push_back("lane_stop_core_reset");
+        scenarios.push_back("core_reset_pairing");
+        scenarios.push_back("lane_reset_pairing");
+        scenarios.push_back("pairing_trace");
         scenarios.push_back("core_release_phase");
       end
       "ring": scenarios.push_back("ring_core_reset");
@@ -1195,6 +1210,10 @@ module mataura_fhp_tb;
       "clock_stop_resets": fork test_clock_stop_resets(); join
       "lane_clock_slip": fork test_lane_clock_slip(); join
       "lane_stop_core_reset": fork test_lane_stop_core_reset(); join
+      "core_reset_pairing": fork test_core_reset_pairing(); join
+      "lane_reset_pairing": fork test_lane_reset_pairing(); join
+      "overflow_pairing": fork test_overflow_pairing(); join
+      "pairing_trace": fork test_pairing_trace(); join
       "core_release_phase": fork test_core_release_phase(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
@@ -3404,7 +3423,9 @@ module mataura_fhp_tb;
       overflows_before = overflows_after;
     end
 
-    // one-word frames, which the fill levels alone cannot pair, once the lanes are paired
+    // One-word frames once the lanes are paired. After the overflow the lanes pair again only
+    // at a frame of two words or more, so each stall ends with two of them, of which the
+    // second must arrive, and the one-word frames after the first 24 of the stall are lost.
     for (int step = 0; step < 126; step++) begin
       int sections;
       int window;
@@ -3418,10 +3439,15 @@ module mataura_fhp_tb;
       first = send(single_frame(one_message(sections, 1, 0, 1)), step / 42);
       window = stall_window(sections);
       for (int i = 0; i < window; i++)
-        void'(send(single_frame(one_message(1, 4, 0, 1)), i < 24 ? 0 : 1));
+        if (i < 24)
+          void'(send(single_frame(one_message(1, 4, 0, 1))));
+        else
+          send_absent(single_frame(one_message(1, 4, 0, 1)), 1);
       for (int i = 0; i < 16; i++)
-        void'(send(single_frame(one_message(1, 4, 0, 1)), 1));
+        send_absent(single_frame(one_message(1, 4, 0, 1)), 1);
+      void'(send(single_frame(one_message(1, 9, 1, 1))));
       force_optional = 0;
+      void'(send(single_frame(one_message(1, 9, 1, 1))));
       for (int i = 0; i < 24; i++)
         void'(send(single_frame(one_message(1, 4, 0, 1)), 1));
       wait_started(first);
@@ -4202,9 +4228,10 @@ module mataura_fhp_tb;
   endtask
 
   // A stop from a given word of the last of three six-word frames, with nothing sent after them
-  // until the MAC resets the stopped lane. The messages that reach the missed word are lost, and
-  // the frame is cut, by the lane disagreement of its early end on the stopped lane or else by
-  // the reset.
+  // until the MAC resets the stopped lane. The word before the first missed edge is held in the
+  // capture register until the restart, so the messages that reach that word may be lost. The
+  // frame is cut, by the lane disagreement of its early end on the stopped lane or else by the
+  // reset.
   task automatic slip_then_reset(int lane, int word, int edges);
     int target;
     real first_edge;
@@ -4216,7 +4243,7 @@ module mataura_fhp_tb;
     for (int i = 0; i < 3; i++)
       target = send(two_message_frame());
     wait_started(target);
-    model.make_optional(target, 32 * word);
+    model.make_optional(target, 32 * (word - 1));
     optional_frames++;
     known_cuts++;
     skip_lane_edges(lane, capture_time(target, word, lane), edges, first_edge);
@@ -4262,7 +4289,8 @@ module mataura_fhp_tb;
   endtask
 
   // Lane clocks stopped outside a reset, the lane from the seed in turn: idle edges only, the
-  // last word of a frame, and word 3 or 4 of a frame whose first message ends in word 2.
+  // last word of a frame, and word 3 or 4 of a frame whose first message ends in word 2. That
+  // message may be lost from a stop at word 3 and must arrive from a stop at word 4.
   task automatic test_lane_clock_slip();
     wait_lanes_open();
     eg_ready_percent = 100;
@@ -4354,6 +4382,13 @@ module mataura_fhp_tb;
     sd_ready_percent = 100;
     gaps = '{100.0, 20.0, real'(rng.range(40, 100)), real'(rng.range(40, 100)), real'(rng.range(40, 100)),
              real'(rng.range(40, 100)), real'(rng.range(40, 100)), real'(rng.range(40, 100))};
+
+    // one-word frames are lost until a frame of two words or more, the first or the second, pairs the lanes
+    force_optional = 1;
+    void'(send(single_frame(one_message(1, 9, 1, 1))));
+    force_optional = 0;
+    void'(send(single_frame(one_message(1, 9, 1, 1))));
+    wait_quiet();
     foreach (gaps[round])
       core_reset_lane_stopped((seed + round) % 4, round % 2 == 0, gaps[round]);
     check_counters(1, 0, 0);
@@ -4541,6 +4576,407 @@ module mataura_fhp_tb;
     check_counters(1, 0, 0);
   endtask
 
+  // lane pairing after a reset and after an overflow
+
+  int tag_counter;
+  bit tag_watch;
+  int mixed_deliveries;
+  string first_mixed;
+  bit delivered_tags[int];
+
+  // A frame of one message whose lane words all name it. The key and every section ID carry a
+  // 12-bit tag, and every data byte carries its low byte, so a word of another frame shows.
+  function automatic fhp_frame tagged_frame(int sections, int width, int method, int prbs);
+    fhp_message message;
+    bit [11:0] tag;
+    tag = 12'(tag_counter);
+    tag_counter++;
+    message = new({12'h700, tag[11:8]}, tag[7:0], 0, 1);
+    message.randomize_application(rng);
+    for (int i = 0; i < sections; i++) begin
+      fhp_section section;
+      section = message.add_section(rng, tag, 10'(rng.range(0, 100)), 8'(prbs), width, method);
+      foreach (section.data[j])
+        section.data[j] = tag[7:0];
+    end
+    return single_frame(message);
+  endfunction
+
+  // one-section tagged frames of 30 bytes (one word), 42 or 54 bytes (two) and 66 to 90 bytes (three)
+  function automatic fhp_frame tagged_words(int words);
+    case (words)
+      1: return tagged_frame(1, 4, 0, 1);
+      2: return tagged_frame(1, 4, 0, rng.range(2, 3));
+      default: return tagged_frame(1, 4, 0, rng.range(4, 6));
+    endcase
+  endfunction
+
+  function automatic void mixed_words(string text);
+    if (mixed_deliveries == 0)
+      first_mixed = text;
+    mixed_deliveries++;
+    fail({"words of two frames delivered: ", text});
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (tag_watch && core_rst_n === 1'b1) begin
+      if (sd_valid === 1'b1 && sd_ready === 1'b1) begin
+        if (sd_section_id !== {sd_pc_id[3:0], sd_seq_id})
+          mixed_words($sformatf("key %04h/%02h with section ID %03h", sd_pc_id, sd_seq_id, sd_section_id));
+        else
+          delivered_tags[int'(sd_section_id)] = 1;
+      end
+      if (eg_valid === 1'b1 && eg_ready === 1'b1)
+        for (int i = 0; i < 32; i++)
+          if (i < eg_bytes && eg_data[8 * i +: 8] !== eg_section[7:0]) begin
+            mixed_words($sformatf("byte %0d of a beat of section ID %03h is %02h", i, eg_section,
+                                  eg_data[8 * i +: 8]));
+            break;
+          end
+    end
+  end
+
+  bit one_word_feeding;
+  int feed_gap;
+
+  // tagged one-word frames of one length until one_word_feeding is cleared, each behind
+  // feed_gap idle words; they are lost from unpaired_from on
+  task automatic feed_one_word();
+    one_word_feeding = 1;
+    traffic_running = 1;
+    fork
+      begin
+        while (one_word_feeding) begin
+          if (stream.size() >= 2) begin
+            @(posedge core_clk);
+          end else begin
+            void'(send(tagged_words(1), feed_gap));
+            stream[$].unpaired = 1;
+          end
+        end
+        traffic_running = 0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_one_word();
+    one_word_feeding = 0;
+    wait_background();
+  endtask
+
+  // Tagged frames of the given lengths in words while the lanes resynchronize. The lanes must
+  // lose every frame before the one that pairs them, which is the first or the second of two
+  // words or more, and keep every frame from it on. A frame below 44 bytes is followed by an
+  // idle word.
+  task automatic pairing_sequence(string what, int words[$]);
+    fhp_lane_frame entries[$];
+    int tags[$];
+    int first_long;
+    int paired_at;
+    int lost_after;
+    int lost_long;
+    first_long = -1;
+    foreach (words[i]) begin
+      fhp_frame frame;
+      tags.push_back(tag_counter % 4096);
+      delivered_tags.delete(tags[i]);
+      frame = tagged_words(words[i]);
+      void'(send(frame, (i > 0 && entries[i - 1].bytes.size() < 44) ? 1 : 0));
+      stream[$].least_kind = KIND_OPTIONAL;
+      entries.push_back(stream[$]);
+      if (first_long < 0 && words[i] > 1)
+        first_long = i;
+    end
+    wait_started(entries[first_long].serial);
+    if (classify(frame_start[entries[first_long].serial], words[first_long]) != KIND_CERTAIN)
+      fail($sformatf("stimulus: the first frame of two words or more after %s starts before every lane accepts",
+                     what));
+    wait_quiet(4000.0);
+
+    // The lanes pair once, and the frames lost before it hold at most one of two words or more.
+    // A frame counts as lost when no descriptor of its own came, so that a frame delivered
+    // out of turn cannot hide the frames after it.
+    paired_at = -1;
+    lost_after = 0;
+    lost_long = 0;
+    foreach (entries[i]) begin
+      bit lost;
+      lost = !delivered_tags.exists(tags[i]);
+      if (!lost && paired_at < 0)
+        paired_at = i;
+      if (lost && paired_at >= 0)
+        lost_after++;
+      if (lost && words[i] > 1)
+        lost_long++;
+    end
+    if (paired_at < 0) begin
+      note($sformatf("after %s the lanes did not pair again: all %0d frames lost, %0d of two words or more",
+                     what, words.size(), lost_long));
+      fail($sformatf("the lanes did not pair again after %s", what));
+    end else begin
+      note($sformatf("after %s the lanes paired at frame %0d of %0d (%0d words), %0d frames of two words or more lost",
+                     what, paired_at, words.size(), words[paired_at], lost_long));
+      if (words[paired_at] < 2)
+        fail($sformatf("after %s the lanes paired at a one-word frame", what));
+      if (lost_long > 1)
+        fail($sformatf("after %s %0d frames of two words or more were lost, at most 1 may be", what, lost_long));
+      if (lost_after > 0)
+        fail($sformatf("after %s %0d frames were lost after the lanes paired at frame %0d", what, lost_after,
+                       paired_at));
+      if (paired_from == FOREVER)
+        paired_from = frame_start[entries[paired_at].serial] + 20.0;
+    end
+
+    // the tags' findings since the last report, printed whole because the mismatch lines are capped
+    if (mixed_deliveries > 0)
+      note($sformatf("up to %s, %0d descriptors or beats carried words of two frames, the first with %s", what,
+                     mixed_deliveries, first_mixed));
+    mixed_deliveries = 0;
+  endtask
+
+  // 24 frames of one to three words, at least four of them of two words or more
+  task automatic pairing_frames(string what);
+    int words[$];
+    int long_frames;
+    do begin
+      words.delete();
+      long_frames = 0;
+      for (int i = 0; i < 24; i++) begin
+        words.push_back(rng.range(1, 3));
+        if (words[i] > 1)
+          long_frames++;
+      end
+    end while (long_frames < 4);
+    pairing_sequence(what, words);
+  endtask
+
+  // A rise of the core reset such that the core edge before the one on which the core leaves
+  // reset, the 10th or the 11th after the rise as chosen, falls between the edges on which the
+  // earliest and the latest lane take one word. The lanes, released from that edge, then start
+  // to accept one word apart. The skip picks a later such edge.
+  function automatic real split_release_rise(real after, bit later, int skip);
+    int early;
+    int late;
+    real edge_time;
+    early = 0;
+    late = 0;
+    for (int lane = 1; lane < 4; lane++) begin
+      if (lane_phase[lane] < lane_phase[early])
+        early = lane;
+      if (lane_phase[lane] > lane_phase[late])
+        late = lane;
+    end
+    edge_time = core_edge_after(after + 12.0 * core_period, 1);
+    for (int tries = 0; tries < 1000; tries++) begin
+      real low;
+      low = lane_edge_after(early, edge_time - LANE_PERIOD, 1);
+      if (edge_time > low + 0.05 && edge_time < low - lane_phase[early] + lane_phase[late] - 0.05) begin
+        if (skip == 0)
+          break;
+        skip--;
+      end
+      edge_time += core_period;
+    end
+    return edge_time - (later ? 10.5 : 9.5) * core_period;
+  endfunction
+
+  // A core reset that splits the lanes by one word under back-to-back one-word frames of one
+  // length, which go on for a number of words after every lane accepts, then the given frames,
+  // or random ones if none are given.
+  task automatic core_reset_round(bit later, int skip, int extra, int words[$]);
+    real rise;
+    string what;
+    rise = split_release_rise($realtime + minimum_reset_ns + 20.0, later, skip);
+    #(rise - minimum_reset_ns - $realtime);
+    what = $sformatf("a core reset at %0.3f ns and one-word frames", $realtime);
+
+    // nothing presented after the fall is delivered before the lanes pair
+    unpaired_from = $realtime;
+    feed_gap = 0;
+    branches_running = 1;
+    fork
+      begin
+        core_reset_recorded();
+        branches_running--;
+      end
+    join_none
+    feed_one_word();
+    wait (branches_running == 0);
+    foreach (lane_marked[i])
+      lane_marked[i] = 0;
+    foreach (model_marked[i])
+      model_marked[i] = 0;
+    lost_marked = 0;
+
+    wait_lanes_open();
+    #(extra * LANE_PERIOD);
+    stop_one_word();
+    if (words.size() > 0)
+      pairing_sequence(what, words);
+    else
+      pairing_frames(what);
+    unpaired_from = FOREVER;
+    expect_lane_counts(what, 0, 0, 0, 0);
+  endtask
+
+  // A reset of one of the paired lanes, falling a given time before one of its edges, while
+  // one-word frames come behind one idle word, and back to back from the reset until a number
+  // of words after every lane accepts. Then the given frames follow, or random ones if none
+  // are given.
+  task automatic lane_reset_round(int lane, real before_edge, int extra, int words[$]);
+    real edge_time;
+    string what;
+    mark_lane_counts();
+    feed_gap = 1;
+    feed_one_word();
+    #(real'(rng.range(60, 120)));
+    edge_time = lane_edge_after(lane, $realtime + before_edge + 1.0, 1);
+    #(edge_time - before_edge - $realtime);
+    what = $sformatf("a reset of lane %0d at %0.3f ns and one-word frames", lane, $realtime);
+
+    // a frame is lost from the one whose word the lane discards on its third edge
+    unpaired_maybe_from = $realtime;
+    unpaired_from = lane_edge_after(lane, $realtime, 3) - 0.05 - LANE_PERIOD / 2 - lane_phase[lane] - 0.001;
+    feed_gap = 0;
+    lane_reset(lane);
+    wait_lanes_open();
+    #(extra * LANE_PERIOD);
+    stop_one_word();
+    if (words.size() > 0)
+      pairing_sequence(what, words);
+    else
+      pairing_frames(what);
+    unpaired_maybe_from = FOREVER;
+    unpaired_from = FOREVER;
+    expect_lane_counts(what, 0, 1, 1, 0);
+  endtask
+
+  // Core resets whose release splits the lanes by one word, each followed by back-to-back
+  // one-word frames of one length, which the fill levels cannot pair, and then frames of mixed
+  // lengths. Half the rounds take the core to leave reset on the 11th edge, half on the 12th.
+  task automatic test_core_reset_pairing();
+    int none[$];
+    tag_watch = 1;
+    for (int round = 0; round < 12; round++)
+      core_reset_round(round % 2, round / 2, rng.range(2, 16), none);
+    tag_watch = 0;
+    check_counters(1, 0, 0);
+  endtask
+
+  // each lane reset in turn at eight points of its clock period
+  task automatic test_lane_reset_pairing();
+    int none[$];
+    wait_lanes_open();
+    tag_watch = 1;
+    pairing_frames("the core reset");
+    for (int round = 0; round < 8; round++)
+      lane_reset_round((seed + round) % 4, 0.15 + 0.29 * round, rng.range(2, 16), none);
+    tag_watch = 0;
+    check_counters(1, 0, 0);
+  endtask
+
+  // new lane clock phases, taken inside a core reset
+  task automatic move_lane_phases(real phases[4]);
+    branches_running = 1;
+    fork
+      begin
+        core_reset_recorded(20.0);
+        branches_running--;
+      end
+    join_none
+    #(1.0);
+    lane_phase = phases;
+    latest_phase = 0.0;
+    foreach (lane_phase[lane])
+      if (lane_phase[lane] > latest_phase)
+        latest_phase = lane_phase[lane];
+    wait (branches_running == 0);
+    note($sformatf("lane phases %0.3f %0.3f %0.3f %0.3f ns", lane_phase[0], lane_phase[1], lane_phase[2],
+                   lane_phase[3]));
+  endtask
+
+  // The protocol model's trace on the release 1.0 rule, on four lanes. After a reset lane 1
+  // accepts one word after the others, or the others one word after it, while one-word frames
+  // of one length come back to back, 20 of them after every lane accepts. A two-word frame
+  // follows among one-word frames, and a second one later. Lane 1 leads the others by just
+  // under half a lane period, then by 0.6 ns, and lags them by as much. Each skew has two core
+  // resets that split the lanes and eight resets of lane 1 spread over three words.
+  task automatic test_pairing_trace();
+    real skews[4];
+    int trace[$];
+    skews = '{1.17, 0.6, -0.6, -1.17};
+    trace = '{2, 1, 1, 1, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1};
+    tag_watch = 1;
+    foreach (skews[s]) begin
+      real base;
+      base = (skews[s] > 0.0) ? skews[s] + 0.02 : 0.02;
+      move_lane_phases('{base, base - skews[s], base, base});
+      core_reset_round(0, s, 20, trace);
+      core_reset_round(1, s, 20, trace);
+      for (int step = 0; step < 8; step++)
+        lane_reset_round(1, 0.15 + 3.0 * LANE_PERIOD * step / 8.0, 20, trace);
+    end
+    tag_watch = 0;
+    check_counters(1, 0, 0);
+  endtask
+
+  // A frame of short sections stalls the walker until the paired lanes overflow under one-word
+  // frames. In the middle of the stall a start word comes without sof on one lane, each lane in
+  // turn, and one-word frames go on until well after the stall; then frames of mixed lengths.
+  // The last four rounds have one lane, each in turn, lead the others by just under half a lane
+  // period, so that it overflows first.
+  task automatic test_overflow_pairing();
+    wait_lanes_open();
+    tag_watch = 1;
+    pairing_frames("the core reset");
+    for (int round = 0; round < 8; round++) begin
+      int lane;
+      int sections;
+      int stall;
+      int tail;
+      fhp_frame frame;
+      string what;
+      if (round >= 4) begin
+        real phases[4];
+        phases = '{1.19, 1.19, 1.19, 1.19};
+        phases[round % 4] = 0.02;
+        move_lane_phases(phases);
+        wait_lanes_open();
+        pairing_frames("the core reset");
+      end
+      lane = (seed + round) % 4;
+      sections = rng.range(40, 61);
+      mark_lane_counts();
+      send_when_open(tagged_words(2));
+
+      // the stall frame and the frames that may still be taken before the overflow are optional
+      force_optional = 1;
+      stall = send(tagged_frame(sections, 1, 0, 1));
+      for (int i = 0; i < 32; i++)
+        void'(send(tagged_words(1)));
+      force_optional = 0;
+      frame = tagged_words(2);
+      frame.flip_word = 0;
+      frame.flip_lane = lane;
+      frame.flip_ctrl = 8'h02;
+      send_absent(frame);
+      what = $sformatf("an overflow and a start word without sof on lane %0d", lane);
+
+      // one-word frames for 300 ns plus three walker cycles per stall section
+      tail = int'((3 * sections * core_period + 300) / LANE_PERIOD);
+      for (int i = 0; i < tail; i++)
+        send_absent(tagged_words(1));
+      wait_started(stall);
+      if ($realtime >= paired_from)
+        expected_resyncs++;
+      paired_from = FOREVER;
+      pairing_frames(what);
+      expect_lane_counts(what, 0, 1, 1, 4);
+    end
+    tag_watch = 0;
+    check_counters(1, 4);
+  endtask
+
   // verdict
 
   task automatic finish_test();
@@ -4641,6 +5077,8 @@ module mataura_fhp_tb;
     traffic_running = 0;
     paired_from = FOREVER;
     expected_resyncs = 0;
+    unpaired_maybe_from = FOREVER;
+    unpaired_from = FOREVER;
     key_counter = 0;
     core_phase = 0;
     core_half_periods = 0;
diff --git a/models/Makefile b/models/Makefile
index b69c907..8dd8e8d 100644
--- a/models/Makefile
+++ b/models/Makefile
@@ -5,16 +5,18 @@ CC ?= cc
 CFLAGS ?= -O2 -mcx16
 RUMURFLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off --quiet
 
-MODELS = messages tracker_pipeline
+MODELS = messages tracker_pipeline lane_pairing
 
 # each variant clears one constant of its model and must fail with its own message
-RACES = scrubber_compare scrubber_skips_open further_page_reserve
+RACES = scrubber_compare scrubber_skips_open further_page_reserve long_frame_pairing
 scrubber_compare_model = tracker_pipeline
 scrubber_compare_error = lookup hit a freed context
 scrubber_skips_open_model = tracker_pipeline
 scrubber_skips_open_error = scrubber timed out on stale context data
 further_page_reserve_model = messages
 further_page_reserve_error = reserve-limited fragment keeps the reserve
+long_frame_pairing_model = lane_pairing
+long_frame_pairing_error = mixed-frame word delivered
 
 .PHONY: all check races clean $(MODELS) $(RACES)
 
diff --git a/models/lane_pairing.m b/models/lane_pairing.m
new file mode 100644
index 0000000..d310efc
--- /dev/null
+++ b/models/lane_pairing.m
@@ -0,0 +1,506 @@
+const
+  lane_count: 2;
+  fifo_depth: 3;
+  hidden_words: 3;
+  count_modulus: 8;
+  pairing_bound: 2;
+
+  -- cleared by make races, which gives the release 1.0 rule with frame counts
+  long_frame_pairing: true;
+
+type
+  lane_t: 0..lane_count - 1;
+  entry_t: 0..fifo_depth - 1;
+  level_t: 0..fifo_depth;
+  frame_count_t: 0..count_modulus - 1;
+  frames_t: 0..pairing_bound + 1;
+  length_t: 1..2;
+
+  -- frames started at the source since the word's own frame
+  age_t: 0..fifo_depth;
+
+  -- a hidden lane writes words that the merge does not see yet
+  lane_state_t: enum { lane_reset, lane_hidden, lane_accepting, lane_draining };
+  position_t: enum { word_single, word_first, word_second };
+  fault_t: enum { no_fault, sof_flipped, overflow };
+
+  word_record: record
+    sof: boolean;
+    eof: boolean;
+    flipped: boolean;
+    age: age_t;
+    count: frame_count_t;
+  end;
+
+  lane_record: record
+    state: lane_state_t;
+    taken: boolean;
+    level: level_t;
+    fifo: array [entry_t] of word_record;
+    count: frame_count_t;
+  end;
+
+var
+  lanes: array [lane_t] of lane_record;
+  position: position_t;
+  paired: boolean;
+  offsets_known: boolean;
+  offset: array [lane_t] of frame_count_t;
+
+  -- frames of two words started on writing lanes while unpaired
+  unpaired_frames: frames_t;
+  disturbed: boolean;
+
+function all_taken(): boolean;
+begin
+  return forall l: lane_t do lanes[l].taken end;
+end;
+
+function all_accepting(): boolean;
+begin
+  return forall l: lane_t do lanes[l].state = lane_accepting end;
+end;
+
+function all_writing(): boolean;
+begin
+  return forall l: lane_t do
+    lanes[l].state = lane_accepting | lanes[l].state = lane_hidden
+  end;
+end;
+
+function any_draining(): boolean;
+begin
+  return exists l: lane_t do lanes[l].state = lane_draining end;
+end;
+
+-- fill level as the merge sees it
+function seen_level(lane: lane_t): level_t;
+begin
+  if lanes[lane].state = lane_hidden then
+    return 0;
+  else
+    return lanes[lane].level;
+  end;
+end;
+
+function all_nonempty(): boolean;
+begin
+  return forall l: lane_t do seen_level(l) > 0 end;
+end;
+
+function fuller(lane: lane_t): boolean;
+begin
+  return exists l: lane_t do seen_level(lane) > seen_level(l) + 1 end;
+end;
+
+function spread_wide(): boolean;
+begin
+  return exists l: lane_t do fuller(l) end;
+end;
+
+-- the spread at a point where every lane has written the same word, which the
+-- merge samples at least once in every lane period
+function settled_spread_wide(): boolean;
+begin
+  return all_taken() & spread_wide();
+end;
+
+function heads_sof(): boolean;
+begin
+  return all_nonempty() & forall l: lane_t do lanes[l].fifo[0].sof end;
+end;
+
+function heads_agree(): boolean;
+begin
+  return forall l: lane_t do
+    lanes[l].fifo[0].sof = lanes[0].fifo[0].sof
+    & lanes[l].fifo[0].eof = lanes[0].fifo[0].eof
+  end;
+end;
+
+function eof_agree(): boolean;
+begin
+  return forall l: lane_t do lanes[l].fifo[0].eof = lanes[0].fifo[0].eof end;
+end;
+
+-- release 1.0 frame numbers
+function frame_number(lane: lane_t): frame_count_t;
+begin
+  if offsets_known & lane != 0 then
+    return (lanes[lane].fifo[0].count + count_modulus - offset[lane]) % count_modulus;
+  else
+    return lanes[lane].fifo[0].count;
+  end;
+end;
+
+function frames_aligned(): boolean;
+begin
+  return forall l: lane_t do frame_number(l) = frame_number(0) end;
+end;
+
+-- another lane is 1 to half the modulus frames ahead
+function behind(lane: lane_t): boolean;
+var distance: frame_count_t;
+begin
+  for l: lane_t do
+    distance := (frame_number(l) + count_modulus - frame_number(lane)) % count_modulus;
+    if distance >= 1 & distance <= count_modulus / 2 then
+      return true;
+    end;
+  end;
+  return false;
+end;
+
+-- start words that cannot be paired
+function mismatch_drop(lane: lane_t): boolean;
+begin
+  if long_frame_pairing then
+    if heads_agree() & !lanes[0].fifo[0].eof then
+      return false;
+    elsif eof_agree() then
+      return true;
+    else
+      return lanes[lane].fifo[0].eof;
+    end;
+  else
+    if offsets_known & !frames_aligned() then
+      if exists l: lane_t do !behind(l) end then
+        return behind(lane);
+      else
+        return true;
+      end;
+    elsif heads_agree() then
+      return false;
+    elsif offsets_known | eof_agree() then
+      return true;
+    else
+      return lanes[lane].fifo[0].eof;
+    end;
+  end;
+end;
+
+function any_mismatch(): boolean;
+begin
+  return heads_sof() & exists l: lane_t do mismatch_drop(l) end;
+end;
+
+function pair_rule(): boolean;
+begin
+  if long_frame_pairing then
+    return heads_agree() & !lanes[0].fifo[0].eof;
+  else
+    return heads_agree() & (!offsets_known | frames_aligned());
+  end;
+end;
+
+function can_pair(): boolean;
+begin
+  return !paired & all_taken() & all_accepting() & heads_sof()
+       & !spread_wide() & !any_mismatch() & pair_rule();
+end;
+
+function stale_head(): boolean;
+begin
+  return exists l: lane_t do
+    seen_level(l) > 0 & (lanes[l].state = lane_draining | !lanes[l].fifo[0].sof)
+  end;
+end;
+
+function can_pop(): boolean;
+begin
+  return paired & all_nonempty() & !any_draining() & !settled_spread_wide();
+end;
+
+-- The merge acts before the next lane word arrives, so lane words wait for it.
+-- Only a spread seen between the writes of one word may go unnoticed.
+function merge_due(): boolean;
+begin
+  if exists l: lane_t do
+       lanes[l].state = lane_hidden & lanes[l].level >= hidden_words
+     end then
+    return true;
+  elsif paired then
+    return any_draining() | settled_spread_wide() | can_pop();
+  else
+    return stale_head() | settled_spread_wide() | any_mismatch() | can_pair();
+  end;
+end;
+
+procedure pop(lane: lane_t);
+begin
+  for i: entry_t do
+    if i + 1 < lanes[lane].level then
+      lanes[lane].fifo[i] := lanes[lane].fifo[i + 1];
+    end;
+  end;
+  lanes[lane].level := lanes[lane].level - 1;
+  undefine lanes[lane].fifo[lanes[lane].level];
+end;
+
+procedure clear_lane(lane: lane_t);
+begin
+  undefine lanes[lane].fifo;
+  lanes[lane].level := 0;
+  lanes[lane].state := lane_reset;
+  if long_frame_pairing then
+    undefine lanes[lane].count;
+  else
+    lanes[lane].count := 0;
+  end;
+end;
+
+procedure forget_offsets();
+begin
+  offsets_known := false;
+  undefine offset;
+end;
+
+procedure disturb();
+begin
+  disturbed := true;
+  unpaired_frames := 0;
+end;
+
+-- paired lanes resynchronize only after a reset, an inverted sof or an overflow
+procedure resync();
+begin
+  if !disturbed then
+    error "paired lanes resynchronized without a disturbance";
+  end;
+  paired := false;
+end;
+
+-- next word at the source
+procedure next_word(length: length_t);
+begin
+  for l: lane_t do
+    lanes[l].taken := false;
+  end;
+
+  if position = word_first then
+    position := word_second;
+  else
+    if length = 1 then
+      position := word_single;
+    else
+      position := word_first;
+    end;
+
+    for l: lane_t do
+      for i: entry_t do
+        if i < lanes[l].level then
+          if lanes[l].fifo[i].age = fifo_depth then
+            error "frame age out of range";
+          end;
+          lanes[l].fifo[i].age := lanes[l].fifo[i].age + 1;
+        end;
+      end;
+    end;
+
+    if position = word_first & !paired & all_writing()
+       & unpaired_frames <= pairing_bound then
+      unpaired_frames := unpaired_frames + 1;
+    end;
+  end;
+end;
+
+startstate "core reset"
+begin
+  for l: lane_t do
+    clear_lane(l);
+    lanes[l].taken := true;
+  end;
+  position := word_single;
+  paired := false;
+  forget_offsets();
+  unpaired_frames := 0;
+  disturbed := true;
+end;
+
+-- lane words
+ruleset lane: lane_t; length: length_t; fault: fault_t do
+  rule "lane takes word"
+    !merge_due()
+    & (!lanes[lane].taken | all_taken())
+    & (length = 1 | (all_taken() & position != word_first))
+    & (fault = no_fault | lanes[lane].state = lane_accepting
+       | (fault = sof_flipped & lanes[lane].state = lane_hidden))
+  ==>
+  var word: word_record;
+  begin
+    if all_taken() then
+      next_word(length);
+    end;
+    lanes[lane].taken := true;
+
+    word.sof := position != word_second;
+    word.eof := position != word_first;
+    word.age := 0;
+    word.flipped := fault = sof_flipped;
+    if word.flipped then
+      word.sof := !word.sof;
+    end;
+
+    if !long_frame_pairing & lanes[lane].state != lane_reset then
+      if word.sof then
+        lanes[lane].count := (lanes[lane].count + 1) % count_modulus;
+      end;
+      word.count := lanes[lane].count;
+    end;
+
+    if lanes[lane].state = lane_accepting | lanes[lane].state = lane_hidden then
+      if fault = overflow then
+        lanes[lane].state := lane_draining;
+      elsif lanes[lane].level = fifo_depth then
+        error "lane FIFO full without a stall";
+      else
+        lanes[lane].fifo[lanes[lane].level] := word;
+        lanes[lane].level := lanes[lane].level + 1;
+      end;
+    end;
+
+    if fault != no_fault then
+      disturb();
+    end;
+  end;
+end;
+
+-- a reset or a drain ends between two words
+ruleset lane: lane_t do
+  rule "lane leaves reset"
+    lanes[lane].state = lane_reset & all_taken() & !merge_due()
+  ==>
+  begin
+    lanes[lane].state := lane_hidden;
+  end;
+
+  rule "merge sees lane"
+    lanes[lane].state = lane_hidden
+  ==>
+  begin
+    lanes[lane].state := lane_accepting;
+  end;
+
+  rule "lane drained"
+    lanes[lane].state = lane_draining & lanes[lane].level = 0
+    & all_taken() & !merge_due()
+  ==>
+  begin
+    lanes[lane].state := lane_accepting;
+  end;
+
+  rule "lane reset"
+    true
+  ==>
+  begin
+    disturb();
+    clear_lane(lane);
+    paired := false;
+    forget_offsets();
+  end;
+end;
+
+rule "core reset"
+  true
+==>
+begin
+  disturb();
+  for l: lane_t do
+    clear_lane(l);
+  end;
+  paired := false;
+  forget_offsets();
+end;
+
+-- resynchronization
+ruleset lane: lane_t do
+  rule "discard head"
+    !paired & seen_level(lane) > 0
+    & (lanes[lane].state = lane_draining | !lanes[lane].fifo[0].sof)
+  ==>
+  begin
+    pop(lane);
+  end;
+end;
+
+rule "discard fuller heads"
+  !paired & spread_wide()
+==>
+var discard: array [lane_t] of boolean;
+begin
+  for l: lane_t do
+    discard[l] := fuller(l);
+  end;
+  for l: lane_t do
+    if discard[l] then
+      pop(l);
+    end;
+  end;
+end;
+
+rule "discard mismatched start words"
+  !paired & any_mismatch()
+==>
+var discard: array [lane_t] of boolean;
+begin
+  for l: lane_t do
+    discard[l] := mismatch_drop(l);
+  end;
+  for l: lane_t do
+    if discard[l] then
+      pop(l);
+    end;
+  end;
+end;
+
+rule "pair"
+  can_pair()
+==>
+begin
+  paired := true;
+  disturbed := exists l: lane_t do
+    exists i: entry_t do i < lanes[l].level & lanes[l].fifo[i].flipped end
+  end;
+  unpaired_frames := 0;
+  if !long_frame_pairing & !offsets_known then
+    offsets_known := true;
+    for l: lane_t do
+      offset[l] := (lanes[l].fifo[0].count + count_modulus - lanes[0].fifo[0].count)
+                 % count_modulus;
+    end;
+  end;
+end;
+
+-- paired lanes
+rule "resync on lane fault"
+  paired & (any_draining() | spread_wide())
+==>
+begin
+  resync();
+end;
+
+rule "pop"
+  can_pop()
+==>
+var
+  agree: boolean;
+  age: age_t;
+begin
+  agree := heads_agree();
+  age := lanes[0].fifo[0].age;
+  if agree & exists l: lane_t do lanes[l].fifo[0].age != age end then
+    error "mixed-frame word delivered";
+  end;
+  for l: lane_t do
+    pop(l);
+  end;
+  if !agree then
+    resync();
+    if !long_frame_pairing then
+      forget_offsets();
+    end;
+  end;
+end;
+
+invariant "lanes pair within the bound"
+  unpaired_frames <= pairing_bound;
