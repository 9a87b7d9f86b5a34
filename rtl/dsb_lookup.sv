// Flag lookups of one issue port: request queues, channel registers and response steering.
module dsb_lookup
  import dsb_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(WINDOW_DEPTH),
  localparam int POINTER_BITS = 2 + INDEX_BITS,             // {queue, entry}
  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1),
  localparam int TAGS = 8,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int TAG_COUNT_BITS = TAG_BITS + 1
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  // NEW ENTRIES
  input  logic                                         refill_valid,
  input  logic [POINTER_BITS-1:0]                      refill_pointer,
  input  logic [LOOK_REQUEST_BITS-1:0]                 refill_tile,
  input  logic [REFERENCES-1:0]                        refill_used,
  input  logic                                         direct_valid,
  input  logic [POINTER_BITS-1:0]                      direct_pointer,
  input  logic [LOOK_REQUEST_BITS-1:0]                 direct_tile,
  input  logic [REFERENCES-1:0]                        direct_used,

  // WINDOW READ
  output logic [QUEUES_PER_PORT*INDEX_BITS-1:0]        read_index,
  input  logic [QUEUES_PER_PORT*LOOK_REQUEST_BITS-1:0] read_tile,
  input  logic [QUEUES_PER_PORT*REFERENCES-1:0]        read_used,

  // CHANNEL
  output logic                                         look_req_valid,
  input  logic                                         look_req_ready,
  output logic [LOOK_REQUEST_BITS-1:0]                 look_req_tile,
  output logic [REFERENCES-1:0]                        look_req_used,
  input  logic                                         look_rsp_valid,
  input  logic [LOOK_FLAG_BITS-1:0]                    look_rsp_flags,

  // RESPONSE TO THE WINDOWS
  output logic                                         apply_valid,
  output logic [POINTER_BITS-1:0]                      apply_pointer,
  output logic [LOOK_FLAG_BITS-1:0]                    apply_flags
);

  logic                         ready_q;
  logic                         response_valid_q;
  logic [LOOK_FLAG_BITS-1:0]    response_flags_q;
  logic [POINTER_BITS-1:0]      apply_pointer_q;
  logic                         offer_valid_q;
  logic [POINTER_BITS-1:0]      offer_pointer_q;
  logic [LOOK_REQUEST_BITS-1:0] offer_tile_q;
  logic [REFERENCES-1:0]        offer_used_q;
  logic                         last_valid_q;
  logic [POINTER_BITS-1:0]      last_pointer_q;
  logic                         taken;
  logic                         retry;
  logic                         room;
  logic [POINTER_BITS-1:0]      tag_q [TAGS];
  logic [TAG_BITS-1:0]          tag_head_q;
  logic [TAG_BITS-1:0]          tag_tail_q;
  logic [TAG_COUNT_BITS-1:0]    tag_count_q;
  logic [QUEUES_PER_PORT-1:0]   queued;
  logic [INDEX_BITS-1:0]        front [QUEUES_PER_PORT];
  logic [1:0]                   last_pick_q;          // queue loaded last
  logic [1:0]                   pick;
  logic                         load;
  logic                         bypass_refill;
  logic                         bypass_direct;
  logic                         push_refill;
  logic                         push_direct;
  logic [1:0]                   source_queue;
  logic [POINTER_BITS-1:0]      source_pointer;
  bit                           reset_seen = 1'b0;    // checks only, see CHECKS
  int unsigned                  reset_low_cycles = 0; // checks only, see CHECKS

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(WINDOW_DEPTH - 1)) begin
      next_index = '0;
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  // CHANNEL INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      ready_q <= look_req_ready;
      response_valid_q <= look_rsp_valid;
    end
  end

  // The target of an arriving response is looked up as it is registered.
  // Its tag was pushed at least one cycle earlier, and a response applied in
  // this cycle still holds the head place.
  always_ff @(posedge clk) begin
    response_flags_q <= look_rsp_flags;
    apply_pointer_q <= response_valid_q ? tag_q[tag_head_q + 1'b1] : tag_q[tag_head_q];
  end

  // TRANSFER OF THE LAST OFFER
  // Ready is registered, so a transfer is known one cycle late. The request
  // register is reloaded every cycle, and an offer that was not taken comes
  // back from the last-offer register one cycle later.
  assign taken = last_valid_q & ready_q;
  assign retry = last_valid_q & ~ready_q;

  // Every offer that can still be taken counts against the tag queue.
  assign room = ((tag_count_q + TAG_COUNT_BITS'(last_valid_q) + TAG_COUNT_BITS'(offer_valid_q)) < TAG_COUNT_BITS'(TAGS));

  // REQUEST SOURCE
  // Each queue has its own request queue, and the channel takes them in
  // round robin, so that the head of one queue never waits behind every
  // lookup of the other three.
  always_comb begin
    logic       found;
    logic [1:0] candidate;

    found = 1'b0;
    pick = '0;
    for (int step = 1; step <= QUEUES_PER_PORT; step++) begin
      candidate = last_pick_q + 2'(step);
      if (queued[candidate] && !found) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign load = ~retry & room & (|queued);
  assign bypass_refill = ~retry & room & ~(|queued) & refill_valid;
  assign bypass_direct = ~retry & room & ~(|queued) & ~refill_valid & direct_valid;
  assign source_queue = retry ? last_pointer_q[POINTER_BITS-1 -: 2] : pick;
  assign source_pointer = retry ? last_pointer_q : {pick, front[pick]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick_q <= 2'd3;
    end else if (load) begin
      last_pick_q <= pick;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= retry | load | bypass_refill | bypass_direct;
      last_valid_q <= offer_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (retry || load) begin
      offer_pointer_q <= source_pointer;
      offer_tile_q <= read_tile[source_queue*LOOK_REQUEST_BITS +: LOOK_REQUEST_BITS];
      offer_used_q <= read_used[source_queue*REFERENCES +: REFERENCES];
    end else if (bypass_refill) begin
      offer_pointer_q <= refill_pointer;
      offer_tile_q <= refill_tile;
      offer_used_q <= refill_used;
    end else begin
      offer_pointer_q <= direct_pointer;
      offer_tile_q <= direct_tile;
      offer_used_q <= direct_used;
    end
    last_pointer_q <= offer_pointer_q;
  end

  assign look_req_valid = offer_valid_q;
  assign look_req_tile = offer_tile_q;
  assign look_req_used = offer_used_q;

  // REQUEST QUEUES
  // A queue takes at most one new entry per cycle, and never more than its
  // window holds, so no descriptor waits for a place here.
  assign push_refill = refill_valid & ~bypass_refill;
  assign push_direct = direct_valid & ~bypass_direct;

  for (genvar k = 0; k < QUEUES_PER_PORT; k++) begin : queue
    logic                  push;
    logic                  pop;
    logic [INDEX_BITS-1:0] push_index;
    logic [INDEX_BITS-1:0] place_q [WINDOW_DEPTH];
    logic [INDEX_BITS-1:0] head_q;
    logic [INDEX_BITS-1:0] head_second;
    logic [INDEX_BITS-1:0] tail_q;
    logic [COUNT_BITS-1:0] count_q;
    logic [INDEX_BITS-1:0] front_q;      // copy of the place at the head
    logic [INDEX_BITS-1:0] second;
    logic                  refill_here;
    logic                  direct_here;

    assign refill_here = push_refill & (refill_pointer[POINTER_BITS-1 -: 2] == 2'(k));
    assign direct_here = push_direct & (direct_pointer[POINTER_BITS-1 -: 2] == 2'(k));
    assign push = refill_here | direct_here;
    assign push_index = refill_here ? refill_pointer[INDEX_BITS-1:0] : direct_pointer[INDEX_BITS-1:0];
    assign pop = load & (pick == 2'(k));

    for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : place
      always_ff @(posedge clk) begin
        if (push && (tail_q == INDEX_BITS'(i))) begin
          place_q[i] <= push_index;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        if (pop) begin
          head_q <= head_second;
        end
        if (push) begin
          tail_q <= next_index(tail_q);
        end
        count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      end
    end

    // FRONT COPY
    // The head place is kept in its own register, so the window read starts
    // from a flip-flop rather than from the place mux.
    assign head_second = next_index(head_q);

    always_comb begin
      second = '0;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (head_second == INDEX_BITS'(i)) begin
          second = second | place_q[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop && (count_q != COUNT_BITS'(1))) begin
        front_q <= second;
      end else if (((count_q == '0) || pop) && push) begin
        front_q <= push_index;
      end
    end

    assign queued[k] = (count_q != '0);
    assign front[k] = front_q;

    // A retry reads the window of the last offer, every other load the front.
    assign read_index[k*INDEX_BITS +: INDEX_BITS] = (retry && (last_pointer_q[POINTER_BITS-1 -: 2] == 2'(k))) ? last_pointer_q[INDEX_BITS-1:0] : front_q;

    // CHECKS
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(refill_here && direct_here));
        assert (!push || pop || (count_q != COUNT_BITS'(WINDOW_DEPTH)));
      end
    end
  end

  // TAG QUEUE
  // Pointers of transferred requests in channel order, one per response to come.
  always_ff @(posedge clk) begin
    if (taken) begin
      tag_q[tag_tail_q] <= last_pointer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head_q <= '0;
      tag_tail_q <= '0;
      tag_count_q <= '0;
    end else begin
      if (taken) begin
        tag_tail_q <= tag_tail_q + 1'b1;
      end
      if (response_valid_q) begin
        tag_head_q <= tag_head_q + 1'b1;
      end
      tag_count_q <= tag_count_q + TAG_COUNT_BITS'(taken) - TAG_COUNT_BITS'(response_valid_q);
    end
  end

  // RESPONSE
  assign apply_valid = response_valid_q;
  assign apply_pointer = apply_pointer_q;
  assign apply_flags = response_flags_q;

  // CHECKS
  // The checks wait for the first full reset, CHECK_ARM_CYCLES low in a row,
  // because the registers and the reset pipelines start from random values in
  // simulation and can pulse the reset before the bench's own reset arrives.
  // Only the assertions read these variables, so synthesis drops them.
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
      assert (!taken || (tag_count_q != TAG_COUNT_BITS'(TAGS)));
      assert (!look_rsp_valid || (tag_count_q > TAG_COUNT_BITS'(response_valid_q)));
    end
  end

endmodule
