// ----------------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after every reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real          CORE_PERIOD  = 0.889;
  localparam real          RING_PERIOD  = 4.0;
  localparam real          RING_PHASE   = 1.37;
  localparam int           ACT_EDGES    = 3;
  localparam int           NODE_ID      = 1;

  localparam logic [7:0]   IDLE         = 8'h80;
  localparam logic [2:0]   TYPE_WRITE   = 3'd1;
  localparam logic [2:0]   TYPE_READ    = 3'd2;
  localparam logic [13:0]  ADDR_ID      = 14'h000;
  localparam logic [13:0]  ADDR_CTRL    = 14'h001;
  localparam logic [13:0]  ADDR_STATUS  = 14'h002;
  localparam logic [13:0]  ADDR_GAIN    = 14'h009;

  logic          clk_core   = 1'b0;
  logic          clk_ring   = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          smp_valid  = 1'b0;
  logic [47:0]   smp_i      = '0;
  logic [47:0]   smp_q      = '0;
  logic [3:0]    smp_ovl    = '0;
  logic          sts_ready  = 1'b1;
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
  // Block in the functional mode
  // ----------------------------------------------------------------------

  duitama_agc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_ovl       (smp_ovl),
    .gain_code     (gain_code),
    .gain_strobe   (gain_strobe),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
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
  // Sample traffic
  // ----------------------------------------------------------------------

  // Known values in every cycle from time zero, valid in about half of
  // them, with a rare overload and a ready that drops now and then
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk_core) begin
    logic [31:0] draw;
    draw = next_random();
    smp_valid = draw[0];
    smp_ovl   = draw[8:4] == 5'd0 ? draw[12:9] : 4'd0;
    sts_ready = draw[15:13] != 3'd0;
    for (int chain = 0; chain < 4; chain++) begin
      smp_i[12*chain+:12] = 12'(next_random() >> 7);
      smp_q[12*chain+:12] = 12'(next_random() >> 7);
    end
  end

  // ----------------------------------------------------------------------
  // Ring traffic
  // ----------------------------------------------------------------------

  logic [7:0] ring_queue [$];

  always @(negedge clk_ring)
    ring_in = ring_queue.size() > 0 ? ring_queue.pop_front() : IDLE;

  task automatic push_packet(input logic [2:0] kind, input logic [3:0] node,
                             input logic [13:0] address, input logic [31:0] data);
    ring_queue.push_back({1'b1, kind, node});
    ring_queue.push_back({1'b0, address[13:7]});
    ring_queue.push_back({1'b0, address[6:0]});
    ring_queue.push_back({4'b0000, data[31:28]});
    ring_queue.push_back({1'b0, data[27:21]});
    ring_queue.push_back({1'b0, data[20:14]});
    ring_queue.push_back({1'b0, data[13:7]});
    ring_queue.push_back({1'b0, data[6:0]});
  endtask

  task automatic ring_traffic();
    push_packet(TYPE_READ,  4'(NODE_ID), ADDR_ID,     32'd0);
    push_packet(TYPE_WRITE, 4'd7,        ADDR_CTRL,   32'h0000_00ff);
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_STATUS, 32'h0000_0003);
    push_packet(TYPE_READ,  4'(NODE_ID), ADDR_GAIN,   32'd0);
  endtask

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // A domain's outputs are judged from the third edge of its first reset
  // on, through every later reset of either domain.
  bit          core_judged = 1'b0;
  bit          ring_judged = 1'b0;
  string       phase = "first reset";

  string       names [7] = '{"gain_code", "gain_strobe", "sts_valid", "sts_subch",
                             "sts_occupancy", "sts_rssi while sts_valid", "ring_out"};
  int          unknown [7];
  int          checked [7];
  string       first [7];

  function automatic void judge(int index, bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first[index] = $sformatf("%0.3f ns, %s", $realtime, phase);
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_judged) begin
      judge(0, $isunknown(gain_code));
      judge(1, $isunknown(gain_strobe));
      judge(2, $isunknown(sts_valid));
      judge(3, $isunknown(sts_subch));
      judge(4, $isunknown(sts_occupancy));
      if (sts_valid === 1'b1)
        judge(5, $isunknown(sts_rssi));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_judged)
      judge(6, $isunknown(ring_out));
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_edges(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Each reset is asserted and released between clock edges, at least 8
  // cycles of its own clock long.
  initial begin
    fork
      begin
        core_edges(ACT_EDGES);
        core_judged = 1'b1;
      end
      begin
        ring_edges(ACT_EDGES);
        ring_judged = 1'b1;
      end
    join
    ring_edges(8);
    #0.21 rst_ring_n = 1'b1;
    core_edges(5);
    #0.13 rst_core_n = 1'b1;

    phase = "traffic after both resets";
    ring_traffic();
    core_edges(1500);

    phase = "core reset alone";
    #0.3 rst_core_n = 1'b0;
    push_packet(TYPE_READ, 4'(NODE_ID), ADDR_ID, 32'd0);
    core_edges(12);
    #0.4 rst_core_n = 1'b1;
    phase = "after the core reset";
    core_edges(1);
    ring_traffic();
    core_edges(1000);

    phase = "ring reset alone";
    #0.5 rst_ring_n = 1'b0;
    ring_traffic();
    ring_edges(10);
    #1.1 rst_ring_n = 1'b1;
    phase = "after the ring reset";
    ring_edges(1);
    ring_traffic();
    core_edges(1000);

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    foreach (names[index]) begin
      if (unknown[index] == 0) begin
        $display("PASS  %s: known in all %0d cycles judged", names[index], checked[index]);
      end else begin
        $display("FAIL  %s: unknown in %0d of %0d cycles judged, first at %s",
                 names[index], unknown[index], checked[index], first[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", $size(names) - failed, failed);
    if (failed > 0)
      $error("reset: %0d control outputs unknown after reset", failed);
  endtask

endmodule
