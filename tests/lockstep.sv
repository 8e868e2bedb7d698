// ----------------------------------------------------------------------
// lockstep.sv    Release 1.1 beside the RTL under test, and macro gates
// ----------------------------------------------------------------------

`define DUT duitama_agc_tb.dut
`define REF u_reference

// ======================================================================
// Macro clock gate
// ======================================================================

// The gated pin must rise at a clk_core edge exactly when the macro's
// enable was high before that edge, and at no other time. The enable is
// read at the edge, before the edge's updates, as the macro reads it.
module macro_gate_check #(
  parameter string PIN = ""
) (
  input  logic clk,
  input  logic scan_en,
  input  logic active,
  input  logic pin,
  input  logic enable,
  output logic failed
);

  localparam int SHOWN = 5;

  logic   due;
  logic   judged;
  int     rises;
  longint edge_number;
  longint edges;
  longint cycles;
  longint failures;

  initial begin
    failed      = 1'b0;
    due         = 1'b0;
    judged      = 1'b0;
    rises       = 0;
    edge_number = 0;
    edges       = 0;
    cycles      = 0;
    failures    = 0;
  end

  always @(posedge clk) if ($realtime > 0.0) begin
    edge_number++;
    due    = enable === 1'b1;
    judged = active && scan_en === 1'b0 && !$isunknown(enable);
  end

  always @(posedge pin) if ($realtime > 0.0) rises++;

  // Cycles are counted where they are judged, so that a run that ends at
  // a rising edge leaves that edge out of both counts.
  always @(negedge clk) if ($realtime > 0.0 && edge_number > 0) begin
    if (judged && rises != int'(due)) begin
      failures++;
      failed = 1'b1;
      if (failures <= SHOWN)
        $display("LOCKSTEP GATE %s: %0d rising edges at clk_core edge %0d with the enable %b",
                 PIN, rises, edge_number, due);
    end
    cycles++;
    edges += rises;
    rises  = 0;
  end

  final
    $display("LOCKSTEP PIN %s %0d %0d %0d", PIN, edges, cycles, failures);

endmodule

// ======================================================================
// Lockstep comparison
// ======================================================================

module lockstep_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_ring,
  input logic        rst_ring_n,
  input logic        smp_valid,
  input logic [47:0] smp_i,
  input logic [47:0] smp_q,
  input logic [3:0]  smp_ovl,
  input logic        sts_ready,
  input logic [7:0]  ring_in,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [8:0]  scan_in,
  input logic [27:0] gain_code,
  input logic        gain_strobe,
  input logic        sts_valid,
  input logic [15:0] sts_occupancy,
  input logic [31:0] sts_rssi,
  input logic [3:0]  sts_subch,
  input logic [7:0]  ring_out,
  input logic [8:0]  scan_out
);

  localparam int SHOWN         = 20;
  localparam int TRAFFIC_EDGES = 16;

  // ----------------------------------------------------------------------
  // Release 1.1 on the same inputs
  // ----------------------------------------------------------------------

  logic [27:0] reference_gain_code;
  logic        reference_gain_strobe;
  logic        reference_sts_valid;
  logic [15:0] reference_sts_occupancy;
  logic [31:0] reference_sts_rssi;
  logic [3:0]  reference_sts_subch;
  logic [7:0]  reference_ring_out;
  logic [8:0]  reference_scan_out;

  reference_duitama_agc u_reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_ovl       (smp_ovl),
    .gain_code     (reference_gain_code),
    .gain_strobe   (reference_gain_strobe),
    .sts_valid     (reference_sts_valid),
    .sts_ready     (sts_ready),
    .sts_occupancy (reference_sts_occupancy),
    .sts_rssi      (reference_sts_rssi),
    .sts_subch     (reference_sts_subch),
    .ring_in       (ring_in),
    .ring_out      (reference_ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // ----------------------------------------------------------------------
  // Mismatch record
  // ----------------------------------------------------------------------

  longint core_edges;
  longint ring_edges;
  longint mismatches;
  longint mismatch_cycles;
  longint gate_failure_edges;
  bit     cycle_failed;
  string  domain;

  function automatic void mismatch(input string name, input string dut_value, input string reference_value);
    mismatches++;
    cycle_failed = 1'b1;
    if (mismatches <= SHOWN)
      $display("LOCKSTEP MISMATCH %s edge %0d: %s is %s, the reference has %s", domain,
               domain == "clk_core" ? core_edges : ring_edges, name, dut_value, reference_value);
  endfunction

  // ----------------------------------------------------------------------
  // Register lists and gate checks
  // ----------------------------------------------------------------------

  logic gate_check_on;

  `include "lockstep_registers.svh"

  initial begin
    core_edges         = 0;
    ring_edges         = 0;
    mismatches         = 0;
    mismatch_cycles    = 0;
    gate_failure_edges = 0;
    gate_check_on      = !$test$plusargs("lockstep_no_gates");
  end

  // ----------------------------------------------------------------------
  // Comparison, each domain between its own edges
  // ----------------------------------------------------------------------

  always @(posedge clk_core) if ($realtime > 0.0) core_edges++;
  always @(posedge clk_ring) if ($realtime > 0.0) ring_edges++;

  always @(negedge clk_core) if ($realtime > 0.0 && core_edges > 0) begin
    domain       = "clk_core";
    cycle_failed = 1'b0;
    compare_core();
    if ({gain_code, gain_strobe, sts_valid, sts_occupancy, sts_rssi, sts_subch, scan_out} !==
        {reference_gain_code, reference_gain_strobe, reference_sts_valid, reference_sts_occupancy,
         reference_sts_rssi, reference_sts_subch, reference_scan_out})
      mismatch("core outputs", $sformatf("%h %b %b %h %h %h", gain_code, gain_strobe, sts_valid,
                                         sts_occupancy, sts_rssi, sts_subch),
               $sformatf("%h %b %b %h %h %h", reference_gain_code, reference_gain_strobe,
                         reference_sts_valid, reference_sts_occupancy, reference_sts_rssi, reference_sts_subch));
    if (cycle_failed)
      mismatch_cycles++;
    if (gate_failed != '0)
      gate_failure_edges++;

    // A failing run ends early, because its first failures tell all.
    if (mismatches >= SHOWN || gate_failure_edges >= SHOWN) begin
      $display("LOCKSTEP STOP at clk_core edge %0d", core_edges);
      $finish;
    end
  end

  always @(negedge clk_ring) if ($realtime > 0.0 && ring_edges > 0) begin
    domain       = "clk_ring";
    cycle_failed = 1'b0;
    compare_ring();
    if (ring_out !== reference_ring_out)
      mismatch("ring_out", $sformatf("%h", ring_out), $sformatf("%h", reference_ring_out));
    if (cycle_failed)
      mismatch_cycles++;
  end

  // ----------------------------------------------------------------------
  // Resets and back-pressure seen by the run
  // ----------------------------------------------------------------------

  // Each domain reset is reported when it ends: the edge of its own clock
  // at which the domain first runs, whether samples arrived in the last
  // TRAFFIC_EDGES core edges before it started, whether the other domain
  // was in reset meanwhile, and the distance in core edges from that first
  // edge to the first macro access.
  longint last_sample_edge;
  longint stalled_edges;
  bit     core_in_reset;
  bit     ring_in_reset;
  longint core_reset_start;
  longint ring_reset_start;
  bit     core_traffic;
  bit     ring_traffic;
  bit     core_saw_ring;
  bit     ring_saw_core;
  longint core_release;
  longint ring_release;
  bit     core_waiting;
  bit     ring_waiting;

  initial begin
    last_sample_edge = -1000;
    stalled_edges    = 0;
    core_in_reset    = 1'b1;
    ring_in_reset    = 1'b1;
    core_waiting     = 1'b0;
    ring_waiting     = 1'b0;
    core_reset_start = 0;
    ring_reset_start = 0;
  end

  // One line for the run script: clock, first edge in reset, first edge
  // out of it, traffic, other domain in reset, distance, pins accessed
  function automatic void report_reset(input string clock, input longint start, input longint release_edge,
                                       input bit traffic, input bit other, input longint distance);
    string pins = "";
    for (int n = 0; n < MACRO_PINS; n++)
      if (macro_enables[n])
        pins = {pins, " ", PIN_NAMES[n]};
    $display("LOCKSTEP RESET %s %0d %0d %0d %0d %0d%s", clock, start, release_edge, traffic, other, distance, pins);
  endfunction

  always @(posedge clk_core) if ($realtime > 0.0) begin
    // first access after each reset
    if (core_waiting && macro_enables != '0) begin
      report_reset("clk_core", core_reset_start, core_release, core_traffic, core_saw_ring, core_edges - core_release);
      core_waiting = 1'b0;
    end
    if (ring_waiting && macro_enables != '0) begin
      report_reset("clk_ring", ring_reset_start, ring_release, ring_traffic, ring_saw_core, core_edges - ring_release);
      ring_waiting = 1'b0;
    end

    // core domain reset
    if (`DUT.rst_core === 1'b1) begin
      if (!core_in_reset) begin
        core_reset_start = core_edges;
        core_traffic     = core_edges - last_sample_edge <= TRAFFIC_EDGES;
        core_saw_ring    = ring_in_reset;
      end
      core_in_reset = 1'b1;
      core_saw_ring |= ring_in_reset;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release  = core_edges;
      core_waiting  = core_reset_start > 0;
      if (core_waiting && macro_enables != '0) begin
        report_reset("clk_core", core_reset_start, core_release, core_traffic, core_saw_ring, 0);
        core_waiting = 1'b0;
      end
    end

    if (smp_valid === 1'b1)
      last_sample_edge = core_edges;
    if (sts_valid === 1'b1 && sts_ready === 1'b0)
      stalled_edges++;
  end

  // ring domain reset, timed in core edges
  always @(posedge clk_ring) if ($realtime > 0.0) begin
    if (`DUT.rst_ring === 1'b1) begin
      if (!ring_in_reset) begin
        ring_reset_start = core_edges;
        ring_traffic     = core_edges - last_sample_edge <= TRAFFIC_EDGES;
        ring_saw_core    = core_in_reset;
      end
      ring_in_reset = 1'b1;
      ring_saw_core |= core_in_reset;
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release  = core_edges;
      ring_waiting  = ring_reset_start > 0;
    end
  end

  // ----------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------

  // The closing line lets the simulator's own verdict judge a run as
  // well as the run script.
  final begin
    int    failed_pins;
    bit    passed;
    string gates;
    gates       = gate_check_on ? "on" : "off";
    failed_pins = 0;
    for (int n = 0; n < MACRO_PINS; n++)
      failed_pins += int'(gate_failed[n] === 1'b1);
    passed = duitama_agc_tb.errors == 0 && mismatches == 0 && core_edges > 0 && ring_edges > 0 &&
             (!gate_check_on || failed_pins == 0);
    $display("LOCKSTEP STALLED %0d", stalled_edges);
    $display("LOCKSTEP SUMMARY core_bits %0d ring_bits %0d macro_bits %0d pins %0d core_edges %0d ring_edges %0d mismatches %0d mismatch_cycles %0d gates %s failed_pins %0d",
             CORE_REGISTER_BITS, RING_REGISTER_BITS, MACRO_OUTPUT_BITS, MACRO_PINS, core_edges, ring_edges,
             mismatches, mismatch_cycles, gates, failed_pins);
    $display("%0d passed, %0d failed", passed, !passed);
  end

endmodule

bind duitama_agc_tb lockstep_check u_lockstep (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .clk_ring      (clk_ring),
  .rst_ring_n    (rst_ring_n),
  .smp_valid     (smp_valid),
  .smp_i         (smp_i),
  .smp_q         (smp_q),
  .smp_ovl       (smp_ovl),
  .sts_ready     (sts_ready),
  .ring_in       (ring_in),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .scan_in       (scan_in),
  .gain_code     (gain_code),
  .gain_strobe   (gain_strobe),
  .sts_valid     (sts_valid),
  .sts_occupancy (sts_occupancy),
  .sts_rssi      (sts_rssi),
  .sts_subch     (sts_subch),
  .ring_out      (ring_out),
  .scan_out      (scan_out)
);
