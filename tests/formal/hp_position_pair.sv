// The upstream delineator beside its copy with mutant 91, on the same inputs from a start of zeros.
module hp_position_pair (
  input          reset,
  input          scan_en,
  input          east_rx_valid,
  input  [127:0] east_rx_data,
  input  [3:0]   east_rx_keep,
  input  [3:0]   east_rx_sof,
  input          east_rx_allowed,
  input  [6:0]   hopid_port0,
  input  [6:0]   hopid_port1
);

  // Clock that changes in every step of the solver
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // A plain name is the original's value. Where the two copies stay apart, _gold is the original's own and _gate
  // the mutated copy's own.
  wire          up_write_valid;
  wire          up_write_valid_gate;
  wire [127:0]  up_write_data;
  wire [127:0]  up_write_data_gate;
  wire          up_hp_valid;
  wire          up_hp_valid_gate;
  wire          up_hp_port;
  wire          up_hp_port_gate;
  wire          up_hp_good_gold;
  wire          up_hp_good_gate;
  wire [127:0]  up_hp_payload_gold;
  wire [127:0]  up_hp_payload_gate;
  wire [1:0]    up_lc_valid;
  wire [1:0]    up_lc_valid_gate;
  wire [1:0]    up_lc_port;
  wire [1:0]    up_lc_port_gate;
  wire [31:0]   up_lc_word;
  wire [31:0]   up_lc_word_gate;
  wire [1:0]    up_hec_errors;
  wire [1:0]    up_hec_errors_gate;
  wire [1:0]    up_crc5_errors;
  wire [1:0]    up_crc5_errors_gate;
  wire [1:0]    up_crc16_errors;
  wire [1:0]    up_crc16_errors_gate;
  wire [1:0]    up_crc32_errors;
  wire [1:0]    up_crc32_errors_gate;
  wire [1:0]    up_dropped;
  wire [1:0]    up_dropped_gate;
  wire [3:0]    filter_lanes;
  wire          filter_check;
  wire [127:0]  hp_assembled_gold;
  wire [127:0]  hp_assembled_gate;
  wire          hp_crc_good_gold;
  wire          hp_crc_good_gate;
  wire          hp_crc_good_gate_read;
  wire          hp_checked;
  wire [31:0]   position_one_gold;
  wire [31:0]   position_one_gate;
  wire [127:0]  hp_payload_gold;
  wire [127:0]  hp_payload_gate;
  wire          hp_crc_pass_gold;
  wire          hp_crc_pass_gate;

  hp_position_copies u_copies (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .east_rx_valid          (east_rx_valid),
    .east_rx_data           (east_rx_data),
    .east_rx_keep           (east_rx_keep),
    .east_rx_sof            (east_rx_sof),
    .east_rx_allowed        (east_rx_allowed),
    .hopid_port0            (hopid_port0),
    .hopid_port1            (hopid_port1),
    .up_write_valid         (up_write_valid),
    .up_write_valid_gate    (up_write_valid_gate),
    .up_write_data          (up_write_data),
    .up_write_data_gate     (up_write_data_gate),
    .up_hp_valid            (up_hp_valid),
    .up_hp_valid_gate       (up_hp_valid_gate),
    .up_hp_port             (up_hp_port),
    .up_hp_port_gate        (up_hp_port_gate),
    .up_hp_good_gold        (up_hp_good_gold),
    .up_hp_good_gate        (up_hp_good_gate),
    .up_hp_payload_gold     (up_hp_payload_gold),
    .up_hp_payload_gate     (up_hp_payload_gate),
    .up_lc_valid            (up_lc_valid),
    .up_lc_valid_gate       (up_lc_valid_gate),
    .up_lc_port             (up_lc_port),
    .up_lc_port_gate        (up_lc_port_gate),
    .up_lc_word             (up_lc_word),
    .up_lc_word_gate        (up_lc_word_gate),
    .up_hec_errors          (up_hec_errors),
    .up_hec_errors_gate     (up_hec_errors_gate),
    .up_crc5_errors         (up_crc5_errors),
    .up_crc5_errors_gate    (up_crc5_errors_gate),
    .up_crc16_errors        (up_crc16_errors),
    .up_crc16_errors_gate   (up_crc16_errors_gate),
    .up_crc32_errors        (up_crc32_errors),
    .up_crc32_errors_gate   (up_crc32_errors_gate),
    .up_dropped             (up_dropped),
    .up_dropped_gate        (up_dropped_gate),
    .filter_lanes           (filter_lanes),
    .filter_check           (filter_check),
    .hp_assembled_gold      (hp_assembled_gold),
    .hp_assembled_gate      (hp_assembled_gate),
    .hp_crc_good_gold       (hp_crc_good_gold),
    .hp_crc_good_gate       (hp_crc_good_gate),
    .hp_crc_good_gate_read  (hp_crc_good_gate_read),
    .hp_checked             (hp_checked),
    .position_one_gold      (position_one_gold),
    .position_one_gate      (position_one_gate),
    .hp_payload_gold        (hp_payload_gold),
    .hp_payload_gate        (hp_payload_gate),
    .hp_crc_pass_gold       (hp_crc_pass_gold),
    .hp_crc_pass_gate       (hp_crc_pass_gate)
  );

  // The copy takes the original's CRC-16 result while a packet is checked, when the assembled packets are shown
  // to agree below. The script proves the result the same function of the packet in both copies, and the solver
  // cannot match two CRC trees whose inputs agree only under a condition.
  assign hp_crc_good_gate_read = filter_check ? hp_crc_good_gold : hp_crc_good_gate;

  // OUTPUTS IN EVERY STEP
  // The header store reads the packet's payload and good flag only with its valid, and so do these two checks.
  always @* begin
    up_write_valid_same : assert (up_write_valid == up_write_valid_gate);
    up_write_data_same : assert (up_write_data == up_write_data_gate);
    up_hp_valid_same : assert (up_hp_valid == up_hp_valid_gate);
    up_hp_port_same : assert (up_hp_port == up_hp_port_gate);
    up_lc_valid_same : assert (up_lc_valid == up_lc_valid_gate);
    up_lc_port_same : assert (up_lc_port == up_lc_port_gate);
    up_lc_word_same : assert (up_lc_word == up_lc_word_gate);
    up_hec_errors_same : assert (up_hec_errors == up_hec_errors_gate);
    up_crc5_errors_same : assert (up_crc5_errors == up_crc5_errors_gate);
    up_crc16_errors_same : assert (up_crc16_errors == up_crc16_errors_gate);
    up_crc32_errors_same : assert (up_crc32_errors == up_crc32_errors_gate);
    up_dropped_same : assert (up_dropped == up_dropped_gate);
    if (up_hp_valid) begin
      up_hp_good_same : assert (up_hp_good_gold == up_hp_good_gate);
      up_hp_payload_same : assert (up_hp_payload_gold == up_hp_payload_gate);
    end
  end

  // POSITION 1
  // The copies' registers of position 1 agree while the word after a header in lane 0 or 1 is awaited, and the
  // assembled packets while a packet is checked. The header register and its CRC-16 flag agree in the cycle after
  // a check, which is when they are read.
  always @* begin
    if (filter_lanes[0] || filter_lanes[1]) begin
      position_one_same : assert (position_one_gold == position_one_gate);
    end
    if (filter_check) begin
      assembled_same : assert (hp_assembled_gold == hp_assembled_gate);
    end
    if (hp_checked) begin
      checked_payload_same : assert (hp_payload_gold == hp_payload_gate && hp_crc_pass_gold == hp_crc_pass_gate);
    end
  end

  // REACH
  // A packet with its header in lane 0 or 1 and a good CRC-16 is checked after the copy's register of position 1
  // has loaded a word that the original's did not.
  reg position_one_differed = 1'b0;

  always @(posedge clk) begin
    if (position_one_gold != position_one_gate) begin
      position_one_differed <= 1'b1;
    end
  end

  always @* begin
    position_one_read : cover (position_one_differed && filter_check && (filter_lanes[0] || filter_lanes[1])
                               && hp_crc_good_gold);
  end

endmodule
