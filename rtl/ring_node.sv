// Register ring node with the configuration and status registers of the core domain.
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_n_pin,   // raw ring reset, ahead of its synchroniser
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // CONFIGURATION
  output logic [6:0]  hopid_port0,
  output logic [6:0]  hopid_port1,
  output logic [2:0]  lp_policy_port0,
  output logic [2:0]  lp_policy_port1,
  output logic [19:0] keepalive_interval,
  output logic [23:0] replay_timeout,
  output logic [3:0]  replay_limit,
  output logic [15:0] sensor_interval,
  output logic [9:0]  sensor_threshold,

  // EVENTS TO COUNT
  input  logic [1:0]  down_crc5_errors,
  input  logic [1:0]  down_crc16_errors,
  input  logic [1:0]  down_crc32_errors,
  input  logic [1:0]  down_framing_errors,
  input  logic [1:0]  up_hec_errors,
  input  logic [1:0]  up_crc5_errors,
  input  logic [1:0]  up_crc16_errors,
  input  logic [1:0]  up_crc32_errors,
  input  logic [1:0]  up_dropped,
  input  logic [1:0]  replays,
  input  logic [3:0]  store_errors,

  // SENSOR STATUS
  input  logic [9:0]  sensor_code,
  input  logic        sensor_code_taken
);

  localparam logic [31:0] IDENTITY = 32'h55330001;
  localparam int          COUNTERS = 11;

  localparam logic [7:0] ID_ADDRESS          = 8'h00;
  localparam logic [7:0] LP_POLICY_ADDRESS   = 8'h04;
  localparam logic [7:0] HOPID_ADDRESS       = 8'h08;
  localparam logic [7:0] KEEPALIVE_ADDRESS   = 8'h0C;
  localparam logic [7:0] REPLAY_ADDRESS      = 8'h10;
  localparam logic [7:0] SENSOR_ADDRESS      = 8'h14;
  localparam logic [7:0] SENSOR_CODE_ADDRESS = 8'h18;
  localparam logic [7:0] COUNTER_ADDRESS     = 8'h20;

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_sync;
  logic        core_reset_seen;
  logic        core_reset_seen_sync;
  logic        core_reset_report;
  logic        core_reset_blocked;   // no request served until the ring has seen the reset
  logic        core_reset_armed;     // acknowledgement seen low since the reset

  logic        start;
  logic        execute;
  logic        acknowledge;
  logic        capture_clk;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [31:0] captured_data;

  logic        select_id;
  logic        select_lp_policy;
  logic        select_hopid;
  logic        select_keepalive;
  logic        select_replay;
  logic        select_sensor;
  logic        select_sensor_code;
  logic [COUNTERS-1:0] select_counter;
  logic        address_known;
  logic        register_write;
  logic [31:0] read_value;

  logic        response_clk;
  logic [31:0] response_data;
  logic        response_known;

  logic [3:0]  counter_increment [COUNTERS];
  logic [15:0] counter_value [COUNTERS];

  // RING SIDE
  ring_port u_ring_port (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .scan_en           (scan_en),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_known    (response_known),
    .core_reset_report (core_reset_report),
    .core_reset_seen   (core_reset_seen)
  );

  // The raw ring reset holds both handshake lines low from power-up, because
  // the ring side's flops keep their power-up values until its third edge.
  sync_2ff #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk      (clk),
    .data_in  ({request & ring_reset_n_pin, core_reset_seen & ring_reset_n_pin}),
    .data_out ({request_sync, core_reset_seen_sync})
  );

  // CORE RESET REPORT
  // A high acknowledgement clears the block only after a low one has been seen
  // since the reset, because the ring side can hold a high one from power-up.
  // A reset that outlasts the round trip ends with the acknowledgement high, so
  // the report then drops and rises once more. The report rises only once the
  // ring has dropped its last acknowledgement, so a second reset shortly after
  // the first is reported in full.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_blocked <= 1'b1;
      core_reset_report  <= core_reset_report | ~core_reset_seen_sync;
      core_reset_armed   <= ~core_reset_seen_sync;
    end else if (core_reset_blocked) begin
      if (~core_reset_seen_sync) begin
        core_reset_report <= 1'b1;
        core_reset_armed  <= 1'b1;
      end else if (core_reset_armed & ~request_sync) begin
        core_reset_blocked <= 1'b0;
        core_reset_report  <= 1'b0;
      end else if (~core_reset_armed) begin
        core_reset_report <= 1'b0;
      end
    end
  end

  // REQUEST HANDSHAKE
  assign start = request_sync & ~execute & ~acknowledge & ~core_reset_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      execute     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute     <= start;
      acknowledge <= execute | (acknowledge & request_sync);
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write   <= request_write;
    captured_address <= request_address;
    captured_data    <= request_data;
  end

  // ADDRESS DECODE
  assign select_id          = captured_address == ID_ADDRESS;
  assign select_lp_policy   = captured_address == LP_POLICY_ADDRESS;
  assign select_hopid       = captured_address == HOPID_ADDRESS;
  assign select_keepalive   = captured_address == KEEPALIVE_ADDRESS;
  assign select_replay      = captured_address == REPLAY_ADDRESS;
  assign select_sensor      = captured_address == SENSOR_ADDRESS;
  assign select_sensor_code = captured_address == SENSOR_CODE_ADDRESS;

  for (genvar index = 0; index < COUNTERS; index++) begin : counter_decode
    assign select_counter[index] = captured_address == COUNTER_ADDRESS + 8'(4 * index);
  end

  assign address_known  = select_id | select_lp_policy | select_hopid | select_keepalive | select_replay | select_sensor | select_sensor_code | (|select_counter);
  assign register_write = execute & captured_write;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lp_policy_port0    <= 3'd0;
      lp_policy_port1    <= 3'd0;
      hopid_port0        <= 7'd8;
      hopid_port1        <= 7'd9;
      keepalive_interval <= 20'd8192;
      replay_timeout     <= 24'h001000;
      replay_limit       <= 4'd3;
      sensor_interval    <= 16'h0400;
      sensor_threshold   <= 10'h3FF;
    end else if (register_write) begin
      if (select_lp_policy) begin
        lp_policy_port0 <= captured_data[2:0];
        lp_policy_port1 <= captured_data[6:4];
      end
      if (select_hopid) begin
        hopid_port0 <= captured_data[6:0];
        hopid_port1 <= captured_data[14:8];
      end
      if (select_keepalive) begin
        keepalive_interval <= captured_data[19:0];
      end
      if (select_replay) begin
        replay_timeout <= captured_data[23:0];
        replay_limit   <= captured_data[27:24];
      end
      if (select_sensor) begin
        sensor_interval  <= captured_data[15:0];
        sensor_threshold <= captured_data[25:16];
      end
    end
  end

  // EVENT COUNTERS
  assign counter_increment[0]  = 4'(down_crc5_errors);
  assign counter_increment[1]  = 4'(down_crc16_errors);
  assign counter_increment[2]  = 4'(down_crc32_errors);
  assign counter_increment[3]  = 4'(down_framing_errors);
  assign counter_increment[4]  = 4'(up_hec_errors);
  assign counter_increment[5]  = 4'(up_crc5_errors);
  assign counter_increment[6]  = 4'(up_crc16_errors);
  assign counter_increment[7]  = 4'(up_crc32_errors);
  assign counter_increment[8]  = 4'(up_dropped);
  assign counter_increment[9]  = 4'(replays);
  assign counter_increment[10] = store_errors;

  for (genvar index = 0; index < COUNTERS; index++) begin : counters
    saturating_counter u_counter (
      .clk       (clk),
      .reset     (reset),
      .increment (counter_increment[index]),
      .clear     (register_write & select_counter[index]),
      .count     (counter_value[index])
    );
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    read_value = read_value | ({32{select_id}} & IDENTITY);
    read_value = read_value | ({32{select_lp_policy}} & {25'd0, lp_policy_port1, 1'b0, lp_policy_port0});
    read_value = read_value | ({32{select_hopid}} & {17'd0, hopid_port1, 1'b0, hopid_port0});
    read_value = read_value | ({32{select_keepalive}} & {12'd0, keepalive_interval});
    read_value = read_value | ({32{select_replay}} & {4'd0, replay_limit, replay_timeout});
    read_value = read_value | ({32{select_sensor}} & {6'd0, sensor_threshold, sensor_interval});
    read_value = read_value | ({32{select_sensor_code}} & {15'd0, sensor_code_taken, 6'd0, sensor_code});
    for (int index = 0; index < COUNTERS; index++) begin
      read_value = read_value | ({32{select_counter[index]}} & {16'd0, counter_value[index]});
    end
  end

  // RESPONSE
  // Held for the ring side until the next request, and never cleared by
  // reset, so reset stays out of the gate.
  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (execute),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= captured_write ? captured_data : read_value;
    response_known <= address_known;
  end

endmodule
