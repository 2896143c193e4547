// Answers the host's LBAD with a local LRTY and resends from the upstream header store.
module local_retry (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // LINK COMMANDS FROM WEST
  input  logic [1:0]       down_lc_valid,
  input  logic [1:0]       down_lc_port,
  input  logic [1:0][15:0] down_lc_word,

  // LOW-POWER HOLD
  input  logic [1:0]       west_hold,

  // UPSTREAM LISTS
  input  logic [1:0][2:0]  passed,          // copies from the head whose packets have passed the merge
  input  logic [1:0][7:0]  head_slot,
  input  logic [1:0][1:0]  head_released,
  input  logic             capture_write,

  // LRTY THROUGH THE LOCAL LINK COMMANDS
  output logic             lrty_request,
  output logic             lrty_port,
  input  logic             lrty_taken,

  // HEADER STORE READ
  output logic             store_read,
  output logic [7:0]       store_slot,
  input  logic [127:0]     store_payload,   // two cycles after the read

  // RESENDS TO THE MERGE
  output logic             resend_valid,
  output logic             resend_port,
  output logic [127:0]     resend_payload,
  input  logic             resend_taken,
  input  logic             resend_left,     // the cycle after the resend's last byte left west_tx
  output logic [1:0]       release_hold,
  input  logic             west_tx_ready,

  // STREAM HOLD
  input  logic [1:0]       stream_open,     // a port's packet in progress at the merge
  output logic [1:0]       stream_hold
);

  localparam logic [10:0] LBAD_BODY = 11'h180;

  // LBAD
  logic [1:0] lbad;

  always_comb begin
    lbad = 2'b00;
    for (int slot = 0; slot < 2; slot++) begin
      if (down_lc_valid[slot] & (down_lc_word[slot][10:0] == LBAD_BODY)) begin
        lbad[down_lc_port[slot]] = 1'b1;
      end
    end
  end

  // RETRY STATE
  // One retry runs at a time. Another port's LBAD leaves its retry pending, and a pending retry waits
  // to start while its port is held for low-power entry.
  logic [1:0] pending;
  logic       running;
  logic       port;
  logic       resending;                // the LRTY has been taken
  logic       restart;                  // an LBAD came during the resends
  logic [2:0] offset;                   // entries from the head resent or in flight
  logic       last_started;             // port of the last retry started, 1 after a reset

  logic [1:0] startable;
  logic       start;
  logic       start_port;
  logic       lbad_running;
  logic       busy;
  logic       issue;
  logic [2:0] issued;
  logic [1:0] released;
  logic       cancel;
  logic       done;

  assign startable    = pending & ~west_hold;
  assign start        = ~running & (|startable);
  assign start_port   = (&startable) ? ~last_started : startable[1];
  assign lbad_running = running & lbad[port];

  // RESEND ISSUE
  // A read issues only with no resend in flight and no capture in the cycle, and the resend set ends at the
  // copies counted as passed. The stream of the port is held, so that count only falls with releases.
  // A read also waits while west_tx_ready was low in the cycle before, so that a resend is not read into a
  // stalled west_tx.
  logic west_moving;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_moving <= 1'b0;
    end else begin
      west_moving <= west_tx_ready;
    end
  end

  assign issue      = running & resending & ~restart & ~busy & (offset < passed[port]) & ~capture_write & west_moving;
  assign store_read = issue;
  assign store_slot = {port, head_slot[port][6:0] + {4'd0, offset}};

  // RELEASES
  // A release of the head moves every entry down. A released entry not yet resent is skipped, and a resend
  // in flight whose copy is released is dropped unless the merge has taken it. The packer can't drop a
  // resend, so the overdue release of the port's oldest copy waits from the offer until the resend has left.
  assign released = head_released[port];
  assign issued   = offset + 3'(issue);
  assign cancel   = running & (busy | issue) & ({1'b0, released} >= issued);

  assign done = running & resending & ~restart & ~busy & (offset >= passed[port]) & ~lbad_running;

  // NEXT STATE
  // Another port's LBAD always waits as pending. One of the running port restarts the resends after the
  // resend in flight, or is covered by the LRTY still to go.
  logic [1:0] pending_next;
  logic       running_next;
  logic       port_next;
  logic       resending_next;
  logic       restart_next;
  logic [2:0] offset_next;

  always_comb begin
    pending_next   = pending;
    running_next   = running;
    port_next      = port;
    resending_next = resending;
    restart_next   = restart;
    offset_next    = (issued > {1'b0, released}) ? issued - {1'b0, released} : 3'd0;
    for (int index = 0; index < 2; index++) begin
      if (lbad[index] & ~(running & (port == 1'(index)))) begin
        pending_next[index] = 1'b1;
      end
    end
    if (start) begin
      pending_next[start_port] = 1'b0;
      running_next             = 1'b1;
      port_next                = start_port;
      resending_next           = 1'b0;
      restart_next             = 1'b0;
      offset_next              = 3'd0;
    end else if (done) begin
      running_next   = 1'b0;
      resending_next = 1'b0;
    end else if (running) begin
      if (lrty_taken) begin
        resending_next = 1'b1;
      end
      if (lbad_running & resending) begin
        restart_next = 1'b1;
      end
      if (restart & ~busy) begin
        resending_next = 1'b0;
        restart_next   = 1'b0;
        offset_next    = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending      <= 2'b00;
      running      <= 1'b0;
      port         <= 1'b0;
      resending    <= 1'b0;
      restart      <= 1'b0;
      offset       <= 3'd0;
      last_started <= 1'b1;
    end else begin
      pending   <= pending_next;
      running   <= running_next;
      port      <= port_next;
      resending <= resending_next;
      restart   <= restart_next;
      offset    <= offset_next;
      if (start) begin
        last_started <= start_port;
      end
    end
  end

  assign lrty_request = running & ~resending;
  assign lrty_port    = port;

  // RESEND PIPELINE
  // Macro access, the store's output register, then two register stages across the block toward the merge.
  // A resend stays in flight after the merge takes it, until its last byte has left west_tx.
  logic [1:0]   read_steps;             // read issued one and two cycles ago
  logic         near_valid;
  logic         leaving;                // taken at the merge, not yet left west_tx
  logic [127:0] near_payload;
  logic         near_clk;
  logic         offer_clk;

  assign busy = (|read_steps) | near_valid | resend_valid | leaving;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_steps   <= 2'b00;
      near_valid   <= 1'b0;
      resend_valid <= 1'b0;
    end else if (cancel) begin
      read_steps   <= 2'b00;
      near_valid   <= 1'b0;
      resend_valid <= 1'b0;
    end else begin
      read_steps   <= {read_steps[0], issue};
      near_valid   <= read_steps[1];
      resend_valid <= near_valid | (resend_valid & ~resend_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leaving <= 1'b0;
    end else begin
      leaving <= (resend_valid & resend_taken) | (leaving & ~resend_left);
    end
  end

  clock_gate u_near_gate (
    .clk       (clk),
    .enable    (read_steps[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_payload <= store_payload;
  end

  clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (near_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    resend_payload <= near_payload;
  end

  assign resend_port = port;

  for (genvar index = 0; index < 2; index++) begin : holds
    assign release_hold[index] = (resend_valid | leaving) & (port == 1'(index));
  end

  // STREAM HOLD
  // A port's new packets wait at the merge from its LBAD until its last resend has left. Until its LRTY is
  // taken they still go while the other port has a packet in progress, whose rest or whose local link
  // command may be stuck behind them, and a pending retry held for low-power entry lets them go for the
  // LGO_Ux that the host must answer. Header packets that pass then are resent.
  logic [1:0] waiting;                  // retry pending, or running with its LRTY still to go
  logic [1:0] resend_hold;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      resend_hold[index] = running_next & (port_next == 1'(index)) & resending_next;
      waiting[index]     = (pending_next[index] & ~west_hold[index])
                         | (running_next & (port_next == 1'(index)) & ~resending_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_hold <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        stream_hold[index] <= resend_hold[index] | (waiting[index] & ~stream_open[1 - index]);
      end
    end
  end

  // CHECKS
  resend_in_list : assert property (@(posedge clk) disable iff (reset !== 1'b0) !issue || (offset < 3'd4));
  left_in_flight : assert property (@(posedge clk) disable iff (reset !== 1'b0) !resend_left || leaving);

endmodule
