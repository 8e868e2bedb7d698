// ----------------------------------------------------------------------
// scan_gates_tb.sv    Clock gates in the shift and capture cycles
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_gates_tb;

  localparam int  CHAINS = 9;
  localparam int  LOADS  = 16;
  localparam real PERIOD = 10.0;
  localparam real SETTLE = 1.0;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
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
  // Block in the test mode
  // ----------------------------------------------------------------------

  // As in the scan shift bench, both clocks come from one 10 ns source,
  // and both resets stay released. scan_mode stays high throughout.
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
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Gate outputs, traced from the netlist under test
  // ----------------------------------------------------------------------

  // GATES, SHIFT_CYCLES, LOAD_ZEROS, GATE_NAMES, and gated and enabled
  // (the GCLK and ENA pins) with one bit for each gate
  `include "gates.svh"

  // ----------------------------------------------------------------------
  // Loads and capture cycles
  // ----------------------------------------------------------------------

  // Each load fills every chain and ends in one capture cycle with scan_en
  // low and scan_mode still high. The second and third loads leave every
  // flop at 0 and at 1, and the others are random, because some enables
  // are low only with two flops at opposite values (slot_over in u_dlc).
  // In the shift cycles scan_en alone must hold every gate open, and each
  // output is sampled once in the high and once in the low phase. In a
  // capture cycle a gate must pass the clock exactly when its enable was
  // high, so a test enable on scan_mode instead of scan_en fails there.
  int               missed_high [GATES];
  int               missed_low [GATES];
  int               closed [GATES];
  int               leaked [GATES];
  int               stopped [GATES];
  logic [31:0]      state = 32'h2545f491;
  logic [GATES-1:0] enable_latched;

  initial begin
    foreach (missed_high[g]) begin
      missed_high[g] = 0;
      missed_low[g]  = 0;
      closed[g]      = 0;
      leaked[g]      = 0;
      stopped[g]     = 0;
    end

    for (int load = 0; load < LOADS; load++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        shift(load, cycle);
      capture();
    end
    judge();
    $finish;
  end

  task automatic shift(input int load, input int cycle);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    for (int c = 0; c < CHAINS; c++)
      case (load)
        1:       scan_in[c] = LOAD_ZEROS[c][cycle];
        2:       scan_in[c] = ~LOAD_ZEROS[c][cycle];
        default: scan_in[c] = state[c];
      endcase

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
  endtask

  // Entered in the low phase after the last shift edge. The enables are
  // read after scan_en has settled and before the capture edge, while the
  // latches are open. An unknown enable is not judged.
  task automatic capture();
    scan_en = 1'b0;
    #(SETTLE);
    enable_latched = enabled;

    @(posedge clk);
    #(SETTLE);
    for (int g = 0; g < GATES; g++) begin
      if (enable_latched[g] === 1'b0) begin
        closed[g]++;
        if (gated[g] !== 1'b0)
          leaked[g]++;
      end else if (enable_latched[g] === 1'b1 && gated[g] !== 1'b1) begin
        stopped[g]++;
      end
    end

    @(negedge clk);
    #(SETTLE);
    scan_en = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  task automatic judge();
    int failed = 0;
    int fewest_closed = LOADS;
    bit gate_failed;
    for (int g = 0; g < GATES; g++) begin
      gate_failed   = 1'b0;
      fewest_closed = (closed[g] < fewest_closed) ? closed[g] : fewest_closed;
      if (missed_high[g] != 0 || missed_low[g] != 0) begin
        $display("FAIL  %s: not high in %0d and not low in %0d of %0d shift cycles",
                 GATE_NAMES[g], missed_high[g], missed_low[g], LOADS * SHIFT_CYCLES);
        gate_failed = 1'b1;
      end
      if (leaked[g] != 0) begin
        $display("FAIL  %s: passed the clock in %0d of %0d capture cycles with its enable low",
                 GATE_NAMES[g], leaked[g], closed[g]);
        gate_failed = 1'b1;
      end
      if (stopped[g] != 0) begin
        $display("FAIL  %s: stopped the clock in %0d capture cycles with its enable high",
                 GATE_NAMES[g], stopped[g]);
        gate_failed = 1'b1;
      end
      if (closed[g] == 0) begin
        $display("FAIL  %s: enable never low in %0d capture cycles, so its test enable is not judged",
                 GATE_NAMES[g], LOADS);
        gate_failed = 1'b1;
      end
      failed += int'(gate_failed);
    end
    $display("FIGURE capture_cycles %0d", LOADS);
    $display("FIGURE fewest_closed_captures %0d", fewest_closed);
    if (failed == 0) begin
      $display("PASS  clock gates: all %0d gates pass the clock in each of %0d shift cycles",
               GATES, LOADS * SHIFT_CYCLES);
      $display("PASS  clock gates: all %0d gates stop the clock in capture with the enable low", GATES);
    end
    $display("%0d passed, %0d failed", GATES - failed, failed);
    if (failed > 0)
      $error("gated clocks: %0d of %0d clock gates fail in the shift or capture cycles", failed, GATES);
  endtask

endmodule
