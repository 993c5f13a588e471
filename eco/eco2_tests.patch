--- a/design.json
+++ b/design.json
@@ -94,7 +94,8 @@
       "+test=resets",
       "+test=ring",
       "+test=backpressure",
-      "+test=scrubber"
+      "+test=scrubber",
+      "+test=timeout"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/fhp_model_pkg.sv
+++ b/tb/fhp_model_pkg.sv
@@ -189,7 +189,7 @@
       comp_method = 1;
       comp_hdr_present = 1;
       timeout = 256;
-      age_prescale = 1000;
+      age_prescale = 1200;  // the 1.2 GHz grade's reset value
       foreach (counters[i])
         counters[i] = 0;
       free_pages = PAGES;
--- a/tb/mataura_fhp_tb.sv
+++ b/tb/mataura_fhp_tb.sv
@@ -13,6 +13,8 @@
   localparam int KIND_OPTIONAL = 1;
   localparam int KIND_ABSENT = 2;
   localparam int MAX_PRINTED = 20;
+  localparam int RESET_TIMEOUT = 256;
+  localparam int RESET_AGE_PRESCALE = 1200;
 
   // run settings
   string test_name;
@@ -1087,6 +1089,8 @@
           "overflow_pairing":
         return 60000.0;
       "pairing_trace": return 150000.0;
+      "timeout": return 300000.0;
+      "prescale_reset": return 80000.0;
       "lane_reset_phase": return 150000.0;
       "lane_slip": return 500000.0;
       "ring_core_reset": return 200000.0;
@@ -1125,6 +1129,7 @@
       "ring": scenarios.push_back("ring_core_reset");
       "format": scenarios.push_back("config_write");
       "backpressure": scenarios.push_back("status_hold");
+      "timeout": scenarios.push_back("prescale_reset");
       default: ;
     endcase
   endfunction
@@ -1215,6 +1220,8 @@
       "overflow_pairing": fork test_overflow_pairing(); join
       "pairing_trace": fork test_pairing_trace(); join
       "core_release_phase": fork test_core_release_phase(); join
