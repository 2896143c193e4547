// Sixteen-bit event counter that stops at its maximum and clears on a write.
module saturating_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic [16:0] sum;
  logic [15:0] count_next;

  // A carry out holds the count at its maximum
  assign sum        = {1'b0, count} + {13'd0, increment};
  assign count_next = sum[15:0] | {16{sum[16]}};

  // Clear wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      count <= 16'd0;
    end else begin
      count <= count_next;
    end
  end

endmodule
