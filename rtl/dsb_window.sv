// Window of one consumer queue, a circular buffer of descriptors that match the lanes.
module dsb_window
  import dsb_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH),
  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LANES
  input  logic [1:0]                   lane_valid,
  input  logic [2*LANE_BITS-1:0]       lane_token,

  // ENTRY WRITE
  input  logic                         direct,          // command body enters, over the issued head when full
  input  logic [BODY_BITS-1:0]         direct_body,
  input  logic [LOOK_FLAG_BITS-1:0]    direct_pending,
  input  logic                         direct_lookup,
  input  logic                         claim,           // refill read started, place taken
  input  logic                         refill,          // refill data written to the claimed place
  input  logic [BODY_BITS-1:0]         refill_body,
  input  logic [LOOK_FLAG_BITS-1:0]    refill_pending,
  input  logic                         refill_lookup,
  output logic [INDEX_BITS-1:0]        tail,
  output logic                         full,

  // ISSUE
  input  logic                         issue,
  output logic                         head_ready,
  output logic [BODY_BITS-1:0]         head_body,

  // LOOKUP
  input  logic [INDEX_BITS-1:0]        lookup_index,
  output logic [LOOK_REQUEST_BITS-1:0] lookup_tile,
  output logic [REFERENCES-1:0]        lookup_used,
  input  logic                         apply,
  input  logic [INDEX_BITS-1:0]        apply_index,
  input  logic [LOOK_FLAG_BITS-1:0]    apply_flags
);

  logic [INDEX_BITS-1:0]      head_q;
  logic [INDEX_BITS-1:0]      tail_q;
  logic [COUNT_BITS-1:0]      occupancy_q;
  logic [COUNT_BITS-1:0]      occupancy_next;
  logic                       full_q;
  logic                       write;
  logic [BODY_BITS-1:0]       write_body;
  logic [LOOK_FLAG_BITS-1:0]  write_pending;
  logic                       write_lookup;
  logic [WINDOW_DEPTH-1:0]    entry_valid;
  logic [WINDOW_DEPTH-1:0]    entry_ready;
  logic [WINDOW_DEPTH-1:0]    entry_lookup;
  logic [BODY_BITS-1:0]       entry_body [WINDOW_DEPTH];
  logic [REFERENCES-1:0]      entry_used [WINDOW_DEPTH];
  logic [LOOK_REQUEST_BITS-1:0] entry_tile [WINDOW_DEPTH];

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(WINDOW_DEPTH - 1)) begin
      next_index = '0;
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // WRITE SOURCE
  assign write = direct | refill;
  assign write_body = refill ? refill_body : direct_body;
  assign write_pending = refill ? refill_pending : direct_pending;
  assign write_lookup = refill ? refill_lookup : direct_lookup;

  // POINTERS
  // The occupancy counts claimed places, so a refill in flight keeps its place.
  assign occupancy_next = occupancy_q + COUNT_BITS'(direct | claim) - COUNT_BITS'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      occupancy_q <= '0;
      full_q <= 1'b0;
    end else begin
      if (issue) begin
        head_q <= next_index(head_q);
      end
      if (write) begin
        tail_q <= next_index(tail_q);
      end
      occupancy_q <= occupancy_next;
      full_q <= (occupancy_next == COUNT_BITS'(WINDOW_DEPTH));
    end
  end

  assign tail = tail_q;
  assign full = full_q;

  // ENTRIES
  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : entry
    logic                      write_here;
    logic                      issue_here;
    logic                      apply_here;
    logic                      entry_clk;
    logic                      state_clk;
    logic [BODY_BITS-1:0]      body_q;
    logic [LOOK_FLAG_BITS-1:0] pending_q;
    logic                      lookup_q;        // lookup sent or queued, not yet answered
    logic                      valid_q;
    logic                      ready_q;
    logic [LOOK_FLAG_BITS-1:0] lane_hit;
    logic [LOOK_FLAG_BITS-1:0] flag_hit;
    logic [LOOK_FLAG_BITS-1:0] pending_kept;
    logic                      lookup_kept;
    logic [LOOK_FLAG_BITS-1:0] pending_next;
    logic                      lookup_next;
    logic                      valid_next;
    logic                      ready_next;

    assign write_here = write & (tail_q == INDEX_BITS'(e));
    assign issue_here = issue & (head_q == INDEX_BITS'(e));
    assign apply_here = apply & (apply_index == INDEX_BITS'(e));

    // STATIC FIELDS
    dsb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body_q <= write_body;
    end

    // LANE AND FLAG MATCHES
    dsb_slice_match u_match (
      .lane_valid (lane_valid),
      .lane_token (lane_token),
      .references (body_q[BODY_BITS-1:PAYLOAD_BITS]),
      .hit        (lane_hit)
    );

    for (genvar j = 0; j < REFERENCES; j++) begin : reference
      logic parity;

      assign parity = body_q[PAYLOAD_BITS + j*REFERENCE_BITS + REFERENCE_BITS - 1];
      assign entry_used[e][j] = |body_q[PAYLOAD_BITS + j*REFERENCE_BITS + TILE_BITS +: REGIONS];
      assign entry_tile[e][j*TILE_BITS +: TILE_BITS] = body_q[PAYLOAD_BITS + j*REFERENCE_BITS +: TILE_BITS];

      for (genvar r = 0; r < REGIONS; r++) begin : region
        assign flag_hit[j*REGIONS + r] = apply_here & (apply_flags[j*REGIONS + r] == parity);
      end
    end

    // DYNAMIC STATE
    assign pending_kept = pending_q & ~lane_hit & ~flag_hit;
    assign lookup_kept = lookup_q & ~apply_here;
    assign valid_next = write_here | (valid_q & ~issue_here);
    assign pending_next = write_here ? write_pending : pending_kept;
    assign lookup_next = write_here ? write_lookup : lookup_kept;

    // An empty entry's pending bits and lookup flag are never read, so their
    // clock runs only while the entry holds a descriptor or takes one. In the
    // workload of run r14 an entry is valid in about 4% of the cycles.
    dsb_clock_gate u_state_clock_gate (
      .clk         (clk),
      .enable      (write_here | valid_q),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      pending_q <= pending_next;
      lookup_q <= lookup_next;
    end

    // A written entry is ready at once only when it has no reference, so the
    // write select comes last on this path.
    assign ready_next = write_here ? ~write_lookup : (valid_q & ~issue_here & ~lookup_kept & ~(|pending_kept));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        ready_q <= ready_next;
      end
    end

    assign entry_valid[e] = valid_q;
    assign entry_ready[e] = ready_q;
    assign entry_lookup[e] = lookup_q;
    assign entry_body[e] = body_q;
  end

  // HEAD AND LOOKUP READ
  // One-hot selects, so that no index runs past the last entry.
  always_comb begin
    head_ready = 1'b0;
    head_body = '0;
    lookup_tile = '0;
    lookup_used = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      if (head_q == INDEX_BITS'(e)) begin
        head_ready = head_ready | entry_ready[e];
        head_body = head_body | entry_body[e];
      end
      if (lookup_index == INDEX_BITS'(e)) begin
        lookup_tile = lookup_tile | entry_tile[e];
        lookup_used = lookup_used | entry_used[e];
      end
    end
  end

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
      assert (!issue || head_ready);
      assert (!write || !entry_valid[tail_q] || (issue && (head_q == tail_q)));
      assert (!direct || !full || (issue && !refill));
      assert (!claim || !full || issue);
      assert (!(direct && (claim || refill)));
      assert (!apply || (entry_valid[apply_index] && entry_lookup[apply_index]));
    end
  end

endmodule
