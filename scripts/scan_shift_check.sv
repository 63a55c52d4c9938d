// Scan shift check, shared by the lane's and the top's benches
// Drives a pseudo-random pattern into every chain and compares what leaves each one with
// what went in, length cycles earlier. Chain lengths come as plusargs +chainN=LENGTH.
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int EXTRA_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  int cycles;
  int failures;
  int checked [CHAINS];
  int ones [CHAINS];
  bit sent [CHAINS][$];
  logic [15:0] lfsr [CHAINS];

  initial scan_in = '0;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      cycles = lengths[chain] + EXTRA_BITS > cycles ? lengths[chain] + EXTRA_BITS : cycles;
      lfsr[chain] = 16'hace1 + 16'(chain * 977);
      checked[chain] = 0;
      ones[chain] = 0;
    end
    failures = 0;

    // Each bit is applied at the falling edge and shifted at the next rising
    // one. A bit sent in cycle c leaves the chain in cycle c + length,
    // complemented when the length is odd, because every SDFH stage inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          automatic bit expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          checked[chain]++;
          ones[chain] += expected;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d ones", chain, lengths[chain], checked[chain], ones[chain]);
      if (checked[chain] < EXTRA_BITS || ones[chain] == 0 || ones[chain] == checked[chain]) begin
        failures++;
      end
    end
    if (failures) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
