// Hardened slice partition with eight consumer queues on two issue ports.
module dsb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic [1:0]   lane_valid,
  input  logic [35:0]  lane_token,
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic [7:0]   crd_return,
  output logic [1:0]   look_req_valid,
  input  logic [1:0]   look_req_ready,
  output logic [83:0]  look_req_tile,
  output logic [5:0]   look_req_used,
  input  logic [1:0]   look_rsp_valid,
  input  logic [47:0]  look_rsp_flags,
  output logic [1:0]   iss_valid,
  output logic [255:0] iss_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import dsb_pkg::*;

  logic                        slice_rst_n;
  logic [1:0]                  slice_id_q;
  logic [1:0]                  lane_valid_q [PORTS_PER_SLICE];
  logic [2*LANE_BITS-1:0]      lane_token_q [PORTS_PER_SLICE];
  logic                        cmd_valid_q;
  logic                        cmd_clk;
  logic                        cmd_kind_q;
  logic                        cmd_port_q;
  logic [1:0]                  cmd_queue_q;
  logic [BODY_BITS-1:0]        cmd_body_q;
  logic [LOOK_FLAG_BITS-1:0]   cmd_hit;
  logic [LOOK_FLAG_BITS-1:0]   cmd_pending;
  logic [REFERENCES-1:0]       cmd_used;
  logic [1:0]                  command_valid;
  logic [1:0]                  config_valid;
  logic [1:0]                  iss_queue [PORTS_PER_SLICE];
  logic [BODY_BITS-1:0]        iss_body [PORTS_PER_SLICE];

  // RESET
  dsb_reset_pipe #(
    .STAGES (2)
  ) u_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (slice_rst_n)
  );

  // INPUT REGISTERS
  // Each issue port has its own copy of the lane registers, which halves the
  // fan-out of the compare across the window.
  dsb_lane_in u_lane_in0 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .lane_valid   (lane_valid),
    .lane_token   (lane_token),
    .lane_valid_q (lane_valid_q[0]),
    .lane_token_q (lane_token_q[0])
  );

  dsb_lane_in u_lane_in1 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .lane_valid   (lane_valid),
    .lane_token   (lane_token),
    .lane_valid_q (lane_valid_q[1]),
    .lane_token_q (lane_token_q[1])
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  // Bits 126:125 name the slice, which the issue word takes from slice_id.
  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // The command register is read only in the cycle after cmd_valid, through
  // command_valid and config_valid, so its clock runs only when a command
  // arrives. The top drives one command bus to all four slices and it changes
  // with every command, while a slice's own cmd_valid is high in 22.5% of the
  // workload's cycles (run r15): copied in every cycle, it toggled the write
  // data of all 104 window entries.
  dsb_clock_gate u_command_clock_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_kind_q <= cmd_data[KIND_BIT];
    cmd_port_q <= cmd_data[QUEUE_LSB + 2];
    cmd_queue_q <= cmd_data[QUEUE_LSB +: 2];
    cmd_body_q <= cmd_data[BODY_BITS-1:0];
  end

  // COMMAND MATCH
  // Shared by both ports, since a descriptor enters at most one window.
  dsb_slice_match u_command_match (
    .lane_valid (lane_valid_q[0]),
    .lane_token (lane_token_q[0]),
    .references (cmd_body_q[BODY_BITS-1:PAYLOAD_BITS]),
    .hit        (cmd_hit)
  );

  for (genvar j = 0; j < REFERENCES; j++) begin : reference
    localparam int MASK_LSB = PAYLOAD_BITS + j*REFERENCE_BITS + TILE_BITS;

    assign cmd_pending[j*REGIONS +: REGIONS] = cmd_body_q[MASK_LSB +: REGIONS] & ~cmd_hit[j*REGIONS +: REGIONS];
    assign cmd_used[j] = |cmd_body_q[MASK_LSB +: REGIONS];
  end

  // ISSUE PORTS
  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : steer
    assign command_valid[p] = cmd_valid_q & ~cmd_kind_q & (cmd_port_q == 1'(p));
    assign config_valid[p] = cmd_valid_q & cmd_kind_q & (cmd_port_q == 1'(p));
  end

  dsb_port u_port0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid_q[0]),
    .lane_token      (lane_token_q[0]),
    .command_valid   (command_valid[0]),
    .command_queue   (cmd_queue_q),
    .command_body    (cmd_body_q),
    .command_pending (cmd_pending),
    .command_used    (cmd_used),
    .config_valid    (config_valid[0]),
    .config_queue    (cmd_queue_q),
    .config_enable   (cmd_body_q[0]),
    .look_req_valid  (look_req_valid[0]),
    .look_req_ready  (look_req_ready[0]),
    .look_req_tile   (look_req_tile[41:0]),
    .look_req_used   (look_req_used[2:0]),
    .look_rsp_valid  (look_rsp_valid[0]),
    .look_rsp_flags  (look_rsp_flags[23:0]),
    .iss_valid       (iss_valid[0]),
    .iss_queue       (iss_queue[0]),
    .iss_body        (iss_body[0]),
    .crd_return      (crd_return[3:0])
  );

  dsb_port u_port1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid_q[1]),
    .lane_token      (lane_token_q[1]),
    .command_valid   (command_valid[1]),
    .command_queue   (cmd_queue_q),
    .command_body    (cmd_body_q),
    .command_pending (cmd_pending),
    .command_used    (cmd_used),
    .config_valid    (config_valid[1]),
    .config_queue    (cmd_queue_q),
    .config_enable   (cmd_body_q[0]),
    .look_req_valid  (look_req_valid[1]),
    .look_req_ready  (look_req_ready[1]),
    .look_req_tile   (look_req_tile[83:42]),
    .look_req_used   (look_req_used[5:3]),
    .look_rsp_valid  (look_rsp_valid[1]),
    .look_rsp_flags  (look_rsp_flags[47:24]),
    .iss_valid       (iss_valid[1]),
    .iss_queue       (iss_queue[1]),
    .iss_body        (iss_body[1]),
    .crd_return      (crd_return[7:4])
  );

  // The issue word is the command word as received.
  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : issue_word
    assign iss_data[p*COMMAND_BITS +: COMMAND_BITS] = {1'b0, slice_id_q, 1'(p), iss_queue[p], iss_body[p]};
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // CHECKS
  // A command must load the command register on the edge that samples its
  // cmd_valid, and with scan_en low no other edge may reach the register. The
  // gated edges are counted and compared one edge later. The checks wait for
  // the first full reset, CHECK_ARM_CYCLES low in a row, and stay armed while
  // reset is low. Only the assertions read these variables.
  bit reset_seen = 1'b0;
  int unsigned reset_low_cycles = 0;
  int unsigned command_edges = 0;
  int unsigned command_edges_before = 0;
  bit command_valid_before = 1'b0;
  bit scan_en_before = 1'b0;

  always @(posedge cmd_clk) begin
    command_edges <= command_edges + 1;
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
      assert (!command_valid_before || (command_edges != command_edges_before));
      assert (command_valid_before || scan_en_before || (command_edges == command_edges_before));
    end
    command_valid_before <= cmd_valid;
    scan_en_before <= scan_en;
    command_edges_before <= command_edges;
  end

endmodule