+      "timeout": fork test_timeout(); join
+      "prescale_reset": fork test_prescale_reset(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2046,7 +2053,7 @@
     #(4096 * core_period + 300.0);
     check_counters();
     register_write(ADDR_TIMEOUT, 256);
-    register_write(ADDR_AGE_PRESCALE, 1000);
+    register_write(ADDR_AGE_PRESCALE, RESET_AGE_PRESCALE);
   endtask
 
   // A start word that paired lanes disagree on loses its frame whole, so only RESYNCS counts it.
@@ -2767,7 +2774,7 @@
     register_write(ADDR_CARRIER_PRBS, 273);
     register_write(ADDR_COMPRESSION, 32'h119);
     register_write(ADDR_TIMEOUT, 256);
-    register_write(ADDR_AGE_PRESCALE, 1000);
+    register_write(ADDR_AGE_PRESCALE, RESET_AGE_PRESCALE);
     register_write(ADDR_ID, 32'h1234_5678);
     register_write(ADDR_STATUS, 32'hffff_ffff);
     register_write('h007, 1);
@@ -4977,6 +4984,247 @@
     check_counters(1, 4);
   endtask
 
+  // timeout and AGE_PRESCALE at their reset values
+
+  // one read of DROP_TIMEOUT, with the ring edges that sample its request and take its answer
+  task automatic read_timeouts(output int count, output real sample_ns, output real answer_ns);
+    bit [31:0] value;
+    bit error;
+    int latency;
+    ring_wait_ready();
+    ring_access(0, ADDR_COUNTERS + DROP_TIMEOUT, 0, value, error, latency);
+    if (error)
+      fail("read of DROP_TIMEOUT answered with error");
+    count = int'(value);
+    answer_ns = ring_edge_after($realtime - RING_PERIOD, 1);
+    sample_ns = answer_ns - latency * RING_PERIOD;
+  endtask
+
+  // Four contexts are opened a quarter of an age count apart at the reset values, and DROP_TIMEOUT
+  // is read until all four have timed out. Each context's bounds, in ns from its fragment at the
+  // pins, follow from the age counter and the scrubber. The counter advances every AGE_PRESCALE
+  // core cycles and the context is stamped with its count at allocation, so the age first exceeds
+  // TIMEOUT more than 256 and at most 257 counts after the allocation. The scrubber frees the
+  // context within 4,096 core cycles of that. The allocation is taken to lie between the capture
+  // of the fragment's first word and 24 ns, the interface's latency bound, after its last word:
+  //   earliest = first word + 256 x 1200 x T             = first word + 255,897.6 ns at 0.833 ns
+  //   latest   = last word + 24 + (257 x 1200 + 4,096) x T = last word + 260,333.2 ns at 0.833 ns
+  // A read counts the core cycle of its access, which lies between the edge that samples the
+  // request and the edge that takes the answer. With AGE_PRESCALE at 1,000 the contexts would be
+  // freed 213.2 to 217.5 us after their fragments.
+  task automatic test_timeout();
+    real earliest[4];
+    real latest[4];
+    real first_phase;
+    real origin;
+    real count_ns;
+    real previous_sample;
+    int freed;
+    int reads;
+    first_phase = lane_phase[0];
+    foreach (lane_phase[lane])
+      if (lane_phase[lane] < first_phase)
+        first_phase = lane_phase[lane];
+    count_ns = RESET_AGE_PRESCALE * core_period;
+    wait_lanes_open();
+    for (int k = 0; k < 4; k++) begin
+      bit [15:0] pc_id;
+      bit [7:0] seq_id;
+      int serial;
+      int words;
+      next_key(pc_id, seq_id);
+      serial = send_message(fragment(pc_id, seq_id, 0, 0));
+      words = (stream[$].bytes.size() + 31) / 32;
+      wait_started(serial);
+      earliest[k] = capture_time(serial, 0, 0) - lane_phase[0] + first_phase + RESET_TIMEOUT * count_ns;
+      latest[k] = capture_time(serial, words - 1, 0) - lane_phase[0] + latest_phase + 24.0 +
+                  (RESET_TIMEOUT + 1) * count_ns + 4096 * core_period;
+      if (k == 0)
+        origin = earliest[0] - RESET_TIMEOUT * count_ns;
+      if (k < 3)
+        #(frame_start[serial] + count_ns / 4 - $realtime);
+    end
+    wait_quiet();
+    expect_status(60, 4, "with four contexts open");
+    note($sformatf("timeouts expected from %0.1f to %0.1f ns after the first fragment", earliest[0] - origin,
+                   latest[3] - origin));
+
+    // every microsecond up to 2 us before the earliest bound, then back to back
+    freed = 0;
+    reads = 0;
+    previous_sample = origin;
+    while (freed < 4 && $realtime < latest[3] + 1000.0) begin
+      int count;
+      int most;
+      int least;
+      real sample;
+      real answer;
+      if ($realtime < earliest[0] - 2000.0)
+        #(1000.0);
+      read_timeouts(count, sample, answer);
+      reads++;
+      most = 0;
+      least = 0;
+      foreach (earliest[k]) begin
+        if (earliest[k] < answer)
+          most++;
+        if (latest[k] <= sample)
+          least++;
+      end
+      if (count > most)
+        fail($sformatf("DROP_TIMEOUT is %0d in a read between %0.1f and %0.1f ns after the first fragment, at most %0d contexts may have timed out",
+                       count, sample - origin, answer - origin, most));
+      if (count < least)
+        fail($sformatf("DROP_TIMEOUT is %0d in a read between %0.1f and %0.1f ns after the first fragment, at least %0d contexts must have timed out",
+                       count, sample - origin, answer - origin, least));
+      if (count > freed) begin
+        note($sformatf("DROP_TIMEOUT rose to %0d between %0.1f and %0.1f ns after the first fragment", count,
+                       previous_sample - origin, answer - origin));
+        freed = count;
+      end
+      previous_sample = sample;
+    end
+    if (freed < 4)
+      fail($sformatf("only %0d of 4 contexts timed out by %0.1f ns after the first fragment", freed,
+                     $realtime - origin));
+    note($sformatf("%0d reads of DROP_TIMEOUT", reads));
+    wait_timeouts(latest[3] - $realtime + 20000.0);
+    expect_status(64, 0, "after the timeouts");
+    check_counters();
+  endtask
+
+  // The first access after a core reset. The read of AGE_PRESCALE is sampled on the first ring edge
+  // after the rise, the earliest that the interface allows, or on the edge after the answer to a
+  // request still held then, since the ring carries one transaction at a time. Until the node has
+  // seen the core leave reset the read may be refused, and it is then repeated on the next free
+  // edge. The first read served must carry the reset value, and none may be refused from the 8th
+  // ring edge after the rise, from which the interface serves every request.
+  task automatic first_prescale_read(real rise, string when, inout int served_on[int]);
+    bit [15:0] prescale_addr;
+    real first_edge;
+    prescale_addr = {NODE_ID, 10'(ADDR_AGE_PRESCALE)};
+    first_edge = ring_edge_after(rise, 1);
+    forever begin
+      real sample;
+      int edge_count;
+      longint arrival;
+      ring_packet_t packet;
+      bit found;
+      sample = ring_edge_after(($realtime + RING_PERIOD / 2 > rise) ? $realtime + RING_PERIOD / 2 : rise, 1);
+      edge_count = int'((sample - first_edge) / RING_PERIOD) + 1;
+      #(sample - RING_PERIOD / 2 - $realtime);
+      arrival = ring_cycle + 1;
+      ring_drive(1'b0, prescale_addr, 32'h5a5a_0f0f);
+      ring_wait(prescale_addr, arrival, 12, packet, found);
+      if (!found) begin
+        fail($sformatf("read of AGE_PRESCALE on ring edge %0d after %s was not answered", edge_count, when));
+        return;
+      end
+      if (!packet.done || packet.write || packet.cycle > arrival + 8 || (packet.error && packet.data != 0)) begin
+        fail($sformatf("read of AGE_PRESCALE on ring edge %0d after %s answered after %0d cycles with done %0d write %0d error %0d data 0x%08h",
+                       edge_count, when, packet.cycle - arrival, packet.done, packet.write, packet.error,
+                       packet.data));
+        return;
+      end
+      if (packet.error) begin
+        if (edge_count >= 8) begin
+          fail($sformatf("read of AGE_PRESCALE on ring edge %0d after %s refused", edge_count, when));
+          return;
+        end
+        continue;
+      end
+      if (packet.data != RESET_AGE_PRESCALE)
+        fail($sformatf("AGE_PRESCALE reads %0d on ring edge %0d after %s", packet.data, edge_count, when));
+      if (!served_on.exists(edge_count))
+        served_on[edge_count] = 0;
+      served_on[edge_count]++;
+      return;
+    end
+  endtask
+
+  // Core resets from random states: TIMEOUT and AGE_PRESCALE written, contexts open, traffic with
+  // random egress backpressure, and in every second round a write of AGE_PRESCALE held at the
+  // fall. Three rounds in four reset at the minimum length.
+  task automatic test_prescale_reset();
+    int served_on[int];
+    string edges;
+    wait_lanes_open();
+    for (int round = 0; round < 12; round++) begin
+      bit [31:0] value;
+      bit held_write;
+      real length;
+      real edge_time;
+      real fall;
+      real rise;
+      string when;
+      held_write = round % 2;
+      length = (round % 4 == 3) ? real'(rng.range(20, 200)) : minimum_reset_ns;
+
+      // random start state
+      register_write(ADDR_TIMEOUT, rng.range(1, 512));
+      do
+        value = 32'(rng.range(0, 65535));
+      while (value == RESET_AGE_PRESCALE);
+      register_write(ADDR_AGE_PRESCALE, value);
+      register_read(ADDR_AGE_PRESCALE, value);
+      for (int i = rng.range(1, 4); i > 0; i--) begin
+        bit [15:0] pc_id;
+        bit [7:0] seq_id;
+        next_key(pc_id, seq_id);
+        void'(send_message(fragment(pc_id, seq_id, 0, 0)));
+      end
+      wait_quiet();
+
+      // Traffic with random egress backpressure up to the fall. Frames not started by then are
+      // dropped from the stream, so that none starts while the lanes come out of the reset.
+      ring_wait_ready();
+      edge_time = ring_edge_after($realtime + real'(rng.range(400, 1200)), 1) + RING_PERIOD / 2;
+      fall = edge_time + RING_PERIOD / 2 + (held_write ? 13.0 * (round / 2) - 4.0 : real'(rng.range(0, 1999)) / 100.0);
+      rise = fall + length;
+      when = $sformatf("the rise of a %0.1f ns core reset%s", length,
+                       held_write ? $sformatf(" that fell %0.1f ns after a write of AGE_PRESCALE arrived",
+                                              fall - edge_time - RING_PERIOD / 2) : "");
+      eg_ready_percent = rng.range(20, 100);
+      sd_ready_percent = rng.range(20, 100);
+      background_traffic(fall - $realtime);
+      branches_running = 1;
+      fork
+        begin
+          #(fall - $realtime);
+          stream.delete();
+          core_reset_recorded(length);
+          branches_running--;
+        end
+      join_none
+
+      // the reset, alone or in a held write of AGE_PRESCALE, then the first read
+      #(edge_time - 1.0 - $realtime);
+      @(negedge ring_clk);
+      if (held_write) begin
+        longint arrival;
+        ring_packet_t packet;
+        bit found;
+        bit [15:0] prescale_addr;
+        prescale_addr = {NODE_ID, 10'(ADDR_AGE_PRESCALE)};
+        arrival = ring_cycle + 1;
+        ring_drive(1'b1, prescale_addr, 32'(rng.range(16, 1199)));
+        ring_wait(prescale_addr, arrival, 12, packet, found);
+        if (!found || !packet.done || !packet.write)
+          fail($sformatf("write of AGE_PRESCALE before %s was not answered", when));
+      end
+      first_prescale_read(rise, when, served_on);
+      wait (branches_running == 0);
+      wait_background();
+      wait_quiet();
+    end
+    open_egress();
+    edges = "";
+    foreach (served_on[edge_count])
+      edges = {edges, $sformatf(" %0d on edge %0d", served_on[edge_count], edge_count)};
+    note({"first reads served:", edges});
+    check_counters(1, 0, 0);
+  endtask
+
   // verdict
 
   task automatic finish_test();
