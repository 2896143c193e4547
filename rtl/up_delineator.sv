// Upstream delineator that follows tunneled packets from the switch, checks them and writes the upstream buffer.
module up_delineator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // EAST RECEIVE
  input  logic             east_rx_valid,
  input  logic [127:0]     east_rx_data,
  input  logic [3:0]       east_rx_keep,
  input  logic [3:0]       east_rx_sof,
  input  logic             east_rx_allowed,    // the word registered now came with a credit

  // CONFIGURATION
  input  logic [6:0]       hopid_port0,
  input  logic [6:0]       hopid_port1,

  // BUFFER WRITE
  output logic             up_write_valid,
  output logic [127:0]     up_write_data,

  // EVENTS
  output logic             up_hp_valid,
  output logic             up_hp_port,
  output logic             up_hp_good,
  output logic [127:0]     up_hp_payload,
  output logic [1:0]       up_lc_valid,
  output logic [1:0]       up_lc_port,
  output logic [1:0][15:0] up_lc_word,

  // COUNTER INCREMENTS
  output logic [1:0]       up_hec_errors,
  output logic [1:0]       up_crc5_errors,
  output logic [1:0]       up_crc16_errors,
  output logic [1:0]       up_crc32_errors,
  output logic [1:0]       up_dropped
);

  localparam logic [3:0]  PDF_LC = 4'b0001;
  localparam logic [3:0]  PDF_HP = 4'b0010;

  localparam logic [10:0] LRTY = 11'h100;
  localparam logic [10:0] LAU  = 11'h280;
  localparam logic [10:0] LXU  = 11'h300;
  localparam logic [10:0] LPMA = 11'h380;
  localparam logic [10:0] LUP  = 11'h400;
  localparam logic [10:0] LDN  = 11'h580;

  localparam logic [16*96-1:0] CRC16_ROWS     = crc_pkg::crc16_header_rows();
  localparam logic [15:0]      CRC16_CONSTANT = crc_pkg::crc16_header_constant();

  // RECEIVE FILTER STATE PER PORT
  logic [2:0]   expected_hsn [2];
  logic [2:0]   expected_now [2];       // with the move of the packet decided in the cycle before
  logic [1:0]   advance;

  // STAGE 1: INPUT REGISTER
  logic         input_valid;
  logic [127:0] input_data;
  logic [3:0]   input_keep;
  logic [3:0]   input_sof;
  logic [127:0] input_lanes;           // lanes outside keep zeroed
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= east_rx_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (east_rx_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= east_rx_data;
    input_keep <= east_rx_keep;
    input_sof  <= east_rx_sof;
  end

  // Lanes outside keep are zero bytes of their packet. The word is zeroed after the
  // flops, so that each pin still goes straight into its flop, and stage 3 and the
  // receive filter read the bytes that are forwarded.
  for (genvar lane = 0; lane < 4; lane++) begin : kept_lanes
    assign input_lanes[32*lane +: 32] = input_keep[lane] ? input_data[32*lane +: 32] : 32'd0;
  end

  // STAGE 2: HEADER CHECK AND DECODE AT EVERY LANE
  // Each lane is decoded both as a possible header and as a possible payload lane.
  // Header fields are read unmasked, since a header starts only in a lane inside keep.
  logic [3:0]   hec_good;
  logic [3:0]   port_known;
  logic [3:0]   port_select;
  logic [3:0]   kind_known;
  logic [3:0]   kind_lc;
  logic [3:0]   kind_hp;
  logic [3:0]   kind_chunk;
  logic [6:0]   claims [4];              // payload lanes of a header in this lane
  logic [3:0]   claims_one;
  logic [3:0]   claims_two;
  logic [6:0]   carried [4];             // payload lanes a header in this lane leaves for the next word
  logic [3:0]   carried_zero;
  logic [3:0]   lc_good;
  logic [3:0]   lc_consumed;
  logic [3:0]   control_good;
  logic [1:0]   hsn_now [4];            // a link control word here would hold the expected HSN
  logic [1:0]   hsn_next [4];           // or the one after it

  for (genvar lane = 0; lane < 4; lane++) begin : decode
    logic [31:0] word;
    logic [7:0]  length;
    logic [3:0]  pdf;
    logic [15:0] first_copy;
    logic [15:0] second_copy;
    logic [2:0]  hsn;

    assign word        = input_data[32*lane +: 32];
    assign length      = word[23:16];
    assign pdf         = word[15:12];
    assign first_copy  = word[15:0];
    assign second_copy = word[31:16];
    assign hsn         = input_lanes[32*lane + 16 +: 3];

    assign hec_good[lane]    = crc_pkg::hec(word[23:0]) == word[31:24];
    assign port_known[lane]  = (word[7:0] == {1'b0, hopid_port0}) | (word[7:0] == {1'b0, hopid_port1});
    assign port_select[lane] = word[7:0] != {1'b0, hopid_port0};

    // A link command carries 4 bytes and a header packet 16. Other lengths count as unknown kinds.
    assign kind_lc[lane]    = pdf == PDF_LC;
    assign kind_hp[lane]    = pdf == PDF_HP;
    assign kind_chunk[lane] = pdf[3:2] == 2'b01;
    assign kind_known[lane] = (kind_lc[lane] & (length == 8'd4)) | (kind_hp[lane] & (length == 8'd16)) | kind_chunk[lane];

    assign claims[lane]     = (length == 8'd0) ? 7'd64 : {1'b0, length[7:2]} + {6'd0, |length[1:0]};
    assign claims_one[lane] = (length != 8'd0) & (length <= 8'd4);
    assign claims_two[lane] = (length > 8'd4) & (length <= 8'd8);
    assign carried[lane]    = (claims[lane] > 7'(3 - lane)) ? claims[lane] - 7'(3 - lane) : 7'd0;
    assign carried_zero[lane] = claims[lane] <= 7'(3 - lane);

    // As payload: a link command word and its copy, or a header packet's link control word.
    // A lane outside keep is a zero word, whose CRC-5 fails, so keep gates these checks at
    // their end and stays off their CRC path.
    assign lc_good[lane]      = input_keep[lane] & (crc_pkg::crc5(first_copy[10:0]) == first_copy[15:11]) & (first_copy == second_copy);
    assign lc_consumed[lane]  = (first_copy[10:0] == LRTY) | (first_copy[10:0] == LAU) | (first_copy[10:0] == LXU) | (first_copy[10:0] == LPMA) | (first_copy[10:0] == LUP) | (first_copy[10:0] == LDN);
    assign control_good[lane] = input_keep[lane] & (crc_pkg::crc5(second_copy[10:0]) == second_copy[15:11]);

    // The receive filter compares here, a cycle ahead. In the next cycle only a packet decided now can
    // still move the expected HSN.
    for (genvar port = 0; port < 2; port++) begin : hsn_compare
      assign hsn_now[lane][port]  = hsn == expected_now[port];
      assign hsn_next[lane][port] = hsn == expected_now[port] + 3'd1;
    end
  end

  logic         decoded_valid;
  logic [127:0] decoded_data;
  logic [3:0]   decoded_keep;
  logic [3:0]   decoded_sof;
  logic [3:0]   decoded_hec_good;
  logic [3:0]   decoded_port_known;
  logic [3:0]   decoded_port;
  logic [3:0]   decoded_kind_known;
  logic [3:0]   decoded_lc;
  logic [3:0]   decoded_hp;
  logic [3:0]   decoded_chunk;
  logic [1:0]   decoded_claims_one;
  logic         decoded_claims_two;
  logic [6:0]   decoded_carried [4];
  logic [2:0]   decoded_carried_zero;
  logic [3:0]   decoded_lc_good;
  logic [3:0]   decoded_lc_consumed;
  logic [3:0]   decoded_control_good;
  logic [1:0]   decoded_hsn_now [4];
  logic [1:0]   decoded_hsn_next [4];
  logic         decoded_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= input_valid & east_rx_allowed;
    end
  end

  clock_gate u_decoded_gate (
    .clk       (clk),
    .enable    (input_valid & east_rx_allowed),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_data         <= input_lanes;
    decoded_keep         <= input_keep;
    decoded_sof          <= input_sof;
    decoded_hec_good     <= hec_good;
    decoded_port_known   <= port_known;
    decoded_port         <= port_select;
    decoded_kind_known   <= kind_known;
    decoded_lc           <= kind_lc;
    decoded_hp           <= kind_hp;
    decoded_chunk        <= kind_chunk;
    decoded_claims_one   <= claims_one[1:0];
    decoded_claims_two   <= claims_two[0];
    decoded_carried      <= carried;
    decoded_carried_zero <= carried_zero[2:0];
    decoded_lc_good      <= lc_good;
    decoded_lc_consumed  <= lc_consumed & lc_good;
    decoded_control_good <= control_good;
    decoded_hsn_now      <= hsn_now;
    decoded_hsn_next     <= hsn_next;
  end

  // STAGE 3: START RESOLUTION AND DROP MARKING
  // Lengths decide where packets start. A lane with sof only ends a hunt that a header check failure began.
  logic [6:0]   remaining_lanes;
  logic         hunting;
  logic         packet_port;            // packet that continues into the next word
  logic         packet_drop;
  logic         packet_lc;
  logic         packet_hp;
  logic         packet_chunk;
  logic         packet_first_chunk;
  logic         packet_last_chunk;
  logic [1:0]   packet_tail;
  logic [1:0]   packet_position;
  logic         packet_first_lane;

  logic [3:0]   remaining_is;           // remaining_lanes equals the lane index
  logic [3:0]   boundary;
  logic [3:0]   start;
  logic [3:0]   good_start;
  logic [3:0]   header_error;
  logic [3:0]   payload;
  logic [3:0]   last_lane;
  logic [4:0]   hunt_before;
  logic [4:0]   owner_port;
  logic [4:0]   owner_drop;
  logic [4:0]   owner_lc;
  logic [4:0]   owner_hp;
  logic [4:0]   owner_chunk;
  logic [4:0]   owner_first_chunk;
  logic [4:0]   owner_last_chunk;
  logic [1:0]   owner_tail [5];
  logic [1:0]   owner_position [5];
  logic [4:0]   owner_first_lane;
  logic [3:0]   header_drop;            // port or kind unknown
  logic [3:0]   header_kept;
  logic [3:0]   hp_header;              // kept header packet, whose end is in the next word
  logic [3:0]   payload_kept;
  logic [3:0]   lc_next_consumed;
  logic [6:0]   remaining_next;
  logic         split_lc;               // lane 3 heads a link command whose word is in the next word
  logic [127:0] write_word;

  // Receive filter
  logic [3:0]   filter_lanes;           // header lane of the packet held in the marked word
  logic [3:0]   held_lanes;             // lanes of the marked word from the header on
  logic [3:0]   tail_lanes;             // lanes of this word up to the link control word
  logic         filter_pending;
  logic         filter_port;
  logic         filter_check;
  logic         filter_pass;
  logic         filter_forward;
  logic         filter_drop;

  assign remaining_is[0] = remaining_lanes == 7'd0;
  assign remaining_is[1] = remaining_lanes == 7'd1;
  assign remaining_is[2] = remaining_lanes == 7'd2;
  assign remaining_is[3] = remaining_lanes == 7'd3;

  // Packet boundaries
  assign hunt_before[0] = hunting;
  assign boundary[0]    = remaining_is[0];
  assign boundary[1]    = remaining_is[1] | (boundary[0] & ~good_start[0]);
  assign boundary[2]    = remaining_is[2] | (boundary[1] & ~good_start[1]) | (good_start[0] & decoded_claims_one[0]);
  assign boundary[3]    = remaining_is[3] | (boundary[2] & ~good_start[2]) | (good_start[1] & decoded_claims_one[1]) | (good_start[0] & decoded_claims_two);

  for (genvar lane = 0; lane < 4; lane++) begin : resolve
    assign start[lane]             = boundary[lane] & decoded_keep[lane] & (~hunt_before[lane] | decoded_sof[lane]);
    assign good_start[lane]        = start[lane] & decoded_hec_good[lane];
    assign header_error[lane]      = start[lane] & ~decoded_hec_good[lane];
    assign payload[lane]           = ~boundary[lane];
    assign hunt_before[lane + 1]   = start[lane] ? ~decoded_hec_good[lane] : hunt_before[lane];
    assign header_drop[lane]       = ~decoded_port_known[lane] | ~decoded_kind_known[lane];

    // Attributes of the packet that owns the next lane
    assign owner_port[lane + 1]        = good_start[lane] ? decoded_port[lane] : owner_port[lane];
    assign owner_drop[lane + 1]        = good_start[lane] ? header_drop[lane] : owner_drop[lane];
    assign owner_lc[lane + 1]          = good_start[lane] ? decoded_lc[lane] : owner_lc[lane];
    assign owner_hp[lane + 1]          = good_start[lane] ? decoded_hp[lane] : owner_hp[lane];
    assign owner_chunk[lane + 1]       = good_start[lane] ? decoded_chunk[lane] : owner_chunk[lane];
    assign owner_first_chunk[lane + 1] = good_start[lane] ? decoded_data[32*lane + 13] : owner_first_chunk[lane];
    assign owner_last_chunk[lane + 1]  = good_start[lane] ? decoded_data[32*lane + 12] : owner_last_chunk[lane];
    assign owner_tail[lane + 1]        = good_start[lane] ? decoded_data[32*lane + 16 +: 2] : owner_tail[lane];
    assign owner_position[lane + 1]    = good_start[lane] ? 2'd0 : owner_position[lane] + {1'b0, payload[lane]};
    assign owner_first_lane[lane + 1]  = good_start[lane] | (owner_first_lane[lane] & ~payload[lane]);
  end

  assign owner_port[0]        = packet_port;
  assign owner_drop[0]        = packet_drop;
  assign owner_lc[0]          = packet_lc;
  assign owner_hp[0]          = packet_hp;
  assign owner_chunk[0]       = packet_chunk;
  assign owner_first_chunk[0] = packet_first_chunk;
  assign owner_last_chunk[0]  = packet_last_chunk;
  assign owner_tail[0]        = packet_tail;
  assign owner_position[0]    = packet_position;
  assign owner_first_lane[0]  = packet_first_lane;

  // Lanes still owed after this word
  always_comb begin
    if (good_start[3]) begin
      remaining_next = decoded_carried[3];
    end else if (good_start[2]) begin
      remaining_next = decoded_carried[2];
    end else if (good_start[1]) begin
      remaining_next = decoded_carried[1];
    end else if (good_start[0]) begin
      remaining_next = decoded_carried[0];
    end else if (remaining_lanes > 7'd4) begin
      remaining_next = remaining_lanes - 7'd4;
    end else begin
      remaining_next = 7'd0;
    end
  end

  assign last_lane[0] = payload[0] & boundary[1];
  assign last_lane[1] = payload[1] & boundary[2];
  assign last_lane[2] = payload[2] & boundary[3];
  assign last_lane[3] = payload[3] & (good_start[2] ? decoded_carried_zero[2] : good_start[1] ? decoded_carried_zero[1] : good_start[0] ? decoded_carried_zero[0] : remaining_lanes <= 7'd4);

  // A link command whose word has LRTY, LAU, LXU, LPMA, LUP or LDN with a good CRC-5 is dropped whole
  assign lc_next_consumed[0] = decoded_lc_consumed[1];
  assign lc_next_consumed[1] = decoded_lc_consumed[2];
  assign lc_next_consumed[2] = decoded_lc_consumed[3];
  assign lc_next_consumed[3] = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : mark
    logic [31:0] word;

    assign word = decoded_data[32*lane +: 32];

    assign header_kept[lane]  = good_start[lane] & ~header_drop[lane] & ~(decoded_lc[lane] & lc_next_consumed[lane]);
    assign hp_header[lane]    = header_kept[lane] & decoded_hp[lane];
    assign payload_kept[lane] = payload[lane] & ~owner_drop[lane] & ~(owner_lc[lane] & decoded_lc_consumed[lane]) & ~(filter_drop & tail_lanes[lane]);

    // The buffer carries the port in byte 0 of each header in place of the HopID
    always_comb begin
      if (header_kept[lane]) begin
        write_word[32*lane +: 32] = {word[31:8], 7'd0, decoded_port[lane]};
      end else if (payload_kept[lane]) begin
        write_word[32*lane +: 32] = word;
      end else begin
        write_word[32*lane +: 32] = 32'd0;
      end
    end
  end

  assign split_lc = header_kept[3] & decoded_lc[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining_lanes    <= 7'd0;
      hunting            <= 1'b0;
      packet_port        <= 1'b0;
      packet_drop        <= 1'b0;
      packet_lc          <= 1'b0;
      packet_hp          <= 1'b0;
      packet_chunk       <= 1'b0;
      packet_first_chunk <= 1'b0;
      packet_last_chunk  <= 1'b0;
      packet_tail        <= 2'd0;
      packet_position    <= 2'd0;
      packet_first_lane  <= 1'b0;
    end else if (decoded_valid) begin
      remaining_lanes    <= remaining_next;
      hunting            <= hunt_before[4];
      packet_port        <= owner_port[4];
      packet_drop        <= owner_drop[4];
      packet_lc          <= owner_lc[4];
      packet_hp          <= owner_hp[4];
      packet_chunk       <= owner_chunk[4];
      packet_first_chunk <= owner_first_chunk[4];
      packet_last_chunk  <= owner_last_chunk[4];
      packet_tail        <= owner_tail[4];
      packet_position    <= owner_position[4];
      packet_first_lane  <= owner_first_lane[4];
    end
  end

  // STAGE 4: BUFFER WRITE
  // A word whose lane 3 heads a link command waits for the next word, which holds the command word
  // that decides whether the header lane is kept. A word that heads a header packet waits the same
  // way for the packet's link control word, which the receive filter needs.
  logic         marked_valid;
  logic         marked_split;
  logic         marked_held;            // waits for the next word
  logic [127:0] marked_data;
  logic         marked_clk;
  logic [3:0]   held_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      marked_valid <= 1'b0;
      marked_split <= 1'b0;
      marked_held  <= 1'b0;
      filter_lanes <= 4'd0;
    end else if (decoded_valid) begin
      marked_valid <= 1'b1;
      marked_split <= split_lc;
      marked_held  <= split_lc | (|hp_header);
      filter_lanes <= hp_header;
    end else if (~marked_held) begin
      marked_valid <= 1'b0;
    end
  end

  clock_gate u_marked_gate (
    .clk       (clk),
    .enable    (decoded_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (marked_clk)
  );

  always_ff @(posedge marked_clk) begin
    marked_data <= write_word;
  end

  assign held_drop[2:0] = {3{filter_drop}} & held_lanes[2:0];
  assign held_drop[3]   = (filter_drop & held_lanes[3]) | (marked_split & decoded_lc_consumed[0]);

  assign up_write_valid = marked_valid & (~marked_held | decoded_valid);

  for (genvar lane = 0; lane < 4; lane++) begin : write_lanes
    assign up_write_data[32*lane +: 32] = held_drop[lane] ? 32'd0 : marked_data[32*lane +: 32];
  end

  // LINK COMMAND EVENTS AND ERROR COUNTS
  logic [3:0] lc_event;
  logic [3:0] crc5_error;
  logic [3:0] hec_event;
  logic [3:0] drop_event;
  logic [1:0] lc_slot_lane [2];
  logic [1:0] lc_slot_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_events
    assign lc_event[lane]   = payload[lane] & owner_lc[lane] & ~owner_drop[lane] & decoded_lc_good[lane];
    assign crc5_error[lane] = payload[lane] & ~owner_drop[lane] & ((owner_lc[lane] & ~decoded_lc_good[lane]) | (owner_hp[lane] & (owner_position[lane] == 2'd3) & ~decoded_control_good[lane]));
    assign hec_event[lane]  = header_error[lane] | (payload[lane] & decoded_sof[lane]);
    assign drop_event[lane] = good_start[lane] & header_drop[lane];
  end

  // Link command payload lanes are at least two lanes apart, so a word holds at most two
  always_comb begin
    lc_slot_valid   = 2'b00;
    lc_slot_lane[0] = 2'd0;
    lc_slot_lane[1] = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lc_event[lane]) begin
        lc_slot_lane[1]  = lc_slot_lane[0];
        lc_slot_valid[1] = lc_slot_valid[0];
        lc_slot_lane[0]  = 2'(lane);
        lc_slot_valid[0] = 1'b1;
      end
    end
  end

  function automatic logic [1:0] saturated_count(input logic [4:0] events);
    logic [2:0] total;
    total = {2'd0, events[0]} + {2'd0, events[1]} + {2'd0, events[2]} + {2'd0, events[3]} + {2'd0, events[4]};
    return (total > 3'd2) ? 2'd2 : total[1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      up_lc_valid    <= 2'b00;
      up_hec_errors  <= 2'd0;
      up_crc5_errors <= 2'd0;
      up_dropped     <= 2'd0;
    end else begin
      up_lc_valid    <= decoded_valid ? lc_slot_valid : 2'b00;
      up_hec_errors  <= decoded_valid ? saturated_count({1'b0, hec_event}) : 2'd0;
      up_crc5_errors <= decoded_valid ? saturated_count({1'b0, crc5_error}) : 2'd0;
      up_dropped     <= decoded_valid ? saturated_count({filter_drop, drop_event}) : 2'd0;
    end
  end

  always_ff @(posedge marked_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      up_lc_port[slot] <= owner_port[{1'b0, lc_slot_lane[slot]}];
      up_lc_word[slot] <= decoded_data[32*lc_slot_lane[slot] +: 16];
    end
  end

  // HEADER PACKET ASSEMBLY
  // A header packet always ends in the word after its header. Its lanes in the header's word are kept by
  // position, and the word that ends it supplies the rest.
  logic [3:0]   hp_write;
  logic [31:0]  hp_lanes [3];
  logic [2:0]   hp_lane_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : assembly
    assign hp_write[lane] = payload[lane] & owner_hp[lane] & ~owner_drop[lane];
  end

  for (genvar position = 0; position < 3; position++) begin : hp_positions
    logic       load;
    logic [1:0] source;

    always_comb begin
      load   = 1'b0;
      source = 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (hp_write[lane] & (owner_position[lane] == 2'(position))) begin
          load   = 1'b1;
          source = 2'(lane);
        end
      end
    end

    logic [31:0] stored;

    clock_gate u_hp_lane_gate (
      .clk       (clk),
      .enable    (decoded_valid & load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (hp_lane_clk[position])
    );

    always_ff @(posedge hp_lane_clk[position]) begin
      stored <= decoded_data[32*source +: 32];
    end

    assign hp_lanes[position] = stored;
  end

  // RECEIVE FILTER
  // The decision is made in the cycle in which the word that ends the packet is in stage 3.
  logic [1:0]   hsn_match;
  logic         control_word_good;

  for (genvar lane = 0; lane < 4; lane++) begin : filter_masks
    assign held_lanes[lane] = |filter_lanes[lane:0];
    assign tail_lanes[lane] = |filter_lanes[3:lane];
  end

  // The held packet runs on into this word, so its port is the one the word before left open
  assign filter_pending = |filter_lanes;
  assign filter_port    = packet_port;
  assign filter_check   = decoded_valid & filter_pending;

  always_comb begin
    hsn_match         = 2'b00;
    control_word_good = 1'b0;
    for (int port = 0; port < 2; port++) begin
      for (int lane = 0; lane < 4; lane++) begin
        hsn_match[port] = hsn_match[port] | (filter_lanes[lane] & (advance[port] ? decoded_hsn_next[lane][port] : decoded_hsn_now[lane][port]));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      control_word_good = control_word_good | (filter_lanes[lane] & decoded_control_good[lane]);
    end
  end

  for (genvar port = 0; port < 2; port++) begin : expected
    assign expected_now[port] = expected_hsn[port] + {2'd0, advance[port]};
  end

  assign filter_pass    = hsn_match[filter_port];
  assign filter_forward = filter_check & filter_pass;
  assign filter_drop    = filter_check & ~filter_pass;

  // PAYLOAD OF THE DECIDED PACKET
  logic [127:0] hp_assembled;
  logic [15:0]  hp_crc;
  logic         hp_crc_good;

  // Position p comes from lane p + h - 3 of this word when the header was in lane h, else from the word before
  always_comb begin
    hp_assembled = {32'd0, hp_lanes[2], hp_lanes[1], hp_lanes[0]};
    for (int position = 0; position < 4; position++) begin
      for (int lane = 3 - position; lane < 4; lane++) begin
        if (filter_lanes[lane]) begin
          hp_assembled[32*position +: 32] = decoded_data[32*(position + lane - 3) +: 32];
        end
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : crc16
    assign hp_crc[bit_index] = ^(CRC16_ROWS[96*bit_index +: 96] & hp_assembled[95:0]) ^ CRC16_CONSTANT[bit_index];
  end

  assign hp_crc_good = hp_crc == hp_assembled[111:96];

  // FILTER STATE
  // The expected HSN moves on with each forwarded header packet whose CRC-16 and CRC-5 are good, and with nothing else.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int port = 0; port < 2; port++) begin
        expected_hsn[port] <= 3'd0;
        advance[port]      <= 1'b0;
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        expected_hsn[port] <= expected_now[port];
        advance[port]      <= filter_forward & (filter_port == 1'(port)) & hp_crc_good & control_word_good;
      end
    end
  end

  // STAGE 4: HEADER PACKET REGISTER
  logic         hp_ready;
  logic         hp_checked;
  logic [127:0] hp_payload;
  logic         hp_port;
  logic         hp_control_good;
  logic         hp_crc_pass;
  logic         hp_clk;
  logic         hp_event_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      hp_ready   <= 1'b0;
      hp_checked <= 1'b0;
    end else begin
      hp_ready   <= filter_forward;
      hp_checked <= filter_check;
    end
  end

  clock_gate u_hp_gate (
    .clk       (clk),
    .enable    (filter_check),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hp_clk)
  );

  always_ff @(posedge hp_clk) begin
    hp_payload      <= hp_assembled;
    hp_port         <= filter_port;
    hp_control_good <= control_word_good;
    hp_crc_pass     <= hp_crc_good;
  end

  // STAGE 5: HEADER PACKET EVENT
  // Every header packet is checked, and only a forwarded one raises its event.
  always_ff @(posedge clk) begin
    if (reset) begin
      up_hp_valid     <= 1'b0;
      up_crc16_errors <= 2'd0;
    end else begin
      up_hp_valid     <= hp_ready;
      up_crc16_errors <= {1'b0, hp_checked & ~hp_crc_pass};
    end
  end

  clock_gate u_hp_event_gate (
    .clk       (clk),
    .enable    (hp_ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hp_event_clk)
  );

  always_ff @(posedge hp_event_clk) begin
    up_hp_port    <= hp_port;
    up_hp_good    <= hp_crc_pass & hp_control_good;
    up_hp_payload <= hp_payload;
  end

  // DATA PAYLOAD CHECK
  logic       chunk_valid;
  logic [3:0] chunk_data;
  logic [3:0] chunk_port;
  logic [3:0] chunk_restart;
  logic [3:0] chunk_end;
  logic [7:0] chunk_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= decoded_valid;
    end
  end

  always_ff @(posedge marked_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      chunk_data[lane]          <= payload_kept[lane] & owner_chunk[lane];
      chunk_port[lane]          <= owner_port[lane];
      chunk_restart[lane]       <= owner_first_chunk[lane] & owner_first_lane[lane];
      chunk_end[lane]           <= owner_last_chunk[lane] & last_lane[lane];
      chunk_tail[2*lane +: 2]   <= owner_tail[lane];
    end
  end

  // The marked word stays in place for at least the cycle after it is loaded
  up_crc32_check u_crc32_check (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .word_valid    (chunk_valid),
    .word_data     (marked_data),
    .data_lanes    (chunk_data),
    .lane_port     (chunk_port),
    .restart_lanes (chunk_restart),
    .end_lanes     (chunk_end),
    .lane_tail     (chunk_tail),
    .errors        (up_crc32_errors)
  );

endmodule
