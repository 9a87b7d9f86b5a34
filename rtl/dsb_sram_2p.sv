// Wrapper of one two-port 128x64 register-file macro with a per-bit write mask.
module dsb_sram_2p
  import dsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,            // checks only
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // The macro draws its clock energy on every edge of either clock, read or
  // not, so each clock runs only in a cycle in which its port is used. The
  // enables are the same-cycle ones that the macro samples.
  dsb_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  dsb_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // CHECKS
  // Each enable sampled on a clock edge must have let an edge through to the
  // macro. The gated edges are counted, and the count is compared one edge
  // later. The check stays armed while reset is low, because the flag
  // store's sweep writes then. Only the assertions read these variables.
  bit reset_seen = 1'b0;
  int unsigned reset_low_cycles = 0;
  int unsigned read_edges = 0;
  int unsigned write_edges = 0;
  int unsigned read_edges_before = 0;
  int unsigned write_edges_before = 0;
  bit read_enable_before = 1'b0;
  bit write_enable_before = 1'b0;

  always @(posedge read_clk) begin
    read_edges <= read_edges + 1;
  end

  always @(posedge write_clk) begin
    write_edges <= write_edges + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= 0;
    end else begin
      reset_low_cycles <= reset_low_cycles + 1;
      if (reset_low_cycles + 1 >= CHECK_ARM_CYCLES) begin
        reset_seen <= 1'b1;
      end
    end
    if (reset_seen) begin
      assert (!read_enable_before || (read_edges != read_edges_before));
      assert (!write_enable_before || (write_edges != write_edges_before));
    end
    read_enable_before <= read_enable;
    write_enable_before <= write_enable;
    read_edges_before <= read_edges;
    write_edges_before <= write_edges;
  end

endmodule
