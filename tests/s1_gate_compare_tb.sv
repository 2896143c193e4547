module s1_gate_compare_tb;

  import usb3_bench_pkg::*;
  import usb3_traffic::*;

  // SETTINGS
  longint cycles_wanted = 200000;
  int unsigned seed = 1;
  int reset_rate = 30;                    // core resets started in 10,000 cycles
  int junk_percent = 15;                  // bursts of random bytes with framing symbols

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4 clk = ~clk;
  always #4.1 ring_clk = ~ring_clk;

  // PORTS
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         west_rx_valid = 1'b0;
  logic [127:0] west_rx_data = '0;
  logic [15:0]  west_rx_be = '0;
  logic         west_rx_sop = 1'b0;
  logic         west_rx_eop = 1'b0;
  logic         west_rx_port = 1'b0;
  logic         west_tx_ready = 1'b0;
  logic         east_tx_credit = 1'b0;
  logic         east_rx_valid = 1'b0;
  logic [127:0] east_rx_data = '0;
  logic [3:0]   east_rx_keep = '0;
  logic [3:0]   east_rx_sof = '0;
  logic [7:0]   ring_in = '0;

  typedef struct packed {
    logic         west_rx_ready;
    logic         west_tx_valid;
    logic [127:0] west_tx_data;
    logic [15:0]  west_tx_be;
    logic         west_tx_sop;
    logic         west_tx_eop;
    logic         west_tx_port;
    logic         east_tx_valid;
    logic [127:0] east_tx_data;
    logic [3:0]   east_tx_keep;
    logic [3:0]   east_tx_sof;
    logic         east_rx_credit;
    logic [7:0]   ring_out;
    logic         sensor_alarm;
    logic [15:0]  scan_out;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  usb3_adapter u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rx_valid  (west_rx_valid),
    .west_rx_ready  (original.west_rx_ready),
    .west_rx_data   (west_rx_data),
    .west_rx_be     (west_rx_be),
    .west_rx_sop    (west_rx_sop),
    .west_rx_eop    (west_rx_eop),
    .west_rx_port   (west_rx_port),
    .west_tx_valid  (original.west_tx_valid),
    .west_tx_ready  (west_tx_ready),
    .west_tx_data   (original.west_tx_data),
    .west_tx_be     (original.west_tx_be),
    .west_tx_sop    (original.west_tx_sop),
    .west_tx_eop    (original.west_tx_eop),
    .west_tx_port   (original.west_tx_port),
    .east_tx_valid  (original.east_tx_valid),
    .east_tx_data   (original.east_tx_data),
    .east_tx_keep   (original.east_tx_keep),
    .east_tx_sof    (original.east_tx_sof),
    .east_tx_credit (east_tx_credit),
    .east_rx_valid  (east_rx_valid),
    .east_rx_data   (east_rx_data),
    .east_rx_keep   (east_rx_keep),
    .east_rx_sof    (east_rx_sof),
    .east_rx_credit (original.east_rx_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (original.ring_out),
    .sensor_alarm   (original.sensor_alarm),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (original.scan_out)
  );

  usb3_adapter_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rx_valid  (west_rx_valid),
    .west_rx_ready  (mutant.west_rx_ready),
    .west_rx_data   (west_rx_data),
    .west_rx_be     (west_rx_be),
    .west_rx_sop    (west_rx_sop),
    .west_rx_eop    (west_rx_eop),
    .west_rx_port   (west_rx_port),
    .west_tx_valid  (mutant.west_tx_valid),
    .west_tx_ready  (west_tx_ready),
    .west_tx_data   (mutant.west_tx_data),
    .west_tx_be     (mutant.west_tx_be),
    .west_tx_sop    (mutant.west_tx_sop),
    .west_tx_eop    (mutant.west_tx_eop),
    .west_tx_port   (mutant.west_tx_port),
    .east_tx_valid  (mutant.east_tx_valid),
    .east_tx_data   (mutant.east_tx_data),
    .east_tx_keep   (mutant.east_tx_keep),
    .east_tx_sof    (mutant.east_tx_sof),
    .east_tx_credit (east_tx_credit),
    .east_rx_valid  (east_rx_valid),
    .east_rx_data   (east_rx_data),
    .east_rx_keep   (east_rx_keep),
    .east_rx_sof    (east_rx_sof),
    .east_rx_credit (mutant.east_rx_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (mutant.ring_out),
    .sensor_alarm   (mutant.sensor_alarm),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (mutant.scan_out)
  );

  traffic_generator traffic = new();

  // COUNTS
  longint resets = 0;
  longint resets_valid_low = 0;         // resets with west_rx_valid low in at least two of their cycles
  longint words_taken = 0;
  longint words_after_reset = 0;        // words taken within 20 cycles after a reset
  longint east_words = 0;
  longint west_tx_words = 0;
  longint ring_frames = 0;
  longint last_reset_end = -1000;

  // WEST SOURCE
  octets_t burst;
  bit      burst_port;
  bit      burst_eop;
  int      offset = 0;
  bit      active = 1'b0;
  int      reset_left = 0;
  int      reset_valid_low = 0;

  function automatic octets_t junk_burst();
    octets_t b;
    int count;
    byte unsigned symbols[5] = '{SHP, SDP, SLC, EPF, END};
    count = random_range(1, 48);
    for (int i = 0; i < count; i++) begin
      if (chance(40))
        b.push_back(symbols[random_range(0, 4)]);
      else
        b.push_back(8'(random32()));
    end
    if (chance(50))
      b = {packet_builder::link_command(lgood(random_range(0, 7))), b};
    return b;
  endfunction

  function automatic void next_burst();
    int pick;
    burst_port = chance(50);
    pick = random_range(0, 99);
    if (pick < junk_percent)
      burst = junk_burst();
    else if (pick < 30)
      burst = packet_builder::link_command(chance(50) ? lgood(random_range(0, 7)) : (chance(50) ? LBAD : LRTY));
    else if (pick < 40)
      burst = traffic.bulk_burst(burst_port, random_range(0, 1024));
    else
      burst = traffic.mixed_burst(burst_port, 10);
    // A burst without its end, cut by the next start
    burst_eop = !chance(5);
    if (!burst_eop && burst.size() > 16)
      burst = packet_builder::slice(burst, 0, random_range(1, burst.size() - 1));
    offset = 0;
    active = 1'b1;
  endfunction

  task automatic drive_word();
    logic [127:0] data;
    logic [15:0]  be;
    int count;
    count = burst.size() - offset > 16 ? 16 : burst.size() - offset;
    data = {random32(), random32(), random32(), random32()};
    be = '0;
    for (int i = 0; i < count; i++) begin
      data[8*i +: 8] = burst[offset + i];
      be[i] = 1'b1;
    end
    west_rx_valid <= 1'b1;
    west_rx_data  <= data;
    west_rx_be    <= be;
    west_rx_sop   <= offset == 0;
    west_rx_eop   <= burst_eop && offset + count >= burst.size();
    west_rx_port  <= offset == 0 || chance(95) ? burst_port : ~burst_port;
  endtask

  // Each cycle after the edge: the reset, then the west word for the next edge
  always @(posedge clk) begin
    bit taken;
    cycle++;
    taken = west_rx_valid && original.west_rx_ready;
    if (taken) begin
      words_taken++;
      if (cycle - last_reset_end < 20)
        words_after_reset++;
      offset += 16;
      if (offset >= burst.size())
        active = 1'b0;
    end

    // CORE RESET
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        last_reset_end = cycle;
        if (reset_valid_low >= 2)
          resets_valid_low++;
      end
    end else if (cycle > 20 && random_range(0, 9999) < reset_rate) begin
      reset_left = random_range(1, 20);
      reset_valid_low = 0;
      resets++;
      rst_n <= 1'b0;
      traffic.restart_sequences();
      if (chance(50))
        active = 1'b0;
    end

    // WEST WORD
    if (!rst_n || reset_left > 0) begin
      // Random bus contents through the reset, often with valid low
      west_rx_valid <= chance(30);
      west_rx_data  <= chance(30) ? '0 : {random32(), random32(), random32(), random32()};
      west_rx_be    <= 16'(random32());
      west_rx_sop   <= chance(50);
      west_rx_eop   <= chance(50);
      west_rx_port  <= chance(50);
      if (!west_rx_valid)
        reset_valid_low++;
    end else if (west_rx_valid && !taken && chance(90)) begin
      // hold the word
    end else if (chance(15)) begin
      west_rx_valid <= 1'b0;
      west_rx_data  <= chance(50) ? '0 : {random32(), random32(), random32(), random32()};
    end else if (chance(2)) begin
      // a word outside a burst
      west_rx_valid <= 1'b1;
      west_rx_data  <= {random32(), random32(), random32(), random32()};
      west_rx_be    <= 16'hFFFF;
      west_rx_sop   <= 1'b0;
      west_rx_eop   <= chance(50);
      west_rx_port  <= chance(50);
    end else begin
      if (!active)
        next_burst();
      drive_word();
    end

    // WEST TRANSMIT AND EAST TRANSMIT
    west_tx_ready  <= chance(85);
    east_tx_credit <= chance(40);
    if (original.west_tx_valid && west_tx_ready)
      west_tx_words++;
  end

  // EAST SOURCE
  logic [31:0] lanes[$];
  bit          lane_first[$];
  int          credits = 0;

  function automatic void queue_upstream();
    octets_t usb3;
    packets_t tunneled;
    bit port;
    int pick;
    int length;
    byte unsigned hopid;
    port = chance(50);
    hopid = port ? 8'd9 : 8'd8;
    if (chance(2))
      hopid = 8'(random_range(0, 127));
    pick = random_range(0, 99);
    if (pick < 30)
      usb3 = packet_builder::link_command(lgood(random_range(0, 7)));
    else if (pick < 38)
      usb3 = packet_builder::link_command(chance(50) ? LRTY : LBAD);
    else if (pick < 45)
      usb3 = packet_builder::link_command(chance(50) ? lgo(random_range(1, 3)) : lcrd(random_range(0, 3)));
    else if (pick < 80)
      usb3 = traffic.header_packet(port, 0);
    else begin
      length = random_range(0, 600);
      usb3 = traffic.header_packet(port, 0, TYPE_DPH, length);
      tunneled = packet_builder::encapsulate(hopid, usb3);
      foreach (tunneled[i])
        for (int j = 0; j < tunneled[i].size() / 4; j++) begin
          lanes.push_back({tunneled[i][4*j+3], tunneled[i][4*j+2], tunneled[i][4*j+1], tunneled[i][4*j]});
          lane_first.push_back(j == 0);
        end
      usb3 = packet_builder::dpp_packet(packet_builder::random_payload(length));
    end
    if (chance(3))
      usb3[random_range(4, usb3.size() - 1)] ^= 8'(1 << random_range(0, 7));
    tunneled = packet_builder::encapsulate(hopid, usb3);
    foreach (tunneled[i])
      for (int j = 0; j < tunneled[i].size() / 4; j++) begin
        lanes.push_back({tunneled[i][4*j+3], tunneled[i][4*j+2], tunneled[i][4*j+1], tunneled[i][4*j]});
        lane_first.push_back(j == 0);
      end
  endfunction

  always @(posedge clk) begin
    int count;
    logic [127:0] data;
    logic [3:0] keep;
    logic [3:0] sof;
    if (!rst_n) begin
      credits = 0;
      east_rx_valid <= 1'b0;
    end else begin
      if (original.east_rx_credit)
        credits++;
      while (lanes.size() < 8)
        queue_upstream();
      if (credits > 0 && chance(50)) begin
        credits--;
        count = random_range(1, 4);
        data = {random32(), random32(), random32(), random32()};
        keep = '0;
        sof = '0;
        for (int j = 0; j < count; j++) begin
          data[32*j +: 32] = lanes.pop_front();
          sof[j] = lane_first.pop_front();
          keep[j] = 1'b1;
        end
        east_rx_valid <= 1'b1;
        east_rx_data  <= data;
        east_rx_keep  <= keep;
        east_rx_sof   <= sof;
        east_words++;
      end else begin
        east_rx_valid <= 1'b0;
        east_rx_keep  <= '0;
        east_rx_sof   <= '0;
      end
    end
  end

  // RING ACCESSES
  octets_t frame;
  int      ring_wait = 0;

  function automatic octets_t ring_request();
    byte unsigned address;
    int unsigned data;
    byte unsigned operation;
    address = 8'(4 * random_range(0, 18));
    operation = chance(70) ? RING_READ : RING_WRITE;
    case (address)
      REG_LP_POLICY: data = random_range(0, 8'h77);
      REG_KEEPALIVE: data = random_range(40, 3000);
      REG_REPLAY:    data = {4'd0, 4'(random_range(1, 5)), 24'(random_range(80, 4000))};
      REG_SENSOR:    data = {6'd0, 10'(random_range(0, 1023)), 16'(random_range(0, 300))};
      REG_HOPID:     data = 32'h0000_0908;
      default:       data = random32();
    endcase
    ring_frames++;
    return {8'h80 | operation << 5 | 8'd1, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
  endfunction

  always @(posedge ring_clk) begin
    if (frame.size() > 0) begin
      ring_in <= frame.pop_front();
    end else begin
      ring_in <= 8'h00;
      if (ring_wait > 0)
        ring_wait--;
      else begin
        frame = ring_request();
        ring_wait = random_range(20, 40);
      end
    end
  end

  // COMPARE
  always @(negedge clk) begin
    if (original !== mutant) begin
      $display("DIFFERENCE cycle %0d, last reset end %0d", cycle, last_reset_end);
      if (original.west_rx_ready !== mutant.west_rx_ready) $display("  west_rx_ready %b %b", original.west_rx_ready, mutant.west_rx_ready);
      if (original.west_tx_valid !== mutant.west_tx_valid) $display("  west_tx_valid");
      if (original.west_tx_data !== mutant.west_tx_data) $display("  west_tx_data %h %h", original.west_tx_data, mutant.west_tx_data);
      if (original.west_tx_be !== mutant.west_tx_be) $display("  west_tx_be");
      if (original.west_tx_sop !== mutant.west_tx_sop || original.west_tx_eop !== mutant.west_tx_eop) $display("  west_tx_sop/eop");
      if (original.west_tx_port !== mutant.west_tx_port) $display("  west_tx_port");
      if (original.east_tx_valid !== mutant.east_tx_valid) $display("  east_tx_valid");
      if (original.east_tx_data !== mutant.east_tx_data) $display("  east_tx_data %h %h", original.east_tx_data, mutant.east_tx_data);
      if (original.east_tx_keep !== mutant.east_tx_keep || original.east_tx_sof !== mutant.east_tx_sof) $display("  east_tx_keep/sof");
      if (original.east_rx_credit !== mutant.east_rx_credit) $display("  east_rx_credit");
      if (original.ring_out !== mutant.ring_out) $display("  ring_out %h %h", original.ring_out, mutant.ring_out);
      if (original.sensor_alarm !== mutant.sensor_alarm) $display("  sensor_alarm");
      $display("COMPARE FAIL");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    seed_random(seed);
    if ($test$plusargs("trace")) begin
      $dumpfile("s1_gate_compare.vcd");
      $dumpvars(0, s1_gate_compare_tb);
    end
    rst_n = 1'b0;
    reset_left = 6;
    wait (cycle >= cycles_wanted);
    $display("seed %0d, reset rate %0d: %0d cycles, %0d resets (%0d with west_rx_valid low twice or more), %0d west words taken (%0d within 20 cycles of a reset end), %0d east words, %0d west_tx words, %0d ring frames",
             seed, reset_rate, cycle, resets, resets_valid_low, words_taken, words_after_reset, east_words, west_tx_words, ring_frames);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
