// Shift clock and random bits into every scan chain, compared at each chain's output one chain length later
`timescale 1ns/1ps
module scan_chain_driver #(
  parameter int CHAINS = 8,
  parameter int HISTORY = 16384,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic        shift_clock = 1'b0;
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          active [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned unknown [CHAINS];
  int          first_error [CHAINS];
  bit          sent [CHAINS][HISTORY];
  int unsigned cycles;
  int          watchdog_cycles;
  integer      seed;
  int unsigned value;
  logic        expected;
  logic        observed;
  bit          next_bit;

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  assign clk = shift_clock;

  initial begin
    scan_in = '0;
    cycles = 0;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), value);
      length[chain] = active[chain] ? value : 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
      compared[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // Sample each output and drive the next bit half a cycle before the shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!active[chain]) begin
          continue;
        end
        if (cycle >= length[chain]) begin
          expected = sent[chain][(cycle - length[chain]) % HISTORY] ^ invert[chain];
          observed = scan_out[chain];
          compared[chain]++;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain]++;
          end else if (observed !== expected) begin
            errors[chain]++;
          end
          if (observed !== expected && first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
        next_bit = $random(seed);
        sent[chain][cycle % HISTORY] = next_bit;
        scan_in[chain] = next_bit;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain]) begin
        $display("CHAIN %0d length %0d compared %0d errors %0d unknown %0d first_error %0d",
                 chain, length[chain], compared[chain], errors[chain], unknown[chain],
                 first_error[chain]);
      end
    end
    $display("SCAN DONE at %0t", $time);
    $finish;
  end

  // Watchdog
  initial begin
    watchdog_cycles = 0;
    void'($value$plusargs("cycles=%d", watchdog_cycles));
    #((watchdog_cycles + 64) * PERIOD_NS);
    $display("SCAN TIMEOUT at %0t", $time);
    $finish;
  end

endmodule
