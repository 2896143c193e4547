module west_host (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiet,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [127:0] rx_data,
  output logic [15:0]  rx_be,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic         rx_port,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  input  logic [15:0]  tx_be,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic         tx_port
);

  import usb3_bench_pkg::*;
  import usb3_adapter_model::*;

  // SOURCE SETTINGS
  int gap_percent = 0;                  // chance of idle cycles after a burst
  int gap_max = 4;
  int stall_percent = 0;                // chance of an idle cycle inside a burst

  // SINK SETTINGS
  int drop_percent = 0;                 // chance that west_tx_ready falls in a cycle
  int drop_max = 1;                     // longest drop in cycles
  bit ready_off = 0;                    // hold west_tx_ready low
  bit ack_headers = 0;                  // answer upstream header packets with LGOOD_n
  int unsigned withheld[$];             // tags of header packets left unacknowledged
  int answer_lgo = 2;                   // answer an LGO_Ux from east with 1 LAU or 2 LXU
  int answer_delay = 0;                 // cycles before that answer is queued
  bit send_lpma = 0;                    // follow a local LAU with LPMA

  // RECEIVER SETTINGS
  // As a USB3 receiver, the host takes header packets in HSN order and answers each with LGOOD_n, or with LBAD when
  // one arrives damaged, and then ignores header packets until an LRTY. Damage on the host's own link comes at
  // random gaps or is named by tag.
  bit receiver = 0;
  int hit_spacing[2] = '{default: 0};   // mean number of header packets from one damaged to the next
  int hit_resend_percent = 0;           // chance that a resend arrives damaged
  int unsigned hit_tags[$];             // header packets damaged on their first arrival
  int unsigned hit_resend_tags[$];      // header packets damaged when resent
  int lbad_delay = 0;                   // cycles from a damaged first arrival to its LBAD

  // SOURCE STATE
  octets_t queue_bytes[$];
  bit queue_port[$];
  bit queue_sop[$];
  bit queue_eop[$];
  octets_t burst;
  bit burst_port = 0;
  bit burst_sop = 1;                    // the burst's first word carries sop
  bit burst_eop = 1;                    // its last word carries eop
  int burst_id = 0;
  int next_burst_id = 0;
  bit active = 0;
  int offset = 0;
  int idle_left = 0;
  longint bursts_sent = 0;
  longint lone_commands = 0;            // lone link command bursts right behind a burst ending in 8 bytes
  int last_size = 0;
  longint first_take_after_reset = 0;

  // SINK STATE
  octets_t stream[2];
  bit in_run = 0;
  bit run_port = 0;
  longint last_take[2] = '{default: 0};
  longint idle_since[2] = '{default: 0};
  longint start_gap[2] = '{default: 0};
  bit setting_changed[2] = '{default: 0};
  longint stopped_at = -1;              // last cycle with west_tx_ready held low
  longint last_keepalive[2] = '{default: 0};
  bit dpp_due[2] = '{default: 0};       // the port's last packet was a DPH
  bit stalled = 0;
  logic [127:0] stalled_data = 0;
  logic [15:0] stalled_be = 0;
  logic [2:0] stalled_flags = 0;
  int drop_left = 0;
  longint ups_seen[2] = '{default: 0};
  octets_t delayed_bytes[$];
  bit delayed_port[$];
  longint delayed_due[$];
  longint tx_port_words[2] = '{default: 0};

  // RECEIVER STATE
  // LGOOD_n and LBAD go out in the order the receiver makes them, ahead of other bursts.
  octets_t reply_bytes[$];
  bit reply_port[$];
  longint reply_due[$];
  int rx_hsn[2] = '{default: 0};
  bit waiting_lrty[2] = '{default: 0};
  int hit_countdown[2] = '{default: 0};
  int unsigned accepted_tags[2][$];
  longint lbads_sent[2] = '{default: 0};
  longint lrtys_seen[2] = '{default: 0};

  // PACKET LOG
  bit logging = 0;                      // keep every packet taken from west_tx
  octets_t logged[2][$];
  longint logged_at[2][$];

  // RATES
  longint rx_bytes = 0;
  longint tx_bytes = 0;
  longint tx_words = 0;

  function automatic void send(bit port, octets_t bytes);
    queue_bytes.push_back(bytes);
    queue_port.push_back(port);
    queue_sop.push_back(1);
    queue_eop.push_back(1);
  endfunction

  function automatic void send_next(bit port, octets_t bytes);
    queue_bytes.push_front(bytes);
    queue_port.push_front(port);
    queue_sop.push_front(1);
    queue_eop.push_front(1);
  endfunction

  // Words that break the burst rules: a run without sop lies outside any burst, and a burst without eop is cut by
  // the next sop. Such a burst is sent in whole words.
  function automatic void send_unframed(bit port, octets_t bytes, bit sop, bit eop);
    if (!eop && bytes.size() % 16 != 0)
      bench_error($sformatf("a burst without eop was given %0d bytes", bytes.size()));
    queue_bytes.push_back(bytes);
    queue_port.push_back(port);
    queue_sop.push_back(sop);
    queue_eop.push_back(eop);
  endfunction

  function automatic void reply(bit port, octets_t bytes, int delay = 0);
    reply_bytes.push_back(bytes);
    reply_port.push_back(port);
    reply_due.push_back(cycle + delay);
  endfunction

  function automatic void send_lbad(bit port, int delay = 0);
    waiting_lrty[port] = 1;
    lbads_sent[port]++;
    reply(port, packet_builder::link_command(LBAD), delay);
  endfunction

  function automatic bit reply_ready();
    return reply_due.size() > 0 && reply_due[0] <= cycle;
  endfunction

  // Answers that wait out answer_delay count as queued, so that a drain waits for them.
  function automatic int queued();
    return queue_bytes.size() + (active ? 1 : 0) + delayed_bytes.size() + reply_bytes.size();
  endfunction

  function automatic void flush();
    queue_bytes.delete();
    queue_port.delete();
    queue_sop.delete();
    queue_eop.delete();
    active = 0;
    idle_left = 0;
    stream[0] = {};
    stream[1] = {};
    dpp_due = '{0, 0};
    delayed_bytes.delete();
    delayed_port.delete();
    delayed_due.delete();
    reply_bytes.delete();
    reply_port.delete();
    reply_due.delete();
    rx_hsn = '{0, 0};
    waiting_lrty = '{0, 0};
    accepted_tags[0].delete();
    accepted_tags[1].delete();
    lbads_sent = '{0, 0};
    lrtys_seen = '{0, 0};
    in_run = 0;
    stalled = 0;
    first_take_after_reset = -1;
  endfunction

  function automatic void log_clear();
    for (int p = 0; p < 2; p++) begin
      logged[p].delete();
      logged_at[p].delete();
    end
  endfunction

  function automatic void restart(longint now);
    last_take = '{now, now};
    idle_since = '{now, now};
  endfunction

  // The first keepalive after a new setting may follow either setting.
  function automatic void keepalive_changed(longint now);
    restart(now);
    setting_changed = '{1, 1};
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_be = '0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_port = 1'b0;
    tx_ready = 1'b0;
  end

  always @(negedge rst_n)
    flush();

  // SOURCE
  task automatic source_step();
    int count;
    logic [127:0] data;
    logic [15:0] be;
    if (rx_valid && rx_ready) begin
      if (first_take_after_reset < 0 && !quiet)
        first_take_after_reset = cycle;
      adapter_model::down_word_taken(burst_id, offset / 16, cycle);
      count = burst.size() - offset > 16 ? 16 : burst.size() - offset;
      rx_bytes += count;
      offset += 16;
      if (offset >= burst.size()) begin
        active = 0;
        bursts_sent++;
        if (burst.size() == 8 && last_size % 16 == 8)
          lone_commands++;
        last_size = burst.size();
        if (gap_percent > 0 && chance(gap_percent))
          idle_left = random_range(1, gap_max);
      end
    end

    while (delayed_due.size() > 0 && delayed_due[0] <= cycle) begin
      send_next(delayed_port.pop_front(), delayed_bytes.pop_front());
      void'(delayed_due.pop_front());
    end

    if (!active && idle_left == 0 && reply_ready()) begin
      burst = reply_bytes.pop_front();
      burst_port = reply_port.pop_front();
      void'(reply_due.pop_front());
      burst_sop = 1;
      burst_eop = 1;
      burst_id = next_burst_id++;
      offset = 0;
      active = 1;
      adapter_model::down_burst(burst_port, burst, burst_id, 1);
    end
    else if (!active && idle_left == 0 && queue_bytes.size() > 0) begin
      burst = queue_bytes.pop_front();
      burst_port = queue_port.pop_front();
      burst_sop = queue_sop.pop_front();
      burst_eop = queue_eop.pop_front();
      burst_id = next_burst_id++;
      offset = 0;
      active = 1;
      if (burst_sop)
        adapter_model::down_burst(burst_port, burst, burst_id, burst_eop);
      else
        adapter_model::count(REG_DOWN_FRAMING);
    end

    if (rx_valid && !rx_ready && active) begin
      rx_valid <= 1'b1;
    end
    else if (active && idle_left == 0 && !(offset > 0 && stall_percent > 0 && chance(stall_percent))) begin
      data = {random32(), random32(), random32(), random32()};
      be = '0;
      for (int i = 0; i < 16; i++)
        if (offset + i < burst.size()) begin
          data[8*i +: 8] = burst[offset + i];
          be[i] = 1'b1;
        end
      rx_valid <= 1'b1;
      rx_data <= data;
      rx_be <= be;
      rx_sop <= offset == 0 && burst_sop;
      rx_eop <= offset + 16 >= burst.size() && burst_eop;
      rx_port <= burst_port;
    end
    else begin
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_eop <= 1'b0;
    end

    if (idle_left > 0)
      idle_left--;
  endtask

  // RECEIVER
  function automatic bit take_tag(ref int unsigned tags[$], input int unsigned tag);
    foreach (tags[i])
      if (tags[i] == tag) begin
        tags.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic void receive_header(bit port, octets_t packet, bit resend);
    int unsigned tag;
    int hsn;
    bit damaged;
    if (waiting_lrty[port])
      return;
    tag = {packet[15], packet[14], packet[13], packet[12]};
    hsn = packet_builder::hp_hsn(packet);
    damaged = packet_builder::crc16(packet, 4, 12) != {packet[17], packet[16]}
              || !packet_builder::word_crc_good({packet[19], packet[18]});
    if (resend && hit_resend_percent > 0 && chance(hit_resend_percent))
      damaged = 1;
    if (!resend && hit_spacing[port] > 0) begin
      if (hit_countdown[port] <= 0)
        hit_countdown[port] = random_range(1, 2 * hit_spacing[port] - 1);
      hit_countdown[port]--;
      damaged |= hit_countdown[port] == 0;
    end
    if (resend)
      damaged |= take_tag(hit_resend_tags, tag);
    else
      damaged |= take_tag(hit_tags, tag);
    if (damaged) begin
      send_lbad(port, resend ? 0 : lbad_delay);
      return;
    end
    if (hsn != rx_hsn[port])
      bench_error($sformatf("the host's receiver on port %0d got %s, expected hsn %0d", port,
                            packet_builder::describe(packet), rx_hsn[port]));
    accepted_tags[port].push_back(tag);
    rx_hsn[port] = (hsn + 1) % 8;
    reply(port, packet_builder::link_command(lgood(hsn)));
  endfunction

  function automatic void retry_taken(bit port);
    lrtys_seen[port]++;
    if (receiver && !waiting_lrty[port])
      bench_error($sformatf("the host's receiver on port %0d got LRTY with no LBAD outstanding", port));
    waiting_lrty[port] = 0;
  endfunction

  // SINK
  function automatic void parse(bit port);
    int kind;
    int need;
    int seen;
    int unsigned tag;
    int withheld_at;
    logic [15:0] link_lau;
    logic [15:0] word;
    octets_t packet;
    link_lau = packet_builder::link_word(LAU);
    forever begin
      if (stream[port].size() < 4)
        return;
      kind = packet_builder::packet_kind(stream[port], 0);
      if (kind == KIND_NONE) begin
        bench_error($sformatf("west_tx port %0d bytes %s do not start a packet", port,
                              packet_builder::hex_text(stream[port], 8)));
        stream[port] = {};
        return;
      end
      need = kind == KIND_LC ? 8 : kind == KIND_HP ? 20 : adapter_model::up_head_length(port);
      if (kind == KIND_DPP && need < 12) begin
        if (need >= 0 || stream[port].size() > 2100) begin
          bench_error($sformatf("west_tx port %0d sent a DPP where none is expected", port));
          stream[port] = {};
        end
        return;
      end
      if (stream[port].size() < need)
        return;
      packet = stream[port][0:need-1];
      // An empty remainder is assigned apart, since one simulator returns the last byte for q[q.size():$].
      if (need == stream[port].size())
        stream[port] = {};
      else
        stream[port] = stream[port][need:$];
      if (logging) begin
        logged[port].push_back(packet);
        logged_at[port].push_back(cycle);
      end
      seen = adapter_model::west_packet(port, packet, cycle);
      // A resent DPH goes without its DPP.
      if (kind != KIND_LC)
        dpp_due[port] = kind == KIND_HP && packet_builder::is_dph(packet) && seen != SEEN_RESEND;
      word = {packet[5], packet[4]};
      if (seen == SEEN_RETRY)
        retry_taken(port);
      else if (receiver && kind == KIND_HP && (seen == SEEN_MATCH || seen == SEEN_RESEND))
        receive_header(port, packet, seen == SEEN_RESEND);
      else if (seen == SEEN_KEEPALIVE) begin
        ups_seen[port]++;
        if (adapter_model::keepalive == 0 && !setting_changed[port])
          bench_error($sformatf("west_tx port %0d sent a keepalive while they are off", port));
        else if (start_gap[port] + 2 < adapter_model::keepalive && !setting_changed[port]
                 && stopped_at < last_keepalive[port])
          bench_error($sformatf("west_tx port %0d sent a keepalive after %0d idle cycles, setting %0d", port,
                                start_gap[port], adapter_model::keepalive));
        setting_changed[port] = 0;
        last_keepalive[port] = cycle;
      end
      else if (seen == SEEN_LOCAL && send_lpma && kind == KIND_LC && packet[4] == link_lau[7:0]
               && packet[5] == link_lau[15:8])
        send_next(port, packet_builder::link_command(LPMA));
      else if (seen == SEEN_MATCH && kind == KIND_LC && answer_lgo != 0 && word == {packet[7], packet[6]}
               && packet_builder::word_crc_good(word) && word[10:2] == 9'h080 && word[1:0] != 0) begin
        delayed_bytes.push_back(packet_builder::link_command(answer_lgo == 1 ? LAU : LXU));
        delayed_port.push_back(port);
        delayed_due.push_back(cycle + answer_delay);
      end
      else if ((seen == SEEN_MATCH || seen == SEEN_RESEND) && ack_headers && kind == KIND_HP
               && packet_builder::crc16(packet, 4, 12) == {packet[17], packet[16]}) begin
        tag = {packet[15], packet[14], packet[13], packet[12]};
        withheld_at = -1;
        foreach (withheld[i])
          if (withheld[i] == tag)
            withheld_at = i;
        if (withheld_at >= 0)
          withheld.delete(withheld_at);
        else
          send_next(port, packet_builder::link_command(lgood(packet_builder::hp_hsn(packet))));
      end
    end
  endfunction

  task automatic sink_step();
    int lanes;
    bit port;
    if (!tx_ready)
      adapter_model::west_ready_low_total++;
    adapter_model::retry_tick();

    if (quiet) begin
      in_run = 0;
      stalled = 0;
    end
    else begin
      if (stalled) begin
        if (!tx_valid)
          bench_error("west_tx_valid fell before the word was taken");
        else if (tx_be != stalled_be || {tx_sop, tx_eop, tx_port} != stalled_flags)
          bench_error("west_tx flags changed before the word was taken");
        else
          for (int i = 0; i < 16; i++)
            if (stalled_be[i] && tx_data[8*i +: 8] != stalled_data[8*i +: 8]) begin
              bench_error("west_tx data changed before the word was taken");
              break;
            end
      end
      stalled = tx_valid && !tx_ready;
      stalled_data = tx_data;
      stalled_be = tx_be;
      stalled_flags = {tx_sop, tx_eop, tx_port};

      if (tx_valid && tx_ready) begin
        lanes = 0;
        while (lanes < 16 && tx_be[lanes])
          lanes++;
        if (lanes == 0 || tx_be != 16'((32'h1 << lanes) - 1))
          bench_error($sformatf("west_tx byte enables %04h are not contiguous from byte 0", tx_be));
        port = tx_port;
        if (!in_run) begin
          if (!tx_sop)
            bench_error("west_tx word outside a run has no sop");
          in_run = 1;
          run_port = port;
        end
        else begin
          if (tx_sop)
            bench_error("west_tx sop inside a run");
          if (port != run_port)
            bench_error($sformatf("west_tx run of port %0d carries a word of port %0d", run_port, port));
        end
        if (tx_eop)
          in_run = 0;
        start_gap[port] = stream[port].size() == 0 ? cycle - last_take[port] : 0;
        last_take[port] = cycle;
        idle_since[port] = cycle;
        for (int i = 0; i < lanes; i++)
          stream[port].push_back(tx_data[8*i +: 8]);
        tx_bytes += lanes;
        tx_words++;
        tx_port_words[port]++;
        parse(port);
      end

      // A held port sends no keepalive, and none goes inside the port's open packet, so its idle time starts again
      // when the hold ends or the packet closes. A keepalive that fell due while west_tx_ready was held low may
      // wait for the port's packet to close and then follow its last word closely, once after each stop.
      if (ready_off)
        stopped_at = cycle;
      for (int p = 0; p < 2; p++) begin
        if (adapter_model::held[p] || drop_percent != 0 || ready_off || stream[p].size() > 0 || dpp_due[p])
          idle_since[p] = cycle;
        if (adapter_model::keepalive != 0 && cycle - idle_since[p] > adapter_model::keepalive + 100) begin
          bench_error($sformatf("west_tx port %0d idle for %0d cycles without a keepalive", p, cycle - idle_since[p]));
          idle_since[p] = cycle;
        end
      end
    end

    if (ready_off)
      tx_ready <= 1'b0;
    else if (drop_left > 0) begin
      drop_left--;
      tx_ready <= 1'b0;
    end
    else if (drop_percent > 0 && chance(drop_percent)) begin
      drop_left = random_range(1, drop_max) - 1;
      tx_ready <= 1'b0;
    end
    else
      tx_ready <= 1'b1;
  endtask

endmodule
