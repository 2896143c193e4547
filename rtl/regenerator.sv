// Keeps both header stores, replays overdue downstream copies, retries toward the host and sends the adapter's own link commands.
module regenerator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // CONFIGURATION
  input  logic [2:0]       lp_policy_port0,
  input  logic [2:0]       lp_policy_port1,
  input  logic [19:0]      keepalive_interval,
  input  logic [23:0]      replay_timeout,
  input  logic [3:0]       replay_limit,

  // LINK COMMAND EVENTS
  input  logic [1:0]       down_lc_valid,
  input  logic [1:0]       down_lc_port,
  input  logic [1:0][15:0] down_lc_word,
  input  logic [1:0]       up_lc_valid,
  input  logic [1:0]       up_lc_port,
  input  logic [1:0][15:0] up_lc_word,

  // WEST TRANSMIT ACTIVITY
  input  logic             west_tx_sent,
  input  logic             west_tx_sent_port,
  input  logic             west_tx_ready,

  // LOCAL LINK COMMANDS
  output logic             local_lc_valid,
  output logic             local_lc_port,
  output logic [15:0]      local_lc_word,
  input  logic             local_lc_taken,
  output logic [1:0]       west_hold,        // a port whose partner owes the answer to an LGO_Ux from east

  // REPLAYS AND RESENDS
  output logic             down_replay_valid,
  output logic             down_replay_port,
  output logic [127:0]     down_replay_payload,
  input  logic             down_replay_taken,
  output logic             up_replay_valid,
  output logic             up_replay_port,
  output logic [127:0]     up_replay_payload,
  input  logic             up_replay_taken,

  // UPSTREAM MERGE
  input  logic             merge_hp_valid,
  input  logic             merge_hp_port,
  input  logic             resend_left,
  input  logic [1:0]       stream_open,
  output logic [1:0]       stream_hold,

  // COUNTER INCREMENTS
  output logic [1:0]       replays,
  output logic [3:0]       store_errors,

  // TIME FOR THE TIMESTAMP TABLES
  output logic [23:0]      now,

  // DOWNSTREAM HEADER STORE
  input  logic             down_capture_write,
  input  logic             down_capture_refused,
  output logic [1:0]       down_ack_valid,
  output logic [1:0]       down_ack_port,
  output logic [1:0][2:0]  down_ack_hsn,
  input  logic [1:0]       down_ack_matched,
  input  logic [1:0]       down_ack_listed,
  output logic [1:0]       down_retry,
  output logic             down_release_valid,
  output logic             down_release_port,
  input  logic [1:0]       down_outstanding,
  input  logic [1:0][7:0]  down_head_slot,
  input  logic [1:0]       down_head_freed,
  output logic             down_store_read,
  output logic [7:0]       down_store_slot,
  input  logic [127:0]     down_store_payload,

  // DOWNSTREAM TIMESTAMP TABLE
  output logic             down_table_read,
  output logic             down_table_write,
  output logic [7:0]       down_table_slot,
  output logic [33:0]      down_table_write_entry,
  input  logic [33:0]      down_table_read_entry,

  // UPSTREAM HEADER STORE
  input  logic             up_hp_valid,
  input  logic             up_hp_port,
  input  logic             up_capture_write,
  input  logic             up_capture_refused,
  output logic [1:0]       up_ack_valid,
  output logic [1:0]       up_ack_port,
  output logic [1:0][2:0]  up_ack_hsn,
  input  logic [1:0]       up_ack_matched,
  output logic             up_release_valid,
  output logic             up_release_port,
  input  logic [1:0]       up_outstanding,
  input  logic [1:0][7:0]  up_head_slot,
  input  logic [1:0]       up_head_freed,
  input  logic [1:0][1:0]  up_head_released,
  output logic             up_store_read,
  output logic [7:0]       up_store_slot,
  input  logic [127:0]     up_store_payload,

  // UPSTREAM TIMESTAMP TABLE
  output logic             up_table_read,
  output logic             up_table_write,
  output logic [7:0]       up_table_slot,
  output logic [33:0]      up_table_write_entry,
  input  logic [33:0]      up_table_read_entry
);

  // FREE-RUNNING TIME
  // The upper half counts in the cycle that the lower half wraps, from a carry formed a cycle ahead.
  logic low_wraps;

  always_ff @(posedge clk) begin
    if (reset) begin
      now       <= 24'd0;
      low_wraps <= 1'b0;
    end else begin
      now[11:0] <= now[11:0] + 12'd1;
      low_wraps <= now[11:0] == 12'hFFE;
      if (low_wraps) begin
        now[23:12] <= now[23:12] + 12'd1;
      end
    end
  end

  // ACKNOWLEDGMENTS
  // An LGOOD_n releases a copy in the store of the other stream, in the cycle of its event: one from west
  // the upstream store's, one from east the downstream store's.
  for (genvar slot = 0; slot < 2; slot++) begin : lgood
    assign up_ack_valid[slot]   = down_lc_valid[slot] & (down_lc_word[slot][10:3] == 8'd0);
    assign up_ack_hsn[slot]     = down_lc_word[slot][2:0];
    assign down_ack_valid[slot] = up_lc_valid[slot] & (up_lc_word[slot][10:3] == 8'd0);
    assign down_ack_hsn[slot]   = up_lc_word[slot][2:0];
  end

  assign up_ack_port   = down_lc_port;
  assign down_ack_port = up_lc_port;

  // LRTY
  // The host's LRTY releases every downstream copy of its port, in the cycle of its event, so that it keeps
  // its place against the captures and reaches the store before the replay merge. The far end's LRTY is
  // dropped upstream and releases nothing, since the host has had the adapter's own.
  localparam logic [10:0] LRTY_BODY = 11'h100;

  always_comb begin
    down_retry = 2'b00;
    for (int slot = 0; slot < 2; slot++) begin
      if (down_lc_valid[slot] & (down_lc_word[slot][10:0] == LRTY_BODY)) begin
        down_retry[down_lc_port[slot]] = 1'b1;
      end
    end
  end

  // SCANS
  logic       down_replay_counted;
  logic       down_release_counted;
  logic       up_release_counted;
  logic [1:0] release_hold;             // the port's oldest upstream copy waits past its timeout

  // Only the downstream slice replays on a timer, into the tunnel. A timer replay toward the host would reach
  // it as a duplicate, so the upstream slice releases an overdue copy without sending it, and its copies are
  // sent again only by the local retry.
  replay_scan #(
    .REPLAYS (1'b1)
  ) u_down_scan (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .now               (now),
    .replay_timeout    (replay_timeout),
    .replay_limit      (replay_limit),
    .capture_write     (down_capture_write),
    .release_hold      (2'b00),
    .outstanding       (down_outstanding),
    .head_slot         (down_head_slot),
    .head_freed        (down_head_freed),
    .release_valid     (down_release_valid),
    .release_port      (down_release_port),
    .store_read        (down_store_read),
    .store_slot        (down_store_slot),
    .store_payload     (down_store_payload),
    .table_read        (down_table_read),
    .table_write       (down_table_write),
    .table_slot        (down_table_slot),
    .table_write_entry (down_table_write_entry),
    .table_read_entry  (down_table_read_entry),
    .replay_valid      (down_replay_valid),
    .replay_port       (down_replay_port),
    .replay_payload    (down_replay_payload),
    .replay_taken      (down_replay_taken),
    .replay_counted    (down_replay_counted),
    .release_counted   (down_release_counted)
  );

  replay_scan #(
    .REPLAYS (1'b0)
  ) u_up_scan (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .now               (now),
    .replay_timeout    (replay_timeout),
    .replay_limit      (replay_limit),
    .capture_write     (up_capture_write),
    .release_hold      (release_hold),
    .outstanding       (up_outstanding),
    .head_slot         (up_head_slot),
    .head_freed        (up_head_freed),
    .release_valid     (up_release_valid),
    .release_port      (up_release_port),
    .store_read        (),
    .store_slot        (),
    .store_payload     ('0),
    .table_read        (up_table_read),
    .table_write       (up_table_write),
    .table_slot        (up_table_slot),
    .table_write_entry (up_table_write_entry),
    .table_read_entry  (up_table_read_entry),
    .replay_valid      (),
    .replay_port       (),
    .replay_payload    (),
    .replay_taken      (1'b0),
    .replay_counted    (),
    .release_counted   (up_release_counted)
  );

  // LOCAL RETRY
  logic [1:0][2:0] up_passed;
  logic [1:0]      tracking_error;
  logic            lrty_request;
  logic            lrty_port;
  logic            lrty_taken;

  copy_tracker u_copy_tracker (
    .clk            (clk),
    .reset          (reset),
    .forward_valid  (up_hp_valid),
    .forward_port   (up_hp_port),
    .forward_copied (up_capture_write),
    .merge_valid    (merge_hp_valid),
    .merge_port     (merge_hp_port),
    .head_released  (up_head_released),
    .passed         (up_passed),
    .tracking_error     (tracking_error)
  );

  local_retry u_local_retry (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .down_lc_valid  (down_lc_valid),
    .down_lc_port   (down_lc_port),
    .down_lc_word   (down_lc_word),
    .west_hold      (west_hold),
    .passed         (up_passed),
    .head_slot      (up_head_slot),
    .head_released  (up_head_released),
    .capture_write  (up_capture_write),
    .lrty_request   (lrty_request),
    .lrty_port      (lrty_port),
    .lrty_taken     (lrty_taken),
    .store_read     (up_store_read),
    .store_slot     (up_store_slot),
    .store_payload  (up_store_payload),
    .resend_valid   (up_replay_valid),
    .resend_port    (up_replay_port),
    .resend_payload (up_replay_payload),
    .resend_taken   (up_replay_taken),
    .resend_left    (resend_left),
    .release_hold   (release_hold),
    .west_tx_ready  (west_tx_ready),
    .stream_open    (stream_open),
    .stream_hold    (stream_hold)
  );

  // LOCAL LINK COMMANDS
  link_responder u_responder (
    .clk                (clk),
    .reset              (reset),
    .lp_policy_port0    (lp_policy_port0),
    .lp_policy_port1    (lp_policy_port1),
    .keepalive_interval (keepalive_interval),
    .down_lc_valid      (down_lc_valid),
    .down_lc_port       (down_lc_port),
    .down_lc_word       (down_lc_word),
    .up_lc_valid        (up_lc_valid),
    .up_lc_port         (up_lc_port),
    .up_lc_word         (up_lc_word),
    .west_tx_sent       (west_tx_sent),
    .west_tx_sent_port  (west_tx_sent_port),
    .lrty_request       (lrty_request),
    .lrty_port          (lrty_port),
    .lrty_taken         (lrty_taken),
    .local_lc_valid     (local_lc_valid),
    .local_lc_port      (local_lc_port),
    .local_lc_word      (local_lc_word),
    .local_lc_taken     (local_lc_taken),
    .west_hold          (west_hold)
  );

  // COUNTERS
  // Up to ten store errors can fall in one cycle, and back-to-back LGOODs on both sides raise four a cycle for as
  // long as they last. All of a cycle's errors are therefore passed on together in the next cycle, and none waits.
  logic [9:0] error_flags;
  logic [3:0] error_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 10'd0;
    end else begin
      error_flags <= {down_capture_refused, up_capture_refused, down_release_counted, up_release_counted,
                      down_ack_valid & ~down_ack_matched & down_ack_listed, up_ack_valid & ~up_ack_matched, tracking_error};
    end
  end

  always_comb begin
    error_events = 4'd0;
    for (int flag = 0; flag < 10; flag++) begin
      error_events = error_events + 4'(error_flags[flag]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replays      <= 2'd0;
      store_errors <= 4'd0;
    end else begin
      replays      <= {1'b0, down_replay_counted};
      store_errors <= error_events;
    end
  end

endmodule
