module usb3_adapter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import usb3_bench_pkg::*;
  import usb3_adapter_model::*;
  import usb3_traffic::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int LATENCY_LIMIT = 12;
  localparam int unsigned REPLAY_RESET = 32'h0300_1000;

  // CLOCKS AND RESETS
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         quiet;

  // WEST
  wire          west_rx_valid;
  wire          west_rx_ready;
  wire  [127:0] west_rx_data;
  wire  [15:0]  west_rx_be;
  wire          west_rx_sop;
  wire          west_rx_eop;
  wire          west_rx_port;
  wire          west_tx_valid;
  wire          west_tx_ready;
  wire  [127:0] west_tx_data;
  wire  [15:0]  west_tx_be;
  wire          west_tx_sop;
  wire          west_tx_eop;
  wire          west_tx_port;

  // EAST
  wire          east_tx_valid;
  wire  [127:0] east_tx_data;
  wire  [3:0]   east_tx_keep;
  wire  [3:0]   east_tx_sof;
  wire          east_tx_credit;
  wire          east_rx_valid;
  wire  [127:0] east_rx_data;
  wire  [3:0]   east_rx_keep;
  wire  [3:0]   east_rx_sof;
  wire          east_rx_credit;

  // RING, SENSOR AND SCAN
  wire  [7:0]   ring_in;
  wire  [7:0]   ring_out;
  wire          sensor_alarm;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  usb3_adapter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rx_valid  (west_rx_valid),
    .west_rx_ready  (west_rx_ready),
    .west_rx_data   (west_rx_data),
    .west_rx_be     (west_rx_be),
    .west_rx_sop    (west_rx_sop),
    .west_rx_eop    (west_rx_eop),
    .west_rx_port   (west_rx_port),
    .west_tx_valid  (west_tx_valid),
    .west_tx_ready  (west_tx_ready),
    .west_tx_data   (west_tx_data),
    .west_tx_be     (west_tx_be),
    .west_tx_sop    (west_tx_sop),
    .west_tx_eop    (west_tx_eop),
    .west_tx_port   (west_tx_port),
    .east_tx_valid  (east_tx_valid),
    .east_tx_data   (east_tx_data),
    .east_tx_keep   (east_tx_keep),
    .east_tx_sof    (east_tx_sof),
    .east_tx_credit (east_tx_credit),
    .east_rx_valid  (east_rx_valid),
    .east_rx_data   (east_rx_data),
    .east_rx_keep   (east_rx_keep),
    .east_rx_sof    (east_rx_sof),
    .east_rx_credit (east_rx_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .sensor_alarm   (sensor_alarm),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  west_host u_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .quiet    (quiet),
    .rx_valid (west_rx_valid),
    .rx_ready (west_rx_ready),
    .rx_data  (west_rx_data),
    .rx_be    (west_rx_be),
    .rx_sop   (west_rx_sop),
    .rx_eop   (west_rx_eop),
    .rx_port  (west_rx_port),
    .tx_valid (west_tx_valid),
    .tx_ready (west_tx_ready),
    .tx_data  (west_tx_data),
    .tx_be    (west_tx_be),
    .tx_sop   (west_tx_sop),
    .tx_eop   (west_tx_eop),
    .tx_port  (west_tx_port)
  );

  transport_switch u_switch (
    .clk       (clk),
    .rst_n     (rst_n),
    .quiet     (quiet),
    .tx_valid  (east_tx_valid),
    .tx_data   (east_tx_data),
    .tx_keep   (east_tx_keep),
    .tx_sof    (east_tx_sof),
    .tx_credit (east_tx_credit),
    .rx_valid  (east_rx_valid),
    .rx_data   (east_rx_data),
    .rx_keep   (east_rx_keep),
    .rx_sof    (east_rx_sof),
    .rx_credit (east_rx_credit)
  );

  ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // CLOCK GENERATION
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's edges so that neither samples the other on a shared edge.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESET OBSERVATION
  // Edge n counts from the change of rst_n. An output that changes at edge n is sampled here at edge n + 1.
  longint fall_edges = 0;
  longint rise_edges = 0;
  longint rise_cycle = 0;
  longint fall_cycle = 0;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    quiet = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  always @(negedge rst_n) begin
    quiet = 1'b1;
    fall_cycle = cycle;
    adapter_model::reset();
  end

  // The state before the first reset is arbitrary, so the outputs are judged only in resets that follow it.
  bit powered = 0;

  task automatic observe_reset();
    if (!rst_n) begin
      fall_edges++;
      rise_edges = 0;
      if (fall_edges >= (scan_mode ? 2 : 4) && powered)
        check_outputs_low("during core reset");
    end
    else begin
      fall_edges = 0;
      rise_edges++;
      if (rise_edges <= (scan_mode ? 1 : 3) && powered)
        check_outputs_low("as core reset ends");
      if (rise_edges == 1)
        rise_cycle = cycle;
      if (rise_edges == 2) begin
        quiet <= 1'b0;
        u_west.restart(cycle);
      end
      if (rise_edges == (scan_mode ? 2 : 4) && !west_rx_ready)
        bench_error($sformatf("west_rx_ready did not rise at edge %0d after core reset", scan_mode ? 1 : 3));
    end
  endtask

  function automatic void check_outputs_low(string when);
    if (west_rx_ready)
      bench_error($sformatf("west_rx_ready high %s", when));
    if (west_tx_valid)
      bench_error($sformatf("west_tx_valid high %s", when));
    if (east_tx_valid)
      bench_error($sformatf("east_tx_valid high %s", when));
    if (east_rx_credit)
      bench_error($sformatf("east_rx_credit high %s", when));
    if (sensor_alarm)
      bench_error($sformatf("sensor_alarm high %s", when));
  endfunction

  // WATCHDOG
  longint cycle_limit = 300000;

  task automatic watchdog();
    if (cycle > cycle_limit) begin
      bench_error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // BENCH EDGE
  // Every bench process at the rising core edge runs from this block in a fixed order. They share the model, the
  // random stream and each other's queues, and a simulator may run separate processes at one edge in any order.
  // Test sequences step on the falling edge, so what they queue is taken at the next rising edge.
  always @(posedge clk) begin
    observe_reset();
    watchdog();

    adapter_model::apply_store_events(cycle);
    if (!quiet && cycle % 16 == 0)
      adapter_model::check_replays(cycle);
    if (!quiet)
      adapter_model::expire_upstream(cycle);
    if (cycle % 256 == 0)
      adapter_model::forget_released(cycle);

    u_west.source_step();
    u_west.sink_step();
    u_switch.sink_step();
    u_switch.source_step();
  end

  // TRAFFIC
  traffic_generator traffic;
  bit bulk_port = 0;                    // port of the next bulk burst

  function automatic void west_mixed(bit port, int lgo_percent = 2);
    u_west.send(port, traffic.mixed_burst(port, lgo_percent));
  endfunction

  function automatic void west_bulk(bit port, int length = 1024);
    u_west.send(port, traffic.bulk_burst(port, length));
  endfunction

  function automatic void switch_mixed(bit port, int lgo_percent = 0);
    u_switch.send(port, traffic.mixed_packet(port, 0, lgo_percent));
  endfunction

  function automatic void switch_bulk(bit port, int length = 1024);
    int count;
    count = random_range(0, 2);
    for (int i = 0; i < count; i++)
      u_switch.send(port, traffic.credit_link(), 0);
    u_switch.send(port, traffic.header_packet(port, 0, TYPE_DPH, length), 0);
    u_switch.send(port, packet_builder::dpp_packet(packet_builder::random_payload(length)), 1);
  endfunction

  // RING ACCESS
  task automatic ring_access(byte unsigned operation, byte unsigned address, int unsigned data,
                             output byte unsigned status, output int unsigned value, input byte unsigned node = 1,
                             input bit lost_allowed = 0);
    int ticket;
    ticket = ring_mailbox::request(operation, node, address, data, lost_allowed);
    while (ring_mailbox::finished < ticket)
      @(negedge ring_clk);
    status = ring_mailbox::status[ticket];
    value = ring_mailbox::value[ticket];
  endtask

  task automatic ring_write(byte unsigned address, int unsigned data, byte unsigned expected = STATUS_DONE);
    byte unsigned status;
    int unsigned value;
    ring_access(RING_WRITE, address, data, status, value);
    if (status != expected)
      bench_error($sformatf("ring write of %08h to %02h ended with status %02h, expected %02h", data, address, status,
                            expected));
  endtask

  task automatic ring_read(byte unsigned address, output int unsigned value,
                           input byte unsigned expected = STATUS_DONE);
    byte unsigned status;
    ring_access(RING_READ, address, 0, status, value);
    if (status != expected)
      bench_error($sformatf("ring read of %02h ended with status %02h, expected %02h", address, status, expected));
  endtask

  task automatic ring_expect(byte unsigned address, int unsigned expected, string what);
    int unsigned value;
    ring_read(address, value);
    if (value != expected)
      bench_error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // A register is sampled at the third clk edge after ring_clk edge e + 2, where edge e takes the request's last
  // byte. The edge is given as the rising-edge processes count it.
  task automatic wait_sample(int ticket, output longint sampled);
    while (!ring_mailbox::last_byte_cycle.exists(ticket))
      @(negedge ring_clk);
    repeat (2) @(posedge ring_clk);
    repeat (3) @(posedge clk);
    @(negedge clk);
    sampled = cycle - 1;
  endtask

  task automatic wait_response(int ticket, string what, output int unsigned value);
    while (ring_mailbox::finished < ticket)
      @(negedge ring_clk);
    if (ring_mailbox::status[ticket] != STATUS_DONE)
      bench_error($sformatf("%s ended with status %02h", what, ring_mailbox::status[ticket]));
    value = ring_mailbox::value[ticket];
  endtask

  // A write clears a counter in the cycle after the edge that a read samples, so an event that the adapter counts
  // between that cycle and the response survives the clear.
  task automatic clear_counter(byte unsigned address);
    int ticket;
    int unsigned value;
    longint sampled;
    ticket = ring_mailbox::request(RING_WRITE, 1, address, 0);
    wait_sample(ticket, sampled);
    wait_response(ticket, $sformatf("ring write of 0 to %02h", address), value);
    adapter_model::clear_counter(address, sampled + 1);
  endtask

  // A shorter timer setting reaches the model before the write, since the adapter may act on it first.
  task automatic configure(byte unsigned address, int unsigned data);
    if (address == REG_KEEPALIVE) begin
      adapter_model::write_register(address, data);
      u_west.keepalive_changed(cycle);
    end
    if (address == REG_REPLAY && data[23:0] < adapter_model::replay_timeout())
      adapter_model::write_register(address, data);
    ring_write(address, data);
    adapter_model::write_register(address, data);
    if (address == REG_KEEPALIVE)
      u_west.keepalive_changed(cycle);
  endtask

  // Reads until the core has reported the end of its reset to the ring.
  task automatic wait_ring_ready(int tries = 8);
    byte unsigned status;
    int unsigned value;
    for (int i = 0; i < tries; i++) begin
      ring_access(RING_READ, REG_ID, 0, status, value);
      if (status == STATUS_DONE)
        return;
    end
    bench_error($sformatf("ring accesses still end with status %02h after %0d tries", status, tries));
  endtask

  // Replay and store counts depend on timing, so a run compares them only where it controls that timing.
  task automatic check_counters(string when, bit timed = 0);
    int unsigned value;
    int unsigned expected;
    for (int address = REG_DOWN_CRC5; address <= REG_STORE_ERRORS; address += 4) begin
      ring_read(address, value);
      expected = adapter_model::counters[address];
      if ((timed || address < REG_REPLAYS) && value != expected)
        bench_error($sformatf("%s: counter %02h reads %0d, expected %0d", when, address, value, expected));
      clear_counter(address);
    end
  endtask

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    return adapter_model::outstanding() > 0 || u_west.queued() > 0 || u_switch.queued() > 0;
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while (busy() && cycle - start < limit)
      @(negedge clk);
    if (busy()) begin
      bench_error($sformatf("traffic did not drain within %0d cycles", limit));
      adapter_model::report_outstanding();
    end
    cycles(16);
  endtask

  task automatic settle_credits(int limit = 2000);
    longint start;
    start = cycle;
    while (u_switch.credits != ADAPTER_CREDITS && cycle - start < limit)
      @(negedge clk);
    if (u_switch.credits != ADAPTER_CREDITS)
      bench_error($sformatf("the switch holds %0d east_rx credits after traffic drained", u_switch.credits));
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    adapter_model::reset();
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (!quiet);
    powered = 1;
    cycles(16);
    wait_ring_ready();
  endtask

  function automatic real gbps(longint bytes, longint span);
    return span == 0 ? 0.0 : real'(bytes) * 8.0 / (real'(span) * period_ns);
  endfunction

  task automatic figure(string name, real value);
    $display("FIGURE %s %.1f", name, value);
  endtask

  task automatic acknowledge_all(bit on);
    u_switch.ack_headers = on;
    u_west.ack_headers = on;
  endtask

  // MEASURED SPANS
  longint mark_cycle = 0;
  longint mark_down = 0;
  longint mark_up = 0;
  longint mark_west_rx = 0;
  longint mark_west_tx = 0;

  function automatic void mark();
    mark_cycle = cycle;
    mark_down = u_switch.tx_bytes;
    mark_up = u_switch.rx_bytes;
    mark_west_rx = u_west.rx_bytes;
    mark_west_tx = u_west.tx_bytes;
  endfunction

  function automatic real down_rate();
    return gbps(u_switch.tx_bytes - mark_down, cycle - mark_cycle);
  endfunction

  function automatic real up_rate();
    return gbps(u_switch.rx_bytes - mark_up, cycle - mark_cycle);
  endfunction

  function automatic real west_rx_rate();
    return gbps(u_west.rx_bytes - mark_west_rx, cycle - mark_cycle);
  endfunction

  function automatic real west_tx_rate();
    return gbps(u_west.tx_bytes - mark_west_tx, cycle - mark_cycle);
  endfunction

  function automatic real full_rate();
    return 128.0 / period_ns;
  endfunction

  // LATENCY
  task automatic down_latency(bit port, octets_t usb3, output longint latency);
    adapter_model::last_down_latency = -1;
    u_west.send(port, usb3);
    drain();
    latency = adapter_model::last_down_latency;
  endtask

  task automatic up_latency(bit port, octets_t usb3, output longint latency);
    adapter_model::last_up_latency = -1;
    u_switch.send(port, usb3);
    drain();
    latency = adapter_model::last_up_latency;
  endtask

  // TEST 1: WORKLOAD
  task automatic test_workload();
    longint latency;
    longint worst_down;
    longint worst_up;
    longint phase_end;
    acknowledge_all(1);
    u_switch.answer_lgo = 1;
    cycles(50);

    worst_down = 0;
    worst_up = 0;
    for (int i = 0; i < 4; i++) begin
      down_latency(i % 2, traffic.header_packet(i % 2, 1), latency);
      if (latency > worst_down)
        worst_down = latency;
      up_latency(i % 2, traffic.header_packet(i % 2, 0), latency);
      if (latency > worst_up)
        worst_up = latency;
    end
    $display("FIGURE down_latency_cycles %0d", worst_down);
    $display("FIGURE up_latency_cycles %0d", worst_up);

    u_west.gap_percent = 20;
    u_west.stall_percent = 2;
    u_switch.interleave = 1;
    u_switch.gap_percent = 10;
    phase_end = cycle + 6000;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4)
        west_mixed(random_range(0, 1));
      if (u_switch.queued(0) < 12)
        switch_mixed(0, 2);
      if (u_switch.queued(1) < 12)
        switch_mixed(1, 2);
      @(negedge clk);
    end
    drain();

    u_west.gap_percent = 0;
    u_west.stall_percent = 0;
    u_switch.interleave = 0;
    u_switch.gap_percent = 0;
    phase_end = cycle + 3600;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4) begin
        west_bulk(bulk_port);
        bulk_port = !bulk_port;
      end
      if (u_switch.queued(0) < 16)
        switch_bulk(0);
      if (u_switch.queued(1) < 16)
        switch_bulk(1);
      if (phase_end - cycle == 3000)
        mark();
      @(negedge clk);
    end
    figure("down_gbps", down_rate());
    figure("up_gbps", up_rate());
    figure("west_rx_gbps", west_rx_rate());
    figure("west_tx_gbps", west_tx_rate());
    drain();
  endtask

  // TEST 2: SINGLE PACKETS
  task automatic single_down(bit port, octets_t usb3, bit timed);
    longint latency;
    down_latency(port, usb3, latency);
    if (timed && latency > LATENCY_LIMIT)
      bench_error($sformatf("downstream %s took %0d cycles", packet_builder::describe(usb3), latency));
    if (timed && latency < 0)
      bench_error($sformatf("downstream %s was never matched", packet_builder::describe(usb3)));
  endtask

  task automatic single_up(bit port, octets_t usb3, bit timed);
    longint latency;
    up_latency(port, usb3, latency);
    if (timed && latency > LATENCY_LIMIT)
      bench_error($sformatf("upstream %s took %0d cycles", packet_builder::describe(usb3), latency));
    if (timed && latency < 0)
      bench_error($sformatf("upstream %s was never matched", packet_builder::describe(usb3)));
  endtask

  task automatic test_single_packets();
    logic [10:0] bodies[$];
    octets_t burst;
    int length;
    int stride;
    acknowledge_all(1);
    cycles(50);
    // An LBAD from west is also answered on west_tx with an LRTY alone, and the far end's LRTY goes no further.
    bodies = {lgood(7), lcrd(0), lcrd(1), lcrd(2), lcrd(3), LRTY, LBAD, lgo(1), lgo(2), lgo(3), LAU, LXU, LPMA, LUP,
              LDN, 11'h7F0, 11'h233};
    for (int port = 0; port < 2; port++) begin
      foreach (bodies[i])
        single_down(port, traffic.link(bodies[i]), !(bodies[i] inside {LUP, LDN, LPMA}));
      single_down(port, traffic.header_packet(port, 1), 1);
      foreach (bodies[i])
        single_up(port, traffic.link(bodies[i]), !(bodies[i] inside {LUP, LDN, LAU, LXU, LPMA, LRTY}));
      single_up(port, traffic.header_packet(port, 0), 1);
    end

    // a header packet behind two link commands in one burst, timed from the burst's first word
    for (int port = 0; port < 2; port++) begin
      burst = traffic.credit_link();
      append(burst, traffic.credit_link());
      append(burst, traffic.header_packet(port, 1));
      single_down(port, burst, 1);
    end

    if (!$value$plusargs("stride=%d", stride))
      stride = 1;
    length = 0;
    while (length <= 1024) begin
      single_down(length % 2, traffic.header_packet(length % 2, 1, TYPE_DPH, length), 1);
      single_down(length % 2, traffic.transfer(length % 2, 1, length), 0);
      length += length < 40 || length > 990 || length % 256 > 240 || length % 256 < 8 ? 1 : stride;
    end
    length = 0;
    while (length <= 1024) begin
      single_up(length % 2, traffic.transfer(length % 2, 0, length), 0);
      length += length < 24 || length > 1000 || length % 256 > 248 || length % 256 < 4 ? 1 : 3 * stride;
    end
  endtask

  // TEST 3: BULK OUT WITH FORCED REPLAYS
  task automatic wait_copies_released(int limit);
    longint phase_end;
    phase_end = cycle + limit;
    while (cycle < phase_end && adapter_model::live_copies(1, 0) + adapter_model::live_copies(1, 1) > 0)
      @(negedge clk);
  endtask

  // Link commands in pairs end a packet at every word's end.
  function automatic octets_t link_pairs(int words);
    octets_t burst;
    for (int i = 0; i < 2 * words; i++)
      append(burst, traffic.credit_link());
    return burst;
  endfunction

  // Each DPP ends inside a word that also starts the next packet, so a replay waiting for its end splits that word.
  function automatic octets_t split_transfers();
    octets_t burst;
    burst = traffic.transfer(1, 1, 1000);
    append(burst, traffic.transfer(1, 1, 100));
    append(burst, traffic.link(lcrd(1)));
    append(burst, traffic.transfer(1, 1, 37));
    return burst;
  endfunction

  // A header packet of port 0 falls due lead cycles after a long burst of port 1 begins.
  task automatic replay_into_burst(octets_t burst, int timeout, int lead);
    int seen_before;
    align_down_hsn();
    seen_before = adapter_model::down_replays_seen;
    u_west.send(0, traffic.header_packet(0, 1));
    drain();
    wait_for(adapter_model::burst_first_take[u_west.next_burst_id - 1] + timeout - lead);
    u_west.send(1, burst);
    wait_replays(seen_before + 1, timeout + REPLAY_SLACK);
    drain();
    wait_copies_released(4 * (timeout + REPLAY_SLACK));
  endtask

  // The far end acknowledges each header packet only when it comes again, so every copy is replayed once.
  task automatic test_bulk_replay();
    int timeout;
    int copies;
    bit port;
    longint phase_end;
    timeout = 200;
    configure(REG_REPLAY, 3 << 24 | timeout);
    acknowledge_all(0);
    u_switch.ack_replays = 1;
    adapter_model::replay_check_enabled = 1;
    cycles(20);
    mark();
    phase_end = cycle + 10000;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4) begin
        west_bulk(port);
        port = !port;
      end
      @(negedge clk);
    end
    figure("replay_down_gbps", down_rate());
    $display("downstream replays in the bulk window: %0d", adapter_model::down_replays_seen);

    // Back-to-back header packets meet the scan and replay reads at the store's macros.
    phase_end = cycle + 2000;
    while (cycle < phase_end) begin
      for (int port = 0; port < 2; port++)
        if (u_west.queued() == 0 && adapter_model::live_copies(1, port) <= 1)
          u_west.send(port, {traffic.header_packet(port, 1), traffic.header_packet(port, 1),
                             traffic.header_packet(port, 1)});
      @(negedge clk);
    end
    drain();
    wait_copies_released(6 * (timeout + REPLAY_SLACK));

    // A replay that falls due inside a long burst of the other port goes in at the first packet boundary.
    for (int lead = 10; lead <= 70; lead += 20) begin
      replay_into_burst(link_pairs(400), timeout, lead);
      replay_into_burst(split_transfers(), timeout, lead);
    end
    copies = 0;
    foreach (adapter_model::release_replays[replays]) begin
      copies += adapter_model::release_replays[replays];
      if (replays != 1)
        bench_error($sformatf("%0d downstream copies were released after %0d replays",
                              adapter_model::release_replays[replays], replays));
    end
    if (adapter_model::live_copies(1, 0) + adapter_model::live_copies(1, 1) > 0)
      bench_error("downstream copies were still held after every replay was due");
    if (copies < 100)
      bench_error($sformatf("only %0d header packets were replayed", copies));
    $display("replays seen %0d for %0d copies", adapter_model::down_replays_seen, copies);
    u_switch.ack_replays = 0;
    adapter_model::replay_check_enabled = 0;
    check_counters("after forced replays", 1);
  endtask

  // TEST 4: ALTERNATING PORTS
  task automatic alternate(bit headers, string name);
    longint phase_end;
    bit port;
    port = 0;
    phase_end = cycle + 1600;
    while (cycle < phase_end) begin
      while (u_west.queued() < 8) begin
        u_west.send(port, headers ? traffic.header_packet(port, 1) : traffic.credit_link());
        port = !port;
      end
      if (phase_end - cycle == 1200)
        mark();
      @(negedge clk);
    end
    figure(name, west_rx_rate());
    $display("%s: %.2f packets a cycle at west_rx", name, real'(u_west.rx_bytes - mark_west_rx) / (headers ? 20.0 : 8.0)
             / real'(cycle - mark_cycle));
    drain();
  endtask

  task automatic test_alternating_ports();
    acknowledge_all(1);
    cycles(20);
    alternate(1, "alternating_hp_gbps");
    alternate(0, "alternating_lc_gbps");
    check_counters("after alternating ports");
  endtask

  // TEST 5: U1 ENTRY BESIDE A STREAM
  task automatic stream_beside(bit port, int span, int lgo_port, int requests, int state);
    longint next_request;
    longint phase_end;
    int sent;
    next_request = cycle + 100;
    phase_end = cycle + span;
    sent = 0;
    while (cycle < phase_end || sent < requests) begin
      if (u_west.queued() < 3)
        west_bulk(port);
      if (u_switch.queued(port) < 16)
        switch_bulk(port);
      if (sent < requests && cycle >= next_request) begin
        u_west.send(lgo_port, traffic.link(lgo(state == 0 ? random_range(1, 3) : state)));
        sent++;
        next_request = cycle + random_range(60, 260);
      end
      @(negedge clk);
    end
  endtask

  task automatic test_low_power();
    int answers;
    longint hold_start;
    longint other_words;
    acknowledge_all(1);
    u_switch.answer_lgo = 1;
    u_west.send_lpma = 1;
    cycles(20);

    // An answer from the far end is dropped, so the host gets exactly one: LXU by policy, then LAU.
    configure(REG_LP_POLICY, 32'h0000_0070);
    stream_beside(1, 2000, 0, 8, 1);
    configure(REG_LP_POLICY, 32'h0000_0071);
    stream_beside(1, 2000, 0, 8, 1);
    configure(REG_LP_POLICY, 32'h0000_0035);
    stream_beside(0, 2000, 1, 8, 0);
    drain();
    answers = adapter_model::local_answers_seen;
    if (answers != 24)
      bench_error($sformatf("%0d local answers for 24 LGO_Ux", answers));

    // An LGO_U1 from east holds port 0 until the host answers. The far end sends nothing more on port 0 until the
    // host's LAU has come through, no keepalive may go out on port 0, port 1 keeps flowing, and on LAU the next
    // item on port 0 is LPMA.
    configure(REG_KEEPALIVE, 150);
    u_west.answer_lgo = 1;
    u_west.answer_delay = 400;
    u_switch.send(0, traffic.link(lgo(1)));
    u_switch.send(0, traffic.header_packet(0, 0));
    hold_start = cycle;
    other_words = u_west.tx_words;
    while (cycle < hold_start + 300) begin
      if (u_switch.queued(1) < 8)
        switch_mixed(1);
      @(negedge clk);
    end
    if (!adapter_model::held[0])
      bench_error("port 0 was not held after an LGO_U1 from east");
    if (u_west.tx_words - other_words < 100)
      bench_error($sformatf("port 1 sent %0d words while port 0 was held", u_west.tx_words - other_words));
    drain();
    if (adapter_model::held[0] || adapter_model::lpma_due[0])
      bench_error("port 0's hold did not end with the host's LAU and an LPMA");
    u_west.send(0, traffic.link(LPMA));
    u_west.answer_delay = 0;
    u_west.answer_lgo = 2;
    u_switch.send(1, traffic.link(lgo(2)));
    drain();

    // A keepalive due while its port's packet is open waits at the merge point. Where the far end's LGO_U1 then
    // closes that packet's last word, the keepalive must be withdrawn, or it would follow the LGO_U1 to the host.
    for (int shift = 0; shift < 4; shift++)
      keepalive_behind_lgo(shift);
    configure(REG_KEEPALIVE, 8192);
    $display("FIGURE answer_cycles %0d", adapter_model::max_answer_cycles);
    check_counters("after low-power entry");
  endtask

  // Port 0's DPH passes the merge point before west_tx stops, so its packet stays open there. Port 1's data then
  // takes every credit, and the rest of the DPP follows with the far end's LGO_U1, which shares the DPP's last
  // word when its chunk starts a word. Each extra header packet of port 1 moves that chunk by one lane.
  task automatic keepalive_behind_lgo(int shift);
    octets_t fill;
    u_west.ready_off = 1;
    u_switch.send(0, traffic.header_packet(0, 0, TYPE_DPH, 1024));
    cycles(10);
    for (int i = 0; i < 17; i++)
      append(fill, traffic.transfer(1, 0, 1024));
    for (int i = 0; i < shift; i++)
      append(fill, traffic.header_packet(1, 0));
    u_switch.send(1, fill);
    u_switch.send(0, packet_builder::dpp_packet(packet_builder::random_payload(1024)), 0);
    u_switch.send(0, traffic.link(lgo(1)));
    cycles(400);
    u_west.ready_off = 0;
    u_west.restart(cycle);
    drain();
    if (adapter_model::held[0])
      bench_error("port 0 is still held after the host's answer to a far-end LGO_U1");
  endtask

  // TEST 6: LOCAL ANSWERS BESIDE UPSTREAM BULK
  task automatic test_local_answers();
    longint next_request;
    longint phase_end;
    int requests;
    configure(REG_LP_POLICY, 32'h0000_0035);
    configure(REG_KEEPALIVE, 600);
    acknowledge_all(1);
    u_switch.answer_lgo = 1;
    cycles(20);
    next_request = cycle + 100;
    phase_end = cycle + 7000;
    requests = 0;
    while (cycle < phase_end) begin
      if (u_switch.queued(0) < 16)
        switch_bulk(0, 1023);
      if (cycle >= next_request) begin
        u_west.send(requests < 4 ? 1 : 0, traffic.link(lgo(random_range(1, 3))));
        requests++;
        next_request = cycle + random_range(40, 200);
      end
      @(negedge clk);
    end
    drain();
    if (adapter_model::local_answers_seen != requests)
      bench_error($sformatf("%0d local answers for %0d LGO_Ux", adapter_model::local_answers_seen, requests));
    if (u_west.ups_seen[1] < 8)
      bench_error($sformatf("port 1 had %0d keepalives in 7000 idle cycles", u_west.ups_seen[1]));
    $display("keepalives seen: port 0 %0d, port 1 %0d", u_west.ups_seen[0], u_west.ups_seen[1]);
    interleaved_answers();
    $display("FIGURE answer_cycles %0d", adapter_model::max_answer_cycles);
    check_counters("after local answers");
  endtask

  // LOCAL ANSWERS BEHIND INTERLEAVED DPPS
  // A DPH and 1024-byte DPP of one port go out interleaved with the other port's DPPs a tunneled packet at a time,
  // and an LGO_U1 of the first port is taken lead cycles later. One lead puts its answer right behind the opening
  // of that DPP. With an LGO_U1 of the other port next, that answer also waits in the shared answer queue.
  task automatic answer_behind_dpps(int lead, bit port, bit both, output int waited);
    adapter_model::max_answer_cycles = 0;
    u_switch.send(!port, traffic.transfer(!port, 0, 1020));
    u_switch.send(port, traffic.transfer(port, 0, 1024));
    u_switch.send(!port, traffic.transfer(!port, 0, 1024));
    u_switch.send(port, traffic.transfer(port, 0, 1020));
    cycles(lead);
    u_west.send(port, traffic.link(lgo(1)));
    if (both)
      u_west.send(!port, traffic.link(lgo(1)));
    drain();
    waited = adapter_model::max_answer_cycles;
  endtask

  task automatic interleaved_answers();
    int waited;
    int slowest[2];
    int random_slowest;
    configure(REG_LP_POLICY, 32'h0000_0063);
    configure(REG_KEEPALIVE, 8192);
    u_switch.answer_lgo = 0;
    u_switch.interleave = 1;
    cycles(20);

    ready_drops(20, 1, 3000);
    random_slowest = adapter_model::max_answer_cycles;

    slowest = '{0, 0};
    for (int port = 0; port < 2; port++)
      for (int both = 0; both < 2; both++)
        for (int lead = 0; lead < 16; lead++) begin
          answer_behind_dpps(lead, port, both, waited);
          if (waited > slowest[both])
            slowest[both] = waited;
        end
    $display("slowest local answer: %0d cycles in random traffic, %0d behind one DPP, %0d behind the other port's",
             random_slowest, slowest[0], slowest[1]);

    // The sweeps must reach both cases, or the bound is not exercised
    if (slowest[0] <= 100)
      bench_error($sformatf("no answer waited for an interleaved DPP: slowest %0d cycles", slowest[0]));
    if (slowest[1] <= slowest[0] + 100)
      bench_error($sformatf("no answer waited behind the other port's for a second DPP: slowest %0d cycles",
                            slowest[1]));
    adapter_model::max_answer_cycles = random_slowest;
    foreach (slowest[i])
      if (slowest[i] > adapter_model::max_answer_cycles)
        adapter_model::max_answer_cycles = slowest[i];
    u_switch.interleave = 0;
  endtask

  // TEST 7: WEST_TX READY DROPS
  task automatic ready_drops(int percent, int longest, int span);
    longint phase_end;
    bit lgo_port;
    u_west.drop_percent = percent;
    u_west.drop_max = longest;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_switch.queued(0) < 10)
        switch_mixed(0, 3);
      if (u_switch.queued(1) < 10)
        switch_mixed(1, 3);
      // A host sends its next LGO_Ux on a port only once the last one is answered.
      lgo_port = random_range(0, 1);
      if (u_west.queued() == 0 && adapter_model::answers[lgo_port].size() == 0 && chance(2))
        u_west.send(lgo_port, traffic.link(lgo(random_range(1, 3))));
      @(negedge clk);
    end
    drain();
    u_west.drop_percent = 0;
  endtask

  // East credits are also withheld for a while, so the adapter must stop at its last credit and resume.
  task automatic credit_starvation(int span);
    longint phase_end;
    bit port;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_west.queued() < 3) begin
        west_bulk(port, random_range(0, 1024));
        port = !port;
      end
      u_switch.credit_stop = cycle % 400 >= 150;
      @(negedge clk);
    end
    u_switch.credit_stop = 0;
    drain();
  endtask

  // The adapter must send exactly the words granted and then stop, with its own traffic waiting.
  task automatic spend_credits(string what);
    longint quiet_since;
    bit port;
    quiet_since = cycle;
    while (cycle - quiet_since < 200) begin
      if (u_west.queued() < 3) begin
        west_bulk(port);
        port = !port;
      end
      if (east_tx_valid)
        quiet_since = cycle;
      @(negedge clk);
    end
    if (u_switch.received != u_switch.granted)
      bench_error($sformatf("east_tx stopped after %0d words with %0d credits granted, %s", u_switch.received,
                            u_switch.granted, what));
  endtask

  // Grants are withheld until the adapter has spent every credit, from above 512 down to 0. A single grant then
  // comes while words wait, so that the count rises and falls once by itself.
  task automatic credit_exhaustion();
    longint held;
    longint start;
    start = cycle;
    while (u_switch.granted - u_switch.received < ADAPTER_CREDITS && cycle - start < 4000)
      @(negedge clk);
    u_switch.credit_stop = 1;
    cycles(2);
    held = u_switch.granted - u_switch.received;
    if (held <= 512)
      bench_error($sformatf("the adapter held only %0d east_tx credits when the grants stopped", held));
    spend_credits("spending from above 512");
    u_switch.credit_stop = 0;
    @(negedge clk);
    u_switch.credit_stop = 1;
    spend_credits("after one more grant");
    u_switch.credit_stop = 0;
    drain();
  endtask

  task automatic test_tx_backpressure();
    configure(REG_LP_POLICY, 32'h0000_0063);
    acknowledge_all(1);
    u_switch.interleave = 1;
    cycles(20);
    ready_drops(20, 1, 3000);
    ready_drops(6, 24, 3000);
    ready_drops(40, 3, 1500);
    credit_starvation(2400);
    credit_exhaustion();
    check_counters("after backpressure");
  endtask

  // TEST 8: CORE RESET IN MID-TRAFFIC
  task automatic keep_full(int span);
    longint phase_end;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4) begin
        west_bulk(bulk_port);
        bulk_port = !bulk_port;
      end
      if (u_switch.queued(0) < 16)
        switch_bulk(0);
      if (u_switch.queued(1) < 16)
        switch_bulk(1);
      @(negedge clk);
    end
  endtask

  task automatic test_core_reset();
    int lengths[$];
    byte unsigned status;
    int unsigned value;
    longint lone_mark;
    real down_allowed;
    lengths = {4, 5, 9, 23, 4};
    acknowledge_all(1);
    u_switch.answer_lgo = 1;
    cycles(20);
    foreach (lengths[i]) begin
      keep_full(random_range(400, 1400));
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          traffic.restart_sequences();
          u_west.send(i % 2, traffic.header_packet(i % 2, 1));
          west_bulk(!(i % 2));
          switch_bulk(0);
          switch_bulk(1);
          repeat (lengths[i] - 3) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          wait (!rst_n);
          wait (!quiet);
          ring_access(RING_READ, REG_HOPID, 0, status, value);
          if (status == STATUS_DONE && value != 32'h0000_0908)
            bench_error($sformatf("first ring read after core reset returned %08h", value));
          else if (status != STATUS_DONE && status != STATUS_IN_RESET)
            bench_error($sformatf("first ring read after core reset ended with status %02h", status));
        end
      join
      if (u_west.first_take_after_reset != rise_cycle + 3)
        bench_error($sformatf("first word after core reset taken at edge %0d after rst_n rose, expected 4",
                              u_west.first_take_after_reset - rise_cycle + 1));
      wait_ring_ready(3);
      keep_full(300);
      mark();
      lone_mark = u_west.lone_commands;
      keep_full(800);
      // A lone link command right behind a burst that ends in 8 bytes may leave one east_tx word empty, as the
      // interface note allows.
      down_allowed = full_rate() - gbps(16 * (u_west.lone_commands - lone_mark), cycle - mark_cycle) - 0.05;
      if (down_rate() < down_allowed || up_rate() < full_rate() - 0.05)
        bench_error($sformatf("after core reset %0d the east edge runs at %.1f down and %.1f up", i, down_rate(),
                              up_rate()));
      $display("after core reset of %0d cycles: down %.1f Gbps, up %.1f Gbps, %0d lone link commands", lengths[i],
               down_rate(), up_rate(), u_west.lone_commands - lone_mark);
    end

    // In scan mode the synchronised reset follows rst_n, so the adapter enters and leaves reset at edge 1.
    keep_full(400);
    @(negedge clk);
    scan_mode = 1'b1;
    cycles(2);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    traffic.restart_sequences();
    west_bulk(0);
    switch_bulk(0);
    switch_bulk(1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycles(4);
    scan_mode = 1'b0;
    wait_ring_ready(3);
    keep_full(300);

    drain();
    retry_order_after_reset();
    settle_credits();
    $display("most east_rx credits held by the switch: %0d", u_switch.max_credits);
    check_counters("after core resets");
  endtask

  // RETRY ORDER AFTER CORE RESET
  // Port 0's retry waits for the end of its low-power hold, which comes with the LPMA that answers the host's LAU.
  // The host's LBAD for port 1 follows the LAU by lead cycles, and at one lead both retries can start in the same
  // cycle. The port that goes first then depends only on the port of the last retry started. Every pair also runs
  // after one more idle cycle, since the order must not change with the time since that retry or the reset, and a
  // choice that flips with every idle cycle would pass at one parity.
  task automatic wait_lrty(bit port, longint counted, string what);
    longint start;
    start = cycle;
    while (u_west.lrtys_seen[port] == counted && cycle - start < 2000)
      @(negedge clk);
    if (u_west.lrtys_seen[port] == counted)
      bench_error($sformatf("no LRTY on port %0d %s", port, what));
  endtask

  task automatic retry_pair(int lead, int idle, output bit first);
    longint start;
    longint counted[2];
    bit seen[2];
    int answer;
    cycles(idle);
    answer = u_west.answer_lgo;
    u_west.answer_lgo = 0;
    u_switch.send(0, traffic.link(lgo(1)));
    start = cycle;
    while (!adapter_model::held[0] && cycle - start < 2000)
      @(negedge clk);
    if (!adapter_model::held[0])
      bench_error("port 0 was not held after an LGO_U1 from east");
    cycles(10);
    counted = u_west.lrtys_seen;
    u_west.send_lbad(0);
    cycles(40);
    if (u_west.lrtys_seen[0] != counted[0])
      bench_error("port 0 sent LRTY while held for low-power entry");
    u_west.send(0, packet_builder::link_command(LAU));
    cycles(lead);
    u_west.send_lbad(1);
    seen = '{0, 0};
    start = cycle;
    while (!(seen[0] && seen[1]) && cycle - start < 2000) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++)
        if (!seen[p] && u_west.lrtys_seen[p] != counted[p]) begin
          seen[p] = 1;
          if (!seen[!p])
            first = p;
        end
    end
    if (!(seen[0] && seen[1]))
      bench_error($sformatf("LRTYs seen on ports 0 and 1: %0d and %0d", seen[0], seen[1]));
    cycles(20);
    u_west.answer_lgo = answer;
  endtask

  task automatic retry_order_after_reset();
    bit first[2][3][20];                // added idle cycles, state before the pair, lead
    bit tie_seen;
    longint counted;
    for (int lead = 0; lead < 20; lead++)
      for (int idle = 0; idle < 2; idle++)
        for (int state = 0; state < 3; state++) begin
          if (state < 2) begin
            counted = u_west.lrtys_seen[state];
            u_west.send_lbad(state);
            wait_lrty(state, counted, "for a lone LBAD");
            cycles(20);
          end
          else begin
            core_reset(4);
            wait (!quiet);
            cycles(40);
          end
          retry_pair(lead, idle, first[idle][state][lead]);
        end

    // Orders against those without the added cycle
    tie_seen = 0;
    for (int lead = 0; lead < 20; lead++) begin
      if (first[0][0][lead] != first[0][1][lead])
        tie_seen = 1;
      for (int state = 0; state < 2; state++)
        if (first[1][state][lead] != first[0][state][lead])
          bench_error($sformatf("after port %0d's retry the first retry at lead %0d changed with one more idle cycle",
                                state, lead));
      for (int idle = 0; idle < 2; idle++)
        if (first[idle][2][lead] != first[0][1][lead])
          bench_error($sformatf("after a core reset and %0d added idle cycles, port %0d's retry went first at lead %0d",
                                idle, first[idle][2][lead], lead));
    end
    if (!tie_seen)
      bench_error("no lead let both retries start in the same cycle");
    drain();
  endtask

  // TEST 9: RING ACCESS AGAINST CORE RESET
  // A request arrives with its last byte. One served before the reset gives the value from before it, and one that
  // arrives after the reset has ended and been reported gives the reset value. A request pending across the reset,
  // or arriving during it or its report, ends with 0x04 and is not carried out. Two cycles of margin on either side
  // of the arrival cover the ring edge against the core's, and the report is allowed five ring cycles where the note
  // gives about three.
  localparam int REPORT_CYCLES = 63;

  task automatic test_ring_vs_reset();
    int lengths[$];
    int unsigned kept;
    int unsigned read_back;
    int unsigned value;
    int unsigned written;
    byte unsigned status;
    int offset;
    int step;
    bit write;
    int ticket;
    longint fall;
    longint arrival;
    bit served_before;
    bit served_after;
    int outcomes[3];                    // done with the value before, done after the reset, 0x04
    lengths = {4, 5, 6, 7, 9, 13, 30};
    outcomes = '{0, 0, 0};
    step = 0;
    for (offset = 0; offset <= 320; offset += 5) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        kept = 32'h0512_3400 + step;
        written = 32'h0A65_4300 + step;
        ring_write(REG_REPLAY, kept);
        @(negedge ring_clk);
        fork
          begin
            ticket = ring_mailbox::request(write ? RING_WRITE : RING_READ, 8'd1, REG_REPLAY, write ? written : 0);
            while (ring_mailbox::finished < ticket)
              @(negedge ring_clk);
          end
          begin
            cycles(offset);
            core_reset(lengths[step % lengths.size()]);
          end
        join
        wait (!quiet);
        status = ring_mailbox::status[ticket];
        value = ring_mailbox::value[ticket];
        arrival = ring_mailbox::last_byte_cycle[ticket];
        fall = fall_cycle;
        served_before = fall >= arrival - 2;
        served_after = fall <= arrival + 2;
        if (status == 8'h00)
          bench_error($sformatf("sweep step %0d: the access never ended", step));
        else if (status != STATUS_DONE && status != STATUS_IN_RESET)
          bench_error($sformatf("sweep step %0d: status %02h", step, status));
        else if (status == STATUS_IN_RESET && rise_cycle + REPORT_CYCLES < arrival - 2)
          bench_error($sformatf("sweep step %0d: 0x04 for a request that arrived %0d cycles after the reset ended",
                                step, arrival - rise_cycle));
        else if (status == STATUS_DONE && !write
                 && !(value == kept && served_before || value == REPLAY_RESET && served_after))
          bench_error($sformatf("sweep step %0d: read done with %08h, reset %0d cycles from its last byte, %s %08h",
                                step, value, fall - arrival, "value before", kept));
        wait_ring_ready();
        ring_read(REG_REPLAY, read_back);
        if (write && status == STATUS_DONE
            && !(read_back == REPLAY_RESET && served_before || read_back == written && served_after))
          bench_error($sformatf("sweep step %0d: write done, reset %0d cycles from its last byte, register reads %08h",
                                step, fall - arrival, read_back));
        if (write && status == STATUS_IN_RESET && read_back != REPLAY_RESET)
          bench_error($sformatf("sweep step %0d: write ended with 0x04 but the register reads %08h", step, read_back));
        if (!write && read_back != REPLAY_RESET)
          bench_error($sformatf("sweep step %0d: register reads %08h after core reset", step, read_back));
        if (status == STATUS_IN_RESET)
          outcomes[2]++;
        else if (write ? read_back == written : value == REPLAY_RESET)
          outcomes[1]++;
        else
          outcomes[0]++;
        step++;
      end
    end
    $display("sweep of %0d accesses against core resets: %0d served before the reset, %0d after it, %0d with 0x04",
             step, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // TEST 10: ERRORS
  task automatic errors_crc();
    octets_t p;
    // downstream CRC-5
    u_west.send(0, traffic.corrupt_word(lcrd(1), 16'h1000, 1));
    u_west.send(1, traffic.corrupt_word(lgo(1), 16'h0800, 1));
    u_west.send(0, traffic.corrupt_word(lcrd(2), 16'h0004, 0));
    p = traffic.header_packet(1, 1);
    p[19] ^= 8'h40;
    u_west.send(1, p);
    drain();
    check_counters("downstream CRC-5");

    // downstream CRC-16 and CRC-32
    p = traffic.header_packet(0, 1);
    p[9] ^= 8'h01;
    u_west.send(0, p);
    p = traffic.transfer(1, 1, 300);
    p[40] ^= 8'h80;
    u_west.send(1, p);
    p = traffic.transfer(0, 1, 0);
    p[25] ^= 8'h02;
    u_west.send(0, p);
    drain();
    check_counters("downstream CRC-16 and CRC-32");

    // upstream CRC-5, CRC-16 and CRC-32
    u_switch.send(0, traffic.corrupt_word(LAU, 16'h2000, 1));
    u_switch.send(1, traffic.corrupt_word(LUP, 16'h0010, 1));
    u_switch.send(0, traffic.corrupt_word(lcrd(3), 16'h0100, 0));
    // The receive filter forwards a header packet with a bad CRC-5 or CRC-16 but waits for its HSN again.
    p = traffic.header_packet(1, 0);
    p[18] ^= 8'h08;
    u_switch.send(1, p);
    traffic.resend(1, 0);
    p = traffic.header_packet(0, 0);
    p[6] ^= 8'h10;
    u_switch.send(0, p);
    traffic.resend(0, 0);
    p = traffic.transfer(1, 0, 700);
    p[300] ^= 8'h04;
    u_switch.send(1, p);
    drain();
    check_counters("upstream CRC-5, CRC-16 and CRC-32");
  endtask

  task automatic errors_hec();
    octets_t t;
    octets_t p;
    packets_t chunks;
    int unsigned value;
    // A header packet of five lanes keeps every following link command off lane 0.
    u_switch.send(0, traffic.header_packet(0, 0));
    for (int i = 0; i < 12; i++) begin
      t = traffic.tunneled_link(adapter_model::hopid(i % 2), lcrd(i % 4));
      if (i == 5)
        t[3] ^= 8'h21;
      if (i == 8)
        t[2] = 8'd200;
      u_switch.send_raw(i % 2, t);
    end
    p = traffic.header_packet(1, 0);
    traffic.resend(1, 0);
    t = packet_builder::tunnel(adapter_model::hopid(1), PDF_HP, packet_builder::slice(p, 4, 16));
    t[0] ^= 8'h01;
    u_switch.send_raw(1, t);
    u_switch.send(1, traffic.header_packet(1, 0));
    drain();
    check_counters("HEC errors in back-to-back link commands");

    // One start flag inside a chunk, then a run of seven that puts three or four in one word.
    for (int run = 1; run <= 7; run += 6) begin
      u_switch.send(0, traffic.header_packet(0, 0, TYPE_DPH, 600), 0);
      p = packet_builder::dpp_packet(packet_builder::random_payload(600));
      chunks = packet_builder::encapsulate(adapter_model::hopid(0), p);
      foreach (chunks[i])
        u_switch.send_raw(0, chunks[i], i == 1 ? 17 : 0, run);
    end
    drain();
    check_counters("start flags inside a packet");

    // The note's chunks are 256 bytes but the last, and the PDF allows any piece up to 256 bytes. A DPP cut
    // otherwise must still reach west_tx whole, and the CRC-32 count for it is only printed.
    for (int i = 0; i < 8; i++)
      odd_chunks(i % 2, random_range(1, 700));
    drain();
    ring_read(REG_UP_CRC32, value);
    $display("UP_CRC32 after 8 good DPPs in chunks of other sizes: %0d", value);
    clear_counter(REG_UP_CRC32);
    check_counters("DPPs in chunks of other sizes");
  endtask

  task automatic odd_chunks(bit port, int length);
    octets_t p;
    octets_t body;
    int offset;
    int size;
    logic [3:0] pdf;
    u_switch.send(port, traffic.header_packet(port, 0, TYPE_DPH, length), 0);
    p = packet_builder::dpp_packet(packet_builder::random_payload(length));
    body = packet_builder::slice(p, 4, length + 4);
    offset = 0;
    while (offset < body.size()) begin
      size = random_range(1, 256);
      if (size > body.size() - offset)
        size = body.size() - offset;
      pdf = PDF_CHUNK | (offset == 0 ? PDF_FIRST : 4'b0000) | (offset + size == body.size() ? PDF_LAST : 4'b0000);
      u_switch.send_raw(port, packet_builder::tunnel(adapter_model::hopid(port), pdf,
                                                     packet_builder::slice(body, offset, size)));
      offset += size;
    end
  endtask

  task automatic errors_dropped();
    octets_t t;
    octets_t p;
    octets_t header;
    longint start;
    t = traffic.tunneled_link(8'h33, lcrd(0));
    u_switch.send_raw(0, t);
    p = traffic.link(lcrd(1));
    t = packet_builder::tunnel(adapter_model::hopid(1), 4'b1000, packet_builder::slice(p, 4, 4));
    u_switch.send_raw(1, t);
    t = packet_builder::tunnel(adapter_model::hopid(0), 4'b0000, packet_builder::random_payload(12));
    u_switch.send_raw(0, t);
    t = packet_builder::tunnel(adapter_model::hopid(1), PDF_LC, packet_builder::random_payload(8));
    u_switch.send_raw(1, t);
    p = traffic.header_packet(0, 0);
    traffic.resend(0, 0);
    t = packet_builder::tunnel(adapter_model::hopid(0), PDF_HP, packet_builder::slice(p, 4, 12));
    u_switch.send_raw(0, t);
    u_switch.send(0, traffic.link(lcrd(2)));
    drain();
    check_counters("unknown HopID and PDF");

    // Fill the upstream buffer with west_tx held off, then send one word without a credit wherever the credits ran
    // out. It holds a link command and the first two lanes of a header packet, so that a word that is parsed rather
    // than dropped spoils what follows, between packets or inside one.
    u_west.ready_off = 1;
    start = cycle;
    while (u_switch.credits > 0 && cycle - start < 3000) begin
      if (u_switch.queued() < 8)
        switch_bulk(random_range(0, 1), 1000);
      @(negedge clk);
    end
    if (u_switch.credits > 0)
      bench_error($sformatf("the switch still holds %0d east_rx credits with west_tx held off", u_switch.credits));
    p = traffic.tunneled_link(adapter_model::hopid(1), lcrd(0));
    header = traffic.header_packet(1, 0);
    traffic.resend(1, 0);
    t = packet_builder::tunnel(adapter_model::hopid(1), PDF_HP, packet_builder::slice(header, 4, 16));
    append(p, packet_builder::slice(t, 0, 8));
    u_switch.stray_word = p;
    if (u_switch.inside_packet())
      $display("cycle %0d: a word without a credit goes inside a packet", cycle);
    else
      $display("cycle %0d: a word without a credit goes between packets", cycle);
    cycles(8);
    if (u_switch.stray_word.size() != 0)
      bench_error("the switch found no cycle to send a word without a credit");
    u_west.ready_off = 0;
    u_west.restart(cycle);
    drain();
    settle_credits();
    check_counters("word without a credit");
  endtask

  task automatic errors_framing();
    octets_t p;
    octets_t header;
    // bad start after a good packet
    p = traffic.link(lcrd(0));
    append(p, {8'h12, 8'h34, 8'h56, 8'h78, 8'h9A, 8'hBC, 8'hDE, 8'hF0});
    append(p, traffic.link(lcrd(1)));
    u_west.send(0, p);
    // DPP without its DPH
    p = traffic.header_packet(1, 1);
    append(p, packet_builder::dpp_packet(packet_builder::random_payload(40)));
    append(p, traffic.link(lcrd(2)));
    u_west.send(1, p);
    // DPH longer than 1024
    p = traffic.header_packet(0, 1, TYPE_DPH, 1100);
    append(p, packet_builder::dpp_packet(packet_builder::random_payload(16)));
    u_west.send(0, p);
    u_west.send(0, traffic.link(lcrd(3)));
    // DPP with a wrong end framing
    p = traffic.transfer(1, 1, 90);
    p[p.size() - 2] = 8'h00;
    u_west.send(1, p);
    // DPH followed by a link command, and a DPH that ends its burst
    p = traffic.header_packet(0, 1, TYPE_DPH, 64);
    append(p, traffic.link(lcrd(0)));
    u_west.send(0, p);
    u_west.send(1, traffic.header_packet(1, 1, TYPE_DPH, 32));
    drain();
    check_counters("framing errors");

    // bursts that end inside a packet
    p = traffic.transfer(0, 1, 500);
    p = packet_builder::slice(p, 0, 20 + 4 + 333);
    u_west.send(0, p);
    u_west.send(0, traffic.link(lcrd(0)));
    p = traffic.link(lcrd(1));
    header = traffic.header_packet(1, 1);
    append(p, packet_builder::slice(header, 0, 11));
    u_west.send(1, p);
    u_west.send(1, traffic.header_packet(1, 1));
    p = traffic.link(lcrd(2));
    header = traffic.link(lcrd(3));
    append(p, packet_builder::slice(header, 0, 6));
    u_west.send(0, p);
    p = traffic.link(lcrd(0));
    append(p, {SHP, SHP});
    u_west.send(1, p);
    p = traffic.transfer(0, 1, 40);
    u_west.send(0, packet_builder::slice(p, 0, p.size() - 2));
    drain();
    check_counters("bursts cut inside a packet");

    // bursts cut inside a CRC-32 that straddles two words, so the check is cancelled
    for (int length = 37; length <= 39; length++)
      for (int cut = 1; cut <= 3; cut++) begin
        p = traffic.transfer(length % 2, 1, length);
        u_west.send(length % 2, packet_builder::slice(p, 0, 24 + length + cut));
      end
    drain();
    check_counters("bursts cut inside a CRC-32");

    // bad end framing with a packet after it, behind every alignment and tiny payload
    for (int leading = 0; leading < 16; leading++)
      for (int length = 0; length <= 3; length++) begin
        p = traffic.transfer(0, 1, leading);
        append(p, traffic.transfer(0, 1, length));
        if ((leading + length) % 3 != 2)
          p[p.size() - 1 - (leading + length) % 3] = 8'h00;
        append(p, traffic.link(lcrd(length)));
        u_west.send(0, p);
      end
    drain();
    check_counters("bad end framing inside a burst");

    bursts_without_eop();
  endtask

  // A burst without eop is cut by the next sop, and a run of words without sop is dropped. Each counts once, with
  // whatever the cut leaves open, and the next burst must come out whole.
  task automatic bursts_without_eop();
    octets_t p;
    octets_t header;
    int unsigned value;
    // at a packet boundary
    p = traffic.link(lcrd(0));
    append(p, traffic.link(lcrd(1)));
    u_west.send_unframed(0, p, 1, 0);
    u_west.send(1, traffic.link(lcrd(2)));
    drain();
    check_counters("a burst without eop at a packet boundary");
    // inside a header packet
    p = traffic.link(lcrd(3));
    header = traffic.header_packet(0, 1);
    append(p, packet_builder::slice(header, 0, 8));
    u_west.send_unframed(0, p, 1, 0);
    u_west.send(0, traffic.header_packet(0, 1));
    drain();
    check_counters("a burst without eop inside a header packet");
    // inside a DPP, and inside its end framing
    p = traffic.transfer(1, 1, 500);
    u_west.send_unframed(1, packet_builder::slice(p, 0, 336), 1, 0);
    u_west.send(0, traffic.link(lcrd(0)));
    p = traffic.transfer(0, 1, 34);
    u_west.send_unframed(0, packet_builder::slice(p, 0, 64), 1, 0);
    u_west.send(0, traffic.transfer(0, 1, 20));
    drain();
    check_counters("bursts without eop inside a DPP");
    // a DPH at the end
    p = traffic.header_packet(1, 1);
    append(p, traffic.link(lcrd(1)));
    append(p, traffic.header_packet(1, 1, TYPE_DPH, 100));
    u_west.send_unframed(1, p, 1, 0);
    u_west.send(1, traffic.link(lcrd(2)));
    drain();
    check_counters("a burst without eop that ends in a DPH");
    // a bad end framing, two bytes of the next start, then a burst that starts with no framing
    p = traffic.transfer(0, 1, 30);
    p[p.size() - 3] = 8'h00;
    append(p, {SLC, SLC});
    u_west.send_unframed(0, p, 1, 0);
    u_west.send(0, {8'h12, 8'h34, 8'h56, 8'h78, 8'h9A, 8'hBC, 8'hDE, 8'hF0});
    u_west.send(1, traffic.link(lcrd(3)));
    drain();
    check_counters("a burst without eop after a bad end framing");

    // words outside a burst, with and without eop
    p = traffic.link(lcrd(0));
    append(p, traffic.link(lcrd(1)));
    u_west.send_unframed(0, p, 0, 1);
    u_west.send(0, traffic.header_packet(0, 1));
    p = traffic.transfer(1, 1, 60);
    u_west.send_unframed(1, packet_builder::slice(p, 0, 48), 0, 0);
    u_west.send(1, traffic.link(lcrd(2)));
    u_west.send_unframed(0, traffic.transfer(0, 1, 4), 0, 1);
    u_west.send(1, traffic.transfer(1, 1, 100));
    drain();
    check_counters("words outside a burst");
  endtask

  task automatic wait_for(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Waits until the model has seen the given number of downstream replays.
  task automatic wait_replays(int count, int limit);
    longint start;
    start = cycle;
    while (adapter_model::down_replays_seen < count && cycle - start < limit)
      @(negedge clk);
    if (adapter_model::down_replays_seen < count)
      bench_error($sformatf("%0d downstream replays after %0d cycles, expected %0d", adapter_model::down_replays_seen,
                            limit, count));
  endtask

  task automatic errors_replay();
    octets_t p;
    int seen_before;
    align_down_hsn();
    configure(REG_REPLAY, 3 << 24 | 600);
    adapter_model::replay_check_enabled = 1;
    cycles(10);

    // A copy never acknowledged goes three times more and is released at the next timeout.
    p = traffic.header_packet(0, 1);
    u_switch.withheld.push_back(traffic.tag_of(p));
    u_west.send(0, p);
    seen_before = adapter_model::down_replays_seen;
    wait_replays(seen_before + 3, 4 * (600 + REPLAY_SLACK));
    cycles(600 + REPLAY_SLACK);
    drain();
    check_counters("copy replayed to the limit", 1);

    // A copy acknowledged after its first replay goes once.
    p = traffic.header_packet(1, 1);
    u_switch.withheld.push_back(traffic.tag_of(p));
    u_switch.ack_replays = 1;
    u_west.send(1, p);
    wait_replays(adapter_model::down_replays_seen + 1, 2 * (600 + REPLAY_SLACK));
    cycles(2 * (600 + REPLAY_SLACK));
    drain();
    check_counters("copy acknowledged after a replay", 1);
    u_switch.ack_replays = 0;
    adapter_model::replay_check_enabled = 0;
    configure(REG_REPLAY, REPLAY_RESET);
  endtask

  // A port's list holds 4 copies, so a fifth header packet in flight gets none and is counted. Only a packet within
  // four past the last acknowledged HSN is copied, so the fifth takes the fourth's HSN again.
  task automatic errors_store_full();
    octets_t p;
    align_down_hsn();
    acknowledge_all(0);
    for (int i = 0; i < 5; i++) begin
      if (i == 4)
        traffic.resend(0, 1);
      u_west.send(0, traffic.header_packet(0, 1));
    end
    drain();
    check_counters("list full", 1);
    p = traffic.link(LRTY);
    u_west.send(0, p);
    drain();
    check_counters("list released by LRTY", 1);
    acknowledge_all(1);
  endtask

  // MODEL COUNTEREXAMPLES
  task automatic keepalive_across();
    configure(REG_KEEPALIVE, 0);
    u_switch.send(0, traffic.link(LUP));
    u_switch.send(0, traffic.link(LDN));
    u_west.send(0, traffic.link(LDN));
    drain();
    cycles(200);
    configure(REG_KEEPALIVE, 8192);
    check_counters("keepalives across the tunnel");
  endtask

  task automatic gap_at_receiver();
    octets_t first;
    octets_t second;
    first = traffic.header_packet(0, 0);
    second = traffic.header_packet(0, 0);
    u_switch.send(0, second);
    u_switch.send(0, first);
    u_switch.send(0, second);
    drain();
    u_switch.send(0, first);
    drain();
    check_counters("gap at the receiver");
  endtask

  task automatic resend_after_lbad();
    octets_t first;
    octets_t second;
    first = traffic.header_packet(1, 0);
    second = traffic.header_packet(1, 0);
    u_west.withheld.push_back(traffic.tag_of(first));
    u_switch.send(1, first);
    drain();
    u_west.send(1, traffic.link(LBAD));
    drain();
    cycles(30);
    u_switch.send(1, second);
    u_switch.send(1, traffic.link(LRTY));
    u_switch.send(1, first);
    u_switch.send(1, second);
    drain();
    check_counters("resend after LBAD");
  endtask

  task automatic stale_copy_after_retry();
    octets_t first;
    octets_t bad;
    octets_t second;
    octets_t burst;
    align_down_hsn();
    configure(REG_REPLAY, 3 << 24 | 400);
    acknowledge_all(0);
    first = traffic.header_packet(0, 1);
    second = traffic.header_packet(0, 1);
    bad = first;
    bad[9] ^= 8'h01;
    burst = bad;
    append(burst, second);
    u_west.send(0, burst);
    drain();
    u_switch.send(0, traffic.link(LBAD));
    drain();
    burst = traffic.link(LRTY);
    append(burst, first);
    append(burst, second);
    u_west.send(0, burst);
    drain();
    u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(first))));
    u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
    drain();
    cycles(3 * (400 + REPLAY_SLACK));
    check_counters("stale copy after a retry", 1);
    acknowledge_all(1);
  endtask

  // The far end's local retry acknowledges the host's packets before the host's own resends of them arrive, which
  // then get no copy. With late_second the LGOOD of the second comes after its resend, which is copied and released.
  task automatic stale_copy_after_far_retry(bit late_second);
    octets_t first;
    octets_t second;
    octets_t burst;
    string when;
    when = late_second ? "stale copy after the far end's retry, second acknowledged late"
                       : "stale copy after the far end's retry";
    configure(REG_REPLAY, 3 << 24 | 400);
    acknowledge_all(0);
    first = traffic.header_packet(0, 1);
    second = traffic.header_packet(0, 1);
    burst = first;
    append(burst, second);
    u_west.send(0, burst);
    drain();
    u_switch.send(0, traffic.link(LBAD));
    u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(first))));
    if (!late_second)
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
    drain();
    burst = traffic.link(LRTY);
    append(burst, packet_builder::delayed(first));
    append(burst, packet_builder::delayed(second));
    u_west.send(0, burst);
    drain();
    if (adapter_model::live_copies(1, 0) != (late_second ? 1 : 0))
      bench_error($sformatf("%s: the model holds %0d copies", when, adapter_model::live_copies(1, 0)));
    if (late_second) begin
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
      drain();
    end
    cycles(3 * (400 + REPLAY_SLACK));
    check_counters(when, 1);
    acknowledge_all(1);
  endtask

  // An LGOOD from east that finds the port's downstream list empty releases nothing and is not counted.
  task automatic lgood_on_empty_list();
    octets_t header;
    for (int port = 0; port < 2; port++) begin
      header = traffic.header_packet(port, 1);
      u_west.send(port, header);
      drain();
      u_switch.send(port, traffic.link(lgood(packet_builder::hp_hsn(header))));
      drain();
    end
    check_counters("LGOOD from east on an empty list", 1);
  endtask

  task automatic oldest_replayed_first();
    octets_t burst;
    align_down_hsn();
    configure(REG_REPLAY, 1 << 24 | 300);
    adapter_model::replay_check_enabled = 1;
    acknowledge_all(0);
    u_switch.ack_replays = 1;
    burst = traffic.header_packet(0, 1);
    append(burst, traffic.header_packet(0, 1));
    u_west.send(0, burst);
    wait_replays(adapter_model::down_replays_seen + 2, 4 * (300 + REPLAY_SLACK));
    drain();
    cycles(100);
    check_counters("oldest copy replayed first", 1);
    u_switch.ack_replays = 0;
    adapter_model::replay_check_enabled = 0;
    acknowledge_all(1);
  endtask

  // Port 1 cycles the allocation pointer round the store while port 0 keeps one slot.
  task automatic slot_after_wrap();
    octets_t p;
    int sent;
    int seen_before;
    align_down_hsn();
    configure(REG_REPLAY, 32'h03FF_FFFF);
    acknowledge_all(1);
    p = traffic.header_packet(0, 1);
    u_switch.withheld.push_back(traffic.tag_of(p));
    u_west.send(0, p);
    sent = 0;
    while (sent < 255) begin
      if (adapter_model::live_copies(1, 1) < 3 && u_west.queued() == 0) begin
        u_west.send(1, traffic.header_packet(1, 1));
        sent++;
      end
      @(negedge clk);
    end
    p = traffic.header_packet(0, 1);
    u_switch.withheld.push_back(traffic.tag_of(p));
    u_west.send(0, p);
    drain();
    check_counters("slots after the pointer wraps", 1);
    u_switch.ack_replays = 1;
    seen_before = adapter_model::down_replays_seen;
    configure(REG_REPLAY, 3 << 24 | 300);
    adapter_model::restart_timers(cycle);
    adapter_model::replay_check_enabled = 1;
    wait_replays(seen_before + 2, 4 * (300 + REPLAY_SLACK));
    drain();
    cycles(100);
    check_counters("both copies replayed once", 1);
    u_switch.ack_replays = 0;
    adapter_model::replay_check_enabled = 0;
  endtask

  // An upstream copy whose LGOOD_n the host holds back is never sent again. It is released and counted at its
  // timeout, and the late LGOOD_n, which then matches no copy, is counted too.
  task automatic upstream_never_replayed();
    octets_t p;
    configure(REG_REPLAY, 3 << 24 | 300);
    p = traffic.header_packet(0, 0);
    u_west.withheld.push_back(traffic.tag_of(p));
    u_switch.send(0, p);
    drain();
    cycles(4 * 300 + 200);
    u_west.send(0, traffic.link(lgood(packet_builder::hp_hsn(p))));
    drain();
    check_counters("upstream copy released at its timeout", 1);

    // A list filled with copies that the host never acknowledges empties at the timeout, so the next header
    // packet gets a copy and its LGOOD_n matches it.
    for (int i = 0; i < 4; i++) begin
      p = traffic.header_packet(0, 0);
      u_west.withheld.push_back(traffic.tag_of(p));
      u_switch.send(0, p);
    end
    drain();
    cycles(300 + 100);
    u_switch.send(0, traffic.header_packet(0, 0));
    drain();
    cycles(50);
    check_counters("upstream list emptied at the timeout", 1);
  endtask

  // The replay waits at the merge point behind a long packet while the LRTY or LGOOD_n that releases it arrives.
  task automatic cancel_at_merge(bit by_lrty, int offset);
    octets_t p;
    octets_t burst;
    longint due;
    align_down_hsn();
    acknowledge_all(0);
    p = traffic.header_packet(0, 1);
    u_west.send(0, p);
    drain();
    due = adapter_model::burst_first_take[u_west.next_burst_id - 1] + 300;
    wait_for(due - 70 + offset);
    burst = traffic.transfer(1, 1, 1024);
    u_west.send(1, burst);
    if (by_lrty) begin
      burst = traffic.link(LRTY);
      append(burst, p);
      u_west.send(0, burst);
    end
    else begin
      wait_for(due + offset / 2);
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(p))));
    end
    drain();
    acknowledge_all(1);
    if (by_lrty)
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(p))));
    drain();
    cycles(400);
  endtask

  task automatic release_at_limit(bit by_lrty, int offset);
    octets_t first;
    octets_t second;
    octets_t burst;
    int seen_before;
    int unsigned errors_after;
    longint third;
    align_down_hsn();
    acknowledge_all(0);
    ring_write(REG_STORE_ERRORS, 0);
    first = traffic.header_packet(0, 1);
    second = traffic.header_packet(0, 1);
    burst = first;
    append(burst, second);
    seen_before = adapter_model::down_replays_seen;
    u_west.send(0, burst);
    wait_replays(seen_before + 2, 3 * (120 + REPLAY_SLACK));
    third = cycle + 120 - 8;
    if (by_lrty) begin
      wait_for(third + offset - 3);
      burst = traffic.link(LRTY);
      append(burst, first);
      append(burst, second);
      u_west.send(0, burst);
      drain();
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(first))));
    end
    else begin
      wait_for(third + offset - 4);
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(first))));
      wait_replays(seen_before + 3, 200);
    end
    u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
    drain();
    cycles(50);
    ring_read(REG_STORE_ERRORS, errors_after);
    if (!(errors_after == 0 || errors_after == (by_lrty ? 1 : 2)))
      bench_error($sformatf("%s %0d cycles from the third timeout left STORE_ERRORS at %0d", by_lrty ? "LRTY" : "LGOOD",
                            offset, errors_after));
    if (adapter_model::down_list[0].size() != 0)
      bench_error("copies of port 0 are still held after every acknowledgment");
    clear_counter(REG_STORE_ERRORS);
  endtask

  // +phase=NAME runs one group of this test alone, and so does a run named after the group.
  task automatic test_errors(string only = "");
    string phase;
    if (!$value$plusargs("phase=%s", phase))
      phase = "all";
    if (only != "")
      phase = only;
    acknowledge_all(1);
    u_switch.answer_lgo = 1;
    cycles(20);
    if (phase == "all" || phase == "crc") begin
      $display("cycle %0d: CRC errors", cycle);
      errors_crc();
    end
    if (phase == "all" || phase == "hec") begin
      $display("cycle %0d: HEC errors", cycle);
      errors_hec();
    end
    if (phase == "all" || phase == "dropped") begin
      $display("cycle %0d: dropped packets and words", cycle);
      errors_dropped();
    end
    if (phase == "all" || phase == "framing") begin
      $display("cycle %0d: framing errors", cycle);
      errors_framing();
    end
    if (phase == "all" || phase == "replay") begin
      $display("cycle %0d: replays", cycle);
      errors_replay();
    end
    if (phase == "all" || phase == "list") begin
      $display("cycle %0d: full list", cycle);
      errors_store_full();
    end
    if (phase == "all" || phase == "protocol") begin
      $display("cycle %0d: protocol counterexamples", cycle);
      keepalive_across();
      gap_at_receiver();
      resend_after_lbad();
      stale_copy_after_retry();
      stale_copy_after_far_retry(0);
      stale_copy_after_far_retry(1);
      lgood_on_empty_list();
      oldest_replayed_first();
      upstream_never_replayed();
    end
    if (phase == "all" || phase == "cancel") begin
      $display("cycle %0d: cancel at the merge point", cycle);
      configure(REG_REPLAY, 3 << 24 | 300);
      for (int offset = 0; offset <= 60; offset += 12) begin
        cancel_at_merge(1, offset);
        cancel_at_merge(0, offset);
      end
      check_counters("cancel at the merge point");
    end
    if (phase == "all" || phase == "limit") begin
      $display("cycle %0d: release at the limit", cycle);
      configure(REG_REPLAY, 2 << 24 | 120);
      for (int offset = -9; offset <= 9; offset += 3) begin
        release_at_limit(0, offset);
        release_at_limit(1, offset);
      end
      configure(REG_REPLAY, REPLAY_RESET);
    end
    if (phase == "all" || phase == "slots") begin
      $display("cycle %0d: slots after the pointer wraps", cycle);
      slot_after_wrap();
    end
    if (phase == "all" || phase == "crc_values") begin
      $display("cycle %0d: USB 3.2 CRC values", cycle);
      test_crc_values();
    end
    if (phase == "all" || phase == "cut_link_command") begin
      $display("cycle %0d: link commands cut by a new burst", cycle);
      test_cut_link_command();
    end
    if (phase == "all" || phase == "short_keep_header") begin
      $display("cycle %0d: header packets whose keep ends inside them", cycle);
      test_short_keep_header();
    end
  endtask

  // TYPED PACKETS AT THE PORTS
  // These groups compare the ports with bytes typed in here rather than with the bench's own CRC functions. Each
  // starts from a core reset, so that HSN 0 is next in both directions wherever the group runs.
  task automatic fresh_core();
    drain();
    core_reset(6);
    traffic.restart_sequences();
    wait (!quiet);
    cycles(16);
    wait_ring_ready(3);
    u_west.log_clear();
    u_switch.log_clear();
  endtask

  function automatic logic [127:0] word_of(octets_t bytes);
    logic [127:0] word;
    word = '0;
    foreach (bytes[i])
      word[8*i +: 8] = bytes[i];
    return word;
  endfunction

  function automatic longint west_seen(bit port, octets_t bytes);
    for (int i = 0; i < u_west.logged[port].size(); i++)
      if (u_west.logged[port][i] == bytes)
        return u_west.logged_at[port][i];
    return -1;
  endfunction

  function automatic longint east_seen(octets_t bytes);
    foreach (u_switch.logged[i])
      if (u_switch.logged[i] == bytes)
        return u_switch.logged_at[i];
    return -1;
  endfunction

  task automatic wait_west(bit port, octets_t bytes, int limit, string what, output longint seen);
    longint start;
    start = cycle;
    seen = west_seen(port, bytes);
    while (seen < 0 && cycle - start < limit) begin
      @(negedge clk);
      seen = west_seen(port, bytes);
    end
    if (seen < 0)
      bench_error($sformatf("%s: west_tx port %0d did not carry %s within %0d cycles", what, port,
                            packet_builder::hex_text(bytes, 40), limit));
  endtask

  task automatic wait_east(octets_t bytes, int limit, string what, output longint seen);
    longint start;
    start = cycle;
    seen = east_seen(bytes);
    while (seen < 0 && cycle - start < limit) begin
      @(negedge clk);
      seen = east_seen(bytes);
    end
    if (seen < 0)
      bench_error($sformatf("%s: east_tx did not carry %s within %0d cycles", what, packet_builder::hex_text(bytes, 40),
                            limit));
  endtask

  // USB 3.2 CRC VALUES
  task automatic crc_helpers_typed();
    logic [10:0] bodies[$];
    logic [15:0] words[$];
    octets_t counting;
    octets_t digits;
    bodies = {lgood(0), LRTY, lgo(1), LAU, LXU, LUP, LPMA, LBAD};
    words = {16'h1000, 16'h3900, 16'hBA01, 16'hF280, 16'h6B00, 16'hB400, 16'hDB80, 16'h8980};
    foreach (bodies[i])
      if (packet_builder::link_word(bodies[i]) != words[i])
        bench_error($sformatf("the bench makes link command word %04h for body %03h, USB 3.2 gives %04h",
                              packet_builder::link_word(bodies[i]), bodies[i], words[i]));
    counting = {8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B};
    if (packet_builder::crc16(counting, 0, 12) != 16'hC8E0)
      bench_error($sformatf("the bench gives CRC-16 field %04h for header bytes 00 to 0B, USB 3.2 gives C8E0",
                            packet_builder::crc16(counting, 0, 12)));
    digits = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (packet_builder::crc32(digits, 0, 9) != 32'hCBF4_3926)
      bench_error($sformatf("the bench gives CRC-32 field %08h for 123456789, USB 3.2 gives CBF43926",
                            packet_builder::crc32(digits, 0, 9)));
  endtask

  task automatic test_crc_values();
    octets_t lgo_u1;
    octets_t lxu;
    octets_t lup;
    octets_t lau;
    octets_t lpma;
    octets_t lrty;
    octets_t lgood_0;
    octets_t lgood_1;
    octets_t lgood_2;
    octets_t header;
    octets_t header_next;
    octets_t dph_down;
    octets_t dph_up;
    octets_t dpp;
    octets_t burst;
    longint taken;
    longint seen;
    crc_helpers_typed();
    fresh_core();
    acknowledge_all(0);
    u_west.logging = 1;
    u_switch.logging = 1;
    // The far end leaves the forwarded LGO_U1 unanswered, so that any LAU or LXU on west_tx is the adapter's own.
    u_switch.answer_lgo = 0;
    lgo_u1 = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h01, 8'hBA, 8'h01, 8'hBA};
    lxu = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h00, 8'h6B, 8'h00, 8'h6B};
    lup = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h00, 8'hB4, 8'h00, 8'hB4};
    lau = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h80, 8'hF2, 8'h80, 8'hF2};
    lpma = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h80, 8'hDB, 8'h80, 8'hDB};
    lrty = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h00, 8'h39, 8'h00, 8'h39};
    lgood_0 = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h00, 8'h10, 8'h00, 8'h10};
    lgood_1 = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h01, 8'hE8, 8'h01, 8'hE8};
    lgood_2 = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h02, 8'hA8, 8'h02, 8'hA8};
    header = {8'hFB, 8'hFB, 8'hFB, 8'hF7, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
              8'h0A, 8'h0B, 8'hE0, 8'hC8, 8'h00, 8'h10};
    header_next = {8'hFB, 8'hFB, 8'hFB, 8'hF7, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
                   8'h0A, 8'h0B, 8'hE0, 8'hC8, 8'h01, 8'hE8};
    dph_down = {8'hFB, 8'hFB, 8'hFB, 8'hF7, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h09, 8'h00, 8'h00, 8'h00,
                8'h00, 8'h00, 8'h49, 8'h8F, 8'h01, 8'hE8};
    dph_up = {8'hFB, 8'hFB, 8'hFB, 8'hF7, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h09, 8'h00, 8'h00, 8'h00,
              8'h00, 8'h00, 8'h49, 8'h8F, 8'h02, 8'hA8};
    dpp = {8'h5C, 8'h5C, 8'h5C, 8'hF7, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 8'h26,
           8'h39, 8'hF4, 8'hCB, 8'hFD, 8'hFD, 8'hFD, 8'hF7};

    // LGO_U1 answered with LXU
    u_west.send(1, lgo_u1);
    while (u_west.queued() > 0)
      @(negedge clk);
    taken = adapter_model::burst_first_take[u_west.next_burst_id - 1];
    wait_west(1, lxu, ANSWER_CYCLES + 20, "USB 3.2 LGO_U1", seen);
    if (seen >= 0 && seen - taken > ANSWER_CYCLES)
      bench_error($sformatf("USB 3.2 LGO_U1: LXU on west_tx %0d cycles after the LGO_U1 was taken", seen - taken));
    wait_east({8'h09, 8'h10, 8'h04, 8'hE1, 8'h01, 8'hBA, 8'h01, 8'hBA}, 100, "USB 3.2 LGO_U1", seen);
    drain();
    ring_expect(REG_DOWN_CRC5, 0, "USB 3.2 LGO_U1");

    // LGO_U1 answered with LAU where the policy accepts U1
    configure(REG_LP_POLICY, 32'h0000_0010);
    u_west.send(1, lgo_u1);
    wait_west(1, lau, ANSWER_CYCLES + 20, "USB 3.2 LGO_U1 accepted", seen);
    drain();
    configure(REG_LP_POLICY, 0);

    // LGO_U1 from east, which the host accepts, so that the adapter sends LPMA
    u_west.answer_lgo = 1;
    u_switch.send(0, lgo_u1);
    wait_west(0, lgo_u1, 100, "USB 3.2 LGO_U1 from east", seen);
    wait_west(0, lpma, 200, "LPMA after the host's LAU", seen);
    drain();
    u_west.answer_lgo = 2;

    // keepalives
    wait_west(0, lup, adapter_model::keepalive + 300, "keepalive", seen);
    wait_west(1, lup, adapter_model::keepalive + 300, "keepalive", seen);

    // header packet from west, copied and replayed once
    configure(REG_REPLAY, 3 << 24 | 300);
    u_west.send(0, header);
    wait_east({8'h08, 8'h20, 8'h10, 8'hCE, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
               8'h0A, 8'h0B, 8'hE0, 8'hC8, 8'h00, 8'h10}, 100, "USB 3.2 header packet from west", seen);
    wait_east({8'h08, 8'h20, 8'h10, 8'hCE, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
               8'h0A, 8'h0B, 8'hE0, 8'hC8, 8'h00, 8'h42}, 300 + REPLAY_SLACK, "replay of its copy", seen);
    u_switch.send(0, lgood_0);
    drain();
    ring_expect(REG_DOWN_CRC16, 0, "USB 3.2 header packet from west");
    ring_expect(REG_DOWN_CRC5, 0, "USB 3.2 header packet from west");
    configure(REG_REPLAY, REPLAY_RESET);

    // the same from east, then HSN 1, each released by the host's LGOOD_n
    u_switch.send(0, header);
    u_switch.send(0, header_next);
    wait_west(0, header, 200, "USB 3.2 header packet from east", seen);
    wait_west(0, header_next, 200, "USB 3.2 header packet from east with HSN 1", seen);
    drain();
    u_west.send(0, lgood_0);
    u_west.send(0, lgood_1);
    drain();
    ring_expect(REG_UP_CRC16, 0, "USB 3.2 header packets from east");
    ring_expect(REG_UP_CRC5, 0, "USB 3.2 header packets from east");
    ring_expect(REG_UP_DROPPED, 0, "USB 3.2 header packets from east");

    // 123456789 each way
    burst = dph_down;
    append(burst, dpp);
    u_west.send(0, burst);
    wait_east({8'h08, 8'h70, 8'h0D, 8'h6D, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 8'h26,
               8'h39, 8'hF4, 8'hCB, 8'h00, 8'h00, 8'h00}, 100, "USB 3.2 DPP from west", seen);
    u_switch.send(0, lgood_1);
    burst = dph_up;
    append(burst, dpp);
    u_switch.send(0, burst);
    wait_west(0, dpp, 200, "USB 3.2 DPP from east", seen);
    u_west.send(0, lgood_2);
    drain();

    // LRTY alone, with every copy released
    u_west.send(0, packet_builder::link_command(LBAD));
    wait_west(0, lrty, 200, "LRTY for the host's LBAD", seen);
    drain();
    ring_expect(REG_DOWN_CRC32, 0, "USB 3.2 DPP from west");
    ring_expect(REG_UP_CRC32, 0, "USB 3.2 DPP from east");
    ring_expect(REG_REPLAYS, 1, "USB 3.2 CRC values");
    ring_expect(REG_STORE_ERRORS, 0, "USB 3.2 CRC values");
    check_counters("USB 3.2 CRC values", 1);
    u_west.logging = 0;
    u_switch.logging = 0;
    u_switch.answer_lgo = 1;
    acknowledge_all(1);
  endtask

  // LINK COMMAND CUT BY A NEW BURST
  // A burst of three words without eop ends cut bytes into an LCRD_D, behind a DPH and its DPP, and a one-word burst
  // with an LCRD_C follows at once. Cut 3 leaves the LCSTART incomplete, which sends nothing. From cut 4 on, the link
  // command goes east between the chunk and the LCRD_C with zero bytes in place of those missing. A burst that ends
  // with eop at the same byte gives the same.
  task automatic cut_link_case(int cut, bit eop);
    octets_t command;
    octets_t digits;
    octets_t burst;
    octets_t lcrd_c;
    octets_t tunneled_lcrd;
    octets_t expected;
    string what;
    int length;
    what = $sformatf("link command cut %0d bytes in by %s", cut, eop ? "eop" : "a new burst");
    command = {8'hFE, 8'hFE, 8'hFE, 8'hF7, 8'h83, 8'hE0, 8'h83, 8'hE0};
    digits = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39, 8'h41, 8'h42, 8'h43, 8'h44};
    case (cut)
      4: expected = {8'h08, 8'h10, 8'h04, 8'hEA, 8'h00, 8'h00, 8'h00, 8'h00};
      5: expected = {8'h08, 8'h10, 8'h04, 8'hEA, 8'h83, 8'h00, 8'h00, 8'h00};
      6: expected = {8'h08, 8'h10, 8'h04, 8'hEA, 8'h83, 8'hE0, 8'h00, 8'h00};
      7: expected = {8'h08, 8'h10, 8'h04, 8'hEA, 8'h83, 8'hE0, 8'h83, 8'h00};
      default: expected = {};
    endcase
    length = 16 - cut;
    u_switch.log_clear();
    burst = traffic.header_packet(0, 1, TYPE_DPH, length);
    append(burst, packet_builder::dpp_packet(packet_builder::slice(digits, 0, length)));
    append(burst, packet_builder::slice(command, 0, cut));
    if (eop)
      u_west.send(0, burst);
    else
      u_west.send_unframed(0, burst, 1, 0);
    lcrd_c = packet_builder::link_command(lcrd(2));
    u_west.send(0, lcrd_c);
    tunneled_lcrd = {8'h08, 8'h10, 8'h04, 8'hEA, packet_builder::slice(lcrd_c, 4, 4)};
    drain();

    if (u_switch.logged.size() != (expected.size() > 0 ? 4 : 3))
      bench_error($sformatf("%s: east_tx carried %0d packets, expected %0d", what, u_switch.logged.size(),
                            expected.size() > 0 ? 4 : 3));
    else if (expected.size() > 0 && u_switch.logged[2] != expected)
      bench_error($sformatf("%s: east_tx carried %s after the chunk, expected %s", what,
                            packet_builder::hex_text(u_switch.logged[2]), packet_builder::hex_text(expected)));
    else if (u_switch.logged[u_switch.logged.size() - 1] != tunneled_lcrd)
      bench_error($sformatf("%s: east_tx ended with %s, expected the LCRD_C", what,
                            packet_builder::hex_text(u_switch.logged[u_switch.logged.size() - 1])));
    ring_expect(REG_DOWN_FRAMING, 1, what);
    clear_counter(REG_DOWN_FRAMING);
  endtask

  task automatic test_cut_link_command();
    fresh_core();
    u_switch.logging = 1;
    for (int cut = 3; cut <= 7; cut++) begin
      cut_link_case(cut, 0);
      cut_link_case(cut, 1);
    end
    ring_expect(REG_DOWN_CRC5, 0, "link commands cut by a new burst or eop");
    check_counters("link commands cut by a new burst or eop");
    u_switch.logging = 0;
  endtask

  // HEADER PACKET WHOSE KEEP ENDS INSIDE IT
  // Word A holds the tunneled header and header bytes 0 to 3 with keep 0011, and nonzero bytes in lanes 2 and 3.
  // Word B holds the CRC-16 and link control word (HSN 0), then a tunneled LCRD, with keep 0111. The adapter must
  // take lanes 2 and 3 of word A as zero bytes. With a CRC-16 right for those zeros the packet is good, is copied and
  // moves the receive filter on. With the CRC-16 of the bytes in the lanes instead, it is counted and not copied.
  // The host's LBAD shows the copy, since the LRTY is followed by its resend or by nothing.
  task automatic short_keep_case(bit true_bytes);
    octets_t forwarded_header;
    octets_t lane_header;
    octets_t word_a;
    octets_t word_b;
    octets_t forwarded;
    octets_t next;
    octets_t link;
    octets_t resend;
    logic [15:0] crc;
    logic [15:0] control;
    longint seen;
    int logged;
    string what;
    what = true_bytes ? "keep ending inside a header packet, CRC-16 of the unkept bytes"
                      : "keep ending inside a header packet, CRC-16 of zero bytes";
    fresh_core();
    acknowledge_all(0);
    u_west.logging = 1;
    forwarded_header = {8'h00, 8'h01, 8'h02, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    lane_header = {8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B};
    if (true_bytes)
      crc = packet_builder::crc16(lane_header, 0, 12);
    else
      crc = packet_builder::crc16(forwarded_header, 0, 12);
    control = packet_builder::link_word(11'h000);
    link = traffic.tunneled_link(adapter_model::hopid(0), lcrd(0));
    word_a = {8'h08, 8'h20, 8'h10, 8'hCE, lane_header};
    word_b = {crc[7:0], crc[15:8], control[7:0], control[15:8], link, 8'hA5, 8'hA5, 8'hA5, 8'hA5};
    u_switch.send_word(word_of(word_a), 4'b0011, 4'b0001);
    u_switch.send_word(word_of(word_b), 4'b0111, 4'b0010);
    forwarded = {8'hFB, 8'hFB, 8'hFB, 8'hF7, forwarded_header, crc[7:0], crc[15:8], control[7:0], control[15:8]};
    wait_west(0, forwarded, 200, what, seen);
    drain();
    ring_expect(REG_UP_CRC16, true_bytes ? 1 : 0, what);

    logged = u_west.logged[0].size();
    u_west.send(0, packet_builder::link_command(LBAD));
    drain();
    cycles(50);
    for (int i = logged; i < u_west.logged[0].size(); i++) begin
      resend = u_west.logged[0][i];
      if (packet_builder::packet_kind(resend, 0) == KIND_HP
          && (true_bytes || resend != packet_builder::delayed(forwarded)))
        bench_error($sformatf("%s: the host's LBAD brought the resend %s", what,
                              packet_builder::hex_text(resend, 40)));
    end
    if (!true_bytes && west_seen(0, packet_builder::delayed(forwarded)) < 0)
      bench_error($sformatf("%s: the host's LBAD brought no resend of the forwarded packet", what));
    if (!true_bytes) begin
      u_west.send(0, packet_builder::link_command(lgood(0)));
      drain();
    end

    // HSN 1 passes the receive filter only where the packet moved it on
    next = packet_builder::hp_packet(forwarded_header, 1, 8'h00);
    u_switch.send(0, next);
    drain();
    if (!true_bytes && west_seen(0, next) < 0)
      bench_error($sformatf("%s: the header packet with HSN 1 did not reach west_tx", what));
    if (!true_bytes) begin
      u_west.send(0, packet_builder::link_command(lgood(1)));
      drain();
    end
    ring_expect(REG_UP_DROPPED, true_bytes ? 1 : 0, what);
    ring_expect(REG_STORE_ERRORS, 0, what);
    check_counters(what, 1);
    u_west.logging = 0;
    acknowledge_all(1);
  endtask

  task automatic test_short_keep_header();
    short_keep_case(0);
    short_keep_case(1);
  endtask

  // LOCAL RETRY TOWARD THE HOST
  // The host is a USB3 receiver here and the far end a USB3 sender with four header packets in flight a port, as
  // the host's credits allow. The host's LBAD gets the adapter's own LRTY and resends, and the far end's answer to
  // the forwarded LBAD is dropped but for packets that the host still lacks.
  localparam int RETRY_TIMEOUT = 60000;
  localparam int FAR_DELAY = 120;          // a tunnel round trip to a device behind the far router
  localparam real OTHER_PORT_SHARE = 0.1;

  bit retry_run = 0;
  bit retry_combined = 0;
  longint lbads_before[2] = '{default: 0};
  longint far_resends_before = 0;
  longint retry_cycles[2] = '{default: 0};
  longint retry_other_words[2] = '{default: 0};
  longint retry_last_other[2] = '{default: 0};

  // The adapter copies a downstream header packet only within four past the port's last acknowledged HSN, as a
  // sender that keeps its credits does. A run whose copies ended at a limit or an LRTY takes its next HSN from there.
  function automatic void align_down_hsn();
    for (int p = 0; p < 2; p++)
      traffic.down_hsn[p] = (adapter_model::down_acknowledged[p] + 1 + adapter_model::live_copies(1, p)) % 8;
  endfunction

  task automatic retry_setup(bit far_answers);
    configure(REG_REPLAY, 3 << 24 | RETRY_TIMEOUT);
    u_switch.ack_headers = 1;
    u_west.ack_headers = 0;
    u_west.receiver = 1;
    u_switch.track_headers = 1;
    u_switch.answer_lbad = far_answers;
    u_switch.far_delay = FAR_DELAY;
    u_switch.unacknowledged[0].delete();
    u_switch.unacknowledged[1].delete();
    lbads_before = u_west.lbads_sent;
    far_resends_before = u_switch.far_resends;
    u_west.rx_hsn = traffic.up_hsn;
    cycles(20);
  endtask

  // Counts the other port's words on west_tx while a port's retry runs.
  function automatic void watch_retries();
    for (int p = 0; p < 2; p++) begin
      if (adapter_model::retry_active(p)) begin
        retry_cycles[p]++;
        retry_other_words[p] += u_west.tx_port_words[!p] - retry_last_other[p];
      end
      retry_last_other[p] = u_west.tx_port_words[!p];
    end
  endfunction

  task automatic retry_drain(int limit = 20000);
    longint start;
    start = cycle;
    while (busy() && cycle - start < limit) begin
      watch_retries();
      @(negedge clk);
    end
    drain(limit);
  endtask

  // Every header packet that the far end sent, resends aside, reached the host's receiver once and in order.
  task automatic check_delivery(string when);
    int count;
    for (int p = 0; p < 2; p++) begin
      count = u_west.accepted_tags[p].size();
      if (count != u_switch.sent_tags[p].size())
        bench_error($sformatf("%s: the host took %0d header packets of port %0d, the far end sent %0d", when, count,
                              p, u_switch.sent_tags[p].size()));
      for (int i = 0; i < count && i < u_switch.sent_tags[p].size(); i++)
        if (u_west.accepted_tags[p][i] != u_switch.sent_tags[p][i]) begin
          bench_error($sformatf("%s: header packet %0d of port %0d taken by the host has tag %08h, sent %08h", when,
                                i, p, u_west.accepted_tags[p][i], u_switch.sent_tags[p][i]));
          break;
        end
      if (u_west.lbads_sent[p] != u_west.lrtys_seen[p])
        bench_error($sformatf("%s: the host sent %0d LBAD on port %0d and got %0d LRTY", when, u_west.lbads_sent[p], p,
                              u_west.lrtys_seen[p]));
      $display("%s: port %0d delivered %0d header packets, %0d LBAD, %0d LRTY", when, p, count, u_west.lbads_sent[p],
               u_west.lrtys_seen[p]);
    end
  endtask

  // The runs also go one after the other in test=retry, which prints the figures once at its end.
  task automatic retry_figures(bit last = 0);
    if (retry_combined && !last)
      return;
    $display("FIGURE retries %0d", adapter_model::retries_seen);
    $display("FIGURE resends %0d", adapter_model::resends_seen);
    $display("FIGURE lrty_cycles %0d", adapter_model::max_lrty_cycles);
    $display("FIGURE far_resends %0d", u_switch.far_resends);
  endtask

  function automatic void require_retries(bit port, int least, string when);
    if (u_west.lbads_sent[port] - lbads_before[port] < least)
      bench_error($sformatf("%s: only %0d LBAD on port %0d", when, u_west.lbads_sent[port] - lbads_before[port],
                            port));
  endfunction

  // Upstream header packets and DPPs on one port, with the host's link damaging some, while the other port streams
  // bulk both ways.
  task automatic stream_with_retries(bit port, int span);
    longint phase_end;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_switch.queued(port) < 12)
        switch_mixed(port);
      if (u_switch.queued(!port) < 16)
        switch_bulk(!port);
      if (u_west.queued() < 3)
        west_bulk(!port);
      watch_retries();
      @(negedge clk);
    end
  endtask

  task automatic test_retry_streams();
    real share;
    retry_setup(1);
    for (int port = 0; port < 2; port++) begin
      u_west.hit_spacing[port] = 8;
      stream_with_retries(port, 6000);
      u_west.hit_spacing[port] = 0;
      retry_drain();
      require_retries(port, 5, "retries beside a stream");
      share = retry_cycles[port] == 0 ? 0.0 : real'(retry_other_words[port]) / real'(retry_cycles[port]);
      if (share < OTHER_PORT_SHARE)
        bench_error($sformatf("port %0d sent %.2f words a cycle while port %0d's retries ran", !port, share, port));
      $display("FIGURE other_port_words_per_cycle_%0d %.2f", port, share);
    end
    check_delivery("retries beside a stream");
    retry_figures();
    check_counters("after retries beside a stream", 1);
  endtask

  // The far end alternates the ports a tunneled packet at a time and west_tx_ready drops, so some copies still wait
  // in the upstream buffer when a retry starts. Some resends are damaged too, which restarts the retry.
  task automatic test_retry_interleave();
    longint phase_end;
    retry_setup(1);
    u_switch.interleave = 1;
    u_west.drop_percent = 10;
    u_west.drop_max = 3;
    u_west.hit_resend_percent = 8;
    for (int round = 0; round < 3; round++) begin
      u_west.hit_spacing[0] = round != 1 ? 12 : 0;
      u_west.hit_spacing[1] = round != 0 ? 12 : 0;
      phase_end = cycle + 5000;
      while (cycle < phase_end) begin
        if (u_switch.queued(0) < 10)
          switch_mixed(0);
        if (u_switch.queued(1) < 10)
          switch_mixed(1);
        if (u_west.queued() < 2 && chance(5))
          west_mixed(random_range(0, 1), 0);
        watch_retries();
        @(negedge clk);
      end
    end
    u_west.hit_spacing = '{0, 0};
    u_west.hit_resend_percent = 0;
    retry_drain();
    u_west.drop_percent = 0;
    require_retries(0, 5, "retries in interleaved traffic");
    require_retries(1, 5, "retries in interleaved traffic");
    check_delivery("retries in interleaved traffic");
    retry_figures();
    // The host's random bursts downstream hold more than four header packets at times, so STORE_ERRORS and REPLAYS
    // depend on when the far end's LGOOD_n come, and they are left out here.
    check_counters("after retries in interleaved traffic");
  endtask

  // The host's LBAD for a DPH arrives while the rest of its DPP is still to come, interleaved with the other port's
  // packets, and an LBAD of the other port follows while the DPP is still open. The first retry waits for the end of
  // the DPP and the second for the first.
  task automatic crossed_lbads(bit port, int other_hit, bit own_hit);
    octets_t dph;
    octets_t header;
    dph = traffic.header_packet(port, 0, TYPE_DPH, 1024);
    if (own_hit)
      u_west.hit_tags.push_back(traffic.tag_of(dph));
    u_switch.send(port, dph, 0);
    u_switch.send(port, packet_builder::dpp_packet(packet_builder::random_payload(1024)));
    for (int i = 0; i < 4; i++) begin
      header = traffic.header_packet(!port, 0);
      if (i == other_hit)
        u_west.hit_tags.push_back(traffic.tag_of(header));
      u_switch.send(!port, header);
    end
    for (int i = 0; i < 6; i++)
      u_switch.send(!port, traffic.credit_link());
    retry_drain();
  endtask

  task automatic test_retry_crossed();
    retry_setup(1);
    u_switch.interleave = 1;
    for (int port = 0; port < 2; port++)
      for (int other_hit = -1; other_hit < 4; other_hit++) begin
        crossed_lbads(port, other_hit, 1);
        crossed_lbads(port, other_hit, 0);
      end
    check_delivery("crossed LBADs");
    retry_figures();
    check_counters("after crossed LBADs", 1);
  endtask

  // Four header packets reach the host before the LBAD for the first, so the port's list of four is full and every
  // copy has passed west_tx. They go back to back, and a fifth waits at the far end for the host's credit.
  task automatic full_list(bit port, int dph_at, int resend_hit, bit other_streams);
    octets_t packets[$];
    int lrty_before;
    int expected[$];
    longint phase_end;
    for (int i = 0; i < 5; i++)
      packets.push_back(i == dph_at ? traffic.header_packet(port, 0, TYPE_DPH, 300) : traffic.header_packet(port, 0));
    u_west.hit_tags.push_back(traffic.tag_of(packets[0]));
    if (resend_hit >= 0)
      u_west.hit_resend_tags.push_back(traffic.tag_of(packets[resend_hit]));
    lrty_before = adapter_model::resend_counts[port].size();
    foreach (packets[i]) begin
      u_switch.send(port, packets[i], i == 4 || i == 3 && dph_at != 3);
      if (i == dph_at)
        u_switch.send(port, packet_builder::dpp_packet(packet_builder::random_payload(300)), i == 3);
    end
    phase_end = cycle + 600;
    while (other_streams && cycle < phase_end) begin
      if (u_switch.queued(!port) < 16)
        switch_bulk(!port);
      @(negedge clk);
    end
    retry_drain();
    expected = {4};
    if (resend_hit >= 0)
      expected.push_back(4 - resend_hit);
    if (adapter_model::resend_counts[port].size() - lrty_before != expected.size())
      bench_error($sformatf("full list on port %0d: %0d LRTY, expected %0d", port,
                            adapter_model::resend_counts[port].size() - lrty_before, expected.size()));
    else
      foreach (expected[i])
        if (adapter_model::resend_counts[port][lrty_before + i] != expected[i])
          bench_error($sformatf("full list on port %0d: LRTY %0d had %0d resends due, expected %0d", port, i,
                                adapter_model::resend_counts[port][lrty_before + i], expected[i]));
  endtask

  task automatic test_retry_full_list();
    retry_setup(1);
    u_west.lbad_delay = 80;
    for (int port = 0; port < 2; port++) begin
      full_list(port, -1, -1, 0);
      full_list(port, 2, -1, 0);
      full_list(port, 3, 0, 1);
      full_list(port, 1, 2, 1);
    end
    check_delivery("full lists");
    retry_figures();
    check_counters("after full lists", 1);
  endtask

  // A core reset ends every retry, and an LBAD taken in the first cycle after it gets an LRTY alone. The far end
  // starts again 40 cycles after the reset, so that the list is still empty when the retry starts, and the traffic
  // of both ports then flows.
  task automatic test_retry_after_reset();
    int lengths[$];
    int lrty_before[2];
    longint phase_end;
    lengths = {4, 6, 11, 5};
    retry_setup(1);
    foreach (lengths[i]) begin
      u_west.hit_spacing = '{25, 25};
      phase_end = cycle + random_range(500, 1200);
      while (cycle < phase_end || (i == 2 && !adapter_model::retry_active(0) && !adapter_model::retry_active(1))) begin
        if (u_switch.queued(0) < 10)
          switch_mixed(0);
        if (u_switch.queued(1) < 10)
          switch_mixed(1);
        if (u_west.queued() < 2)
          west_mixed(random_range(0, 1), 0);
        @(negedge clk);
      end
      u_west.hit_spacing = '{0, 0};
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      traffic.restart_sequences();
      if (i != 1)
        u_west.send_lbad(i % 2);
      if (i >= 2)
        u_west.send_lbad(!(i % 2));
      west_bulk(i % 2);
      for (int p = 0; p < 2; p++)
        lrty_before[p] = adapter_model::resend_counts[p].size();
      repeat (lengths[i] - 3) @(negedge clk);
      rst_n = 1'b1;
      wait (!quiet);
      cycles(4);
      if (u_west.first_take_after_reset != rise_cycle + 3)
        bench_error($sformatf("first word after core reset taken at edge %0d after rst_n rose, expected 4",
                              u_west.first_take_after_reset - rise_cycle + 1));
      wait_for(rise_cycle + 40);
      for (int p = 0; p < 2; p++) begin
        u_switch.send(p, traffic.header_packet(p, 0));
        switch_mixed(p);
      end
      retry_drain();
      for (int p = 0; p < 2; p++)
        for (int k = lrty_before[p]; k < adapter_model::resend_counts[p].size(); k++)
          if (adapter_model::resend_counts[p][k] != 0)
            bench_error($sformatf("the LRTY after core reset %0d on port %0d had %0d resends due", i, p,
                                  adapter_model::resend_counts[p][k]));
      wait_ring_ready(3);
      configure(REG_REPLAY, 3 << 24 | RETRY_TIMEOUT);
    end
    u_west.hit_spacing = '{25, 25};
    phase_end = cycle + 1500;
    while (cycle < phase_end) begin
      if (u_switch.queued(0) < 10)
        switch_mixed(0);
      if (u_switch.queued(1) < 10)
        switch_mixed(1);
      @(negedge clk);
    end
    u_west.hit_spacing = '{0, 0};
    retry_drain();
    check_delivery("after the last core reset");
    retry_figures();
    check_counters("after retries across core resets", 1);
  endtask

  // Random damage can draw fewer than NO_FAR_ANSWER_LBADS on a port in the first 6,000 cycles, so the traffic goes
  // on until both ports have had that many, and the check of the count fails if the bound comes first.
  localparam int NO_FAR_ANSWER_LBADS = 5;

  function automatic bit lbads_short(int least);
    return u_west.lbads_sent[0] - lbads_before[0] < least || u_west.lbads_sent[1] - lbads_before[1] < least;
  endfunction

  // The far end does not answer the forwarded LBAD, and the host recovers from the adapter's retry alone.
  task automatic test_retry_no_far_answer();
    longint phase_end;
    longint phase_limit;
    retry_setup(0);
    u_west.hit_spacing = '{10, 10};
    u_west.hit_resend_percent = 5;
    phase_end = cycle + 6000;
    phase_limit = cycle + 30000;
    while (cycle < phase_end || lbads_short(NO_FAR_ANSWER_LBADS) && cycle < phase_limit) begin
      if (u_switch.queued(0) < 10)
        switch_mixed(0);
      if (u_switch.queued(1) < 10)
        switch_mixed(1);
      if (u_west.queued() < 2 && chance(10))
        west_mixed(random_range(0, 1), 0);
      watch_retries();
      @(negedge clk);
    end
    u_west.hit_spacing = '{0, 0};
    u_west.hit_resend_percent = 0;
    retry_drain();
    require_retries(0, NO_FAR_ANSWER_LBADS, "retries without the far end");
    require_retries(1, NO_FAR_ANSWER_LBADS, "retries without the far end");
    if (u_switch.far_resends != far_resends_before)
      bench_error($sformatf("the far end resent %0d header packets while told not to answer",
                            u_switch.far_resends - far_resends_before));
    check_delivery("retries without the far end");
    retry_figures();
    check_counters("after retries without the far end");
  endtask

  // A header packet with a bad CRC-16 from east is forwarded without a copy. Only the far end's resend can bring it,
  // and the far end's resends of packets that the host already has are dropped as duplicates.
  // With crc5 the packet keeps its CRC-16 and has a bad CRC-5 in its link control word, behind a DPP.
  task automatic bad_crc16(bit port, bit hit_before, bit retry_after, bit crc5 = 0);
    octets_t packets[$];
    octets_t bad;
    int unsigned dropped_before;
    string place;
    place = hit_before ? "behind a damaged packet" : "alone";
    if (crc5)
      u_switch.send(port, traffic.transfer(port, 0, random_range(1, 600)));
    for (int i = 0; i < 4; i++)
      packets.push_back(traffic.header_packet(port, 0));
    bad = packets[1];
    if (crc5)
      bad[19] ^= 8'h40;
    else
      bad[9] ^= 8'h20;
    if (hit_before)
      u_west.hit_tags.push_back(traffic.tag_of(packets[0]));
    dropped_before = adapter_model::counters[REG_UP_DROPPED];
    u_switch.send(port, packets[0]);
    u_switch.send_corrupted(port, packets[1], bad);
    u_switch.send(port, packets[2]);
    u_switch.send(port, packets[3]);
    retry_drain();
    $display("bad %s on port %0d %s: %0d drops", crc5 ? "CRC-5" : "CRC-16", port, place,
             adapter_model::counters[REG_UP_DROPPED] - dropped_before);
    if (retry_after) begin
      packets.delete();
      for (int i = 0; i < 4; i++)
        packets.push_back(traffic.header_packet(port, 0));
      u_west.hit_tags.push_back(traffic.tag_of(packets[2]));
      foreach (packets[i])
        u_switch.send(port, packets[i]);
      retry_drain();
    end
  endtask

  task automatic test_retry_crc16();
    retry_setup(1);
    u_west.lbad_delay = 30;
    for (int port = 0; port < 2; port++) begin
      bad_crc16(port, 0, 0);
      check_counters("a bad CRC-16 alone", 1);
      bad_crc16(port, 1, 1);
      check_counters("a bad CRC-16 behind a damaged packet", 1);
      u_west.lbad_delay = 0;
      bad_crc16(port, 1, 1);
      check_counters("a bad CRC-16 right behind a damaged packet", 1);
      u_west.lbad_delay = 30;
      bad_crc16(port, 0, 0, 1);
      check_counters("a bad CRC-5 in mid-stream", 1);
      bad_crc16(port, 1, 1, 1);
      check_counters("a bad CRC-5 behind a damaged packet", 1);
    end
    check_delivery("bad CRC-16 or CRC-5 from east");
    retry_figures();
  endtask

  // Upstream latency on an idle adapter is unchanged by the retry path, also right after a retry.
  task automatic test_retry_latency();
    longint latency;
    longint worst_up;
    longint worst_down;
    longint idle_worst;
    octets_t p;
    retry_setup(1);
    worst_up = 0;
    worst_down = 0;
    for (int i = 0; i < 8; i++) begin
      if (i >= 4) begin
        p = traffic.header_packet(i % 2, 0);
        u_west.hit_tags.push_back(traffic.tag_of(p));
        u_switch.send(i % 2, p);
        retry_drain();
      end
      up_latency(i % 2, traffic.header_packet(i % 2, 0), latency);
      if (latency > worst_up)
        worst_up = latency;
      down_latency(i % 2, traffic.header_packet(i % 2, 1), latency);
      if (latency > worst_down)
        worst_down = latency;
    end
    if (worst_up > LATENCY_LIMIT || worst_up < 0)
      bench_error($sformatf("upstream header packet latency %0d cycles", worst_up));
    if (worst_down > LATENCY_LIMIT || worst_down < 0)
      bench_error($sformatf("downstream header packet latency %0d cycles", worst_down));
    $display("FIGURE down_latency_cycles %0d", worst_down);
    $display("FIGURE up_latency_cycles %0d", worst_up);

    // an LBAD on an idle adapter with nothing to resend
    idle_worst = 0;
    for (int port = 0; port < 2; port++) begin
      u_west.send_lbad(port);
      retry_drain();
      if (adapter_model::last_lrty_cycles > idle_worst)
        idle_worst = adapter_model::last_lrty_cycles;
    end
    $display("FIGURE idle_lrty_cycles %0d", idle_worst);
    check_delivery("latency");
    check_counters("after latency", 1);
  endtask

  // TEST 11: REGISTERS AND SENSOR
  task automatic expect_alarm(bit level, int limit, string what);
    longint start;
    start = cycle;
    while (sensor_alarm !== level && cycle - start < limit)
      @(negedge clk);
    if (sensor_alarm !== level)
      bench_error($sformatf("sensor_alarm not %0d within %0d cycles after %s", level, limit, what));
    else
      $display("sensor_alarm %0d after %0d cycles (%s)", level, cycle - start, what);
  endtask

  task automatic test_registers();
    byte unsigned addresses[$];
    int unsigned resets[$];
    int unsigned masks[$];
    byte unsigned unknown[$];
    int unsigned value;
    byte unsigned status;
    int interval;
    addresses = {REG_LP_POLICY, REG_HOPID, REG_KEEPALIVE, REG_REPLAY, REG_SENSOR};
    resets = {32'h0, 32'h0908, 32'd8192, REPLAY_RESET, 32'h03FF_0400};
    masks = {32'h77, 32'h7F7F, 32'hF_FFFF, 32'h0FFF_FFFF, 32'h03FF_FFFF};

    // reset values
    ring_expect(REG_ID, 32'h5533_0001, "reset value");
    foreach (addresses[i])
      ring_expect(addresses[i], resets[i], "reset value");
    ring_read(REG_SENSOR_CODE, value);
    if (value != 0 && value != (32'h1_0000 | sensor_stimulus_pkg::code))
      bench_error($sformatf("SENSOR_CODE reads %08h after reset", value));
    for (int address = REG_DOWN_CRC5; address <= REG_STORE_ERRORS; address += 4)
      ring_expect(address, 0, "reset value");

    // writable fields
    foreach (addresses[i]) begin
      configure(addresses[i], 32'hFFFF_FFFF);
      ring_expect(addresses[i], masks[i], "all ones written");
      configure(addresses[i], 32'h0);
      ring_expect(addresses[i], 32'h0, "zero written");
      configure(addresses[i], 32'h5A5A_A5A5);
      ring_expect(addresses[i], 32'h5A5A_A5A5 & masks[i], "pattern written");
      configure(addresses[i], resets[i]);
    end
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, 32'h5533_0001, "read-only register written");
    ring_write(REG_SENSOR, 32'h0);
    ring_read(REG_SENSOR_CODE, value);
    ring_write(REG_SENSOR_CODE, 32'hFFFF_FFFF);
    ring_expect(REG_SENSOR_CODE, value, "read-only register written");

    // unknown addresses
    unknown = {8'h1C, 8'h4C, 8'h50, 8'h80, 8'hFC, 8'h01, 8'h06};
    foreach (unknown[i]) begin
      ring_access(RING_READ, unknown[i], 0, status, value);
      if (status != STATUS_NO_REGISTER)
        bench_error($sformatf("read of unknown address %02h ended with status %02h", unknown[i], status));
      ring_access(RING_WRITE, unknown[i], 32'hFFFF_FFFF, status, value);
      if (status != STATUS_NO_REGISTER)
        bench_error($sformatf("write to unknown address %02h ended with status %02h", unknown[i], status));
    end
    foreach (addresses[i])
      ring_expect(addresses[i], i == 4 ? 0 : resets[i], "after unknown writes");

    // frames for other nodes and responses pass unchanged
    ring_access(RING_READ, REG_ID, 0, status, value, 8'd2);
    ring_access(RING_WRITE, REG_HOPID, 32'h8899_AABB, status, value, 8'd0);
    ring_access(RING_RESPONSE, 8'h10, 32'h0102_0304, status, value, 8'd3);
    ring_access(RING_RESPONSE, 8'h10, 32'h0102_0304, status, value, 8'd1);
    cycles(40);
    ring_expect(REG_HOPID, 32'h0908, "after frames for other nodes");

    // counter clear
    acknowledge_all(1);
    u_west.send(0, traffic.corrupt_word(lcrd(0), 16'h8000, 1));
    u_west.send(0, traffic.corrupt_word(lcrd(1), 16'h8000, 1));
    u_switch.send(1, traffic.corrupt_word(lcrd(2), 16'h4000, 1));
    drain();
    ring_expect(REG_DOWN_CRC5, 2, "two bad link commands");
    ring_expect(REG_UP_CRC5, 1, "one bad link command");
    ring_write(REG_DOWN_CRC5, 32'h1234);
    ring_expect(REG_DOWN_CRC5, 0, "counter cleared");
    ring_expect(REG_UP_CRC5, 1, "other counter kept");
    ring_write(REG_UP_CRC5, 0);
    adapter_model::write_register(REG_DOWN_CRC5, 0);
    adapter_model::write_register(REG_UP_CRC5, 0);

    // sensor sampling and alarm
    interval = 200;
    sensor_stimulus_pkg::code = 10'd100;
    sensor_stimulus_pkg::delay = 50;
    ring_write(REG_SENSOR, 500 << 16 | interval);
    cycles(interval + 80);
    ring_expect(REG_SENSOR_CODE, 32'h1_0000 | 100, "sensor code");
    if (sensor_alarm !== 1'b0)
      bench_error("sensor_alarm high below the threshold");
    sensor_stimulus_pkg::code = 10'd600;
    expect_alarm(1, interval + 64 + 8, "a code above the threshold");
    sensor_stimulus_pkg::code = 10'd499;
    expect_alarm(0, interval + 64 + 8, "a code below the threshold");
    sensor_stimulus_pkg::code = 10'd500;
    expect_alarm(1, interval + 64 + 8, "a code at the threshold");
    sensor_stimulus_pkg::code = 10'd20;
    expect_alarm(0, interval + 64 + 8, "a low code");
    sensor_stimulus_pkg::alarm = 1'b1;
    expect_alarm(1, 8, "the sensor's own alarm");
    sensor_stimulus_pkg::alarm = 1'b0;
    expect_alarm(0, 8, "the sensor's own alarm falling");
    sensor_stimulus_pkg::delay = 64;
    ring_write(REG_SENSOR, 300 << 16 | 70);
    sensor_stimulus_pkg::code = 10'd301;
    expect_alarm(1, 70 + 64 + 8, "a lower threshold");
    sensor_stimulus_pkg::code = 10'd7;
    expect_alarm(0, 70 + 64 + 8, "a low code");
    ring_write(REG_SENSOR, 300 << 16);
    cycles(100);
    sensor_stimulus_pkg::code = 10'd900;
    cycles(1200);
    if (sensor_alarm !== 1'b0)
      bench_error("sensor_alarm rose with sampling stopped");
    ring_expect(REG_SENSOR_CODE, 32'h1_0000 | 7, "sampling stopped");
    sensor_stimulus_pkg::code = 10'd300;
    ring_write(REG_SENSOR, 32'h03FF_0400);
    check_counters("after register tests");
  endtask

  // TEST 12: RING RESET IN MID-TRAFFIC
  // Returns after the first ring_clk edge that follows the rise, so that a request made next has its first byte on
  // ring_in at edge 3, the first edge at which the ring side serves one.
  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic mixed_for(int span);
    longint phase_end;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_west.queued() < 3)
        west_mixed(random_range(0, 1), 4);
      if (u_switch.queued(0) < 10)
        switch_mixed(0, 2);
      if (u_switch.queued(1) < 10)
        switch_mixed(1, 2);
      @(negedge clk);
    end
  endtask

  task automatic test_ring_reset();
    byte unsigned status;
    int unsigned value;
    configure(REG_LP_POLICY, 32'h0000_0025);
    configure(REG_HOPID, 32'h0000_1A2B);
    configure(REG_KEEPALIVE, 3000);
    configure(REG_REPLAY, 32'h0200_2000);
    acknowledge_all(1);
    u_switch.answer_lgo = 2;
    u_switch.interleave = 1;
    u_west.gap_percent = 10;
    cycles(20);
    fork
      mixed_for(9000);
      begin
        cycles(1000);
        ring_reset(5);
        ring_access(RING_READ, REG_LP_POLICY, 0, status, value);
        if (status != STATUS_DONE || value != 32'h25)
          bench_error($sformatf("first ring read after ring reset: status %02h value %08h", status, value));
        ring_expect(REG_HOPID, 32'h1A2B, "after ring reset");
        ring_expect(REG_KEEPALIVE, 3000, "after ring reset");
        ring_expect(REG_REPLAY, 32'h0200_2000, "after ring reset");

        cycles(1500);
        @(negedge ring_clk);
        fork
          ring_access(RING_READ, REG_HOPID, 0, status, value, 8'd1, 1);
          begin
            repeat (8) @(posedge ring_clk);
            ring_reset(4);
          end
        join
        if (status != 8'h00)
          bench_error($sformatf("a request cut by a ring reset ended with status %02h", status));
        ring_access(RING_WRITE, REG_KEEPALIVE, 2500, status, value);
        if (status != STATUS_DONE)
          bench_error($sformatf("first ring write after ring reset ended with status %02h", status));
        adapter_model::write_register(REG_KEEPALIVE, 2500);
        u_west.keepalive_changed(cycle);
        ring_expect(REG_KEEPALIVE, 2500, "written after ring reset");
        ring_expect(REG_LP_POLICY, 32'h25, "after a cut request");

        cycles(1500);
        ring_reset(30);
        ring_expect(REG_HOPID, 32'h1A2B, "after a long ring reset");
      end
    join
    drain();
    check_counters("after ring resets");
  endtask

  // TEST 13: SHORT WORDS DOWNSTREAM UNDER BACKLOG
  // Six bulk bursts of whole words build a backlog in the skid FIFO, since their tunneled stream is longer. Then a
  // burst ends in 8 bytes and one or two lone link command bursts of 8 bytes follow it, so the encapsulator meets
  // short words in a row. The switch grants credits well ahead. No east cycle may then be empty while the skid FIFO
  // holds a word behind its head.
  // The bench sees the FIFO through the ports alone. While west_rx_ready is low the FIFO holds at least SKID_MARK
  // entries, it gives up at most one a cycle, and a word taken on west_rx enters it SKID_ENTRY_CYCLES later. A lone
  // short burst right behind a short burst end may join it and adds nothing. The lags are the RTL's, measured on it.
  localparam int SKID_MARK = 8;
  localparam int SKID_ENTRY_CYCLES = 3;
  localparam int SKID_TO_EAST_CYCLES = 6;

  task automatic test_down_partial_words();
    longint window_start;
    longint phase_end;
    bit entering[$];                    // words taken on west_rx that are still on their way to the skid FIFO
    int entries;                        // fewest entries that the skid FIFO can hold
    int history[$];                     // entries over the last SKID_TO_EAST_CYCLES cycles
    bit short_end;                      // the last word taken ended its burst with 8 bytes or fewer
    bit taken;
    bit joinable;
    int empty_cycles;
    int thin_cycles;
    int lone_count;
    longint lone_mark;
    octets_t burst;
    bit port;
    acknowledge_all(1);
    cycles(20);

    entries = 0;
    short_end = 0;
    empty_cycles = 0;
    thin_cycles = 0;
    lone_count = 1;
    repeat (SKID_ENTRY_CYCLES)
      entering.push_back(0);
    repeat (SKID_TO_EAST_CYCLES)
      history.push_back(0);
    window_start = -1;
    phase_end = cycle + 8000;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4) begin
        repeat (6)
          u_west.send(port, traffic.transfer(port, 1, 1024));
        burst = {};
        for (int i = random_range(0, 3); i > 0; i--)
          append(burst, traffic.credit_link());
        append(burst, traffic.transfer(!port, 1, 16 * random_range(40, 63) + 8 * ((burst.size() / 8 + 1) % 2)));
        u_west.send(!port, burst);
        repeat (lone_count)
          u_west.send(random_range(0, 1), traffic.credit_link());
        lone_count = 3 - lone_count;
        port = !port;
      end

      // Entries of the skid FIFO, as far as the ports show them
      taken = west_rx_valid && west_rx_ready;
      joinable = taken && short_end && west_rx_sop && west_rx_eop && $countones(west_rx_be) <= 8;
      if (taken)
        short_end = west_rx_eop && $countones(west_rx_be) <= 8;
      else
        short_end = 0;
      entries = entries - 1 + entering.pop_front();
      entering.push_back(taken && !joinable);
      if (!west_rx_ready && entries < SKID_MARK)
        entries = SKID_MARK;
      if (entries < 0)
        entries = 0;
      history.push_back(entries);

      // The window opens once the backlog has reached the FIFO's mark
      if (window_start < 0 && !west_rx_ready) begin
        window_start = cycle + SKID_TO_EAST_CYCLES;
        phase_end = window_start + 4000;
      end
      if (window_start >= 0 && cycle == window_start) begin
        mark();
        lone_mark = u_west.lone_commands;
      end
      if (window_start >= 0 && cycle >= window_start) begin
        if (history.pop_front() < 2)
          thin_cycles++;
        else if (!east_tx_valid && u_switch.granted - u_switch.received > 4) begin
          empty_cycles++;
          bench_error("east_tx empty while the skid FIFO held a word behind its head");
        end
      end
      else
        void'(history.pop_front());
      @(negedge clk);
    end
    if (window_start < 0)
      bench_error("west_rx_ready never fell, so the skid FIFO never filled");
    figure("down_gbps", down_rate());
    $display("%0d empty east cycles, %0d lone link command bursts right behind 8 bytes, %0d cycles without a backlog",
             empty_cycles, u_west.lone_commands - lone_mark, thin_cycles);
    if (thin_cycles > 0)
      bench_error($sformatf("the skid FIFO was not seen to hold a word behind its head in %0d cycles", thin_cycles));
    drain();
    check_counters("after short words");
    joined_words();
  endtask

  // SHORT WORDS JOINED
  // A burst that ends in 8 bytes or fewer, then one or two one-word bursts of 8 bytes or fewer, behind bulk that keeps
  // words waiting in the skid FIFO. The second burst may be a consumed LPMA, the start of a header packet or a cut
  // link command.
  function automatic octets_t short_first(bit port);
    octets_t burst;
    case (random_range(0, 8))
      0: begin
        burst = traffic.credit_link();
        append(burst, traffic.transfer(port, 1, 1024));
      end
      1: burst = traffic.transfer(port, 1, 16 * random_range(0, 63) + random_range(1, 8));
      2: burst = traffic.header_packet(port, 1);
      3: begin
        burst = traffic.header_packet(port, 1);
        append(burst, traffic.credit_link());
        append(burst, traffic.credit_link());
      end
      4: burst = traffic.credit_link();
      5: begin
        burst = traffic.header_packet(port, 1);
        append(burst, traffic.header_packet(port, 1));
      end
      6: begin
        burst = traffic.credit_link();
        append(burst, traffic.credit_link());
        append(burst, traffic.credit_link());
      end
      7: burst = packet_builder::link_command(LPMA);
      default: begin
        burst = traffic.credit_link();
        append(burst, traffic.credit_link());
      end
    endcase
    return burst;
  endfunction

  function automatic octets_t short_second(bit port, bit cuts);
    octets_t burst;
    octets_t whole;
    case (random_range(0, cuts ? 6 : 3))
      0, 1, 2: burst = traffic.credit_link();
      3: burst = packet_builder::link_command(LPMA);
      4: begin
        whole = traffic.header_packet(port, 1);
        burst = packet_builder::slice(whole, 0, 8);
      end
      5: begin
        whole = traffic.credit_link();
        burst = packet_builder::slice(whole, 0, random_range(4, 7));
      end
      default: begin
        burst = traffic.credit_link();
        append(burst, traffic.credit_link());
      end
    endcase
    return burst;
  endfunction

  task automatic short_pairs_for(int span, bit cuts);
    longint phase_end;
    bit port;
    phase_end = cycle + span;
    while (cycle < phase_end) begin
      if (u_west.queued() < 4) begin
        if (chance(40)) begin
          west_bulk(bulk_port);
          bulk_port = !bulk_port;
        end
        port = random_range(0, 1);
        u_west.send(port, short_first(port));
        port = chance(50) ? !port : port;
        u_west.send(port, short_second(port, cuts));
        if (chance(40)) begin
          port = random_range(0, 1);
          u_west.send(port, short_second(port, cuts));
        end
      end
      @(negedge clk);
    end
    drain(40000);
  endtask

  // A burst without eop cut inside a header packet puts a fill in front of the lone link command that cuts it. Bulk
  // ahead of them leaves words waiting in the skid FIFO, so that the link command is staged when the next arrives.
  task automatic fill_before_short_pair(bit port);
    octets_t cut;
    octets_t header;
    while (u_west.queued() > 0)
      @(negedge clk);
    @(negedge clk);
    repeat (random_range(2, 3)) begin
      west_bulk(bulk_port);
      bulk_port = !bulk_port;
    end
    cut = traffic.credit_link();
    header = traffic.header_packet(port, 1);
    append(cut, packet_builder::slice(header, 0, 8));
    u_west.send_unframed(port, cut, 1, 0);
    u_west.send(port, traffic.credit_link());
    u_west.send(chance(50) ? port : !port, traffic.credit_link());
  endtask

  task automatic joined_words();
    acknowledge_all(1);
    cycles(20);
    short_pairs_for(4000, 1);
    check_counters("short words joined");

    // Replays fall due while joined words pass, so that a joined head word is split and a join meets a split.
    configure(REG_REPLAY, 3 << 24 | 150);
    acknowledge_all(0);
    u_switch.ack_replays = 1;
    adapter_model::replay_check_enabled = 1;
    cycles(20);
    short_pairs_for(8000, 0);
    wait_copies_released(6 * (150 + REPLAY_SLACK));
    u_switch.ack_replays = 0;
    adapter_model::replay_check_enabled = 0;
    acknowledge_all(1);
    check_counters("short words joined around replays", 1);
    configure(REG_REPLAY, REPLAY_RESET);

    for (int i = 0; i < 24; i++)
      fill_before_short_pair(i % 2);
    drain(40000);
    check_counters("short words joined behind a fill");
  endtask

  // MAIN
  string test_name;
  int seed = 0;
  bit started = 0;
  bit done = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    retry_run = test_name.len() >= 5 && test_name.substr(0, 4) == "retry";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    traffic = new;
    // test=retry and test=errors run all their groups in turn, which takes longer than the default allows
    if (test_name == "retry")
      cycle_limit = 450000;
    if (test_name == "errors")
      cycle_limit = 400000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    adapter_model::trace = $test$plusargs("trace");
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    if (!retry_run && !(test_name inside {"workload", "single_packets", "bulk_replay", "alternating_ports", "low_power",
                            "local_answers", "tx_backpressure", "core_reset", "ring_vs_reset", "errors", "registers",
                            "ring_reset", "down_partial_words", "crc_values", "cut_link_command",
                            "short_keep_header"})) begin
      bench_error($sformatf("unknown test %s", test_name));
      done = 1;
    end
    adapter_model::reset();
    power_up();
    started = 1;
    wait (done);
    drain();
    settle_credits();
    adapter_model::report_outstanding();
    $display("FIGURE cycles %0d", cycle);
    $display("ring responses: %0d, slowest %0d ring cycles", u_ring.accesses, u_ring.max_response_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Each test runs in a process of its own, so that the simulator compiles each one apart.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "single_packets") begin
      test_single_packets();
      test_alternating_ports();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bulk_replay") begin
      test_bulk_replay();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "alternating_ports") begin
      test_alternating_ports();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "low_power") begin
      test_low_power();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "local_answers") begin
      test_local_answers();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tx_backpressure") begin
      test_tx_backpressure();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_vs_reset") begin
      test_ring_vs_reset();
      test_ring_reset();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"crc_values", "cut_link_command", "short_keep_header"}) begin
      test_errors(test_name);
      done = 1;
    end
  end

  // COUNTEREXAMPLES OF THE LOCAL RETRY
  // Counterexample 13: the host's resends after the far end's retry has acknowledged them get no copy.
  task automatic stale_after_far_retry();
    octets_t first;
    octets_t second;
    octets_t burst;
    configure(REG_REPLAY, 3 << 24 | 300);
    acknowledge_all(0);
    for (int late = 0; late < 2; late++) begin
      first = traffic.header_packet(0, 1);
      second = traffic.header_packet(0, 1);
      u_west.send(0, {first, second});
      drain();
      u_switch.send(0, traffic.link(LBAD));
      u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(first))));
      if (!late)
        u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
      drain();
      burst = traffic.link(LRTY);
      append(burst, packet_builder::delayed(first));
      append(burst, packet_builder::delayed(second));
      u_west.send(0, burst);
      drain();
      if (late)
        u_switch.send(0, traffic.link(lgood(packet_builder::hp_hsn(second))));
      drain();
      cycles(2 * (300 + REPLAY_SLACK));
      if (adapter_model::live_copies(1, 0) != 0)
        bench_error($sformatf("%0d downstream copies of port 0 held after the far end's retry",
                              adapter_model::live_copies(1, 0)));
      check_counters("resends after the far end's retry", 1);
    end
    acknowledge_all(1);
  endtask

  task automatic wait_port_word(bit port, int limit = 3000);
    longint words;
    longint start;
    words = u_west.tx_port_words[port];
    start = cycle;
    while (u_west.tx_port_words[port] == words && cycle - start < limit)
      @(negedge clk);
  endtask

  // Counterexample 14: the overdue release takes HSN 0's copy while HSN 0 still waits in the upstream buffer among
  // the chunks of the other port's DPP, and HSN 1 follows later behind the rest of them. The host's LBAD for HSN 0
  // follows its arrival, so HSN 1 has not passed the merge point and goes once.
  task automatic overdue_before_pass();
    octets_t first;
    octets_t second;
    octets_t transfer;
    configure(REG_REPLAY, 3 << 24 | 300);
    acknowledge_all(1);
    u_switch.interleave = 1;
    transfer = traffic.transfer(1, 0, 1024);
    first = traffic.header_packet(0, 0);
    second = traffic.header_packet(0, 0);
    u_west.withheld.push_back(traffic.tag_of(transfer));
    u_west.withheld.push_back(traffic.tag_of(first));
    u_west.ready_off = 1;
    u_switch.send(1, transfer);
    u_switch.send(0, first);
    cycles(230);
    u_switch.send(0, second);
    cycles(170);
    u_west.ready_off = 0;
    u_west.restart(cycle);
    wait_port_word(0);
    u_west.send_lbad(0);
    drain();
    u_switch.interleave = 0;
    check_counters("overdue release before the pass", 1);
  endtask

  // Counterexamples 15 and 18: the overdue release takes the only copy of a retry before its resend, and the other
  // port's header packets may take the freed slot. Nothing is resent.
  task automatic overdue_in_retry(bit reuse);
    octets_t first;
    configure(REG_REPLAY, 3 << 24 | 60);
    acknowledge_all(1);
    first = traffic.header_packet(0, 0);
    u_west.withheld.push_back(traffic.tag_of(first));
    u_switch.send(0, first);
    wait_port_word(0);
    u_west.send_lbad(0);
    u_west.ready_off = 1;
    cycles(70);
    if (reuse)
      for (int i = 0; i < 4; i++)
        u_switch.send(1, traffic.header_packet(1, 0));
    cycles(80);
    u_west.ready_off = 0;
    u_west.restart(cycle);
    drain();
    check_counters("overdue release during a retry", 1);
  endtask

  // Counterexample 16: the LBAD meets HSN 1 at the merge point at every offset.
  task automatic lbad_at_pass(int offset);
    octets_t first;
    first = traffic.header_packet(0, 0);
    u_west.hit_tags.push_back(traffic.tag_of(first));
    u_switch.send(0, first);
    cycles(offset);
    u_switch.send(0, traffic.header_packet(0, 0));
    retry_drain();
  endtask

  // Counterexample 17: the host damages the first resend too.
  task automatic second_lbad();
    octets_t first;
    first = traffic.header_packet(0, 0);
    u_west.hit_tags.push_back(traffic.tag_of(first));
    u_west.hit_resend_tags.push_back(traffic.tag_of(first));
    u_switch.send(0, first);
    u_switch.send(0, traffic.header_packet(0, 0));
    retry_drain();
  endtask

  // Counterexample 19: the other port's header packets are captured while port 0 resends its four copies.
  task automatic captures_during_resends(int offset);
    octets_t packets[$];
    for (int i = 0; i < 4; i++)
      packets.push_back(traffic.header_packet(0, 0));
    u_west.hit_tags.push_back(traffic.tag_of(packets[0]));
    foreach (packets[i])
      u_switch.send(0, packets[i], i == 3);
    cycles(offset);
    for (int i = 0; i < 4; i++)
      u_switch.send(1, traffic.header_packet(1, 0), i == 3);
    retry_drain();
  endtask

  task automatic test_retry_cases();
    u_switch.ack_headers = 1;
    cycles(20);
    stale_after_far_retry();
    overdue_before_pass();
    configure(REG_REPLAY, REPLAY_RESET);

    retry_setup(1);
    for (int offset = 0; offset <= 24; offset++)
      lbad_at_pass(offset);
    second_lbad();
    u_west.lbad_delay = 80;
    for (int offset = 60; offset <= 120; offset += 4)
      captures_during_resends(offset);
    check_delivery("counterexamples of the local retry");
    retry_figures();
    check_counters("after the counterexamples of the local retry", 1);
  endtask

  task automatic test_retry_overdue();
    u_switch.ack_headers = 1;
    cycles(20);
    overdue_in_retry(0);
    overdue_in_retry(1);
    configure(REG_REPLAY, REPLAY_RESET);
  endtask

  // Counterexample 20: a resend waits in the west packer behind a stall of west_tx while its copy falls due. The
  // host never acknowledges here, so every copy ends at its timeout and counts once in STORE_ERRORS. The stall
  // begins 4 to 20 edges after the one that takes the LBAD, which puts it before, during and after the resend's way
  // from its read to west_tx, and it takes every length until its last edge is STALL_PAST_DUE edges past the copy's
  // timeout. From STALL_READ_FROM edges past the timeout on, a read of STORE_ERRORS samples the register at the
  // stall's last edge but one, and the stall ends there. A copy whose release that read counts must not be resent
  // afterwards. A copy that the read still counts as held STALL_HELD_FROM edges past its timeout can only be held for
  // its resend, which must then follow the stall.
  localparam int STALL_DUE_CYCLES = 24;    // from the edge that takes the LBAD to the copy's timeout
  localparam int STALL_FIRST_START = 4;
  localparam int STALL_LAST_START = 20;
  localparam int STALL_PAST_DUE = 20;
  localparam int STALL_READ_FROM = 4;      // the read then samples where a release at the timeout is counted
  localparam int STALL_HELD_FROM = 18;     // the scan's 14 cycles, 3 more to the count, and a margin
  localparam int STALL_SETTLE = 20;

  int stall_timeout = 0;
  longint stall_offset = 0;                // the read's request to the far end's send, less the start and length
  int stall_cases = 0;
  int stall_reads = 0;
  int stall_held = 0;
  int stall_released = 0;
  int stall_resent_after_release = 0;

  // A read requested on an even ring edge, with the ring idle, reaches its sample a fixed number of cycles later.
  // With read_lag measured, a read can be asked for whose sample falls at sample_from or in the 25 cycles after it.
  longint read_lag = 0;

  task automatic request_store_errors(output int ticket, output longint requested, input longint sample_from = 0);
    while (ring_mailbox::finished != ring_mailbox::issued)
      @(negedge ring_clk);
    forever begin
      do
        @(posedge ring_clk);
      while (ring_cycle % 2 != 0);
      @(negedge clk);
      if (cycle + read_lag >= sample_from)
        break;
    end
    requested = cycle;
    ticket = ring_mailbox::request(RING_READ, 1, REG_STORE_ERRORS, 0);
  endtask

  function automatic header_copy newest_up_copy();
    if (adapter_model::up_list[0].size() == 0)
      return null;
    return adapter_model::up_list[0][adapter_model::up_list[0].size() - 1];
  endfunction

  // The far end's header packet of port 0 reaches the host, which answers LBAD. The LBAD is queued at a falling edge
  // with west_rx idle, so the adapter takes it at the next edge but one, and lbad returns that edge as the
  // rising-edge processes count it.
  task automatic packet_and_lbad(output header_copy copy, output longint sent, output longint lbad);
    octets_t packet;
    sent = cycle;
    packet = traffic.header_packet(0, 0);
    u_switch.send(0, packet);
    wait_port_word(0);
    copy = newest_up_copy();
    lbad = cycle + 1;
    u_west.send_lbad(0);
  endtask

  // With the default timeout and the host acknowledging the resend, one retry gives the LBAD's lag behind the
  // header packet and behind the far end's send, and the read's lag behind its request.
  task automatic stall_calibration();
    header_copy copy;
    int ticket;
    int unsigned value;
    longint requested;
    longint sampled;
    longint sent;
    longint lbad;
    longint lrtys;
    lrtys = u_west.lrtys_seen[0];
    request_store_errors(ticket, requested);
    fork
      wait_sample(ticket, sampled);
      begin
        packet_and_lbad(copy, sent, lbad);
        while (u_west.lrtys_seen[0] == lrtys && cycle - lbad < 1000)
          @(negedge clk);
        u_west.ack_headers = 1;
      end
    join
    wait_response(ticket, "ring read of STORE_ERRORS", value);
    drain();
    u_west.ack_headers = 0;
    if (copy == null) begin
      bench_error("the stall sweep's first header packet got no copy");
      return;
    end
    stall_offset = sampled - requested - (lbad - sent) + 2;
    stall_timeout = lbad - copy.origin - 4 + STALL_DUE_CYCLES;
  endtask

  // One stall of length cycles whose first edge is start edges after the one that takes the LBAD. Reached is the
  // length that the timed read gave.
  task automatic stall_case(int start, int length, bit timed, output int reached);
    header_copy copy;
    int ticket;
    int unsigned counted;
    int unsigned value;
    longint requested;
    longint sampled;
    longint sent;
    longint lbad;
    longint resends;
    longint resent;
    longint due;
    longint stall_end;
    string what;

    counted = adapter_model::counters[REG_STORE_ERRORS];
    resends = adapter_model::resends_seen;
    sampled = -1;
    lbad = -1;
    copy = null;
    if (timed)
      request_store_errors(ticket, requested);
    fork
      if (timed) begin
        wait_sample(ticket, sampled);
        u_west.ready_off = 0;
      end
      begin
        if (timed)
          cycles(stall_offset - start - length);
        packet_and_lbad(copy, sent, lbad);
        if (length > 0) begin
          while (cycle < lbad + start - 1)
            @(negedge clk);
          if (sampled < 0)
            u_west.ready_off = 1;
          if (!timed) begin
            while (cycle < lbad + start + length - 1)
              @(negedge clk);
            u_west.ready_off = 0;
          end
        end
      end
    join
    what = $sformatf("stall from %0d for %0d cycles", start, length);
    if (copy == null) begin
      bench_error($sformatf("%s: no copy", what));
      reached = -1;
      return;
    end

    due = copy.origin + 4 + stall_timeout;
    stall_end = timed ? sampled + 1 : lbad + start + length - 1;
    while (cycle < (due > stall_end ? due : stall_end) + STALL_SETTLE)
      @(negedge clk);
    if (timed)
      wait_response(ticket, "ring read of STORE_ERRORS", value);
    resent = adapter_model::resends_seen > resends ? adapter_model::last_resend_cycle : -1;
    if (!copy.released && adapter_model::up_list[0][0] != copy)
      bench_error($sformatf("%s: hsn %0d is not the oldest copy", what, copy.hsn));
    else if (!copy.released) begin
      adapter_model::release_head(0, 0, cycle);
      adapter_model::count(REG_STORE_ERRORS);
    end
    drain(2000);
    stall_cases++;
    reached = length;
    if (!timed)
      return;

    reached = sampled + 2 - lbad - start > 0 ? sampled + 2 - lbad - start : 0;
    stall_reads++;
    if (value != counted && value != counted + 1)
      bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, expected %0d or %0d", what, value, sampled,
                            counted, counted + 1));
    else if (value == counted + 1 && resent > sampled) begin
      stall_resent_after_release++;
      bench_error($sformatf("%s: hsn %0d resent at cycle %0d after STORE_ERRORS counted its release at cycle %0d",
                            what, copy.hsn, resent, sampled));
    end
    else if (value == counted && sampled >= due + STALL_HELD_FROM && resent <= sampled)
      bench_error($sformatf("%s: copy of hsn %0d held at cycle %0d, %0d past its timeout, and not resent after it",
                            what, copy.hsn, sampled, sampled - due));
    if (value == counted && sampled >= due + STALL_HELD_FROM && resent > sampled)
      stall_held++;
    if (value == counted + 1 && resent < 0)
      stall_released++;
  endtask

  task automatic test_retry_stall();
    int reached;
    acknowledge_all(0);
    u_west.receiver = 0;
    u_switch.track_headers = 0;
    u_switch.answer_lbad = 0;
    cycles(20);
    adapter_model::expiry_by_bench = 1;
    stall_calibration();
    configure(REG_REPLAY, 3 << 24 | stall_timeout);
    for (int start = STALL_FIRST_START; start <= STALL_LAST_START; start++)
      for (int length = 0; start + length - 1 - STALL_DUE_CYCLES <= STALL_PAST_DUE; length++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          stall_case(start, length, start + length - 1 - STALL_DUE_CYCLES >= STALL_READ_FROM, reached);
          if (reached == length || reached < 0)
            break;
          stall_offset += reached - length;
        end
        if (reached != length)
          bench_error($sformatf("a stall from %0d for %0d cycles was not reached", start, length));
      end
    adapter_model::expiry_by_bench = 0;
    $display("counterexample 20: %0d stalls with REPLAY_TIMEOUT %0d, %0d of them read at their end", stall_cases,
             stall_timeout, stall_reads);
    $display("counterexample 20: %0d resends held past their timeout, %0d copies released before their resend",
             stall_held, stall_released);
    $display("FIGURE stall_cases %0d", stall_cases);
    $display("FIGURE stall_resent_after_release %0d", stall_resent_after_release);
    if (stall_held == 0 || stall_released == 0)
      bench_error("the stalls did not reach both a resend held past its timeout and a copy released before it");
    configure(REG_REPLAY, REPLAY_RESET);
    check_counters("after the stalls of counterexample 20", 1);
  endtask

  // WEST_TX WORDS OF PORT 0
  bit west_log_on = 0;
  logic [127:0] west_log_data[$];
  logic [15:0] west_log_be[$];
  bit west_log_sop[$];
  bit west_log_eop[$];
  longint west_log_edge[$];

  always @(posedge clk)
    if (west_log_on && west_tx_valid && west_tx_ready && !west_tx_port) begin
      west_log_data.push_back(west_tx_data);
      west_log_be.push_back(west_tx_be);
      west_log_sop.push_back(west_tx_sop);
      west_log_eop.push_back(west_tx_eop);
      west_log_edge.push_back(cycle);
    end

  function automatic void west_log_clear();
    west_log_data.delete();
    west_log_be.delete();
    west_log_sop.delete();
    west_log_eop.delete();
    west_log_edge.delete();
  endfunction

  function automatic bit resend_offered();
    return west_tx_valid && !west_tx_ready && !west_tx_port && west_tx_sop;
  endfunction

  task automatic measure_read_lag();
    int ticket;
    int unsigned value;
    longint requested;
    longint sampled;
    read_lag = 0;
    request_store_errors(ticket, requested);
    wait_sample(ticket, sampled);
    wait_response(ticket, "ring read of STORE_ERRORS", value);
    read_lag = sampled - requested;
  endtask

  // A read of STORE_ERRORS whose sample falls at or after sample_from. Sampled is the edge that the read took.
  task automatic timed_store_errors(longint sample_from, output int ticket, output longint sampled);
    longint requested;
    request_store_errors(ticket, requested, sample_from);
    wait_sample(ticket, sampled);
  endtask

  // Review row E1: two copies of port 0 resent behind one LRTY, each resend stalled on west_tx past the copies'
  // timeout. The first stall is read at its end, where the first copy must still be held. During the second stall the
  // host may acknowledge the first resend, which must release that copy without a count. The end of the second stall
  // is placed so that a read samples at edge W + after_last, where edge W takes the word that ends the second resend.
  // At W + TWO_STALLS_COUNTED the oldest copy's release is in the count, and before W it is not.
  localparam int TWO_STALLS_TIMEOUT = 100;
  localparam int TWO_STALLS_FIRST = 153;   // from the LRTY's word to the end of the first stall
  localparam int TWO_STALLS_SECOND = 100;  // from the end of the first resend to the end of the second stall
  localparam int TWO_STALLS_COUNTED = 17;  // the 14 cycles of the release and 3 edges into the count
  localparam int TWO_STALLS_BEFORE = 0;    // the read samples as the second stall ends
  localparam int TWO_STALLS_ACK_AFTER = 40;

  int two_stalls_shift = 0;                // correction to the end of the second stall after a missed read
  int two_stalls_cases = 0;
  int two_stalls_held = 0;                 // cases with the first copy seen held through the second resend
  int two_stalls_acknowledged = 0;         // of those, cases whose LGOOD_n released it without a count

  task automatic two_stalls_case(bit acknowledge, int after_last, int extension, output int miss);
    header_copy first;
    header_copy second;
    int ticket;
    int unsigned counted;
    int unsigned value;
    int unsigned expected;
    longint resends;
    longint lrtys;
    longint lrty_edge;
    longint due;
    longint requested;
    longint sampled;
    longint released;
    longint end_lag;
    longint first_end;
    longint second_end;
    longint limit;
    bit held;
    string what;

    what = $sformatf("two stalls, %s, read at %0d, first stall %0d longer", acknowledge ? "acknowledged" : "silent",
                     after_last, extension);
    miss = 1;
    counted = adapter_model::counters[REG_STORE_ERRORS];
    resends = adapter_model::resends_seen;
    lrtys = u_west.lrtys_seen[0];
    if (adapter_model::up_list[0].size() != 0) begin
      bench_error($sformatf("%s: port 0 holds copies at the start", what));
      return;
    end

    // two copies on west_tx, then LBAD
    u_switch.send(0, traffic.header_packet(0, 0));
    u_switch.send(0, traffic.header_packet(0, 0));
    limit = cycle + 1000;
    while (!(adapter_model::up_list[0].size() == 2 && adapter_model::up_list[0][1].delivered) && cycle < limit)
      @(negedge clk);
    if (adapter_model::up_list[0].size() != 2) begin
      bench_error($sformatf("%s: %0d copies of port 0 instead of 2", what, adapter_model::up_list[0].size()));
      return;
    end
    first = adapter_model::up_list[0][0];
    second = adapter_model::up_list[0][1];
    u_west.send_lbad(0);
    while (u_west.lrtys_seen[0] == lrtys && cycle < limit)
      @(negedge clk);
    u_west.ready_off = 1;
    lrty_edge = cycle - 1;

    // first stall, read once the copy is overdue
    due = first.origin + 4 + TWO_STALLS_TIMEOUT;
    timed_store_errors(due + TWO_STALLS_COUNTED, ticket, sampled);
    if (!resend_offered())
      bench_error($sformatf("%s: no resend on offer at cycle %0d in the first stall", what, sampled));
    while (cycle < lrty_edge + TWO_STALLS_FIRST + extension)
      @(negedge clk);
    if (sampled >= cycle)
      bench_error($sformatf("%s: the read at cycle %0d came after the first stall", what, sampled));
    u_west.ready_off = 0;
    released = cycle;

    // second stall from the end of the first resend
    while (adapter_model::resends_seen == resends && cycle < limit + 2000)
      @(negedge clk);
    u_west.ready_off = 1;
    first_end = adapter_model::last_resend_cycle;
    end_lag = first_end - released;
    if (adapter_model::resends_seen != resends + 1) begin
      bench_error($sformatf("%s: the first resend did not follow the stall", what));
      u_west.ready_off = 0;
      return;
    end
    wait_response(ticket, "ring read of STORE_ERRORS", value);
    if (sampled < due + TWO_STALLS_COUNTED)
      bench_error($sformatf("%s: the first stall ended at cycle %0d, before the copy's timeout at %0d was counted",
                            what, sampled, due));
    else if (value != counted)
      bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, %0d past the timeout of hsn %0d, expected %0d",
                            what, value, sampled, sampled - due, first.hsn, counted));

    held = 1;
    if (acknowledge) begin
      timed_store_errors(first_end + TWO_STALLS_ACK_AFTER, ticket, sampled);
      if (!resend_offered())
        bench_error($sformatf("%s: the second resend is not on offer at cycle %0d", what, sampled));
      wait_response(ticket, "ring read of STORE_ERRORS", value);
      if (value != counted && value != counted + 1)
        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d during the second stall, expected %0d or %0d",
                              what, value, sampled, counted, counted + 1));
      held = value == counted;
      if (held)
        u_west.reply(0, packet_builder::link_command(lgood(first.hsn)));
    end

    // end of the second stall placed against the read, or at the read's sample for a read before its end
    request_store_errors(ticket, requested, first_end + TWO_STALLS_SECOND + (after_last > 0 ? after_last : 0));
    if (after_last > 0) begin
      while (cycle < requested + read_lag - after_last - end_lag + two_stalls_shift)
        @(negedge clk);
      u_west.ready_off = 0;
      wait_sample(ticket, sampled);
    end
    else begin
      wait_sample(ticket, sampled);
      u_west.ready_off = 0;
    end
    while (adapter_model::resends_seen == resends + 1 && cycle < limit + 4000)
      @(negedge clk);
    second_end = adapter_model::last_resend_cycle;
    if (adapter_model::resends_seen != resends + 2) begin
      bench_error($sformatf("%s: the second resend did not follow the stall", what));
      return;
    end
    wait_response(ticket, "ring read of STORE_ERRORS", value);
    cycles(60);
    miss = after_last > 0 ? sampled - second_end - after_last : 0;
    if (adapter_model::trace)
      $display("%s: LRTY at %0d, resends end at %0d and %0d, STORE_ERRORS +%0d at %0d from the second end", what,
               lrty_edge, first_end, second_end, value - counted, sampled - second_end);

    // the copy that is oldest at W
    if (miss != 0)
      held = 0;
    else if (after_last <= 0) begin
      if (value != counted && value != counted + 1)
        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, ahead of the second end, expected %0d or %0d",
                              what, value, sampled, counted, counted + 1));
      held = held && value == counted;
    end
    else begin
      held = acknowledge && held;
      expected = held ? counted + 1 : counted + 2;
      if (value != expected)
        bench_error($sformatf("%s: STORE_ERRORS read %0d at cycle %0d, %0d after the second resend ended, expected %0d",
                              what, value, sampled, after_last, expected));
    end
    if (miss == 0)
      two_stalls_cases++;
    if (held)
      two_stalls_held++;

    // the copies that the timeout released, and the count
    if (acknowledge && held && miss == 0) begin
      if (!first.released)
        bench_error($sformatf("%s: the LGOOD_%0d did not reach the copy", what, first.hsn));
      two_stalls_acknowledged++;
    end
    cycles(40);
    while (adapter_model::up_list[0].size() > 0) begin
      adapter_model::release_head(0, 0, cycle);
      adapter_model::count(REG_STORE_ERRORS);
    end
    if (!first.released || !second.released)
      bench_error($sformatf("%s: the bench lost track of the copies", what));
    ring_read(REG_STORE_ERRORS, value);
    expected = adapter_model::counters[REG_STORE_ERRORS];
    if (value != expected)
      bench_error($sformatf("%s: STORE_ERRORS reads %0d after the retry, expected %0d", what, value, expected));
    drain(2000);
  endtask

  task automatic test_retry_two_stalls();
    int miss;
    int offsets[3] = '{TWO_STALLS_BEFORE, TWO_STALLS_COUNTED, TWO_STALLS_COUNTED};
    acknowledge_all(0);
    u_west.receiver = 0;
    u_switch.track_headers = 0;
    u_switch.answer_lbad = 0;
    cycles(20);
    measure_read_lag();
    configure(REG_REPLAY, 3 << 24 | TWO_STALLS_TIMEOUT);
    adapter_model::expiry_by_bench = 1;
    for (int extension = 0; extension < 14; extension += 3)
      for (int variant = 0; variant < 3; variant++) begin
        for (int attempt = 0; attempt < 3; attempt++) begin
          two_stalls_case(variant == 2, offsets[variant], extension, miss);
          if (miss == 0)
            break;
          two_stalls_shift += miss;
        end
        if (miss != 0)
          bench_error($sformatf("a read at %0d from the second resend's end was not reached", offsets[variant]));
      end
    adapter_model::expiry_by_bench = 0;
    $display("review E1: %0d retries with two stalled resends", two_stalls_cases);
    $display("review E1: first copy held through the second resend in %0d, released by LGOOD_n there in %0d",
             two_stalls_held, two_stalls_acknowledged);
    $display("FIGURE two_stalls_cases %0d", two_stalls_cases);
    if (two_stalls_acknowledged == 0)
      bench_error("no LGOOD_n reached a copy held behind the second resend");
    configure(REG_REPLAY, REPLAY_RESET);
    check_counters("after the retries with two stalls", 1);
  endtask

  // Review row E3: a header packet of port 0 from the far end reaches the upstream buffer while the stream is held
  // for the LRTY. The LRTY then waits for its follower and leaves in one run with the resend: the LRTY and the
  // resend's first 8 bytes in one word, its last 12 in the next. The far end's packet is sent at offsets around the
  // LBAD, and the shared word is required whenever that packet reached east_rx more than LATENCY_LIMIT edges before
  // the LRTY's word and did not go ahead of it.
  localparam int FOLLOWER_FIRST = -10;    // the far end's packet ahead of the LBAD
  localparam int FOLLOWER_LAST = 12;

  int follower_shared = 0;
  int follower_alone = 0;

  task automatic lrty_follower_case(int offset);
    header_copy copy;
    header_copy follower;
    octets_t packet;
    octets_t lrty;
    longint lrtys;
    longint resends;
    longint limit;
    int index;
    int follower_hsn;
    bit shared;
    string what;

    what = $sformatf("follower sent %0d cycles after the LBAD", offset);
    lrtys = u_west.lrtys_seen[0];
    resends = adapter_model::resends_seen;
    u_switch.send(0, traffic.header_packet(0, 0));
    wait_port_word(0);
    copy = newest_up_copy();
    if (copy == null) begin
      bench_error($sformatf("%s: no copy", what));
      return;
    end

    west_log_clear();
    west_log_on = 1;
    packet = traffic.header_packet(0, 0);
    follower_hsn = packet_builder::hp_hsn(packet);
    if (offset < 0) begin
      u_switch.send(0, packet);
      cycles(-offset);
      u_west.send_lbad(0);
    end
    else begin
      u_west.send_lbad(0);
      cycles(offset);
      u_switch.send(0, packet);
    end
    limit = cycle + 2000;
    while (u_west.lrtys_seen[0] == lrtys && cycle < limit)
      @(negedge clk);
    u_west.ack_headers = 1;
    follower = null;
    while (follower == null && cycle < limit) begin
      foreach (adapter_model::up_list[0][i])
        if (adapter_model::up_list[0][i].hsn == follower_hsn && adapter_model::up_list[0][i] != copy)
          follower = adapter_model::up_list[0][i];
      @(negedge clk);
    end
    drain(2000);
    west_log_on = 0;
    u_west.ack_headers = 0;
    if (follower == null || u_west.lrtys_seen[0] != lrtys + 1) begin
      bench_error($sformatf("%s: no LRTY or no copy of the far end's packet", what));
      return;
    end

    // the LRTY's word
    lrty = packet_builder::link_command(LRTY);
    index = -1;
    foreach (west_log_data[i])
      if (index < 0 && west_log_sop[i] && west_log_be[i][7:0] == 8'hFF) begin
        index = i;
        for (int b = 0; b < 8; b++)
          if (west_log_data[i][8*b +: 8] != lrty[b])
            index = -1;
      end
    if (index < 0) begin
      bench_error($sformatf("%s: no west_tx word of port 0 starts with the LRTY", what));
      return;
    end
    shared = west_log_be[index] != 16'h00FF;
    if (shared) begin
      follower_shared++;
      if (west_log_be[index] != 16'hFFFF || west_log_eop[index] || index + 1 >= west_log_data.size())
        bench_error($sformatf("%s: the LRTY's word has byte enables %04h and eop %0d", what, west_log_be[index],
                              west_log_eop[index]));
      else if (west_log_be[index + 1] != 16'h0FFF || !west_log_eop[index + 1] || west_log_sop[index + 1])
        bench_error($sformatf("%s: the word after the LRTY has byte enables %04h, sop %0d and eop %0d", what,
                              west_log_be[index + 1], west_log_sop[index + 1], west_log_eop[index + 1]));
      else
        for (int b = 0; b < 20; b++)
          if ((b < 8 ? west_log_data[index][8*(b + 8) +: 8] : west_log_data[index + 1][8*(b - 8) +: 8])
              != copy.resend[b]) begin
            bench_error($sformatf("%s: byte %0d of the resend beside the LRTY differs", what, b));
            break;
          end
    end
    else begin
      follower_alone++;
      if (!west_log_eop[index])
        bench_error($sformatf("%s: the LRTY's word of 8 bytes has no eop", what));
      if (adapter_model::resends_seen == resends + 1 && follower.origin + LATENCY_LIMIT < west_log_edge[index])
        bench_error($sformatf("%s: the LRTY left alone at cycle %0d although hsn %0d reached east_rx at %0d",
                              what, west_log_edge[index], follower_hsn, follower.origin));
    end
    if (adapter_model::trace)
      $display("%s: %s, hsn %0d at east_rx %0d cycles before the LRTY, %0d resends", what,
               shared ? "shared word" : "LRTY alone", follower_hsn, west_log_edge[index] - follower.origin,
               adapter_model::resends_seen - resends);
  endtask

  task automatic test_retry_lrty_follower();
    acknowledge_all(0);
    u_west.receiver = 0;
    u_switch.track_headers = 0;
    u_switch.answer_lbad = 0;
    cycles(20);
    for (int offset = FOLLOWER_FIRST; offset <= FOLLOWER_LAST; offset++)
      lrty_follower_case(offset);
    $display("review E3: %0d LRTYs in one word with their resend, %0d alone", follower_shared, follower_alone);
    $display("FIGURE lrty_follower_shared %0d", follower_shared);
    if (follower_shared == 0)
      bench_error("no LRTY waited for a follower");
    check_counters("after the LRTYs with a follower", 1);
  endtask

  task automatic retry_finish();
    u_west.receiver = 0;
    u_switch.track_headers = 0;
    u_switch.answer_lbad = 0;
    u_switch.far_delay = 0;
    u_switch.interleave = 0;
    u_west.drop_percent = 0;
    u_west.lbad_delay = 0;
    u_west.hit_spacing = '{0, 0};
    u_west.hit_resend_percent = 0;
    retry_drain();
  endtask

  task automatic test_retry_all();
    retry_combined = 1;
    test_retry_streams();
    retry_finish();
    test_retry_interleave();
    retry_finish();
    test_retry_full_list();
    retry_finish();
    test_retry_after_reset();
    retry_finish();
    test_retry_no_far_answer();
    retry_finish();
    test_retry_crc16();
    retry_finish();
    test_retry_crossed();
    retry_finish();
    test_retry_cases();
    retry_finish();
    test_retry_overdue();
    retry_finish();
    test_retry_stall();
    retry_finish();
    test_retry_two_stalls();
    retry_finish();
    test_retry_lrty_follower();
    retry_finish();
    test_retry_latency();
    retry_figures(1);
  endtask

  initial begin
    wait (started);
    if (retry_run) begin
      case (test_name)
        "retry_streams": test_retry_streams();
        "retry_interleave": test_retry_interleave();
        "retry_full_list": test_retry_full_list();
        "retry_after_reset": test_retry_after_reset();
        "retry_no_far_answer": test_retry_no_far_answer();
        "retry_crc16": test_retry_crc16();
        "retry_latency": test_retry_latency();
        "retry_crossed": test_retry_crossed();
        "retry_cases": test_retry_cases();
        "retry_overdue": test_retry_overdue();
        "retry_stall": test_retry_stall();
        "retry_two_stalls": test_retry_two_stalls();
        "retry_lrty_follower": test_retry_lrty_follower();
        "retry": test_retry_all();
        default: bench_error($sformatf("unknown test %s", test_name));
      endcase
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "down_partial_words") begin
      test_down_partial_words();
      done = 1;
    end
  end

endmodule
