// Tunnel builder whose lane select must read inside the aligned bytes, checked on the line after the read.
module aligned_read
  import delineated_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [6:0]       hopid_port0,
  input  logic [6:0]       hopid_port1,
  input  logic             head_valid,
  input  delineated_word_t head,
  input  logic [3:0]       head_piece_port,
  input  logic             replay_pending,
  input  logic             lanes_taken
);

  tunnel_builder u_builder (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .hopid_port0       (hopid_port0),
    .hopid_port1       (hopid_port1),
    .head_valid        (head_valid),
    .head              (head),
    .head_piece_port   (head_piece_port),
    .head_read         (),
    .replay_pending    (replay_pending),
    .lanes_taken       (lanes_taken),
    .lanes_valid       (),
    .lanes             (),
    .lanes_end         (),
    .lanes_tunnel_open (),
    .lanes_packet_open (),
    .lanes_inside      (),
    .busy              (),
    .burst_continues   ()
  );

endmodule
