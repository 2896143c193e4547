// Brings an active-low reset pin into a clock domain as a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  // SCAN BYPASS
  // Scan test drives the reset straight from its pin. The two terms are kept
  // apart in synthesis, so that scan_mode = 0 blocks the pin in the netlist.
  logic pin_reset;
  logic synced_reset;

  assign pin_reset    = scan_mode & ~reset_n_in;
  assign synced_reset = ~scan_mode & stage2;
  assign reset        = pin_reset | synced_reset;

endmodule
