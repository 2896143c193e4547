`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.8;
  localparam realtime RING_PERIOD = 10.0;
  localparam int      CORE_RESET_CYCLES = 8;
  localparam int      RING_RESET_CYCLES = 6;
  localparam int      CORE_FIRST_RESET_CYCLES = 5;
  localparam realtime CORE_FIRST_RING_EDGE = 12.0;   // first ring edge once the core has left reset
  localparam int      WATCH_CYCLES = 1500;   // longer than the 1024 credit pulses after a core reset
  localparam int      OUTPUTS = 10;
  localparam int      PHASES = 3;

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

  // RESET ORDER
  // Both orders are allowed at power-up. +order=core_first releases rst_n after 5 cycles, before the ring clock starts.
  bit core_first = $test$plusargs("order=core_first");

  initial begin
    string order;
    if ($value$plusargs("order=%s", order) && order != "ring_first" && order != "core_first") begin
      $fatal(1, "unknown reset order '%s'", order);
    end
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  // The ring clock starts a third of a period late so that its edges never meet the core's. With the core first, its
  // first edge comes at 12 ns, after the core has left reset, which also keeps the edges apart.
  initial begin
    ring_clk = 1'b0;
    #(core_first ? CORE_FIRST_RING_EDGE - RING_PERIOD / 2 : RING_PERIOD / 3);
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

  // RESET STATE
  // Each domain's outputs are in their reset state from the third edge after its reset falls to the second edge after
  // it rises. Outputs with a stated reset value are checked in that window, and every output from the end of its
  // domain's first reset on.
  int  core_edges_low;
  int  core_edges_high;
  int  ring_edges_low;
  int  ring_edges_high;
  bit  core_in_reset;
  bit  ring_in_reset;
  bit  core_watching;
  bit  ring_watching;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges_low  <= core_edges_low + 1;
      core_edges_high <= 0;
    end else begin
      core_edges_low  <= 0;
      core_edges_high <= core_edges_high + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_edges_low  <= ring_edges_low + 1;
      ring_edges_high <= 0;
    end else begin
      ring_edges_low  <= 0;
      ring_edges_high <= ring_edges_high + 1;
    end
  end

  always @(negedge clk) begin
    core_watching = core_watching || (core_in_reset && core_edges_high >= 2);
    core_in_reset = core_edges_low >= 3 || (core_edges_high < 2 && core_in_reset);
  end

  always @(negedge ring_clk) begin
    ring_watching = ring_watching || (ring_in_reset && ring_edges_high >= 2);
    ring_in_reset = ring_edges_low >= 3 || (ring_edges_high < 2 && ring_in_reset);
  end

  // CHECKS
  // A check is one output in one phase: it passes when the output was never unknown while watched, and, where the
  // phase holds that output's reset, when it had its reset value throughout the reset.
  string phase_names [PHASES] = '{"both resets", "core reset alone", "ring reset alone"};
  string output_names [OUTPUTS] = '{"west_rx_ready", "west_tx_valid", "west_tx_sop", "west_tx_eop", "east_tx_valid",
                                    "east_tx_keep", "east_tx_sof", "east_rx_credit", "sensor_alarm", "ring_out"};
  int    phase;
  int    samples [PHASES][OUTPUTS];
  int    unknown_count [PHASES][OUTPUTS];
  int    wrong_count [PHASES][OUTPUTS];
  bit    reset_value_due [PHASES][OUTPUTS];   // the phase holds the output's reset, and its reset value is stated
  bit    in_reset_watched [PHASES][OUTPUTS];

  function automatic logic [7:0] output_value(int index);
    case (index)
      0: return {7'd0, west_rx_ready};
      1: return {7'd0, west_tx_valid};
      2: return {7'd0, west_tx_sop};
      3: return {7'd0, west_tx_eop};
      4: return {7'd0, east_tx_valid};
      5: return {4'd0, east_tx_keep};
      6: return {4'd0, east_tx_sof};
      7: return {7'd0, east_rx_credit};
      8: return {7'd0, sensor_alarm};
      default: return ring_out;
    endcase
  endfunction

  // Outputs with a stated reset value: low in a core reset, idle in a ring reset
  function automatic bit core_reset_output(int index);
    return index inside {0, 1, 4, 7, 8};
  endfunction

  task automatic watch(int index, bit in_reset);
    logic [7:0] value;
    value = output_value(index);
    samples[phase][index]++;
    if ($isunknown(value)) begin
      if (unknown_count[phase][index] == 0) begin
        $display("%t  %s: %s is unknown (%b)", $realtime, phase_names[phase], output_names[index], value);
      end
      unknown_count[phase][index]++;
    end else if (in_reset && value != 8'd0) begin
      if (wrong_count[phase][index] == 0) begin
        $display("%t  %s: %s is %0h in reset", $realtime, phase_names[phase], output_names[index], value);
      end
      wrong_count[phase][index]++;
    end
    if (in_reset) begin
      in_reset_watched[phase][index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS - 1; index++) begin
      if (core_in_reset && core_reset_output(index)) begin
        watch(index, 1'b1);
      end else if (core_watching) begin
        watch(index, 1'b0);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_in_reset || ring_watching) begin
      watch(OUTPUTS - 1, ring_in_reset);
    end
  end

  // RESET SEQUENCE
  task automatic hold_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_phase(int number);
    phase = number;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == OUTPUTS - 1) begin
        reset_value_due[number][index] = number != 1;
      end else begin
        reset_value_due[number][index] = number != 2 && core_reset_output(index);
      end
    end
  endtask

  initial begin
    int passed;
    int failed;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // power-up, both held from time zero
    phase_names[0] = core_first ? "both resets, core first" : "both resets, ring first";
    start_phase(0);
    fork
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        if (core_first) begin
          repeat (CORE_FIRST_RESET_CYCLES) @(negedge clk);
        end else begin
          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
          @(negedge clk);
        end
        rst_n = 1'b1;
      end
    join
    repeat (WATCH_CYCLES) @(negedge clk);

    start_phase(1);
    hold_core_reset();
    repeat (WATCH_CYCLES) @(negedge clk);

    start_phase(2);
    hold_ring_reset();
    repeat (WATCH_CYCLES) @(negedge clk);

    // VERDICT
    passed = 0;
    failed = 0;
    for (int number = 0; number < PHASES; number++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        bit pass;
        pass = samples[number][index] > 0 && unknown_count[number][index] == 0 && wrong_count[number][index] == 0;
        if (reset_value_due[number][index] && !in_reset_watched[number][index]) begin
          $display("%s: %s was never watched in reset", phase_names[number], output_names[index]);
          pass = 1'b0;
        end
        if (pass) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL %s: %s unknown in %0d of %0d samples, not at its reset value in %0d", phase_names[number],
                   output_names[index], unknown_count[number][index], samples[number][index],
                   wrong_count[number][index]);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unknown or wrong control outputs around reset");
    end
    $finish;
  end

endmodule
