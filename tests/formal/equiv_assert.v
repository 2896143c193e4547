// Map of each matched pair of wires to the original's value and an assertion that the copy's value agrees.
(* techmap_celltype = "$equiv" *)
module equiv_assert (A, B, Y);
  input  A;
  input  B;
  output Y;

  assign Y = A;

  \$assert _TECHMAP_REPLACE_ (
    .A  (A == B),
    .EN (1'b1)
  );

endmodule
