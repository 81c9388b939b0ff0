`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MIN_WINDOW = 64;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  scan_shift_core core (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase
  always #5 begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  int expected [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;

  // one maximal-length sequence per chain, from different seeds, so that swapped or merged chains show
  function automatic bit [30:0] prbs31_step(bit [30:0] lfsr);
    return {lfsr[29:0], lfsr[30] ^ lfsr[27]};
  endfunction

  // a delay matches when every output from that cycle on is the input that many cycles earlier,
  // straight or inverted; the first delay that matches over at least MIN_WINDOW cycles is the length
  function automatic void measure(int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate <= cycles - MIN_WINDOW; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit aligned = 1'b1;
        for (int cycle = candidate; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - candidate] ^ polarity[0])) begin
            aligned = 1'b0;
            break;
          end
        end
        if (aligned) begin
          delay = candidate;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  initial begin
    int longest = 0;
    int margin = 256;
    int failures = 0;
    bit [30:0] lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN TB ERROR no expected length for chain %0d", chain);
        $finish(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'd1;
    end
    void'($value$plusargs("margin=%d", margin));
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
      $finish(1);
    end

    // shift: sample each output ahead of the next edge, then drive the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = prbs31_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      bit parity_expected;
      bit chain_pass;
      parity_expected = expected[chain][0];
      measure(chain, delay, inverted);
      chain_pass = delay == expected[chain] && inverted == parity_expected;
      if (!chain_pass) failures++;
      if (delay < 0) begin
        $display("SCAN TB chain %0d expected %0d measured none (no delay matches over %0d cycles) %s",
                 chain, expected[chain], cycles, chain_pass ? "PASS" : "FAIL");
      end else begin
        $display("SCAN TB chain %0d expected %0d measured %0d %s, expected %s, checked over %0d bits %s",
                 chain, expected[chain], delay, inverted ? "inverted" : "straight",
                 parity_expected ? "inverted" : "straight", cycles - delay, chain_pass ? "PASS" : "FAIL");
      end
    end
    $display("SCAN TB DONE cycles %0d failures %0d", cycles, failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN TB ERROR watchdog expired");
    $finish(1);
  end

endmodule
