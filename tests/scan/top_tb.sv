`timescale 1ns/10ps
module top_shift_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  dsb_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tok_valid ('0),
    .tok_ready (),
    .tok_data  ('0),
    .cmd_valid (1'b0),
    .cmd_ready (),
    .cmd_data  ('0),
    .cmd_full  (),
    .iss_valid (),
    .iss_data  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  shift_check #(.CHAINS(CHAINS), .LENGTH(LENGTH), .INVERT(INVERT)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
