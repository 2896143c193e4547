diff --git a/tb/bench.mk b/tb/bench.mk
index 8ea4e9b..5e3fd28 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,7 +15,7 @@ BENCH_RUNS := test=workload test=single_packets test=bulk_replay test=low_power
 # Parts of the runs above, alone, for debugging
 BENCH_EXTRA := test=alternating_ports test=ring_reset,seed=4 test=retry_streams test=retry_interleave \
                test=retry_full_list test=retry_after_reset test=retry_no_far_answer test=retry_crc16 \
-               test=retry_latency test=retry_crossed test=retry_cases test=retry_overdue
+               test=retry_latency test=retry_crossed test=retry_cases test=retry_overdue test=retry_stall
 # Open misses, which fail on the RTL today and stay out of sign-off's runs
 BENCH_MISSES :=
 BENCH_PERIOD_NS := 0.8
diff --git a/tb/usb3_adapter_model.sv b/tb/usb3_adapter_model.sv
index 5e729e7..95241fd 100644
--- a/tb/usb3_adapter_model.sv
+++ b/tb/usb3_adapter_model.sv
@@ -8,6 +8,7 @@ package usb3_adapter_model;
   localparam int STORE_LAG_CYCLES = 1;  // the store acts on a west word's events this much later than on an east word's
   localparam int EVENT_CYCLES = 3;      // an LGOOD_n's last word at east_rx to the release of its copy
   localparam int MERGE_CYCLES = 6;      // a replay taken at the merge point to its first word at east_tx
+  localparam int REPLAY_COUNT_LEAD = 4; // a replay's edge into REPLAYS to its first word at east_tx
   localparam int FORGET_CYCLES = 100;   // a released copy is still recognised as a replay this long
   localparam int REPLAY_SLACK = 200;    // scan, a wait behind one DPP and the pipeline
   localparam int DECISION_LEAD = 80;    // a replay is decided up to this long before it shows on east_tx
@@ -116,9 +117,13 @@ package usb3_adapter_model;
     static longint other_retry_cycles[2] = '{default: 0};  // cycles in which the other port's retry runs
     static header_copy resend_due[2][$];         // copies still to be resent behind the port's last LRTY
     static int resend_counts[2][$];              // resends due behind each LRTY
+    static longint last_resend_cycle = -1;       // edge that took the last resend's last word
+    static bit expiry_by_bench = 0;              // the test releases overdue upstream copies itself
 
     // COUNTERS AND FIGURES
     static int unsigned counters[int];
+    static longint counted_edges[int][$];   // edge from which each event since the last clear is in its counter
+    static longint cleared_edge[int];       // edge at which the last timed clear took effect
     static int replays_seen = 0;
     static int down_replays_seen = 0;
     static int local_answers_seen = 0;
@@ -162,8 +167,12 @@ package usb3_adapter_model;
         resend_counts[p].delete();
       end
       counters.delete();
-      for (int address = REG_DOWN_CRC5; address <= REG_STORE_ERRORS; address += 4)
+      counted_edges.delete();
+      cleared_edge.delete();
+      for (int address = REG_DOWN_CRC5; address <= REG_STORE_ERRORS; address += 4) begin
         counters[address] = 0;
+        counted_edges[address] = {};
+      end
     endfunction
 
     static function automatic byte unsigned hopid(bit port);
@@ -184,15 +193,39 @@ package usb3_adapter_model;
         REG_HOPID: hopid_setting = value & 32'h7F7F;
         REG_KEEPALIVE: keepalive = value & 32'hF_FFFF;
         REG_REPLAY: replay_setting = value & 32'h0FFF_FFFF;
-        default: if (counters.exists(address)) counters[address] = 0;
+        default:
+          if (counters.exists(address)) begin
+            counters[address] = 0;
+            counted_edges[address].delete();
+          end
       endcase
     endfunction
 
+    // A clear that took effect at edge cleared keeps the events counted after that edge, and a later event whose
+    // edge is no later than the clear's is lost, since the clear wins in its own cycle.
+    static function automatic void clear_counter(int address, longint cleared);
+      longint kept[$];
+      kept = counted_edges[address].find(item) with (item > cleared);
+      counted_edges[address] = kept;
+      counters[address] = kept.size() < 32'hFFFF ? kept.size() : 32'hFFFF;
+      cleared_edge[address] = cleared;
+      if (trace)
+        $display("model cycle %0d: clear %02h at edge %0d, %0d events kept", cycle, address, cleared, kept.size());
+    endfunction
+
     static bit trace = 0;
 
