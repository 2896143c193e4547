// Turns the head delineated word into output lanes: framing out, tunneled headers in, padding and fill.
module tunnel_builder
  import delineated_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [6:0]       hopid_port0,
  input  logic [6:0]       hopid_port1,

  // HEAD OF THE SKID FIFO
  input  logic             head_valid,
  input  delineated_word_t head,
  input  logic [3:0]       head_piece_port,
  output logic             head_read,

  // REPLAY WAITING AT THE PACKER
  input  logic             replay_pending,

  // OUTPUT LANES
  input  logic             lanes_taken,
  output logic             lanes_valid,
  output logic [6:0][31:0] lanes,
  output logic [4:0]       lanes_end,          // bytes from lane 0, padding included where a packet ends
  output logic             lanes_tunnel_open,
  output logic             lanes_packet_open,
  output logic             lanes_inside,       // the lanes hold neither the start nor the end of a packet
  output logic             busy,               // a head word or fill is waiting
  output logic             burst_continues     // the head word is not the last of its burst
);

  // ==========================================================================
  // PIECES OF THE HEAD WORD
  // ==========================================================================
  // Pieces past the end of the burst are cut back to its last byte, and their
  // tunneled packet is then completed with zero bytes.
  logic [4:0]  stop [4];               // u after the last byte present
  logic [3:0]  closes;
  logic [3:0]  valid;
  logic [1:0]  last_piece;
  logic        any_piece;
  logic [8:0]  owed [4];               // bytes each piece's tunneled packet is owed
  logic [8:0]  fill_after;
  logic        word_tunnel_open;
  logic        word_packet_open;
  logic        word_inside;
  logic        split_ok;
  logic [2:0]  split_lane;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      valid[s]  = head.pieces[s].valid;
      stop[s]   = head.pieces[s].last;
      closes[s] = head.pieces[s].closes;
      if (head.last_word & (head.pieces[s].last > head.count + 5'd3)) begin
        stop[s]   = (head.count + 5'd3 < head.pieces[s].first) ? head.pieces[s].first : head.count + 5'd3;
        closes[s] = 1'b0;
      end
      case (head.pieces[s].header)
        HEADER_LC: owed[s] = 9'd4;
        HEADER_HP: owed[s] = 9'd16;
        HEADER_CHUNK: owed[s] = (head.chunk_length == 8'd0) ? 9'd256 : {1'b0, head.chunk_length};
        default: owed[s] = head.open_length;
      endcase
    end
  end

  always_comb begin
    last_piece = 2'd0;
    for (int s = 1; s < 4; s++) begin
      if (valid[s]) begin
        last_piece = 2'(s);
      end
    end
  end

  assign any_piece        = |valid;
  assign fill_after       = (head.last_word & any_piece & ~closes[last_piece]) ? owed[last_piece] - 9'(stop[last_piece] - head.pieces[last_piece].first) : 9'd0;
  assign word_tunnel_open = any_piece & ~closes[last_piece] & ~head.last_word;
  assign word_packet_open = (word_tunnel_open | head.chunk_at_end) & ~head.last_word;
  assign word_inside      = valid[0] & ~valid[1] & ~valid[2] & ~valid[3] & (head.pieces[0].header == HEADER_NONE) & word_tunnel_open;
  assign split_ok         = (valid[0] | valid[1]) & (valid[2] | valid[3]);
  assign split_lane       = valid[2] ? head.pieces[2].lane : head.pieces[3].lane;

  // ==========================================================================
  // PASS CONTROL
  // ==========================================================================
  // A head word goes out whole, or in two passes around a replay, which must
  // wait for the end of the packet in progress. A burst cut short is completed
  // with zero bytes before the next word, up to 16 bytes a cycle. The choice is
  // made from registers, and the packer's take only loads the result.
  //
  // The first pass takes pieces 0 and 1 and the second pieces 2 and 3, since
  // every start lies behind the packet in progress. The second pass moves its
  // lanes down by a copy of the split lane kept from the first, which keeps the
  // head's lane fields off the lane select.
  logic        load;
  logic        split_done;           // the head's first pass has gone out
  logic [2:0]  split_shift;          // lanes of that first pass
  logic        before_done;          // the fill in front of the head has gone out
  logic        stream_packet_open;   // after the last lanes that went out
  logic [1:0]  stream_phase;
  logic        fill_active;
  logic [8:0]  fill_left;
  logic [1:0]  fill_phase;
  logic [23:0] previous_tail;        // bytes 13 to 15 of the word before the head

  logic        start_fill;
  logic        want_fill;
  logic        want_split;
  logic        want_word;
  logic        emit;
  logic [8:0]  fill_rest;
  logic [4:0]  fill_end;
  logic [8:0]  going_rest;
  logic [4:0]  going_end;
  logic [8:0]  front_rest;
  logic [4:0]  front_end;
  logic [4:0]  word_end;

  assign load       = ~lanes_valid | lanes_taken;
  assign start_fill = head_valid & (head.fill_before != 9'd0) & ~before_done;
  assign want_fill  = fill_active | start_fill;
  assign want_split = ~want_fill & head_valid & replay_pending & stream_packet_open & split_ok & ~split_done;
  assign want_word  = ~want_fill & ~want_split & head_valid;
  assign emit       = load & (want_fill | want_split | (want_word & any_piece));
  assign head_read  = load & want_word;
  assign busy       = head_valid | fill_active;

  assign burst_continues = head_valid & ~head.last_word;

  // FILL
  // A fill in progress and one about to start in front of the head are sized
  // apart and chosen last.
  function automatic logic [13:0] fill_step(input logic [8:0] count, input logic [1:0] start);
    logic [4:0] span;
    logic [8:0] rest;
    logic [4:0] stop;
    span = (count > 9'(5'd16 - {3'd0, start})) ? 5'd16 - {3'd0, start} : count[4:0];
    rest = count - {4'd0, span};
    stop = 5'(start) + span;
    if (rest == 9'd0) begin
      stop = (stop + 5'd3) & 5'b11100;
    end
    return {rest, stop};
  endfunction

  assign {going_rest, going_end} = fill_step(fill_left, fill_phase);
  assign {front_rest, front_end} = fill_step(head.fill_before, stream_phase);
  assign fill_rest               = fill_active ? going_rest : front_rest;
  assign fill_end                = fill_active ? going_end : front_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_done         <= 1'b0;
      split_shift        <= 3'd0;
      before_done        <= 1'b0;
      stream_packet_open <= 1'b0;
      stream_phase       <= 2'd0;
      fill_active        <= 1'b0;
      fill_left          <= 9'd0;
      fill_phase         <= 2'd0;
    end else if (load) begin
      if (want_fill) begin
        fill_active <= fill_rest != 9'd0;
        fill_left   <= fill_rest;
        fill_phase  <= 2'd0;
        if (start_fill & ~fill_active) begin
          before_done <= 1'b1;
        end
        if (fill_rest == 9'd0) begin
          stream_packet_open <= 1'b0;
          stream_phase       <= 2'd0;
        end
      end else if (want_split) begin
        split_done         <= 1'b1;
        split_shift        <= split_lane;
        stream_packet_open <= 1'b0;
        stream_phase       <= 2'd0;
      end else if (want_word) begin
        split_done         <= 1'b0;
        before_done        <= 1'b0;
        stream_packet_open <= word_packet_open | (fill_after != 9'd0);
        if (any_piece) begin
          stream_phase <= word_end[1:0];
        end
        if (fill_after != 9'd0) begin
          fill_active <= 1'b1;
          fill_left   <= fill_after;
          fill_phase  <= word_end[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      previous_tail <= head.data[127:104];
    end
  end

  // ==========================================================================
  // PIECE PLACEMENT
  // ==========================================================================
  // Each byte moves first by its piece's offset modulo 4, then whole lanes move.
  // Pieces are at least four bytes apart in the word, or share their offset. A link
  // command cut by a new burst comes closer to the start after it, but the bytes
  // that either could take from the other's offset are zero.
  logic [7:0]       source [19];
  logic [3:0]       enabled;
  logic [2:0]       lane_shift;
  logic [2:0]       piece_lane [4];
  logic [5:0]       content_start [4];
  logic [5:0]       content_stop [4];
  logic [1:0]       fine [4];
  logic [3:0]       coarse [4];        // lane offset, two's complement
  logic [7:0]       aligned [24];
  logic [31:0]      header_lane [4];
  logic [6:0]       hopid [4];
  logic [6:0][31:0] word_lanes;

  for (genvar i = 0; i < 3; i++) begin : tail_bytes
    assign source[i] = previous_tail[8*i +: 8];
  end

  for (genvar i = 0; i < 16; i++) begin : head_bytes
    assign source[3 + i] = head.data[8*i +: 8];
  end

  assign lane_shift = split_done ? split_shift : 3'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (want_split) begin
        enabled[s] = valid[s] & (s < 2);
      end else if (split_done) begin
        enabled[s] = valid[s] & (s >= 2);
      end else begin
        enabled[s] = valid[s];
      end
      piece_lane[s]    = head.pieces[s].lane - lane_shift;
      content_start[s] = {1'b0, piece_lane[s], 2'd0} + ((head.pieces[s].header == HEADER_NONE) ? {4'd0, head.phase} : 6'd4);
      content_stop[s]  = content_start[s] + {1'b0, stop[s]} - {1'b0, head.pieces[s].first};
      fine[s]          = 2'(content_start[s] - {1'b0, head.pieces[s].first});
      coarse[s]        = 4'((content_start[s] - {1'b0, head.pieces[s].first}) >> 2);
    end
  end

  // Byte x of the aligned word is source byte x - fine of the last piece starting at or before x
  always_comb begin
    logic [1:0] shift;
    for (int x = 0; x < 24; x++) begin
      shift = fine[0];
      for (int s = 1; s < 4; s++) begin
        if (enabled[s] & ({3'd0, head.pieces[s].first} <= 8'(x))) begin
          shift = fine[s];
        end
      end
      aligned[x] = 8'h00;
      for (int g = 0; g < 4; g++) begin
        if ((shift == 2'(g)) & (x - g >= 0) & (x - g < 19)) begin
          aligned[x] = source[x - g];
        end
      end
    end
  end

  // Tunneled headers
  always_comb begin
    logic [7:0] type_byte;
    logic [7:0] length;
    for (int s = 0; s < 4; s++) begin
      case (head.pieces[s].header)
        HEADER_LC: begin
          type_byte = 8'h10;
          length    = 8'd4;
        end
        HEADER_HP: begin
          type_byte = 8'h20;
          length    = 8'd16;
        end
        default: begin
          type_byte = {2'b01, head.chunk_first, head.chunk_last, 4'h0};
          length    = head.chunk_length;
        end
      endcase
      hopid[s]       = head_piece_port[s] ? hopid_port1 : hopid_port0;
      header_lane[s] = {crc_pkg::hec({length, type_byte, 1'b0, hopid[s]}), length, type_byte, 1'b0, hopid[s]};
    end
  end

  // Lane L comes from the last piece starting at or before it
  always_comb begin
    int         piece;
    logic [3:0] index;
    logic [5:0] position;
    for (int lane = 0; lane < 7; lane++) begin
      piece    = 0;
      index    = 4'd0;
      position = 6'd0;
      for (int s = 1; s < 4; s++) begin
        if (enabled[s] & (piece_lane[s] <= 3'(lane))) begin
          piece = s;
        end
      end
      word_lanes[lane] = 32'd0;
      if (enabled[piece] & (head.pieces[piece].header != HEADER_NONE) & (piece_lane[piece] == 3'(lane))) begin
        word_lanes[lane] = header_lane[piece];
      end else if (enabled[piece]) begin
        index = 4'(lane) - coarse[piece];
        for (int b = 0; b < 4; b++) begin
          position = 6'(4 * lane + b);
          if ((index < 4'd6) & (position >= content_start[piece]) & (position < content_stop[piece])) begin
            word_lanes[lane][8*b +: 8] = aligned[4 * index[2:0] + b];
          end
        end
      end
    end
  end

  // Bytes out, measured from lane 0 of this pass
  always_comb begin
    logic [5:0] stop_byte;
    stop_byte = content_stop[last_piece];
    if (closes[last_piece]) begin
      stop_byte = (stop_byte + 6'd3) & 6'b111100;
    end
    if (want_split) begin
      word_end = {split_lane, 2'd0};
    end else begin
      word_end = stop_byte[4:0];
    end
  end

  // ==========================================================================
  // OUTPUT REGISTER
  // ==========================================================================
  logic lanes_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_valid <= 1'b0;
    end else if (load) begin
      lanes_valid <= emit;
    end
  end

  clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (emit),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    if (want_fill) begin
      lanes             <= '0;
      lanes_end         <= fill_end;
      lanes_tunnel_open <= fill_rest != 9'd0;
      lanes_packet_open <= fill_rest != 9'd0;
      lanes_inside      <= 1'b0;
    end else if (want_split) begin
      lanes             <= word_lanes;
      lanes_end         <= word_end;
      lanes_tunnel_open <= 1'b0;
      lanes_packet_open <= 1'b0;
      lanes_inside      <= 1'b0;
    end else begin
      lanes             <= word_lanes;
      lanes_end         <= word_end;
      lanes_tunnel_open <= word_tunnel_open | (fill_after != 9'd0);
      lanes_packet_open <= word_packet_open | (fill_after != 9'd0);
      lanes_inside      <= word_inside;
    end
  end

endmodule
