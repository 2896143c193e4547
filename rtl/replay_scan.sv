// Checks the oldest copy of each port of one store and replays or releases it when its acknowledgment is overdue.
module replay_scan #(
  parameter bit REPLAYS = 1'b1            // 0: an overdue copy is released at once, never sent again
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // TIME AND CONFIGURATION
  input  logic [23:0]      now,
  input  logic [23:0]      replay_timeout,
  input  logic [3:0]       replay_limit,

  // HEADER STORE
  input  logic             capture_write,
  input  logic [1:0]       release_hold,    // a port whose oldest copy is not released when overdue
  input  logic [1:0]       outstanding,
  input  logic [1:0][7:0]  head_slot,
  input  logic [1:0]       head_freed,
  output logic             release_valid,
  output logic             release_port,
  output logic             store_read,
  output logic [7:0]       store_slot,
  input  logic [127:0]     store_payload,   // two cycles after the read, held until the next read

  // TIMESTAMP TABLE
  output logic             table_read,
  output logic             table_write,
  output logic [7:0]       table_slot,
  output logic [33:0]      table_write_entry,
  input  logic [33:0]      table_read_entry,  // two cycles after the read

  // REPLAY OUTPUT
  output logic             replay_valid,
  output logic             replay_port,
  output logic [127:0]     replay_payload,
  input  logic             replay_taken,

  // EVENTS
  output logic             replay_counted,
  output logic             release_counted
);

  // The timestamp read issues in IDLE, or in HEADER_DATA in the cycle that the merge takes the offer. The
  // overdue check spans STAMP_DATA to DECIDE, and the offer is HEADER_DATA, where the header macro's output
  // register holds the copy.
  typedef enum logic [2:0] {
    IDLE,
    STAMP_ACCESS,
    STAMP_DATA,
    AGE_HIGH,
    AGE_COMPARE,
    DECIDE,
    HEADER_ACCESS,
    HEADER_DATA
  } stage_t;

  stage_t      stage;
  stage_t      stage_next;
  logic        token_port;
  logic        token_freed;
  logic        last_port;
  logic        choose_port;
  logic        idle;
  logic        issue;
  logic [11:0] age_low;
  logic        age_borrow;
  logic [11:0] now_high;
  logic [11:0] time_high;
  logic [23:0] age;
  logic        overdue;
  logic        at_limit;
  logic [3:0]  token_replays;
  logic        expire;
  logic        replay;

  // TOKEN
  // One copy at a time is followed, the oldest of a port, and the ports take turns. A copy stays the oldest
  // of its port until it is released, so a release of the port's oldest copy cancels the token at any stage.
  assign choose_port = outstanding[~last_port] ? ~last_port : last_port;
  assign idle        = (stage == IDLE) | ((stage == HEADER_DATA) & replay_valid & replay_taken);
  assign issue       = idle & (|outstanding) & ~capture_write;
  assign token_freed = head_freed[token_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port <= 1'b0;
    end else if (issue) begin
      last_port <= choose_port;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_port <= choose_port;
    end
  end

  // TIMESTAMP READ
  // The address follows the stage, not the issue, to keep the merge's take off the macro's address.
  assign table_read = issue;
  assign table_slot = ((stage == IDLE) | (stage == HEADER_DATA)) ? head_slot[choose_port] : head_slot[token_port];

  // AGE AND LIMIT
  // The age modulo 2^24 is formed a half at a time and compared with the timeout a half at a time, so that
  // no carry chain is longer than 12 bits. That takes three stages between the stamp and the decision.
  logic stamp_clk;
  logic age_clk;

  clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (stage == STAMP_DATA),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  clock_gate u_age_gate (
    .clk       (clk),
    .enable    (stage == AGE_HIGH),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge stamp_clk) begin
    {age_borrow, age_low} <= {1'b0, now[11:0]} - {1'b0, table_read_entry[11:0]};
    now_high              <= now[23:12];
    time_high             <= table_read_entry[23:12];
    token_replays         <= table_read_entry[27:24];
  end

  always_ff @(posedge age_clk) begin
    age <= {now_high - time_high - 12'(age_borrow), age_low};
  end

  always_ff @(posedge clk) begin
    if (stage == AGE_COMPARE) begin
      overdue  <= (age[23:12] > replay_timeout[23:12])
                | ((age[23:12] == replay_timeout[23:12]) & (age[11:0] >= replay_timeout[11:0]));
      at_limit <= ~REPLAYS | (token_replays >= replay_limit);
    end
  end

  // DECISION
  // A copy with its last replay done is released at the timeout, and any other overdue copy is replayed
  // with a new time, both only if no acknowledgment or LRTY releases it in the same cycle. The header store
  // drops a release that meets such a release by itself, so the request is left ungated for timing. A
  // replay waits for a cycle without a capture, since it reads the header and writes the stamp. A held
  // release sends the token idle, and a later pass finds the copy overdue again.
  assign expire = (stage == DECIDE) & overdue & at_limit & ~release_hold[token_port];
  assign replay = REPLAYS & (stage == DECIDE) & ~token_freed & overdue & ~at_limit & ~capture_write;

  assign release_valid     = expire;
  assign release_port      = token_port;
  assign release_counted   = expire & ~token_freed;

  assign store_read        = replay;
  assign store_slot        = head_slot[token_port];
  assign table_write       = replay;
  assign table_write_entry = {6'd0, token_replays + 4'd1, now};

  // STAGES
  // A release of the token's copy sends it idle at the end of the cycle, whatever its stage. A token that
  // issues in the cycle its port's oldest copy is released does not start.
  always_comb begin
    stage_next = stage;
    case (stage)
      STAMP_ACCESS:  stage_next = STAMP_DATA;
      STAMP_DATA:    stage_next = AGE_HIGH;
      AGE_HIGH:      stage_next = AGE_COMPARE;
      AGE_COMPARE:   stage_next = DECIDE;
      DECIDE:        stage_next = replay ? HEADER_ACCESS : (overdue & ~at_limit) ? DECIDE : IDLE;
      HEADER_ACCESS: stage_next = HEADER_DATA;
      HEADER_DATA:   stage_next = replay_taken ? IDLE : HEADER_DATA;
      default:       stage_next = IDLE;
    endcase
    if ((stage != IDLE) & token_freed) begin
      stage_next = IDLE;
    end
    if (issue) begin
      stage_next = head_freed[choose_port] ? IDLE : STAMP_ACCESS;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= IDLE;
    end else begin
      stage <= stage_next;
    end
  end

  // REPLAY OUTPUT
  // The offer is withdrawn when its copy is released. A take in the cycle of that release still counts,
  // because the copy has then left ahead of the LGOOD or LRTY that released it.
  if (REPLAYS) begin : offer
    always_ff @(posedge clk) begin
      if (reset) begin
        replay_valid <= 1'b0;
      end else begin
        replay_valid <= stage_next == HEADER_DATA;
      end
    end

    assign replay_port    = token_port;
    assign replay_payload = store_payload;
    assign replay_counted = replay_valid & replay_taken;
  end else begin : no_offer
    assign replay_valid   = 1'b0;
    assign replay_port    = 1'b0;
    assign replay_payload = '0;
    assign replay_counted = 1'b0;
  end

endmodule
