// Skid FIFO whose read pointer must stay inside its 14 entries.
module entry_read
  import delineated_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_valid,
  input  delineated_word_t write_word,
  input  logic             read
);

  skid_fifo u_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .read            (read),
    .head_valid      (),
    .head            (),
    .head_piece_port (),
    .west_rx_ready   ()
  );

  // ENTRY READ
  // The head loads entry[read_pointer] whenever entries are held, so the
  // pointer is checked in every cycle.
  always_comb begin
    entry_in_range : assert (u_fifo.read_pointer < 4'd14);
  end

endmodule
