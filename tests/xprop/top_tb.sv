`timescale 1ns/10ps
module top_xprop_tb;

  import dsb_pkg::*;

  localparam int RESET_CYCLES = 5;               // the power-up minimum
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int READY_EARLIEST = 133;           // after the last cycle of reset
  localparam int READY_LATEST = 140;

  // CLOCK, RESET AND PINS
  logic clk = 1'b0;
  logic rst_n;
  logic [TOKEN_PORTS-1:0] tok_valid;
  logic [TOKEN_PORTS-1:0] tok_ready;
  logic [TOKEN_PORTS*TOKEN_BITS-1:0] tok_data;
  logic cmd_valid;
  logic cmd_ready;
  logic [COMMAND_BITS-1:0] cmd_data;
  logic [QUEUES-1:0] cmd_full;
  logic [ISSUE_PORTS-1:0] iss_valid;
  logic [ISSUE_PORTS*COMMAND_BITS-1:0] iss_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  dsb_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tok_valid (tok_valid),
    .tok_ready (tok_ready),
    .tok_data  (tok_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .cmd_full  (cmd_full),
    .iss_valid (iss_valid),
    .iss_data  (iss_data),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // STIMULUS
  logic [COMMAND_BITS-1:0] commands [$];
  logic [TOKEN_BITS-1:0] tokens [TOKEN_PORTS][$];
  logic [COMMAND_BITS-1:0] awaited [ISSUE_PORTS][$];
  int sent;

  function automatic logic [REFERENCE_BITS-1:0] reference(int tile, logic [REGIONS-1:0] mask, bit parity);
    return {parity, mask, 14'(tile)};
  endfunction

  function automatic void descriptor(int queue, logic [REFERENCE_BITS-1:0] reference0,
                                     logic [REFERENCE_BITS-1:0] reference1, logic [REFERENCE_BITS-1:0] reference2);
    logic [COMMAND_BITS-1:0] word;
    word = '0;
    word[QUEUE_LSB +: QUEUE_BITS] = queue;
    word[REFERENCE_LSB +: 3*REFERENCE_BITS] = {reference2, reference1, reference0};
    word[PAYLOAD_BITS-1:0] = 53'h1_2345_6789_0000 + sent;
    sent++;
    commands.push_back(word);
    awaited[queue / QUEUES_PER_PORT].push_back(word);
  endfunction

  function automatic void token(int port, int tile, int region, bit parity);
    logic [TOKEN_BITS-1:0] word;
    word = '0;
    word[TILE_BITS-1:0] = tile;
    word[TILE_BITS +: REGION_BITS] = region;
    word[TILE_BITS + REGION_BITS] = parity;
    tokens[port].push_back(word);
  endfunction

  // CYCLE
  // Cycle k runs from rising edge k to k+1. At its falling edge the outputs
  // of cycle k are checked, and then the inputs of cycle k are set.
  known_check known = new();
  int cycle = 0;
  int last_reset_cycle = RESET_CYCLES - 1;
  int ready_cycle = -1;
  int issued = 0;
  int failures = 0;
  bit start_unknown;

  always @(negedge clk) begin
    cycle++;

    // The run must start unknown, or the check below proves nothing.
    if (cycle == 1)
      start_unknown = $isunknown({iss_valid, cmd_full});

    if (cycle > last_reset_cycle) begin
      known.sample("tok_ready", tok_ready, TOKEN_PORTS, cycle);
      known.sample("cmd_ready", cmd_ready, 1, cycle);
      known.sample("cmd_full", cmd_full, QUEUES, cycle);
      known.sample("iss_valid", iss_valid, ISSUE_PORTS, cycle);
      known.note("scan_out", scan_out, SCAN_CHAINS, cycle);
      for (int port = 0; port < ISSUE_PORTS; port++)
        known.note($sformatf("iss_data[%0d]", port), iss_data[port*COMMAND_BITS +: COMMAND_BITS], COMMAND_BITS, cycle);

      if (ready_cycle < 0 && (tok_ready !== '0 || cmd_ready !== 1'b0) && !$isunknown({tok_ready, cmd_ready})) begin
        ready_cycle = cycle;
        if (tok_ready !== '1 || cmd_ready !== 1'b1) begin
          failures++;
          $display("FAIL ready: tok_ready %h and cmd_ready %b do not rise together in cycle %0d", tok_ready,
                   cmd_ready, cycle);
        end
      end
    end

    // ISSUES
    for (int port = 0; port < ISSUE_PORTS; port++)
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
          awaited[port].delete(found);
          issued++;
        end
      end

    // DRIVERS
    if (cycle <= last_reset_cycle)
      rst_n = 1'b0;
    else
      rst_n = 1'b1;

    // Valid was only raised against a ready already seen, so it transferred.
    if (cmd_valid === 1'b1)
      void'(commands.pop_front());
    for (int port = 0; port < TOKEN_PORTS; port++)
      if (tok_valid[port] === 1'b1)
        void'(tokens[port].pop_front());
  end

  always @(negedge clk) begin
    #1;
    cmd_valid = commands.size() > 0 && cmd_ready === 1'b1 && rst_n === 1'b1;
    cmd_data = commands.size() > 0 ? commands[0] : '0;
    for (int port = 0; port < TOKEN_PORTS; port++) begin
      tok_valid[port] = tokens[port].size() > 0 && tok_ready[port] === 1'b1 && rst_n === 1'b1;
      tok_data[port*TOKEN_BITS +: TOKEN_BITS] = tokens[port].size() > 0 ? tokens[port][0] : '0;
    end
  end

  // RUN
  initial begin
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    tok_valid = '0;
    tok_data = '0;

    wait (cycle == last_reset_cycle + IDLE_CYCLES);

    // Descriptors with no reference, one per slice, issue from the window.
    descriptor(0, '0, '0, '0);
    descriptor(9, '0, '0, '0);
    descriptor(18, '0, '0, '0);
    descriptor(27, '0, '0, '0);
    // One waits for a token of parity 1, one is satisfied by its lookup.
    descriptor(13, reference(14'h0123, 8'h04, 1'b1), '0, '0);
    descriptor(22, '0, reference(14'h2345, 8'h81, 1'b0), '0);
    token(3, 14'h0123, 2, 1'b1);
    for (int port = 0; port < TOKEN_PORTS; port++)
      token(port, 14'h1000 + 37 * port, port % REGIONS, 1'b1);

    wait (cycle == last_reset_cycle + IDLE_CYCLES + TRAFFIC_CYCLES);

    // VERDICT
    failures += known.report();
    if (!start_unknown) begin
      failures++;
      $display("FAIL start: iss_valid and cmd_full were known in cycle 1, before reset had taken effect");
    end
    else
      $display("PASS start: iss_valid and cmd_full were unknown in cycle 1");
    if (ready_cycle < 0) begin
      failures++;
      $display("FAIL ready: tok_ready and cmd_ready never rose");
    end
    else if (ready_cycle - last_reset_cycle < READY_EARLIEST || ready_cycle - last_reset_cycle > READY_LATEST) begin
      failures++;
      $display("FAIL ready: rose in cycle t+%0d after the last reset cycle t, expected t+%0d to t+%0d",
               ready_cycle - last_reset_cycle, READY_EARLIEST, READY_LATEST);
    end
    else
      $display("PASS ready: tok_ready and cmd_ready rose in cycle t+%0d", ready_cycle - last_reset_cycle);
    for (int port = 0; port < ISSUE_PORTS; port++)
      if (awaited[port].size() != 0) begin
        failures++;
        $display("FAIL issue port %0d: %0d descriptors not issued", port, awaited[port].size());
      end
    if (commands.size() != 0) begin
      failures++;
      $display("FAIL command link: %0d words not taken", commands.size());
    end
    $display("%0d of %0d descriptors issued with their command word", issued, sent);
    if (failures != 0)
      $error("XPROP FAIL: %0d findings in %0d cycles after %0d cycles of reset", failures,
             cycle - last_reset_cycle, RESET_CYCLES);
    else
      $display("XPROP PASS: %0d cycles after %0d cycles of reset", cycle - last_reset_cycle, RESET_CYCLES);
    $finish;
  end

endmodule
