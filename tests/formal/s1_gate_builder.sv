// Two copies of the tunnel builder whose head words agree only in the fields that the skid FIFO keeps equal.
module s1_gate_builder
  import delineated_pkg::*;
  import s1_gate_words_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [6:0]       hopid_port0,
  input  logic [6:0]       hopid_port1,
  input  logic             head_valid,
  input  delineated_word_t head_original,
  input  delineated_word_t head_mutant,
  input  logic [3:0]       piece_port_original,
  input  logic [3:0]       piece_port_mutant,
  input  logic             replay_pending,
  input  logic             lanes_taken
);

  logic             head_read [2];
  logic             lanes_valid [2];
  logic [6:0][31:0] lanes [2];
  logic [4:0]       lanes_end [2];
  logic             lanes_tunnel_open [2];
  logic             lanes_packet_open [2];
  logic             lanes_inside [2];
  logic             busy [2];
  logic             burst_continues [2];

  tunnel_builder u_original (
    .clk (clk), .reset (reset), .scan_en (1'b0), .hopid_port0 (hopid_port0), .hopid_port1 (hopid_port1),
    .head_valid (head_valid), .head (head_original), .head_piece_port (piece_port_original), .head_read (head_read[0]),
    .replay_pending (replay_pending), .lanes_taken (lanes_taken), .lanes_valid (lanes_valid[0]), .lanes (lanes[0]),
    .lanes_end (lanes_end[0]), .lanes_tunnel_open (lanes_tunnel_open[0]), .lanes_packet_open (lanes_packet_open[0]),
    .lanes_inside (lanes_inside[0]), .busy (busy[0]), .burst_continues (burst_continues[0]));

  tunnel_builder u_mutant (
    .clk (clk), .reset (reset), .scan_en (1'b0), .hopid_port0 (hopid_port0), .hopid_port1 (hopid_port1),
    .head_valid (head_valid), .head (head_mutant), .head_piece_port (piece_port_mutant), .head_read (head_read[1]),
    .replay_pending (replay_pending), .lanes_taken (lanes_taken), .lanes_valid (lanes_valid[1]), .lanes (lanes[1]),
    .lanes_end (lanes_end[1]), .lanes_tunnel_open (lanes_tunnel_open[1]), .lanes_packet_open (lanes_packet_open[1]),
    .lanes_inside (lanes_inside[1]), .busy (busy[1]), .burst_continues (burst_continues[1]));

  always_comb begin
    if (head_valid) begin
      head_agree : assume (words_agree(head_original, head_mutant) && piece_port_original == piece_port_mutant);
    end
    head_read_same : assert (head_read[0] == head_read[1]);
    lanes_valid_same : assert (lanes_valid[0] == lanes_valid[1]);
    busy_same : assert (busy[0] == busy[1]);
    burst_same : assert (burst_continues[0] == burst_continues[1]);
    if (lanes_valid[0]) begin
      lanes_same : assert ({lanes[0], lanes_end[0], lanes_tunnel_open[0], lanes_packet_open[0], lanes_inside[0]}
                           == {lanes[1], lanes_end[1], lanes_tunnel_open[1], lanes_packet_open[1], lanes_inside[1]});
    end
  end

endmodule
