module transport_switch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiet,

  input  logic         tx_valid,
  input  logic [127:0] tx_data,
  input  logic [3:0]   tx_keep,
  input  logic [3:0]   tx_sof,
  output logic         tx_credit,

  output logic         rx_valid,
  output logic [127:0] rx_data,
  output logic [3:0]   rx_keep,
  output logic [3:0]   rx_sof,
  input  logic         rx_credit
);

  import usb3_bench_pkg::*;
  import usb3_adapter_model::*;

  localparam int HEADER_WINDOW = 4;

  // FAR END SETTINGS
  int answer_lgo = 0;                   // 1 answers LGO_Ux with LAU, 2 with LXU
  bit ack_headers = 0;                  // answer downstream header packets with LGOOD_n
  bit ack_replays = 0;                  // answer replayed header packets as well
  int unsigned withheld[$];             // tags of header packets left unacknowledged once
  bit track_headers = 0;                // keep the upstream header packets sent until the host's LGOOD_n
  bit answer_lbad = 0;                  // answer a forwarded LBAD with LRTY and resends
  int far_delay = 0;                    // cycles before the far end acts on LGOOD_n and LBAD, the tunnel's delay

  // SOURCE SETTINGS
  bit interleave = 0;                   // alternate ports after every tunneled packet
  int gap_percent = 0;                  // chance of an idle cycle with data waiting
  octets_t stray_word;                  // two tunneled link commands sent once the credits run out
  bit credit_stop = 0;                  // grant no east_tx credits

  // SOURCE STATE
  octets_t queue_bytes[2][$];
  logic [127:0] queue_spurious[2][$];  // lanes inside the packet that carry sof
  bit queue_group_end[2][$];
  bit queue_last[2][$];
  bit queue_resend[2][$];               // an LRTY or resend of the far end's own retry
  bit mid_packet[2] = '{default: 0};
  bit lgo_waiting[2] = '{default: 0};  // the far end sent LGO_Ux and waits for the host's answer
  octets_t unacknowledged[2][$];        // upstream header packets sent and not yet acknowledged, oldest first
  octets_t repairs[int unsigned];       // good forms of header packets sent with a bad CRC-16, by tag
  int unsigned sent_tags[2][$];         // tags of the upstream header packets sent, resends aside
  longint far_retries = 0;
  longint far_resends = 0;
  logic [15:0] inbox_word[$];           // LGOOD_n and LBAD on their way to the far end
  bit inbox_port[$];
  longint inbox_due[$];
  logic [31:0] lanes[$];
  bit lane_sof[$];
  bit lane_start[$];
  bit lane_end[$];
  octets_t started[$];
  longint started_first[$];             // edge at which the adapter takes a packet's first lane
  int current = 0;
  bit in_group = 0;
  int credits = 0;
  longint credit_pulses = 0;
  longint rise_edges = 0;
  bit credit_gap_reported = 0;

  // RAW WORDS
  // Words given lane by lane, sent once no tunneled packet is queued. They may end keep inside a packet, and the
  // adapter must then take the lanes outside keep as zero bytes, so the packets go to the model in that form.
  logic [127:0] raw_data[$];
  logic [3:0] raw_keep[$];
  logic [3:0] raw_sof[$];
  octets_t raw_packet;
  int raw_left = 0;                     // lanes that the open packet still owes
  longint raw_first = 0;

  // SINK STATE
  int owed = 0;
  longint granted = 0;
  longint received = 0;
  int lanes_left = 0;
  octets_t packet;
  longint packet_first = 0;             // edge at which the packet's first lane was sampled
  bit credit_error_reported = 0;
  longint sink_rise_edges = 0;

  // EAST_TX LOG
  bit logging = 0;                      // keep every tunneled packet taken from east_tx
  octets_t logged[$];
  longint logged_at[$];

  // RATES
  longint tx_bytes = 0;
  longint tx_words = 0;
  longint rx_bytes = 0;
  longint max_credits = 0;

  function automatic void queue_tunneled(bit port, octets_t t, logic [127:0] spurious, bit group_end, bit last,
                                         bit front);
    if (front) begin
      queue_bytes[port].push_front(t);
      queue_spurious[port].push_front(spurious);
      queue_group_end[port].push_front(group_end);
      queue_last[port].push_front(last);
      queue_resend[port].push_front(0);
    end
    else begin
      queue_bytes[port].push_back(t);
      queue_spurious[port].push_back(spurious);
      queue_group_end[port].push_back(group_end);
      queue_last[port].push_back(last);
      queue_resend[port].push_back(0);
    end
  endfunction

  // The USB3 bytes may hold several packets, each tunneled on its own. A DPH and its DPP count as one packet, so
  // that no far-end answer goes between them.
  function automatic void send(bit port, octets_t usb3, bit group_end = 1);
    packets_t t;
    octets_t one;
    int at;
    int kind;
    int length;
    int dph_data;
    bit dph;
    at = 0;
    dph_data = -1;
    while (at < usb3.size()) begin
      kind = packet_builder::packet_kind(usb3, at);
      length = kind == KIND_LC ? 8 : kind == KIND_HP ? 20 : kind == KIND_DPP && dph_data >= 0 ? dph_data + 12
               : usb3.size() - at;
      if (at + length > usb3.size())
        length = usb3.size() - at;
      one = packet_builder::slice(usb3, at, length);
      dph = kind == KIND_HP && packet_builder::is_dph(one);
      if (dph)
        dph_data = packet_builder::dph_length(one);
      at += length;
      t = packet_builder::encapsulate(adapter_model::hopid(port), one);
      foreach (t[i])
        queue_tunneled(port, t[i], 0, group_end && at >= usb3.size() && i == t.size() - 1,
                       i == t.size() - 1 && !(dph && packet_builder::packet_kind(usb3, at) == KIND_DPP), 0);
    end
  endfunction

  // A start flag inside a packet goes on lanes spurious to spurious + count - 1.
  function automatic void send_raw(bit port, octets_t t, int spurious = 0, int count = 1);
    logic [127:0] lanes;
    if (t.size() < 4 || t.size() % 4 != 0)
      bench_error($sformatf("the switch was given a tunneled packet of %0d bytes", t.size()));
    lanes = '0;
    if (spurious > 0)
      for (int i = spurious; i < spurious + count; i++)
        lanes[i] = 1'b1;
    queue_tunneled(port, t, lanes, 1, 1, 0);
  endfunction

  // A far-end answer waits for the end of the USB3 packet whose chunks are going out. The packets of a retry go in
  // one after the other at the same place.
  function automatic void send_answer(bit port, octets_t usb3, bit resend = 0, int after = 0);
    packets_t tunneled;
    octets_t t;
    int at;
    tunneled = packet_builder::encapsulate(adapter_model::hopid(port), usb3);
    t = tunneled[0];
    at = 0;
    if (mid_packet[port]) begin
      while (at < queue_bytes[port].size() && !queue_last[port][at])
        at++;
      at++;
    end
    at += after;
    if (at > queue_bytes[port].size())
      at = queue_bytes[port].size();
    queue_bytes[port].insert(at, t);
    queue_spurious[port].insert(at, '0);
    queue_group_end[port].insert(at, 1);
    queue_last[port].insert(at, 1);
    queue_resend[port].insert(at, resend);
  endfunction

  function automatic void send_word(logic [127:0] data, logic [3:0] keep, logic [3:0] sof);
    raw_data.push_back(data);
    raw_keep.push_back(keep);
    raw_sof.push_back(sof);
  endfunction

  function automatic void log_clear();
    logged.delete();
    logged_at.delete();
  endfunction

  // A header packet sent with a bad CRC-16 is resent in its good form.
  function automatic void send_corrupted(bit port, octets_t good, octets_t bad);
    repairs[{good[15], good[14], good[13], good[12]}] = good;
    send(port, bad);
  endfunction

  function automatic bit inside_packet();
    return lanes.size() > 0 && !lane_start[0];
  endfunction

  function automatic int queued(int port = -1);
    if (port >= 0)
      return queue_bytes[port].size();
    return queue_bytes[0].size() + queue_bytes[1].size() + lanes.size() + inbox_due.size() + raw_data.size();
  endfunction

  function automatic void flush();
    for (int p = 0; p < 2; p++) begin
      queue_bytes[p].delete();
      queue_spurious[p].delete();
      queue_group_end[p].delete();
      queue_last[p].delete();
      queue_resend[p].delete();
      mid_packet[p] = 0;
      lgo_waiting[p] = 0;
      unacknowledged[p].delete();
      sent_tags[p].delete();
    end
    repairs.delete();
    inbox_word.delete();
    inbox_port.delete();
    inbox_due.delete();
    lanes.delete();
    lane_sof.delete();
    lane_start.delete();
    lane_end.delete();
    started.delete();
    started_first.delete();
    raw_data.delete();
    raw_keep.delete();
    raw_sof.delete();
    raw_left = 0;
    in_group = 0;
    lanes_left = 0;
    packet = {};
    stray_word = {};
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_keep = '0;
    rx_sof = '0;
    tx_credit = 1'b0;
  end

  always @(negedge rst_n)
    flush();

  // FAR END
  function automatic bit good_link(const ref octets_t t, input logic [10:0] mask, logic [10:0] body);
    logic [15:0] word;
    if (packet_builder::tunnel_pdf(t) != PDF_LC || t.size() < 8)
      return 0;
    word = {t[5], t[4]};
    return word == {t[7], t[6]} && packet_builder::word_crc_good(word) && (word[10:0] & mask) == body;
  endfunction

  function automatic bit is_lgo(const ref octets_t t);
    return good_link(t, 11'h7FC, 11'h200) && t[4][1:0] != 0;
  endfunction

  // The host acknowledges the far end's header packets in sending order, the local resends included.
  function automatic void far_acknowledged(bit port, int hsn);
    octets_t oldest;
    if (unacknowledged[port].size() == 0) begin
      bench_error($sformatf("the far end got LGOOD_%0d on port %0d with nothing outstanding", hsn, port));
      return;
    end
    oldest = unacknowledged[port][0];
    if (packet_builder::hp_hsn(oldest) != hsn)
      bench_error($sformatf("the far end got LGOOD_%0d on port %0d, expected LGOOD_%0d", hsn, port,
                            packet_builder::hp_hsn(oldest)));
    else
      void'(unacknowledged[port].pop_front());
  endfunction

  // As a USB3 link partner does, the far end answers LBAD with LRTY and then resends every header packet not yet
  // acknowledged, in order and with the Delayed bit set.
  function automatic void far_retry(bit port);
    far_retries++;
    send_answer(port, packet_builder::link_command(LRTY), 1);
    foreach (unacknowledged[port][i]) begin
      send_answer(port, packet_builder::delayed(unacknowledged[port][i]), 1, i + 1);
      far_resends++;
    end
  endfunction

  function automatic void far_end(octets_t t, bit replay);
    bit port;
    logic [3:0] pdf;
    int unsigned tag;
    octets_t usb3;
    if (t[0] == adapter_model::hopid(0))
      port = 0;
    else if (t[0] == adapter_model::hopid(1))
      port = 1;
    else
      return;
    pdf = packet_builder::tunnel_pdf(t);
    if (!replay && (good_link(t, 11'h7F8, 11'h000) || good_link(t, 11'h7FF, LBAD))) begin
      inbox_word.push_back({t[5], t[4]});
      inbox_port.push_back(port);
      inbox_due.push_back(cycle + far_delay);
    end
    if (!replay && (good_link(t, 11'h7FF, LAU) || good_link(t, 11'h7FF, LXU)))
      lgo_waiting[port] = 0;
    if (answer_lgo != 0 && !replay && is_lgo(t))
      send_answer(port, packet_builder::link_command(answer_lgo == 1 ? LAU : LXU));
    if (pdf == PDF_HP && (replay ? ack_replays : ack_headers)) begin
      usb3 = {SHP, SHP, SHP, EPF};
      append(usb3, packet_builder::tunnel_payload(t));
      tag = {usb3[15], usb3[14], usb3[13], usb3[12]};
      if (packet_builder::crc16(usb3, 4, 12) != {usb3[17], usb3[16]})
        return;
      if (!replay)
        foreach (withheld[i])
          if (withheld[i] == tag) begin
            withheld.delete(i);
            return;
          end
      send_answer(port, packet_builder::link_command(lgood(packet_builder::hp_hsn(usb3))));
    end
  endfunction

  // EAST_TX SINK
  function automatic void take_lanes(logic [127:0] data, logic [3:0] keep, logic [3:0] sof);
    int count;
    int seen;
    count = keep == 4'b0001 ? 1 : keep == 4'b0011 ? 2 : keep == 4'b0111 ? 3 : keep == 4'b1111 ? 4 : 0;
    if (count == 0) begin
      bench_error($sformatf("east_tx keep %b is not contiguous from lane 0", keep));
      return;
    end
    if ((sof & ~keep) != 0)
      bench_error($sformatf("east_tx sof %b outside keep %b", sof, keep));
    for (int j = 0; j < count; j++) begin
      if (lanes_left == 0) begin
        packet = {};
        for (int i = 0; i < 4; i++)
          packet.push_back(data[32*j+8*i +: 8]);
        packet_first = cycle;
        if (!sof[j])
          bench_error($sformatf("east_tx packet starts in lane %0d without sof", j));
        if (!packet_builder::tunnel_hec_good(packet))
          bench_error($sformatf("east_tx header %s has a bad HEC or reserved bits", packet_builder::hex_text(packet)));
        lanes_left = packet_builder::tunnel_lanes(packet) - 1;
      end
      else begin
        if (sof[j])
          bench_error($sformatf("east_tx sof in lane %0d inside a packet", j));
        for (int i = 0; i < 4; i++)
          packet.push_back(data[32*j+8*i +: 8]);
        lanes_left--;
      end
      if (lanes_left == 0) begin
        for (int i = 4 + packet_builder::tunnel_length(packet); i < packet.size(); i++)
          if (packet[i] != 0) begin
            bench_error($sformatf("east_tx padding byte %0d of %s is %02h", i,
                                  packet_builder::describe_tunneled(packet), packet[i]));
            break;
          end
        if (logging) begin
          logged.push_back(packet);
          logged_at.push_back(cycle);
        end
        seen = adapter_model::east_packet(packet, packet_first, cycle);
        if (seen == SEEN_MATCH || seen == SEEN_REPLAY)
          far_end(packet, seen == SEEN_REPLAY);
      end
    end
    if (count < 4 && lanes_left != 0)
      bench_error($sformatf("east_tx word with keep %b ends inside a packet", keep));
    tx_bytes += 4 * count;
  endfunction

  task automatic sink_step();
    if (!rst_n) begin
      owed = ADAPTER_CREDITS;
      granted = 0;
      received = 0;
      lanes_left = 0;
      credit_error_reported = 0;
      sink_rise_edges = 0;
    end
    else
      sink_rise_edges++;

    if (rst_n && !quiet && tx_valid) begin
      received++;
      tx_words++;
      if (received > granted && !credit_error_reported) begin
        bench_error($sformatf("east_tx sent word %0d with %0d credits granted", received, granted));
        credit_error_reported = 1;
      end
      take_lanes(tx_data, tx_keep, tx_sof);
      owed++;
    end

    // The first grant is taken at edge 3 after the reset, the first edge at which the adapter is out of it.
    if (rst_n && sink_rise_edges >= 2 && owed > 0 && !credit_stop) begin
      tx_credit <= 1'b1;
      owed--;
      granted++;
    end
    else
      tx_credit <= 1'b0;
  endtask

  // EAST_RX SOURCE
  // After an LGO_Ux the far end sends nothing more on that port until the host's LAU or LXU has come through the
  // adapter, as a USB3 link partner does in low-power entry. With its header packets tracked, the far end keeps at
  // most four unacknowledged, as the host's credits allow.
  function automatic bit can_send(int port);
    octets_t next;
    if (queue_bytes[port].size() == 0 || lgo_waiting[port])
      return 0;
    if (!track_headers || queue_resend[port][0] || unacknowledged[port].size() < HEADER_WINDOW)
      return 1;
    next = queue_bytes[port][0];
    return packet_builder::tunnel_pdf(next) != PDF_HP;
  endfunction

  function automatic int pick();
    if (!can_send(0) && !can_send(1))
      return -1;
    if (in_group && !interleave && can_send(current))
      return current;
    if (can_send(!current))
      current = !current;
    return current;
  endfunction

  function automatic void load(int port);
    octets_t t;
    octets_t usb3;
    int unsigned tag;
    logic [127:0] spurious;
    bit resend;
    t = queue_bytes[port].pop_front();
    spurious = queue_spurious[port].pop_front();
    in_group = !queue_group_end[port].pop_front();
    mid_packet[port] = !queue_last[port].pop_front();
    resend = queue_resend[port].pop_front();
    if (track_headers && !resend && packet_builder::tunnel_pdf(t) == PDF_HP && t.size() == 20) begin
      usb3 = {SHP, SHP, SHP, EPF};
      append(usb3, packet_builder::tunnel_payload(t));
      tag = {usb3[15], usb3[14], usb3[13], usb3[12]};
      if (repairs.exists(tag))
        usb3 = repairs[tag];
      unacknowledged[port].push_back(usb3);
      sent_tags[port].push_back(tag);
    end
    if (is_lgo(t) && packet_builder::tunnel_hec_good(t) && t[0] == adapter_model::hopid(port))
      lgo_waiting[port] = 1;
    started.push_back(t);
    for (int i = 0; i < t.size() / 4; i++) begin
      lanes.push_back({t[4*i+3], t[4*i+2], t[4*i+1], t[4*i]});
      lane_sof.push_back(i == 0 || spurious[i]);
      lane_start.push_back(i == 0);
      lane_end.push_back(i == t.size() / 4 - 1);
    end
  endfunction

  function automatic void far_inbox();
    logic [15:0] word;
    bit port;
    while (inbox_due.size() > 0 && inbox_due[0] <= cycle) begin
      word = inbox_word.pop_front();
      port = inbox_port.pop_front();
      void'(inbox_due.pop_front());
      if (track_headers && word[10:3] == 8'h00)
        far_acknowledged(port, word[2:0]);
      if (answer_lbad && word[10:0] == LBAD)
        far_retry(port);
    end
  endfunction

  // The packets that a raw word closes go to the model, with the word taken at the next edge.
  function automatic void raw_lanes(logic [127:0] data, logic [3:0] keep, logic [3:0] sof);
    int count;
    count = 0;
    while (count < 4 && keep[count])
      count++;
    if (keep != 4'((5'h1 << count) - 1))
      bench_error($sformatf("a raw east_rx word was given keep %b, not contiguous from lane 0", keep));
    for (int j = 0; j < 4; j++) begin
      if (raw_left == 0 && j >= count)
        break;
      if (raw_left == 0) begin
        if (!sof[j])
          bench_error($sformatf("a raw east_rx word starts a packet in lane %0d without sof", j));
        raw_packet = {data[32*j +: 8], data[32*j+8 +: 8], data[32*j+16 +: 8], data[32*j+24 +: 8]};
        raw_first = cycle + 1;
        raw_left = packet_builder::tunnel_lanes(raw_packet) - 1;
      end
      else begin
        if (sof[j])
          bench_error($sformatf("a raw east_rx word has sof in lane %0d inside a packet", j));
        for (int i = 0; i < 4; i++)
          raw_packet.push_back(j < count ? data[32*j+8*i +: 8] : 8'h00);
        raw_left--;
      end
      if (raw_left == 0)
        adapter_model::up_packet(raw_packet, raw_first, cycle + 1);
    end
  endfunction

  task automatic source_step();
    int count;
    int flags_inside;
    int port;
    logic [127:0] data;
    logic [3:0] keep;
    logic [3:0] sof;
    if (!rst_n) begin
      credits = 0;
      credit_pulses = 0;
      rise_edges = 0;
      credit_gap_reported = 0;
      rx_valid <= 1'b0;
    end
    else begin
      rise_edges++;
      if (rx_credit) begin
        credits++;
        credit_pulses++;
        if (credits > max_credits)
          max_credits = credits;
        if (credits > ADAPTER_CREDITS)
          bench_error($sformatf("switch holds %0d east_rx credits", credits));
      end
      if (credit_pulses == 0 && rise_edges >= 4 && !credit_gap_reported) begin
        bench_error("east_rx_credit did not start at the third edge after reset");
        credit_gap_reported = 1;
      end
      if (credit_pulses > 0 && credit_pulses < ADAPTER_CREDITS && !rx_credit && !credit_gap_reported) begin
        bench_error($sformatf("east_rx_credit paused after %0d of the first 1024 pulses", credit_pulses));
        credit_gap_reported = 1;
      end

      far_inbox();
      while (lanes.size() < 4) begin
        port = pick();
        if (port < 0)
          break;
        load(port);
      end

      // The adapter must drop a word that comes without a credit and count it.
      if (stray_word.size() == 16 && credits == 0) begin
        for (int i = 0; i < 16; i++)
          data[8*i +: 8] = stray_word[i];
        adapter_model::count(REG_UP_DROPPED);
        stray_word = {};
        rx_valid <= 1'b1;
        rx_data <= data;
        rx_keep <= 4'b1111;
        rx_sof <= 4'b0101;
        rx_bytes += 16;
      end
      else if (raw_data.size() > 0 && (lanes.size() == 0 || raw_left > 0) && credits > 0) begin
        credits--;
        data = raw_data.pop_front();
        keep = raw_keep.pop_front();
        sof = raw_sof.pop_front();
        raw_lanes(data, keep, sof);
        rx_valid <= 1'b1;
        rx_data <= data;
        rx_keep <= keep;
        rx_sof <= sof;
        rx_bytes += 4 * $countones(keep);
      end
      else if (lanes.size() > 0 && raw_left == 0 && credits > 0 && !(gap_percent > 0 && chance(gap_percent))) begin
        credits--;
        count = lanes.size() > 4 ? 4 : lanes.size();
        data = {random32(), random32(), random32(), random32()};
        keep = '0;
        sof = '0;
        flags_inside = 0;
        for (int j = 0; j < count; j++) begin
          data[32*j +: 32] = lanes.pop_front();
          keep[j] = 1'b1;
          sof[j] = lane_sof.pop_front();
          if (lane_start.pop_front())
            started_first.push_back(cycle + 1);
          else if (sof[j])
            flags_inside++;
          if (lane_end.pop_front())
            adapter_model::up_packet(started.pop_front(), started_first.pop_front(), cycle + 1);
        end
        // A start flag inside a packet is counted and not obeyed, at most two a word.
        for (int i = 0; i < flags_inside && i < 2; i++)
          adapter_model::count(REG_UP_HEC);
        rx_valid <= 1'b1;
        rx_data <= data;
        rx_keep <= keep;
        rx_sof <= sof;
        rx_bytes += 4 * count;
      end
      else begin
        rx_valid <= 1'b0;
        rx_keep <= '0;
        rx_sof <= '0;
      end
    end
  endtask

endmodule