-    static function automatic void count(int address);
+    static function automatic void count(int address, longint from_edge = -1);
+      if (from_edge < 0)
+        from_edge = cycle;
+      if (cleared_edge.exists(address) && from_edge <= cleared_edge[address]) begin
+        if (trace)
+          $display("model cycle %0d: count %02h at edge %0d lost to the clear", cycle, address, from_edge);
+        return;
+      end
       if (trace)
         $display("model cycle %0d: count %02h", cycle, address);
+      counted_edges[address].push_back(from_edge);
       if (counters[address] < 32'hFFFF)
         counters[address]++;
     endfunction
@@ -669,7 +702,7 @@ package usb3_adapter_model;
       c.replays++;
       replays_seen++;
       down_replays_seen++;
-      count(REG_REPLAYS);
+      count(REG_REPLAYS, first_seen - REPLAY_COUNT_LEAD);
       if (c.uncertain)
         ;
       else if (c.released && c.by_lrty && c.lrty_passed)
@@ -830,6 +863,7 @@ package usb3_adapter_model;
           resend_due[port][0].delivered = 1;
           void'(resend_due[port].pop_front());
           resends_seen++;
+          last_resend_cycle = now;
           return SEEN_RESEND;
         end
         bench_error($sformatf("west_tx port %0d sent %s where the resend of %s was due", port,
@@ -958,6 +992,8 @@ package usb3_adapter_model;
     // counted, since the host's LGOOD_n is overdue. The adapter stamps it a few cycles later and finds it at its
     // next scan, so an LGOOD_n that arrives in between may still match it there.
     static function automatic void expire_upstream(longint now);
+      if (expiry_by_bench)
+        return;
       for (int p = 0; p < 2; p++)
         while (up_list[p].size() > 0 && now >= up_list[p][0].origin + replay_timeout()) begin
           if (trace)
diff --git a/tb/usb3_adapter_tb.sv b/tb/usb3_adapter_tb.sv
index c878db8..74907ae 100644
--- a/tb/usb3_adapter_tb.sv
+++ b/tb/usb3_adapter_tb.sv
@@ -308,6 +308,37 @@ module usb3_adapter_tb;
       bench_error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
   endtask
 
+  // A register is sampled at the third clk edge after ring_clk edge e + 2, where edge e takes the request's last
+  // byte. The edge is given as the rising-edge processes count it.
+  task automatic wait_sample(int ticket, output longint sampled);
+    while (!ring_mailbox::last_byte_cycle.exists(ticket))
+      @(negedge ring_clk);
+    repeat (2) @(posedge ring_clk);
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    sampled = cycle - 1;
+  endtask
+
+  task automatic wait_response(int ticket, string what, output int unsigned value);
+    while (ring_mailbox::finished < ticket)
+      @(negedge ring_clk);
+    if (ring_mailbox::status[ticket] != STATUS_DONE)
+      bench_error($sformatf("%s ended with status %02h", what, ring_mailbox::status[ticket]));
+    value = ring_mailbox::value[ticket];
+  endtask
+
+  // A write clears a counter in the cycle after the edge that a read samples, so an event that the adapter counts
+  // between that cycle and the response survives the clear.
+  task automatic clear_counter(byte unsigned address);
+    int ticket;
+    int unsigned value;
+    longint sampled;
+    ticket = ring_mailbox::request(RING_WRITE, 1, address, 0);
+    wait_sample(ticket, sampled);
+    wait_response(ticket, $sformatf("ring write of 0 to %02h", address), value);
+    adapter_model::clear_counter(address, sampled + 1);
+  endtask
+
   // A shorter timer setting reaches the model before the write, since the adapter may act on it first.
   task automatic configure(byte unsigned address, int unsigned data);
     if (address == REG_KEEPALIVE) begin
@@ -343,8 +374,7 @@ module usb3_adapter_tb;
       expected = adapter_model::counters[address];
       if ((timed || address < REG_REPLAYS) && value != expected)
         bench_error($sformatf("%s: counter %02h reads %0d, expected %0d", when, address, value, expected));
-      ring_write(address, 32'h0);
-      adapter_model::write_register(address, 0);
+      clear_counter(address);
     end
   endtask
 
@@ -1365,8 +1395,7 @@ module usb3_adapter_tb;
     drain();
     ring_read(REG_UP_CRC32, value);
     $display("UP_CRC32 after 8 good DPPs in chunks of other sizes: %0d", value);
-    ring_write(REG_UP_CRC32, 0);
-    adapter_model::write_register(REG_UP_CRC32, 0);
+    clear_counter(REG_UP_CRC32);
     check_counters("DPPs in chunks of other sizes");
   endtask
 
@@ -1936,8 +1965,7 @@ module usb3_adapter_tb;
                             offset, errors_after));
     if (adapter_model::down_list[0].size() != 0)
       bench_error("copies of port 0 are still held after every acknowledgment");
-    ring_write(REG_STORE_ERRORS, 0);
-    adapter_model::write_register(REG_STORE_ERRORS, 0);
+    clear_counter(REG_STORE_ERRORS);
   endtask
 
   // +phase=NAME runs one group of this test alone.
@@ -2336,14 +2364,24 @@ module usb3_adapter_tb;
     check_counters("after retries across core resets", 1);
   endtask
 
+  // Random damage can draw fewer than NO_FAR_ANSWER_LBADS on a port in the first 6,000 cycles, so the traffic goes
+  // on until both ports have had that many, and the check of the count fails if the bound comes first.
+  localparam int NO_FAR_ANSWER_LBADS = 5;
+
+  function automatic bit lbads_short(int least);
+    return u_west.lbads_sent[0] - lbads_before[0] < least || u_west.lbads_sent[1] - lbads_before[1] < least;
+  endfunction
+
   // The far end does not answer the forwarded LBAD, and the host recovers from the adapter's retry alone.
   task automatic test_retry_no_far_answer();
     longint phase_end;
+    longint phase_limit;
     retry_setup(0);
     u_west.hit_spacing = '{10, 10};
     u_west.hit_resend_percent = 5;
     phase_end = cycle + 6000;
-    while (cycle < phase_end) begin
+    phase_limit = cycle + 30000;
+    while (cycle < phase_end || lbads_short(NO_FAR_ANSWER_LBADS) && cycle < phase_limit) begin
       if (u_switch.queued(0) < 10)
         switch_mixed(0);
       if (u_switch.queued(1) < 10)
@@ -2356,8 +2394,8 @@ module usb3_adapter_tb;
     u_west.hit_spacing = '{0, 0};
     u_west.hit_resend_percent = 0;
     retry_drain();
-    require_retries(0, 5, "retries without the far end");
-    require_retries(1, 5, "retries without the far end");
+    require_retries(0, NO_FAR_ANSWER_LBADS, "retries without the far end");
+    require_retries(1, NO_FAR_ANSWER_LBADS, "retries without the far end");
     if (u_switch.far_resends != far_resends_before)
       bench_error($sformatf("the far end resent %0d header packets while told not to answer",
                             u_switch.far_resends - far_resends_before));
@@ -2922,6 +2960,9 @@ module usb3_adapter_tb;
       seed = 1;
     seed_random(seed);
     traffic = new;
+    // test=retry runs every retry group in turn, which takes longer than the default allows
+    if (test_name == "retry")
+      cycle_limit = 450000;
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
     adapter_model::trace = $test$plusargs("trace");
     $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
@@ -3192,6 +3233,220 @@ module usb3_adapter_tb;
     configure(REG_REPLAY, REPLAY_RESET);
   endtask
 
+  // Counterexample 20: a resend waits in the west packer behind a stall of west_tx while its copy falls due. The
+  // host never acknowledges here, so every copy ends at its timeout and counts once in STORE_ERRORS. The stall
+  // begins 4 to 20 edges after the one that takes the LBAD, which puts it before, during and after the resend's way
+  // from its read to west_tx, and it takes every length until its last edge is STALL_PAST_DUE edges past the copy's
+  // timeout. From STALL_READ_FROM edges past the timeout on, a read of STORE_ERRORS samples the register at the
+  // stall's last edge but one, and the stall ends there. A copy whose release that read counts must not be resent
+  // afterwards. A copy that the read still counts as held STALL_HELD_FROM edges past its timeout can only be held for
+  // its resend, which must then follow the stall.
+  localparam int STALL_DUE_CYCLES = 24;    // from the edge that takes the LBAD to the copy's timeout
+  localparam int STALL_FIRST_START = 4;
+  localparam int STALL_LAST_START = 20;
+  localparam int STALL_PAST_DUE = 20;
+  localparam int STALL_READ_FROM = 4;      // the read then samples where a release at the timeout is counted
+  localparam int STALL_HELD_FROM = 18;     // the scan's 14 cycles, 3 more to the count, and a margin
+  localparam int STALL_SETTLE = 20;
+
+  int stall_timeout = 0;
+  longint stall_offset = 0;                // the read's request to the far end's send, less the start and length
+  int stall_cases = 0;
+  int stall_reads = 0;
+  int stall_held = 0;
+  int stall_released = 0;
+  int stall_resent_after_release = 0;
+
+  // A read requested on an even ring edge, with the ring idle, reaches its sample a fixed number of cycles later.
+  task automatic request_store_errors(output int ticket, output longint requested);
+    while (ring_mailbox::finished != ring_mailbox::issued)
+      @(negedge ring_clk);
+    do
+      @(posedge ring_clk);
+    while (ring_cycle % 2 != 0);
+    @(negedge clk);
+    requested = cycle;
+    ticket = ring_mailbox::request(RING_READ, 1, REG_STORE_ERRORS, 0);
+  endtask
+
+  function automatic header_copy newest_up_copy();
+    if (adapter_model::up_list[0].size() == 0)
+      return null;
+    return adapter_model::up_list[0][adapter_model::up_list[0].size() - 1];
+  endfunction
+
+  // The far end's header packet of port 0 reaches the host, which answers LBAD. The LBAD is queued at a falling edge
+  // with west_rx idle, so the adapter takes it at the next edge but one, and lbad returns that edge as the
+  // rising-edge processes count it.
+  task automatic packet_and_lbad(output header_copy copy, output longint sent, output longint lbad);
+    octets_t packet;
+    sent = cycle;
+    packet = traffic.header_packet(0, 0);
+    u_switch.send(0, packet);
+    wait_port_word(0);
+    copy = newest_up_copy();
+    lbad = cycle + 1;
+    u_west.send_lbad(0);
+  endtask
+
+  // With the default timeout and the host acknowledging the resend, one retry gives the LBAD's lag behind the
+  // header packet and behind the far end's send, and the read's lag behind its request.
+  task automatic stall_calibration();
+    header_copy copy;
+    int ticket;
+    int unsigned value;
+    longint requested;
+    longint sampled;
+    longint sent;
+    longint lbad;
+    longint lrtys;
+    lrtys = u_west.lrtys_seen[0];
+    request_store_errors(ticket, requested);
+    fork
+      wait_sample(ticket, sampled);
+      begin
+        packet_and_lbad(copy, sent, lbad);
+        while (u_west.lrtys_seen[0] == lrtys && cycle - lbad < 1000)
+          @(negedge clk);
+        u_west.ack_headers = 1;
+      end
+    join
+    wait_response(ticket, "ring read of STORE_ERRORS", value);
+    drain();
+    u_west.ack_headers = 0;
+    if (copy == null) begin
+      bench_error("the stall sweep's first header packet got no copy");
+      return;
+    end
+    stall_offset = sampled - requested - (lbad - sent) + 2;
+    stall_timeout = lbad - copy.origin - 4 + STALL_DUE_CYCLES;
+  endtask
+
+  // One stall of length cycles whose first edge is start edges after the one that takes the LBAD. Reached is the
+  // length that the timed read gave.
+  task automatic stall_case(int start, int length, bit timed, output int reached);
+    header_copy copy;
+    int ticket;
+    int unsigned counted;
+    int unsigned value;
+    longint requested;
+    longint sampled;
+    longint sent;
+    longint lbad;
+    longint resends;
+    longint resent;
+    longint due;
+    longint stall_end;
+    string what;
+
+    counted = adapter_model::counters[REG_STORE_ERRORS];
+    resends = adapter_model::resends_seen;
+    sampled = -1;
+    lbad = -1;
+    copy = null;
+    if (timed)
+      request_store_errors(ticket, requested);
+    fork
+      if (timed) begin
+        wait_sample(ticket, sampled);
+        u_west.ready_off = 0;
+      end
+      begin
+        if (timed)
+          cycles(stall_offset - start - length);
+        packet_and_lbad(copy, sent, lbad);
+        if (length > 0) begin
+          while (cycle < lbad + start - 1)
+            @(negedge clk);
+          if (sampled < 0)
+            u_west.ready_off = 1;
+          if (!timed) begin
+            while (cycle < lbad + start + length - 1)
+              @(negedge clk);
+            u_west.ready_off = 0;
+          end
+        end
+      end
+    join
+    what = $sformatf("stall from %0d for %0d cycles", start, length);
+    if (copy == null) begin
+      bench_error($sformatf("%s: no copy", what));
+      reached = -1;
+      return;
+    end
+
+    due = copy.origin + 4 + stall_timeout;
+    stall_end = timed ? sampled + 1 : lbad + start + length - 1;
+    while (cycle < (due > stall_end ? due : stall_end) + STALL_SETTLE)
+      @(negedge clk);
+    if (timed)
+      wait_response(ticket, "ring read of STORE_ERRORS", value);
+    resent = adapter_model::resends_seen > resends ? adapter_model::last_resend_cycle : -1;
+    if (!copy.released && adapter_model::up_list[0][0] != copy)
+      bench_error($sformatf("%s: hsn %0d is not the oldest copy", what, copy.hsn));
+    else if (!copy.released) begin
+      adapter_model::release_head(0, 0, cycle);
+      adapter_model::count(REG_STORE_ERRORS);
+    end
+    drain(2000);
+    stall_cases++;
+    reached = length;
+    if (!timed)
+      return;
+
+    reached = sampled + 2 - lbad - start > 0 ? sampled + 2 - lbad - start : 0;
+    stall_reads++;
+    if (value != counted && value != counted + 1)
+      bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, expected %0d or %0d", what, value, sampled,
+                            counted, counted + 1));
+    else if (value == counted + 1 && resent > sampled) begin
+      stall_resent_after_release++;
+      bench_error($sformatf("%s: hsn %0d resent at cycle %0d after STORE_ERRORS counted its release at cycle %0d",
+                            what, copy.hsn, resent, sampled));
+    end
+    else if (value == counted && sampled >= due + STALL_HELD_FROM && resent <= sampled)
+      bench_error($sformatf("%s: copy of hsn %0d held at cycle %0d, %0d past its timeout, and not resent after it",
+                            what, copy.hsn, sampled, sampled - due));
+    if (value == counted && sampled >= due + STALL_HELD_FROM && resent > sampled)
+      stall_held++;
+    if (value == counted + 1 && resent < 0)
+      stall_released++;
+  endtask
+
+  task automatic test_retry_stall();
+    int reached;
+    acknowledge_all(0);
+    u_west.receiver = 0;
+    u_switch.track_headers = 0;
+    u_switch.answer_lbad = 0;
+    cycles(20);
+    adapter_model::expiry_by_bench = 1;
+    stall_calibration();
+    configure(REG_REPLAY, 3 << 24 | stall_timeout);
+    for (int start = STALL_FIRST_START; start <= STALL_LAST_START; start++)
+      for (int length = 0; start + length - 1 - STALL_DUE_CYCLES <= STALL_PAST_DUE; length++) begin
+        for (int attempt = 0; attempt < 4; attempt++) begin
+          stall_case(start, length, start + length - 1 - STALL_DUE_CYCLES >= STALL_READ_FROM, reached);
+          if (reached == length || reached < 0)
+            break;
+          stall_offset += reached - length;
+        end
+        if (reached != length)
+          bench_error($sformatf("a stall from %0d for %0d cycles was not reached", start, length));
+      end
+    adapter_model::expiry_by_bench = 0;
+    $display("counterexample 20: %0d stalls with REPLAY_TIMEOUT %0d, %0d of them read at their end", stall_cases,
+             stall_timeout, stall_reads);
+    $display("counterexample 20: %0d resends held past their timeout, %0d copies released before their resend",
+             stall_held, stall_released);
+    $display("FIGURE stall_cases %0d", stall_cases);
+    $display("FIGURE stall_resent_after_release %0d", stall_resent_after_release);
+    if (stall_held == 0 || stall_released == 0)
+      bench_error("the stalls did not reach both a resend held past its timeout and a copy released before it");
+    configure(REG_REPLAY, REPLAY_RESET);
+    check_counters("after the stalls of counterexample 20", 1);
+  endtask
+
   task automatic retry_finish();
     u_west.receiver = 0;
     u_switch.track_headers = 0;
@@ -3225,6 +3480,8 @@ module usb3_adapter_tb;
     retry_finish();
     test_retry_overdue();
     retry_finish();
+    test_retry_stall();
+    retry_finish();
     test_retry_latency();
     retry_figures(1);
   endtask
@@ -3243,6 +3500,7 @@ module usb3_adapter_tb;
         "retry_crossed": test_retry_crossed();
         "retry_cases": test_retry_cases();
         "retry_overdue": test_retry_overdue();
+        "retry_stall": test_retry_stall();
         "retry": test_retry_all();
         default: bench_error($sformatf("unknown test %s", test_name));
       endcase
