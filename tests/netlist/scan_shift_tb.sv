// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "fru_ports.svh"
  `include "chains.svh"

  localparam int MARGIN = 64;
  localparam int ALTERNATING = 128;
  localparam int PROBE_EVERY = 97;
  localparam int PROBE_LAST = 16;
  localparam int MAX_REPORTED = 10;

  int    longest;
  int    total;
  int    edges = 0;
  int    errors = 0;
  int    seed = 1;
  int    probes = 0;
  int    probe_errors [NUM_CHAINS];
  bit    stream [NUM_CHAINS][];
  logic  observed [NUM_CHAINS][];

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR after edge %0d: %s", edges, message);
    end
  endfunction

  // Shift clocks: clk and s_axi_aclk at 10 ns in one phase, tck free
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #5.0;
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #5.0;
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  initial begin
    tap_tck = 1'b0;
    #13.7;
    forever begin
      tap_tck = 1'b1;
      #20.0;
      tap_tck = 1'b0;
      #20.0;
    end
  end

  // Compare every listed element with the bit that entered its chain as many edges ago as it has flops up to it
  task automatic probe_chains(input int edge_number);
    int chain;
    int age;
    logic expected;
    probes++;
    for (int element = 0; element < NUM_ELEMENTS; element++) begin
      chain = ELEMENT_CHAIN[element];
      age = edge_number - ELEMENT_DEPTH[element] + 1;
      if (age < 0) begin
        continue;
      end
      expected = stream[chain][age] ^ ELEMENT_DEPTH[element][0];
      if (element_value[element] !== expected) begin
        probe_errors[chain]++;
        if (probe_errors[chain] <= MAX_REPORTED) begin
          error($sformatf("chain %0d position %0d (%s) holds %b, expected %b", chain,
                          ELEMENT_POSITION[element], ELEMENT_NAME[element], element_value[element], expected));
        end
      end
    end
  endtask

  // Smallest delay and inversion under which scan_out repeats scan_in, or -1
  function automatic int measure(input int chain, output bit inverted);
    for (int delay = 1; delay <= longest + MARGIN; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit same = 1'b1;
        for (int t = delay; t <= total && same; t++) begin
          same = observed[chain][t] === (stream[chain][t - delay] ^ flip[0]);
        end
        if (same) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int measured;
    bit inverted;
    int first_x;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Pattern for each chain: alternating bits, then random ones
    longest = 0;
    foreach (LISTED_FLOPS[chain]) begin
      longest = LISTED_FLOPS[chain] > longest ? LISTED_FLOPS[chain] : longest;
    end
    total = 2 * (longest + MARGIN);
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      stream[chain] = new[total];
      observed[chain] = new[total + 1];
      probe_errors[chain] = 0;
      for (int t = 0; t < total; t++) begin
        stream[chain][t] = t < ALTERNATING ? 1'((t + chain) % 2) : 1'($urandom());
      end
    end
    $display("%0d chains, longest listed %0d flops, shifting %0d bits into each (seed %0d)", NUM_CHAINS, longest,
             total, seed);

    // Shift mode from the start; registers begin unknown and the TAP stays in reset
    idle_inputs();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    foreach (scan_in[chain]) begin
      scan_in[chain] = stream[chain][0];
    end
    #1.0;
    foreach (observed[chain]) begin
      observed[chain][0] = scan_out[chain];
    end

    // Shift, taking scan_out and driving scan_in in the low phase, once the lockup latches have opened
    for (int t = 0; t < total; t++) begin
      @(posedge clk);
      edges = t + 1;
      @(negedge clk);
      #1.0;
      foreach (observed[chain]) begin
        observed[chain][t + 1] = scan_out[chain];
      end
      if (t % PROBE_EVERY == PROBE_EVERY - 1 || t >= total - PROBE_LAST) begin
        probe_chains(t);
      end
      if (t + 1 < total) begin
        foreach (scan_in[chain]) begin
          scan_in[chain] = stream[chain][t + 1];
        end
      end
      if ((t + 1) % 1000 == 0) begin
        $display("%0d shift cycles, scan_out %b", t + 1, scan_out);
      end
    end
    $display("%0d shift cycles done, every listed element compared %0d times", total, probes);

    // Measure each chain from its scan_out and compare with the list
    $display("chain  listed  measured  inverts listed  inverts measured  element mismatches");
    for (int chain = 0; chain < NUM_CHAINS; chain++) begin
      measured = measure(chain, inverted);
      $display("%5d  %6d  %8d  %14d  %16d  %19d", chain, LISTED_FLOPS[chain], measured, LISTED_FLOPS[chain] % 2,
               inverted, probe_errors[chain]);
      if (measured < 0) begin
        first_x = -1;
        for (int t = LISTED_FLOPS[chain]; t <= total && first_x < 0; t++) begin
          if ($isunknown(observed[chain][t])) begin
            first_x = t;
          end
        end
        error($sformatf("scan_out[%0d] gives the pattern back after no delay%s", chain,
                        first_x < 0 ? "" : $sformatf(", and is unknown after edge %0d", first_x)));
      end else if (measured != LISTED_FLOPS[chain] || inverted != LISTED_FLOPS[chain] % 2) begin
        error($sformatf("scan_out[%0d] gives the pattern back after %0d cycles%s, the list has %0d flops", chain,
                        measured, inverted ? " inverted" : "", LISTED_FLOPS[chain]));
      end
    end

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL (%0d errors)", errors);
    $fatal(1, "scan_shift failed");
  end

endmodule
