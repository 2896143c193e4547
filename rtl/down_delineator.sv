// Finds the packets of the west receive stream, describes each word for encapsulation and checks the CRCs.
module down_delineator
  import delineated_pkg::*;
#(
  // A word holds at most two packet starts, since packets are at least 8 bytes long.
  localparam int STARTS_PER_WORD = 2
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // WEST RECEIVE
  input  logic                                 west_rx_valid,
  input  logic                                 west_rx_ready,
  input  logic [127:0]                         west_rx_data,
  input  logic [15:0]                          west_rx_be,
  input  logic                                 west_rx_sop,
  input  logic                                 west_rx_eop,
  input  logic                                 west_rx_port,

  // DELINEATED WORDS
  output logic                                 word_valid,
  output delineated_word_t                     word,

  // EVENTS
  output logic                                 down_hp_valid,
  output logic                                 down_hp_port,
  output logic                                 down_hp_good,
  output logic [127:0]                         down_hp_payload,
  output logic [STARTS_PER_WORD-1:0]           down_lc_valid,
  output logic [STARTS_PER_WORD-1:0]           down_lc_port,
  output logic [STARTS_PER_WORD-1:0][15:0]     down_lc_word,

  // COUNTER INCREMENTS
  output logic [1:0]                           down_crc5_errors,
  output logic [1:0]                           down_crc16_errors,
  output logic [1:0]                           down_crc32_errors,
  output logic [1:0]                           down_framing_errors
);

  localparam logic [7:0] SHP = 8'hFB;
  localparam logic [7:0] SDP = 8'h5C;
  localparam logic [7:0] END = 8'hFD;
  localparam logic [7:0] SLC = 8'hFE;
  localparam logic [7:0] EPF = 8'hF7;

  // Link commands that the adapter consumes, each with its CRC-5
  localparam logic [15:0] LUP_WORD  = {crc_pkg::crc5(11'h400), 11'h400};
  localparam logic [15:0] LDN_WORD  = {crc_pkg::crc5(11'h580), 11'h580};
  localparam logic [15:0] LPMA_WORD = {crc_pkg::crc5(11'h380), 11'h380};

  localparam logic [1:0] OPEN_NONE = 2'd0;
  localparam logic [1:0] OPEN_HP   = 2'd2;
  localparam logic [1:0] OPEN_DPP  = 2'd3;

  // ==========================================================================
  // STAGE 1: INPUT REGISTER
  // ==========================================================================
  logic         s1_offered;
  logic         s1_ready;
  logic         s1_valid;
  logic [127:0] s1_data;
  logic [15:0]  s1_be;
  logic         s1_sop;
  logic         s1_eop;
  logic         s1_port;
  logic         s1_clk;

  // Ports go straight into flops, so a word is taken when both flops are set
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_offered <= 1'b0;
      s1_ready   <= 1'b0;
    end else begin
      s1_offered <= west_rx_valid;
      s1_ready   <= west_rx_ready;
    end
  end

  assign s1_valid = s1_offered & s1_ready;

  clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (west_rx_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= west_rx_data;
    s1_be   <= west_rx_be;
    s1_sop  <= west_rx_sop;
    s1_eop  <= west_rx_eop;
    s1_port <= west_rx_port;
  end

  // ==========================================================================
  // STAGE 2: FRAMING MATCH
  // ==========================================================================
  // Window index k stands for byte k - 3, so a start whose framing began in the
  // word before is matched here, once its last framing byte has arrived.
  logic [7:0]   s1_byte [16];
  logic [7:0]   held_byte [16];        // the word before, which stage 2 still holds
  logic [4:0]   s1_count;              // bytes of the word in the burst
  logic [7:0]   frame_byte [19];       // bytes 13 to 15 of the word before, then the word
  logic [7:0]   end_byte [23];         // bytes 9 to 15 of the word before, then the word
  logic [15:0]  lc_match;
  logic [15:0]  hp_match;
  logic [15:0]  dpp_match;
  logic [19:0]  end_match;
  logic [15:0]  dph_type;
  logic [15:0]  end_at;
  logic [15:0]  beyond;
  logic [11:0]  consumable;            // a link command here would be an LUP, LDN or LPMA to consume

  logic         s2_valid;
  logic [127:0] s2_data;
  logic         s2_sop;
  logic         s2_eop;
  logic         s2_port;
  logic [4:0]   s2_count;
  logic [15:0]  s2_lc_match;
  logic [15:0]  s2_hp_match;
  logic [15:0]  s2_dpp_match;
  logic [19:0]  s2_end_match;
  logic [15:0]  s2_dph_type;
  logic [15:0]  s2_end_at;
  logic [15:0]  s2_beyond;
  logic [11:0]  s2_consumable;
  logic         s2_clk;

  for (genvar i = 0; i < 16; i++) begin : bytes
    assign s1_byte[i]   = s1_data[8*i +: 8];
    assign held_byte[i] = s2_data[8*i +: 8];
  end

  // Byte enables count only in a burst's last word
  always_comb begin
    s1_count = 5'd16;
    if (s1_eop) begin
      for (int i = 15; i >= 0; i--) begin
        if (!s1_be[i]) begin
          s1_count = 5'(i);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      frame_byte[i] = held_byte[13 + i];
    end
    for (int i = 0; i < 7; i++) begin
      end_byte[i] = held_byte[9 + i];
    end
    for (int i = 0; i < 16; i++) begin
      frame_byte[3 + i] = s1_byte[i];
      end_byte[7 + i]   = s1_byte[i];
    end
  end

  // A framing match needs its last byte inside the burst
  for (genvar k = 0; k < 16; k++) begin : starts
    logic framed;
    assign framed       = 5'(k) < s1_count;
    assign lc_match[k]  = framed & (frame_byte[k] == SLC) & (frame_byte[k+1] == SLC) & (frame_byte[k+2] == SLC) & (frame_byte[k+3] == EPF);
    assign hp_match[k]  = framed & (frame_byte[k] == SHP) & (frame_byte[k+1] == SHP) & (frame_byte[k+2] == SHP) & (frame_byte[k+3] == EPF);
    assign dpp_match[k] = framed & (frame_byte[k] == SDP) & (frame_byte[k+1] == SDP) & (frame_byte[k+2] == SDP) & (frame_byte[k+3] == EPF);
    assign dph_type[k]  = s1_byte[k][4:0] == 5'b01000;
    assign end_at[k]    = s1_eop & (5'(k) == s1_count + 5'd3);
    if (k > 3) begin : past
      assign beyond[k] = s1_eop & (5'(k) > s1_count + 5'd3);
    end else begin : never_past
      assign beyond[k] = 1'b0;
    end
  end

  // Both copies of the word must match, or the command is forwarded as a CRC-5 error
  for (genvar k = 0; k < 12; k++) begin : commands
    logic [31:0] copies;
    assign copies        = {frame_byte[k+7], frame_byte[k+6], frame_byte[k+5], frame_byte[k+4]};
    assign consumable[k] = (copies == {LUP_WORD, LUP_WORD}) | (copies == {LDN_WORD, LDN_WORD}) | (copies == {LPMA_WORD, LPMA_WORD});
  end

  // End framing in the four bytes before window index k
  for (genvar k = 0; k < 20; k++) begin : ends
    assign end_match[k] = (end_byte[k] == END) & (end_byte[k+1] == END) & (end_byte[k+2] == END) & (end_byte[k+3] == EPF);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Loads only on a word, so that it keeps the word before the one in stage 1
  clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data      <= s1_data;
    s2_sop       <= s1_sop;
    s2_eop       <= s1_eop;
    s2_port      <= s1_port;
    s2_count     <= s1_count;
    s2_lc_match  <= lc_match;
    s2_hp_match  <= hp_match;
    s2_dpp_match <= dpp_match;
    s2_end_match <= end_match;
    s2_dph_type  <= dph_type;
    s2_end_at    <= end_at;
    s2_beyond    <= beyond;
    s2_consumable <= consumable;
  end

  // ==========================================================================
  // STAGE 3: START RESOLUTION
  // ==========================================================================
  // State that the word before leaves for a burst in progress
  logic         active;                // inside a burst
  logic         dropping;              // dropping the rest of the burst
  logic [6:0]   expect_skip;           // words to pass before the word of the next start
  logic         expect_here;           // the next start is due in this word's window
  logic [15:0]  expect_onehot;         // window index of the next start
  logic [1:0]   open_kind;             // packet whose content goes on into the next word
  logic [10:0]  open_left;             // its content bytes still to come
  logic         open_ends;             // they end in the next word
  logic [8:0]   chunk_left;            // bytes still to come in the current chunk
  logic [1:0]   open_phase;            // output byte of its next content byte
  logic         end_due;               // end framing precedes the next start
  logic         prev_dph;              // the packet before the next start is a DPH
  logic         deferred;              // a link command whose content ends in the next word
  logic [1:0]   deferred_first;        // u of its first content byte there
  logic         burst_port;
  logic [127:0] s3_prev_data;          // the word before
  logic         s3_clk;

  // The same state as the word in stage 3 sees it. A start of burst clears it
  // before the word arrives, which keeps that select off the start resolution.
  logic         start_due;
  logic [15:0]  start_onehot;
  logic [1:0]   start_open;
  logic         start_end_due;
  logic         start_prev_dph;
  logic         start_dph_pending;
  logic         start_deferred;

  // Bytes of the previous and current word, current from 16
  logic [7:0]   pair [32];

  for (genvar i = 0; i < 16; i++) begin : pairs
    assign pair[i]      = s3_prev_data[8*i +: 8];
    assign pair[16 + i] = s2_data[8*i +: 8];
  end

  // Word classification
  logic         processed;
  logic         stray;
  logic         clean_boundary;
  logic         cut_before;
  logic [8:0]   fill_before;

  // Open packet content
  logic [3:0]   k1;
  logic         cur_end_due;
  logic         run_open;
  logic [4:0]   run_full;                // content bytes in the word without a cut
  logic [4:0]   run_end;                 // content bytes present
  logic         run_cut;
  logic         chunk_split;
  logic [4:0]   first_length;
  logic [10:0]  rest_after_chunk;      // content bytes from the chunk boundary on
  logic [7:0]   next_chunk;            // length of the chunk that starts in the word, 0 for 256
  logic [5:0]   run_bytes;               // output bytes of the open packet in the word

  // Deferred link command
  logic [31:0]  deferred_words;
  logic         deferred_cut;
  logic         deferred_consumed;
  logic         command_cut;           // a new burst cuts it

  // Start 1
  logic         end1;
  logic         beyond1;
  logic         lc1;
  logic         hp1;
  logic         dpp1;
  logic         resolved1;
  logic         unframed1;
  logic [15:0]  dph_length;
  logic         too_long1;
  logic         drop1;
  logic         kind_after_dph1;
  logic         bad_end1;
  logic         start1;
  logic [10:0]  dpp_next;              // window index of the start after a DPP, from the next word
  logic         tiny1;                 // that start is still in this window
  logic [10:0]  dpp_total;             // content bytes of the DPP, CRC-32 included
  logic [8:0]   dpp_first_chunk;
  logic [4:0]   dpp_content_end;       // u after its content, where it is in the word
  logic         dpp_content_in;        // its content ends in this word
  logic [31:0]  lc1_words;
  logic         lc1_defer;
  logic         lc1_consumed;
  logic         dph1;

  // Start 2
  logic         due2;
  logic [15:0]  k2_onehot;
  logic [3:0]   k2;
  logic         end2;
  logic         beyond2;
  logic         lc2;
  logic         hp2;
  logic         resolved2;
  logic         drop2;
  logic         bad_end2;
  logic         start2;
  logic [31:0]  lc2_words;
  logic         lc2_defer;
  logic         lc2_consumed;
  logic         dph2;
  logic         drop;

  // Next start and end of burst
  logic [3:0]   next_index;
  logic [6:0]   next_skip;
  logic         clean_end;
  logic         beyond_end;            // the burst ends in bytes 13 to 16, past the window
  logic         late_end;
  logic         bad_end_last;
  logic         dph_last;

  // Pieces
  piece_t [3:0] pieces;
  logic [2:0]   lane_start1;
  logic [2:0]   start1_lanes;
  logic [1:0]   phase;
  logic         chunk_first;
  logic         chunk_last;
  logic [7:0]   chunk_length;

  // Next state
  logic [1:0]   open_next;
  logic [10:0]  open_left_next;
  logic [8:0]   chunk_left_next;
  logic [1:0]   phase_next;
  logic         end_due_next;
  logic         prev_dph_next;
  logic         dph_pending_next;
  logic         deferred_next;
  logic [1:0]   deferred_first_next;
  logic [1:0]   framing_count;
  logic [2:0]   framing_total;
  logic [2:0]   framing_found;
  logic [2:0]   framing_carry;         // errors beyond two a cycle, counted later

  // WORD CLASSIFICATION
  // A start of burst ends any burst still open, and a word outside a burst is dropped.
  assign processed        = s2_valid & (s2_sop | (active & ~dropping));
  assign stray          = s2_valid & ~s2_sop & ~active;
  assign clean_boundary = expect_here & expect_onehot[3] & ~deferred & (open_kind == OPEN_NONE);
  assign cut_before     = s2_valid & s2_sop & active & ~dropping & ~clean_boundary;

  always_comb begin
    fill_before = 9'd0;
    if (cut_before) begin
      if (open_kind == OPEN_HP) begin
        fill_before = {4'd0, open_left[4:0]};
      end else if (open_kind == OPEN_DPP) begin
        fill_before = chunk_left;
      end
    end
  end

  always_comb begin
    k1 = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (start_onehot[k]) begin
        k1 = 4'(k);
      end
    end
  end

  assign cur_end_due = start_end_due | (start_open == OPEN_DPP);

  // OPEN PACKET CONTENT
  assign run_open         = start_open != OPEN_NONE;
  assign run_full         = open_ends ? open_left[4:0] : 5'd16;
  assign run_cut          = s2_eop & (~open_ends | (s2_count < open_left[4:0]));
  assign run_end          = run_cut ? s2_count : run_full;
  assign chunk_split      = (start_open == OPEN_DPP) & (chunk_left < {4'd0, run_end});
  assign first_length     = chunk_split ? chunk_left[4:0] : run_end;
  assign rest_after_chunk = open_left - {2'd0, chunk_left};
  assign next_chunk       = (rest_after_chunk > 11'd256) ? 8'd0 : rest_after_chunk[7:0];
  assign run_bytes        = {4'd0, open_phase} + {1'b0, run_end} + (chunk_split ? 6'd4 : 6'd0);

  // DEFERRED LINK COMMAND
  always_comb begin
    deferred_words = '0;
    for (int i = 0; i < 4; i++) begin
      if (deferred_first == 2'(i)) begin
        deferred_words = {pair[16 + i], pair[15 + i], pair[14 + i], pair[13 + i]};
      end
    end
  end

  assign deferred_cut      = s2_eop & (s2_count < {3'd0, deferred_first} + 5'd1);
  assign deferred_consumed = ((deferred_words == {LUP_WORD, LUP_WORD}) | (deferred_words == {LDN_WORD, LDN_WORD}) | (deferred_words == {LPMA_WORD, LPMA_WORD})) & ~deferred_cut;

  // A new burst that cuts a deferred command still sends it, with its own first
  // word. The command's missing bytes come from bytes 0 to 3 of that word, which
  // hold the first start's framing and are never forwarded, so they are zeroed.
  // The builder's alignment relies on those zeros, since the first start's piece
  // then follows closer than four bytes.
  assign command_cut = cut_before & deferred;

  // START 1
  assign end1      = |(start_onehot & s2_end_at);
  assign beyond1   = |(start_onehot & s2_beyond);
  assign lc1       = |(start_onehot & s2_lc_match);
  assign hp1       = |(start_onehot & s2_hp_match);
  assign dpp1      = |(start_onehot & s2_dpp_match);
  assign resolved1 = processed & start_due & ~end1 & ~beyond1;
  assign unframed1 = resolved1 & ~lc1 & ~hp1 & ~dpp1;

  // Data length of the DPH before, ten bytes back
  always_comb begin
    dph_length = '0;
    for (int k = 0; k < 16; k++) begin
      if (start_onehot[k]) begin
        dph_length = {pair[k + 4], pair[k + 3]};
      end
    end
  end

  assign too_long1       = resolved1 & start_prev_dph & ((dph_length[15:11] != 5'd0) | (dph_length[10] & (dph_length[9:0] != 10'd0)));
  assign drop1           = unframed1 | too_long1 | (resolved1 & dpp1 & ~start_prev_dph);
  assign kind_after_dph1 = resolved1 & start_prev_dph & ~dpp1 & ~unframed1 & ~too_long1;
  assign start1          = resolved1 & ~drop1;
  assign bad_end1        = processed & start_due & ~beyond1 & cur_end_due & ~|(start_onehot & s2_end_match[15:0]);

  // A DPP's next start lies its length and 12 bytes on. What the word itself
  // needs depends only on short lengths, so it avoids the full-width sums.
  assign dpp_next        = dph_length[10:0] + {7'd0, k1} - 11'd4;
  assign tiny1           = (dph_length[10:2] == 9'd0) & (k1[3:2] == 2'd0) & ({1'b0, k1[1:0]} + {1'b0, dph_length[1:0]} <= 3'd3);
  assign dpp_total       = dph_length[10:0] + 11'd4;
  assign dpp_first_chunk = (dph_length[10:0] >= 11'd252) ? 9'd256 : {1'b0, dph_length[7:0] + 8'd4};
  assign dpp_content_end = 5'(k1) + 5'(dph_length[3:0]) + 5'd8;
  assign dpp_content_in  = (dph_length[10:4] == 7'd0) & ({1'b0, k1} + {1'b0, dph_length[3:0]} <= 5'd11);

  always_comb begin
    lc1_words = '0;
    for (int k = 0; k < 12; k++) begin
      if (start_onehot[k]) begin
        lc1_words = {pair[k + 20], pair[k + 19], pair[k + 18], pair[k + 17]};
      end
    end
  end

  // A link command whose content runs into the next word waits for it, so that
  // one consumed there leaves no header behind.
  assign lc1_defer    = start1 & lc1 & (k1 >= 4'd12) & ~s2_eop;
  assign lc1_consumed = |(start_onehot[11:0] & s2_consumable) & ~(s2_eop & (s2_count < 5'(k1) + 5'd5));
  assign dph1         = |(start_onehot & {1'b0, s2_dph_type[15:1]});

  // START 2
  // It follows a link command, or a DPP of at most 3 bytes, and both cases are
  // resolved side by side before the kind of start 1 picks one.
  logic [15:0] after_lc;
  logic [3:0]  after_dpp;              // indices 12 to 15
  logic [1:0]  after_dpp_index;

  assign after_lc        = {start_onehot[7:0], 8'd0};
  assign after_dpp_index = k1[1:0] + dph_length[1:0];

  always_comb begin
    after_dpp = 4'd0;
    after_dpp[after_dpp_index] = 1'b1;
  end

  assign k2_onehot = lc1 ? after_lc : (dpp1 & tiny1) ? {after_dpp, 12'd0} : 16'd0;
  assign k2        = lc1 ? k1 + 4'd8 : {2'b11, after_dpp_index};

  assign due2      = start1 & (lc1 ? (k1 < 4'd8) : (dpp1 & tiny1));
  assign end2      = lc1 ? |(after_lc & s2_end_at) : |(after_dpp & s2_end_at[15:12]);
  assign beyond2   = lc1 ? |(after_lc & s2_beyond) : |(after_dpp & s2_beyond[15:12]);
  assign lc2       = lc1 ? |(after_lc & s2_lc_match) : |(after_dpp & s2_lc_match[15:12]);
  assign hp2       = lc1 ? |(after_lc & s2_hp_match) : |(after_dpp & s2_hp_match[15:12]);
  assign resolved2 = due2 & ~end2 & ~beyond2;
  assign drop2     = resolved2 & ~lc2 & ~hp2;
  assign start2    = resolved2 & ~drop2;
  assign bad_end2  = due2 & dpp1 & ~beyond2 & ~|(k2_onehot & s2_end_match[15:0]);
  assign drop      = drop1 | drop2;

  always_comb begin
    lc2_words = '0;
    for (int k = 8; k < 12; k++) begin
      if (k2_onehot[k]) begin
        lc2_words = {pair[k + 20], pair[k + 19], pair[k + 18], pair[k + 17]};
      end
    end
  end

  assign lc2_defer    = start2 & lc2 & (k2 >= 4'd12) & ~s2_eop;
  assign lc2_consumed = |(k2_onehot[11:0] & s2_consumable) & ~(s2_eop & (s2_count < 5'(k2) + 5'd5));
  assign dph2         = |(k2_onehot & {1'b0, s2_dph_type[15:1]});

  // NEXT START
  // Window index and words to pass, as the next word will see them
  always_comb begin
    next_index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (expect_onehot[k]) begin
        next_index = 4'(k);
      end
    end
    next_skip = expect_skip - 7'd1;
    if (start2) begin
      next_skip = 7'd0;
      if (lc2) begin
        next_index = k2 - 4'd8;
      end else begin
        next_index = k2 + 4'd4;
        next_skip  = {6'd0, k2 >= 4'd12};
      end
    end else if (start1) begin
      next_skip = 7'd0;
      if (lc1) begin
        next_index = k1 - 4'd8;
      end else if (hp1) begin
        next_index = k1 + 4'd4;
        next_skip  = {6'd0, k1 >= 4'd12};
      end else begin
        next_index = dpp_next[3:0];
        next_skip  = dpp_next[10:4];
      end
    end
  end

  // END OF BURST
  // The burst ends cleanly where the next start would have been, at the byte count.
  // End framing that ends in bytes 13 to 16 is checked here when it is all in the burst.
  assign beyond_end   = (~start_due | start1) & (~due2 | start2) & (next_skip == 7'd0) & (s2_count >= 5'd13) & ({1'b0, next_index} == s2_count - 5'd13);
  assign clean_end    = (start_due & end1) | (due2 & end2) | beyond_end;
  assign late_end     = (~start_due | start1) & (~due2 | start2) & (next_skip == 7'd0) & (next_index <= 4'd3) & (5'd13 + {1'b0, next_index} <= s2_count);
  assign bad_end_last = late_end & end_due_next & ~s2_end_match[5'd16 + {1'b0, next_index}];
  assign dph_last     = (start_due & end1) ? (start_prev_dph | (start_dph_pending & s2_dph_type[0])) : (due2 & end2) ? 1'b0 : prev_dph_next;

  // PIECES
  // Pieces past the end of the burst are cut back by the encapsulator.
  assign start1_lanes = lc1 ? 3'd2 : (dph_length[10:0] == 11'd0) ? 3'd2 : 3'd3;

  always_comb begin
    pieces       = '0;
    phase        = 2'd0;
    chunk_first  = 1'b0;
    chunk_last   = 1'b0;
    chunk_length = 8'd0;
    lane_start1  = 3'd0;

    // Open packet, up to a chunk boundary, and the chunk after it
    if (processed & run_open) begin
      phase            = open_phase;
      pieces[0].valid  = first_length != 5'd0;
      pieces[0].header = HEADER_NONE;
      pieces[0].first  = 5'd3;
      pieces[0].last   = 5'd3 + first_length;
      pieces[0].lane   = 3'd0;
      pieces[0].closes = chunk_split | ((start_open == OPEN_DPP) & (chunk_left == {4'd0, run_end})) | (open_ends & ~run_cut);
      pieces[1].valid  = chunk_split;
      pieces[1].header = HEADER_CHUNK;
      pieces[1].first  = 5'd3 + chunk_left[4:0];
      pieces[1].last   = 5'd3 + run_end;
      pieces[1].lane   = 3'((5'(open_phase) + chunk_left[4:0]) >> 2);
      pieces[1].closes = open_ends & ~run_cut;
      chunk_last       = rest_after_chunk <= 11'd256;
      chunk_length     = next_chunk;
      lane_start1      = 3'((run_bytes + 6'd3) >> 2);
    end

    // Link command deferred from the word before
    if (processed & start_deferred) begin
      pieces[0].valid  = ~deferred_consumed;
      pieces[0].header = HEADER_LC;
      pieces[0].first  = {3'd0, deferred_first};
      pieces[0].last   = {3'd0, deferred_first} + 5'd4;
      pieces[0].lane   = 3'd0;
      pieces[0].closes = 1'b1;
      lane_start1      = deferred_consumed ? 3'd0 : 3'd2;
    end

    // Deferred link command cut by this burst
    if (command_cut) begin
      pieces[0].valid  = 1'b1;
      pieces[0].header = HEADER_LC;
      pieces[0].first  = {3'd0, deferred_first};
      pieces[0].last   = {3'd0, deferred_first} + 5'd4;
      pieces[0].lane   = 3'd0;
      pieces[0].closes = 1'b1;
      lane_start1      = 3'd2;
    end

    // First start
    pieces[2].valid  = start1 & ~lc1_defer & ~(lc1 & lc1_consumed);
    pieces[2].header = lc1 ? HEADER_LC : hp1 ? HEADER_HP : HEADER_CHUNK;
    pieces[2].first  = 5'(k1) + 5'd4;
    pieces[2].lane   = lane_start1;
    if (lc1) begin
      pieces[2].last   = 5'(k1) + 5'd8;
      pieces[2].closes = 1'b1;
    end else if (hp1) begin
      pieces[2].last   = 5'd19;
      pieces[2].closes = 1'b0;
    end else begin
      pieces[2].last   = dpp_content_in ? dpp_content_end : 5'd19;
      pieces[2].closes = dpp_content_in;
    end
    if (start1 & dpp1) begin
      chunk_first  = 1'b1;
      chunk_last   = dph_length[10:0] <= 11'd252;
      chunk_length = dpp_first_chunk[7:0];
    end

    // Second start
    pieces[3].valid  = start2 & ~lc2_defer & ~(lc2 & lc2_consumed);
    pieces[3].header = lc2 ? HEADER_LC : HEADER_HP;
    pieces[3].first  = 5'(k2) + 5'd4;
    pieces[3].last   = lc2 ? 5'(k2) + 5'd8 : 5'd19;
    pieces[3].lane   = lane_start1 + (pieces[2].valid ? start1_lanes : 3'd0);
    pieces[3].closes = lc2;
  end

  // NEXT STATE OF THE OPEN PACKET
  always_comb begin
    open_next           = OPEN_NONE;
    open_left_next      = 11'd0;
    chunk_left_next     = 9'd0;
    phase_next          = 2'd0;
    end_due_next        = 1'b0;
    prev_dph_next       = start_prev_dph | (start_dph_pending & s2_dph_type[0]);
    dph_pending_next    = 1'b0;
    deferred_next       = lc1_defer | lc2_defer;
    deferred_first_next = lc2_defer ? 2'(k2 - 4'd12) : 2'(k1 - 4'd12);
    if (start2) begin
      prev_dph_next    = hp2 & dph2;
      dph_pending_next = hp2 & (k2 == 4'd15);
      if (hp2) begin
        open_next      = OPEN_HP;
        open_left_next = 11'(k2) + 11'd1;
        phase_next     = 2'(4'd15 - k2);
      end
    end else if (start1) begin
      prev_dph_next    = hp1 & dph1;
      dph_pending_next = hp1 & (k1 == 4'd15);
      if (hp1) begin
        open_next      = OPEN_HP;
        open_left_next = 11'(k1) + 11'd1;
        phase_next     = 2'(4'd15 - k1);
      end else if (dpp1 & ~tiny1) begin
        end_due_next = 1'b1;
        if (dpp_total > 11'(4'd15 - k1)) begin
          open_next       = OPEN_DPP;
          open_left_next  = dpp_total - 11'(4'd15 - k1);
          chunk_left_next = dpp_first_chunk - 9'(4'd15 - k1);
          phase_next      = 2'(4'd15 - k1);
        end
      end
    end else if (run_open & ~open_ends) begin
      open_next      = start_open;
      open_left_next = open_left - 11'd16;
      phase_next     = open_phase;
      end_due_next   = cur_end_due;
      // After a boundary the chunk is full, or it is the rest of the packet
      if (chunk_split) begin
        chunk_left_next = (rest_after_chunk > 11'd256) ? 9'd240 + {5'd0, chunk_left[3:0]} : 9'(open_left - 11'd16);
      end else begin
        chunk_left_next = chunk_left - 9'd16;
      end
    end else if (~start_due) begin
      end_due_next = cur_end_due;
    end
  end

  // FRAMING ERRORS
  always_comb begin
    framing_total = 3'd0;
    if (stray) begin
      framing_total = 3'd1;
    end
    if (s2_valid & s2_sop & active & ~dropping) begin
      framing_total = framing_total + 3'd1;
      if (expect_here & (end_due | (open_kind == OPEN_DPP)) & (|expect_onehot[3:0]) & ~|(expect_onehot[3:0] & s2_end_match[3:0])) begin
        framing_total = framing_total + 3'd1;
      end
    end
    if (processed) begin
      if (drop) begin
        framing_total = framing_total + 3'd1;
      end
      if (kind_after_dph1) begin
        framing_total = framing_total + 3'd1;
      end
      if (bad_end1 & ~end1) begin
        framing_total = framing_total + 3'd1;
      end
      if (bad_end2 & ~end2) begin
        framing_total = framing_total + 3'd1;
      end
      if (s2_eop & ~drop) begin
        if (~clean_end | dph_last) begin
          framing_total = framing_total + 3'd1;
        end
        if ((end1 & bad_end1) | (end2 & bad_end2) | bad_end_last) begin
          framing_total = framing_total + 3'd1;
        end
      end
    end
  end

  // The total is registered first, and more than two a cycle are carried on
  always_comb begin
    logic [3:0] sum;
    sum = {1'b0, framing_found} + {1'b0, framing_carry};
    framing_count = (sum > 4'd2) ? 2'd2 : sum[1:0];
  end

  // STATE REGISTERS
  // Only the burst flags are reset. The rest is read only inside a burst, and a
  // start of burst sets what it needs.
  always_ff @(posedge clk) begin
    if (reset) begin
      active              <= 1'b0;
      dropping            <= 1'b0;
      framing_found       <= 3'd0;
      framing_carry       <= 3'd0;
      down_framing_errors <= 2'd0;
    end else begin
      framing_found       <= framing_total;
      down_framing_errors <= framing_count;
      framing_carry       <= 3'(({1'b0, framing_found} + {1'b0, framing_carry}) - {2'd0, framing_count});
      if (s2_valid) begin
        if (stray) begin
          active   <= ~s2_eop;
          dropping <= 1'b1;
        end else if (~processed) begin
          active <= active & ~s2_eop;
        end else begin
          active   <= ~s2_eop;
          dropping <= drop & ~s2_eop;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid & s2_sop) begin
      burst_port <= s2_port;
    end
    if (processed) begin
      expect_skip    <= next_skip;
      expect_here    <= next_skip == 7'd0;
      expect_onehot  <= 16'd1 << next_index;
      open_kind      <= open_next;
      open_left      <= open_left_next;
      open_ends      <= open_left_next <= 11'd16;
      chunk_left     <= chunk_left_next;
      open_phase     <= phase_next;
      end_due        <= end_due_next;
      prev_dph       <= prev_dph_next;
      deferred       <= deferred_next;
      deferred_first <= deferred_first_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_sop) begin
      start_due         <= 1'b1;
      start_onehot      <= 16'h0008;
      start_open        <= OPEN_NONE;
      start_end_due     <= 1'b0;
      start_prev_dph    <= 1'b0;
      start_dph_pending <= 1'b0;
      start_deferred    <= 1'b0;
    end else if (processed) begin
      start_due         <= next_skip == 7'd0;
      start_onehot      <= 16'd1 << next_index;
      start_open        <= open_next;
      start_end_due     <= end_due_next;
      start_prev_dph    <= prev_dph_next;
      start_dph_pending <= dph_pending_next;
      start_deferred    <= deferred_next;
    end
  end

  clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_prev_data <= s2_data;
  end

  // DELINEATED WORD
  // Every word of a burst goes to the encapsulator, so that it keeps the bytes a
  // deferred link command needs from the word before.
  always_comb begin
    word_valid        = processed;
    word.data         = command_cut ? {s2_data[127:32], 32'd0} : s2_data;
    word.port         = s2_sop ? s2_port : burst_port;
    word.last_word    = s2_eop;
    word.count        = s2_count;
    word.phase        = phase;
    word.pieces       = pieces;
    word.open_length  = (start_open == OPEN_HP) ? {4'd0, open_left[4:0]} : chunk_left;
    word.chunk_at_end = (start_open == OPEN_DPP) & (chunk_left == 9'd16) & ~open_ends;
    word.chunk_first  = chunk_first;
    word.chunk_last   = chunk_last;
    word.chunk_length = chunk_length;
    word.fill_before  = fill_before;
  end

  // ==========================================================================
  // CHECKS BESIDE THE STREAM
  // ==========================================================================
  logic        hp_done;
  logic [4:0]  hp_end;
  logic [2:0]  lc_found;
  logic [31:0] lc_found_words [3];
  logic        dpp_start;
  logic [4:0]  dpp_offset;

  assign hp_done = processed & (start_open == OPEN_HP) & open_ends & ~run_cut;
  assign hp_end  = open_left[4:0];

  // Link commands whose bytes are all in, in stream order
  assign lc_found[0]       = processed & start_deferred & ~deferred_cut;
  assign lc_found[1]       = start1 & lc1 & ~lc1_defer & ~(s2_eop & (s2_count < 5'(k1) + 5'd5));
  assign lc_found[2]       = start2 & lc2 & ~lc2_defer & ~(s2_eop & (s2_count < 5'(k2) + 5'd5));
  assign lc_found_words[0] = deferred_words;
  assign lc_found_words[1] = lc1_words;
  assign lc_found_words[2] = lc2_words;

  assign dpp_start  = start1 & dpp1;
  assign dpp_offset = 5'(k1) + 5'd1;

  header_checker u_header_checker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .port              (word.port),
    .hp_done           (hp_done),
    .hp_end            (hp_end),
    .pair_data         ({s2_data, s3_prev_data}),
    .lc_found          (lc_found),
    .lc_words          (lc_found_words),
    .down_hp_valid     (down_hp_valid),
    .down_hp_port      (down_hp_port),
    .down_hp_good      (down_hp_good),
    .down_hp_payload   (down_hp_payload),
    .down_lc_valid     (down_lc_valid),
    .down_lc_port      (down_lc_port),
    .down_lc_word      (down_lc_word),
    .down_crc5_errors  (down_crc5_errors),
    .down_crc16_errors (down_crc16_errors)
  );

  dpp_crc_checker u_dpp_crc_checker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .in_valid          (processed),
    .in_first          (s2_sop),
    .in_last           (s2_eop),
    .in_count          (s2_count),
    .in_data           (s2_data),
    .in_start          (dpp_start),
    .in_start_offset   (dpp_offset),
    .in_start_length   (dph_length[10:0]),
    .down_crc32_errors (down_crc32_errors)
  );

endmodule
