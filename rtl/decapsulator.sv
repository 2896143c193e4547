// Upstream decapsulator that turns buffered tunneled packets back into USB3 runs on west_tx.
module decapsulator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // BUFFER READ
  input  logic         up_not_empty,
  output logic         up_read_request,
  input  logic         up_read_valid,
  input  logic [127:0] up_read_data,

  // LOCAL LINK COMMANDS
  input  logic         local_lc_valid,
  input  logic         local_lc_port,
  input  logic [15:0]  local_lc_word,
  output logic         local_lc_taken,

  // RESENDS
  input  logic         up_replay_valid,
  input  logic         up_replay_port,
  input  logic [127:0] up_replay_payload,
  output logic         up_replay_taken,

  // LOCAL RETRY
  input  logic [1:0]   stream_hold,       // a port whose new packets wait at the merge
  output logic [1:0]   stream_open,       // a port's packet in progress at the merge
  output logic         merge_hp_valid,    // a stream header packet has been taken at the merge
  output logic         merge_hp_port,
  output logic         resend_left,       // a resend's last byte has left west_tx

  // WEST TRANSMIT
  output logic         west_tx_valid,
  input  logic         west_tx_ready,
  output logic [127:0] west_tx_data,
  output logic [15:0]  west_tx_be,
  output logic         west_tx_sop,
  output logic         west_tx_eop,
  output logic         west_tx_port,
  output logic         west_tx_sent,
  output logic         west_tx_sent_port
);

  localparam logic [31:0] LCSTART  = 32'hF7FEFEFE;
  localparam logic [31:0] HPSTART  = 32'hF7FBFBFB;
  localparam logic [31:0] DPPSTART = 32'hF75C5C5C;
  localparam logic [3:0]  PDF_LC   = 4'b0001;
  localparam logic [3:0]  PDF_HP   = 4'b0010;
  localparam logic [4:0]  TYPE_DPH = 5'b01000;

  localparam int FIFO_DEPTH = 4;
  localparam int ENTRY_BITS = 172;

  // READ CONTROL
  // A read is issued only when the word FIFO has room for it and for every read still in flight,
  // so nothing between the buffer and the FIFO ever stalls.
  logic [1:0] reads_pending;            // reads issued one and two cycles ago
  logic [2:0] fifo_count;
  logic [2:0] reads_in_flight;

  assign reads_in_flight = {2'd0, reads_pending[0]} + {2'd0, reads_pending[1]};
  assign up_read_request = up_not_empty & ((fifo_count + reads_in_flight) < 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_pending <= 2'b00;
    end else begin
      reads_pending <= {reads_pending[0], up_read_request};
    end
  end

  // ARRIVAL: LANE PARSING
  logic [6:0] remaining_lanes;
  logic [6:0] remaining_next;
  logic [3:0] header_lanes;
  logic [3:0] payload_lanes;

  lane_parser u_lane_parser (
    .word          (up_read_data),
    .remaining_in  (remaining_lanes),
    .header_lanes  (header_lanes),
    .filler_lanes  (),
    .payload_lanes (payload_lanes),
    .remaining_out (remaining_next)
  );

  // ARRIVAL: UNITS OF EACH LANE
  // A lane gives up to two 4-byte units: a header gives its start framing, a payload lane its bytes, and
  // the last lane of a last chunk also DPPEND. When that lane is partial, its free bytes take the first
  // bytes of DPPEND and the second unit holds the rest, so only a lane's last unit is ever partial.
  // The read data comes late in its cycle, so here a payload lane only takes its packet's fields from the
  // nearest header by a one-hot choice. The units follow from them after the FIFO.
  logic       arrival_port;             // packet that continues into the next word
  logic       arrival_lc;
  logic       arrival_hp;
  logic       arrival_chunk;
  logic       arrival_last_chunk;
  logic [1:0] arrival_tail;
  logic       arrival_first_lane;
  logic       arrival_dph;

  logic [3:0] field_port;               // fields of a header in each lane
  logic [3:0] field_lc;
  logic [3:0] field_hp;
  logic [3:0] field_chunk;
  logic [3:0] field_last_chunk;
  logic [1:0] field_tail [4];
  logic [3:0] field_dph;                // the header packet that a header here starts is a DPH
  logic [3:0] ends_at_three;            // a header here claims exactly the lanes up to lane 3
  logic       first_dph;                // lane 0's first byte has type DPH
  logic [3:0] owned_by [4];             // owned_by[lane][source]: nearest header before the lane
  logic [3:0] owned_by_carried;

  logic [3:0] owner_port;
  logic [3:0] owner_lc;
  logic [3:0] owner_hp;
  logic [3:0] owner_chunk;
  logic [3:0] owner_last_chunk;
  logic [1:0] owner_tail [4];
  logic [3:0] owner_dph;
  logic [3:0] last_lane;

  assign first_dph = up_read_data[4:0] == TYPE_DPH;

  for (genvar lane = 0; lane < 4; lane++) begin : fields
    logic [3:0] pdf;

    assign pdf = up_read_data[32*lane + 12 +: 4];

    assign field_port[lane]       = up_read_data[32*lane];
    assign field_lc[lane]         = pdf == PDF_LC;
    assign field_hp[lane]         = pdf == PDF_HP;
    assign field_chunk[lane]      = pdf[3:2] == 2'b01;
    assign field_last_chunk[lane] = pdf[0];
    assign field_tail[lane]       = up_read_data[32*lane + 16 +: 2];

    if (lane < 3) begin : claims
      logic [7:0] length;

      assign length              = up_read_data[32*lane + 16 +: 8];
      assign ends_at_three[lane] = (length != 8'd0) & (length > 8'(4 * (2 - lane))) & (length <= 8'(4 * (3 - lane)));
      assign field_dph[lane]     = field_hp[lane] & (up_read_data[32*(lane + 1) +: 5] == TYPE_DPH);
    end else begin : no_claims
      assign ends_at_three[lane] = 1'b0;
      assign field_dph[lane]     = 1'b0;
    end
  end

  // Nearest header before each lane, or the packet carried in
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      owned_by[lane]         = 4'd0;
      owned_by_carried[lane] = 1'b1;
      for (int source = lane - 1; source >= 0; source--) begin
        if (header_lanes[source] & owned_by_carried[lane]) begin
          owned_by[lane][source] = 1'b1;
          owned_by_carried[lane] = 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : owners
    logic [1:0] tail;

    assign owner_port[lane]       = |(owned_by[lane] & field_port)       | (owned_by_carried[lane] & arrival_port);
    assign owner_lc[lane]         = |(owned_by[lane] & field_lc)         | (owned_by_carried[lane] & arrival_lc);
    assign owner_hp[lane]         = |(owned_by[lane] & field_hp)         | (owned_by_carried[lane] & arrival_hp);
    assign owner_chunk[lane]      = |(owned_by[lane] & field_chunk)      | (owned_by_carried[lane] & arrival_chunk);
    assign owner_last_chunk[lane] = |(owned_by[lane] & field_last_chunk) | (owned_by_carried[lane] & arrival_last_chunk);
    assign owner_dph[lane]        = |(owned_by[lane] & field_dph)
                                  | (owned_by_carried[lane] & (arrival_first_lane ? arrival_hp & first_dph : arrival_dph));

    always_comb begin
      tail = owned_by_carried[lane] ? arrival_tail : 2'd0;
      for (int source = 0; source < 4; source++) begin
        if (owned_by[lane][source]) begin
          tail = field_tail[source];
        end
      end
    end

    assign owner_tail[lane] = tail;
  end

  assign last_lane[0] = payload_lanes[0] & ~payload_lanes[1];
  assign last_lane[1] = payload_lanes[1] & ~payload_lanes[2];
  assign last_lane[2] = payload_lanes[2] & ~payload_lanes[3];
  assign last_lane[3] = payload_lanes[3] & (|(owned_by[3] & ends_at_three) | (owned_by_carried[3] & (remaining_lanes == 7'd4)));

  // Packet carried into the next word: the last header's, or the one carried in
  logic [3:0] last_header;

  assign last_header[3] = header_lanes[3];
  assign last_header[2] = header_lanes[2] & ~header_lanes[3];
  assign last_header[1] = header_lanes[1] & ~|header_lanes[3:2];
  assign last_header[0] = header_lanes[0] & ~|header_lanes[3:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_lanes    <= 7'd0;
      arrival_port       <= 1'b0;
      arrival_lc         <= 1'b0;
      arrival_hp         <= 1'b0;
      arrival_chunk      <= 1'b0;
      arrival_last_chunk <= 1'b0;
      arrival_tail       <= 2'd0;
      arrival_first_lane <= 1'b0;
      arrival_dph        <= 1'b0;
    end else if (up_read_valid) begin
      remaining_lanes    <= remaining_next;
      arrival_first_lane <= header_lanes[3];
      if (|header_lanes) begin
        arrival_port       <= |(last_header & field_port);
        arrival_lc         <= |(last_header & field_lc);
        arrival_hp         <= |(last_header & field_hp);
        arrival_chunk      <= |(last_header & field_chunk);
        arrival_last_chunk <= |(last_header & field_last_chunk);
        arrival_tail       <= field_tail[last_header[3] ? 3 : last_header[2] ? 2 : last_header[1] ? 1 : 0];
        arrival_dph        <= |(last_header & field_dph);
      end else begin
        arrival_dph        <= owner_dph[0];
      end
    end
  end

  // WORD FIFO
  // Entry 0 is the head, so the segmenter reads a register. A word read while the FIFO is empty lands
  // in entry 0 directly.
  logic [ENTRY_BITS-1:0] arrival_entry;
  logic [ENTRY_BITS-1:0] entry [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_load;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [2:0]            write_position;
  logic                  pop;

  assign arrival_entry = {up_read_data, header_lanes, payload_lanes, last_lane, owner_port, owner_lc, owner_hp,
                          owner_chunk, owner_last_chunk, owner_dph,
                          owner_tail[3], owner_tail[2], owner_tail[1], owner_tail[0]};

  assign write_position = fifo_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + {2'd0, up_read_valid} - {2'd0, pop};
    end
  end

  // An entry takes its neighbour's word whenever that one holds a word, and pop only opens the gate.
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : fifo
    logic shift;

    assign shift             = 3'(index + 1) < fifo_count;
    assign entry_load[index] = (pop & shift) | (up_read_valid & (write_position == 3'(index)));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    if (index + 1 < FIFO_DEPTH) begin : shifting
      always_ff @(posedge entry_clk[index]) begin
        stored <= shift ? entry[index + 1] : arrival_entry;
      end
    end else begin : last
      always_ff @(posedge entry_clk[index]) begin
        stored <= arrival_entry;
      end
    end

    assign entry[index] = stored;
  end

  // SEGMENTER
  // A segment is the run of lanes of one port from the head word, ending after a partial unit or
  // before a lane of the other port. Most words are one segment.
  logic         head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_header;
  logic [3:0]   head_payload;
  logic [3:0]   head_last;
  logic [3:0]   head_owner_port;
  logic [3:0]   head_owner_lc;
  logic [3:0]   head_owner_hp;
  logic [3:0]   head_owner_chunk;
  logic [3:0]   head_owner_last_chunk;
  logic [3:0]   head_owner_dph;
  logic [1:0]   head_owner_tail [4];
  logic [1:0]   start_lane;

  assign head_valid = fifo_count != 3'd0;
  assign {head_data, head_header, head_payload, head_last, head_owner_port, head_owner_lc, head_owner_hp,
          head_owner_chunk, head_owner_last_chunk, head_owner_dph,
          head_owner_tail[3], head_owner_tail[2], head_owner_tail[1], head_owner_tail[0]} = entry[0];

  // UNITS OF EACH LANE
  logic [31:0] head_value [4];
  logic [1:0]  head_count [4];
  logic [1:0]  head_tail [4];           // bytes in the lane's last unit when it is partial, else 0
  logic [3:0]  head_port;
  logic [3:0]  head_active;             // lane belongs to a packet
  logic [3:0]  head_boundary;           // the port's USB3 stream is between packets after the lane
  logic [3:0]  head_hp_header;
  logic [3:0]  head_held;               // a new packet in this lane would wait

  for (genvar lane = 0; lane < 4; lane++) begin : units
    logic [31:0] word;
    logic [3:0]  pdf;
    logic        lc;
    logic        hp;
    logic        framed;
    logic        closes;

    assign word   = head_data[32*lane +: 32];
    assign pdf    = word[15:12];
    assign lc     = pdf == PDF_LC;
    assign hp     = pdf == PDF_HP;
    assign framed = lc | hp | (pdf[3:1] == 3'b011);
    assign closes = head_last[lane] & head_owner_chunk[lane] & head_owner_last_chunk[lane];

    always_comb begin
      head_count[lane] = 2'd0;
      head_tail[lane]  = 2'd0;
      if (head_header[lane]) begin
        head_count[lane] = {1'b0, framed};
      end else if (head_payload[lane]) begin
        head_count[lane] = closes ? 2'd2 : 2'd1;
        if (head_last[lane] & head_owner_chunk[lane]) begin
          head_tail[lane] = head_owner_tail[lane];
        end
      end
    end

    assign head_port[lane]      = head_header[lane] ? word[0] : head_owner_port[lane];
    assign head_active[lane]    = head_header[lane] | head_payload[lane];
    assign head_hp_header[lane] = head_header[lane] & hp;
    assign head_held[lane]      = head_header[lane] & stream_hold[word[0]];
    assign head_boundary[lane]  = head_last[lane] & (head_owner_lc[lane] | (head_owner_hp[lane] & ~head_owner_dph[lane]) | closes);

    // Unit values, off the segment's critical path. The free bytes of a partial lane take DPPEND's first
    // bytes, or zero without DPPEND.
    always_comb begin
      head_value[lane] = word;
      if (head_header[lane]) begin
        head_value[lane] = lc ? LCSTART : hp ? HPSTART : DPPSTART;
      end
      for (int index = 1; index < 4; index++) begin
        if ((head_tail[lane] != 2'd0) & (index >= head_tail[lane])) begin
          head_value[lane][8*index +: 8] = closes ? 8'hFD : 8'h00;
        end
      end
    end
  end

  logic [3:0]  split_before;            // a segment cannot run from the lane before into this lane
  logic [2:0]  end_lane;                // first lane after the segment
  logic [3:0]  included;
  logic [1:0]  included_count [4];
  logic [2:0]  position [4];            // first unit of each lane within the segment
  logic [2:0]  total_units;
  logic [4:0]  segment_bytes;
  logic        segment_port;
  logic        segment_active;
  logic        segment_boundary;

  // A header of a held port also splits, so that a held port's new packet always starts a segment
  always_comb begin
    logic       seen;
    logic       previous_port;
    logic       previous_partial;
    seen             = 1'b0;
    previous_port    = 1'b0;
    previous_partial = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      split_before[lane] = head_active[lane] & seen & ((head_port[lane] != previous_port) | previous_partial | head_held[lane]);
      if (head_active[lane]) begin
        seen             = 1'b1;
        previous_port    = head_port[lane];
        previous_partial = head_tail[lane] != 2'd0;
      end
    end
  end

  always_comb begin
    end_lane = 3'd4;
    for (int lane = 3; lane >= 1; lane--) begin
      if (split_before[lane] & (2'(lane) > start_lane)) begin
        end_lane = 3'(lane);
      end
    end
  end

  logic [3:0] from_start;

  assign from_start = 4'b1111 << start_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : segment_lanes
    assign included[lane]       = from_start[lane] & (3'(lane) < end_lane);
    assign included_count[lane] = included[lane] ? head_count[lane] : 2'd0;
  end

  assign position[0]  = 3'd0;
  assign position[1]  = {1'b0, included_count[0]};
  assign position[2]  = position[1] + {1'b0, included_count[1]};
  assign position[3]  = position[2] + {1'b0, included_count[2]};
  assign total_units  = position[3] + {1'b0, included_count[3]};

  always_comb begin
    logic [2:0] short_bytes;
    short_bytes      = 3'd0;
    segment_port     = 1'b0;
    segment_active   = 1'b0;
    segment_boundary = 1'b0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (included[lane] & head_active[lane]) begin
        segment_port   = head_port[lane];
        segment_active = 1'b1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (included[lane] & head_active[lane]) begin
        segment_boundary = head_boundary[lane];
      end
      if (included[lane] & (head_tail[lane] != 2'd0)) begin
        short_bytes = 3'd4 - {1'b0, head_tail[lane]};
      end
    end
    segment_bytes = {total_units, 2'b00} - {2'd0, short_bytes};
  end

  // MERGE
  // Local link commands go first, then resends, then the stream, each only while its port's USB3 stream
  // is between packets. An item for the other port closes the current run. A held port's stream goes on
  // only to finish the packet in progress.
  logic [1:0] open;                     // a USB3 packet of the port is in progress on west_tx
  logic       take_local;
  logic       take_replay;
  logic       take_stream;
  logic       stream_blocked;
  logic       stream_step;
  logic       segment_ready;            // the segment register can load
  logic       segment_load;

  assign take_local  = local_lc_valid & ~open[local_lc_port];
  assign take_replay = up_replay_valid & ~open[up_replay_port] & ~take_local;
  assign take_stream = head_valid & ~take_local & ~take_replay & ~stream_blocked;

  // The first active lane from the start always belongs to the segment, so its port decides the hold
  always_comb begin
    logic found;
    found          = 1'b0;
    stream_blocked = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (from_start[lane] & head_active[lane] & ~found) begin
        found          = 1'b1;
        stream_blocked = stream_hold[head_port[lane]] & ~open[head_port[lane]];
      end
    end
  end

  // A step that yields no bytes needs no room in the segment register
  assign stream_step     = take_stream & (segment_ready | (total_units == 3'd0));
  assign pop             = stream_step & (end_lane == 3'd4);
  assign segment_load    = segment_ready & (take_local | take_replay | (take_stream & (total_units != 3'd0)));
  assign local_lc_taken  = segment_ready & take_local & ~reset;
  assign up_replay_taken = segment_ready & take_replay & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_lane <= 2'd0;
      open       <= 2'b00;
    end else if (stream_step) begin
      start_lane <= end_lane[1:0];
      if (segment_active) begin
        open[segment_port] <= ~segment_boundary;
      end
    end
  end

  assign stream_open = open;

  // A header packet's header lane is at most one per word, so a step takes at most one
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_hp_valid <= 1'b0;
      merge_hp_port  <= 1'b0;
    end else begin
      merge_hp_valid <= stream_step & (|(included & head_hp_header));
      merge_hp_port  <= segment_port;
    end
  end

  // SEGMENT REGISTER
  logic        segment_valid;
  logic        segment_register_port;
  logic [4:0]  segment_register_bytes;
  logic        segment_lead;            // a start framing unit ahead of the lanes
  logic [31:0] segment_lead_value;
  logic [31:0] segment_value [4];
  logic [1:0]  segment_count [4];
  logic [2:0]  segment_position [4];
  logic [1:0]  segment_tail [4];
  logic        segment_taken;
  logic        segment_clk;
  logic        segment_resend;

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
    end else if (segment_ready) begin
      segment_valid <= segment_load;
    end
  end

  clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (segment_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (take_local) begin
      segment_register_port  <= local_lc_port;
      segment_register_bytes <= 5'd8;
      segment_lead           <= 1'b1;
      segment_lead_value     <= LCSTART;
      segment_value[0]       <= {local_lc_word, local_lc_word};
      segment_count          <= '{2'd1, 2'd0, 2'd0, 2'd0};
      segment_position       <= '{3'd1, 3'd0, 3'd0, 3'd0};
      segment_tail           <= '{2'd0, 2'd0, 2'd0, 2'd0};
    end else if (take_replay) begin
      segment_register_port  <= up_replay_port;
      segment_register_bytes <= 5'd20;
      segment_lead           <= 1'b1;
      segment_lead_value     <= HPSTART;
      segment_value[0]       <= up_replay_payload[31:0];
      segment_value[1]       <= up_replay_payload[63:32];
      segment_value[2]       <= up_replay_payload[95:64];
      segment_value[3]       <= up_replay_payload[127:96];
      segment_count          <= '{2'd1, 2'd1, 2'd1, 2'd1};
      segment_position       <= '{3'd1, 3'd2, 3'd3, 3'd4};
      segment_tail           <= '{2'd0, 2'd0, 2'd0, 2'd0};
    end else begin
      segment_register_port  <= segment_port;
      segment_register_bytes <= segment_bytes;
      segment_lead           <= 1'b0;
      segment_value          <= head_value;
      segment_count          <= included_count;
      segment_position       <= position;
      segment_tail           <= head_tail;
    end
  end

  assign segment_ready = ~segment_valid | segment_taken;

  // Only a resend has a lead unit and more than 15 bytes
  assign segment_resend = segment_lead & segment_register_bytes[4];

  // PACKING AND OUTPUT
  west_packer u_west_packer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .segment_valid     (segment_valid),
    .segment_port      (segment_register_port),
    .segment_bytes     (segment_register_bytes),
    .segment_lead      (segment_lead),
    .segment_lead_value(segment_lead_value),
    .segment_value     (segment_value),
    .segment_count     (segment_count),
    .segment_position  (segment_position),
    .segment_tail      (segment_tail),
    .segment_resend    (segment_resend),
    .segment_taken     (segment_taken),
    .more_expected     (head_valid | (reads_in_flight != 3'd0)),
    .west_tx_valid     (west_tx_valid),
    .west_tx_ready     (west_tx_ready),
    .west_tx_data      (west_tx_data),
    .west_tx_be        (west_tx_be),
    .west_tx_sop       (west_tx_sop),
    .west_tx_eop       (west_tx_eop),
    .west_tx_port      (west_tx_port),
    .west_tx_sent      (west_tx_sent),
    .west_tx_sent_port (west_tx_sent_port),
    .resend_left       (resend_left)
  );

endmodule
