--- a/tb/feed_arbiter_tb.sv
+++ b/tb/feed_arbiter_tb.sv
@@ -1038,6 +1038,8 @@
     bit offer_may_miss [MAX_OFFERS];
     bit offer_may_cut [MAX_OFFERS];
     bit offer_room [MAX_OFFERS];
+    bit offer_late_sure [MAX_OFFERS];
+    bit offer_late_maybe [MAX_OFFERS];
     bit offer_obliges [MAX_OFFERS];
     int offer_observed [MAX_OFFERS];
     bit offer_rebuild_probe [MAX_OFFERS];
@@ -1058,6 +1060,8 @@
     int drop_maybe = 0;
     int late_sure = 0;
     int late_maybe = 0;
+    int shared_sure = 0;
+    int shared_maybe = 0;
     int fiber_received = 0;
     int fiber_received_maybe = 0;
     real may_miss_until = -1.0;
@@ -1127,8 +1131,11 @@
         if (offer_state[id] == ENDED || offer_state[id] == DROPPED || offer_state[id] == CUT) return;
         offer_state[id] = state;
         if (unresolved.exists(id)) unresolved.delete(id);
-        if (state == DROPPED && offer_epoch[id] == epoch) begin
-            if (offer_may_miss[id] || offer_room[id] && offer_source[id] != FIBER) drop_maybe++;
+        // a late copy is counted as late alone, and one that may be late is in one of the two counts
+        if (state == DROPPED && offer_epoch[id] == epoch && !offer_late_sure[id]) begin
+            if (offer_late_maybe[id] && offer_may_miss[id]) shared_maybe++;
+            else if (offer_late_maybe[id]) shared_sure++;
+            else if (offer_may_miss[id] || offer_room[id] && offer_source[id] != FIBER) drop_maybe++;
             else drop_sure++;
         end
         r = offer_region[id];
@@ -1170,6 +1177,8 @@
         offer_may_miss[id] = $realtime < may_miss_until;
         offer_may_cut[id] = 1'b0;
         offer_room[id] = source == FIBER && (starving || $realtime < room_until);
+        offer_late_sure[id] = 1'b0;
+        offer_late_maybe[id] = 1'b0;
         offer_obliges[id] = 1'b0;
         offer_observed[id] = 0;
         offer_rebuild_probe[id] = 1'b0;
@@ -1211,12 +1220,14 @@
         // a map change or a reset; whether the lookup is made without room is left open
         if (source == FIBER && channel >= 0 && channel == channel_old && !offer_may_miss[id] && !conflict) begin
             if (win_duplicate(channel, seq)) begin
-                if (offer_room[id]) late_maybe++;
-                else late_sure++;
+                if (offer_room[id]) offer_late_maybe[id] = 1'b1;
+                else offer_late_sure[id] = 1'b1;
             end
         end else if (source == FIBER && (channel >= 0 || channel_old >= 0)) begin
-            late_maybe++;
+            offer_late_maybe[id] = 1'b1;
         end
+        if (offer_late_sure[id]) late_sure++;
+        if (offer_late_maybe[id]) late_maybe++;
         if (offer_must_drop[id]) resolve(id, DROPPED);
         else unresolved[id] = 1'b1;
         return id;
@@ -2357,9 +2368,16 @@
         return ahb_issue(request);
     endfunction
 
+    int dropped_read = 0;
+    int late_read = 0;
+    int discarded_low = 0;
+    int discarded_high = 0;
+
     function automatic void check_counters(string label);
         int received_low;
         int received_high;
+        int dropped_low;
+        int dropped_high;
         if (turnover_pending() > 0)
             fail(G_CASE, $sformatf("%0d packets still wait for their region turnover at a counter read",
                                    turnover_pending()));
@@ -2368,11 +2386,29 @@
         check_counter(A_RECEIVED, received_low, received_high);
         check_counter(A_REBUILT, model_rebuilt, model_rebuilt);
         check_counter(A_UNRECOVERABLE, model_unrecoverable, model_unrecoverable);
