// Packs upstream segments into west_tx words of one port behind a two-word output skid.
module west_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // SEGMENT
  input  logic         segment_valid,
  input  logic         segment_port,
  input  logic [4:0]   segment_bytes,
  input  logic         segment_lead,
  input  logic [31:0]  segment_lead_value,
  input  logic [31:0]  segment_value [4],
  input  logic [1:0]   segment_count [4],
  input  logic [2:0]   segment_position [4],
  input  logic [1:0]   segment_tail [4],
  input  logic         segment_resend,
  output logic         segment_taken,
  input  logic         more_expected,     // words behind the segment may still add to the run

  // WEST TRANSMIT
  output logic         west_tx_valid,
  input  logic         west_tx_ready,
  output logic [127:0] west_tx_data,
  output logic [15:0]  west_tx_be,
  output logic         west_tx_sop,
  output logic         west_tx_eop,
  output logic         west_tx_port,
  output logic         west_tx_sent,
  output logic         west_tx_sent_port,
  output logic         resend_left        // with west_tx_sent_port as its port
);

  localparam logic [31:0] DPPEND = 32'hF7FDFDFD;

  // The 16-position shift is split in two: the byte part with the compaction into one register stage,
  // the lane part with the merge into the held bytes in the next.

  // STAGE 9: COMPACTION AND BYTE SHIFT
  logic        run_port;                // port of the run that the placed bytes continue
  logic        run_closed;
  logic [3:0]  run_offset;              // bytes of the run so far, mod 16
  logic        run_ended;               // the packer closed its run with nothing held
  logic        new_run;
  logic [3:0]  offset;
  logic [31:0] slot [6];
  logic [191:0] compact;
  logic [223:0] byte_shifted;
  logic        placed_ready;

  assign new_run = run_closed | (segment_port != run_port);
  assign offset  = new_run ? 4'd0 : run_offset;

  function automatic logic [31:0] second_unit(input logic [1:0] tail);
    case (tail)
      2'd1:    return 32'h000000F7;
      2'd2:    return 32'h0000F7FD;
      2'd3:    return 32'h00F7FDFD;
      default: return DPPEND;
    endcase
  endfunction

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      slot[index] = (segment_lead & (index == 0)) ? segment_lead_value : 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if ((segment_count[lane] != 2'd0) & (segment_position[lane] == 3'(index))) begin
          slot[index] = slot[index] | segment_value[lane];
        end
        if ((segment_count[lane] == 2'd2) & (segment_position[lane] + 3'd1 == 3'(index))) begin
          slot[index] = slot[index] | second_unit(segment_tail[lane]);
        end
      end
    end
  end

  assign compact      = {slot[5], slot[4], slot[3], slot[2], slot[1], slot[0]};
  assign byte_shifted = {32'd0, compact} << (8 * offset[1:0]);

  assign segment_taken = segment_valid & placed_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_port   <= 1'b0;
      run_closed <= 1'b1;
      run_offset <= 4'd0;
    end else if (segment_taken) begin
      run_port   <= segment_port;
      run_closed <= 1'b0;
      run_offset <= offset + segment_bytes[3:0];
    end else if (run_ended) begin
      run_closed <= 1'b1;
    end
  end

  logic         placed_valid;
  logic [223:0] placed_data;
  logic [1:0]   placed_lane;
  logic [4:0]   placed_bytes;
  logic         placed_port;
  logic         placed_new_run;
  logic         placed_resend;
  logic         placed_clk;
  logic         placed_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      placed_valid <= 1'b0;
    end else if (placed_ready) begin
      placed_valid <= segment_valid;
    end
  end

  clock_gate u_placed_gate (
    .clk       (clk),
    .enable    (segment_taken),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (placed_clk)
  );

  always_ff @(posedge placed_clk) begin
    placed_data    <= byte_shifted;
    placed_lane    <= offset[3:2];
    placed_bytes   <= segment_bytes;
    placed_port    <= segment_port;
    placed_new_run <= new_run;
    placed_resend  <= segment_resend;
  end

  assign placed_ready = ~placed_valid | placed_taken;

  // STAGE 10: LANE SHIFT, MERGE AND EMISSION
  // Held bytes above the count are zero, so new bytes merge by OR.
  logic [191:0] hold_data;
  logic [5:0]   hold_count;
  logic         hold_port;
  logic         hold_started;           // the run's first word has gone out
  logic         hold_resend;            // the held bytes include a resend's last byte
  logic         hold_resend_late;       // that byte lies beyond the first 16 held bytes
  logic         room;                   // registered: the skid register is free

  logic [319:0] lane_shifted;
  logic         accept;
  logic         switch_run;             // close the held run and start the placed one
  logic [319:0] merged;
  logic [5:0]   merged_count;
  logic         merged_port;
  logic         merged_started;
  logic         next_valid;
  logic         next_same;
  logic         next_unknown;
  logic         emit;
  logic         emit_full;
  logic         emit_end;
  logic [127:0] push_data;
  logic [5:0]   push_count;
  logic         push_sop;
  logic         push_port;
  logic         push_resend;
  logic         expected;

  assign lane_shifted = {96'd0, placed_data} << (32 * placed_lane);
  assign accept       = placed_valid & room & (hold_count <= 6'd15);
  assign switch_run   = accept & placed_new_run & (hold_count != 6'd0);
  assign placed_taken = accept;

  always_comb begin
    if (accept & ~switch_run) begin
      merged         = {128'd0, hold_data} | lane_shifted;
      merged_count   = hold_count + {1'b0, placed_bytes};
      merged_port    = placed_new_run ? placed_port : hold_port;
      merged_started = placed_new_run ? 1'b0 : hold_started;
    end else begin
      merged         = {128'd0, hold_data};
      merged_count   = hold_count;
      merged_port    = hold_port;
      merged_started = hold_started;
    end
  end

  // What follows the merged bytes decides where the run ends. A segment of the same port continues it.
  // Words still on their way may continue it, so the bytes wait for them rather than end the run early.
  // A resend's last byte does not wait, because the stream behind it can be held until it has left.
  assign expected = more_expected & ~hold_resend;

  always_comb begin
    if (accept) begin
      next_valid   = segment_valid;
      next_same    = segment_valid & (segment_port == merged_port);
      next_unknown = ~segment_valid & expected;
    end else if (placed_valid) begin
      next_valid   = 1'b1;
      next_same    = ~placed_new_run;
      next_unknown = 1'b0;
    end else begin
      next_valid   = segment_valid;
      next_same    = segment_valid & (segment_port == merged_port);
      next_unknown = ~segment_valid & expected;
    end
  end

  always_comb begin
    emit_full = 1'b0;
    emit_end  = 1'b0;
    if (merged_count > 6'd16) begin
      emit_full = 1'b1;
    end else if (merged_count == 6'd16) begin
      emit_full = next_same | ~next_unknown;
      emit_end  = ~next_same & ~next_unknown;
    end else if (merged_count != 6'd0) begin
      emit_end  = ~next_same & ~next_unknown;
    end
    if (~next_valid & ~next_unknown & (merged_count != 6'd0)) begin
      emit_end = merged_count <= 6'd16;
    end
  end

  assign emit = room & (switch_run | emit_full | emit_end);

  always_comb begin
    if (switch_run) begin
      push_data  = hold_data[127:0];
      push_count = hold_count;
      push_sop   = ~hold_started;
      push_port  = hold_port;
    end else begin
      push_data  = merged[127:0];
      push_count = (merged_count > 6'd16) ? 6'd16 : merged_count;
      push_sop   = ~merged_started;
      push_port  = merged_port;
    end
  end

  assign push_resend = hold_resend & ~hold_resend_late;

  // Only a run that no waiting placed segment has moved past closes the placement's run
  assign run_ended = emit & ~switch_run & emit_end & (~placed_valid | accept);

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (room),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count       <= 6'd0;
      hold_port        <= 1'b0;
      hold_started     <= 1'b0;
      hold_resend      <= 1'b0;
      hold_resend_late <= 1'b0;
    end else if (room) begin
      if (switch_run) begin
        hold_count       <= {1'b0, placed_bytes};
        hold_port        <= placed_port;
        hold_started     <= 1'b0;
        hold_resend      <= placed_resend;
        hold_resend_late <= 1'b1;
      end else if (emit_end) begin
        hold_count       <= 6'd0;
        hold_started     <= 1'b0;
        hold_port        <= merged_port;
        hold_resend      <= 1'b0;
      end else if (emit_full) begin
        hold_count       <= merged_count - 6'd16;
        hold_started     <= 1'b1;
        hold_port        <= merged_port;
        hold_resend      <= (accept & placed_resend) | (hold_resend & hold_resend_late);
        hold_resend_late <= merged_count > 6'd32;
      end else begin
        hold_count       <= merged_count;
        hold_started     <= merged_started;
        hold_port        <= merged_port;
      end
    end
  end

  // The held bytes are reset too, since new bytes merge into them by OR
  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold_data <= 192'd0;
    end else if (switch_run) begin
      hold_data <= lane_shifted[191:0];
    end else if (emit_end) begin
      hold_data <= 192'd0;
    end else if (emit_full) begin
      hold_data <= merged[319:128];
    end else begin
      hold_data <= merged[191:0];
    end
  end

  // OUTPUT SKID
  // west_tx_ready only moves the register pair, and the packer stops from the registered state of the
  // second register.
  logic         out_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_be;
  logic         skid_sop;
  logic         skid_eop;
  logic         skid_port;
  logic         skid_resend;
  logic         west_tx_resend;
  logic [15:0]  push_be;
  logic         push_eop;
  logic         out_clk;
  logic         skid_clk;

  assign room     = ~skid_valid;
  assign out_free = ~west_tx_valid | west_tx_ready;
  assign push_be  = (push_count >= 6'd16) ? 16'hFFFF : (16'd1 << push_count[3:0]) - 16'd1;
  assign push_eop = switch_run | emit_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_tx_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_free) begin
      west_tx_valid <= skid_valid | emit;
      skid_valid    <= skid_valid & emit;
    end else if (emit) begin
      skid_valid    <= 1'b1;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free & (skid_valid | emit)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      west_tx_data   <= skid_data;
      west_tx_be     <= skid_be;
      west_tx_sop    <= skid_sop;
      west_tx_eop    <= skid_eop;
      west_tx_port   <= skid_port;
      west_tx_resend <= skid_resend;
    end else begin
      west_tx_data   <= push_data;
      west_tx_be     <= push_be;
      west_tx_sop    <= push_sop;
      west_tx_eop    <= push_eop;
      west_tx_port   <= push_port;
      west_tx_resend <= push_resend;
    end
  end

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (emit & (~out_free | skid_valid)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data   <= push_data;
    skid_be     <= push_be;
    skid_sop    <= push_sop;
    skid_eop    <= push_eop;
    skid_port   <= push_port;
    skid_resend <= push_resend;
  end

  // TRANSMIT ACTIVITY
  always_ff @(posedge clk) begin
    if (reset) begin
      west_tx_sent      <= 1'b0;
      west_tx_sent_port <= 1'b0;
      resend_left       <= 1'b0;
    end else begin
      west_tx_sent      <= west_tx_valid & west_tx_ready;
      west_tx_sent_port <= west_tx_port;
      resend_left       <= west_tx_valid & west_tx_ready & west_tx_resend;
    end
  end

endmodule
