// =====================================================================
// scan_shift_tb.sv
// Pseudo-random flush through every scan chain
// =====================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_expect.svh"

  logic                  clk = 1'b0;
  logic                  scan_enable = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [NOISE_BITS-1:0] noise = '0;

  scan_harness u_harness (
    .clk         (clk),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .noise       (noise)
  );

  bit          sent     [CHAINS][CYCLES];
  bit          received [CHAINS][CYCLES];
  int unsigned state    [CHAINS];

  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // For a failing chain, the delay and polarity at which the sequence
  // does come out, over at least 64 bits
  function automatic int find_delay(int chain, output int inverted);
    for (int delay = 1; delay <= CYCLES - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agreeing = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (received[chain][cycle] != (sent[chain][cycle - delay] ^ bit'(polarity))) begin
            break;
          end
          agreeing++;
        end
        if (agreeing == CYCLES - delay) begin
          inverted = polarity;
          return delay;
        end
      end
    end
    inverted = -1;
    return -1;
  endfunction

  initial begin
    int compared [CHAINS];
    int mismatches [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) | 1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("SHIFT %0d chains, %0d cycles of 10 ns", CHAINS, CYCLES);

    // Shift with the functional inputs toggling at random
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] != (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      for (int word = 0; word < NOISE_BITS; word += 32) begin
        noise[word +: 32] = $urandom;
      end

      #1 clk = 1'b1;
      #5 clk = 1'b0;
      #4;
    end

    // Result by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      int inverted = -1;
      if (mismatches[chain] != 0) begin
        found = find_delay(chain, inverted);
      end
      $display("SHIFT chain %0d compared %0d mismatches %0d found %0d inverted %0d",
               chain, compared[chain], mismatches[chain], found, inverted);
    end
    $finish;
  end

endmodule
