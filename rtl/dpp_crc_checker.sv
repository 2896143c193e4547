// Checks the CRC-32 of each downstream data packet payload.
module dpp_crc_checker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // WORDS OF THE BURST
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_count,           // bytes in the burst, 16 but in its last word
  input  logic [127:0] in_data,
  input  logic         in_start,           // a payload starts in the word
  input  logic [4:0]   in_start_offset,    // at this byte, 1 to 16
  input  logic [10:0]  in_start_length,    // payload bytes

  output logic [1:0]   down_crc32_errors
);

  // A word whose payload starts at byte b is stepped from the state that reaches
  // the starting value after b zero bytes, so the zeroed bytes in front of the
  // payload change nothing and every word takes the same 16-byte step.
  function automatic logic [16*32-1:0] virtual_starts();
    logic [16*32-1:0] states;
    for (int b = 0; b < 16; b++) begin
      states[32*b +: 32] = crc_pkg::crc32_unwind(crc_pkg::CRC32_START, b);
    end
    return states;
  endfunction

  function automatic logic [16*32-1:0] first_steps();
    logic [16*32-1:0] states;
    for (int b = 0; b < 16; b++) begin
      states[32*b +: 32] = crc_pkg::crc32_bytes(crc_pkg::CRC32_START, 128'd0, 16 - b);
    end
    return states;
  endfunction

  localparam logic [16*32-1:0]  VIRTUAL_START = virtual_starts();
  localparam logic [16*32-1:0]  FIRST_STEP    = first_steps();
  localparam logic [32*32-1:0]  STATE_16      = crc_pkg::crc32_state_rows(16);
  localparam logic [32*128-1:0] DATA_16       = crc_pkg::crc32_data_rows(16);
  localparam logic [32*32-1:0]  STATE_8       = crc_pkg::crc32_state_rows(8);
  localparam logic [32*128-1:0] DATA_8        = crc_pkg::crc32_data_rows(8);
  localparam logic [32*32-1:0]  STATE_4       = crc_pkg::crc32_state_rows(4);
  localparam logic [32*128-1:0] DATA_4        = crc_pkg::crc32_data_rows(4);
  localparam logic [32*32-1:0]  STATE_2       = crc_pkg::crc32_state_rows(2);
  localparam logic [32*128-1:0] DATA_2        = crc_pkg::crc32_data_rows(2);
  localparam logic [32*32-1:0]  STATE_1       = crc_pkg::crc32_state_rows(1);
  localparam logic [32*128-1:0] DATA_1        = crc_pkg::crc32_data_rows(1);

  // ==========================================================================
  // INPUT REGISTER
  // ==========================================================================
  // The check is off the forwarding path, so its inputs are registered first.
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [4:0]   word_count;
  logic [127:0] word_data;
  logic         start;
  logic [4:0]   start_offset;
  logic [10:0]  start_length;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word_first   <= in_first;
    word_last    <= in_last;
    word_count   <= in_count;
    word_data    <= in_data;
    start        <= in_start;
    start_offset <= in_start_offset;
    start_length <= in_start_length;
  end

  // ==========================================================================
  // PAYLOAD TRACKING
  // ==========================================================================
  logic         busy;              // payload bytes still to come in later words
  logic         start_next;        // the payload starts at byte 0 of the next word
  logic [10:0]  bytes_left;
  logic [2:0]   received_left;     // CRC bytes still to come
  logic [2:0]   received_count;
  logic [31:0]  received;

  logic         starting;
  logic         in_payload;
  logic [4:0]   low;
  logic [10:0]  left;
  logic [10:0]  room;
  logic         ends_here;
  logic [4:0]   high;
  logic         cut;
  logic [15:0]  keep;
  logic         full_step;
  logic         finish_step;
  logic [31:0]  received_next;
  logic [2:0]   received_left_next;
  logic [2:0]   received_count_next;
  logic         received_cut;

  assign starting   = start & (start_offset != 5'd16);
  // A start of burst ends any payload still open
  assign in_payload = (~word_first & (busy | start_next)) | starting;
  assign low        = starting ? start_offset : 5'd0;
  assign left       = starting ? start_length : bytes_left;
  assign room       = 11'd16 - {6'd0, low};
  assign ends_here  = left <= room;
  assign high       = ends_here ? low + left[4:0] : 5'd16;
  assign cut        = word_last & (word_count < high);

  for (genvar i = 0; i < 16; i++) begin : byte_keep
    assign keep[i] = (5'(i) >= low) & (5'(i) < high);
  end

  assign full_step   = word_valid & in_payload & (high == 5'd16) & ~cut;
  assign finish_step = word_valid & in_payload & ends_here & ~cut & ~received_cut;

  // Received CRC bytes follow the payload and may run into the next word
  logic [2:0] received_here;

  always_comb begin
    received_next       = received;
    received_left_next  = received_left;
    received_count_next = received_count;
    received_here       = 3'd0;
    if (word_valid & in_payload & ends_here & ~cut) begin
      received_here = (word_count - high > 5'd4) ? 3'd4 : 3'(word_count - high);
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 16; b++) begin
          if (5'(b) == high + 5'(i)) begin
            received_next[8*i +: 8] = word_data[8*b +: 8];
          end
        end
      end
      received_count_next = received_here;
      received_left_next  = 3'd4 - received_here;
    end else if (word_valid & ~word_first & (received_left != 3'd0)) begin
      received_here = ({2'd0, received_left} > word_count) ? 3'(word_count) : received_left;
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 4; b++) begin
          if ((2'(b) + received_count[1:0] == 2'(i)) & (3'(b) < received_here) & (3'(i) >= received_count)) begin
            received_next[8*i +: 8] = word_data[8*b +: 8];
          end
        end
      end
      received_count_next = received_count + received_here;
      received_left_next  = received_left - received_here;
    end
  end

  // A burst that ends before the CRC is in cancels the check
  assign received_cut = word_valid & (word_last | word_first) & (received_left_next != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      start_next    <= 1'b0;
      received_left <= 3'd0;
    end else if (word_valid) begin
      busy          <= in_payload & ~ends_here & ~word_last;
      start_next    <= start & (start_offset == 5'd16) & ~word_last;
      received_left <= received_cut ? 3'd0 : received_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      received       <= received_next;
      received_count <= received_count_next;
      if (start & (start_offset == 5'd16)) begin
        bytes_left <= start_length;
      end else begin
        bytes_left <= left - room;
      end
    end
  end

  // ==========================================================================
  // DATA TERM
  // ==========================================================================
  logic         term_full;
  logic         term_finish;
  logic         term_first;
  logic [3:0]   term_low;
  logic [3:0]   term_high;         // payload bytes of a last word that ends before byte 16
  logic [127:0] term_data;
  logic [31:0]  data_term;
  logic [127:0] masked;
  logic         term_clk;

  for (genvar i = 0; i < 16; i++) begin : masking
    assign masked[8*i +: 8] = keep[i] ? word_data[8*i +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_full   <= 1'b0;
      term_finish <= 1'b0;
    end else begin
      term_full   <= full_step;
      term_finish <= finish_step;
    end
  end

  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (full_step | finish_step),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_first <= starting | start_next;
    term_low   <= low[3:0];
    term_high  <= high[3:0];
    term_data  <= masked;
  end

  for (genvar i = 0; i < 32; i++) begin : data_bits
    assign data_term[i] = ^(term_data & DATA_16[128*i +: 128]);
  end

  // ==========================================================================
  // STATE LOOP
  // ==========================================================================
  // Only the 32-bit step and a two-way select are on the loop.
  logic [31:0]  state;
  logic [31:0]  state_step;
  logic [31:0]  first_base;
  logic         state_clk;

  for (genvar i = 0; i < 32; i++) begin : state_bits
    assign state_step[i] = ^(state & STATE_16[32*i +: 32]);
  end

  always_comb begin
    first_base = '0;
    for (int b = 0; b < 16; b++) begin
      if (term_low == 4'(b)) begin
        first_base = FIRST_STEP[32*b +: 32];
      end
    end
  end

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (term_full),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= (term_first ? first_base : state_step) ^ data_term;
  end

  // ==========================================================================
  // FINISH
  // ==========================================================================
  // The last word waits for the received CRC, then its bytes go in 8, 4, 2 and 1 at a time.
  logic         pending;
  logic         pending_first;
  logic [3:0]   pending_low;
  logic [3:0]   pending_count;
  logic [119:0] pending_data;
  logic         pending_clk;
  logic         launch;
  logic [31:0]  launch_state;

  // A cut in the cycle after the payload's last word cancels the check on its way in
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= ~received_cut & (term_finish | (pending & ~launch));
    end
  end

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (term_finish),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  // A payload that ends at byte 16 has taken the loop's step already
  always_ff @(posedge pending_clk) begin
    pending_first <= term_first & ~term_full;
    pending_low   <= term_low;
    pending_count <= term_full ? 4'd0 : term_high;
    pending_data  <= term_full ? 120'd0 : term_data[119:0];
  end

  assign launch = pending & (received_left == 3'd0);

  always_comb begin
    launch_state = state;
    if (pending_first) begin
      for (int b = 0; b < 16; b++) begin
        if (pending_low == 4'(b)) begin
          launch_state = VIRTUAL_START[32*b +: 32];
        end
      end
    end
  end

  // Steps of 8 and 4 bytes, then of 2 and 1, each pair in one cycle
  logic         finish_valid;
  logic [31:0]  finish_state;
  logic [119:0] finish_data;       // the last word has at most 15 payload bytes
  logic [3:0]   finish_count;
  logic [31:0]  finish_received;
  logic         finish_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= launch;
    end
  end

  clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (launch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_state    <= launch_state;
    finish_data     <= pending_data;
    finish_count    <= pending_count[3:0];
    finish_received <= received;
  end

  logic [31:0]  after_8;
  logic [55:0]  data_8;
  logic [31:0]  after_4;
  logic [23:0]  data_4;

  for (genvar i = 0; i < 32; i++) begin : steps_8_4
    assign after_8[i] = finish_count[3] ? ^(finish_state & STATE_8[32*i +: 32]) ^ ^({64'd0, finish_data[63:0]} & DATA_8[128*i +: 128]) : finish_state[i];
    assign after_4[i] = finish_count[2] ? ^(after_8 & STATE_4[32*i +: 32]) ^ ^({96'd0, data_8[31:0]} & DATA_4[128*i +: 128]) : after_8[i];
  end

  assign data_8 = finish_count[3] ? finish_data[119:64] : finish_data[55:0];
  assign data_4 = finish_count[2] ? data_8[55:32] : data_8[23:0];

  logic         half_valid;
  logic [31:0]  half_state;
  logic [23:0]  half_data;
  logic [1:0]   half_count;
  logic [31:0]  half_received;
  logic         half_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= finish_valid;
    end
  end

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (finish_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_state    <= after_4;
    half_data     <= data_4;
    half_count    <= finish_count[1:0];
    half_received <= finish_received;
  end

  logic [31:0]  after_2;
  logic [7:0]   data_2;
  logic [31:0]  after_1;

  for (genvar i = 0; i < 32; i++) begin : steps_2_1
    assign after_2[i] = half_count[1] ? ^(half_state & STATE_2[32*i +: 32]) ^ ^({112'd0, half_data[15:0]} & DATA_2[128*i +: 128]) : half_state[i];
    assign after_1[i] = half_count[0] ? ^(after_2 & STATE_1[32*i +: 32]) ^ ^({120'd0, data_2} & DATA_1[128*i +: 128]) : after_2[i];
  end

  assign data_2 = half_count[1] ? half_data[23:16] : half_data[7:0];

  // COMPARE
  always_ff @(posedge clk) begin
    if (reset) begin
      down_crc32_errors <= 2'd0;
    end else begin
      down_crc32_errors <= {1'b0, half_valid & (crc_pkg::crc32_field(after_1) != half_received)};
    end
  end

endmodule
