// Two copies of the CRC-32 checker whose inputs agree only where the delineator's proof shows them to agree.
module s1_gate_crc (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [1:0]   in_first,
  input  logic [1:0]   in_last,
  input  logic [9:0]   in_count,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_start,
  input  logic [9:0]   in_start_offset,
  input  logic [21:0]  in_start_length
);

  logic [1:0] down_crc32_errors [2];

  dpp_crc_checker u_original (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .in_valid          (in_valid),
    .in_first          (in_first[0]),
    .in_last           (in_last[0]),
    .in_count          (in_count[4:0]),
    .in_data           (in_data[127:0]),
    .in_start          (in_start[0]),
    .in_start_offset   (in_start_offset[4:0]),
    .in_start_length   (in_start_length[10:0]),
    .down_crc32_errors (down_crc32_errors[0])
  );

  dpp_crc_checker u_mutant (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .in_valid          (in_valid),
    .in_first          (in_first[1]),
    .in_last           (in_last[1]),
    .in_count          (in_count[9:5]),
    .in_data           (in_data[255:128]),
    .in_start          (in_start[1]),
    .in_start_offset   (in_start_offset[9:5]),
    .in_start_length   (in_start_length[21:11]),
    .down_crc32_errors (down_crc32_errors[1])
  );

  // INPUTS AS THE DELINEATOR GIVES THEM
  always_comb begin
    if (in_valid) begin
      word_agree : assume ({in_first[0], in_last[0], in_count[4:0], in_data[127:0], in_start[0]}
                           == {in_first[1], in_last[1], in_count[9:5], in_data[255:128], in_start[1]});
      if (in_start[0]) begin
        start_agree : assume ({in_start_offset[4:0], in_start_length[10:0]} == {in_start_offset[9:5], in_start_length[21:11]});
      end
    end
  end

  always_comb begin
    errors_same : assert (down_crc32_errors[0] == down_crc32_errors[1]);
  end

  // REGISTERS THAT MAY DIFFER
  // The running state differs after a reset until a payload's first word has stepped it.
  logic state_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_loaded <= 1'b0;
    end else if (u_original.term_full) begin
      state_loaded <= state_loaded | u_original.term_first;
    end
  end

  // A step that reads the state, now or once the pending word launches, comes after a first step
  logic state_next_loaded;

  assign state_next_loaded = u_original.term_full ? (state_loaded | u_original.term_first) : state_loaded;

  always_comb begin
    if (u_original.term_full && !u_original.term_first) begin
      step_loaded : assert (state_loaded);
    end
    if (u_original.busy) begin
      busy_loaded : assert (state_next_loaded);
    end
    if (u_original.term_finish && !(u_original.term_first && !u_original.term_full)) begin
      finish_loaded : assert (state_next_loaded);
    end
    if (u_original.pending && !u_original.pending_first) begin
      pending_loaded : assert (state_loaded);
    end
  end

  always_comb begin
    if (u_original.word_valid) begin
      word_same : assert ({u_original.word_first, u_original.word_last, u_original.word_count, u_original.word_data,
                           u_original.start}
                          == {u_mutant.word_first, u_mutant.word_last, u_mutant.word_count, u_mutant.word_data,
                              u_mutant.start});
      if (u_original.start) begin
        start_same : assert ({u_original.start_offset, u_original.start_length}
                             == {u_mutant.start_offset, u_mutant.start_length});
      end
    end
    if (u_original.term_full || u_original.term_finish) begin
      term_same : assert ({u_original.term_first, u_original.term_low, u_original.term_high, u_original.term_data}
                          == {u_mutant.term_first, u_mutant.term_low, u_mutant.term_high, u_mutant.term_data});
    end
    if (state_loaded) begin
      state_same : assert (u_original.state == u_mutant.state);
    end
    if (u_original.pending) begin
      pending_same : assert ({u_original.pending_first, u_original.pending_low, u_original.pending_count,
                              u_original.pending_data}
                             == {u_mutant.pending_first, u_mutant.pending_low, u_mutant.pending_count,
                                 u_mutant.pending_data});
    end
    if (u_original.finish_valid) begin
      finish_same : assert ({u_original.finish_state, u_original.finish_data, u_original.finish_count,
                             u_original.finish_received}
                            == {u_mutant.finish_state, u_mutant.finish_data, u_mutant.finish_count,
                                u_mutant.finish_received});
    end
    if (u_original.half_valid) begin
      half_same : assert ({u_original.half_state, u_original.half_data, u_original.half_count, u_original.half_received}
                          == {u_mutant.half_state, u_mutant.half_data, u_mutant.half_count, u_mutant.half_received});
    end
  end

endmodule