-        check_counter(A_DROPPED, model_dropped + drop_sure, model_dropped + drop_sure + drop_maybe);
-        check_counter(A_FIBER_LATE, late_sure, late_sure + late_maybe);
+        dropped_low = model_dropped + drop_sure;
+        dropped_high = dropped_low + drop_maybe + shared_sure + shared_maybe;
+        discarded_low = dropped_low + late_sure + shared_sure;
+        discarded_high = discarded_low + drop_maybe + shared_maybe;
+        dropped_read = counter_read(A_DROPPED, dropped_low, dropped_high);
+        late_read = counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe);
         $display("COUNTERS %s: received %0d..%0d rebuilt %0d unrecoverable %0d dropped %0d..%0d fiber late %0d..%0d",
-                 label, received_low, received_high, model_rebuilt, model_unrecoverable, model_dropped + drop_sure,
-                 model_dropped + drop_sure + drop_maybe, late_sure, late_sure + late_maybe);
+                 label, received_low, received_high, model_rebuilt, model_unrecoverable, dropped_low, dropped_high,
+                 late_sure, late_sure + late_maybe);
+    endfunction
+
+    // every copy discarded without delivery is in exactly one of the two counts
+    function automatic void check_discarded(string label);
+        int total;
+        if (!ahb_done[dropped_read] || !ahb_done[late_read] || ahb_error_seen[dropped_read] ||
+            ahb_error_seen[late_read])
+            return;
+        total = int'(ahb_value[dropped_read]) + int'(ahb_value[late_read]);
+        $display("COUNTERS %s: dropped and fiber late %0d, expected %0d..%0d", label, total, discarded_low,
+                 discarded_high);
+        if (total < discarded_low || total > discarded_high)
+            fail(G_COUNTER, $sformatf("dropped and fiber late add up to %0d, expected %0d to %0d", total,
+                                      discarded_low, discarded_high));
     endfunction
 
     // waiting
@@ -2438,6 +2474,7 @@
         resolve_all();
         check_counters(quiet_label);
         ahb_sync();
+        check_discarded(quiet_label);
         quiet_busy = 1'b0;
     end
 
@@ -2464,6 +2501,8 @@
         drop_maybe = 0;
         late_sure = 0;
         late_maybe = 0;
+        shared_sure = 0;
+        shared_maybe = 0;
         fiber_received = 0;
         fiber_received_maybe = 0;
         for (int i = 0; i < 16; i++) core_map_old[i] = 32'h0;
@@ -3746,6 +3785,49 @@
         quiet("solver");
     endtask
 
