// ----------------------------------------------------------------------
// scan_shift_tb.sv    Shift of a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_LENGTH and CHAIN_INVERSION, traced from the netlist under test
  `include "chains.svh"

  localparam int    CHAINS  = 9;
  localparam int    COMPARE = 256;
  localparam real   PERIOD  = 10.0;

  logic             clk = 1'b0;
  logic [8:0]       scan_in = '0;
  logic [8:0]       scan_out;

  logic [27:0]      gain_code;
  logic             gain_strobe;
  logic             sts_valid;
  logic [15:0]      sts_occupancy;
  logic [31:0]      sts_rssi;
  logic [3:0]       sts_subch;
  logic [7:0]       ring_out;

  // ----------------------------------------------------------------------
  // Block in the shift mode
  // ----------------------------------------------------------------------

  // Both clocks run from one 10 ns source and both resets stay released;
  // scan_mode takes the reset synchronizers out of the domains' resets.
  duitama_agc dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_ring      (clk),
    .rst_ring_n    (1'b1),
    .smp_valid     (1'b0),
    .smp_i         (48'd0),
    .smp_q         (48'd0),
    .smp_ovl       (4'd0),
    .gain_code     (gain_code),
    .gain_strobe   (gain_strobe),
    .sts_valid     (sts_valid),
    .sts_ready     (1'b1),
    .sts_occupancy (sts_occupancy),
    .sts_rssi      (sts_rssi),
    .sts_subch     (sts_subch),
    .ring_in       (8'h80),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Pattern and capture
  // ----------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so that a chain that is
  // one flop short or long, or joined to its neighbour, cannot match.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int               longest;
  int               cycles;
  logic             sent [CHAINS][$];
  logic             seen [CHAINS][$];
  logic [31:0]      state [CHAINS];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[c])
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    cycles = longest + COMPARE;
    foreach (state[c])
      state[c] = 32'h9e3779b9 * (c + 1);

    // Each input changes while the clock is low and each output is strobed
    // just before the rising edge, as a tester does.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        scan_in[c] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
      #(PERIOD / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++)
        seen[c].push_back(scan_out[c]);
      @(posedge clk);
      #1.0;
      @(negedge clk);
    end
    judge();
    $finish;
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  // The shift count and inversion at which a chain's output repeats its
  // input over the last COMPARE cycles or more, or -1 for none.
  function automatic int arrival(int c, output int inversion);
    for (int delay = 0; delay <= cycles - COMPARE; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          match = seen[c][cycle] === (sent[c][cycle - delay] ^ flip[0]);
        if (match) begin
          inversion = flip;
          return delay;
        end
      end
    end
    inversion = -1;
    return -1;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int inversion;
      int delay = arrival(c, inversion);
      string found = delay < 0 ? "the pattern never arrives"
                   : $sformatf("the pattern arrives after %0d shifts%s", delay, inversion ? ", inverted" : "");
      if (delay == CHAIN_LENGTH[c] && inversion == CHAIN_INVERSION[c]) begin
        $display("PASS  chain %0d: %s", c, found);
      end else begin
        $display("FAIL  chain %0d: %s, stitched %0d flops%s", c, found, CHAIN_LENGTH[c],
                 CHAIN_INVERSION[c] < 0 ? " with no traced path" : CHAIN_INVERSION[c] ? ", inverting" : "");
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0)
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
  endtask

endmodule
