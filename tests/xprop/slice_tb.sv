`timescale 1ns/10ps
module slice_xprop_tb;

  import dsb_pkg::*;

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int SLICE = 1;
  localparam int RESPONSE_DELAY = 2;             // request transfer to response, no bank conflict

  // CLOCK, RESET AND PINS
  logic clk = 1'b0;
  logic rst_n;
  logic [1:0] lane_valid;
  logic [2*LANE_BITS-1:0] lane_token;
  logic cmd_valid;
  logic [COMMAND_BITS-1:0] cmd_data;
  logic [QUEUES_PER_SLICE-1:0] crd_return;
  logic [PORTS_PER_SLICE-1:0] look_req_valid;
  logic [PORTS_PER_SLICE-1:0] look_req_ready;
  logic [PORTS_PER_SLICE*LOOK_REQUEST_BITS-1:0] look_req_tile;
  logic [PORTS_PER_SLICE*REFERENCES-1:0] look_req_used;
  logic [PORTS_PER_SLICE-1:0] look_rsp_valid;
  logic [PORTS_PER_SLICE*LOOK_FLAG_BITS-1:0] look_rsp_flags;
  logic [PORTS_PER_SLICE-1:0] iss_valid;
  logic [PORTS_PER_SLICE*COMMAND_BITS-1:0] iss_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  dsb_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (2'(SLICE)),
    .lane_valid     (lane_valid),
    .lane_token     (lane_token),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .crd_return     (crd_return),
    .look_req_valid (look_req_valid),
    .look_req_ready (look_req_ready),
    .look_req_tile  (look_req_tile),
    .look_req_used  (look_req_used),
    .look_rsp_valid (look_rsp_valid),
    .look_rsp_flags (look_rsp_flags),
    .iss_valid      (iss_valid),
    .iss_data       (iss_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // STIMULUS
  logic [COMMAND_BITS-1:0] commands [$];
  logic [LANE_BITS-1:0] lane_tokens [$];
  logic [COMMAND_BITS-1:0] awaited [PORTS_PER_SLICE][$];
  logic [REGIONS-1:0] flags [int];
  int sent;

  function automatic logic [REFERENCE_BITS-1:0] reference(int tile, logic [REGIONS-1:0] mask, bit parity);
    return {parity, mask, 14'(tile)};
  endfunction

  function automatic void descriptor(int queue, logic [REFERENCE_BITS-1:0] reference0,
                                     logic [REFERENCE_BITS-1:0] reference1, logic [REFERENCE_BITS-1:0] reference2);
    logic [COMMAND_BITS-1:0] word;
    word = '0;
    word[QUEUE_LSB +: QUEUE_BITS] = SLICE * QUEUES_PER_SLICE + queue;
    word[REFERENCE_LSB +: 3*REFERENCE_BITS] = {reference2, reference1, reference0};
    word[PAYLOAD_BITS-1:0] = 53'h0_0abc_def0_0000 + sent;
    sent++;
    commands.push_back(word);
    awaited[queue / QUEUES_PER_PORT].push_back(word);
  endfunction

  function automatic void lane(int tile, int region, bit parity);
    lane_tokens.push_back({parity, 3'(region), 14'(tile)});
  endfunction

  // LOOKUP CHANNELS
  // Each request is answered RESPONSE_DELAY cycles after its transfer with
  // the bench's flags of every used reference.
  typedef struct {
    int due;
    logic [LOOK_FLAG_BITS-1:0] flags;
  } response_t;
  response_t responses [PORTS_PER_SLICE][$];
  int requests;

  // CYCLE
  // Cycle k runs from rising edge k to k+1. At its falling edge the outputs
  // of cycle k are checked, and then the inputs of cycle k are set.
  known_check known = new();
  int cycle = 0;
  int last_reset_cycle = RESET_CYCLES - 1;
  int issued = 0;
  int credits = 0;
  int failures = 0;
  bit start_unknown;

  always @(negedge clk) begin
    cycle++;

    if (cycle == 1)
      start_unknown = $isunknown({iss_valid, look_req_valid, crd_return});

    if (cycle > last_reset_cycle) begin
      known.sample("crd_return", crd_return, QUEUES_PER_SLICE, cycle);
      known.sample("look_req_valid", look_req_valid, PORTS_PER_SLICE, cycle);
      known.sample("iss_valid", iss_valid, PORTS_PER_SLICE, cycle);
      known.note("look_req_used", look_req_used, PORTS_PER_SLICE*REFERENCES, cycle);
      known.note("scan_out", scan_out, SLICE_SCAN_CHAINS, cycle);
      for (int channel = 0; channel < PORTS_PER_SLICE; channel++)
        known.note($sformatf("look_req_tile[%0d]", channel), look_req_tile[channel*LOOK_REQUEST_BITS +: LOOK_REQUEST_BITS],
                   LOOK_REQUEST_BITS, cycle);
      for (int port = 0; port < PORTS_PER_SLICE; port++)
        known.note($sformatf("iss_data[%0d]", port), iss_data[port*COMMAND_BITS +: COMMAND_BITS], COMMAND_BITS, cycle);
    end

    // REQUESTS
    for (int channel = 0; channel < PORTS_PER_SLICE; channel++)
      if (look_req_valid[channel] === 1'b1 && look_req_ready[channel] === 1'b1) begin
        response_t response;
        known.sample($sformatf("look_req_used[%0d] with look_req_valid", channel),
                     look_req_used[channel*REFERENCES +: REFERENCES], REFERENCES, cycle);
        response.due = cycle + RESPONSE_DELAY;
        response.flags = '0;
        for (int reference_index = 0; reference_index < REFERENCES; reference_index++)
          if (look_req_used[channel*REFERENCES + reference_index] === 1'b1) begin
            int tile;
            tile = look_req_tile[channel*LOOK_REQUEST_BITS + reference_index*TILE_BITS +: TILE_BITS];
            known.sample($sformatf("look_req_tile[%0d] of a used reference", channel), 14'(tile), TILE_BITS, cycle);
            if (flags.exists(tile))
              response.flags[reference_index*REGIONS +: REGIONS] = flags[tile];
          end
        responses[channel].push_back(response);
        requests++;
      end

    // ISSUES
    for (int port = 0; port < PORTS_PER_SLICE; port++)
      if (iss_valid[port] === 1'b1) begin
        logic [COMMAND_BITS-1:0] word;
        int found;
        word = iss_data[port*COMMAND_BITS +: COMMAND_BITS];
        known.sample($sformatf("iss_data[%0d] with iss_valid", port), word, COMMAND_BITS, cycle);
        found = -1;
        for (int index = 0; index < awaited[port].size(); index++)
          if (awaited[port][index] === word)
            found = index;
        if (found < 0) begin
          failures++;
          $display("FAIL issue port %0d: cycle %0d carries %h, which no descriptor awaits", port, cycle, word);
        end
        else begin
          if (crd_return[word[QUEUE_LSB +: 3]] !== 1'b1) begin
            failures++;
            $display("FAIL crd_return: queue %0d issued in cycle %0d without its credit", word[QUEUE_LSB +: 3], cycle);
          end
          awaited[port].delete(found);
          issued++;
        end
      end
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++)
      credits += crd_return[queue] === 1'b1;

    // DRIVERS
    rst_n = cycle > last_reset_cycle;
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (commands.size() > 0 && rst_n && cycle % 2 == 0) begin
      cmd_valid = 1'b1;
      cmd_data = commands.pop_front();
    end
    lane_valid = '0;
    lane_token = '0;
    // A lane token enters the bench's flags as it is sent, since the top
    // writes the flag before it broadcasts the token.
    if (lane_tokens.size() > 0 && rst_n && cycle > last_reset_cycle + IDLE_CYCLES + 30) begin
      logic [LANE_BITS-1:0] token;
      token = lane_tokens.pop_front();
      if (!flags.exists(token[TILE_BITS-1:0]))
        flags[token[TILE_BITS-1:0]] = '0;
      flags[token[TILE_BITS-1:0]][token[TILE_BITS +: REGION_BITS]] = token[LANE_BITS-1];
      lane_valid[0] = 1'b1;
      lane_token[LANE_BITS-1:0] = token;
    end
    for (int channel = 0; channel < PORTS_PER_SLICE; channel++) begin
      look_req_ready[channel] = 1'b1;
      look_rsp_valid[channel] = 1'b0;
      look_rsp_flags[channel*LOOK_FLAG_BITS +: LOOK_FLAG_BITS] = '0;
      if (responses[channel].size() > 0 && responses[channel][0].due == cycle) begin
        look_rsp_valid[channel] = 1'b1;
        look_rsp_flags[channel*LOOK_FLAG_BITS +: LOOK_FLAG_BITS] = responses[channel].pop_front().flags;
      end
    end
  end

  // RUN
  initial begin
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    lane_valid = '0;
    lane_token = '0;
    look_req_ready = '1;
    look_rsp_valid = '0;
    look_rsp_flags = '0;

    wait (cycle == last_reset_cycle + IDLE_CYCLES);

    // Two descriptors with no reference issue from the window. One waits for
    // the lane token of parity 1, after a lookup that finds the flag at 0, and
    // one is satisfied by its lookup.
    descriptor(0, '0, '0, '0);
    descriptor(6, '0, '0, '0);
    descriptor(3, reference(14'h0456, 8'h20, 1'b1), '0, '0);
    descriptor(5, '0, '0, reference(14'h1abc, 8'h03, 1'b0));
    lane(14'h0456, 5, 1'b1);

    wait (cycle == last_reset_cycle + IDLE_CYCLES + TRAFFIC_CYCLES);

    // VERDICT
    failures += known.report();
    if (!start_unknown) begin
      failures++;
      $display("FAIL start: iss_valid, look_req_valid and crd_return were known in cycle 1, before reset");
    end
    else
      $display("PASS start: control outputs were unknown in cycle 1");
    for (int port = 0; port < PORTS_PER_SLICE; port++)
      if (awaited[port].size() != 0) begin
        failures++;
        $display("FAIL issue port %0d: %0d descriptors not issued", port, awaited[port].size());
      end
    if (credits != issued) begin
      failures++;
      $display("FAIL crd_return: %0d credits for %0d issues", credits, issued);
    end
    $display("%0d of %0d descriptors issued with their command word, %0d lookups answered", issued, sent, requests);
    if (failures != 0)
      $error("XPROP FAIL: %0d findings in %0d cycles after %0d cycles of reset", failures,
             cycle - last_reset_cycle, RESET_CYCLES);
    else
      $display("XPROP PASS: %0d cycles after %0d cycles of reset", cycle - last_reset_cycle, RESET_CYCLES);
    $finish;
  end

endmodule
