// USB3 tunnel adapter between the host controller's USB3 side and the USB4 transport switch.
module usb3_adapter (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // WEST RECEIVE, HOST TO ADAPTER
  input  logic         west_rx_valid,
  output logic         west_rx_ready,
  input  logic [127:0] west_rx_data,
  input  logic [15:0]  west_rx_be,
  input  logic         west_rx_sop,
  input  logic         west_rx_eop,
  input  logic         west_rx_port,

  // WEST TRANSMIT, ADAPTER TO HOST
  output logic         west_tx_valid,
  input  logic         west_tx_ready,
  output logic [127:0] west_tx_data,
  output logic [15:0]  west_tx_be,
  output logic         west_tx_sop,
  output logic         west_tx_eop,
  output logic         west_tx_port,

  // EAST TRANSMIT, ADAPTER TO SWITCH
  output logic         east_tx_valid,
  output logic [127:0] east_tx_data,
  output logic [3:0]   east_tx_keep,
  output logic [3:0]   east_tx_sof,
  input  logic         east_tx_credit,

  // EAST RECEIVE, SWITCH TO ADAPTER
  input  logic         east_rx_valid,
  input  logic [127:0] east_rx_data,
  input  logic [3:0]   east_rx_keep,
  input  logic [3:0]   east_rx_sof,
  output logic         east_rx_credit,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // SENSOR
  output logic         sensor_alarm,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset      (ring_reset)
  );

  // CONFIGURATION
  logic [6:0]  hopid_port0;
  logic [6:0]  hopid_port1;
  logic [2:0]  lp_policy_port0;
  logic [2:0]  lp_policy_port1;
  logic [19:0] keepalive_interval;
  logic [23:0] replay_timeout;
  logic [3:0]  replay_limit;
  logic [15:0] sensor_interval;
  logic [9:0]  sensor_threshold;

  // COUNTER EVENTS
  logic [1:0]  down_crc5_errors;
  logic [1:0]  down_crc16_errors;
  logic [1:0]  down_crc32_errors;
  logic [1:0]  down_framing_errors;
  logic [1:0]  up_hec_errors;
  logic [1:0]  up_crc5_errors;
  logic [1:0]  up_crc16_errors;
  logic [1:0]  up_crc32_errors;
  logic [1:0]  up_delineator_dropped;
  logic [1:0]  up_dropped;
  logic [1:0]  replays;
  logic [3:0]  store_errors;

  // HEADER PACKET AND LINK COMMAND EVENTS
  logic             down_hp_valid;
  logic             down_hp_port;
  logic             down_hp_good;
  logic [127:0]     down_hp_payload;
  logic [1:0]       down_lc_valid;
  logic [1:0]       down_lc_port;
  logic [1:0][15:0] down_lc_word;
  logic             up_hp_valid;
  logic             up_hp_port;
  logic             up_hp_good;
  logic [127:0]     up_hp_payload;
  logic [1:0]       up_lc_valid;
  logic [1:0]       up_lc_port;
  logic [1:0][15:0] up_lc_word;

  // MERGES
  logic         down_replay_valid;
  logic         down_replay_port;
  logic [127:0] down_replay_payload;
  logic         down_replay_taken;
  logic         up_replay_valid;
  logic         up_replay_port;
  logic [127:0] up_replay_payload;
  logic         up_replay_taken;
  logic         local_lc_valid;
  logic         local_lc_port;
  logic [15:0]  local_lc_word;
  logic         local_lc_taken;
  logic         west_tx_sent;
  logic         west_tx_sent_port;
  logic [1:0]   stream_hold;
  logic [1:0]   stream_open;
  logic         merge_hp_valid;
  logic         merge_hp_port;
  logic         resend_left;

  // DOWNSTREAM
  logic                            delineated_valid;
  delineated_pkg::delineated_word_t delineated_word;
  logic         down_write_valid;
  logic [127:0] down_write_data;
  logic [10:0]  down_free_words;
  logic         down_not_empty;
  logic         down_read_request;
  logic         down_read_valid;
  logic [127:0] down_read_data;
  logic         down_overflow;

  down_delineator u_down_delineator (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .west_rx_valid       (west_rx_valid),
    .west_rx_ready       (west_rx_ready),
    .west_rx_data        (west_rx_data),
    .west_rx_be          (west_rx_be),
    .west_rx_sop         (west_rx_sop),
    .west_rx_eop         (west_rx_eop),
    .west_rx_port        (west_rx_port),
    .word_valid          (delineated_valid),
    .word                (delineated_word),
    .down_hp_valid       (down_hp_valid),
    .down_hp_port        (down_hp_port),
    .down_hp_good        (down_hp_good),
    .down_hp_payload     (down_hp_payload),
    .down_lc_valid       (down_lc_valid),
    .down_lc_port        (down_lc_port),
    .down_lc_word        (down_lc_word),
    .down_crc5_errors    (down_crc5_errors),
    .down_crc16_errors   (down_crc16_errors),
    .down_crc32_errors   (down_crc32_errors),
    .down_framing_errors (down_framing_errors)
  );

  encapsulator u_encapsulator (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .hopid_port0         (hopid_port0),
    .hopid_port1         (hopid_port1),
    .word_valid          (delineated_valid),
    .word                (delineated_word),
    .west_rx_ready       (west_rx_ready),
    .down_replay_valid   (down_replay_valid),
    .down_replay_port    (down_replay_port),
    .down_replay_payload (down_replay_payload),
    .down_replay_taken   (down_replay_taken),
    .down_free_words     (down_free_words),
    .down_write_valid    (down_write_valid),
    .down_write_data     (down_write_data)
  );

  data_buffer u_down_buffer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_valid  (down_write_valid),
    .write_data   (down_write_data),
    .read_request (down_read_request),
    .not_empty    (down_not_empty),
    .read_valid   (down_read_valid),
    .read_data    (down_read_data),
    .free_words   (down_free_words),
    .overflow     (down_overflow)
  );

  east_transmitter u_east_transmitter (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .east_tx_credit    (east_tx_credit),
    .down_not_empty    (down_not_empty),
    .down_read_request (down_read_request),
    .down_read_valid   (down_read_valid),
    .down_read_data    (down_read_data),
    .east_tx_valid     (east_tx_valid),
    .east_tx_data      (east_tx_data),
    .east_tx_keep      (east_tx_keep),
    .east_tx_sof       (east_tx_sof)
  );

  // UPSTREAM
  logic         up_write_valid;
  logic [127:0] up_write_data;
  logic         up_not_empty;
  logic         up_read_request;
  logic         up_read_valid;
  logic [127:0] up_read_data;
  logic [10:0]  up_free_words;
  logic         up_overflow;
  logic         east_rx_allowed;
  logic         east_rx_refused;

  up_delineator u_up_delineator (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .east_rx_valid   (east_rx_valid),
    .east_rx_data    (east_rx_data),
    .east_rx_keep    (east_rx_keep),
    .east_rx_sof     (east_rx_sof),
    .east_rx_allowed (east_rx_allowed),
    .hopid_port0     (hopid_port0),
    .hopid_port1     (hopid_port1),
    .up_write_valid  (up_write_valid),
    .up_write_data   (up_write_data),
    .up_hp_valid     (up_hp_valid),
    .up_hp_port      (up_hp_port),
    .up_hp_good      (up_hp_good),
    .up_hp_payload   (up_hp_payload),
    .up_lc_valid     (up_lc_valid),
    .up_lc_port      (up_lc_port),
    .up_lc_word      (up_lc_word),
    .up_hec_errors   (up_hec_errors),
    .up_crc5_errors  (up_crc5_errors),
    .up_crc16_errors (up_crc16_errors),
    .up_crc32_errors (up_crc32_errors),
    .up_dropped      (up_delineator_dropped)
  );

  data_buffer u_up_buffer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_valid  (up_write_valid),
    .write_data   (up_write_data),
    .read_request (up_read_request),
    .not_empty    (up_not_empty),
    .read_valid   (up_read_valid),
    .read_data    (up_read_data),
    .free_words   (up_free_words),
    .overflow     (up_overflow)
  );

  // A refused word never reaches the buffer, so the buffer's overflow only counts if credits were ever wrong.
  assign up_dropped = up_delineator_dropped + {1'b0, east_rx_refused | up_overflow};

  credit_grant u_credit_grant (
    .clk             (clk),
    .reset           (core_reset),
    .up_read_request (up_read_request),
    .east_rx_valid   (east_rx_valid),
    .east_rx_credit  (east_rx_credit),
    .word_allowed    (east_rx_allowed),
    .word_refused    (east_rx_refused)
  );

  decapsulator u_decapsulator (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .up_not_empty      (up_not_empty),
    .up_read_request   (up_read_request),
    .up_read_valid     (up_read_valid),
    .up_read_data      (up_read_data),
    .local_lc_valid    (local_lc_valid),
    .local_lc_port     (local_lc_port),
    .local_lc_word     (local_lc_word),
    .local_lc_taken    (local_lc_taken),
    .up_replay_valid   (up_replay_valid),
    .up_replay_port    (up_replay_port),
    .up_replay_payload (up_replay_payload),
    .up_replay_taken   (up_replay_taken),
    .stream_hold       (stream_hold),
    .stream_open       (stream_open),
    .merge_hp_valid    (merge_hp_valid),
    .merge_hp_port     (merge_hp_port),
    .resend_left       (resend_left),
    .west_tx_valid     (west_tx_valid),
    .west_tx_ready     (west_tx_ready),
    .west_tx_data      (west_tx_data),
    .west_tx_be        (west_tx_be),
    .west_tx_sop       (west_tx_sop),
    .west_tx_eop       (west_tx_eop),
    .west_tx_port      (west_tx_port),
    .west_tx_sent      (west_tx_sent),
    .west_tx_sent_port (west_tx_sent_port)
  );

  // HEADER STORES AND REGENERATOR
  logic [23:0] now;

  // DOWNSTREAM
  logic             down_capture_write;
  logic [7:0]       down_capture_slot;
  logic             down_capture_refused;
  logic [1:0]       down_ack_valid;
  logic [1:0]       down_ack_port;
  logic [1:0][2:0]  down_ack_hsn;
  logic [1:0]       down_ack_matched;
  logic [1:0]       down_ack_listed;
  logic [1:0]       down_retry;
  logic             down_release_valid;
  logic             down_release_port;
  logic [1:0]       down_outstanding;
  logic [1:0][7:0]  down_head_slot;
  logic [1:0]       down_head_freed;
  logic             down_store_read;
  logic [7:0]       down_store_slot;
  logic [127:0]     down_store_payload;
  logic             down_table_read;
  logic             down_table_write;
  logic [7:0]       down_table_slot;
  logic [33:0]      down_table_write_entry;
  logic [33:0]      down_table_read_entry;

  // UPSTREAM
  logic             up_capture_write;
  logic [7:0]       up_capture_slot;
  logic             up_capture_refused;
  logic [1:0]       up_ack_valid;
  logic [1:0]       up_ack_port;
  logic [1:0][2:0]  up_ack_hsn;
  logic [1:0]       up_ack_matched;
  logic             up_release_valid;
  logic             up_release_port;
  logic [1:0]       up_outstanding;
  logic [1:0][7:0]  up_head_slot;
  logic [1:0]       up_head_freed;
  logic [1:0][1:0]  up_head_released;
  logic             up_store_read;
  logic [7:0]       up_store_slot;
  logic [127:0]     up_store_payload;
  logic             up_table_read;
  logic             up_table_write;
  logic [7:0]       up_table_slot;
  logic [33:0]      up_table_write_entry;
  logic [33:0]      up_table_read_entry;

  header_store #(
    .CAPTURE_PAST_ACK (1'b1)
  ) u_down_headers (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hp_valid        (down_hp_valid),
    .hp_port         (down_hp_port),
    .hp_good         (down_hp_good),
    .hp_payload      (down_hp_payload),
    .capture_write   (down_capture_write),
    .capture_slot    (down_capture_slot),
    .capture_refused (down_capture_refused),
    .ack_valid       (down_ack_valid),
    .ack_port        (down_ack_port),
    .ack_hsn         (down_ack_hsn),
    .ack_matched     (down_ack_matched),
    .ack_listed      (down_ack_listed),
    .retry           (down_retry),
    .release_valid   (down_release_valid),
    .release_port    (down_release_port),
    .outstanding     (down_outstanding),
    .head_slot       (down_head_slot),
    .head_freed      (down_head_freed),
    .head_released   (),
    .replay_read     (down_store_read),
    .replay_slot     (down_store_slot),
    .replay_payload  (down_store_payload)
  );

  header_store u_up_headers (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hp_valid        (up_hp_valid),
    .hp_port         (up_hp_port),
    .hp_good         (up_hp_good),
    .hp_payload      (up_hp_payload),
    .capture_write   (up_capture_write),
    .capture_slot    (up_capture_slot),
    .capture_refused (up_capture_refused),
    .ack_valid       (up_ack_valid),
    .ack_port        (up_ack_port),
    .ack_hsn         (up_ack_hsn),
    .ack_matched     (up_ack_matched),
    .ack_listed      (),
    .retry           (2'b00),
    .release_valid   (up_release_valid),
    .release_port    (up_release_port),
    .outstanding     (up_outstanding),
    .head_slot       (up_head_slot),
    .head_freed      (up_head_freed),
    .head_released   (up_head_released),
    .replay_read     (up_store_read),
    .replay_slot     (up_store_slot),
    .replay_payload  (up_store_payload)
  );

  timestamp_table u_down_timestamps (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .now           (now),
    .capture_write (down_capture_write),
    .capture_slot  (down_capture_slot),
    .scan_read        (down_table_read),
    .scan_write       (down_table_write),
    .scan_slot        (down_table_slot),
    .scan_write_entry (down_table_write_entry),
    .scan_read_entry  (down_table_read_entry)
  );

  timestamp_table u_up_timestamps (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .now           (now),
    .capture_write (up_capture_write),
    .capture_slot  (up_capture_slot),
    .scan_read        (up_table_read),
    .scan_write       (up_table_write),
    .scan_slot        (up_table_slot),
    .scan_write_entry (up_table_write_entry),
    .scan_read_entry  (up_table_read_entry)
  );

  logic [1:0] west_hold;

  regenerator u_regenerator (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .lp_policy_port0        (lp_policy_port0),
    .lp_policy_port1        (lp_policy_port1),
    .keepalive_interval     (keepalive_interval),
    .replay_timeout         (replay_timeout),
    .replay_limit           (replay_limit),
    .down_lc_valid          (down_lc_valid),
    .down_lc_port           (down_lc_port),
    .down_lc_word           (down_lc_word),
    .up_lc_valid            (up_lc_valid),
    .up_lc_port             (up_lc_port),
    .up_lc_word             (up_lc_word),
    .west_tx_sent           (west_tx_sent),
    .west_tx_sent_port      (west_tx_sent_port),
    .west_tx_ready          (west_tx_ready),
    .local_lc_valid         (local_lc_valid),
    .local_lc_port          (local_lc_port),
    .local_lc_word          (local_lc_word),
    .local_lc_taken         (local_lc_taken),
    .west_hold              (west_hold),
    .down_replay_valid      (down_replay_valid),
    .down_replay_port       (down_replay_port),
    .down_replay_payload    (down_replay_payload),
    .down_replay_taken      (down_replay_taken),
    .up_replay_valid        (up_replay_valid),
    .up_replay_port         (up_replay_port),
    .up_replay_payload      (up_replay_payload),
    .up_replay_taken        (up_replay_taken),
    .merge_hp_valid         (merge_hp_valid),
    .merge_hp_port          (merge_hp_port),
    .resend_left            (resend_left),
    .stream_open            (stream_open),
    .stream_hold            (stream_hold),
    .replays                (replays),
    .store_errors           (store_errors),
    .now                    (now),
    .down_capture_write     (down_capture_write),
    .down_capture_refused   (down_capture_refused),
    .down_ack_valid         (down_ack_valid),
    .down_ack_port          (down_ack_port),
    .down_ack_hsn           (down_ack_hsn),
    .down_ack_matched       (down_ack_matched),
    .down_ack_listed        (down_ack_listed),
    .down_retry             (down_retry),
    .down_release_valid     (down_release_valid),
    .down_release_port      (down_release_port),
    .down_outstanding       (down_outstanding),
    .down_head_slot         (down_head_slot),
    .down_head_freed        (down_head_freed),
    .down_store_read        (down_store_read),
    .down_store_slot        (down_store_slot),
    .down_store_payload     (down_store_payload),
    .down_table_read        (down_table_read),
    .down_table_write       (down_table_write),
    .down_table_slot        (down_table_slot),
    .down_table_write_entry (down_table_write_entry),
    .down_table_read_entry  (down_table_read_entry),
    .up_hp_valid            (up_hp_valid),
    .up_hp_port             (up_hp_port),
    .up_capture_write       (up_capture_write),
    .up_capture_refused     (up_capture_refused),
    .up_ack_valid           (up_ack_valid),
    .up_ack_port            (up_ack_port),
    .up_ack_hsn             (up_ack_hsn),
    .up_ack_matched         (up_ack_matched),
    .up_release_valid       (up_release_valid),
    .up_release_port        (up_release_port),
    .up_outstanding         (up_outstanding),
    .up_head_slot           (up_head_slot),
    .up_head_freed          (up_head_freed),
    .up_head_released       (up_head_released),
    .up_store_read          (up_store_read),
    .up_store_slot          (up_store_slot),
    .up_store_payload       (up_store_payload),
    .up_table_read          (up_table_read),
    .up_table_write         (up_table_write),
    .up_table_slot          (up_table_slot),
    .up_table_write_entry   (up_table_write_entry),
    .up_table_read_entry    (up_table_read_entry)
  );

  // REGISTER RING
  logic [9:0] sensor_code;
  logic       sensor_code_taken;

  ring_node u_ring_node (
    .clk                 (clk),
    .reset               (core_reset),
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_reset_n_pin    (ring_rst_n),
    .scan_en             (scan_en),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .hopid_port0         (hopid_port0),
    .hopid_port1         (hopid_port1),
    .lp_policy_port0     (lp_policy_port0),
    .lp_policy_port1     (lp_policy_port1),
    .keepalive_interval  (keepalive_interval),
    .replay_timeout      (replay_timeout),
    .replay_limit        (replay_limit),
    .sensor_interval     (sensor_interval),
    .sensor_threshold    (sensor_threshold),
    .down_crc5_errors    (down_crc5_errors),
    .down_crc16_errors   (down_crc16_errors),
    .down_crc32_errors   (down_crc32_errors),
    .down_framing_errors (down_framing_errors),
    .up_hec_errors       (up_hec_errors),
    .up_crc5_errors      (up_crc5_errors),
    .up_crc16_errors     (up_crc16_errors),
    .up_crc32_errors     (up_crc32_errors),
    .up_dropped          (up_dropped),
    .replays             (replays),
    .store_errors        (store_errors),
    .sensor_code         (sensor_code),
    .sensor_code_taken   (sensor_code_taken)
  );

  // THERMAL SENSOR
  logic       sensor_sample;
  logic [9:0] sensor_raw_code;
  logic       sensor_raw_alarm;
  logic       sensor_valid;

  sensor_ctrl u_sensor_ctrl (
    .clk               (clk),
    .reset             (core_reset),
    .sensor_interval   (sensor_interval),
    .sensor_threshold  (sensor_threshold),
    .sample            (sensor_sample),
    .code              (sensor_raw_code),
    .valid             (sensor_valid),
    .alarm             (sensor_raw_alarm),
    .sensor_alarm      (sensor_alarm),
    .sensor_code       (sensor_code),
    .sensor_code_taken (sensor_code_taken)
  );

  thermal_sensor u_sensor (
    .clk    (clk),
    .sample (sensor_sample),
    .code   (sensor_raw_code),
    .alarm  (sensor_raw_alarm),
    .valid  (sensor_valid)
  );

  // SCAN
  // Chains are stitched in the layout, which rewires these outputs.
  assign scan_out = '0;

endmodule
