class known_check;

  int first [string];
  int cycles [string];
  int samples [string];
  bit noted [string];

  // An output that the interface does not require to be known is counted
  // and reported, but is no finding.
  function void note(string name, logic [127:0] value, int width, int cycle);
    noted[name] = 1'b1;
    sample(name, value, width, cycle);
  endfunction

  function void sample(string name, logic [127:0] value, int width, int cycle);
    int unknown_bit = -1;

    if (!samples.exists(name)) begin
      samples[name] = 0;
      cycles[name] = 0;
      first[name] = -1;
    end
    samples[name]++;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      if ($isunknown(value[bit_index]))
        unknown_bit = bit_index;
    if (unknown_bit < 0)
      return;
    if (first[name] < 0)
      first[name] = cycle;
    cycles[name]++;
    if (cycles[name] <= 3 && !noted.exists(name))
      $display("cycle %0d: %s bit %0d is %b", cycle, name, unknown_bit, value[unknown_bit]);
  endfunction

  function int report();
    int findings = 0;

    foreach (samples[name])
      if (noted.exists(name))
        $display("NOTE %s: unknown in %0d of %0d cycles, not required", name, cycles[name], samples[name]);
      else if (cycles[name] == 0)
        $display("PASS %s: known in all %0d cycles checked", name, samples[name]);
      else begin
        findings++;
        $display("FAIL %s: unknown in %0d of %0d cycles checked, first in cycle %0d", name, cycles[name],
                 samples[name], first[name]);
      end
    return findings;
  endfunction

endclass
