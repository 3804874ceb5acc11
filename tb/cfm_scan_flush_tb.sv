// -----------------------------------------------------------------------------
// cfm_scan_flush_tb.sv
// Scan shift through every chain of a netlist
// -----------------------------------------------------------------------------
// scan_chains.svh and scan_dut.svh are written beside the netlist copy by
// scripts/scan_flush_chains.py: the traced length and inversion of each
// chain, and the design held in shift mode.
`timescale 1ns/1ps

module cfm_scan_flush_tb;

  `include "scan_chains.svh"

  logic              shift_clock = 1'b0;
  logic              reset_n     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #0.5 shift_clock = ~shift_clock;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Zeros first flush the unknown start out of the chain. The walking one
  // that follows sits at a different clock in every chain, so that chains
  // that are swapped or merged show up as well as short or long ones.
  function automatic int flush_length(input int chain);
    return chain_length(chain) + 8 + chain;
  endfunction

  function automatic int pattern_length(input int chain);
    return flush_length(chain) + 1 + 2 * chain_length(chain) + 64;
  endfunction

  function automatic bit pattern(input int chain, input int index);
    int          length;
    logic [31:0] hash;
    length = chain_length(chain);
    if (index < flush_length(chain)) return 1'b0;
    index = index - flush_length(chain);
    if (index == 0) return 1'b1;
    index = index - 1;
    if (index < length) return 1'b0;
    index = index - length;
    if (index < length) return index[0];
    hash = (32'(index) + 32'd1) * 32'h9e37_79b1 ^ (32'(chain) + 32'd1) * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 15);
    return hash[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  int errors      [CHAINS];
  int unknowns    [CHAINS];
  int first_error [CHAINS];
  int arrival     [CHAINS];

  initial begin
    int cycles;
    int failed;
    bit expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]      = 0;
      unknowns[chain]    = 0;
      first_error[chain] = -1;
      arrival[chain]     = -1;
      if (chain_length(chain) + pattern_length(chain) > cycles) cycles = chain_length(chain) + pattern_length(chain);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - chain_length(chain);

        // walking one
        if (arrival[chain] < 0 && cycle > flush_length(chain) && scan_out[chain] === !chain_inverts(chain))
          arrival[chain] = cycle - flush_length(chain);

        if (chain_length(chain) > 0 && index >= 0 && index < pattern_length(chain)) begin
          expected = pattern(chain, index) ^ chain_inverts(chain);
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end

        scan_in[chain] = cycle < pattern_length(chain) ? pattern(chain, cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = chain_length(chain) > 0 && arrival[chain] == chain_length(chain)
             && errors[chain] == 0 && unknowns[chain] == 0;
      $display("CHAIN %0d length %0d inverts %0d walking_one %0d errors %0d first_error %0d unknown %0d %s",
               chain, chain_length(chain), chain_inverts(chain), arrival[chain], errors[chain],
               first_error[chain], unknowns[chain], pass ? "PASS" : "FAIL");
      if (!pass) failed++;
    end
    $display("FIGURE cycles %0d", cycles);
    if (failed == 0) $display("SCAN FLUSH PASS");
    else             $display("SCAN FLUSH FAIL (%0d of %0d chains)", failed, CHAINS);
    $finish;
  end

endmodule
