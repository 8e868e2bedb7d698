// ----------------------------------------------------------------------
// scan_gates_tb.sv    Every clock gate passes the clock while shifting
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_gates_tb;

  localparam int  CHAINS = 9;
  localparam real PERIOD = 10.0;
  localparam real SETTLE = 1.0;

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

  // As in the scan shift bench, both clocks come from one 10 ns source,
  // and both resets stay released.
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
  // Gate outputs, traced from the netlist under test
  // ----------------------------------------------------------------------

  // GATES, SHIFT_CYCLES, GATE_NAMES, and gated with one bit for each gate
  `include "gates.svh"

  // ----------------------------------------------------------------------
  // Shift and sampling
  // ----------------------------------------------------------------------

  // Random data enters every chain, so that each gate's functional enable
  // takes both values while scan_en alone must hold the gate open. Each
  // output is sampled once in the high and once in the low phase.
  int          missed_high [GATES];
  int          missed_low [GATES];
  logic [31:0] state = 32'h2545f491;

  initial begin
    foreach (missed_high[g]) begin
      missed_high[g] = 0;
      missed_low[g]  = 0;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[CHAINS-1:0];

      @(posedge clk);
      #(SETTLE);
      for (int g = 0; g < GATES; g++)
        if (gated[g] !== 1'b1)
          missed_high[g]++;

      @(negedge clk);
      #(SETTLE);
      for (int g = 0; g < GATES; g++)
        if (gated[g] !== 1'b0)
          missed_low[g]++;
    end
    judge();
    $finish;
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  task automatic judge();
    int failed = 0;
    for (int g = 0; g < GATES; g++) begin
      if (missed_high[g] != 0 || missed_low[g] != 0) begin
        $display("FAIL  %s: not high in %0d and not low in %0d of %0d shift cycles",
                 GATE_NAMES[g], missed_high[g], missed_low[g], SHIFT_CYCLES);
        failed++;
      end
    end
    if (failed == 0)
      $display("PASS  clock gates: all %0d gates pass the clock in each of %0d shift cycles", GATES, SHIFT_CYCLES);
    $display("%0d passed, %0d failed", GATES - failed, failed);
    if (failed > 0)
      $error("gated clocks: %0d of %0d clock gates stop the clock in the shift mode", failed, GATES);
  endtask

endmodule
