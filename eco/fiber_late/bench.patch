--- a/tb/feed_arbiter_tb.sv
+++ b/tb/feed_arbiter_tb.sv
@@ -72,6 +72,7 @@
     localparam logic [11:0] A_REBUILT = 12'h084;
     localparam logic [11:0] A_UNRECOVERABLE = 12'h088;
     localparam logic [11:0] A_DROPPED = 12'h08C;
+    localparam logic [11:0] A_FIBER_LATE = 12'h090;
 
     localparam real PASSTHROUGH_LIMIT = 18.648;
     localparam real REBUILD_LIMIT = 45.944;
@@ -771,6 +772,16 @@
         return win_valid[c][word[5:0]] && win_bits[c][word[5:0]][seq[5:0]];
     endfunction
 
+    function automatic bit win_duplicate(int c, logic [31:0] seq);
+        logic [25:0] word;
+        logic [25:0] distance;
+        word = seq[31:6];
+        if (!win_started[c]) return 1'b0;
+        distance = word - win_base[c];
+        if (distance >= 26'd64) return 1'b0;
+        return win_valid[c][word[5:0]] && win_bits[c][word[5:0]][seq[5:0]];
+    endfunction
+
     function automatic bit win_end(int c, logic [31:0] seq, bit update);
         logic [25:0] word;
         logic [25:0] distance;
@@ -1045,6 +1056,8 @@
     int lost_extra = 0;
     int drop_sure = 0;
     int drop_maybe = 0;
+    int late_sure = 0;
+    int late_maybe = 0;
     int fiber_received = 0;
     int fiber_received_maybe = 0;
     real may_miss_until = -1.0;
@@ -1167,6 +1180,7 @@
         channel_old = map_settling ? map_lookup(header[63:48], 1'b1) : channel;
         offer_channel[id] = channel;
         offer_channel_alt[id] = channel_old;
+        conflict = 1'b0;
         if (channel < 0 && channel_old < 0) begin
             offer_must_drop[id] = 1'b1;
         end else if (channel == channel_old && !offer_may_miss[id]) begin
@@ -1192,6 +1206,17 @@
         if (source == RADIO) radio_offers.push_back(id);
         else if (source == FIBER) fiber_offers.push_back(id);
         else rebuilt_offers.push_back(id);
+
+        // fiber headers dropped as late: a mapped number that has ended good, known only without a copy in flight,
+        // a map change or a reset; whether the lookup is made without room is left open
+        if (source == FIBER && channel >= 0 && channel == channel_old && !offer_may_miss[id] && !conflict) begin
+            if (win_duplicate(channel, seq)) begin
+                if (offer_room[id]) late_maybe++;
+                else late_sure++;
+            end
+        end else if (source == FIBER && (channel >= 0 || channel_old >= 0)) begin
+            late_maybe++;
+        end
         if (offer_must_drop[id]) resolve(id, DROPPED);
         else unresolved[id] = 1'b1;
         return id;
@@ -2000,6 +2025,7 @@
     int ahb_count = 0;
     bit ahb_done [MAX_AHB];
     bit ahb_error_seen [MAX_AHB];
+    logic [31:0] ahb_value [MAX_AHB];
     bit address_valid = 1'b0;
     ahb_request_t address_phase;
     bit data_valid = 1'b0;
@@ -2039,7 +2065,8 @@
     end
 
     function automatic bit is_counter(logic [11:0] addr);
-        return addr == A_RECEIVED || addr == A_REBUILT || addr == A_UNRECOVERABLE || addr == A_DROPPED;
+        return addr == A_RECEIVED || addr == A_REBUILT || addr == A_UNRECOVERABLE || addr == A_DROPPED ||
+               addr == A_FIBER_LATE;
     endfunction
 
     function automatic void ahb_complete(ahb_request_t request);
@@ -2049,6 +2076,7 @@
                             request.addr, request.write, next_resp, data_waits, next_rdata);
         ahb_done[id] = 1'b1;
         ahb_error_seen[id] = next_resp;
+        ahb_value[id] = next_rdata;
         ahb_transfers++;
         if (data_expect == EXP_ERROR) begin
             if (!next_resp || !data_error_cycle || data_waits != 1)
@@ -2312,6 +2340,10 @@
     // counters, read with a range that the manager checks
 
     function automatic void check_counter(logic [11:0] addr, int low, int high);
+        void'(counter_read(addr, low, high));
+    endfunction
+
+    function automatic int counter_read(logic [11:0] addr, int low, int high);
         ahb_request_t request;
         request = '0;
         request.addr = addr;
@@ -2322,7 +2354,7 @@
         request.range = 1'b1;
         request.low = 32'(low);
         request.high = 32'(high);
-        void'(ahb_issue(request));
+        return ahb_issue(request);
     endfunction
 
     function automatic void check_counters(string label);
@@ -2337,9 +2369,10 @@
         check_counter(A_REBUILT, model_rebuilt, model_rebuilt);
         check_counter(A_UNRECOVERABLE, model_unrecoverable, model_unrecoverable);
         check_counter(A_DROPPED, model_dropped + drop_sure, model_dropped + drop_sure + drop_maybe);
-        $display("COUNTERS %s: received %0d..%0d rebuilt %0d unrecoverable %0d dropped %0d..%0d", label,
-                 received_low, received_high, model_rebuilt, model_unrecoverable, model_dropped + drop_sure,
-                 model_dropped + drop_sure + drop_maybe);
+        check_counter(A_FIBER_LATE, late_sure, late_sure + late_maybe);
+        $display("COUNTERS %s: received %0d..%0d rebuilt %0d unrecoverable %0d dropped %0d..%0d fiber late %0d..%0d",
+                 label, received_low, received_high, model_rebuilt, model_unrecoverable, model_dropped + drop_sure,
+                 model_dropped + drop_sure + drop_maybe, late_sure, late_sure + late_maybe);
     endfunction
 
     // waiting
@@ -2429,6 +2462,8 @@
         win_reset();
         drop_sure = 0;
         drop_maybe = 0;
+        late_sure = 0;
+        late_maybe = 0;
         fiber_received = 0;
         fiber_received_maybe = 0;
         for (int i = 0; i < 16; i++) core_map_old[i] = 32'h0;
@@ -2795,6 +2830,19 @@
         if ($realtime - start >= 20000.0) fail(G_CASE, $sformatf("block %0d slot %0d never ended", block, slot));
     endtask
 
+    // a fiber packet, then two copies of it that are dropped as late, and a read of the count
+    task automatic fiber_late_pair(int channel);
+        int id;
+        id = new_packet(channel, 8 + rnd(120));
+        fiber_packet(id);
+        settle(40.0);
+        fiber_packet(id);
+        fiber_packet(id);
+        settle(40.0);
+        check_counter(A_FIBER_LATE, late_sure, late_sure + late_maybe);
+        ahb_sync();
+    endtask
+
     task automatic wait_radio();
         while (port_backlog(0) > 0 || radio_open) @(negedge clk_rxa);
     endtask
@@ -2950,6 +2998,7 @@
         int words_before;
         int held;
         run_limit_us = 40;
+        fiber_late_pair(2);
 
         // mid-traffic, with a counter read in flight
         a = new_block(16'd300);
@@ -2974,6 +3023,7 @@
         #12;
         ahb_expect(12'h00C, {1'b1, 15'h0, feed_of[3]});
         check_counter(A_RECEIVED, 0, 0);
+        check_counter(A_FIBER_LATE, 0, 0);
         ahb_sync();
         while (!fiber_done) @(negedge clk_rxb);
         clear_port(1);
@@ -3061,6 +3111,7 @@
 
     task automatic test_reset_dec();
         run_limit_us = 40;
+        fiber_late_pair(3);
         fiber_fill = 100;
         traffic_start(5, 16'd500);
         #1500;
@@ -3100,6 +3151,7 @@
         int c;
         int d;
         run_limit_us = 40;
+        fiber_late_pair(4);
         traffic_run = 1'b1;
         fiber_fill = 50;
         fork
@@ -3153,6 +3205,7 @@
         int cut;
         int dropped;
         run_limit_us = 40;
+        fiber_late_pair(5);
         radio_block(new_block(16'd650), 12'h040);
         first = packet_count;
         /*verilator unroll_disable*/
@@ -3221,6 +3274,7 @@
         int probe;
         int stall_wait;
         run_limit_us = 40;
+        fiber_late_pair(6);
         fiber_fill = 50;
         traffic_start(4, 16'd700);
         #1500;
@@ -3314,6 +3368,8 @@
         ahb_sync();
         #300;
 
+        fiber_late_pair(6);
+
         // hresetn held low in traffic: the handshake is held in reset, so the core keeps checking against the old
         // map until the reset values are sent after hresetn rises. The second pass follows one more write than the
         // first, so that the two passes start from opposite phases of the transfer handshake.
@@ -3379,7 +3435,7 @@
         /*verilator unroll_disable*/
         for (int i = 0; i < 9; i++) begin
             logic [11:0] addr;
-            addr = i == 0 ? 12'h044 : i == 1 ? 12'h048 : i == 2 ? 12'h07C : i == 3 ? 12'h090 : i == 4 ? 12'h0C0 :
+            addr = i == 0 ? 12'h044 : i == 1 ? 12'h048 : i == 2 ? 12'h07C : i == 3 ? 12'h094 : i == 4 ? 12'h0C0 :
                    i == 5 ? 12'h100 : i == 6 ? 12'h3FC : i == 7 ? 12'h800 : 12'hFFC;
             ids.push_back(ahb_push(addr, 1'b0, 32'h0, EXP_ERROR));
             ids.push_back(ahb_push(addr, 1'b1, 32'hFFFF_FFFF, EXP_ERROR));
@@ -3398,9 +3454,11 @@
             ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0BAD, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
             ids.push_back(ahb_push(12'h008, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
             ids.push_back(ahb_push(A_DROPPED, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
+            ids.push_back(ahb_push(A_FIBER_LATE, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
         end
         /*verilator unroll_disable*/
-        for (int i = 0; i < 4; i++) ids.push_back(ahb_push(12'h080 + 12'(4 * i), 1'b1, 32'hFFFF_FFFF, EXP_ERROR));
+        for (int i = 0; i < 5; i++) ids.push_back(ahb_push(12'h080 + 12'(4 * i), 1'b1, 32'hFFFF_FFFF, EXP_ERROR));
+        ids.push_back(counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe));
         ids.push_back(ahb_push(12'h008, 1'b0, 32'h0, EXP_OKAY, {1'b1, 15'h0, feed_of[2]}, 32'hFFFF_FFFF));
         foreach (ids[i]) ahb_wait(ids[i]);
         ids.delete();
@@ -3444,9 +3502,46 @@
         radio_slot(new_block(16'd903), 0, K_SLOTIDX, 15);
         settle();
         fiber_copies(b);
+        settle();
+        late_capture_sweep();
         quiet("registers");
     endtask
 
+    // Late fiber copies whose increment comes ever later against a read of the count. Each read gets the count
+    // before or after the increment, and the sweep must see both, so that one increment meets the capture.
+    task automatic late_capture_sweep();
+        int first;
+        int id;
+        int low;
+        int excluded;
+        int included;
+        first = packet_count;
+        /*verilator unroll_disable*/
+        for (int k = 0; k < 40; k++) fiber_packet(new_packet(10, 8));
+        settle();
+        excluded = 0;
+        included = 0;
+        id = counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe);
+        ahb_wait(id);
+        low = int'(ahb_value[id]);
+        /*verilator unroll_disable*/
+        for (int k = 0; k < 40; k++) begin
+            at_negedge(D_RXB);
+            fiber_packet(first + k);
+            #(0.45 * k);
+            id = counter_read(A_FIBER_LATE, low + k, low + k + 1);
+            ahb_wait(id);
+            if (!ahb_error_seen[id] && int'(ahb_value[id]) == low + k) excluded++;
+            if (!ahb_error_seen[id] && int'(ahb_value[id]) == low + k + 1) included++;
+            settle(40.0);
+        end
+        $display("fiber late against a read: %0d reads before the increment, %0d after it", excluded, included);
+        if (excluded == 0 || included == 0)
+            fail(G_COUNTER, $sformatf("no late increment met a read of the count (%0d excluded, %0d included)",
+                                      excluded, included));
+        else pass(G_COUNTER);
+    endtask
+
     // block rules
 
     task automatic test_blocks();
