// Bit-serial CRC-5, CRC-16, CRC-32 and tunneled header check, and their matrix forms.
package crc_pkg;

  localparam logic [4:0]  CRC5_POLY  = 5'h05;
  localparam logic [15:0] CRC16_POLY = 16'h100B;
  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [7:0]  HEC_POLY   = 8'h07;

  localparam logic [15:0] CRC16_START = 16'hFFFF;
  localparam logic [31:0] CRC32_START = 32'hFFFFFFFF;

  // FIELDS
  // A CRC field holds the inverted remainder with its highest term in bit 0, so it is the bit-serial
  // register below inverted and reversed. Fields wider than a byte are sent low byte first.
  function automatic logic [4:0] crc5_field(input logic [4:0] state);
    logic [4:0] field;
    for (int i = 0; i < 5; i++) begin
      field[i] = ~state[4 - i];
    end
    return field;
  endfunction

  function automatic logic [15:0] crc16_field(input logic [15:0] state);
    logic [15:0] field;
    for (int i = 0; i < 16; i++) begin
      field[i] = ~state[15 - i];
    end
    return field;
  endfunction

  function automatic logic [31:0] crc32_field(input logic [31:0] state);
    logic [31:0] field;
    for (int i = 0; i < 32; i++) begin
      field[i] = ~state[31 - i];
    end
    return field;
  endfunction

  // BIT-SERIAL DEFINITIONS
  // Bits of each byte go in from bit 0, and the feedback is the register's top bit.
  function automatic logic [4:0] crc5(input logic [10:0] bits);
    logic [4:0] state;
    logic       feedback;
    state = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      feedback = state[4] ^ bits[i];
      state    = {state[3:0], 1'b0} ^ (feedback ? CRC5_POLY : 5'h00);
    end
    return crc5_field(state);
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int i = 0; i < 8; i++) begin
      feedback = next[15] ^ data[i];
      next     = {next[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int i = 0; i < 8; i++) begin
      feedback = next[31] ^ data[i];
      next     = {next[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h00000000);
    end
    return next;
  endfunction

  function automatic logic [7:0] hec_byte(input logic [7:0] state, input logic [7:0] data);
    logic [7:0] next;
    logic       feedback;
    next = state;
    for (int i = 0; i < 8; i++) begin
      feedback = next[7] ^ data[i];
      next     = {next[6:0], 1'b0} ^ (feedback ? HEC_POLY : 8'h00);
    end
    return next;
  endfunction

  // MULTI-BYTE STEPS
  // Byte 0 of data is the first in the stream.
  function automatic logic [15:0] crc16_bytes(input logic [15:0] state, input logic [127:0] data, input int count);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = crc16_byte(next, data[8*i +: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [31:0] state, input logic [127:0] data, input int count);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = crc32_byte(next, data[8*i +: 8]);
    end
    return next;
  endfunction

  // CRC-16 field of a header packet's 12 header bytes
  function automatic logic [15:0] crc16_header(input logic [95:0] header);
    return crc16_field(crc16_bytes(CRC16_START, {32'd0, header}, 12));
  endfunction

  // Header check over bytes 0 to 2 of a tunneled header
  function automatic logic [7:0] hec(input logic [23:0] bytes);
    logic [7:0] state;
    state = 8'h00;
    for (int i = 0; i < 3; i++) begin
      state = hec_byte(state, bytes[8*i +: 8]);
    end
    return state;
  endfunction

  // State that reaches the given state after count zero bytes. Each step is undone from bit 0,
  // which equals the feedback bit because the generator has its constant term.
  function automatic logic [31:0] crc32_unwind(input logic [31:0] state, input int count);
    logic [31:0] previous;
    logic        feedback;
    previous = state;
    for (int i = 0; i < 8 * count; i++) begin
      feedback = previous[0];
      previous = ((previous ^ (feedback ? CRC32_POLY : 32'h00000000)) >> 1) | {feedback, 31'd0};
    end
    return previous;
  endfunction

  // MATRIX FORMS
  // Row i of a matrix marks the inputs whose XOR gives bit i of the result, so that logic can be
  // written as one reduction per bit. The steps are linear, so each column is a step of one set bit.
  function automatic logic [32*32-1:0] crc32_state_rows(input int count);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc32_bytes(32'd1 << j, 128'd0, count);
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [32*128-1:0] crc32_data_rows(input int count);
    logic [32*128-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 8*count; j++) begin
      column = crc32_bytes(32'd0, 128'd1 << j, count);
      for (int i = 0; i < 32; i++) begin
        rows[128*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // Rows of the CRC-16 field, so bit i of the field takes the register's bit 15 - i
  function automatic logic [16*96-1:0] crc16_header_rows();
    logic [16*96-1:0] rows;
    logic [15:0]      column;
    rows = '0;
    for (int j = 0; j < 96; j++) begin
      column = crc16_bytes(16'd0, 128'd1 << j, 12);
      for (int i = 0; i < 16; i++) begin
        rows[96*i + j] = column[15 - i];
      end
    end
    return rows;
  endfunction

  // CRC-16 field of twelve zero bytes, the constant part of crc16_header
  function automatic logic [15:0] crc16_header_constant();
    return crc16_field(crc16_bytes(CRC16_START, 128'd0, 12));
  endfunction

endpackage
