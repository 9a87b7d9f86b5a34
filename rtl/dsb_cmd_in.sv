// Command link buffer, steering to the slices, and the queue credits behind cmd_full.
module dsb_cmd_in
  import dsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    open_next,      // the link may take a word in the next cycle
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [COMMAND_BITS-1:0] cmd_data,
  output logic [QUEUES-1:0]       cmd_full,
  input  logic [QUEUES-1:0]       crd_return,
  output logic [SLICES-1:0]       slice_valid,
  output logic [COMMAND_BITS-1:0] slice_data
);

  localparam int CREDIT_BITS = $clog2(QUEUE_CREDITS + 1);
  localparam int PLACE_BITS = CREDIT_BITS + 1;        // signed, see below

  logic                    push;
  logic                    pop;
  logic [1:0]              count_q;
  logic [1:0]              count_next;
  logic                    write_pointer_q;
  logic                    read_pointer_q;
  logic [COMMAND_BITS-1:0] head;
  logic                    head_valid;
  logic                    head_config;
  logic [QUEUE_BITS-1:0]   head_queue;
  logic                    steer;
  logic                    steer_clk;
  logic [QUEUES-1:0]       credit_return_q;
  logic [QUEUES-1:0]       credit_available_q;
  logic                    taken_q;        // a word entered the buffer in the cycle before
  logic [COMMAND_BITS-1:0] taken_word;
  logic                    taken_descriptor;
  logic [QUEUE_BITS-1:0]   taken_queue;

  assign push = cmd_valid & cmd_ready;

  // OCCUPANCY
  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end
    if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ pop;
      taken_q <= push;
    end
  end

  // Not on the delayed reset, like the token ports' ready flops.
  always_ff @(posedge clk) begin
    cmd_ready <= open_next & (count_next != 2'd2);
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : entry
    logic                    entry_clk;
    logic [COMMAND_BITS-1:0] value_q;

    dsb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= cmd_data;
    end
  end

  // STEERING
  // A descriptor leaves the head only with a credit of its queue. Until then
  // it holds back every word behind it.
  assign head = read_pointer_q ? entry[1].value_q : entry[0].value_q;
  assign head_valid = (count_q != 2'd0);
  assign head_config = head[KIND_BIT];
  assign head_queue = head[QUEUE_LSB +: QUEUE_BITS];
  assign steer = head_valid & (head_config | credit_available_q[head_queue]);
  assign pop = steer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= steer & (head_queue[4:3] == 2'(s));
      end
    end
  end

  dsb_clock_gate u_steer_clock_gate (
    .clk         (clk),
    .enable      (steer),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    slice_data <= head;
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= crd_return;
    end
  end

  // QUEUE COUNTERS
  // A transfer is counted from the entry it was written to, one cycle after
  // the pins, so that the link pins reach only the buffer registers.
  assign taken_word = write_pointer_q ? entry[0].value_q : entry[1].value_q;
  assign taken_descriptor = taken_q & ~taken_word[KIND_BIT];
  assign taken_queue = taken_word[QUEUE_LSB +: QUEUE_BITS];

  for (genvar q = 0; q < QUEUES; q++) begin : queue
    logic                   steer_taken;
    logic [CREDIT_BITS-1:0] credit_q;
    logic [CREDIT_BITS-1:0] credit_next;
    logic                   link_taken;
    logic signed [PLACE_BITS-1:0] place_q;
    logic signed [PLACE_BITS-1:0] place_next;

    // Steering credits
    assign steer_taken = steer & ~head_config & (head_queue == 5'(q));
    assign credit_next = credit_q - CREDIT_BITS'(steer_taken) + CREDIT_BITS'(credit_return_q[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= CREDIT_BITS'(QUEUE_CREDITS);
        credit_available_q[q] <= 1'b1;
      end else begin
        credit_q <= credit_next;
        credit_available_q[q] <= (credit_next != '0);
      end
    end

    // Free places seen by the link. A descriptor sent against cmd_full is
    // still taken, so the count can fall to -2 while two wait in the buffer.
    assign link_taken = taken_descriptor & (taken_queue == 5'(q));
    assign place_next = place_q + PLACE_BITS'(credit_return_q[q]) - PLACE_BITS'(link_taken);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        place_q <= PLACE_BITS'(QUEUE_CREDITS);
        cmd_full[q] <= 1'b0;
      end else begin
        place_q <= place_next;
        cmd_full[q] <= (place_next <= PLACE_BITS'(3));
      end
    end
  end

endmodule
