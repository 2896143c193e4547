// Downstream delineator beside its copy whose stage 1 gate ignores the reset, each output compared under its own valid.
module s1_gate_delineator
  import delineated_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         west_rx_valid,
  input  logic         west_rx_ready,
  input  logic [127:0] west_rx_data,
  input  logic [15:0]  west_rx_be,
  input  logic         west_rx_sop,
  input  logic         west_rx_eop,
  input  logic         west_rx_port
);

  // OUTPUTS OF BOTH COPIES
  logic                  word_valid [2];
  delineated_word_t      word [2];
  logic                  down_hp_valid [2];
  logic                  down_hp_port [2];
  logic                  down_hp_good [2];
  logic [127:0]          down_hp_payload [2];
  logic [1:0]            down_lc_valid [2];
  logic [1:0]            down_lc_port [2];
  logic [1:0][15:0]      down_lc_word [2];
  logic [1:0]            down_crc5_errors [2];
  logic [1:0]            down_crc16_errors [2];
  logic [1:0]            down_crc32_errors [2];
  logic [1:0]            down_framing_errors [2];

  down_delineator u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .west_rx_valid       (west_rx_valid),
    .west_rx_ready       (west_rx_ready),
    .west_rx_data        (west_rx_data),
    .west_rx_be          (west_rx_be),
    .west_rx_sop         (west_rx_sop),
    .west_rx_eop         (west_rx_eop),
    .west_rx_port        (west_rx_port),
    .word_valid          (word_valid[0]),
    .word                (word[0]),
    .down_hp_valid       (down_hp_valid[0]),
    .down_hp_port        (down_hp_port[0]),
    .down_hp_good        (down_hp_good[0]),
    .down_hp_payload     (down_hp_payload[0]),
    .down_lc_valid       (down_lc_valid[0]),
    .down_lc_port        (down_lc_port[0]),
    .down_lc_word        (down_lc_word[0]),
    .down_crc5_errors    (down_crc5_errors[0]),
    .down_crc16_errors   (down_crc16_errors[0]),
    .down_crc32_errors   (down_crc32_errors[0]),
    .down_framing_errors (down_framing_errors[0])
  );

  down_delineator_mutant u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .west_rx_valid       (west_rx_valid),
    .west_rx_ready       (west_rx_ready),
    .west_rx_data        (west_rx_data),
    .west_rx_be          (west_rx_be),
    .west_rx_sop         (west_rx_sop),
    .west_rx_eop         (west_rx_eop),
    .west_rx_port        (west_rx_port),
    .word_valid          (word_valid[1]),
    .word                (word[1]),
    .down_hp_valid       (down_hp_valid[1]),
    .down_hp_port        (down_hp_port[1]),
    .down_hp_good        (down_hp_good[1]),
    .down_hp_payload     (down_hp_payload[1]),
    .down_lc_valid       (down_lc_valid[1]),
    .down_lc_port        (down_lc_port[1]),
    .down_lc_word        (down_lc_word[1]),
    .down_crc5_errors    (down_crc5_errors[1]),
    .down_crc16_errors   (down_crc16_errors[1]),
    .down_crc32_errors   (down_crc32_errors[1]),
    .down_framing_errors (down_framing_errors[1])
  );

  // EVERY OUTPUT BIT
  // Only the bounded run on the mutant keeps this one, which must fail.
  always_comb begin
    word_every_bit : assert (word[0] == word[1]);
  end

  // OUTPUTS UNDER THEIR VALIDS
  always_comb begin
    word_valid_same : assert (word_valid[0] == word_valid[1]);
    if (word_valid[0]) begin
      word_data_same : assert (word[0].data == word[1].data);
      word_fields_same : assert ({word[0].port, word[0].last_word, word[0].count, word[0].phase}
                                 == {word[1].port, word[1].last_word, word[1].count, word[1].phase});
      word_chunk_same : assert ({word[0].open_length, word[0].chunk_at_end, word[0].chunk_first, word[0].chunk_last,
                                 word[0].chunk_length, word[0].fill_before}
                                == {word[1].open_length, word[1].chunk_at_end, word[1].chunk_first, word[1].chunk_last,
                                    word[1].chunk_length, word[1].fill_before});
    end
    hp_valid_same : assert (down_hp_valid[0] == down_hp_valid[1]);
    if (down_hp_valid[0]) begin
      hp_fields_same : assert ({down_hp_port[0], down_hp_good[0], down_hp_payload[0]}
                               == {down_hp_port[1], down_hp_good[1], down_hp_payload[1]});
    end
    lc_valid_same : assert (down_lc_valid[0] == down_lc_valid[1]);
    counts_same : assert ({down_crc5_errors[0], down_crc16_errors[0], down_framing_errors[0]}
                          == {down_crc5_errors[1], down_crc16_errors[1], down_framing_errors[1]});
  end

  for (genvar s = 0; s < 4; s++) begin : pieces
    always_comb begin
      if (word_valid[0]) begin
        piece_valid_same : assert (word[0].pieces[s].valid == word[1].pieces[s].valid);
        if (s == 2) begin
          start_kind_same : assert (word[0].pieces[s].header == word[1].pieces[s].header);
        end
        if (word[0].pieces[s].valid) begin
          piece_same : assert (word[0].pieces[s] == word[1].pieces[s]);
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : commands
    always_comb begin
      if (down_lc_valid[0][slot]) begin
        lc_fields_same : assert ({down_lc_port[0][slot], down_lc_word[0][slot]} == {down_lc_port[1][slot], down_lc_word[1][slot]});
      end
    end
  end

  // A word leaves two cycles after west_rx_ready let it in
  logic ready_1;
  logic ready_2;

  always_ff @(posedge clk) begin
    ready_1 <= west_rx_ready;
    ready_2 <= ready_1;
  end

  always_comb begin
    if (word_valid[0]) begin
      word_taken : assert (ready_2);
    end
  end

  // CRC-32 CHECKER INPUTS
  // The checker is cut here and proved on its own against these inputs.
  always_comb begin
    crc_valid_same : assert (u_original.processed == u_mutant.processed);
    if (u_original.processed) begin
      crc_word_same : assert ({u_original.s2_sop, u_original.s2_eop, u_original.s2_count, u_original.s2_data, u_original.dpp_start}
                              == {u_mutant.s2_sop, u_mutant.s2_eop, u_mutant.s2_count, u_mutant.s2_data, u_mutant.dpp_start});
      if (u_original.dpp_start) begin
        crc_start_same : assert ({u_original.dpp_offset, u_original.dph_length[10:0]}
                                 == {u_mutant.dpp_offset, u_mutant.dph_length[10:0]});
      end
    end
  end

  // STAGES LOADED SINCE THE RESET
  // Stage 1 differs from a reset cycle with west_rx_valid low until a word is offered. Stages 2 and 3 then differ
  // until they load a word that was taken.
  logic s1_loaded;
  logic s2_loaded;
  logic s2_held_loaded;                 // the word before it in stage 2 was loaded too
  logic s3_loaded;

  always_ff @(posedge clk) begin
    if (west_rx_valid) begin
      s1_loaded <= 1'b1;
    end else if (reset) begin
      s1_loaded <= 1'b0;
    end
    if (reset) begin
      s2_loaded      <= 1'b0;
      s2_held_loaded <= 1'b0;
      s3_loaded      <= 1'b0;
    end else begin
      if (u_original.s1_valid) begin
        s2_loaded      <= s1_loaded;
        s2_held_loaded <= s1_loaded & s2_loaded;
      end
      if (u_original.s2_valid) begin
        s3_loaded <= s2_loaded;
      end
    end
  end

  always_comb begin
    if (s1_loaded) begin
      s1_same : assert ({u_original.s1_data, u_original.s1_be, u_original.s1_sop, u_original.s1_eop, u_original.s1_port}
                        == {u_mutant.s1_data, u_mutant.s1_be, u_mutant.s1_sop, u_mutant.s1_eop, u_mutant.s1_port});
    end
    // The framing matches at window indices 0 to 2 and the end matches at 0 to 6 also read the word before.
    if (s2_loaded) begin
      s2_same : assert ({u_original.s2_data, u_original.s2_sop, u_original.s2_eop, u_original.s2_port,
                         u_original.s2_count, u_original.s2_lc_match[15:3], u_original.s2_hp_match[15:3],
                         u_original.s2_dpp_match[15:3], u_original.s2_end_match[19:7], u_original.s2_dph_type,
                         u_original.s2_end_at, u_original.s2_beyond, u_original.s2_consumable}
                        == {u_mutant.s2_data, u_mutant.s2_sop, u_mutant.s2_eop, u_mutant.s2_port,
                            u_mutant.s2_count, u_mutant.s2_lc_match[15:3], u_mutant.s2_hp_match[15:3],
                            u_mutant.s2_dpp_match[15:3], u_mutant.s2_end_match[19:7], u_mutant.s2_dph_type,
                            u_mutant.s2_end_at, u_mutant.s2_beyond, u_mutant.s2_consumable});
    end
    if (s2_held_loaded) begin
      s2_window_same : assert ({u_original.s2_lc_match[2:0], u_original.s2_hp_match[2:0], u_original.s2_dpp_match[2:0],
                                u_original.s2_end_match[6:0]}
                               == {u_mutant.s2_lc_match[2:0], u_mutant.s2_hp_match[2:0], u_mutant.s2_dpp_match[2:0],
                                   u_mutant.s2_end_match[6:0]});
    end
    s2_held_first : assert (!s2_held_loaded || s2_loaded);
    s2_before_burst : assert (s2_loaded || !u_original.active);
    s3_before_burst : assert (s3_loaded || !u_original.active);
    s3_after_s2 : assert (!s3_loaded || s2_loaded);

    // A start of burst meets the start state it set in stage 1
    if (u_original.s2_valid && u_original.s2_sop) begin
      sop_start : assert (u_original.start_due && u_original.start_onehot == 16'h0008 && u_original.start_open == 2'd0
                          && !u_original.start_end_due && !u_original.start_prev_dph && !u_original.start_dph_pending
                          && !u_original.start_deferred);
    end
    s2_first_alone : assert (!u_original.s2_valid || s2_held_loaded || !u_original.active);
    if (s3_loaded) begin
      s3_same : assert (u_original.s3_prev_data == u_mutant.s3_prev_data);
    end
    s1_valid_loaded : assert (!u_original.s1_valid || s1_loaded);
    s2_valid_loaded : assert (!u_original.s2_valid || s2_loaded);
  end

  // HEADER CHECKER
  always_comb begin
    if (u_original.u_header_checker.check_hp || |u_original.u_header_checker.check_found) begin
      check_port_same : assert (u_original.u_header_checker.check_port == u_mutant.u_header_checker.check_port);
    end
    if (u_original.u_header_checker.check_hp) begin
      check_payload_same : assert (u_original.u_header_checker.check_payload == u_mutant.u_header_checker.check_payload);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : found
    always_comb begin
      if (u_original.u_header_checker.check_found[i]) begin
        check_words_same : assert (u_original.u_header_checker.check_words[i] == u_mutant.u_header_checker.check_words[i]);
      end
    end
  end

endmodule
