// Store error count of the regenerator, from its registered error flags to the register.
module store_errors_count (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [2:0] lp_policy_port0,
  input  logic [2:0] lp_policy_port1,
  input  logic [19:0] keepalive_interval,
  input  logic [23:0] replay_timeout,
  input  logic [3:0] replay_limit,
  input  logic [1:0] down_lc_valid,
  input  logic [1:0] down_lc_port,
  input  logic [1:0][15:0] down_lc_word,
  input  logic [1:0] up_lc_valid,
  input  logic [1:0] up_lc_port,
  input  logic [1:0][15:0] up_lc_word,
  input  logic west_tx_sent,
  input  logic west_tx_sent_port,
  input  logic west_tx_ready,
  input  logic local_lc_taken,
  input  logic down_replay_taken,
  input  logic up_replay_taken,
  input  logic merge_hp_valid,
  input  logic merge_hp_port,
  input  logic resend_left,
  input  logic [1:0] stream_open,
  input  logic down_capture_write,
  input  logic down_capture_refused,
  input  logic [1:0] down_ack_matched,
  input  logic [1:0] down_ack_listed,
  input  logic [1:0] down_outstanding,
  input  logic [1:0][7:0] down_head_slot,
  input  logic [1:0] down_head_freed,
  input  logic [127:0] down_store_payload,
  input  logic [33:0] down_table_read_entry,
  input  logic up_hp_valid,
  input  logic up_hp_port,
  input  logic up_capture_write,
  input  logic up_capture_refused,
  input  logic [1:0] up_ack_matched,
  input  logic [1:0] up_outstanding,
  input  logic [1:0][7:0] up_head_slot,
  input  logic [1:0] up_head_freed,
  input  logic [1:0][1:0] up_head_released,
  input  logic [127:0] up_store_payload,
  input  logic [33:0] up_table_read_entry,
  input  logic clear
);

  logic [3:0]  store_errors;
  logic [15:0] count;

  regenerator u_regenerator (
    .local_lc_valid         (),
    .local_lc_port          (),
    .local_lc_word          (),
    .west_hold              (),
    .down_replay_valid      (),
    .down_replay_port       (),
    .down_replay_payload    (),
    .up_replay_valid        (),
    .up_replay_port         (),
    .up_replay_payload      (),
    .stream_hold            (),
    .replays                (),
    .store_errors           (store_errors),
    .now                    (),
    .down_ack_valid         (),
    .down_ack_port          (),
    .down_ack_hsn           (),
    .down_retry             (),
    .down_release_valid     (),
    .down_release_port      (),
    .down_store_read        (),
    .down_store_slot        (),
    .down_table_read        (),
    .down_table_write       (),
    .down_table_slot        (),
    .down_table_write_entry (),
    .up_ack_valid           (),
    .up_ack_port            (),
    .up_ack_hsn             (),
    .up_release_valid       (),
    .up_release_port        (),
    .up_store_read          (),
    .up_store_slot          (),
    .up_table_read          (),
    .up_table_write         (),
    .up_table_slot          (),
    .up_table_write_entry   (),
    .*
  );

  saturating_counter u_counter (
    .clk       (clk),
    .reset     (reset),
    .increment (store_errors),
    .clear     (clear),
    .count     (count)
  );

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // RAISED AND COUNTED
  // The proof cuts the error flags, so any set of the ten can be raised in any cycle. The totals wrap at 2^20 and
  // are compared as differences.
  localparam int QUIET = 10;   // cycles without an event before every raised one must have been counted

  logic [3:0]  raised_now;
  logic [19:0] raised;
  logic [19:0] counted;
  logic [3:0]  quiet;

  always_comb begin
    raised_now = 4'd0;
    for (int flag = 0; flag < 10; flag++) begin
      raised_now = raised_now + 4'(u_regenerator.error_flags[flag]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raised  <= 20'd0;
      counted <= 20'd0;
      quiet   <= 4'd0;
    end else begin
      raised  <= raised + 20'(raised_now);
      counted <= counted + 20'(store_errors);
      quiet   <= (raised_now != 4'd0) ? 4'd0 : (quiet == 4'(QUIET)) ? quiet : quiet + 4'd1;
    end
  end

  // REGISTER
  // An event raised in one cycle reaches the register at the end of the next, unless a clear falls in that cycle.
  // The expected value runs one past the maximum to show saturation.
  logic [3:0]  raised_before;
  logic [16:0] expected;
  logic [16:0] expected_sum;

  assign expected_sum = expected + 17'(raised_before);

  always_ff @(posedge clk) begin
    if (reset) begin
      raised_before <= 4'd0;
    end else begin
      raised_before <= raised_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      expected <= 17'd0;
    end else begin
      expected <= (expected_sum > 17'h10000) ? 17'h10000 : expected_sum;
    end
  end

  // PROPERTIES
  // Every raised event is counted once the flags have been quiet for a while, whatever the delay up to that.
  always_comb begin
    if (started && !reset && quiet == 4'(QUIET)) begin
      none_lost : assert (counted == raised);
    end
  end

`ifndef LOSS_ONLY
  // Every event is passed on in the cycle after it is raised, and the register holds exactly what reached it.
  always_comb begin
    if (started && !reset) begin
      next_cycle : assert (counted + 20'(store_errors) == raised);
      register_count : assert (count == ((expected > 17'h0FFFF) ? 16'hFFFF : expected[15:0]));
    end
  end
`endif

endmodule
