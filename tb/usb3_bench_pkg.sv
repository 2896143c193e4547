package usb3_bench_pkg;

  typedef byte unsigned octets_t[$];
  typedef octets_t packets_t[$];

  // FRAMING SYMBOLS
  localparam byte unsigned SHP = 8'hFB;
  localparam byte unsigned SDP = 8'h5C;
  localparam byte unsigned END = 8'hFD;
  localparam byte unsigned SLC = 8'hFE;
  localparam byte unsigned EPF = 8'hF7;

  // PACKET KINDS
  localparam int KIND_NONE = 0;
  localparam int KIND_LC = 1;
  localparam int KIND_HP = 2;
  localparam int KIND_DPP = 3;

  // TUNNELED PACKET TYPES
  localparam logic [3:0] PDF_LC = 4'b0001;
  localparam logic [3:0] PDF_HP = 4'b0010;
  localparam logic [3:0] PDF_CHUNK = 4'b0100;
  localparam logic [3:0] PDF_FIRST = 4'b0010;
  localparam logic [3:0] PDF_LAST = 4'b0001;

  // LINK COMMAND BODIES
  localparam logic [10:0] LRTY = 11'h100;
  localparam logic [10:0] LBAD = 11'h180;
  localparam logic [10:0] LAU = 11'h280;
  localparam logic [10:0] LXU = 11'h300;
  localparam logic [10:0] LPMA = 11'h380;
  localparam logic [10:0] LUP = 11'h400;
  localparam logic [10:0] LDN = 11'h580;

  // HEADER PACKET TYPES
  localparam byte unsigned TYPE_TP = 8'h04;
  localparam byte unsigned TYPE_DPH = 8'h08;

  // REGISTER ADDRESSES
  localparam byte unsigned REG_ID = 8'h00;
  localparam byte unsigned REG_LP_POLICY = 8'h04;
  localparam byte unsigned REG_HOPID = 8'h08;
  localparam byte unsigned REG_KEEPALIVE = 8'h0C;
  localparam byte unsigned REG_REPLAY = 8'h10;
  localparam byte unsigned REG_SENSOR = 8'h14;
  localparam byte unsigned REG_SENSOR_CODE = 8'h18;
  localparam byte unsigned REG_DOWN_CRC5 = 8'h20;
  localparam byte unsigned REG_DOWN_CRC16 = 8'h24;
  localparam byte unsigned REG_DOWN_CRC32 = 8'h28;
  localparam byte unsigned REG_DOWN_FRAMING = 8'h2C;
  localparam byte unsigned REG_UP_HEC = 8'h30;
  localparam byte unsigned REG_UP_CRC5 = 8'h34;
  localparam byte unsigned REG_UP_CRC16 = 8'h38;
  localparam byte unsigned REG_UP_CRC32 = 8'h3C;
  localparam byte unsigned REG_UP_DROPPED = 8'h40;
  localparam byte unsigned REG_REPLAYS = 8'h44;
  localparam byte unsigned REG_STORE_ERRORS = 8'h48;

  // RING OPERATIONS
  localparam byte unsigned RING_READ = 8'd1;
  localparam byte unsigned RING_WRITE = 8'd2;
  localparam byte unsigned RING_RESPONSE = 8'd3;

  localparam int ADAPTER_CREDITS = 1024;

  // CRC GENERATORS
  localparam logic [4:0] CRC5_GENERATOR = 5'h05;          // x^5 + x^2 + 1
  localparam logic [15:0] CRC16_GENERATOR = 16'h100B;     // x^16 + x^12 + x^3 + x + 1
  localparam logic [31:0] CRC32_GENERATOR = 32'h04C1_1DB7;

  // RING STATUS
  localparam byte unsigned STATUS_DONE = 8'h01;
  localparam byte unsigned STATUS_NO_REGISTER = 8'h02;
  localparam byte unsigned STATUS_IN_RESET = 8'h04;

  // BENCH STATE
  longint cycle = 0;
  longint ring_cycle = 0;
  real period_ns = 0.8;
  int errors = 0;
  int error_limit = 40;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void bench_error(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == error_limit)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // RING REQUESTS
  // Requests wait here for the ring master, which leaves each result under its ticket.
  class ring_mailbox;

    static octets_t requests[$];
    static bit lost_allowed[$];
    static int issued = 0;
    static int finished = 0;
    static byte unsigned status[int];
    static int unsigned value[int];
    static longint last_byte_cycle[int];   // core cycle of the ring edge that takes a request's last byte

    static function int request(byte unsigned operation, byte unsigned node, byte unsigned address, int unsigned data,
                                bit lost = 0);
      octets_t r;
      r = {8'h80 | operation << 5 | node, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
      if (operation == RING_READ)
        for (int i = 2; i < 6; i++)
          r[i] = 8'h00;
      requests.push_back(r);
      lost_allowed.push_back(lost);
      issued++;
      return issued;
    endfunction

    static function void finish(byte unsigned result, int unsigned data);
      finished++;
      status[finished] = result;
      value[finished] = data;
    endfunction

  endclass

  // SMALL HELPERS
  function automatic logic [10:0] lgood(int hsn);
    return 11'(hsn & 7);
  endfunction

  function automatic logic [10:0] lcrd(int credit);
    return 11'h080 | 11'(credit & 3);
  endfunction

  function automatic logic [10:0] lgo(int state);
    return 11'h200 | 11'(state & 3);
  endfunction

  function automatic void append(ref octets_t q, input octets_t more);
    foreach (more[i])
      q.push_back(more[i]);
  endfunction

  class packet_builder;

    // CRCS
    // USB 3.2 sends each inverted remainder highest term first, so a field holds the register bit-reversed.
    static function automatic logic [4:0] crc5(logic [10:0] bits);
      logic [4:0] c;
      logic [4:0] field;
      logic f;
      c = 5'h1F;
      for (int i = 0; i < 11; i++) begin
        f = c[4] ^ bits[i];
        c = {c[3:0], 1'b0} ^ (f ? CRC5_GENERATOR : 5'h00);
      end
      for (int b = 0; b < 5; b++)
        field[b] = ~c[4 - b];
      return field;
    endfunction

    static logic [15:0] crc16_table[256] = '{default: 0};
    static logic [31:0] crc32_table[256] = '{default: 0};
    static bit tables_ready = 0;

    // The byte-wide CRCs keep their register bit-reversed, so that a byte enters whole with bit 0 first. Each table
    // entry is eight steps of the bit-serial rule on that reversed register, and the register's complement is then
    // the field itself.
    static function automatic void build_tables();
      logic [15:0] g16;
      logic [31:0] g32;
      logic [15:0] r16;
      logic [31:0] r32;
      for (int b = 0; b < 16; b++)
        g16[b] = CRC16_GENERATOR[15 - b];
      for (int b = 0; b < 32; b++)
        g32[b] = CRC32_GENERATOR[31 - b];
      for (int i = 0; i < 256; i++) begin
        r16 = 16'(i);
        r32 = 32'(i);
        for (int b = 0; b < 8; b++) begin
          r16 = (r16 >> 1) ^ (r16[0] ? g16 : 16'h0000);
          r32 = (r32 >> 1) ^ (r32[0] ? g32 : 32'h0000_0000);
        end
        crc16_table[i] = r16;
        crc32_table[i] = r32;
      end
      tables_ready = 1;
    endfunction

    static function automatic logic [15:0] crc16(const ref octets_t bytes, input int first, int count);
      logic [15:0] r;
      if (!tables_ready)
        build_tables();
      r = 16'hFFFF;
      for (int i = first; i < first + count; i++)
        r = (r >> 8) ^ crc16_table[r[7:0] ^ bytes[i]];
      return ~r;
    endfunction

    static function automatic logic [31:0] crc32(const ref octets_t bytes, input int first, int count);
      logic [31:0] r;
      if (!tables_ready)
        build_tables();
      r = 32'hFFFF_FFFF;
      for (int i = first; i < first + count; i++)
        r = (r >> 8) ^ crc32_table[r[7:0] ^ bytes[i]];
      return ~r;
    endfunction

    static function automatic logic [7:0] hec(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2);
      logic [7:0] c;
      logic [23:0] bits;
      logic f;
      c = 8'h00;
      bits = {b2, b1, b0};
      for (int i = 0; i < 24; i++) begin
        f = c[7] ^ bits[i];
        c = {c[6:0], 1'b0} ^ (f ? 8'h07 : 8'h00);
      end
      return c;
    endfunction

    // LINK COMMAND WORDS
    static function automatic logic [15:0] link_word(logic [10:0] body);
      return {crc5(body), body};
    endfunction

    static function automatic bit word_crc_good(logic [15:0] word);
      return crc5(word[10:0]) == word[15:11];
    endfunction

    static function automatic string link_name(logic [15:0] word);
      logic [10:0] body;
      body = word[10:0];
      if (!word_crc_good(word))
        return $sformatf("bad-crc word %04h", word);
      if (body[10:3] == 8'h00)
        return $sformatf("LGOOD_%0d", body[2:0]);
      if (body[10:2] == 9'h020)
        return $sformatf("LCRD_%c", 8'h41 + body[1:0]);
      case (body)
        LRTY: return "LRTY";
        LBAD: return "LBAD";
        11'h201: return "LGO_U1";
        11'h202: return "LGO_U2";
        11'h203: return "LGO_U3";
        LAU: return "LAU";
        LXU: return "LXU";
        LPMA: return "LPMA";
        LUP: return "LUP";
        LDN: return "LDN";
        default: return $sformatf("word %04h", word);
      endcase
    endfunction

    // USB3 PACKETS
    static function automatic octets_t lc_packet(logic [15:0] word);
      octets_t p;
      p = {SLC, SLC, SLC, EPF, word[7:0], word[15:8], word[7:0], word[15:8]};
      return p;
    endfunction

    static function automatic octets_t link_command(logic [10:0] body);
      return lc_packet(link_word(body));
    endfunction

    static function automatic octets_t hp_packet(const ref octets_t header, input int hsn, logic [7:0] control);
      octets_t p;
      logic [15:0] crc;
      logic [15:0] lcw;
      crc = crc16(header, 0, 12);
      lcw = link_word({control, 3'(hsn)});
      p = {SHP, SHP, SHP, EPF};
      for (int i = 0; i < 12; i++)
        p.push_back(header[i]);
      p.push_back(crc[7:0]);
      p.push_back(crc[15:8]);
      p.push_back(lcw[7:0]);
      p.push_back(lcw[15:8]);
      return p;
    endfunction

    static function automatic octets_t header_bytes(byte unsigned kind, int length, int unsigned tag);
      octets_t h;
      int unsigned r;
      r = random32();
      h = {kind & 8'h1F, r[7:0], r[15:8], r[23:16], r[31:24], 8'h00, 8'h00, 8'h00,
           tag[7:0], tag[15:8], tag[23:16], tag[31:24]};
      if (kind == TYPE_DPH) begin
        h[6] = length[7:0];
        h[7] = length[15:8];
      end
      else begin
        r = random32();
        h[5] = r[7:0];
        h[6] = r[15:8];
        h[7] = r[23:16];
      end
      return h;
    endfunction

    static function automatic octets_t dpp_packet(octets_t payload);
      octets_t p;
      logic [31:0] crc;
      crc = crc32(payload, 0, payload.size());
      p = {SDP, SDP, SDP, EPF};
      p = {p, payload};
      p.push_back(crc[7:0]);
      p.push_back(crc[15:8]);
      p.push_back(crc[23:16]);
      p.push_back(crc[31:24]);
      p.push_back(END);
      p.push_back(END);
      p.push_back(END);
      p.push_back(EPF);
      return p;
    endfunction

    static octets_t payload_pool;

    // Payloads are random windows of one random pool, which is far cheaper than drawing every byte.
    static function automatic octets_t random_payload(int length);
      int unsigned r;
      int first;
      if (payload_pool.size() == 0)
        for (int i = 0; i < 8192; i++) begin
          if (i % 4 == 0)
            r = random32();
          payload_pool.push_back(r[7:0]);
          r = r >> 8;
        end
      first = random_range(0, payload_pool.size() - 1025);
      return slice(payload_pool, first, length);
    endfunction

    static function automatic int packet_kind(const ref octets_t p, input int at);
      if (at + 4 > p.size())
        return KIND_NONE;
      if (p[at+3] != EPF)
        return KIND_NONE;
      if (p[at] == SLC && p[at+1] == SLC && p[at+2] == SLC)
        return KIND_LC;
      if (p[at] == SHP && p[at+1] == SHP && p[at+2] == SHP)
        return KIND_HP;
      if (p[at] == SDP && p[at+1] == SDP && p[at+2] == SDP)
        return KIND_DPP;
      return KIND_NONE;
    endfunction

    static function automatic bit is_dph(const ref octets_t hp);
      return hp.size() >= 20 && hp[4][4:0] == 5'b01000;
    endfunction

    static function automatic int dph_length(const ref octets_t hp);
      return {hp[11], hp[10]};
    endfunction

    static function automatic int hp_hsn(const ref octets_t hp);
      return hp[18][2:0];
    endfunction

    // A resent header packet has the Delayed bit (bit 9 of its link control word) set and its CRC-5 recomputed. The
    // link control word is in bytes 18 and 19 of a USB3 header packet and of a tunneled one alike.
    static function automatic octets_t delayed(octets_t hp);
      logic [15:0] lcw;
      lcw = link_word({hp[19][2:0], hp[18]} | 11'h200);
      hp[18] = lcw[7:0];
      hp[19] = lcw[15:8];
      return hp;
    endfunction

    static function automatic bit is_delayed(const ref octets_t hp);
      return hp[19][1];
    endfunction

    static function automatic logic [15:0] lc_first_word(const ref octets_t lc);
      return {lc[5], lc[4]};
    endfunction

    // Bytes beyond the end read as zero.
    static function automatic octets_t slice(const ref octets_t q, input int first, int count);
      octets_t s;
      if (count > 0 && first + count <= q.size())
        return q[first:first+count-1];
      for (int i = first; i < first + count; i++)
        s.push_back(i < q.size() ? q[i] : 8'h00);
      return s;
    endfunction

    // TUNNELED PACKETS
    static function automatic octets_t tunnel(byte unsigned hopid, logic [3:0] pdf, octets_t payload);
      octets_t t;
      logic [7:0] kind;
      logic [7:0] length;
      kind = {pdf, 4'b0000};
      length = 8'(payload.size());
      t = {hopid & 8'h7F, kind, length, hec(hopid & 8'h7F, kind, length)};
      t = {t, payload};
      while (t.size() % 4 != 0)
        t.push_back(8'h00);
      return t;
    endfunction

    static function automatic int tunnel_length(const ref octets_t t);
      return t[2] == 0 ? 256 : t[2];
    endfunction

    static function automatic int tunnel_lanes(const ref octets_t t);
      return 1 + (tunnel_length(t) + 3) / 4;
    endfunction

    static function automatic logic [3:0] tunnel_pdf(const ref octets_t t);
      return t[1][7:4];
    endfunction

    static function automatic bit tunnel_hec_good(const ref octets_t t);
      return t[3] == hec(t[0], t[1], t[2]) && t[0][7] == 1'b0 && t[1][3:0] == 4'h0;
    endfunction

    static function automatic octets_t tunnel_payload(const ref octets_t t);
      return slice(t, 4, tunnel_length(t));
    endfunction

    // A DPP whose end framing is short or wrong still sends its N + 4 bytes, zero filled.
    static function automatic packets_t encapsulate(byte unsigned hopid, const ref octets_t usb3,
                                                    input int dpp_length = -1);
      packets_t out;
      int kind;
      int length;
      int offset;
      int size;
      logic [3:0] pdf;
      kind = packet_kind(usb3, 0);
      if (kind == KIND_LC)
        out.push_back(tunnel(hopid, PDF_LC, slice(usb3, 4, 4)));
      else if (kind == KIND_HP)
        out.push_back(tunnel(hopid, PDF_HP, slice(usb3, 4, 16)));
      else if (kind == KIND_DPP) begin
        length = (dpp_length >= 0 ? dpp_length : usb3.size() - 12) + 4;
        offset = 0;
        while (offset < length) begin
          size = length - offset > 256 ? 256 : length - offset;
          pdf = PDF_CHUNK;
          if (offset == 0)
            pdf |= PDF_FIRST;
          if (offset + size == length)
            pdf |= PDF_LAST;
          out.push_back(tunnel(hopid, pdf, slice(usb3, 4 + offset, size)));
          offset += size;
        end
      end
      return out;
    endfunction

    static function automatic string hex_text(octets_t q, int limit = 24);
      string s;
      s = "";
      for (int i = 0; i < q.size() && i < limit; i++)
        s = {s, $sformatf("%02h", q[i])};
      if (q.size() > limit)
        s = {s, $sformatf("..(%0d bytes)", q.size())};
      return s;
    endfunction

    static function automatic string describe(octets_t usb3);
      int kind;
      kind = packet_kind(usb3, 0);
      if (kind == KIND_LC && usb3.size() >= 8)
        return link_name(lc_first_word(usb3));
      if (kind == KIND_HP && usb3.size() >= 20)
        return $sformatf("%s hsn %0d tag %02h%02h%02h%02h%s", is_dph(usb3) ? "DPH" : "HP", hp_hsn(usb3),
                         usb3[15], usb3[14], usb3[13], usb3[12], is_delayed(usb3) ? " DL" : "");
      if (kind == KIND_DPP)
        return $sformatf("DPP of %0d bytes", usb3.size() - 12);
      return $sformatf("bytes %s", hex_text(usb3, 8));
    endfunction

    static function automatic string describe_tunneled(octets_t t);
      logic [3:0] pdf;
      pdf = tunnel_pdf(t);
      if (pdf == PDF_LC)
        return $sformatf("hop %0d LC %s", t[0], link_name({t[5], t[4]}));
      if (pdf == PDF_HP)
        return $sformatf("hop %0d HP hsn %0d tag %02h%02h%02h%02h%s", t[0], t[18][2:0], t[15], t[14], t[13], t[12],
                         is_delayed(t) ? " DL" : "");
      if (pdf[3:2] == 2'b01)
        return $sformatf("hop %0d chunk %s%s of %0d bytes", t[0], pdf[1] ? "S" : "", pdf[0] ? "E" : "",
                         tunnel_length(t));
      return $sformatf("hop %0d pdf %b bytes %s", t[0], pdf, hex_text(t, 8));
    endfunction

  endclass

endpackage
