// Ring side of the register ring node, which takes this node's frames off the ring and answers them.
module ring_port (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // REQUEST, HELD WHILE IT IS UP
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  // RESPONSE FROM THE CORE DOMAIN
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_known,
  input  logic        core_reset_report,
  output logic        core_reset_seen
);

  localparam logic [4:0] NODE               = 5'd1;
  localparam logic [7:0] RESPONSE_BYTE      = {1'b1, 2'b11, NODE};
  localparam logic [2:0] STATUS_DONE        = 3'b001;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'b010;
  localparam logic [2:0] STATUS_CORE_RESET  = 3'b100;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RESPONDING
  } access_state_t;

  logic [7:0]    in_byte;          // input register
  logic [2:0]    frame_position;   // frame bytes seen before in_byte
  logic          frame_start;
  logic          frame_byte;
  logic          start_for_node;
  logic          frame_for_node;
  logic          frame_captured;
  logic          take_byte;

  access_state_t access_state;
  logic          acknowledge_sync;
  logic          core_reset_sync;
  logic          finish;
  logic          abort;
  logic [2:0]    response_index;
  logic [7:0]    response_byte;
  logic [31:0]   response_word;
  logic [2:0]    response_status;
  logic          response_clk;

  // CORE DOMAIN INPUTS
  sync_2ff #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (ring_clk),
    .data_in  ({acknowledge, core_reset_report}),
    .data_out ({acknowledge_sync, core_reset_sync})
  );

  // FRAME RECEIVE
  assign frame_start    = (frame_position == 3'd0) & in_byte[7];
  assign frame_byte     = frame_start | (frame_position != 3'd0);
  assign start_for_node = frame_start & (in_byte[4:0] == NODE) & (in_byte[6:5] != 2'b00) & (in_byte[6:5] != 2'b11);
  assign take_byte      = frame_start ? start_for_node : (frame_position != 3'd0) & frame_for_node;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_byte        <= 8'd0;
      frame_position <= 3'd0;
      frame_for_node <= 1'b0;
      frame_captured <= 1'b0;
    end else begin
      in_byte <= ring_in;
      if (frame_byte & (frame_position != 3'd6)) begin
        frame_position <= frame_position + 3'd1;
      end else begin
        frame_position <= 3'd0;
      end
      if (frame_start) begin
        frame_for_node <= start_for_node;
        frame_captured <= start_for_node & (access_state == IDLE);
      end
    end
  end

  // REQUEST CAPTURE
  // A request that arrives while another is served is taken off the ring and
  // dropped, so that the held request stays stable.
  always_ff @(posedge ring_clk) begin
    if (frame_start & start_for_node & (access_state == IDLE)) begin
      request_write <= in_byte[6];
    end
    if (frame_captured & (frame_position == 3'd1)) begin
      request_address <= in_byte;
    end
    if (frame_captured & (frame_position >= 3'd2) & (frame_position <= 3'd5)) begin
      request_data <= {in_byte, request_data[31:8]};
    end
  end

  // HANDSHAKE
  // A new request waits for the last acknowledge to fall. While the core
  // reports a reset, requests end with the reset status instead. No request is
  // raised while core_reset_seen is high, because the core can take a power-up
  // value of it as the end of its reset and then serve the next request.
  assign finish = (access_state == WAITING) & ((request & acknowledge_sync) | core_reset_sync);
  assign abort  = core_reset_sync & ~(request & acknowledge_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      access_state    <= IDLE;
      request         <= 1'b0;
      response_index  <= 3'd0;
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset_sync;
      case (access_state)
        IDLE: begin
          if (frame_captured & (frame_position == 3'd6)) begin
            access_state <= WAITING;
          end
        end
        WAITING: begin
          if (finish) begin
            access_state   <= RESPONDING;
            request        <= 1'b0;
            response_index <= 3'd1;
          end else if (~acknowledge_sync) begin
            request <= ~core_reset_seen;
          end
        end
        default: begin
          if (response_index == 3'd6) begin
            access_state <= IDLE;
          end
          response_index <= response_index + 3'd1;
        end
      endcase
    end
  end

  // RESPONSE
  // Loaded once from the core's held response, so reset stays out of the gate.
  clock_gate u_response_gate (
    .clk       (ring_clk),
    .enable    (finish),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (abort) begin
      response_word   <= 32'd0;
      response_status <= STATUS_CORE_RESET;
    end else begin
      response_word   <= response_data;
      response_status <= response_known ? STATUS_DONE : STATUS_NO_REGISTER;
    end
  end

  always_comb begin
    case (response_index)
      3'd1:    response_byte = request_address;
      3'd2:    response_byte = response_word[7:0];
      3'd3:    response_byte = response_word[15:8];
      3'd4:    response_byte = response_word[23:16];
      3'd5:    response_byte = response_word[31:24];
      default: response_byte = {5'd0, response_status};
    endcase
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= 8'd0;
    end else if (access_state == RESPONDING) begin
      ring_out <= response_byte;
    end else if (finish) begin
      ring_out <= RESPONSE_BYTE;
    end else if (take_byte) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= in_byte;
    end
  end

endmodule
