// Checks the CRC-32 of each upstream data packet payload, kept per port across interleaved chunks.
module up_crc32_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [3:0]   data_lanes,      // payload lanes of forwarded chunks
  input  logic [3:0]   lane_port,
  input  logic [3:0]   restart_lanes,   // first lane of a first chunk
  input  logic [3:0]   end_lanes,       // last lane of a last chunk
  input  logic [7:0]   lane_tail,       // chunk length mod 4 of each lane's chunk

  output logic [1:0]   errors
);

  // A good CRC-32 field is the state inverted and reversed, so the state after it is all ones advanced by
  // 4 zero bytes, whatever the payload. The bytes after the field in the last lane are zero, so the state
  // after that lane is this residue advanced by the padding, a constant of the chunk length mod 4.

  function automatic logic [31:0] multiply(input logic [32*32-1:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[32*i +: 32] & value);
    end
    return result;
  endfunction

  function automatic logic [32*32-1:0] lane_rows(input int count);
    logic [32*128-1:0] wide;
    logic [32*32-1:0]  rows;
    wide = crc_pkg::crc32_data_rows(count);
    for (int i = 0; i < 32; i++) begin
      rows[32*i +: 32] = wide[128*i +: 32];
    end
    return rows;
  endfunction

  // Lane followed by 0 to 3 zero lanes
  localparam logic [32*32-1:0] LANE_ROWS [4] = '{lane_rows(4), lane_rows(8), lane_rows(12), lane_rows(16)};
  // State advanced by 1 to 4 lanes
  localparam logic [32*32-1:0] SHIFT_ROWS [4] = '{crc_pkg::crc32_state_rows(4), crc_pkg::crc32_state_rows(8),
                                                   crc_pkg::crc32_state_rows(12), crc_pkg::crc32_state_rows(16)};
  // Start value advanced by 1 to 4 lanes
  localparam logic [31:0] START_SHIFTED [4] = '{crc_pkg::crc32_bytes(crc_pkg::CRC32_START, 128'd0, 4),
                                                crc_pkg::crc32_bytes(crc_pkg::CRC32_START, 128'd0, 8),
                                                crc_pkg::crc32_bytes(crc_pkg::CRC32_START, 128'd0, 12),
                                                crc_pkg::crc32_bytes(crc_pkg::CRC32_START, 128'd0, 16)};
  // State after a good field and 0 to 3 padding bytes, by chunk length mod 4
  localparam logic [31:0] RESIDUE [4] = '{crc_pkg::crc32_bytes(32'hFFFFFFFF, 128'd0, 4),
                                          crc_pkg::crc32_bytes(32'hFFFFFFFF, 128'd0, 7),
                                          crc_pkg::crc32_bytes(32'hFFFFFFFF, 128'd0, 6),
                                          crc_pkg::crc32_bytes(32'hFFFFFFFF, 128'd0, 5)};

  // STAGE 1: LANE TERMS
  logic [31:0] lane_value [4];
  logic [31:0] term [4][4];             // term[lane][m]: the lane followed by m zero lanes
  logic [1:0]  end_slot_lane [2];
  logic [1:0]  end_slot_valid;
  logic [1:0]  open_set;
  logic [1:0]  open_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : terms
    logic [1:0]  tail;
    logic [31:0] mask;

    assign tail = lane_tail[2*lane +: 2];

    always_comb begin
      case (tail)
        2'd1:    mask = 32'h000000FF;
        2'd2:    mask = 32'h0000FFFF;
        2'd3:    mask = 32'h00FFFFFF;
        default: mask = 32'hFFFFFFFF;
      endcase
      if (~end_lanes[lane]) begin
        mask = 32'hFFFFFFFF;
      end
    end

    assign lane_value[lane] = word_data[32*lane +: 32] & mask;

    for (genvar m = 0; m < 4 - lane; m++) begin : shifts
      assign term[lane][m] = multiply(LANE_ROWS[m], lane_value[lane]);
    end
    for (genvar m = 4 - lane; m < 4; m++) begin : unused
      assign term[lane][m] = 32'd0;
    end
  end

  // Two data packets can end in one word, never more
  always_comb begin
    end_slot_valid   = 2'b00;
    end_slot_lane[0] = 2'd0;
    end_slot_lane[1] = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (data_lanes[lane] & end_lanes[lane]) begin
        end_slot_lane[1]  = end_slot_lane[0];
        end_slot_valid[1] = end_slot_valid[0];
        end_slot_lane[0]  = 2'(lane);
        end_slot_valid[0] = 1'b1;
      end
    end
  end

  // A payload opens with a first chunk and closes with a last chunk
  always_comb begin
    open_set   = 2'b00;
    open_clear = 2'b00;
    for (int lane = 0; lane < 4; lane++) begin
      if (data_lanes[lane] & restart_lanes[lane]) begin
        open_set[lane_port[lane]]   = 1'b1;
        open_clear[lane_port[lane]] = 1'b0;
      end
      if (data_lanes[lane] & end_lanes[lane]) begin
        open_set[lane_port[lane]]   = 1'b0;
        open_clear[lane_port[lane]] = 1'b1;
      end
    end
  end

  logic        term_valid;
  logic [31:0] term_value [4][4];
  logic [3:0]  term_data;
  logic [3:0]  term_port;
  logic [3:0]  term_restart;
  logic [1:0]  term_slot_valid;
  logic [1:0]  term_slot_lane [2];
  logic [1:0]  term_slot_tail [2];
  logic [1:0]  term_open_set;
  logic [1:0]  term_open_clear;
  logic        term_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (word_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_value      <= term;
    term_data       <= data_lanes;
    term_port       <= lane_port;
    term_restart    <= restart_lanes;
    term_slot_valid <= end_slot_valid;
    term_open_set   <= open_set;
    term_open_clear <= open_clear;
    for (int slot = 0; slot < 2; slot++) begin
      term_slot_lane[slot] <= end_slot_lane[slot];
      term_slot_tail[slot] <= lane_tail[2*end_slot_lane[slot] +: 2];
    end
  end

  // STAGE 2: WORD TERMS
  // Within a word, lanes run from the start of the word, from a first chunk or from a change of port.
  // A run from a first chunk gives the absolute state. Other runs give the part added to the state
  // of their port, advanced by their lane count.
  logic [31:0] run_value [4];
  logic [3:0]  run_absolute;
  logic [2:0]  run_lanes [4];
  logic [1:0]  port_present;
  logic [31:0] port_value [2];
  logic [1:0]  port_absolute;
  logic [2:0]  port_lanes [2];
  logic [31:0] expected [2];

  always_comb begin
    logic       active;
    logic       current_port;
    logic       absolute;
    logic [2:0] count [4];               // data lanes of the run up to each lane
    logic [1:0] first;
    active       = 1'b0;
    current_port = 1'b0;
    absolute     = 1'b0;
    first        = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      count[lane] = 3'd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (term_data[lane]) begin
        if (term_restart[lane] | ~active | (term_port[lane] != current_port)) begin
          first    = 2'(lane);
          absolute = term_restart[lane];
        end
        active       = 1'b1;
        current_port = term_port[lane];
      end
      for (int source = 0; source <= lane; source++) begin
        if (term_data[source] & (source >= first)) begin
          count[lane] = count[lane] + 3'd1;
        end
      end
      run_lanes[lane]    = count[lane];
      run_absolute[lane] = absolute;
      run_value[lane]    = (absolute & (count[lane] != 3'd0)) ? START_SHIFTED[2'(count[lane] - 3'd1)] : 32'd0;
      for (int source = 0; source <= lane; source++) begin
        if (term_data[source] & (source >= first)) begin
          run_value[lane] = run_value[lane] ^ term_value[source][2'(count[lane] - count[source])];
        end
      end
    end
  end

  // The last data lane of each port closes its run for the word
  always_comb begin
    port_present  = 2'b00;
    port_value[0] = 32'd0;
    port_value[1] = 32'd0;
    port_absolute = 2'b00;
    port_lanes[0] = 3'd0;
    port_lanes[1] = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (term_data[lane]) begin
        port_present[term_port[lane]]  = 1'b1;
        port_value[term_port[lane]]    = run_value[lane];
        port_absolute[term_port[lane]] = run_absolute[lane];
        port_lanes[term_port[lane]]    = run_lanes[lane];
      end
    end
  end

  // Expected state by padding
  for (genvar slot = 0; slot < 2; slot++) begin : padding
    assign expected[slot] = RESIDUE[term_slot_tail[slot]];
  end

  logic        run_valid;
  logic [1:0]  run_port_present;
  logic [31:0] run_port_value [2];
  logic [1:0]  run_port_absolute;
  logic [2:0]  run_port_lanes [2];
  logic [1:0]  run_slot_valid;
  logic [1:0]  run_slot_port;
  logic [31:0] run_slot_value [2];
  logic [1:0]  run_slot_absolute;
  logic [2:0]  run_slot_lanes [2];
  logic [31:0] run_expected [2];
  logic [1:0]  run_open_set;
  logic [1:0]  run_open_clear;
  logic        run_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= term_valid;
    end
  end

  clock_gate u_run_gate (
    .clk       (clk),
    .enable    (term_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_port_present  <= port_present;
    run_port_value    <= port_value;
    run_port_absolute <= port_absolute;
    run_port_lanes    <= port_lanes;
    run_slot_valid    <= term_slot_valid;
    run_open_set      <= term_open_set;
    run_open_clear    <= term_open_clear;
    run_expected      <= expected;
    for (int slot = 0; slot < 2; slot++) begin
      run_slot_port[slot]     <= term_port[term_slot_lane[slot]];
      run_slot_value[slot]    <= run_value[term_slot_lane[slot]];
      run_slot_absolute[slot] <= run_absolute[term_slot_lane[slot]];
      run_slot_lanes[slot]    <= run_lanes[term_slot_lane[slot]];
    end
  end

  // STAGE 3: STATE PER PORT
  // Only the advance of the state and the choice among four advances lie on the loop.
  logic [31:0] state [2];
  logic [31:0] advanced_state [2][4];
  logic [1:0]  open;

  for (genvar port = 0; port < 2; port++) begin : ports
    for (genvar step = 0; step < 4; step++) begin : steps
      assign advanced_state[port][step] = multiply(SHIFT_ROWS[step], state[port]);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[port] <= crc_pkg::CRC32_START;
        open[port]  <= 1'b0;
      end else if (run_valid) begin
        if (run_port_present[port]) begin
          if (run_port_absolute[port]) begin
            state[port] <= run_port_value[port];
          end else begin
            state[port] <= advanced_state[port][2'(run_port_lanes[port] - 3'd1)] ^ run_port_value[port];
          end
        end
        if (run_open_set[port]) begin
          open[port] <= 1'b1;
        end else if (run_open_clear[port]) begin
          open[port] <= 1'b0;
        end
      end
    end
  end

  logic        check_valid;
  logic [1:0]  check_enable;
  logic [31:0] check_base [2];
  logic [31:0] check_value [2];
  logic [1:0]  check_absolute;
  logic [31:0] check_expected [2];
  logic        check_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= run_valid & (|run_slot_valid);
    end
  end

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (run_valid & (|run_slot_valid)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  // A payload is checked when it opened with a first chunk
  always_ff @(posedge check_clk) begin
    check_expected <= run_expected;
    check_value    <= run_slot_value;
    check_absolute <= run_slot_absolute;
    for (int slot = 0; slot < 2; slot++) begin
      check_enable[slot] <= run_slot_valid[slot] & (run_slot_absolute[slot] | open[run_slot_port[slot]]);
      check_base[slot]   <= advanced_state[run_slot_port[slot]][2'(run_slot_lanes[slot] - 3'd1)];
    end
  end

  // STAGE 4: COMPARE
  logic [1:0] mismatch;

  for (genvar slot = 0; slot < 2; slot++) begin : compare
    logic [31:0] final_state;

    assign final_state    = check_absolute[slot] ? check_value[slot] : check_base[slot] ^ check_value[slot];
    assign mismatch[slot] = check_enable[slot] & (final_state != check_expected[slot]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 2'd0;
    end else begin
      errors <= check_valid ? {1'b0, mismatch[0]} + {1'b0, mismatch[1]} : 2'd0;
    end
  end

endmodule
