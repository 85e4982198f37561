// =====================================================================
// scan_tb.sv
// Scan shift through every chain of a netlist
// =====================================================================

`timescale 1ns / 1ps

module scan_tb;

  import scan_chains_pkg::*;

  localparam realtime PERIOD = 5.0;
  localparam int      EXTRA  = 64;
  localparam int      BITS   = MAX_LENGTH + EXTRA;
  localparam int      CYCLES = BITS + MAX_LENGTH;

  logic              shift_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_harness u_harness (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2) shift_clk = ~shift_clk;
  end

  // ===================================================================
  // Pattern and shift
  // ===================================================================

  bit pattern   [CHAINS][BITS];
  int first_known [CHAINS];
  int checked   [CHAINS];
  int unknown   [CHAINS];
  int wrong     [CHAINS];
  int first_bad [CHAINS];

  initial begin
    int chain_errors;
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < BITS; index++) begin
        pattern[chain][index] = 1'($urandom_range(0, 1));
      end
      first_known[chain] = -1;
      first_bad[chain]   = -1;
      checked[chain]     = 0;
      unknown[chain]     = 0;
      wrong[chain]       = 0;
    end

    scan_en   = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // After rising edge number cycle, a chain of length L shows the bit
    // that entered it at edge cycle - L + 1. The flops start unknown, so
    // the first known bit at scan_out also measures the length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int  index;
        bit  expected;
        index = cycle - LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (index >= 0 && index < BITS) begin
          expected = pattern[chain][index] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) begin
            first_bad[chain] = index;
          end
        end
        scan_in[chain] = (cycle + 1 < BITS) ? pattern[chain][cycle + 1] : 1'b0;
      end
    end

    // =================================================================
    // Verdict
    // =================================================================

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = first_known[chain] + 1;
      chain_errors = unknown[chain] + wrong[chain] + ((measured != LENGTH[chain]) ? 1 : 0);
      $display("scan: chain %0d length %0d measured %0d %s, %0d bits checked, %0d unknown, %0d wrong%s",
               chain, LENGTH[chain], measured, INVERTED[chain] ? "inverted" : "true",
               checked[chain], unknown[chain], wrong[chain],
               (first_bad[chain] >= 0) ? $sformatf(", first bad bit %0d", first_bad[chain]) : "");
      if (chain_errors != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains shifted %0d bits each", CHAINS, BITS);
    end
    $finish;
  end

endmodule
