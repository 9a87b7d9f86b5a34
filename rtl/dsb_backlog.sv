// Backlog of the four queues of one issue port, held in two register-file macros side by side.
module dsb_backlog
  import dsb_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(BACKLOG_DEPTH),
  localparam int COUNT_BITS = $clog2(BACKLOG_DEPTH + 1),
  localparam int HIGH_BITS = BODY_BITS - BANK_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [1:0]                 write_queue,
  input  logic [BODY_BITS-1:0]       write_body,
  input  logic                       read,
  input  logic [1:0]                 read_queue,
  output logic [BODY_BITS-1:0]       read_body,       // in the cycle after the read
  output logic [QUEUES_PER_PORT-1:0] empty
);

  logic [INDEX_BITS-1:0] write_index_q [QUEUES_PER_PORT];
  logic [INDEX_BITS-1:0] read_index_q [QUEUES_PER_PORT];
  logic [COUNT_BITS-1:0] count_q [QUEUES_PER_PORT];
  logic [6:0]            write_address;
  logic [6:0]            read_address;
  logic [BANK_BITS-1:0]  high_read_data;

  // POINTERS PER QUEUE
  for (genvar k = 0; k < QUEUES_PER_PORT; k++) begin : queue
    logic write_here;
    logic read_here;

    assign write_here = write & (write_queue == 2'(k));
    assign read_here = read & (read_queue == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q[k] <= '0;
        read_index_q[k] <= '0;
        count_q[k] <= '0;
      end else begin
        if (write_here) begin
          write_index_q[k] <= write_index_q[k] + 1'b1;
        end
        if (read_here) begin
          read_index_q[k] <= read_index_q[k] + 1'b1;
        end
        count_q[k] <= count_q[k] + COUNT_BITS'(write_here) - COUNT_BITS'(read_here);
      end
    end

    assign empty[k] = (count_q[k] == '0);
  end

  // MACROS
  // Row {queue, index}; the low macro holds body bits 63:0, the high one the rest.
  assign write_address = {write_queue, write_index_q[write_queue]};
  assign read_address = {read_queue, read_index_q[read_queue]};

  dsb_sram_2p u_sram_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_body[BANK_BITS-1:0]),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_body[BANK_BITS-1:0]),
    .write_mask    ({BANK_BITS{1'b1}})
  );

  dsb_sram_2p u_sram_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (high_read_data),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    ({{(BANK_BITS - HIGH_BITS){1'b0}}, write_body[BODY_BITS-1:BANK_BITS]}),
    .write_mask    ({{(BANK_BITS - HIGH_BITS){1'b0}}, {HIGH_BITS{1'b1}}})
  );

  assign read_body[BODY_BITS-1:BANK_BITS] = high_read_data[HIGH_BITS-1:0];

  // CHECKS
  // The checks wait for the first full reset, CHECK_ARM_CYCLES low in a row,
  // because the registers and the reset pipelines start from random values in
  // simulation and can pulse the reset before the bench's own reset arrives.
  // Only the assertions read these variables, so synthesis drops them.
  bit reset_seen = 1'b0;
  int unsigned reset_low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= 0;
    end else begin
      reset_low_cycles <= reset_low_cycles + 1;
      if (reset_low_cycles + 1 >= CHECK_ARM_CYCLES) begin
        reset_seen <= 1'b1;
      end
    end
    if (rst_n && reset_seen) begin
      assert (!(read && write && (read_address == write_address)));
      assert (!write || (count_q[write_queue] != COUNT_BITS'(BACKLOG_DEPTH)));
      assert (!read || !empty[read_queue]);
    end
  end

endmodule
