// Scan shift driver and checker

module scan_shift_driver #(
  parameter int CHAINS = 5
) (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic scan_en,
  output logic test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time HALF_PERIOD = 20ns;
  localparam int WINDOW = 64;

  int expected [CHAINS];
  int measured [CHAINS];
  int longest;
  int cycles;
  int seed;
  int errors;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  // run both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_in = '0;
    errors = 0;

    // read the expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no expected length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (expected[chain] < 1) begin
        $fatal(1, "chain %0d: expected length %0d is not positive", chain, expected[chain]);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Reset before the first clock edge, so that a chain ending on a flop
    // without reset shows an unknown scan_out, as it would after a functional reset.
    #(HALF_PERIOD / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $error("chain %0d: scan_out is %b after reset, not 0", chain, scan_out[chain]);
        errors++;
      end
    end
    $display("scan_out after reset: %b", scan_out);

    @(negedge clk);

    // shift a random pattern twice the longest chain through every chain
    cycles = 2 * longest + WINDOW;
    stimulus = new[cycles];
    response = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[cycle][chain] = $urandom_range(1);
      end
    end
    $display("shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
      @(negedge clk);
      if (cycle % 500 == 499) begin
        $display("  %0d cycles shifted", cycle + 1);
      end
    end

    // find the delay at which each pattern comes out whole, and compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int delay = 0; delay <= cycles - WINDOW && measured[chain] < 0; delay++) begin
        automatic bit whole = 1'b1;
        for (int cycle = delay; cycle < cycles && whole; cycle++) begin
          whole = response[cycle][chain] === stimulus[cycle - delay][chain];
        end
        if (whole) begin
          measured[chain] = delay;
        end
      end
      if (measured[chain] == expected[chain]) begin
        $display("chain %0d: length %0d as expected, %0d bits out intact", chain, measured[chain],
                 cycles - measured[chain]);
      end else if (measured[chain] < 0) begin
        $error("chain %0d: the pattern never comes out whole (expected length %0d)", chain, expected[chain]);
        errors++;
      end else begin
        $error("chain %0d: length %0d, expected %0d", chain, measured[chain], expected[chain]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
