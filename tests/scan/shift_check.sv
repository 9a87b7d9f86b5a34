module shift_check #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{1},
  parameter bit INVERT [CHAINS] = '{1'b0},
  parameter int COMPARED = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int known_at [CHAINS];
  int matched [CHAINS];
  int first_miss [CHAINS];
  logic first_miss_value [CHAINS];
  int failures;

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state [CHAINS];

    longest = 0;
    foreach (LENGTH[chain])
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + COMPARED;

    // PATTERNS
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][7]);
      end
      known_at[chain] = -1;
      matched[chain] = 0;
      first_miss[chain] = -1;
    end

    // SHIFT
    // Outputs are sampled on the falling edge, after rising edge `cycle`,
    // where a chain of length L shows the bit shifted in before edge
    // cycle - L + 1.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        if (known_at[chain] < 0 && !$isunknown(value))
          known_at[chain] = cycle;
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + COMPARED) begin
          if (value === (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain]))
            matched[chain]++;
          else if (first_miss[chain] < 0) begin
            first_miss[chain] = cycle;
            first_miss_value[chain] = value;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known_at[chain] < 0) begin
        failures++;
        $display("FAIL chain %0d: scan_out[%0d] never known in %0d cycles, expected from cycle %0d", chain, chain,
                 cycles, LENGTH[chain]);
      end
      else if (known_at[chain] != LENGTH[chain]) begin
        failures++;
        $display("FAIL chain %0d: scan_out[%0d] known from cycle %0d, expected from cycle %0d", chain, chain,
                 known_at[chain], LENGTH[chain]);
      end
      if (matched[chain] != COMPARED) begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits as shifted in, first miss at cycle %0d (%b)", chain,
                 matched[chain], COMPARED, first_miss[chain], first_miss_value[chain]);
      end
      if (known_at[chain] == LENGTH[chain] && matched[chain] == COMPARED)
        $display("PASS chain %0d: %0d flip-flops, %0s, %0d bits as shifted in", chain, LENGTH[chain],
                 INVERT[chain] ? "inverted" : "not inverted", COMPARED);
    end
    if (failures != 0)
      $error("SHIFT FAIL: %0d findings on %0d chains", failures, CHAINS);
    else
      $display("SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
