`timescale 1ns / 1ps

module ring_powerup_tb;

  localparam realtime CORE_PERIOD = 0.8;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_FIRST_EDGE = 12.0;   // after the core has left reset
  localparam realtime POWER_UP_HOLD = 0.010;
  localparam int      CORE_RESET_CYCLES = 5;
  localparam int      RING_RESET_CYCLES = 6;
  localparam int      RING_IDLE_CYCLES = 8;
  localparam int      RESPONSE_CYCLES = 12;
  localparam int      READ_TRIES = 4;
  localparam int      REGISTERS = 5;
  localparam realtime TIME_LIMIT = 20000.0;

  localparam logic [7:0] READ_REQUEST = 8'hA1;   // frame start, read, node 1
  localparam logic [7:0] RESPONSE = 8'hE1;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h04;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         west_rx_valid;
  logic         west_rx_ready;
  logic [127:0] west_rx_data;
  logic [15:0]  west_rx_be;
  logic         west_rx_sop;
  logic         west_rx_eop;
  logic         west_rx_port;
  logic         west_tx_valid;
  logic         west_tx_ready;
  logic [127:0] west_tx_data;
  logic [15:0]  west_tx_be;
  logic         west_tx_sop;
  logic         west_tx_eop;
  logic         west_tx_port;
  logic         east_tx_valid;
  logic [127:0] east_tx_data;
  logic [3:0]   east_tx_keep;
  logic [3:0]   east_tx_sof;
  logic         east_tx_credit;
  logic         east_rx_valid;
  logic [127:0] east_rx_data;
  logic [3:0]   east_rx_keep;
  logic [3:0]   east_rx_sof;
  logic         east_rx_credit;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         sensor_alarm;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  usb3_adapter dut (.*);

  // DESIGN NAMES
  // The only names that the bench takes from inside the design: the flops set at power-up, the ring side's reset and
  // its copy of the core's reset report, and the strobe of a request served by the core.
  wire ring_side_reset = dut.u_ring_node.u_ring_port.ring_reset;
  wire ring_report_seen = dut.u_ring_node.u_ring_port.core_reset_seen;
  wire core_serving = dut.u_ring_node.execute;

  // POWER-UP STATE
  // One failing case, held for 10 ps. The core's reset synchroniser starts in reset, as it is after two edges anyway,
  // so that the first clk edge does not depend on how the simulator reads an unknown reset.
  initial begin
    force dut.u_core_reset_sync.stage1 = 1'b1;
    force dut.u_core_reset_sync.stage2 = 1'b1;
    force dut.u_ring_reset_sync.stage1 = 1'b0;
    force dut.u_ring_reset_sync.stage2 = 1'b0;
    force dut.u_ring_node.u_ring_port.access_state = dut.u_ring_node.u_ring_port.WAITING;
    force dut.u_ring_node.u_ring_port.request = 1'b0;
    force dut.u_ring_node.u_ring_port.core_reset_seen = 1'b1;
    force dut.u_ring_node.u_ring_port.request_write = 1'b1;
    force dut.u_ring_node.u_ring_port.request_address = 8'h08;
    force dut.u_ring_node.u_ring_port.request_data = 32'h00002A15;
    force dut.u_ring_node.u_ring_port.u_core_sync.stage1 = 2'b00;
    force dut.u_ring_node.u_ring_port.u_core_sync.stage2 = 2'b00;
    force dut.u_ring_node.core_reset_report = 1'b1;
    force dut.u_ring_node.u_ring_sync.stage1 = 2'b01;   // request 0, core_reset_seen 1
    force dut.u_ring_node.u_ring_sync.stage2 = 2'b01;
    #(POWER_UP_HOLD);
    release dut.u_core_reset_sync.stage1;
    release dut.u_core_reset_sync.stage2;
    release dut.u_ring_reset_sync.stage1;
    release dut.u_ring_reset_sync.stage2;
    release dut.u_ring_node.u_ring_port.access_state;
    release dut.u_ring_node.u_ring_port.request;
    release dut.u_ring_node.u_ring_port.core_reset_seen;
    release dut.u_ring_node.u_ring_port.request_write;
    release dut.u_ring_node.u_ring_port.request_address;
    release dut.u_ring_node.u_ring_port.request_data;
    release dut.u_ring_node.u_ring_port.u_core_sync.stage1;
    release dut.u_ring_node.u_ring_port.u_core_sync.stage2;
    release dut.u_ring_node.core_reset_report;
    release dut.u_ring_node.u_ring_sync.stage1;
    release dut.u_ring_node.u_ring_sync.stage2;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_EDGE - RING_PERIOD / 2);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  initial begin
    west_rx_valid  = 1'b0;
    west_rx_data   = '0;
    west_rx_be     = '0;
    west_rx_sop    = 1'b0;
    west_rx_eop    = 1'b0;
    west_rx_port   = 1'b0;
    west_tx_ready  = 1'b1;
    east_tx_credit = 1'b0;
    east_rx_valid  = 1'b0;
    east_rx_data   = '0;
    east_rx_keep   = '0;
    east_rx_sof    = '0;
    ring_in        = 8'h00;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
  end

  // RING ACKNOWLEDGEMENT
  // The ring domain has acknowledged the core reset at the first edge after its own reset at which the ring side takes
  // the core's report. The reset is read as the edge finds it and the report just after the edge, before the core can
  // see it.
  localparam realtime AFTER_EDGE = 0.001;

  bit      ring_reset_acted;
  bit      ring_acknowledged;
  realtime acknowledged_at;

  always @(posedge ring_clk) begin
    bit reset_at_edge;
    reset_at_edge = ring_side_reset === 1'b1;
    #(AFTER_EDGE);
    if (reset_at_edge) begin
      ring_reset_acted = 1'b1;
    end else if (ring_reset_acted && ring_report_seen === 1'b1 && !ring_acknowledged) begin
      ring_acknowledged = 1'b1;
      acknowledged_at = $realtime - AFTER_EDGE;
    end
  end

  // SERVED REQUESTS
  // Watched from the third clk edge on, when the core reset has taken effect. A request is served at the edge that
  // ends its strobe, and an unknown strobe counts as served.
  int      core_edges;
  int      early_serves;
  realtime first_early_serve;
  int      serves;

  always @(negedge clk) begin
    core_edges++;
    if (core_edges >= 3 && core_serving !== 1'b0) begin
      serves++;
      if (!ring_acknowledged) begin
        if (early_serves == 0) begin
          first_early_serve = $realtime + CORE_PERIOD / 2;
        end
        early_serves++;
      end
    end
  end

  // RING ACCESS
  task automatic ring_read(input logic [7:0] address, output logic [7:0] status, output logic [31:0] value,
                           output bit answered);
    logic [7:0] request [7];
    logic [7:0] response [7];
    int         waited;

    request = '{READ_REQUEST, address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in = request[index];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;

    answered = 1'b0;
    status = 8'hxx;
    value = 'x;
    waited = 0;
    while (waited <= RESPONSE_CYCLES && ring_out !== RESPONSE) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out !== RESPONSE) begin
      return;
    end
    response[0] = ring_out;
    for (int index = 1; index < 7; index++) begin
      @(negedge ring_clk);
      response[index] = ring_out;
    end
    if (response[1] !== address) begin
      $display("%t  response to a read of %02h names address %02h", $realtime, address, response[1]);
      return;
    end
    answered = 1'b1;
    status = response[6];
    value = {response[5], response[4], response[3], response[2]};
  endtask

  // REGISTERS AND THEIR RESET VALUES
  string       register_names [REGISTERS] = '{"LP_POLICY", "HOPID", "KEEPALIVE", "REPLAY", "SENSOR"};
  logic [7:0]  register_addresses [REGISTERS] = '{8'h04, 8'h08, 8'h0C, 8'h10, 8'h14};
  logic [31:0] reset_values [REGISTERS] = '{32'h00000000, 32'h00000908, 32'h00002000, 32'h03001000, 32'h03FF0400};

  initial begin
    #(TIME_LIMIT);
    $display("FATAL the run passed %0t ns", TIME_LIMIT);
    $fatal(1, "time limit");
  end

  initial begin
    int         passed;
    int         failed;
    int         ring_edges;
    string      failures [$];
    logic [7:0]  status;
    logic [31:0] value;
    bit          answered;

    // POWER-UP
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // The ring side leaves reset at edge 2 after ring_rst_n rises.
    repeat (2 + RING_IDLE_CYCLES) @(negedge ring_clk);

    // READ BACK
    for (int index = 0; index < REGISTERS; index++) begin
      int tries;
      tries = 0;
      do begin
        ring_read(register_addresses[index], status, value, answered);
        tries++;
      end while (answered && status === STATUS_CORE_RESET && tries < READ_TRIES);

      if (!answered) begin
        failures.push_back($sformatf("%s (%02h) gave no response", register_names[index], register_addresses[index]));
      end else if (status !== STATUS_DONE || value !== reset_values[index]) begin
        failures.push_back($sformatf("%s (%02h) reads %08h with status %02h, reset value %08h", register_names[index],
                                     register_addresses[index], value, status, reset_values[index]));
      end
      repeat (2) @(negedge ring_clk);
    end

    // VERDICT
    if (early_serves != 0) begin
      failures.push_front($sformatf("the core served a ring request at %0.3f ns, before the ring domain %s %s",
                                    first_early_serve, "was reset and acknowledged the core reset",
                                    $sformatf("(%0d of %0d requests served early)", early_serves, serves)));
    end
    failed = failures.size();
    passed = 1 + REGISTERS - failed;
    foreach (failures[index]) begin
      $display("FAIL %s", failures[index]);
    end
    if (ring_acknowledged) begin
      $display("ring domain acknowledged the core reset at %0.3f ns, %0d requests served", acknowledged_at, serves);
    end else begin
      $display("ring domain never acknowledged the core reset, %0d requests served", serves);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring requests served from the power-up state");
    end
    $finish;
  end

endmodule
