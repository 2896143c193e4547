// Two copies of the adapter whose delineators are cut, in functional mode on the same inputs from a start of zeros.
module s1_gate_pair
  import delineated_pkg::*;
  import s1_gate_words_pkg::*;
(
  input clk,
  input rst_n,
  input west_rx_valid,
  input [127:0] west_rx_data,
  input [15:0] west_rx_be,
  input west_rx_sop,
  input west_rx_eop,
  input west_rx_port,
  input west_tx_ready,
  input east_tx_credit,
  input east_rx_valid,
  input [127:0] east_rx_data,
  input [3:0] east_rx_keep,
  input [3:0] east_rx_sof,
  input ring_clk,
  input ring_rst_n,
  input [7:0] ring_in,
  input [15:0] scan_in
);

  wire west_rx_ready_original;
  wire west_rx_ready_mutant;
  wire west_tx_valid_original;
  wire west_tx_valid_mutant;
  wire [127:0] west_tx_data_original;
  wire [127:0] west_tx_data_mutant;
  wire [15:0] west_tx_be_original;
  wire [15:0] west_tx_be_mutant;
  wire west_tx_sop_original;
  wire west_tx_sop_mutant;
  wire west_tx_eop_original;
  wire west_tx_eop_mutant;
  wire west_tx_port_original;
  wire west_tx_port_mutant;
  wire east_tx_valid_original;
  wire east_tx_valid_mutant;
  wire [127:0] east_tx_data_original;
  wire [127:0] east_tx_data_mutant;
  wire [3:0] east_tx_keep_original;
  wire [3:0] east_tx_keep_mutant;
  wire [3:0] east_tx_sof_original;
  wire [3:0] east_tx_sof_mutant;
  wire east_rx_credit_original;
  wire east_rx_credit_mutant;
  wire [7:0] ring_out_original;
  wire [7:0] ring_out_mutant;
  wire sensor_alarm_original;
  wire sensor_alarm_mutant;
  wire [15:0] scan_out_original;
  wire [15:0] scan_out_mutant;

  usb3_adapter u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rx_valid  (west_rx_valid),
    .west_rx_ready  (west_rx_ready_original),
    .west_rx_data   (west_rx_data),
    .west_rx_be     (west_rx_be),
    .west_rx_sop    (west_rx_sop),
    .west_rx_eop    (west_rx_eop),
    .west_rx_port   (west_rx_port),
    .west_tx_valid  (west_tx_valid_original),
    .west_tx_ready  (west_tx_ready),
    .west_tx_data   (west_tx_data_original),
    .west_tx_be     (west_tx_be_original),
    .west_tx_sop    (west_tx_sop_original),
    .west_tx_eop    (west_tx_eop_original),
    .west_tx_port   (west_tx_port_original),
    .east_tx_valid  (east_tx_valid_original),
    .east_tx_data   (east_tx_data_original),
    .east_tx_keep   (east_tx_keep_original),
    .east_tx_sof    (east_tx_sof_original),
    .east_tx_credit (east_tx_credit),
    .east_rx_valid  (east_rx_valid),
    .east_rx_data   (east_rx_data),
    .east_rx_keep   (east_rx_keep),
    .east_rx_sof    (east_rx_sof),
    .east_rx_credit (east_rx_credit_original),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out_original),
    .sensor_alarm   (sensor_alarm_original),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out_original)
  );

  usb3_adapter u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rx_valid  (west_rx_valid),
    .west_rx_ready  (west_rx_ready_mutant),
    .west_rx_data   (west_rx_data),
    .west_rx_be     (west_rx_be),
    .west_rx_sop    (west_rx_sop),
    .west_rx_eop    (west_rx_eop),
    .west_rx_port   (west_rx_port),
    .west_tx_valid  (west_tx_valid_mutant),
    .west_tx_ready  (west_tx_ready),
    .west_tx_data   (west_tx_data_mutant),
    .west_tx_be     (west_tx_be_mutant),
    .west_tx_sop    (west_tx_sop_mutant),
    .west_tx_eop    (west_tx_eop_mutant),
    .west_tx_port   (west_tx_port_mutant),
    .east_tx_valid  (east_tx_valid_mutant),
    .east_tx_data   (east_tx_data_mutant),
    .east_tx_keep   (east_tx_keep_mutant),
    .east_tx_sof    (east_tx_sof_mutant),
    .east_tx_credit (east_tx_credit),
    .east_rx_valid  (east_rx_valid),
    .east_rx_data   (east_rx_data),
    .east_rx_keep   (east_rx_keep),
    .east_rx_sof    (east_rx_sof),
    .east_rx_credit (east_rx_credit_mutant),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out_mutant),
    .sensor_alarm   (sensor_alarm_mutant),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out_mutant)
  );

  // OUTPUTS IN EVERY STEP
  always_comb begin
    west_rx_ready_same : assert (west_rx_ready_original == west_rx_ready_mutant);
    west_tx_valid_same : assert (west_tx_valid_original == west_tx_valid_mutant);
    west_tx_data_same : assert (west_tx_data_original == west_tx_data_mutant);
    west_tx_be_same : assert (west_tx_be_original == west_tx_be_mutant);
    west_tx_sop_same : assert (west_tx_sop_original == west_tx_sop_mutant);
    west_tx_eop_same : assert (west_tx_eop_original == west_tx_eop_mutant);
    west_tx_port_same : assert (west_tx_port_original == west_tx_port_mutant);
    east_tx_valid_same : assert (east_tx_valid_original == east_tx_valid_mutant);
    east_tx_data_same : assert (east_tx_data_original == east_tx_data_mutant);
    east_tx_keep_same : assert (east_tx_keep_original == east_tx_keep_mutant);
    east_tx_sof_same : assert (east_tx_sof_original == east_tx_sof_mutant);
    east_rx_credit_same : assert (east_rx_credit_original == east_rx_credit_mutant);
    ring_out_same : assert (ring_out_original == ring_out_mutant);
    sensor_alarm_same : assert (sensor_alarm_original == sensor_alarm_mutant);
    scan_out_same : assert (scan_out_original == scan_out_mutant);
  end

  // ==========================================================================
  // REGISTERS THAT MAY DIFFER
  // ==========================================================================
  // Every other register of the two copies is asserted equal by the netlist step. These hold what a reset loaded,
  // or a field that the delineator leaves free, and must agree wherever they are read.
  function automatic logic queued_agree(delineated_word_t a, delineated_word_t b, logic [3:0] a_ports, logic [3:0] b_ports);
    return words_agree(a, b) && a_ports == b_ports;
  endfunction

  // DELINEATOR OUTPUTS
  // Both delineators are cut, and their outputs agree where the delineator's own proof shows them to agree.
  always_comb begin
    word_valid_agree : assume (u_original.delineated_valid == u_mutant.delineated_valid);
    if (u_original.delineated_valid) begin
      word_agree : assume (words_agree(u_original.delineated_word, u_mutant.delineated_word));
    end
    hp_valid_agree : assume (u_original.down_hp_valid == u_mutant.down_hp_valid);
    if (u_original.down_hp_valid) begin
      hp_event_agree : assume ({u_original.down_hp_port, u_original.down_hp_good, u_original.down_hp_payload}
                               == {u_mutant.down_hp_port, u_mutant.down_hp_good, u_mutant.down_hp_payload});
    end
    lc_valid_agree : assume (u_original.down_lc_valid == u_mutant.down_lc_valid);
    counts_agree : assume ({u_original.down_crc5_errors, u_original.down_crc16_errors, u_original.down_crc32_errors,
                            u_original.down_framing_errors}
                           == {u_mutant.down_crc5_errors, u_mutant.down_crc16_errors, u_mutant.down_crc32_errors,
                               u_mutant.down_framing_errors});
  end

  // A delineated word was taken from west_rx two cycles before, which the delineator's proof shows too
  logic ready_1;
  logic ready_2;

  always_ff @(posedge clk) begin
    ready_1 <= west_rx_ready_original;
    ready_2 <= ready_1;
  end

  always_comb begin
    if (u_original.delineated_valid) begin
      word_taken : assume (ready_2);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : commands
    always_comb begin
      if (u_original.down_lc_valid[slot]) begin
        lc_event_agree : assume ({u_original.down_lc_port[slot], u_original.down_lc_word[slot]}
                                 == {u_mutant.down_lc_port[slot], u_mutant.down_lc_word[slot]});
      end
    end
  end

  // SKID FIFO
  // Entries outside the queue, and the staging and head registers while they are empty, hold what a reset loaded.
  // The queue holds at most 8 words when west_rx_ready is high, and the three words taken up to then may still come
  logic [4:0] queue_end;
  logic [4:0] queued;

  assign queued = {1'b0, u_original.u_encapsulator.u_skid_fifo.held} + {4'd0, u_original.u_encapsulator.u_skid_fifo.staged_valid}
                  + {4'd0, u_original.u_encapsulator.u_skid_fifo.head_valid};

  assign queue_end = {1'b0, u_original.u_encapsulator.u_skid_fifo.read_pointer} + {1'b0, u_original.u_encapsulator.u_skid_fifo.held};

  always_comb begin
    queue_bound : assert (queued + {4'd0, ready_1} + {4'd0, ready_2} <= 5'd11 && (!west_rx_ready_original || queued <= 5'd8));
    queue_pointers : assert (u_original.u_encapsulator.u_skid_fifo.held <= 4'd14
                             && u_original.u_encapsulator.u_skid_fifo.read_pointer <= 4'd13
                             && {1'b0, u_original.u_encapsulator.u_skid_fifo.write_pointer}
                                == ((queue_end >= 5'd14) ? queue_end - 5'd14 : queue_end));
    if (u_original.u_encapsulator.u_skid_fifo.staged_valid) begin
      staged_same : assert (queued_agree(u_original.u_encapsulator.u_skid_fifo.staged.word,
                                         u_mutant.u_encapsulator.u_skid_fifo.staged.word,
                                         u_original.u_encapsulator.u_skid_fifo.staged.piece_port,
                                         u_mutant.u_encapsulator.u_skid_fifo.staged.piece_port));
    end
    if (u_original.u_encapsulator.u_skid_fifo.head_valid) begin
      head_same : assert (queued_agree(u_original.u_encapsulator.u_skid_fifo.head_entry.word,
                                       u_mutant.u_encapsulator.u_skid_fifo.head_entry.word,
                                       u_original.u_encapsulator.u_skid_fifo.head_entry.piece_port,
                                       u_mutant.u_encapsulator.u_skid_fifo.head_entry.piece_port));
    end
  end

  for (genvar i = 0; i < 14; i++) begin : entries
    logic [3:0] place;                  // position behind the read pointer

    assign place = (4'(i) >= u_original.u_encapsulator.u_skid_fifo.read_pointer)
                   ? 4'(i) - u_original.u_encapsulator.u_skid_fifo.read_pointer
                   : 4'(i) + 4'd14 - u_original.u_encapsulator.u_skid_fifo.read_pointer;

    always_comb begin
      if (place < u_original.u_encapsulator.u_skid_fifo.held) begin
        entry_same : assert (queued_agree(u_original.u_encapsulator.u_skid_fifo.entries[i].stored.word,
                                          u_mutant.u_encapsulator.u_skid_fifo.entries[i].stored.word,
                                          u_original.u_encapsulator.u_skid_fifo.entries[i].stored.piece_port,
                                          u_mutant.u_encapsulator.u_skid_fifo.entries[i].stored.piece_port));
      end
    end
  end

  // TUNNEL BUILDER
  // Both builders are cut. Their inputs must agree as the builder's own proof assumes, the head word by head_same
  // above, and their outputs then agree as it shows.
  always_comb begin
    builder_inputs_same : assert ({u_original.u_encapsulator.head_valid, u_original.u_encapsulator.replay_pending,
                                   u_original.u_encapsulator.lanes_taken, u_original.hopid_port0, u_original.hopid_port1}
                                  == {u_mutant.u_encapsulator.head_valid, u_mutant.u_encapsulator.replay_pending,
                                      u_mutant.u_encapsulator.lanes_taken, u_mutant.hopid_port0, u_mutant.hopid_port1});
    builder_agree : assume ({u_original.u_encapsulator.head_read, u_original.u_encapsulator.lanes_valid,
                             u_original.u_encapsulator.builder_busy, u_original.u_encapsulator.burst_continues}
                            == {u_mutant.u_encapsulator.head_read, u_mutant.u_encapsulator.lanes_valid,
                                u_mutant.u_encapsulator.builder_busy, u_mutant.u_encapsulator.burst_continues});
    if (u_original.u_encapsulator.lanes_valid) begin
      lanes_agree : assume ({u_original.u_encapsulator.lanes, u_original.u_encapsulator.lanes_end,
                             u_original.u_encapsulator.lanes_tunnel_open, u_original.u_encapsulator.lanes_packet_open,
                             u_original.u_encapsulator.lanes_inside}
                            == {u_mutant.u_encapsulator.lanes, u_mutant.u_encapsulator.lanes_end,
                                u_mutant.u_encapsulator.lanes_tunnel_open, u_mutant.u_encapsulator.lanes_packet_open,
                                u_mutant.u_encapsulator.lanes_inside});
    end
  end

  // LANE PACKER AND BUFFER
  always_comb begin
    if (u_original.u_encapsulator.u_lane_packer.down_write_valid) begin
      write_data_same : assert (u_original.u_encapsulator.u_lane_packer.down_write_data
                                == u_mutant.u_encapsulator.u_lane_packer.down_write_data);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : reservoir
    always_comb begin
      if (4 * lane < int'(u_original.u_encapsulator.u_lane_packer.level)) begin
        reservoir_same : assert (u_original.u_encapsulator.u_lane_packer.reservoir[lane]
                                 == u_mutant.u_encapsulator.u_lane_packer.reservoir[lane]);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    always_comb begin
      if (u_original.u_down_buffer.staged_valid[bank]) begin
        staged_word_same : assert ({u_original.u_down_buffer.banks[bank].staged_row, u_original.u_down_buffer.banks[bank].staged_data}
                                   == {u_mutant.u_down_buffer.banks[bank].staged_row, u_mutant.u_down_buffer.banks[bank].staged_data});
      end
    end
  end

endmodule
