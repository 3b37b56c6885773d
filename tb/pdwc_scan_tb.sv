// ---------------------------------------------------------------------------
// pdwc_scan_tb.sv    Scan shift through every chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module pdwc_scan_tb;

  localparam real PERIOD_NS = 10.0;

  // Chain table and DUT instance, written from the stitch report and the
  // netlist by scripts/scan_shift_bench.py
  `include "pdwc_scan_chains.svh"

  logic                  clock;
  logic [SCAN_WIDTH-1:0] scan_in_bus;
  wire  [SCAN_WIDTH-1:0] scan_out_bus;

  `include "pdwc_scan_dut.svh"

  // =========================================================================
  // Patterns
  // =========================================================================

  // Each chain gets its own window of one maximal-length sequence, 8192 bits
  // apart, so a chain that carries another chain's bits matches at no lag.
  // A window longer than the chain matches at one lag only.
  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int WINDOW = longest() + 64;
  localparam int CYCLES = WINDOW + longest() + 64;
  localparam int SPACING = 8192;

  bit   pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    bit [30:0] state;
    bit        sequence_bits [$];
    state = 31'h1;
    for (int index = 0; index < SPACING * (CHAINS - 1) + CYCLES; index++) begin
      sequence_bits.push_back(state[0]);
      state = {state[3] ^ state[0], state[30:1]};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = sequence_bits[chain * SPACING + cycle];
      end
    end
  end

  // =========================================================================
  // Shift
  // =========================================================================

  // The scan inputs change after the falling edge, and the scan outputs are
  // sampled just before the rising edge, so a bit driven in cycle N reaches
  // the output of a chain of L flops in cycle N + L.
  initial begin
    clock       = 1'b0;
    scan_in_bus = '0;
    #(PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in_bus[CHAIN_PORT[chain]] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out_bus[CHAIN_PORT[chain]];
      end
      #0.1 clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end
    check();
    $finish;
  end

  // =========================================================================
  // Check
  // =========================================================================

  // First lag at which the whole window comes out, with the given inversion
  function automatic int lag_of(int chain, bit invert);
    for (int lag = 0; lag + WINDOW <= CYCLES; lag++) begin
      int index = 0;
      while (index < WINDOW && observed[chain][lag + index] === (pattern[chain][index] ^ invert)) begin
        index++;
      end
      if (index == WINDOW) begin
        return lag;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length   = CHAIN_LENGTH[chain];
      int    measured = lag_of(chain, CHAIN_INVERTS[chain]);
      int    opposite = lag_of(chain, !CHAIN_INVERTS[chain]);
      int    unknown  = 0;
      int    first_unknown = -1;
      string verdict  = "PASS";

      // Unknown outputs once the chain holds driven bits
      for (int cycle = (measured >= 0 && measured < length) ? measured : length; cycle < CYCLES; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
          end
        end
      end

      if (measured < 0 && opposite >= 0) begin
        verdict = $sformatf("FAIL pattern inverted at length %0d", opposite);
      end else if (measured < 0) begin
        verdict = "FAIL pattern never seen";
      end else if (measured != length) begin
        verdict = $sformatf("FAIL length %0d, stitch report %0d", measured, length);
      end else if (unknown > 0) begin
        verdict = $sformatf("FAIL %0d unknown outputs from cycle %0d", unknown, first_unknown);
      end
      if (verdict != "PASS") begin
        failed++;
      end
      $display("SCAN CHAIN %0d  scan_out[%0d]  report %0d  measured %0d  inverts %0d  unknown %0d  %s",
               chain, CHAIN_PORT[chain], length, measured, CHAIN_INVERTS[chain], unknown, verdict);
    end

    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
  endtask

endmodule
