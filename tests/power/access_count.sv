// Read and write count of one register-file macro over a bench run.
module dsb_access_count (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reads <= reads + longint'(read_enable);
    writes <= writes + longint'(write_enable);
  end

  final begin
    $display("ACCESS %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
  end

endmodule

bind dsb_sram_2p dsb_access_count u_access_count (
  .clk          (clk),
  .read_enable  (read_enable),
  .write_enable (write_enable)
);
