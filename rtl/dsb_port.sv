// One issue port of the slice: four queue windows with their backlog, lookup channel and issue.
module dsb_port
  import dsb_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH),
  localparam int POINTER_BITS = 2 + INDEX_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LANES
  input  logic [1:0]                   lane_valid,
  input  logic [2*LANE_BITS-1:0]       lane_token,

  // COMMANDS
  input  logic                         command_valid,     // descriptor for this port
  input  logic [1:0]                   command_queue,
  input  logic [BODY_BITS-1:0]         command_body,
  input  logic [LOOK_FLAG_BITS-1:0]    command_pending,
  input  logic [REFERENCES-1:0]        command_used,
  input  logic                         config_valid,
  input  logic [1:0]                   config_queue,
  input  logic                         config_enable,

  // LOOKUP CHANNEL
  output logic                         look_req_valid,
  input  logic                         look_req_ready,
  output logic [LOOK_REQUEST_BITS-1:0] look_req_tile,
  output logic [REFERENCES-1:0]        look_req_used,
  input  logic                         look_rsp_valid,
  input  logic [LOOK_FLAG_BITS-1:0]    look_rsp_flags,

  // ISSUE
  output logic                         iss_valid,
  output logic [1:0]                   iss_queue,
  output logic [BODY_BITS-1:0]         iss_body,
  output logic [QUEUES_PER_PORT-1:0]   crd_return
);

  logic [QUEUES_PER_PORT-1:0]           command_here;
  logic [QUEUES_PER_PORT-1:0]           backlog_empty;
  logic [QUEUES_PER_PORT-1:0]           window_full;
  logic [INDEX_BITS-1:0]                window_tail [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0]           head_ready;
  logic [QUEUES_PER_PORT*BODY_BITS-1:0] head_body;
  logic [QUEUES_PER_PORT-1:0]           direct;
  logic [QUEUES_PER_PORT-1:0]           hold;
  logic [QUEUES_PER_PORT-1:0]           grant;
  logic [QUEUES_PER_PORT-1:0]           claim;
  logic                                 backlog_write;
  logic                                 backlog_read;
  logic [1:0]                           read_queue;
  logic                                 refill_valid_q;
  logic [1:0]                           refill_queue_q;
  logic [QUEUES_PER_PORT-1:0]           refill;
  logic [BODY_BITS-1:0]                 refill_body;
  logic [LOOK_FLAG_BITS-1:0]            refill_hit;
  logic [LOOK_FLAG_BITS-1:0]            refill_pending;
  logic [REFERENCES-1:0]                refill_used;
  logic [LOOK_REQUEST_BITS-1:0]         refill_tile;
  logic [LOOK_REQUEST_BITS-1:0]         command_tile;
  logic [QUEUES_PER_PORT*INDEX_BITS-1:0]        read_index;
  logic [QUEUES_PER_PORT*LOOK_REQUEST_BITS-1:0] window_tile;
  logic [QUEUES_PER_PORT*REFERENCES-1:0]        window_used;
  logic                                 apply_valid;
  logic [POINTER_BITS-1:0]              apply_pointer;
  logic [LOOK_FLAG_BITS-1:0]            apply_flags;

  // ENTRY DECISION
  // A descriptor enters its window directly when the backlog is empty and a
  // place is free, counting the head issued in this cycle: the new entry is
  // then written over it on the same edge. A refill in flight leaves the
  // window full and takes the tail, so a descriptor that meets it goes to the
  // backlog, and its queue holds its issue for that cycle. Otherwise the place
  // freed by the issue would have no readable row to refill it, and the
  // backlog could outgrow its rows while the window has free places.
  for (genvar k = 0; k < QUEUES_PER_PORT; k++) begin : decision
    assign command_here[k] = command_valid & (command_queue == 2'(k));
    assign direct[k] = command_here[k] & backlog_empty[k] & (~window_full[k] | grant[k]);
    assign hold[k] = command_here[k] & backlog_empty[k] & refill[k];
    assign claim[k] = grant[k] & ~backlog_empty[k];
  end

  assign backlog_write = command_valid & ~(|direct);

  // REFILL
  // The queue issued in this cycle is the only one with a backlog and a free
  // place, so its refill read goes out in the same cycle.
  assign backlog_read = |claim;
  assign read_queue = {grant[3] | grant[2], grant[3] | grant[1]};

  // The queue number has a reset too, because it selects the write source of
  // every window, and a netlist run from unknown state would carry its x there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
      refill_queue_q <= 2'd0;
    end else begin
      refill_valid_q <= backlog_read;
      refill_queue_q <= read_queue;
    end
  end

  for (genvar k = 0; k < QUEUES_PER_PORT; k++) begin : refill_queue
    assign refill[k] = refill_valid_q & (refill_queue_q == 2'(k));
  end

  dsb_backlog u_backlog (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (backlog_write),
    .write_queue (command_queue),
    .write_body  (command_body),
    .read        (backlog_read),
    .read_queue  (read_queue),
    .read_body   (refill_body),
    .empty       (backlog_empty)
  );

  dsb_slice_match u_refill_match (
    .lane_valid (lane_valid),
    .lane_token (lane_token),
    .references (refill_body[BODY_BITS-1:PAYLOAD_BITS]),
    .hit        (refill_hit)
  );

  for (genvar j = 0; j < REFERENCES; j++) begin : reference
    localparam int BASE = PAYLOAD_BITS + j*REFERENCE_BITS;

    assign refill_pending[j*REGIONS +: REGIONS] = refill_body[BASE + TILE_BITS +: REGIONS] & ~refill_hit[j*REGIONS +: REGIONS];
    assign refill_used[j] = |refill_body[BASE + TILE_BITS +: REGIONS];
    assign refill_tile[j*TILE_BITS +: TILE_BITS] = refill_body[BASE +: TILE_BITS];
    assign command_tile[j*TILE_BITS +: TILE_BITS] = command_body[BASE +: TILE_BITS];
  end

  // WINDOWS
  for (genvar k = 0; k < QUEUES_PER_PORT; k++) begin : queue
    dsb_window u_window (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .lane_valid     (lane_valid),
      .lane_token     (lane_token),
      .direct         (direct[k]),
      .direct_body    (command_body),
      .direct_pending (command_pending),
      .direct_lookup  (|command_used),
      .claim          (claim[k]),
      .refill         (refill[k]),
      .refill_body    (refill_body),
      .refill_pending (refill_pending),
      .refill_lookup  (|refill_used),
      .tail           (window_tail[k]),
      .full           (window_full[k]),
      .issue          (grant[k]),
      .head_ready     (head_ready[k]),
      .head_body      (head_body[k*BODY_BITS +: BODY_BITS]),
      .lookup_index   (read_index[k*INDEX_BITS +: INDEX_BITS]),
      .lookup_tile    (window_tile[k*LOOK_REQUEST_BITS +: LOOK_REQUEST_BITS]),
      .lookup_used    (window_used[k*REFERENCES +: REFERENCES]),
      .apply          (apply_valid & (apply_pointer[POINTER_BITS-1 -: 2] == 2'(k))),
      .apply_index    (apply_pointer[INDEX_BITS-1:0]),
      .apply_flags    (apply_flags)
    );
  end

  // LOOKUP
  dsb_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .refill_valid   (refill_valid_q & (|refill_used)),
    .refill_pointer ({refill_queue_q, window_tail[refill_queue_q]}),
    .refill_tile    (refill_tile),
    .refill_used    (refill_used),
    .direct_valid   ((|direct) & (|command_used)),
    .direct_pointer ({command_queue, window_tail[command_queue]}),
    .direct_tile    (command_tile),
    .direct_used    (command_used),
    .read_index     (read_index),
    .read_tile      (window_tile),
    .read_used      (window_used),
    .look_req_valid (look_req_valid),
    .look_req_ready (look_req_ready),
    .look_req_tile  (look_req_tile),
    .look_req_used  (look_req_used),
    .look_rsp_valid (look_rsp_valid),
    .look_rsp_flags (look_rsp_flags),
    .apply_valid    (apply_valid),
    .apply_pointer  (apply_pointer),
    .apply_flags    (apply_flags)
  );

  // ISSUE
  dsb_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_ready    (head_ready),
    .hold          (hold),
    .head_body     (head_body),
    .config_valid  (config_valid),
    .config_queue  (config_queue),
    .config_enable (config_enable),
    .grant         (grant),
    .iss_valid     (iss_valid),
    .iss_queue     (iss_queue),
    .iss_body      (iss_body),
    .crd_return    (crd_return)
  );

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
      for (int k = 0; k < QUEUES_PER_PORT; k++) begin
        assert (backlog_empty[k] || window_full[k]);
      end
    end
  end

endmodule
