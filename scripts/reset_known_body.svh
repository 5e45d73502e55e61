// ----------------------------------------------------------------------------
// reset_known_body.svh : reset sequence and unknown-value watch
// ----------------------------------------------------------------------------
// Included by the top and lane benches, which give RESET_NS, CHECK_NS,
// AFTER_CYCLES, OUTPUTS, names, value, width and release_resets. Every register
// starts unknown.

  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  string first_value [OUTPUTS];
  bit    watching = 1'b0;

  function automatic string bits(logic [63:0] word, int count);
    string text = "";
    for (int b = count - 1; b >= 0; b--) begin
      text = {text, word[b] === 1'bx ? "x" : word[b] === 1'bz ? "z" : word[b] ? "1" : "0"};
    end
    return text;
  endfunction

  // Every clk edge from CHECK_NS into the reset on, sampled away from the edges
  always @(posedge clk) begin
    if (watching) begin
      #0.25;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(value[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            first_value[i]   = bits(value[i], width[i]);
          end
          unknown_count[i]++;
        end
      end
    end
  end

  initial begin
    int failed;

    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
    end

    // Resets held from time zero, at least their minimum of 40 ns
    #(CHECK_NS);
    watching = 1'b1;
    #(RESET_NS - CHECK_NS);
    release_resets();
    repeat (AFTER_CYCLES) @(posedge clk);
    #0.5;
    watching = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        failed++;
        $display("FAIL  %s unknown in %0d cycles, first at %0.2f ns as %s", names[i], unknown_count[i],
                 first_unknown[i], first_value[i]);
      end else begin
        $display("PASS  %s known from %0.1f ns to the end", names[i], CHECK_NS);
      end
    end
    if (failed != 0) begin
      $error("reset: %0d of %0d control outputs unknown", failed, OUTPUTS);
    end else begin
      $display("reset: %0d control outputs known after reset", OUTPUTS);
    end
    $finish;
  end
