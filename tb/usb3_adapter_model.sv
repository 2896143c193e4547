package usb3_adapter_model;

  import usb3_bench_pkg::*;

  localparam int ANSWER_CYCLES = 480;
  localparam int STORE_SLOTS = 256;
  localparam int LIST_ENTRIES = 4;
  localparam int STORE_LAG_CYCLES = 1;  // the store acts on a west word's events this much later than on an east word's
  localparam int EVENT_CYCLES = 3;      // an LGOOD_n's last word at east_rx to the release of its copy
  localparam int MERGE_CYCLES = 6;      // a replay taken at the merge point to its first word at east_tx
  localparam int REPLAY_COUNT_LEAD = 4; // a replay's edge into REPLAYS to its first word at east_tx
  localparam int FORGET_CYCLES = 100;   // a released copy is still recognised as a replay this long
  localparam int REPLAY_SLACK = 200;    // scan, a wait behind one DPP and the pipeline
  localparam int DECISION_LEAD = 80;    // a replay is decided up to this long before it shows on east_tx
  localparam int LRTY_CYCLES = 200;     // pipelines, a DPP interleaved with the other port's packets, items on offer

  localparam int SEEN_MATCH = 0;
  localparam int SEEN_REPLAY = 1;
  localparam int SEEN_LOCAL = 2;
  localparam int SEEN_KEEPALIVE = 3;
  localparam int SEEN_WRONG = 4;
  localparam int SEEN_RETRY = 5;
  localparam int SEEN_RESEND = 6;

  // Events that act when the word holding a packet's last byte is taken on west_rx
  localparam int EVENT_ANSWER = 0;
  localparam int EVENT_LGOOD = 1;
  localparam int EVENT_LBAD = 2;
  localparam int EVENT_LAU = 3;
  localparam int EVENT_LXU = 4;
  localparam int EVENT_CAPTURE = 5;
  localparam int EVENT_LRTY = 6;

  class header_copy;
    bit downstream = 0;
    bit port = 0;
    int hsn = 0;
    octets_t bytes;
    octets_t resend;                    // the same header packet with the Delayed bit set
    int burst = -1;
    longint origin = -1;
    int replays = 0;
    longint released_at = -1;
    bit released = 0;
    bit by_lrty = 0;
    bit lrty_passed = 0;
    bit delivered = 0;
    bit optional = 0;
    bit uncertain = 0;
    longint last_sent = -1;
    longint head_since = -1;
  endclass

  class expected_packet;
    octets_t bytes;
    bit optional = 0;
    int burst = -1;
    longint origin = -1;
    header_copy copy;
    header_copy lrty_released[$];
  endclass

  class west_event;
    int kind = 0;
    expected_packet packet;
    bit port = 0;
    int hsn = 0;
    logic [15:0] word = 0;
    int burst = 0;
    int word_index = 0;
    longint taken = -1;
    longint ready_low_at_take = 0;
  endclass

  // The state of the clocks that a wait for LRTY does not count, at the edge that took the LBAD
  class retry_request;
    longint taken = 0;
    longint ready_low = 0;
    longint other_retry = 0;
  endclass

  class adapter_model;

    // CONFIGURATION
    static int unsigned lp_policy = 0;
    static int unsigned hopid_setting = 0;
    static int unsigned keepalive = 0;
    static int unsigned replay_setting = 0;

    // EXPECTED TRAFFIC
    static expected_packet down_expected[$];
    static expected_packet up_expected[2][$];
    static west_event answers[2][$];
    static west_event events[$];
    static longint burst_first_take[int];
    static octets_t assembly[2];
    static bit assembling[2] = '{default: 0};
    static longint assembly_origin[2] = '{default: 0};

    // HEADER STORES
    static header_copy down_list[2][$];
    static header_copy up_list[2][$];
    static header_copy down_copies[$];
    static int down_acknowledged[2] = '{default: 7};  // n of the port's last LGOOD_n from east
    static west_event store_events[$];           // captures and LRTYs from west, waiting for STORE_LAG_CYCLES
    static longint acknowledged_edge[2] = '{default: -1};
    static int acknowledged_releases[2] = '{default: 0};  // downstream copies released by LGOOD_n at that edge

    // RECEIVE FILTER AND LOW-POWER HOLD
    static int expected_hsn[2] = '{default: 0};
    static bit held[2] = '{default: 0};          // from the far end's LGO_Ux at west_tx to the host's answer
    static bit lpma_due[2] = '{default: 0};

    // LOCAL RETRY TOWARD THE HOST
    static int lbad_pending[2] = '{default: 0};  // the host's LBADs taken and not yet answered by an LRTY
    static retry_request lbads[2][$];
    static longint other_retry_cycles[2] = '{default: 0};  // cycles in which the other port's retry runs
    static header_copy resend_due[2][$];         // copies still to be resent behind the port's last LRTY
    static int resend_counts[2][$];              // resends due behind each LRTY
    static longint last_resend_cycle = -1;       // edge that took the last resend's last word
    static bit expiry_by_bench = 0;              // the test releases overdue upstream copies itself

    // COUNTERS AND FIGURES
    static int unsigned counters[int];
    static longint counted_edges[int][$];   // edge from which each event since the last clear is in its counter
    static longint cleared_edge[int];       // edge at which the last timed clear took effect
    static int replays_seen = 0;
    static int down_replays_seen = 0;
    static int local_answers_seen = 0;
    static int released_at_limit = 0;
    static int release_replays[int];    // released downstream copies by their number of replays
    static int max_answer_cycles = 0;
    static int retries_seen = 0;
    static int resends_seen = 0;
    static longint max_lrty_cycles = 0;
    static longint last_lrty_cycles = 0;
    static longint last_down_latency = -1;
    static longint last_up_latency = -1;
    static longint west_ready_low_total = 0;
    static bit replay_check_enabled = 0;

    static function automatic void reset();
      lp_policy = 0;
      hopid_setting = 32'h0000_0908;
      keepalive = 8192;
      replay_setting = 32'h0300_1000;
      down_expected.delete();
      events.delete();
      burst_first_take.delete();
      down_copies.delete();
      store_events.delete();
      acknowledged_edge = '{default: -1};
      acknowledged_releases = '{default: 0};
      for (int p = 0; p < 2; p++) begin
        up_expected[p].delete();
        answers[p].delete();
        down_list[p].delete();
        up_list[p].delete();
        assembling[p] = 0;
        expected_hsn[p] = 0;
        down_acknowledged[p] = 7;
        held[p] = 0;
        lpma_due[p] = 0;
        lbad_pending[p] = 0;
        lbads[p].delete();
        resend_due[p].delete();
        resend_counts[p].delete();
      end
      counters.delete();
      counted_edges.delete();
      cleared_edge.delete();
      for (int address = REG_DOWN_CRC5; address <= REG_STORE_ERRORS; address += 4) begin
        counters[address] = 0;
        counted_edges[address] = {};
      end
    endfunction

    static function automatic byte unsigned hopid(bit port);
      return port ? hopid_setting[14:8] : hopid_setting[6:0];
    endfunction

    static function automatic int replay_timeout();
      return replay_setting[23:0];
    endfunction

    static function automatic int replay_limit();
      return replay_setting[27:24];
    endfunction

    static function automatic void write_register(int address, int unsigned value);
      case (address)
        REG_LP_POLICY: lp_policy = value & 32'h77;
        REG_HOPID: hopid_setting = value & 32'h7F7F;
        REG_KEEPALIVE: keepalive = value & 32'hF_FFFF;
        REG_REPLAY: replay_setting = value & 32'h0FFF_FFFF;
        default:
          if (counters.exists(address)) begin
            counters[address] = 0;
            counted_edges[address].delete();
          end
      endcase
    endfunction

    // A clear that took effect at edge cleared keeps the events counted after that edge, and a later event whose
    // edge is no later than the clear's is lost, since the clear wins in its own cycle.
    static function automatic void clear_counter(int address, longint cleared);
      longint kept[$];
      kept = counted_edges[address].find(item) with (item > cleared);
      counted_edges[address] = kept;
      counters[address] = kept.size() < 32'hFFFF ? kept.size() : 32'hFFFF;
      cleared_edge[address] = cleared;
      if (trace)
        $display("model cycle %0d: clear %02h at edge %0d, %0d events kept", cycle, address, cleared, kept.size());
    endfunction

    static bit trace = 0;

    static function automatic void count(int address, longint from_edge = -1);
      if (from_edge < 0)
        from_edge = cycle;
      if (cleared_edge.exists(address) && from_edge <= cleared_edge[address]) begin
        if (trace)
          $display("model cycle %0d: count %02h at edge %0d lost to the clear", cycle, address, from_edge);
        return;
      end
      if (trace)
        $display("model cycle %0d: count %02h", cycle, address);
      counted_edges[address].push_back(from_edge);
      if (counters[address] < 32'hFFFF)
        counters[address]++;
    endfunction

    // HEADER STORES
    // A packet that finds its list full gets an uncertain copy, kept only to recognise a replay if the adapter's
    // list had room after all.
    // A capture does not see the room that an acknowledgment frees in the same cycle, which the unreleased count holds.
    static function automatic header_copy capture(bit downstream, bit port, octets_t bytes, int hsn, int burst,
                                                  int unreleased = 0);
      header_copy c;
      int used;
      bit full;
      used = downstream ? down_list[0].size() + down_list[1].size() : up_list[0].size() + up_list[1].size();
      full = used + unreleased >= STORE_SLOTS
             || (downstream ? down_list[port].size() : up_list[port].size()) + unreleased >= LIST_ENTRIES;
      if (trace)
        $display("model cycle %0d: capture hsn %0d port %0d %s, list of %0d", cycle, hsn, port,
                 downstream ? "downstream" : "upstream", downstream ? down_list[port].size() : up_list[port].size());
      if (full)
        count(REG_STORE_ERRORS);
      if (full && !downstream)
        return null;
      c = new;
      c.downstream = downstream;
      c.port = port;
      c.hsn = hsn;
      c.bytes = bytes;
      c.resend = packet_builder::delayed(bytes);
      c.burst = burst;
      c.head_since = cycle;
      c.uncertain = full;
      if (downstream) begin
        if (!full)
          down_list[port].push_back(c);
        down_copies.push_back(c);
      end
      else
        up_list[port].push_back(c);
      return c;
    endfunction

    static function automatic void release_head(bit downstream, bit port, longint now);
      header_copy c;
      if (trace)
        $display("model cycle %0d: release the oldest %s copy of port %0d", now, downstream ? "downstream" : "upstream",
                 port);
      if (downstream)
        c = down_list[port].pop_front();
      else
        c = up_list[port].pop_front();
      c.released = 1;
      c.released_at = now;
      if (downstream) begin
        if (!release_replays.exists(c.replays))
          release_replays[c.replays] = 0;
        release_replays[c.replays]++;
      end
      if (downstream && down_list[port].size() > 0)
        down_list[port][0].head_since = now;
    endfunction

    // An LGOOD releases the oldest copy of its port when the HSNs match, else it is counted. An LGOOD from east that
    // finds the downstream list empty is not counted, since the far end's local retry makes that normal.
    static function automatic void acknowledge(bit downstream, bit port, int hsn, longint now);
      if (trace)
        $display("model cycle %0d: LGOOD_%0d of port %0d for the %s list of %0d, head hsn %0d", now, hsn, port,
                 downstream ? "downstream" : "upstream", downstream ? down_list[port].size() : up_list[port].size(),
                 (downstream ? down_list[port].size() : up_list[port].size()) > 0
                   ? (downstream ? down_list[port][0].hsn : up_list[port][0].hsn) : -1);
      if (downstream && down_list[port].size() > 0 && down_list[port][0].hsn == hsn) begin
        if (acknowledged_edge[port] != now)
          acknowledged_releases[port] = 0;
        acknowledged_edge[port] = now;
        acknowledged_releases[port]++;
        release_head(1, port, now);
      end
      else if (!downstream && up_list[port].size() > 0 && up_list[port][0].hsn == hsn)
        release_head(0, port, now);
      else if (!downstream || down_list[port].size() > 0)
        count(REG_STORE_ERRORS);
    endfunction

    static function automatic void release_all(bit downstream, bit port, longint now, expected_packet lrty);
      while ((downstream ? down_list[port].size() : up_list[port].size()) > 0) begin
        if (downstream && lrty != null) begin
          down_list[port][0].by_lrty = 1;
          lrty.lrty_released.push_back(down_list[port][0]);
        end
        release_head(downstream, port, now);
      end
    endfunction

    // DOWNSTREAM
    static function automatic expected_packet expect_down(octets_t usb3, bit port, int burst, int dpp_length,
                                                          bit optional, header_copy copy);
      packets_t tunneled;
      expected_packet e;
      tunneled = packet_builder::encapsulate(hopid(port), usb3, dpp_length);
      foreach (tunneled[i]) begin
        e = new;
        e.bytes = tunneled[i];
        e.optional = optional;
        e.burst = burst;
        e.copy = copy;
        down_expected.push_back(e);
      end
      return e;
    endfunction

    static function automatic west_event add_event(int kind, bit port, int hsn, logic [15:0] word, int burst,
                                                   int last_byte);
      west_event v;
      v = new;
      v.kind = kind;
      v.port = port;
      v.hsn = hsn;
      v.word = word;
      v.burst = burst;
      v.word_index = last_byte / 16;
      if (kind == EVENT_ANSWER)
        answers[port].push_back(v);
      else
        events.push_back(v);
      return v;
    endfunction

    static function automatic void handle_down_link(bit port, octets_t usb3, int burst, int last_byte);
      logic [15:0] first;
      logic [10:0] body;
      expected_packet e;
      west_event v;
      first = {usb3[5], usb3[4]};
      body = first[10:0];
      if (first != {usb3[7], usb3[6]} || !packet_builder::word_crc_good(first)) begin
        count(REG_DOWN_CRC5);
        void'(expect_down(usb3, port, burst, -1, 0, null));
        return;
      end
      if (body == LUP || body == LDN || body == LPMA)
        return;
      e = expect_down(usb3, port, burst, -1, 0, null);
      if (body == 11'h201 || body == 11'h202 || body == 11'h203)
        void'(add_event(EVENT_ANSWER, port, 0,
                        packet_builder::link_word(lp_policy[4 * port + body[1:0] - 1] ? LAU : LXU), burst, last_byte));
      else if (body[10:3] == 8'h00)
        void'(add_event(EVENT_LGOOD, port, body[2:0], first, burst, last_byte));
      else if (body == LBAD)
        void'(add_event(EVENT_LBAD, port, 0, first, burst, last_byte));
      else if (body == LRTY) begin
        v = add_event(EVENT_LRTY, port, 0, first, burst, last_byte);
        v.packet = e;
      end
      else if (body == LAU)
        void'(add_event(EVENT_LAU, port, 0, first, burst, last_byte));
      else if (body == LXU)
        void'(add_event(EVENT_LXU, port, 0, first, burst, last_byte));
    endfunction

      // The copy is taken when the packet's last word is taken, as the adapter decides it a few cycles later. A packet
    // with a bad CRC-16 or a bad CRC-5 in its link control word gets no copy.
    static function automatic void handle_down_header(bit port, octets_t usb3, int burst, bit optional, int last_byte);
      expected_packet e;
      west_event v;
      if (!packet_builder::word_crc_good({usb3[19], usb3[18]}))
        count(REG_DOWN_CRC5);
      if (packet_builder::crc16(usb3, 4, 12) != {usb3[17], usb3[16]})
        count(REG_DOWN_CRC16);
      e = expect_down(usb3, port, burst, -1, optional, null);
      if (packet_builder::crc16(usb3, 4, 12) == {usb3[17], usb3[16]}
          && packet_builder::word_crc_good({usb3[19], usb3[18]})) begin
        v = add_event(EVENT_CAPTURE, port, usb3[18][2:0], 16'h0, burst, last_byte);
        v.packet = e;
      end
    endfunction

    // A cut DPP completes only the chunk in progress, with zero bytes.
    static function automatic void cut_data(bit port, octets_t usb3, int burst, int dph_data, int received);
      packets_t tunneled;
      expected_packet e;
      int last;
      tunneled = packet_builder::encapsulate(hopid(port), usb3, dph_data);
      last = (received - 1) / 256;
      foreach (tunneled[i])
        if (i <= last) begin
          e = new;
          e.bytes = tunneled[i];
          e.burst = burst;
          down_expected.push_back(e);
        end
    endfunction

    // Bursts are modelled as the source begins them, so the expected east stream follows the order of west_rx. A
    // burst without eop ends where the next sop cuts it, which counts once with whatever is cut there.
    static function automatic void down_burst(bit port, octets_t bytes, int burst, bit ended = 1);
      int at;
      int kind;
      int remaining;
      int length;
      int dph_data;
      bit after_dph;
      octets_t usb3;
      at = 0;
      after_dph = 0;
      dph_data = 0;
      while (at < bytes.size()) begin
        kind = packet_builder::packet_kind(bytes, at);
        remaining = bytes.size() - at;
        if (after_dph && kind != KIND_DPP && remaining >= 4)
          count(REG_DOWN_FRAMING);
        if (remaining < 4) begin
          count(REG_DOWN_FRAMING);
          return;
        end
        if (kind == KIND_NONE || (kind == KIND_DPP && !after_dph)) begin
          count(REG_DOWN_FRAMING);
          return;
        end
        length = kind == KIND_LC ? 8 : kind == KIND_HP ? 20 : dph_data + 12;
        if (remaining < length) begin
          count(REG_DOWN_FRAMING);
          usb3 = packet_builder::slice(bytes, at, length);
          if (kind == KIND_DPP) begin
            if (remaining - 4 >= dph_data + 4) begin
              if (packet_builder::crc32(usb3, 4, dph_data) != {usb3[dph_data+7], usb3[dph_data+6], usb3[dph_data+5],
                                                                usb3[dph_data+4]})
                count(REG_DOWN_CRC32);
              void'(expect_down(usb3, port, burst, dph_data, 0, null));
            end
            else
              cut_data(port, usb3, burst, dph_data, remaining - 4);
          end
          else
            void'(expect_down(usb3, port, burst, -1, 0, null));
          return;
        end
        usb3 = packet_builder::slice(bytes, at, length);
        if (kind == KIND_LC)
          handle_down_link(port, usb3, burst, at + 7);
        else if (kind == KIND_HP) begin
          if (packet_builder::is_dph(usb3) && packet_builder::dph_length(usb3) > 1024) begin
            handle_down_header(port, usb3, burst, 0, at + 19);
            count(REG_DOWN_FRAMING);
            return;
          end
          handle_down_header(port, usb3, burst, 0, at + 19);
        end
        else begin
          if (packet_builder::crc32(usb3, 4, dph_data) != {usb3[length-5], usb3[length-6], usb3[length-7],
                                                            usb3[length-8]})
            count(REG_DOWN_CRC32);
          if (usb3[length-4] != END || usb3[length-3] != END || usb3[length-2] != END || usb3[length-1] != EPF)
            count(REG_DOWN_FRAMING);
          void'(expect_down(usb3, port, burst, dph_data, 0, null));
        end
        after_dph = kind == KIND_HP && packet_builder::is_dph(usb3);
        if (after_dph)
          dph_data = packet_builder::dph_length(usb3);
        at += length;
      end
      if (after_dph || !ended)
        count(REG_DOWN_FRAMING);
    endfunction

    // The host's resend of a packet that the far end has already acknowledged gets no downstream copy.
    static function automatic bit past_acknowledged(bit port, int hsn);
      return (hsn - down_acknowledged[port] - 1 + 16) % 8 < LIST_ENTRIES;
    endfunction

    static function automatic void down_word_taken(int burst, int index, longint now);
      west_event v;
      retry_request request;
      if (index == 0)
        burst_first_take[burst] = now;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < answers[p].size(); i++)
          if (answers[p][i].burst == burst && answers[p][i].word_index == index) begin
            answers[p][i].taken = now;
            answers[p][i].ready_low_at_take = west_ready_low_total;
          end
      for (int i = 0; i < events.size(); i++)
        if (events[i].burst == burst && events[i].word_index == index) begin
          v = events[i];
          events.delete(i);
          i--;
          case (v.kind)
            EVENT_LGOOD:
              acknowledge(0, v.port, v.hsn, now);
            // A second LBAD before the port's LRTY has left is answered by that LRTY.
            EVENT_LBAD: if (lbad_pending[v.port] == 0) begin
              request = new;
              request.taken = now;
              request.ready_low = west_ready_low_total;
              request.other_retry = other_retry_cycles[v.port];
              lbad_pending[v.port]++;
              lbads[v.port].push_back(request);
            end
            EVENT_LAU: begin
              if (held[v.port])
                lpma_due[v.port] = 1;
              held[v.port] = 0;
            end
            EVENT_LXU:
              held[v.port] = 0;
            EVENT_LRTY, EVENT_CAPTURE: begin
              v.taken = now;
              store_events.push_back(v);
            end
          endcase
        end
    endfunction

    // The downstream store acts on a word's capture or LRTY from west STORE_LAG_CYCLES later, measured against
    // east_rx, than on an LGOOD_n from east. So an LGOOD_n taken up to that many edges after the word comes first.
    // The switch reports an east word one edge before the adapter takes it, so at this edge's timers every LGOOD_n
    // taken up to now has been seen and none later. An LGOOD_n that reaches the store in the capture's own cycle
    // counts as acknowledged but frees no room for it.
    static function automatic void apply_store_events(longint now);
      west_event v;
      longint taken;
      int unreleased;
      while (store_events.size() > 0 && store_events[0].taken + STORE_LAG_CYCLES <= now) begin
        v = store_events.pop_front();
        taken = v.taken;
        unreleased = acknowledged_edge[v.port] == taken + STORE_LAG_CYCLES ? acknowledged_releases[v.port] : 0;
        if (v.kind == EVENT_LRTY)
          release_all(1, v.port, taken, v.packet);
        else if (past_acknowledged(v.port, v.hsn)) begin
          v.packet.copy = capture(1, v.port, v.packet.bytes, v.hsn, v.burst, unreleased);
          v.packet.copy.optional = v.packet.optional;
          v.packet.copy.head_since = taken;
        end
        else if (trace)
          $display("model cycle %0d: no copy of hsn %0d port %0d, last acknowledged %0d", taken, v.hsn, v.port,
                   down_acknowledged[v.port]);
      end
    endfunction

    // A downstream copy dates from the first word of its burst, known once that word is taken.
    static function automatic longint origin_of(header_copy c);
      if (c.origin < 0 && c.burst >= 0 && burst_first_take.exists(c.burst))
        c.origin = burst_first_take[c.burst];
      return c.origin;
    endfunction

    // UPSTREAM
    static function automatic void expect_up(bit port, octets_t usb3, longint origin, header_copy copy);
      expected_packet e;
      e = new;
      e.bytes = usb3;
      e.origin = origin;
      e.copy = copy;
      up_expected[port].push_back(e);
    endfunction

    // The adapter takes the packet's first lane at edge first_lane and its last at edge now, when its events act.
    // Start flags inside a packet are counted by the switch, word by word.
    static function automatic void up_packet(octets_t t, longint first_lane, longint now);
      bit port;
      logic [3:0] pdf;
      octets_t payload;
      octets_t usb3;
      logic [15:0] first;
      logic [31:0] crc;
      header_copy copy;
      bit good;
      int size;
      if (t[3] != packet_builder::hec(t[0], t[1], t[2])) begin
        count(REG_UP_HEC);
        return;
      end
      if (t[0] == hopid(0))
        port = 0;
      else if (t[0] == hopid(1))
        port = 1;
      else begin
        count(REG_UP_DROPPED);
        return;
      end
      pdf = packet_builder::tunnel_pdf(t);
      payload = packet_builder::tunnel_payload(t);
      if (pdf == PDF_LC) begin
        if (payload.size() != 4) begin
          count(REG_UP_DROPPED);
          return;
        end
        first = {payload[1], payload[0]};
        usb3 = {SLC, SLC, SLC, EPF};
        append(usb3, payload);
        if (first != {payload[3], payload[2]} || !packet_builder::word_crc_good(first)) begin
          count(REG_UP_CRC5);
          expect_up(port, usb3, first_lane, null);
          return;
        end
        // The host has had the adapter's own LRTY, so the far end's goes no further.
        if (first[10:0] inside {LAU, LXU, LPMA, LUP, LDN, LRTY})
          return;
        if (first[10:3] == 8'h00) begin
          down_acknowledged[port] = first[2:0];
          acknowledge(1, port, first[2:0], now);
        end
        expect_up(port, usb3, first_lane, null);
      end
      else if (pdf == PDF_HP) begin
        if (payload.size() != 16) begin
          count(REG_UP_DROPPED);
          return;
        end
        usb3 = {SHP, SHP, SHP, EPF};
        append(usb3, payload);
        good = packet_builder::crc16(usb3, 4, 12) == {usb3[17], usb3[16]};
        if (!good)
          count(REG_UP_CRC16);
        if (!packet_builder::word_crc_good({usb3[19], usb3[18]})) begin
          count(REG_UP_CRC5);
          good = 0;
        end
        if (usb3[18][2:0] != expected_hsn[port]) begin
          count(REG_UP_DROPPED);
          return;
        end
        copy = null;
        if (good) begin
          expected_hsn[port] = (expected_hsn[port] + 1) % 8;
          copy = capture(0, port, usb3, usb3[18][2:0], -1);
          if (copy != null)
            copy.origin = now;
        end
        expect_up(port, usb3, first_lane, copy);
      end
      else if (pdf[3:2] == 2'b01) begin
        if (pdf[1]) begin
          assembly[port] = {SDP, SDP, SDP, EPF};
          assembling[port] = 1;
          assembly_origin[port] = first_lane;
        end
        else if (!assembling[port]) begin
          assembly[port] = {};
          assembling[port] = 1;
          assembly_origin[port] = first_lane;
        end
        append(assembly[port], payload);
        if (pdf[0]) begin
          size = assembly[port].size();
          if (size >= 8 && assembly[port][0] == SDP) begin
            crc = {assembly[port][size-1], assembly[port][size-2], assembly[port][size-3], assembly[port][size-4]};
            if (packet_builder::crc32(assembly[port], 4, size - 8) != crc)
              count(REG_UP_CRC32);
          end
          append(assembly[port], {END, END, END, EPF});
          expect_up(port, assembly[port], assembly_origin[port], null);
          assembling[port] = 0;
        end
      end
      else
        count(REG_UP_DROPPED);
    endfunction

    // OUTPUT CHECKS
    // A replay may still go out when the merge point takes it in the cycle its copy is released, so it may begin at
    // east_tx up to EVENT_CYCLES + MERGE_CYCLES after the word that released the copy reached east_rx.
    static function automatic void replay_seen(header_copy c, longint first_seen, longint now);
      header_copy head;
      check_replays(now);
      if (!c.released && !c.uncertain && down_list[c.port].size() > 0 && down_list[c.port][0] != c) begin
        head = down_list[c.port][0];
        if (head.replays >= replay_limit()
            && now + DECISION_LEAD >= (head.replays == 0 ? origin_of(head) : head.last_sent) + replay_timeout()) begin
          release_head(1, c.port, now);
          released_at_limit++;
          count(REG_STORE_ERRORS);
        end
      end
      c.replays++;
      replays_seen++;
      down_replays_seen++;
      count(REG_REPLAYS, first_seen - REPLAY_COUNT_LEAD);
      if (c.uncertain)
        ;
      else if (c.released && c.by_lrty && c.lrty_passed)
        bench_error($sformatf("east_tx replay of hsn %0d port %0d behind the LRTY that released it", c.hsn, c.port));
      else if (c.released && !c.by_lrty && first_seen > c.released_at + EVENT_CYCLES + MERGE_CYCLES)
        bench_error($sformatf("east_tx replay of hsn %0d port %0d begins %0d cycles after the LGOOD_n that released it",
                              c.hsn, c.port, first_seen - c.released_at));
      else if (!c.released && down_list[c.port].size() > 0 && down_list[c.port][0] != c
               && first_seen > down_list[c.port][0].head_since + EVENT_CYCLES + MERGE_CYCLES)
        bench_error($sformatf("east_tx replay of hsn %0d port %0d while hsn %0d is older", c.hsn, c.port,
                              down_list[c.port][0].hsn));
      else if (c.replays > replay_limit())
        bench_error($sformatf("east_tx replay %0d of hsn %0d port %0d beyond the limit of %0d", c.replays, c.hsn,
                              c.port, replay_limit()));
      else if (origin_of(c) >= 0 && now < c.origin + longint'(c.replays) * replay_timeout())
        bench_error($sformatf("east_tx replay %0d of hsn %0d port %0d at %0d cycles after it was taken, timeout %0d",
                              c.replays, c.hsn, c.port, now - c.origin, replay_timeout()));
      c.last_sent = now;
    endfunction

    static function automatic int east_packet(octets_t t, longint first_seen, longint now);
      expected_packet e;
      int skip;
      while (down_expected.size() > 0) begin
        e = down_expected[0];
        if (e.bytes == t) begin
          void'(down_expected.pop_front());
          if (e.copy != null) begin
            e.copy.delivered = 1;
            e.copy.last_sent = now;
          end
          foreach (e.lrty_released[i])
            e.lrty_released[i].lrty_passed = 1;
          if (burst_first_take.exists(e.burst))
            last_down_latency = now - burst_first_take[e.burst];
          return SEEN_MATCH;
        end
        if (!e.optional)
          break;
        void'(down_expected.pop_front());
      end
      // A replay is the copy with the Delayed bit set and its CRC-5 renewed.
      if (packet_builder::tunnel_pdf(t) == PDF_HP)
        foreach (down_copies[i])
          if (down_copies[i].delivered && (down_copies[i].resend == t || down_copies[i].bytes == t)) begin
            if (down_copies[i].resend != t)
              bench_error($sformatf("east_tx replay of hsn %0d port %0d without the Delayed bit",
                                    down_copies[i].hsn, down_copies[i].port));
            replay_seen(down_copies[i], first_seen, now);
            return SEEN_REPLAY;
          end
      if (down_expected.size() > 0)
        bench_error($sformatf("east_tx sent %s (%s), expected %s (%s), %s", packet_builder::describe_tunneled(t),
                              packet_builder::hex_text(t), packet_builder::describe_tunneled(down_expected[0].bytes),
                              packet_builder::hex_text(down_expected[0].bytes),
                              first_difference(t, down_expected[0].bytes)));
      else
        bench_error($sformatf("east_tx sent %s (%s) with nothing expected", packet_builder::describe_tunneled(t),
                              packet_builder::hex_text(t)));
      skip = -1;
      for (int i = 1; i < down_expected.size() && i < 64 && skip < 0; i++)
        if (down_expected[i].bytes == t)
          skip = i;
      if (skip > 0) begin
        bench_error($sformatf("east_tx lost %0d expected packets before this one", skip));
        for (int i = 0; i <= skip; i++)
          void'(down_expected.pop_front());
      end
      return SEEN_WRONG;
    endfunction

    static function automatic string first_difference(octets_t seen, octets_t expected);
      for (int i = 0; i < seen.size() && i < expected.size(); i++)
        if (seen[i] != expected[i])
          return $sformatf("first difference at byte %0d: %02h, expected %02h", i, seen[i], expected[i]);
      return $sformatf("%0d bytes, expected %0d", seen.size(), expected.size());
    endfunction

    static function automatic int up_head_length(bit port);
      if (up_expected[port].size() == 0)
        return -1;
      return up_expected[port][0].bytes.size();
    endfunction

    static function automatic int local_answer(bit port, logic [15:0] word, longint now);
      west_event a;
      longint waited;
      local_answers_seen++;
      if (answers[port].size() == 0) begin
        bench_error($sformatf("west_tx port %0d sent %s with no LGO_Ux to answer", port,
                              packet_builder::link_name(word)));
        return SEEN_WRONG;
      end
      a = answers[port].pop_front();
      if (a.word != word)
        bench_error($sformatf("west_tx port %0d answered %s, expected %s", port, packet_builder::link_name(word),
                              packet_builder::link_name(a.word)));
      if (a.taken < 0)
        bench_error($sformatf("west_tx port %0d answered %s before its LGO_Ux was taken", port,
                              packet_builder::link_name(word)));
      else begin
        waited = now - a.taken - (west_ready_low_total - a.ready_low_at_take);
        if (waited > max_answer_cycles)
          max_answer_cycles = waited;
        if (waited > ANSWER_CYCLES)
          bench_error($sformatf("west_tx port %0d answered %s %0d cycles after its LGO_Ux was taken", port,
                                packet_builder::link_name(word), waited));
      end
      return SEEN_LOCAL;
    endfunction

    static function automatic int west_packet(bit port, octets_t usb3, longint now);
      logic [15:0] first;
      expected_packet e;
      bit link;
      int skip;
      link = packet_builder::packet_kind(usb3, 0) == KIND_LC;
      first = link ? {usb3[5], usb3[4]} : 16'h0;
      if (link && first == {usb3[7], usb3[6]} && packet_builder::word_crc_good(first)) begin
        // An answer to the host's LGO_Ux goes out as usual, so where it crosses the far end's it may come during
        // the hold and ahead of a due LPMA.
        if ((first[10:0] == LAU || first[10:0] == LXU) && answers[port].size() > 0)
          return local_answer(port, first, now);
        if (lpma_due[port]) begin
          lpma_due[port] = 0;
          if (first[10:0] == LPMA)
            return SEEN_LOCAL;
          bench_error($sformatf("west_tx port %0d sent %s where LPMA was due", port, packet_builder::link_name(first)));
        end
        else if (first[10:0] == LPMA) begin
          bench_error($sformatf("west_tx port %0d sent LPMA with no LAU to answer", port));
          return SEEN_WRONG;
        end
        // A retry that started before the hold goes on through it.
        if (first[10:0] == LRTY)
          return retry_seen(port, now);
        if (held[port])
          bench_error($sformatf("west_tx port %0d sent %s during its low-power hold", port,
                                packet_builder::link_name(first)));
        if (first[10:0] == LAU || first[10:0] == LXU)
          return local_answer(port, first, now);
        if (first[10:0] == LUP)
          return SEEN_KEEPALIVE;
      end
      else begin
        if (held[port] && resends_left(port) == 0)
          bench_error($sformatf("west_tx port %0d sent %s during its low-power hold", port,
                                packet_builder::describe(usb3)));
        if (lpma_due[port]) begin
          lpma_due[port] = 0;
          bench_error($sformatf("west_tx port %0d sent %s where LPMA was due", port, packet_builder::describe(usb3)));
        end
      end

      // Behind an LRTY only the resends may go until the last of them.
      if (resends_left(port) > 0) begin
        if (!link && usb3 == resend_due[port][0].resend) begin
          resend_due[port][0].delivered = 1;
          void'(resend_due[port].pop_front());
          resends_seen++;
          last_resend_cycle = now;
          return SEEN_RESEND;
        end
        bench_error($sformatf("west_tx port %0d sent %s where the resend of %s was due", port,
                              packet_builder::describe(usb3), packet_builder::describe(resend_due[port][0].resend)));
        resend_due[port].delete();
      end

      if (up_expected[port].size() > 0) begin
        e = up_expected[port][0];
        if (e.bytes == usb3) begin
          void'(up_expected[port].pop_front());
          if (e.copy != null)
            e.copy.delivered = 1;
          last_up_latency = now - e.origin;
          if (link && first[10:2] == 9'h080 && first[1:0] != 0 && packet_builder::word_crc_good(first))
            held[port] = 1;
          return SEEN_MATCH;
        end
      end
      if (up_expected[port].size() > 0)
        bench_error($sformatf("west_tx port %0d sent %s (%s), expected %s (%s), %s", port,
                              packet_builder::describe(usb3), packet_builder::hex_text(usb3),
                              packet_builder::describe(up_expected[port][0].bytes),
                              packet_builder::hex_text(up_expected[port][0].bytes),
                              first_difference(usb3, up_expected[port][0].bytes)));
      else
        bench_error($sformatf("west_tx port %0d sent %s (%s) with nothing expected", port,
                              packet_builder::describe(usb3), packet_builder::hex_text(usb3)));
      skip = -1;
      for (int i = 1; i < up_expected[port].size() && i < 64 && skip < 0; i++)
        if (up_expected[port][i].bytes == usb3)
          skip = i;
      if (skip > 0) begin
        bench_error($sformatf("west_tx port %0d lost %0d expected packets before this one", port, skip));
        for (int i = 0; i <= skip; i++)
          void'(up_expected[port].pop_front());
      end
      return SEEN_WRONG;
    endfunction

    // LOCAL RETRY
    // A copy released before its resend is skipped.
    static function automatic int resends_left(bit port);
      for (int i = 0; i < resend_due[port].size(); i++)
        if (resend_due[port][i].released) begin
          resend_due[port].delete(i);
          i--;
        end
      return resend_due[port].size();
    endfunction

    // The copies whose header packets reached west_tx ahead of the LRTY had passed the merge point when the retry
    // started, and they are resent in list order. The rest of the list follows the resends by itself.
    static function automatic int retry_seen(bit port, longint now);
      retry_request request;
      longint waited;
      if (lbad_pending[port] == 0) begin
        bench_error($sformatf("west_tx port %0d sent LRTY with no LBAD from the host to answer", port));
        return SEEN_WRONG;
      end
      if (resends_left(!port) > 0)
        bench_error($sformatf("west_tx port %0d sent LRTY while %0d resends of port %0d were still due", port,
                              resends_left(!port), !port));
      lbad_pending[port]--;
      request = lbads[port].pop_front();
      waited = now - request.taken - (west_ready_low_total - request.ready_low)
               - (other_retry_cycles[port] - request.other_retry);
      last_lrty_cycles = waited;
      if (waited > max_lrty_cycles)
        max_lrty_cycles = waited;
      if (waited > LRTY_CYCLES)
        bench_error($sformatf("west_tx port %0d sent LRTY %0d cycles after its LBAD was taken", port, waited));
      retries_seen++;
      resend_due[port].delete();
      foreach (up_list[port][i])
        if (up_list[port][i].delivered)
          resend_due[port].push_back(up_list[port][i]);
      resend_counts[port].push_back(resend_due[port].size());
      if (trace)
        $display("model cycle %0d: LRTY on port %0d, %0d cycles after its LBAD, %0d resends due", now, port,
                 waited, resend_due[port].size());
      return SEEN_RETRY;
    endfunction

    static function automatic bit retry_active(bit port);
      return lbad_pending[port] > 0 || resends_left(port) > 0;
    endfunction

    // One retry runs at a time, so an LRTY may wait while the other port's runs.
    static function automatic void retry_tick();
      for (int p = 0; p < 2; p++)
        if (retry_active(!p))
          other_retry_cycles[p]++;
    endfunction

    // TIMERS
    // The oldest copy of each port must be sent again once its timeout has passed, and goes at the timeout after
    // its last replay.
    static function automatic void check_replays(longint now);
      header_copy c;
      longint reference;
      longint due;
      for (int p = 0; p < 2; p++) begin
        if (down_list[p].size() == 0)
          continue;
        c = down_list[p][0];
        if (origin_of(c) < 0 || !c.delivered)
          continue;
        reference = c.replays == 0 ? c.origin : c.last_sent;
        if (c.replays >= replay_limit() && now >= reference + replay_timeout() + 8) begin
          release_head(1, p, now);
          released_at_limit++;
          count(REG_STORE_ERRORS);
          continue;
        end
        due = reference + replay_timeout() > c.head_since ? reference + replay_timeout() : c.head_since;
        if (replay_check_enabled && !c.optional && now > due + REPLAY_SLACK) begin
          bench_error($sformatf("downstream copy hsn %0d port %0d not replayed by cycle %0d (%0d replays so far)",
                                c.hsn, p, due + REPLAY_SLACK, c.replays));
          c.optional = 1;
        end
      end
    endfunction

    // An upstream copy still held REPLAY_TIMEOUT cycles after its last word reached east_rx is released and
    // counted, since the host's LGOOD_n is overdue. The adapter stamps it a few cycles later and finds it at its
    // next scan, so an LGOOD_n that arrives in between may still match it there.
    static function automatic void expire_upstream(longint now);
      if (expiry_by_bench)
        return;
      for (int p = 0; p < 2; p++)
        while (up_list[p].size() > 0 && now >= up_list[p][0].origin + replay_timeout()) begin
          if (trace)
            $display("model cycle %0d: upstream copy hsn %0d port %0d expires", now, up_list[p][0].hsn, p);
          release_head(0, p, now);
          count(REG_STORE_ERRORS);
        end
    endfunction

    static function automatic void forget_released(longint now);
      for (int i = 0; i < down_copies.size(); i++)
        if (down_copies[i].released && down_copies[i].released_at + FORGET_CYCLES < now
            && (!down_copies[i].by_lrty || down_copies[i].lrty_passed)) begin
          down_copies.delete(i);
          i--;
        end
    endfunction

    // After a new timeout the oldest copies are judged from now on.
    static function automatic void restart_timers(longint now);
      for (int p = 0; p < 2; p++)
        if (down_list[p].size() > 0)
          down_list[p][0].head_since = now;
    endfunction

    static function automatic int live_copies(bit downstream, bit port);
      return downstream ? down_list[port].size() : up_list[port].size();
    endfunction

    static function automatic int outstanding();
      int n;
      n = up_expected[0].size() + up_expected[1].size() + answers[0].size() + answers[1].size();
      for (int p = 0; p < 2; p++)
        n += lbad_pending[p] + resends_left(p);
      foreach (down_expected[i])
        if (!down_expected[i].optional)
          n++;
      return n;
    endfunction

    static function automatic void report_outstanding();
      foreach (down_expected[i])
        if (!down_expected[i].optional && i < 4)
          bench_error($sformatf("east_tx never sent %s", packet_builder::describe_tunneled(down_expected[i].bytes)));
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < up_expected[p].size(); i++)
          if (i < 4)
            bench_error($sformatf("west_tx port %0d never sent %s", p,
                                  packet_builder::describe(up_expected[p][i].bytes)));
        for (int i = 0; i < answers[p].size(); i++)
          bench_error($sformatf("west_tx port %0d never answered an LGO_Ux taken at cycle %0d", p,
                                answers[p][i].taken));
        if (lpma_due[p])
          bench_error($sformatf("west_tx port %0d never sent the LPMA due after the host's LAU", p));
        for (int i = 0; i < lbad_pending[p]; i++)
          bench_error($sformatf("west_tx port %0d never sent the LRTY for the host's LBAD taken at cycle %0d", p,
                                lbads[p][i].taken));
        if (resends_left(p) > 0)
          bench_error($sformatf("west_tx port %0d never resent %s and %0d more", p,
                                packet_builder::describe(resend_due[p][0].resend), resend_due[p].size() - 1));
      end
    endfunction

  endclass

endpackage
