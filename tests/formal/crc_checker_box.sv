// Empty box for the CRC-32 checker, which the delineator proof cuts.
(* blackbox *)
module dpp_crc_checker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_count,
  input  logic [127:0] in_data,
  input  logic         in_start,
  input  logic [4:0]   in_start_offset,
  input  logic [10:0]  in_start_length,
  output logic [1:0]   down_crc32_errors
);
endmodule
