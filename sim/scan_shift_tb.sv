`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;

  logic scan_clk = 1'b0;

  // DESIGN, CHAINS AND RESET PINS
  `include "scan_chains.svh"

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < CHAINS; c++) if (CHAIN_LENGTH[c] > length) length = CHAIN_LENGTH[c];
    return length;
  endfunction

  localparam int LONGEST = longest();
  localparam int ZEROS_END = LONGEST + 2;
  localparam int ONES_END = 2 * ZEROS_END;
  localparam int SECOND_ZEROS_END = 3 * ZEROS_END;
  localparam int STEPS = SECOND_ZEROS_END + 3 * LONGEST;

  // PATTERNS
  // Zeros, ones and zeros again, each long enough to fill every chain, then
  // a scrambled stream that differs between chains.
  function automatic bit pattern(int chain, int step);
    int unsigned mixed;
    if (step < ZEROS_END) return 1'b0;
    if (step < ONES_END) return 1'b1;
    if (step < SECOND_ZEROS_END) return 1'b0;
    mixed = (step * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA77);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed[17];
  endfunction

  always #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // RESET WATCH
  // Every reset pin must stay high from the first edge on. The first name
  // of the list is the highest bit of reset_pins.
  int  reset_events = 0;
  bit  watching = 1'b0;

  always @(reset_pins) begin
    if (watching && reset_pins !== '1) begin
      for (int i = 0; i < RESET_PINS; i++) begin
        if (reset_pins[i] !== 1'b1 && reset_events < 10)
          $error("scan: reset pin net %s is %b at %0t during shift", RESET_NAME[RESET_PINS - 1 - i], reset_pins[i], $time);
      end
      reset_events++;
    end
  end

  // SHIFT
  // Inputs change at the falling edge and outputs are read just before it,
  // so the bit driven at step n leaves the chain at step n + length.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_bad [CHAINS];

  initial begin
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      compared[c] = 0;
      first_bad[c] = -1;
    end
    @(posedge scan_clk);
    watching = 1'b1;
    if (reset_pins !== '1) begin
      $error("scan: a reset pin is not high at the first edge");
      reset_events++;
    end

    for (int step = 0; step < STEPS; step++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int length = CHAIN_LENGTH[c];
        automatic int bit_index = CHAIN_BIT[c];
        if (step >= length) begin
          logic expected;
          expected = pattern(c, step - length) ^ CHAIN_INVERTED[c];
          compared[c]++;
          if (scan_out[bit_index] !== expected) begin
            if (mismatches[c] < 5)
              $error("scan: chain %0d step %0d: scan_out %b, expected %b", bit_index, step, scan_out[bit_index], expected);
            if (first_bad[c] < 0) first_bad[c] = step;
            mismatches[c]++;
          end
        end
        scan_in[bit_index] = pattern(c, step);
      end
    end

    // RESULT
    begin
      automatic int total_mismatches = 0;
      automatic int total_compared = 0;
      automatic int total_length = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("SCAN CHAIN %0d length %0d compared %0d mismatches %0d first %0d",
                 CHAIN_BIT[c], CHAIN_LENGTH[c], compared[c], mismatches[c], first_bad[c]);
        total_mismatches += mismatches[c];
        total_compared += compared[c];
        total_length += CHAIN_LENGTH[c];
      end
      $display("SCAN RESULT chains %0d positions %0d steps %0d compared %0d mismatches %0d resets %0d",
               CHAINS, total_length, STEPS, total_compared, total_mismatches, reset_events);
    end
    $finish;
  end

endmodule
