// Scan shift of a level's layout netlist, every chain at once
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_level.svh"

  localparam real PERIOD_NS = 10.0;

  // Clocks
  // Each clock pin gets its own phase, so that no chain leans on another clock's edge.
  for (genvar clock = 0; clock < CLOCK_COUNT; clock++) begin : g_clock
    initial begin
      clocks[clock] = 1'b0;
      #(0.25 * clock);
      forever begin
        #(PERIOD_NS / 2) clocks[clock] = ~clocks[clock];
      end
    end
  end

  // Chain checks
  logic [CHAIN_COUNT-1:0] done;
  logic [CHAIN_COUNT-1:0] passed;
  logic [CHAIN_COUNT-1:0] inverted;
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN  (chain),
      .LENGTH (CHAIN_LENGTH[chain])
    ) u_check (
      .clk            (clocks[CHAIN_CLOCK[chain]]),
      .scan_out       (scan_out[chain]),
      .scan_in        (scan_in[chain]),
      .done           (done[chain]),
      .passed         (passed[chain]),
      .inverted       (inverted[chain]),
      .mismatches     (mismatches[chain]),
      .first_mismatch (first_mismatch[chain])
    );
  end

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // Results
  initial begin
    int failed;
    $timeformat(-9, 1, " ns", 0);
    wait (&done === 1'b1);
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (passed[chain]) begin
        $display("chain %0d clock %s length %0d %s: pass", chain, CLOCK_NAME[CHAIN_CLOCK[chain]],
                 CHAIN_LENGTH[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        $display("chain %0d clock %s length %0d: FAIL, %0d bits wrong from bit %0d", chain,
                 CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain], mismatches[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d of %0d chains pass at %0t", CHAIN_COUNT - failed, CHAIN_COUNT, $time);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((2 * longest_chain() + 200) * PERIOD_NS * 1.5);
    $fatal(1, "scan shift: time-out, chains done %b", done);
  end

endmodule
