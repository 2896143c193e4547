diff --git a/tb/bench.mk b/tb/bench.mk
index 8ea4e9b..90a32b5 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -15,7 +15,8 @@ BENCH_RUNS := test=workload test=single_packets test=bulk_replay test=low_power
 # Parts of the runs above, alone, for debugging
 BENCH_EXTRA := test=alternating_ports test=ring_reset,seed=4 test=retry_streams test=retry_interleave \
                test=retry_full_list test=retry_after_reset test=retry_no_far_answer test=retry_crc16 \
-               test=retry_latency test=retry_crossed test=retry_cases test=retry_overdue
+               test=retry_latency test=retry_crossed test=retry_cases test=retry_overdue test=retry_stall \
+               test=retry_two_stalls test=retry_lrty_follower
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
index c878db8..698c80f 100644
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
@@ -3192,6 +3233,615 @@ module usb3_adapter_tb;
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
+  // With read_lag measured, a read can be asked for whose sample falls at sample_from or in the 25 cycles after it.
+  longint read_lag = 0;
+
+  task automatic request_store_errors(output int ticket, output longint requested, input longint sample_from = 0);
+    while (ring_mailbox::finished != ring_mailbox::issued)
+      @(negedge ring_clk);
+    forever begin
+      do
+        @(posedge ring_clk);
+      while (ring_cycle % 2 != 0);
+      @(negedge clk);
+      if (cycle + read_lag >= sample_from)
+        break;
+    end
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
+  // WEST_TX WORDS OF PORT 0
+  bit west_log_on = 0;
+  logic [127:0] west_log_data[$];
+  logic [15:0] west_log_be[$];
+  bit west_log_sop[$];
+  bit west_log_eop[$];
+  longint west_log_edge[$];
+
+  always @(posedge clk)
+    if (west_log_on && west_tx_valid && west_tx_ready && !west_tx_port) begin
+      west_log_data.push_back(west_tx_data);
+      west_log_be.push_back(west_tx_be);
+      west_log_sop.push_back(west_tx_sop);
+      west_log_eop.push_back(west_tx_eop);
+      west_log_edge.push_back(cycle);
+    end
+
+  function automatic void west_log_clear();
+    west_log_data.delete();
+    west_log_be.delete();
+    west_log_sop.delete();
+    west_log_eop.delete();
+    west_log_edge.delete();
+  endfunction
+
+  function automatic bit resend_offered();
+    return west_tx_valid && !west_tx_ready && !west_tx_port && west_tx_sop;
+  endfunction
+
+  task automatic measure_read_lag();
+    int ticket;
+    int unsigned value;
+    longint requested;
+    longint sampled;
+    read_lag = 0;
+    request_store_errors(ticket, requested);
+    wait_sample(ticket, sampled);
+    wait_response(ticket, "ring read of STORE_ERRORS", value);
+    read_lag = sampled - requested;
+  endtask
+
+  // A read of STORE_ERRORS whose sample falls at or after sample_from. Sampled is the edge that the read took.
+  task automatic timed_store_errors(longint sample_from, output int ticket, output longint sampled);
+    longint requested;
+    request_store_errors(ticket, requested, sample_from);
+    wait_sample(ticket, sampled);
+  endtask
+
+  // Review row E1: two copies of port 0 resent behind one LRTY, each resend stalled on west_tx past the copies'
+  // timeout. The first stall is read at its end, where the first copy must still be held. During the second stall the
+  // host may acknowledge the first resend, which must release that copy without a count. The end of the second stall
+  // is placed so that a read samples at edge W + after_last, where edge W takes the word that ends the second resend.
+  // At W + TWO_STALLS_COUNTED the oldest copy's release is in the count, and before W it is not.
+  localparam int TWO_STALLS_TIMEOUT = 100;
+  localparam int TWO_STALLS_FIRST = 153;   // from the LRTY's word to the end of the first stall
+  localparam int TWO_STALLS_SECOND = 100;  // from the end of the first resend to the end of the second stall
+  localparam int TWO_STALLS_COUNTED = 17;  // the 14 cycles of the release and 3 edges into the count
+  localparam int TWO_STALLS_BEFORE = 0;    // the read samples as the second stall ends
+  localparam int TWO_STALLS_ACK_AFTER = 40;
+
+  int two_stalls_shift = 0;                // correction to the end of the second stall after a missed read
+  int two_stalls_cases = 0;
+  int two_stalls_held = 0;                 // cases with the first copy seen held through the second resend
+  int two_stalls_acknowledged = 0;         // of those, cases whose LGOOD_n released it without a count
+
+  task automatic two_stalls_case(bit acknowledge, int after_last, int extension, output int miss);
+    header_copy first;
+    header_copy second;
+    int ticket;
+    int unsigned counted;
+    int unsigned value;
+    int unsigned expected;
+    longint resends;
+    longint lrtys;
+    longint lrty_edge;
+    longint due;
+    longint requested;
+    longint sampled;
+    longint released;
+    longint end_lag;
+    longint first_end;
+    longint second_end;
+    longint limit;
+    bit held;
+    string what;
+
+    what = $sformatf("two stalls, %s, read at %0d, first stall %0d longer", acknowledge ? "acknowledged" : "silent",
+                     after_last, extension);
+    miss = 1;
+    counted = adapter_model::counters[REG_STORE_ERRORS];
+    resends = adapter_model::resends_seen;
+    lrtys = u_west.lrtys_seen[0];
+    if (adapter_model::up_list[0].size() != 0) begin
+      bench_error($sformatf("%s: port 0 holds copies at the start", what));
+      return;
+    end
+
+    // two copies on west_tx, then LBAD
+    u_switch.send(0, traffic.header_packet(0, 0));
+    u_switch.send(0, traffic.header_packet(0, 0));
+    limit = cycle + 1000;
+    while (!(adapter_model::up_list[0].size() == 2 && adapter_model::up_list[0][1].delivered) && cycle < limit)
+      @(negedge clk);
+    if (adapter_model::up_list[0].size() != 2) begin
+      bench_error($sformatf("%s: %0d copies of port 0 instead of 2", what, adapter_model::up_list[0].size()));
+      return;
+    end
+    first = adapter_model::up_list[0][0];
+    second = adapter_model::up_list[0][1];
+    u_west.send_lbad(0);
+    while (u_west.lrtys_seen[0] == lrtys && cycle < limit)
+      @(negedge clk);
+    u_west.ready_off = 1;
+    lrty_edge = cycle - 1;
+
+    // first stall, read once the copy is overdue
+    due = first.origin + 4 + TWO_STALLS_TIMEOUT;
+    timed_store_errors(due + TWO_STALLS_COUNTED, ticket, sampled);
+    if (!resend_offered())
+      bench_error($sformatf("%s: no resend on offer at cycle %0d in the first stall", what, sampled));
+    while (cycle < lrty_edge + TWO_STALLS_FIRST + extension)
+      @(negedge clk);
+    if (sampled >= cycle)
+      bench_error($sformatf("%s: the read at cycle %0d came after the first stall", what, sampled));
+    u_west.ready_off = 0;
+    released = cycle;
+
+    // second stall from the end of the first resend
+    while (adapter_model::resends_seen == resends && cycle < limit + 2000)
+      @(negedge clk);
+    u_west.ready_off = 1;
+    first_end = adapter_model::last_resend_cycle;
+    end_lag = first_end - released;
+    if (adapter_model::resends_seen != resends + 1) begin
+      bench_error($sformatf("%s: the first resend did not follow the stall", what));
+      u_west.ready_off = 0;
+      return;
+    end
+    wait_response(ticket, "ring read of STORE_ERRORS", value);
+    if (sampled < due + TWO_STALLS_COUNTED)
+      bench_error($sformatf("%s: the first stall ended at cycle %0d, before the copy's timeout at %0d was counted",
+                            what, sampled, due));
+    else if (value != counted)
+      bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, %0d past the timeout of hsn %0d, expected %0d",
+                            what, value, sampled, sampled - due, first.hsn, counted));
+
+    held = 1;
+    if (acknowledge) begin
+      timed_store_errors(first_end + TWO_STALLS_ACK_AFTER, ticket, sampled);
+      if (!resend_offered())
+        bench_error($sformatf("%s: the second resend is not on offer at cycle %0d", what, sampled));
+      wait_response(ticket, "ring read of STORE_ERRORS", value);
+      if (value != counted && value != counted + 1)
+        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d during the second stall, expected %0d or %0d",
+                              what, value, sampled, counted, counted + 1));
+      held = value == counted;
+      if (held)
+        u_west.reply(0, packet_builder::link_command(lgood(first.hsn)));
+    end
+
+    // end of the second stall placed against the read, or at the read's sample for a read before its end
+    request_store_errors(ticket, requested, first_end + TWO_STALLS_SECOND + (after_last > 0 ? after_last : 0));
+    if (after_last > 0) begin
+      while (cycle < requested + read_lag - after_last - end_lag + two_stalls_shift)
+        @(negedge clk);
+      u_west.ready_off = 0;
+      wait_sample(ticket, sampled);
+    end
+    else begin
+      wait_sample(ticket, sampled);
+      u_west.ready_off = 0;
+    end
+    while (adapter_model::resends_seen == resends + 1 && cycle < limit + 4000)
+      @(negedge clk);
+    second_end = adapter_model::last_resend_cycle;
+    if (adapter_model::resends_seen != resends + 2) begin
+      bench_error($sformatf("%s: the second resend did not follow the stall", what));
+      return;
+    end
+    wait_response(ticket, "ring read of STORE_ERRORS", value);
+    cycles(60);
+    miss = after_last > 0 ? sampled - second_end - after_last : 0;
+    if (adapter_model::trace)
+      $display("%s: LRTY at %0d, resends end at %0d and %0d, STORE_ERRORS +%0d at %0d from the second end", what,
+               lrty_edge, first_end, second_end, value - counted, sampled - second_end);
+
+    // the copy that is oldest at W
+    if (miss != 0)
+      held = 0;
+    else if (after_last <= 0) begin
+      if (value != counted && value != counted + 1)
+        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, ahead of the second end, expected %0d or %0d",
+                              what, value, sampled, counted, counted + 1));
+      held = held && value == counted;
+    end
+    else begin
+      held = acknowledge && held;
+      expected = held ? counted + 1 : counted + 2;
+      if (value != expected)
+        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, %0d after the second resend ended, expected %0d",
+                              what, value, sampled, after_last, expected));
+    end
+    if (miss == 0)
+      two_stalls_cases++;
+    if (held)
+      two_stalls_held++;
+
+    // the copies that the timeout released, and the count
+    if (acknowledge && held && miss == 0) begin
+      if (!first.released)
+        bench_error($sformatf("%s: the LGOOD_%0d did not reach the copy", what, first.hsn));
+      two_stalls_acknowledged++;
+    end
+    cycles(40);
+    while (adapter_model::up_list[0].size() > 0) begin
+      adapter_model::release_head(0, 0, cycle);
+      adapter_model::count(REG_STORE_ERRORS);
+    end
+    if (!first.released || !second.released)
+      bench_error($sformatf("%s: the bench lost track of the copies", what));
+    ring_read(REG_STORE_ERRORS, value);
+    expected = adapter_model::counters[REG_STORE_ERRORS];
+    if (value != expected)
+      bench_error($sformatf("%s: STORE_ERRORS reads %0d after the retry, expected %0d", what, value, expected));
+    drain(2000);
+  endtask
+
+  task automatic test_retry_two_stalls();
+    int miss;
+    int offsets[3] = '{TWO_STALLS_BEFORE, TWO_STALLS_COUNTED, TWO_STALLS_COUNTED};
+    acknowledge_all(0);
+    u_west.receiver = 0;
+    u_switch.track_headers = 0;
+    u_switch.answer_lbad = 0;
+    cycles(20);
+    measure_read_lag();
+    configure(REG_REPLAY, 3 << 24 | TWO_STALLS_TIMEOUT);
+    adapter_model::expiry_by_bench = 1;
+    for (int extension = 0; extension < 14; extension += 3)
+      for (int variant = 0; variant < 3; variant++) begin
+        for (int attempt = 0; attempt < 3; attempt++) begin
+          two_stalls_case(variant == 2, offsets[variant], extension, miss);
+          if (miss == 0)
+            break;
+          two_stalls_shift += miss;
+        end
+        if (miss != 0)
+          bench_error($sformatf("a read at %0d from the second resend's end was not reached", offsets[variant]));
+      end
+    adapter_model::expiry_by_bench = 0;
+    $display("review E1: %0d retries with two stalled resends", two_stalls_cases);
+    $display("review E1: first copy held through the second resend in %0d, released by LGOOD_n there in %0d",
+             two_stalls_held, two_stalls_acknowledged);
+    $display("FIGURE two_stalls_cases %0d", two_stalls_cases);
+    if (two_stalls_acknowledged == 0)
+      bench_error("no LGOOD_n reached a copy held behind the second resend");
+    configure(REG_REPLAY, REPLAY_RESET);
+    check_counters("after the retries with two stalls", 1);
+  endtask
+
+  // Review row E3: a header packet of port 0 from the far end reaches the upstream buffer while the stream is held
+  // for the LRTY. The LRTY then waits for its follower and leaves in one run with the resend: the LRTY and the
+  // resend's first 8 bytes in one word, its last 12 in the next. The far end's packet is sent at offsets around the
+  // LBAD, and the shared word is required whenever that packet reached east_rx more than LATENCY_LIMIT edges before
+  // the LRTY's word and did not go ahead of it.
+  localparam int FOLLOWER_FIRST = -10;    // the far end's packet ahead of the LBAD
+  localparam int FOLLOWER_LAST = 12;
+
+  int follower_shared = 0;
+  int follower_alone = 0;
+
+  task automatic lrty_follower_case(int offset);
+    header_copy copy;
+    header_copy follower;
+    octets_t packet;
+    octets_t lrty;
+    longint lrtys;
+    longint resends;
+    longint limit;
+    int index;
+    int follower_hsn;
+    bit shared;
+    string what;
+
+    what = $sformatf("follower sent %0d cycles after the LBAD", offset);
+    lrtys = u_west.lrtys_seen[0];
+    resends = adapter_model::resends_seen;
+    u_switch.send(0, traffic.header_packet(0, 0));
+    wait_port_word(0);
+    copy = newest_up_copy();
+    if (copy == null) begin
+      bench_error($sformatf("%s: no copy", what));
+      return;
+    end
+
+    west_log_clear();
+    west_log_on = 1;
+    packet = traffic.header_packet(0, 0);
+    follower_hsn = packet_builder::hp_hsn(packet);
+    if (offset < 0) begin
+      u_switch.send(0, packet);
+      cycles(-offset);
+      u_west.send_lbad(0);
+    end
+    else begin
+      u_west.send_lbad(0);
+      cycles(offset);
+      u_switch.send(0, packet);
+    end
+    limit = cycle + 2000;
+    while (u_west.lrtys_seen[0] == lrtys && cycle < limit)
+      @(negedge clk);
+    u_west.ack_headers = 1;
+    follower = null;
+    while (follower == null && cycle < limit) begin
+      foreach (adapter_model::up_list[0][i])
+        if (adapter_model::up_list[0][i].hsn == follower_hsn && adapter_model::up_list[0][i] != copy)
+          follower = adapter_model::up_list[0][i];
+      @(negedge clk);
+    end
+    drain(2000);
+    west_log_on = 0;
+    u_west.ack_headers = 0;
+    if (follower == null || u_west.lrtys_seen[0] != lrtys + 1) begin
+      bench_error($sformatf("%s: no LRTY or no copy of the far end's packet", what));
+      return;
+    end
+
+    // the LRTY's word
+    lrty = packet_builder::link_command(LRTY);
+    index = -1;
+    foreach (west_log_data[i])
+      if (index < 0 && west_log_sop[i] && west_log_be[i][7:0] == 8'hFF) begin
+        index = i;
+        for (int b = 0; b < 8; b++)
+          if (west_log_data[i][8*b +: 8] != lrty[b])
+            index = -1;
+      end
+    if (index < 0) begin
+      bench_error($sformatf("%s: no west_tx word of port 0 starts with the LRTY", what));
+      return;
+    end
+    shared = west_log_be[index] != 16'h00FF;
+    if (shared) begin
+      follower_shared++;
+      if (west_log_be[index] != 16'hFFFF || west_log_eop[index] || index + 1 >= west_log_data.size())
+        bench_error($sformatf("%s: the LRTY's word has byte enables %04h and eop %0d", what, west_log_be[index],
+                              west_log_eop[index]));
+      else if (west_log_be[index + 1] != 16'h0FFF || !west_log_eop[index + 1] || west_log_sop[index + 1])
+        bench_error($sformatf("%s: the word after the LRTY has byte enables %04h, sop %0d and eop %0d", what,
+                              west_log_be[index + 1], west_log_sop[index + 1], west_log_eop[index + 1]));
+      else
+        for (int b = 0; b < 20; b++)
+          if ((b < 8 ? west_log_data[index][8*(b + 8) +: 8] : west_log_data[index + 1][8*(b - 8) +: 8])
+              != copy.resend[b]) begin
+            bench_error($sformatf("%s: byte %0d of the resend beside the LRTY differs", what, b));
+            break;
+          end
+    end
+    else begin
+      follower_alone++;
+      if (!west_log_eop[index])
+        bench_error($sformatf("%s: the LRTY's word of 8 bytes has no eop", what));
+      if (adapter_model::resends_seen == resends + 1 && follower.origin + LATENCY_LIMIT < west_log_edge[index])
+        bench_error($sformatf("%s: the LRTY left alone at cycle %0d although hsn %0d reached east_rx at %0d",
+                              what, west_log_edge[index], follower_hsn, follower.origin));
+    end
+    if (adapter_model::trace)
+      $display("%s: %s, hsn %0d at east_rx %0d cycles before the LRTY, %0d resends", what,
+               shared ? "shared word" : "LRTY alone", follower_hsn, west_log_edge[index] - follower.origin,
+               adapter_model::resends_seen - resends);
+  endtask
+
+  task automatic test_retry_lrty_follower();
+    acknowledge_all(0);
+    u_west.receiver = 0;
+    u_switch.track_headers = 0;
+    u_switch.answer_lbad = 0;
+    cycles(20);
+    for (int offset = FOLLOWER_FIRST; offset <= FOLLOWER_LAST; offset++)
+      lrty_follower_case(offset);
+    $display("review E3: %0d LRTYs in one word with their resend, %0d alone", follower_shared, follower_alone);
+    $display("FIGURE lrty_follower_shared %0d", follower_shared);
+    if (follower_shared == 0)
+      bench_error("no LRTY waited for a follower");
+    check_counters("after the LRTYs with a follower", 1);
+  endtask
+
   task automatic retry_finish();
     u_west.receiver = 0;
     u_switch.track_headers = 0;
@@ -3225,6 +3875,12 @@ module usb3_adapter_tb;
     retry_finish();
     test_retry_overdue();
     retry_finish();
+    test_retry_stall();
+    retry_finish();
+    test_retry_two_stalls();
+    retry_finish();
+    test_retry_lrty_follower();
+    retry_finish();
     test_retry_latency();
     retry_figures(1);
   endtask
@@ -3243,6 +3899,9 @@ module usb3_adapter_tb;
         "retry_crossed": test_retry_crossed();
         "retry_cases": test_retry_cases();
         "retry_overdue": test_retry_overdue();
+        "retry_stall": test_retry_stall();
+        "retry_two_stalls": test_retry_two_stalls();
+        "retry_lrty_follower": test_retry_lrty_follower();
         "retry": test_retry_all();
         default: bench_error($sformatf("unknown test %s", test_name));
       endcase
