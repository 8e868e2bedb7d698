// ----------------------------------------------------------------------
// revision_tb.sv    ID register read over the ring after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module revision_tb;

  localparam real          CORE_PERIOD = 0.889;
  localparam real          RING_PERIOD = 4.0;
  localparam real          RING_PHASE  = 1.37;
  localparam int           NODE_ID     = 1;
  localparam int           TRIES       = 4;
  localparam int           WAIT_SLOTS  = 200;

  localparam logic [7:0]   IDLE        = 8'h80;
  localparam logic [2:0]   TYPE_READ   = 3'd2;
  localparam logic [2:0]   TYPE_OK     = 3'd4;
  localparam logic [13:0]  ADDR_ID     = 14'h000;

  logic          clk_core   = 1'b0;
  logic          clk_ring   = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic [7:0]    ring_in    = IDLE;

  logic [27:0]   gain_code;
  logic          gain_strobe;
  logic          sts_valid;
  logic [15:0]   sts_occupancy;
  logic [31:0]   sts_rssi;
  logic [3:0]    sts_subch;
  logic [7:0]    ring_out;
  logic [8:0]    scan_out;

  // ----------------------------------------------------------------------
  // Block in the functional mode, without samples
  // ----------------------------------------------------------------------

  duitama_agc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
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
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // ----------------------------------------------------------------------
  // Ring driver and response collector
  // ----------------------------------------------------------------------

  logic [7:0] ring_queue [$];

  always @(negedge clk_ring)
    ring_in = ring_queue.size() > 0 ? ring_queue.pop_front() : IDLE;

  task automatic push_read(input logic [13:0] address);
    ring_queue.push_back({1'b1, TYPE_READ, 4'(NODE_ID)});
    ring_queue.push_back({1'b0, address[13:7]});
    ring_queue.push_back({1'b0, address[6:0]});
    repeat (5) ring_queue.push_back(8'h00);
  endtask

  // A response is a header with this node's number and a type other than
  // idle, and the seven payload bytes after it.
  logic [7:0] response [8];
  int         response_bytes = 0;
  int         responses      = 0;

  always @(negedge clk_ring) begin
    if (response_bytes > 0) begin
      response[response_bytes] = ring_out;
      response_bytes++;
      if (response_bytes == 8) begin
        response_bytes = 0;
        responses++;
      end
    end else if (ring_out[7] === 1'b1 && ring_out[6:4] !== 3'd0 && ring_out[3:0] === 4'(NODE_ID)) begin
      response[0]    = ring_out;
      response_bytes = 1;
    end
  end

  function automatic logic [31:0] response_data();
    return {response[3][3:0], response[4][6:0], response[5][6:0], response[6][6:0], response[7][6:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_edges(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // The ID read is repeated while the core still answers CORE_RESET.
  string       label;
  logic [31:0] expected;
  logic [31:0] value;
  logic [2:0]  kind;
  int          tries;

  initial begin
    if (!$value$plusargs("expected_id=%h", expected))
      expected = 32'h4441_4701;
    if (!$value$plusargs("label=%s", label))
      label = "id";

    ring_edges(12);
    #0.21 rst_ring_n = 1'b1;
    core_edges(5);
    #0.13 rst_core_n = 1'b1;
    core_edges(200);

    kind  = 3'd0;
    tries = 0;
    while (kind !== TYPE_OK && tries < TRIES) begin
      int seen;
      seen = responses;
      tries++;
      push_read(ADDR_ID);
      for (int slot = 0; slot < WAIT_SLOTS && responses == seen; slot++)
        ring_edges(1);
      kind  = responses == seen ? 3'd0 : response[0][6:4];
      value = response_data();
      if (kind !== TYPE_OK)
        core_edges(100);
    end

    report();
    $finish;
  end

  task automatic report();
    if (kind !== TYPE_OK) begin
      $display("FAIL  %s: no OK response to a read of ID in %0d tries (last type %0d)", label, tries, kind);
    end else begin
      $display("FIGURE %s 0x%08h", label, value);
      if (value === expected)
        $display("PASS  %s: ID reads 0x%08h", label, value);
      else
        $display("FAIL  %s: ID reads 0x%08h, expected 0x%08h", label, value, expected);
    end
    if (kind === TYPE_OK && value === expected) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("revision: ID read failed");
    end
  endtask

endmodule
