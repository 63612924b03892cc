// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  // Each segment fills the longest chain with some margin. The walking one and walking zero
  // are each preceded by a full segment of their background, so that their arrival at a
  // scan output measures the chain's length and inversion without using the traced figures.
  localparam int MARGIN = 16;
  localparam int SEGMENT = LONGEST + MARGIN;
  localparam int ONE_AT = SEGMENT;
  localparam int ZERO_AT = 3 * SEGMENT + 1;
  localparam int ALTERNATING_AT = 4 * SEGMENT + 2;
  localparam int RANDOM_AT = 5 * SEGMENT + 2;
  localparam int PATTERN = 6 * SEGMENT + 2;
  localparam int CYCLES = PATTERN + LONGEST + MARGIN;
  localparam real HALF_PERIOD = 5.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  bit stimulus [CHAINS][PATTERN];
  bit one_background [CHAINS];
  bit zero_background [CHAINS];
  int one_delay [CHAINS];
  int zero_delay [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic bit pattern_bit(int chain, int cycle);
    return cycle < PATTERN ? stimulus[chain][cycle] : 1'b0;
  endfunction

  // Build the stimulus of every chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ 16'((chain + 1) * 40503);
      if (lfsr == '0) begin
        lfsr = 16'h0001;
      end
      for (int cycle = 0; cycle < PATTERN; cycle++) begin
        if (cycle < ONE_AT) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle == ONE_AT) begin
          stimulus[chain][cycle] = 1'b1;
        end else if (cycle < 2 * SEGMENT + 1) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle < ZERO_AT) begin
          stimulus[chain][cycle] = 1'b1;
        end else if (cycle == ZERO_AT) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (cycle < ALTERNATING_AT) begin
          stimulus[chain][cycle] = 1'b1;
        end else if (cycle < RANDOM_AT) begin
          stimulus[chain][cycle] = cycle[0];
        end else begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      one_delay[chain] = -1;
      zero_delay[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // Shift and compare
  initial begin
    int failed;
    #1;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0.0f ns", CHAINS, LONGEST,
             CYCLES, 2.0 * HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit observed;
        observed = scan_out[chain];

        // measure the arrival of the walking one and the walking zero
        if (cycle == ONE_AT - 1) begin
          one_background[chain] = observed;
        end
        if (cycle >= ONE_AT && cycle <= 2 * SEGMENT && one_delay[chain] < 0
            && observed != one_background[chain]) begin
          one_delay[chain] = cycle - ONE_AT;
        end
        if (cycle == ZERO_AT - 1) begin
          zero_background[chain] = observed;
        end
        if (cycle >= ZERO_AT && cycle <= 4 * SEGMENT + 1 && zero_delay[chain] < 0
            && observed != zero_background[chain]) begin
          zero_delay[chain] = cycle - ZERO_AT;
        end

        // compare against the stimulus delayed by the traced length
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (observed != (pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
      if ((cycle + 1) % 2000 == 0) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      string traced;
      string measured;
      string first;
      traced = "not inverting";
      if (INVERT[chain]) begin
        traced = "inverting";
      end
      measured = "not inverting";
      if (one_background[chain]) begin
        measured = "inverting";
      end
      first = "";
      if (mismatches[chain] > 0) begin
        first = $sformatf(" (first at cycle %0d)", first_mismatch[chain]);
      end
      pass = mismatches[chain] == 0 && one_delay[chain] == LENGTH[chain]
             && zero_delay[chain] == LENGTH[chain]
             && one_background[chain] == INVERT[chain] && zero_background[chain] != INVERT[chain];
      $display("scan: chain %0d on %s: %0d flops and %s traced, walking one after %0d and walking zero after %0d cycles and %s measured, %0d bits compared, %0d mismatches%s, %s",
               chain, CLOCK[chain], LENGTH[chain], traced, one_delay[chain], zero_delay[chain],
               measured, checked[chain], mismatches[chain], first, pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