+    // Sixteen one-word fiber copies that are all late, about one every three core cycles, across the header drops
+    // of three rebuilt copies of an unmapped feed. The late headers wait on the bitmap operations of the 24-byte
+    // copy rebuilt between the first two drops, which ties their cycles to the rebuilt copies rather than to the
+    // phase of the ports, and one of them is dropped in the cycle of the second rebuilt drop. Each rebuilt drop is
+    // counted in COUNT_DROPPED and each late copy in COUNT_FIBER_LATE alone.
+    task automatic late_meets_rebuilt_drop(logic [15:0] number);
+        int packet;
+        int first;
+        int b;
+        int id;
+        int dropped_before;
+        int late_before;
+        packet = new_packet(7, 8);
+        fiber_packet(packet);
+        settle();
+        id = counter_read(A_DROPPED, 0, 32'h7FFF_FFFF);
+        ahb_wait(id);
+        dropped_before = int'(ahb_value[id]);
+        id = counter_read(A_FIBER_LATE, 0, 32'h7FFF_FFFF);
+        ahb_wait(id);
+        late_before = int'(ahb_value[id]);
+
+        first = packets_with_lengths(7, 8, 40, 24, 40, 40, -1, -1, -1);
+        packet_word[first + 1][0][63:48] = 16'h5555;
+        packet_word[first + 3][0][63:48] = 16'h5555;
+        packet_word[first + 4][0][63:48] = 16'h5555;
+        b = new_block_of(number, first);
+        /*verilator unroll_disable*/
+        for (int s = 0; s < 12; s++) radio_slot(b, s, s >= 1 && s <= 4 ? K_LOST : K_GOOD);
+        wait_radio_end(number, 11);
+        at_negedge(D_RXB);
+        /*verilator unroll_disable*/
+        for (int k = 0; k < 16; k++) fiber_packet(packet);
+        settle();
+
+        id = counter_read(A_DROPPED, dropped_before + 3, dropped_before + 3);
+        ahb_wait(id);
+        $display("late copies against rebuilt drops: dropped %0d, was %0d", int'(ahb_value[id]), dropped_before);
+        id = counter_read(A_FIBER_LATE, late_before + 16, late_before + 16);
+        ahb_wait(id);
+        $display("late copies against rebuilt drops: fiber late %0d, was %0d", int'(ahb_value[id]), late_before);
+    endtask
+
     // review cases
 
     task automatic test_review();
@@ -3873,6 +3955,7 @@
             fiber_copies(b);
             settle();
         end
+        late_meets_rebuilt_drop(16'd230);
         quiet("review");
     endtask
 
--- a/model/feed_arbiter_model.py
+++ b/model/feed_arbiter_model.py
@@ -383,6 +383,8 @@
         self.base = [0] * CHANNELS
         self.valid = [[False] * WINDOW_WORDS for _ in range(CHANNELS)]
         self.bitmap = [[0] * WINDOW_WORDS for _ in range(CHANNELS)]
+        self.dropped = 0
+        self.late = 0
 
     def channel(self, feed):
         for index, (enable, identifier) in enumerate(self.channel_map):
@@ -395,12 +397,13 @@
 
     def bit_set(self, channel, seq):
         """Header check: True when the copy is dropped (late or already delivered)."""
-        if not self.started[channel]:
-            return False
-        distance = self._distance(channel, seq)
-        if distance >= 1 << 25:
+        if self.started[channel] and self._distance(channel, seq) >= 1 << 25:
             return True
-        if distance >= WINDOW_WORDS:
+        return self.duplicate(channel, seq)
+
+    def duplicate(self, channel, seq):
+        """The number lies inside the window and has ended good."""
+        if not self.started[channel] or self._distance(channel, seq) >= WINDOW_WORDS:
             return False
         address = (seq >> 6) % WINDOW_WORDS
         return self.valid[channel][address] and bool((self.bitmap[channel][address] >> (seq & 63)) & 1)
@@ -412,6 +415,22 @@
             return False, None
         return not self.bit_set(channel, seq), channel
 
+    def fiber_header(self, feed, seq, room=True):
+        """A fiber copy's header; returns (forward, channel). A copy dropped because its number has ended good is
+        counted as late and not as dropped, even where the egress has no room for it either."""
+        forward, channel = self.header(feed, seq)
+        if channel is not None and self.duplicate(channel, seq):
+            self.late += 1
+            return False, channel
+        if not (forward and room):
+            self.dropped += 1
+            return False, channel
+        return True, channel
+
+    def fiber_cut(self):
+        """A forwarded fiber copy that the egress cuts for lack of room."""
+        self.dropped += 1
+
     def end_good(self, channel, seq):
         """A forwarded copy ends good at the port; returns True when it ends good at the egress."""
         word = seq >> 6
@@ -728,6 +747,21 @@
     expect(merger.end_good(0, 1000 + 4096) and merger.bit_set(0, 1000), "jump of 4096 leaves 1000 late")
     expect(merger.end_good(0, 1000 + 4096 + 4096 - 64), "word reused after the window moved")
 
+    merger = Merger()
+    merger.channel_map[2] = (True, 0xA222)
+    expect(merger.fiber_header(0xA222, 500) == (True, 2) and merger.end_good(2, 500), "first fiber copy")
+    expect(merger.fiber_header(0xA222, 500) == (False, 2), "late fiber copy forwarded")
+    expect(merger.fiber_header(0xA222, 500, room=False) == (False, 2), "late fiber copy without room forwarded")
+    expect(merger.fiber_header(0x5555, 500) == (False, None), "unmapped fiber copy forwarded")
+    expect(merger.fiber_header(0xA222, 501, room=False) == (False, 2), "fiber copy without room forwarded")
+    expect(merger.fiber_header(0xA222, 500 - 4096 + (1 << 32)) == (False, 2),
+           "fiber copy behind the window forwarded")
+    expect(merger.fiber_header(0xA222, 502) == (True, 2), "new fiber copy dropped")
+    merger.fiber_cut()
+    expect(merger.late == 2, "late fiber copies counted {} times, expected 2".format(merger.late))
+    expect(merger.dropped == 4, "dropped fiber copies counted {} times, expected 4, late copies left out".format(
+        merger.dropped))
+
     for name, (build, _) in VECTORS.items():
         path = directory / name
         if not path.exists():
