`timescale 1ns/10ps
module slice_shift_tb;

  `include "chains.svh"

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  dsb_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .slice_id       (2'd0),
    .lane_valid     ('0),
    .lane_token     ('0),
    .cmd_valid      (1'b0),
    .cmd_data       ('0),
    .crd_return     (),
    .look_req_valid (),
    .look_req_ready ('0),
    .look_req_tile  (),
    .look_req_used  (),
    .look_rsp_valid ('0),
    .look_rsp_flags ('0),
    .iss_valid      (),
    .iss_data       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  shift_check #(.CHAINS(CHAINS), .LENGTH(LENGTH), .INVERT(INVERT)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
