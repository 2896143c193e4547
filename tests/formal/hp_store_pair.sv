// The upstream header store beside a copy that sees the header packet's payload and good flag only under their valid.
module hp_store_pair (
  input          reset,
  input          scan_en,
  input          hp_valid,
  input          hp_port,
  input          hp_good,
  input  [127:0] hp_payload,
  input          free_good,
  input  [127:0] free_payload,
  input  [1:0]   ack_valid,
  input  [1:0]   ack_port,
  input  [5:0]   ack_hsn,
  input  [1:0]   retry,
  input          release_valid,
  input          release_port,
  input          replay_read,
  input  [7:0]   replay_slot
);

  // Clock that changes in every step of the solver
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // FIELDS OF THE COPY
  // Without the valid the copy's fields are free, as the mutated delineator's may be.
  wire         copy_good;
  wire [127:0] copy_payload;

  assign copy_good    = hp_valid ? hp_good : free_good;
  assign copy_payload = hp_valid ? hp_payload : free_payload;

  // _original is the store with the delineator's own fields, _copy the one with the copy's fields
  wire          capture_write_original;
  wire          capture_write_copy;
  wire [7:0]    capture_slot_original;
  wire [7:0]    capture_slot_copy;
  wire          capture_refused_original;
  wire          capture_refused_copy;
  wire [1:0]    ack_matched_original;
  wire [1:0]    ack_matched_copy;
  wire [1:0]    ack_listed_original;
  wire [1:0]    ack_listed_copy;
  wire [1:0]    outstanding_original;
  wire [1:0]    outstanding_copy;
  wire [15:0]   head_slot_original;
  wire [15:0]   head_slot_copy;
  wire [1:0]    head_freed_original;
  wire [1:0]    head_freed_copy;
  wire [3:0]    head_released_original;
  wire [3:0]    head_released_copy;
  wire [127:0]  replay_payload_original;
  wire [127:0]  replay_payload_copy;
  wire [13:0]   head_original;
  wire [13:0]   head_copy;
  wire [13:0]   tail_original;
  wire [13:0]   tail_copy;
  wire [5:0]    count_original;
  wire [5:0]    count_copy;
  wire [23:0]   queue_original;
  wire [23:0]   queue_copy;
  wire [5:0]    last_acked_original;
  wire [5:0]    last_acked_copy;

  header_store u_original (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .hp_valid         (hp_valid),
    .hp_port          (hp_port),
    .hp_good          (hp_good),
    .hp_payload       (hp_payload),
    .capture_write    (capture_write_original),
    .capture_slot     (capture_slot_original),
    .capture_refused  (capture_refused_original),
    .ack_valid        (ack_valid),
    .ack_port         (ack_port),
    .ack_hsn          (ack_hsn),
    .ack_matched      (ack_matched_original),
    .ack_listed       (ack_listed_original),
    .retry            (retry),
    .release_valid    (release_valid),
    .release_port     (release_port),
    .outstanding      (outstanding_original),
    .head_slot        (head_slot_original),
    .head_freed       (head_freed_original),
    .head_released    (head_released_original),
    .replay_read      (replay_read),
    .replay_slot      (replay_slot),
    .replay_payload   (replay_payload_original),
    .head             (head_original),
    .tail             (tail_original),
    .count            (count_original),
    .queue            (queue_original),
    .last_acked       (last_acked_original)
  );

  header_store u_copy (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .hp_valid         (hp_valid),
    .hp_port          (hp_port),
    .hp_good          (copy_good),
    .hp_payload       (copy_payload),
    .capture_write    (capture_write_copy),
    .capture_slot     (capture_slot_copy),
    .capture_refused  (capture_refused_copy),
    .ack_valid        (ack_valid),
    .ack_port         (ack_port),
    .ack_hsn          (ack_hsn),
    .ack_matched      (ack_matched_copy),
    .ack_listed       (ack_listed_copy),
    .retry            (retry),
    .release_valid    (release_valid),
    .release_port     (release_port),
    .outstanding      (outstanding_copy),
    .head_slot        (head_slot_copy),
    .head_freed       (head_freed_copy),
    .head_released    (head_released_copy),
    .replay_read      (replay_read),
    .replay_slot      (replay_slot),
    .replay_payload   (replay_payload_copy),
    .head             (head_copy),
    .tail             (tail_copy),
    .count            (count_copy),
    .queue            (queue_copy),
    .last_acked       (last_acked_copy)
  );

  // OUTPUTS IN EVERY STEP
  always @* begin
    capture_write_same : assert (capture_write_original == capture_write_copy);
    capture_slot_same : assert (capture_slot_original == capture_slot_copy);
    capture_refused_same : assert (capture_refused_original == capture_refused_copy);
    ack_matched_same : assert (ack_matched_original == ack_matched_copy);
    ack_listed_same : assert (ack_listed_original == ack_listed_copy);
    outstanding_same : assert (outstanding_original == outstanding_copy);
    head_slot_same : assert (head_slot_original == head_slot_copy);
    head_freed_same : assert (head_freed_original == head_freed_copy);
    head_released_same : assert (head_released_original == head_released_copy);
    replay_payload_same : assert (replay_payload_original == replay_payload_copy);
  end

  // LISTS
  // The rings and HSN queues of both ports, which the outputs show only in part.
  always @* begin
    lists_same : assert (head_original == head_copy && tail_original == tail_copy && count_original == count_copy
                         && queue_original == queue_copy && last_acked_original == last_acked_copy);
  end

endmodule
