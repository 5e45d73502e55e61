// ----------------------------------------------------------------------------
// scan_shift_body.svh : random patterns shifted through every chain
// ----------------------------------------------------------------------------
// Included by the bench that scripts/scan_chains.tcl writes for a netlist, which
// gives CHAINS, INDEX, LENGTH and INVERT and ties the other inputs.

  localparam int MARGIN = 256;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in    = '0;
  logic [CHAINS-1:0] chain_out;

  // Shift at 100 MHz
  always #5 shift_clock = ~shift_clock;

  initial begin
    int cycles;
    int errors;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    bit pattern [CHAINS][$];
    logic expected;

    // Patterns
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > cycles) begin
        cycles = LENGTH[c];
      end
    end
    cycles += MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < cycles; i++) begin
        pattern[c].push_back(1'($urandom_range(0, 1)));
      end
      compared[c]       = 0;
      mismatches[c]     = 0;
      first_mismatch[c] = -1;
    end

    // Shift and compare
    // A bit taken at edge k leaves the last flop of a chain of length L after edge
    // k + L - 1, inverted once for an odd count of inverting stages.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        chain_in[c] = pattern[c][cycle];
      end
      @(posedge shift_clock);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] - 1) begin
          expected = pattern[c][cycle - LENGTH[c] + 1] ^ INVERT[c];
          compared[c]++;
          if (chain_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
      end
    end

    // Report
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        errors++;
        $display("FAIL  scan_out[%0d]: %0d of %0d bits wrong, the first at shift %0d (chain of %0d)",
                 INDEX[c], mismatches[c], compared[c], first_mismatch[c], LENGTH[c]);
      end else begin
        $display("PASS  scan_out[%0d]: %0d bits after %0d shifts, %s",
                 INDEX[c], compared[c], LENGTH[c], INVERT[c] ? "inverted" : "not inverted");
      end
    end
    if (errors != 0) begin
      $error("scan shift: %0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("scan shift: %0d chains passed", CHAINS);
    end
    $finish;
  end
