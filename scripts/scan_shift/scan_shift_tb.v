// Scan shift testbench
`timescale 1ns/10ps
module scan_shift_tb;

  `include "harness.vh"

  reg        pattern  [0:CHAINS*CYCLES-1];
  reg        observed [0:CHAINS*CYCLES-1];
  reg [31:0] lfsr     [0:CHAINS-1];
  integer    driven   [0:CHAINS-1];
  integer    sampled  [0:CHAINS-1];
  integer    flip_chain;
  integer    flip_bit;
  integer    chain;
  integer    finished;
  integer    failures;

  // Seed each chain's pattern apart
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) ^ 32'd1;
      driven[chain] = 0;
      sampled[chain] = 0;
    end
    if (!$value$plusargs("flip_chain=%d", flip_chain))
      flip_chain = -1;
    if (!$value$plusargs("flip_bit=%d", flip_bit))
      flip_bit = -1;
  end

  // Return the next pattern bit of a chain
  function shift_in(input integer position);
    reg [31:0] state;
    begin
      state = lfsr[position];
      state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      lfsr[position] = state;
      shift_in = state[0];
      if (driven[position] < CYCLES)
        pattern[position*CYCLES + driven[position]] = state[0];
      driven[position] = driven[position] + 1;
    end
  endfunction

  // Record the bit at a chain's output
  task shift_out(input integer position, input value);
    begin
      if (sampled[position] < CYCLES)
        observed[position*CYCLES + sampled[position]] = value;
      sampled[position] = sampled[position] + 1;
    end
  endtask

  // Count the bits that differ from the pattern delayed by a given number of cycles
  function integer mismatches(input integer position, input integer delay, input integer bits);
    integer bit_index;
    reg expected;
    begin
      mismatches = 0;
      for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
        expected = pattern[position*CYCLES + bit_index] ^ chain_invert(position);
        if (position == flip_chain && bit_index == flip_bit && delay == chain_latency(position))
          expected = ~expected;
        if (observed[position*CYCLES + bit_index + delay] !== expected)
          mismatches = mismatches + 1;
      end
    end
  endfunction

  // Compare every chain once the longest has shifted its pattern out
  integer bits;
  integer errors;
  integer unknown;
  integer delay;
  integer found;
  integer index;
  initial begin
    failures = 0;
    finished = 0;
    while (!finished) begin
      #(1000.0);
      finished = 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (sampled[chain] < CYCLES)
          finished = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      bits = chain_length(chain) + MARGIN;
      errors = mismatches(chain, chain_latency(chain), bits);
      unknown = 0;
      for (index = 0; index < bits; index = index + 1)
        if (observed[chain*CYCLES + chain_latency(chain) + index] === 1'bx)
          unknown = unknown + 1;
      if (errors == 0) begin
        $display("PASS scan: chain %0d shifted %0d bits through %0d registers in %0d cycles, every bit as shifted in",
                 chain_index(chain), bits, chain_length(chain), chain_latency(chain));
      end else begin
        failures = failures + 1;
        $display("FAIL scan: chain %0d, %0d of %0d bits differ (%0d unknown) after %0d cycles, the latency the netlist gives",
                 chain_index(chain), errors, bits, unknown, chain_latency(chain));
        found = -1;
        for (delay = 0; delay + bits <= CYCLES && found < 0; delay = delay + 1)
          if (mismatches(chain, delay, bits) == 0)
            found = delay;
        if (found >= 0)
          $display("FAIL scan: chain %0d shifts every bit intact in %0d cycles instead", chain_index(chain), found);
        else
          $display("FAIL scan: chain %0d passes the pattern intact at no latency", chain_index(chain));
      end
    end
    if (failures == 0 && CHAINS > 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
