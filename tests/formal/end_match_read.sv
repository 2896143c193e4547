// Downstream delineator whose late end check must read inside its end framing matches.
module end_match_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         west_rx_valid,
  input  logic         west_rx_ready,
  input  logic [127:0] west_rx_data,
  input  logic [15:0]  west_rx_be,
  input  logic         west_rx_sop,
  input  logic         west_rx_eop,
  input  logic         west_rx_port
);

  down_delineator u_delineator (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .west_rx_valid       (west_rx_valid),
    .west_rx_ready       (west_rx_ready),
    .west_rx_data        (west_rx_data),
    .west_rx_be          (west_rx_be),
    .west_rx_sop         (west_rx_sop),
    .west_rx_eop         (west_rx_eop),
    .west_rx_port        (west_rx_port),
    .word_valid          (),
    .word                (),
    .down_hp_valid       (),
    .down_hp_port        (),
    .down_hp_good        (),
    .down_hp_payload     (),
    .down_lc_valid       (),
    .down_lc_port        (),
    .down_lc_word        (),
    .down_crc5_errors    (),
    .down_crc16_errors   (),
    .down_crc32_errors   (),
    .down_framing_errors ()
  );

  // LATE END READ
  // Bit 16 + next_index of the 20 end matches is read only while a late end
  // with end framing due is judged.
  logic [5:0] end_match_index;

  assign end_match_index = 6'd16 + 6'(u_delineator.next_index);

  always_comb begin
    if (u_delineator.late_end && u_delineator.end_due_next) begin
      end_match_in_range : assert (end_match_index < 6'd20);
    end
  end

endmodule
