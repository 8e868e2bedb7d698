// ----------------------------------------------------------------------
// duitama_agc_tb.sv    Self-checking testbench of duitama_agc
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module duitama_agc_tb;

  // ----------------------------------------------------------------------
  // Block facts
  // ----------------------------------------------------------------------

  localparam int          NODE_ID         = 1;
  localparam int          TAPS            = 5;
  localparam int          COEFS           = 8 * TAPS;
  localparam logic [27:0] GAIN_RESET_WORD = {4{7'd64}};
  localparam logic [7:0]  IDLE            = 8'h80;

  localparam logic [2:0]  TYPE_WRITE      = 3'd1;
  localparam logic [2:0]  TYPE_READ       = 3'd2;
  localparam logic [2:0]  TYPE_OK         = 3'd4;
  localparam logic [2:0]  TYPE_ADDRESS    = 3'd5;
  localparam logic [2:0]  TYPE_CORE_RESET = 3'd6;

  localparam logic [13:0] ADDR_ID          = 14'h000;
  localparam logic [13:0] ADDR_CTRL        = 14'h001;
  localparam logic [13:0] ADDR_STATUS      = 14'h002;
  localparam logic [13:0] ADDR_COMMIT      = 14'h003;
  localparam logic [13:0] ADDR_TRACK       = 14'h004;
  localparam logic [13:0] ADDR_CLIP        = 14'h005;
  localparam logic [13:0] ADDR_WINDOW      = 14'h006;
  localparam logic [13:0] ADDR_LIMIT       = 14'h007;
  localparam logic [13:0] ADDR_MASK        = 14'h008;
  localparam logic [13:0] ADDR_GAIN        = 14'h009;
  localparam logic [13:0] ADDR_LOG_ADDR    = 14'h00A;
  localparam logic [13:0] ADDR_LOG_DATA    = 14'h00B;
  localparam logic [13:0] ADDR_PWR         = 14'h00C;
  localparam logic [13:0] ADDR_COEF_SHADOW = 14'h040;
  localparam logic [13:0] ADDR_COEF_ACTIVE = 14'h080;

  localparam logic [31:0] ID_VALUE         = 32'h4441_4701;

  // vector files
  localparam int          STIM_WORDS      = 65536;
  localparam int          BEAT_WORDS      = 16384;
  localparam int          GAIN_WORDS      = 4096;

  localparam logic [7:0]  OP_SAMPLE       = 8'h01;
  localparam logic [7:0]  OP_IDLE         = 8'h02;
  localparam logic [7:0]  OP_READY        = 8'h03;
  localparam logic [7:0]  OP_WRITE        = 8'h04;
  localparam logic [7:0]  OP_READ         = 8'h05;
  localparam logic [7:0]  OP_CORE_RESET   = 8'h06;
  localparam logic [7:0]  OP_RING_RESET   = 8'h07;
  localparam logic [7:0]  OP_REPEAT       = 8'h08;
  localparam logic [7:0]  OP_END          = 8'h0F;

  // bench timing
  localparam int          START_RESET_EDGES = 48;
  localparam int          START_QUIET_EDGES = 24;
  localparam int          RESET_QUIET_EDGES = 8;
  localparam int          RING_TIMEOUT      = 400;
  localparam int          CLIP_SEARCH_EDGES = 12;
  localparam int          CORE_BAND_FIRST   = 34;
  localparam int          CORE_BAND_LAST    = 36;
  localparam int          RING_BAND_EDGE    = 3;
  localparam real         PLACE_GUARD_NS    = 0.002;
  localparam int          ERROR_LIMIT       = 20;

  // Cycles without smp_valid carry -2048 with every overload bit set, which
  // the block must ignore.
  localparam logic [47:0] INVALID_SAMPLE  = 48'h800800800800;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        smp_valid;
  logic [47:0] smp_i;
  logic [47:0] smp_q;
  logic [3:0]  smp_ovl;
  logic [27:0] gain_code;
  logic        gain_strobe;
  logic        sts_valid;
  logic        sts_ready;
  logic [15:0] sts_occupancy;
  logic [31:0] sts_rssi;
  logic [3:0]  sts_subch;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  string       test_name;
  string       case_dir;
  int          errors;
  real         core_period_ns;
  real         core_low_ns;
  real         ring_period_ns;

  logic [127:0] stim_mem [STIM_WORDS];
  logic [63:0]  beat_mem [BEAT_WORDS];
  logic [127:0] gain_mem [GAIN_WORDS];

  // edge and slot counters
  longint      core_edge;
  longint      ring_slot;
  longint      base_edge;
  bit          monitors_on;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic longint stim_edge();
    return core_edge - base_edge;
  endfunction

  task automatic report_error(input string message);
    errors++;
    $display("ERROR edge %0d (ring slot %0d): %s", stim_edge(), ring_slot, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d errors, %0d beats, %0d gain changes, %0d ring accesses",
             test_name, errors, beats_seen, gain_changes_seen, ring_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The ring clock starts late by a quarter period and a little more, so
  // that its edges do not meet the core edges at the start of the run.
  task automatic start_clocks();
    real core_high;
    real ring_half;
    core_low_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_high   = core_period_ns - core_low_ns;
    ring_half   = ring_period_ns / 2.0;
    fork
      forever begin
        #(core_low_ns);
        clk_core = 1'b1;
        #(core_high);
        clk_core = 1'b0;
      end
      begin
        #(ring_period_ns / 4.0 + 0.137);
        forever begin
          #(ring_half);
          clk_ring = 1'b1;
          #(ring_half);
          clk_ring = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk_core) if ($realtime > 0.0) core_edge <= core_edge + 1;

  real ring_edge_time;

  always @(posedge clk_ring) ring_edge_time = $realtime;

  // ----------------------------------------------------------------------
  // Ring driver, reference node and monitor
  // ----------------------------------------------------------------------

  byte unsigned ring_tx[$];
  bit           ring_tx_in_reset;
  longint       ring_reset_from;
  longint       ring_reset_to;
  int           ring_high_edges;
  bit           ring_domain_reset;

  logic [7:0]   ring_sent_hist   [16];
  bit           ring_fwd_hist    [16];
  bit           ring_reset_hist  [16];

  // reference parser of the node (request bytes addressed to NODE_ID)
  bit           parse_own;
  int           parse_count;
  logic [7:0]   parse_bytes [8];
  bit           node_holds;
  logic [13:0]  node_address;

  // response collection
  bit           resp_collecting;
  int           resp_count_bytes;
  logic [7:0]   resp_bytes [8];
  int           resp_count;
  logic [2:0]   resp_type;
  logic [13:0]  resp_address;
  logic [31:0]  resp_data;
  int           ring_accesses;
  bit           ring_monitor_on;

  // Returns 1 for a byte that the node must forward. A control byte ends an
  // open request, and a WRITE or READ header with this node's number opens
  // one, which its seventh payload byte completes.
  function automatic bit classify_byte(input logic [7:0] value, input bit in_reset);
    if (in_reset) begin
      parse_own       = 1'b0;
      parse_count     = 0;
      node_holds      = 1'b0;
      resp_collecting = 1'b0;
      return 1'b0;
    end
    if (value[7]) begin
      parse_own = 1'b0;
      if (value[3:0] == 4'(NODE_ID) && (value[6:4] == TYPE_WRITE || value[6:4] == TYPE_READ)) begin
        parse_own      = 1'b1;
        parse_count    = 1;
        parse_bytes[0] = value;
        return 1'b0;
      end
      return 1'b1;
    end
    if (parse_own) begin
      parse_bytes[parse_count] = value;
      parse_count++;
      if (parse_count == 8) begin
        parse_own = 1'b0;
        if (!node_holds) begin
          node_holds   = 1'b1;
          node_address = {parse_bytes[1][6:0], parse_bytes[2][6:0]};
        end
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic ring_monitor(input longint slot);
    logic [7:0] expected;
    logic [7:0] seen;
    int         previous;
    int         older;
    previous = int'((slot - 1) % 16);
    older    = int'((slot - 2) % 16);
    seen     = ring_out;
    if (ring_reset_hist[previous])
      expected = IDLE;
    else if (ring_fwd_hist[older])
      expected = ring_sent_hist[older];
    else
      expected = IDLE;

    if (resp_collecting) begin
      resp_bytes[resp_count_bytes] = seen;
      if (seen[7] !== 1'b0)
        report_error($sformatf("ring_out %02h: control byte inside a response packet", seen));
      resp_count_bytes++;
      if (resp_count_bytes == 8) begin
        resp_collecting = 1'b0;
        resp_type       = resp_bytes[0][6:4];
        resp_address    = {resp_bytes[1][6:0], resp_bytes[2][6:0]};
        resp_data       = {resp_bytes[3][3:0], resp_bytes[4][6:0], resp_bytes[5][6:0],
                           resp_bytes[6][6:0], resp_bytes[7][6:0]};
        if (resp_address !== node_address)
          report_error($sformatf("response address %03h, request address %03h", resp_address, node_address));
        node_holds = 1'b0;
        resp_count++;
      end
    end else if (node_holds && seen !== expected && seen[7] === 1'b1 && seen[3:0] === 4'(NODE_ID) &&
                 (seen[6:4] === TYPE_OK || seen[6:4] === TYPE_ADDRESS || seen[6:4] === TYPE_CORE_RESET)) begin
      resp_collecting  = 1'b1;
      resp_bytes[0]    = seen;
      resp_count_bytes = 1;
    end else if (seen !== expected) begin
      report_error($sformatf("ring_out %02h, expected %02h", seen, expected));
    end
  endtask

  // Nothing is done at time 0, where the clock's first value may count as
  // an edge before the run has set up its state.
  always @(negedge clk_ring) if ($realtime > 0.0) begin : ring_slot_step
    logic [7:0] value;
    int         index;
    ring_slot = ring_slot + 1;
    index     = int'(ring_slot % 16);

    // reset pin and the domain state at the coming edge
    rst_ring_n = !(ring_slot >= ring_reset_from && ring_slot < ring_reset_to);
    if (!rst_ring_n)
      ring_high_edges = 0;
    else if (ring_high_edges < 3)
      ring_high_edges++;
    ring_domain_reset = !rst_ring_n || (!scan_mode && ring_high_edges <= 2);

    // output after the previous edge, from the second edge on, when the
    // synchronous reset has acted even from a random start
    if (ring_monitor_on && ring_slot >= 2)
      ring_monitor(ring_slot);

    // byte for the coming edge
    value = IDLE;
    if (ring_tx.size() > 0 && (!ring_domain_reset || ring_tx_in_reset))
      value = ring_tx.pop_front();
    ring_in                 = value;
    ring_sent_hist[index]   = value;
    ring_reset_hist[index]  = ring_domain_reset;
    ring_fwd_hist[index]    = classify_byte(value, ring_domain_reset);
  end

  // ----------------------------------------------------------------------
  // Ring requests
  // ----------------------------------------------------------------------

  task automatic push_packet(input logic [2:0] kind, input logic [3:0] node,
                             input logic [13:0] address, input logic [31:0] data);
    ring_tx.push_back({1'b1, kind, node});
    ring_tx.push_back({1'b0, address[13:7]});
    ring_tx.push_back({1'b0, address[6:0]});
    ring_tx.push_back({4'b0, data[31:28]});
    ring_tx.push_back({1'b0, data[27:21]});
    ring_tx.push_back({1'b0, data[20:14]});
    ring_tx.push_back({1'b0, data[13:7]});
    ring_tx.push_back({1'b0, data[6:0]});
  endtask

  task automatic wait_ring_slots(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_ring_sent();
    while (ring_tx.size() > 0)
      @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  // Sends one request and waits for its response. The kind is -1 on a time-out.
  task automatic ring_request(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output int kind, output logic [31:0] read_data);
    while (ring_tx.size() > 0 || node_holds)
      @(negedge clk_ring);
    send_request(write, address, data, kind, read_data);
  endtask

  task automatic send_request(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output int kind, output logic [31:0] read_data);
    int     count_before;
    longint started;
    count_before = resp_count;
    started      = ring_slot;
    push_packet(write ? TYPE_WRITE : TYPE_READ, 4'(NODE_ID), address, write ? data : 32'h0);
    ring_accesses++;
    while (resp_count == count_before && ring_slot - started < RING_TIMEOUT)
      @(negedge clk_ring);
    if (resp_count == count_before) begin
      kind       = -1;
      read_data  = 32'h0;
      node_holds = 1'b0;
    end else begin
      kind      = int'(resp_type);
      read_data = resp_data;
      if (write && kind == int'(TYPE_OK) && read_data !== 32'h0)
        report_error($sformatf("write %03h answered OK with data %08h", address, read_data));
    end
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data,
                           input logic [2:0] expected = TYPE_OK);
    int          kind;
    logic [31:0] value;
    ring_request(1'b1, address, data, kind, value);
    if (kind != int'(expected))
      report_error($sformatf("write %03h = %08h: response %0d, expected %0d", address, data, kind, expected));
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data,
                          input logic [2:0] expected = TYPE_OK);
    int kind;
    ring_request(1'b0, address, 32'h0, kind, data);
    if (kind != int'(expected))
      report_error($sformatf("read %03h: response %0d, expected %0d", address, kind, expected));
  endtask

  task automatic reg_check(input logic [13:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if (((value ^ expected) & mask) !== 32'h0)
      report_error($sformatf("read %03h = %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // ----------------------------------------------------------------------
  // Stimulus player
  // ----------------------------------------------------------------------

  bit          stim_active;
  bit          stim_done;
  int          stim_pointer;
  bit          stim_loaded;
  longint      stim_count;
  int          repeat_first;
  int          repeat_left;
  bit          repeat_running;
  logic [1:0]  ready_mode;
  logic [15:0] ready_lfsr;
  longint      core_reset_first;
  longint      core_reset_last;
  longint      stim_total_edges;

  // ring access started by the stimulus
  bit          access_busy;
  bit          access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;
  logic [7:0]  access_types;
  logic [31:0] access_mask;
  logic [31:0] access_expected;
  longint      access_edge;

  // clip guard threshold as last written, for the clip figure
  logic [11:0] track_threshold;

  // input throughput
  longint      samples_seen;
  longint      first_sample_edge;
  longint      last_sample_edge;

  // clip latency
  longint      clip_edge [4];
  int          clip_worst;
  int          clip_measured;

  function automatic bit sample_clips(input logic [3:0] ovl, input logic [47:0] i_bus,
                                      input logic [47:0] q_bus, input int chain);
    int i_value;
    int q_value;
    i_value = int'($signed(i_bus[12 * chain +: 12]));
    q_value = int'($signed(q_bus[12 * chain +: 12]));
    if (i_value < 0)
      i_value = -i_value;
    if (q_value < 0)
      q_value = -q_value;
    return ovl[chain] || i_value >= int'(track_threshold) || q_value >= int'(track_threshold);
  endfunction

  task automatic start_access(input logic [127:0] word, input longint edge_number);
    if (access_busy) begin
      report_error("ring request reached while the previous one is outstanding");
      return;
    end
    access_write    = word[127:120] == OP_WRITE;
    access_types    = word[119:112];
    access_address  = word[45:32];
    access_data     = word[31:0];
    access_mask     = word[111:80];
    access_expected = word[79:48];
    access_edge     = edge_number;
    access_busy     = 1'b1;
    if (access_write && access_address == ADDR_TRACK)
      track_threshold = access_data[27:16];
  endtask

  // Walks the commands that take effect at one edge and drives its inputs.
  task automatic stim_step(input longint edge_number);
    bit           consumed;
    logic [127:0] word;
    smp_valid = 1'b0;
    smp_i     = INVALID_SAMPLE;
    smp_q     = INVALID_SAMPLE;
    smp_ovl   = 4'hF;
    consumed  = 1'b0;
    while (!consumed && !stim_done) begin
      word = stim_mem[stim_pointer];
      case (word[127:120])
        OP_SAMPLE: begin
          if (!stim_loaded) begin
            stim_count  = longint'(word[119:104]);
            stim_loaded = 1'b1;
          end
          if (stim_count > 0) begin
            stim_count--;
          end else begin
            smp_valid   = 1'b1;
            smp_ovl     = word[99:96];
            smp_i       = word[95:48];
            smp_q       = word[47:0];
            stim_loaded = 1'b0;
            stim_pointer++;
          end
          consumed = 1'b1;
        end
        OP_IDLE: begin
          if (!stim_loaded) begin
            stim_count  = longint'(word[31:0]);
            stim_loaded = 1'b1;
          end
          if (stim_count > 0) begin
            stim_count--;
            consumed = 1'b1;
          end else begin
            stim_loaded = 1'b0;
            stim_pointer++;
          end
        end
        OP_READY: begin
          ready_mode = word[1:0];
          stim_pointer++;
        end
        OP_WRITE, OP_READ: begin
          start_access(word, edge_number);
          stim_pointer++;
        end
        OP_CORE_RESET: begin
          if (word[31:0] < 8)
            report_error("core reset shorter than 8 edges in the stimulus");
          core_reset_first = base_edge + edge_number;
          core_reset_last  = base_edge + edge_number + longint'(word[31:0]) - 1;
          stim_pointer++;
        end
        OP_RING_RESET: begin
          schedule_ring_reset(longint'(word[31:0]));
          stim_pointer++;
        end
        OP_REPEAT: begin
          if (!repeat_running) begin
            repeat_running = 1'b1;
            repeat_first   = stim_pointer - int'(word[63:32]);
            repeat_left    = int'(word[31:0]);
          end
          if (repeat_left > 0) begin
            repeat_left--;
            stim_pointer = repeat_first;
          end else begin
            repeat_running = 1'b0;
            stim_pointer++;
          end
        end
        OP_END: begin
          if (!stim_loaded) begin
            stim_count  = longint'(word[31:0]);
            stim_loaded = 1'b1;
          end
          if (stim_count > 0) begin
            stim_count--;
            consumed = 1'b1;
          end else begin
            stim_done = 1'b1;
          end
        end
        default: begin
          report_error($sformatf("unknown stimulus command %032h at record %0d", word, stim_pointer));
          stim_done = 1'b1;
        end
      endcase
    end
  endtask

  // Stretches in which the stimulus uses the ring (requests and ring
  // resets), and its length, found without driving anything.
  longint ring_busy_from[$];
  longint ring_busy_to[$];

  task automatic scan_stimulus();
    longint       edge_number;
    int           pointer;
    int           first;
    int           left;
    bit           running;
    logic [127:0] word;
    edge_number    = 0;
    pointer = 0;
    running = 1'b0;
    first   = 0;
    left    = 0;
    ring_busy_from.delete();
    ring_busy_to.delete();
    forever begin
      if (pointer >= STIM_WORDS) begin
        report_error("stimulus has no END record");
        break;
      end
      word = stim_mem[pointer];
      if (word[127:120] == OP_END) begin
        edge_number += longint'(word[31:0]);
        break;
      end
      case (word[127:120])
        OP_SAMPLE: edge_number += longint'(word[119:104]) + 1;
        OP_IDLE:   edge_number += longint'(word[31:0]);
        OP_WRITE, OP_READ: begin
          ring_busy_from.push_back(edge_number - 20);
          ring_busy_to.push_back(edge_number + 200);
        end
        OP_RING_RESET: begin
          ring_busy_from.push_back(edge_number - 20);
          ring_busy_to.push_back(edge_number + longint'(word[31:0]) + 120);
        end
        OP_REPEAT: begin
          if (!running) begin
            running = 1'b1;
            first   = pointer - int'(word[63:32]);
            left    = int'(word[31:0]);
          end
          if (left > 0) begin
            left--;
            pointer = first;
            continue;
          end
          running = 1'b0;
        end
        OP_READY, OP_CORE_RESET: ;
        default: begin
          report_error($sformatf("unknown stimulus command %032h at record %0d", word, pointer));
          break;
        end
      endcase
      pointer++;
    end
    stim_total_edges = edge_number;
  endtask

  // Holds rst_ring_n low for about `edges` core edges, from the next ring slot.
  task automatic schedule_ring_reset(input longint edges);
    longint slots;
    slots = longint'($ceil(real'(edges) * core_period_ns / ring_period_ns));
    if (slots < 8)
      slots = 8;
    ring_reset_from = ring_slot + 1;
    ring_reset_to   = ring_slot + 1 + slots;
  endtask

  // ----------------------------------------------------------------------
  // Stimulus ring requests
  // ----------------------------------------------------------------------

  initial begin : stimulus_requests
    int          kind;
    logic [31:0] value;
    access_busy = 1'b0;
    forever begin
      wait (access_busy);
      ring_request(access_write, access_address, access_data, kind, value);
      if (kind < 0 || !access_types[kind]) begin
        report_error($sformatf("%s %03h from edge %0d: response %0d, allowed types %02h",
                               access_write ? "write" : "read", access_address, access_edge, kind, access_types));
      end else if (!access_write && kind == int'(TYPE_OK) && ((value ^ access_expected) & access_mask) !== 32'h0) begin
        report_error($sformatf("read %03h from edge %0d = %08h, expected %08h (mask %08h)",
                               access_address, access_edge, value, access_expected, access_mask));
      end
      access_busy = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Gain and status monitors
  // ----------------------------------------------------------------------

  int          gain_pointer;
  longint      bench_gain_edge;
  longint      bench_gain_latest;
  logic [27:0] bench_gain_word;
  logic [99:0] bench_samples [longint];
  longint      core_reset_quiet;
  logic [27:0] gain_expected;
  logic [27:0] gain_previous;
  int          gain_changes_seen;

  int          beat_pointer;
  int          beat_in_window;
  logic [51:0] window_beats [16];
  int          beats_seen;
  bit          beat_held;
  logic [51:0] beat_held_value;

  function automatic bit core_reset_window(input longint edge_number);
    return edge_number >= core_reset_first && edge_number <= core_reset_last + core_reset_quiet;
  endfunction

  task automatic check_gain(input longint edge_number);
    logic [127:0] record;
    bit           changed;
    int           chain;
    int           code_before;
    int           code_after;
    longint       at;
    at = edge_number - base_edge;
    if (core_reset_window(edge_number)) begin
      if (gain_code !== GAIN_RESET_WORD)
        report_error($sformatf("gain_code %07h in reset, expected 64 on every chain", gain_code));
      if (gain_strobe !== 1'b0)
        report_error("gain_strobe high in reset");
      gain_expected = GAIN_RESET_WORD;
      gain_previous = GAIN_RESET_WORD;
      return;
    end

    changed = gain_code !== gain_previous;
    if (gain_strobe !== changed)
      report_error($sformatf("gain_strobe %b while gain_code went %07h -> %07h", gain_strobe, gain_previous, gain_code));

    // a missed change
    if (bench_gain_edge >= 0 && edge_number > bench_gain_latest) begin
      report_error($sformatf("gain change to %07h expected at edge %0d did not happen",
                             bench_gain_word, bench_gain_edge - base_edge));
      bench_gain_edge = -1;
    end
    record = gain_mem[gain_pointer];
    if (stim_active && record[127:124] == 4'h1 && at > longint'(record[87:56])) begin
      report_error($sformatf("gain change to %07h expected by edge %0d did not happen",
                             record[27:0], record[87:56]));
      gain_expected = record[27:0];
      gain_pointer++;
      record = gain_mem[gain_pointer];
    end

    if (changed || gain_strobe === 1'b1) begin
      gain_changes_seen++;
      if (bench_gain_edge >= 0) begin
        if (edge_number < bench_gain_edge || edge_number > bench_gain_latest || gain_code !== bench_gain_word)
          report_error($sformatf("gain_code changed to %07h at edge %0d, expected %07h at edges %0d to %0d",
                                 gain_code, at, bench_gain_word, bench_gain_edge - base_edge,
                                 bench_gain_latest - base_edge));
        bench_gain_edge = -1;
      end else if (!stim_active || record[127:124] != 4'h1) begin
        report_error($sformatf("gain_code changed to %07h with no change expected", gain_code));
      end else begin
        if (at < longint'(record[119:88]) || at > longint'(record[87:56]))
          report_error($sformatf("gain_code changed at edge %0d, expected edges %0d to %0d",
                                 at, record[119:88], record[87:56]));
        if (gain_code !== record[27:0])
          report_error($sformatf("gain_code %07h, expected %07h", gain_code, record[27:0]));
        gain_pointer++;
      end

      // backoff latency from the overloaded sample at the pins
      for (chain = 0; chain < 4; chain++) begin
        code_before = int'(gain_previous[7 * chain +: 7]);
        code_after = int'(gain_code[7 * chain +: 7]);
        if (clip_edge[chain] >= 0 && code_after < code_before) begin
          if (edge_number - clip_edge[chain] + 1 > longint'(clip_worst))
            clip_worst = int'(edge_number - clip_edge[chain] + 1);
          clip_measured++;
          clip_edge[chain] = -1;
        end
      end
      gain_expected = gain_code;
    end else if (gain_code !== gain_expected) begin
      report_error($sformatf("gain_code %07h, expected %07h", gain_code, gain_expected));
      gain_expected = gain_code;
    end
    gain_previous = gain_code;

    for (chain = 0; chain < 4; chain++)
      if (clip_edge[chain] >= 0 && edge_number - clip_edge[chain] > CLIP_SEARCH_EDGES)
        clip_edge[chain] = -1;
  endtask

  task automatic check_beat(input logic [51:0] beat);
    logic [63:0] record;
    int          options;
    int          option;
    int          k;
    bit          match;
    beats_seen++;
    record = beat_mem[beat_pointer];
    if (record[63:60] != 4'h1) begin
      report_error($sformatf("beat occupancy %04h rssi %08h subchannel %0d with no beat expected",
                             beat[51:36], beat[35:4], beat[3:0]));
      return;
    end
    if (int'(beat[3:0]) != beat_in_window)
      report_error($sformatf("beat %0d of a window carries subchannel %0d", beat_in_window, beat[3:0]));
    if (beat_in_window > 0 && beat[51:36] !== window_beats[0][51:36])
      report_error("occupancy changed within a window");
    window_beats[beat_in_window] = beat;
    options = int'(record[55:52]);
    if (options == 1) begin
      record = beat_mem[beat_pointer + beat_in_window];
      if (beat !== record[51:0])
        report_error($sformatf("beat occupancy %04h rssi %08h subchannel %0d, expected %04h %08h %0d",
                               beat[51:36], beat[35:4], beat[3:0], record[51:36], record[35:4], record[3:0]));
    end
    beat_in_window++;
    if (beat_in_window == 16) begin
      if (options > 1) begin
        match = 1'b0;
        for (option = 0; option < options; option++) begin
          bit same;
          same = 1'b1;
          for (k = 0; k < 16; k++) begin
            record = beat_mem[beat_pointer + 16 * option + k];
            if (window_beats[k] !== record[51:0])
              same = 1'b0;
          end
          if (same)
            match = 1'b1;
        end
        if (!match)
          report_error($sformatf("window of beats %0d matches none of its %0d alternatives", beat_pointer, options));
      end
      beat_pointer  += 16 * (options < 1 ? 1 : options);
      beat_in_window = 0;
    end
  endtask

  // ----------------------------------------------------------------------
  // Core cycle: check the outputs after edge n, then drive edge n + 1
  // ----------------------------------------------------------------------

  always @(negedge clk_core) if ($realtime > 0.0) begin : core_cycle
    longint      edge_number;
    longint      next_edge;
    logic [51:0] beat;
    bit          ready;
    int          chain;
    edge_number = core_edge;
    next_edge   = core_edge + 1;
    beat        = {sts_occupancy, sts_rssi, sts_subch};

    // outputs after this edge
    if (monitors_on) begin
      check_gain(edge_number);
      if (core_reset_window(edge_number)) begin
        if (sts_valid !== 1'b0)
          report_error("sts_valid high in reset");
        beat_held = 1'b0;
      end else if (beat_held) begin
        if (sts_valid !== 1'b1)
          report_error("sts_valid fell while a beat was stalled");
        else if (beat !== beat_held_value)
          report_error("stalled beat changed");
      end
    end

    // inputs for the next edge
    if (stim_active && !stim_done && next_edge >= base_edge) begin
      stim_step(next_edge - base_edge);
    end else if (bench_samples.exists(next_edge)) begin
      smp_valid = 1'b1;
      {smp_ovl, smp_i, smp_q} = bench_samples[next_edge];
    end else begin
      smp_valid = 1'b0;
      smp_i     = INVALID_SAMPLE;
      smp_q     = INVALID_SAMPLE;
      smp_ovl   = 4'hF;
    end
    rst_core_n = !(next_edge >= core_reset_first && next_edge <= core_reset_last);

    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      2'd1:    ready = 1'b1;
      2'd2:    ready = ready_lfsr[0];
      default: ready = 1'b0;
    endcase
    sts_ready = ready;

    // samples counted for the throughput and clip figures
    if (smp_valid && !(next_edge >= core_reset_first && next_edge <= core_reset_last + 2)) begin
      if (samples_seen == 0)
        first_sample_edge = next_edge;
      last_sample_edge = next_edge;
      samples_seen++;
      for (chain = 0; chain < 4; chain++)
        if (clip_edge[chain] < 0 && sample_clips(smp_ovl, smp_i, smp_q, chain))
          clip_edge[chain] = next_edge;
    end

    // beat accepted at the next edge
    if (monitors_on) begin
      if (next_edge >= core_reset_first && next_edge <= core_reset_last) begin
        beat_held = 1'b0;
      end else if (sts_valid === 1'b1) begin
        if (ready) begin
          check_beat(beat);
          beat_held = 1'b0;
        end else begin
          beat_held       = 1'b1;
          beat_held_value = beat;
        end
      end else begin
        beat_held = 1'b0;
      end
    end

    if (watchdog_edge > 0 && edge_number > watchdog_edge) begin
      report_error("watchdog: the run did not finish in time");
      finish_run();
    end
  end

  // ----------------------------------------------------------------------
  // Files
  // ----------------------------------------------------------------------

  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(output bit ok);
    string stem;
    int    n;
    for (n = 0; n < STIM_WORDS; n++)
      stim_mem[n] = {OP_END, 120'h0};
    for (n = 0; n < BEAT_WORDS; n++)
      beat_mem[n] = {4'hF, 60'h0};
    for (n = 0; n < GAIN_WORDS; n++)
      gain_mem[n] = {4'hF, 124'h0};
    stem = {case_dir, "/", test_name};
    ok   = file_readable({stem, ".stim.hex"}) && file_readable({stem, ".beats.hex"}) &&
           file_readable({stem, ".gain.hex"});
    if (!ok) begin
      report_error($sformatf("cannot read the vector files %s.{stim,beats,gain}.hex", stem));
      return;
    end
    $readmemh({stem, ".stim.hex"}, stim_mem);
    $readmemh({stem, ".beats.hex"}, beat_mem);
    $readmemh({stem, ".gain.hex"}, gain_mem);
  endtask

  // ----------------------------------------------------------------------
  // Run sequence
  // ----------------------------------------------------------------------

  longint watchdog_edge;

  task automatic wait_core_edges(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic play_stimulus();
    stim_pointer   = 0;
    stim_loaded    = 1'b0;
    repeat_running = 1'b0;
    stim_done      = 1'b0;
    stim_active    = 1'b1;
    while (!stim_done)
      @(negedge clk_core);
    while (access_busy)
      @(negedge clk_core);
  endtask

  task automatic end_of_stimulus_checks();
    logic [127:0] gain_record;
    logic [63:0]  beat_record;
    gain_record = gain_mem[gain_pointer];
    beat_record = beat_mem[beat_pointer];
    if (gain_record[127:124] == 4'h1)
      report_error($sformatf("expected gain changes left from record %0d, next %07h at edge %0d",
                             gain_pointer, gain_record[27:0], gain_record[119:88]));
    if (beat_record[63:60] == 4'h1 || beat_in_window != 0)
      report_error($sformatf("expected beats left from record %0d (%0d of a window received)",
                             beat_pointer, beat_in_window));
  endtask

  initial begin : run
    bit ok;
    int chain;

    // quiet state
    errors            = 0;
    core_edge         = 0;
    ring_slot         = 0;
    base_edge         = START_RESET_EDGES + START_QUIET_EDGES + 1;
    monitors_on       = 1'b0;
    ring_monitor_on   = 1'b0;
    stim_active       = 1'b0;
    stim_done         = 1'b0;
    ready_mode        = 2'd0;
    ready_lfsr        = 16'hACE1;
    watchdog_edge     = 0;
    track_threshold   = 12'd2047;
    samples_seen      = 0;
    first_sample_edge = 0;
    last_sample_edge  = 0;
    clip_worst        = 0;
    clip_measured     = 0;
    for (chain = 0; chain < 4; chain++)
      clip_edge[chain] = -1;
    gain_pointer      = 0;
    bench_gain_edge   = -1;
    bench_gain_latest = -1;
    bench_gain_word   = GAIN_RESET_WORD;
    bench_samples.delete();
    core_reset_quiet  = RESET_QUIET_EDGES;
    gain_expected     = GAIN_RESET_WORD;
    gain_previous     = GAIN_RESET_WORD;
    gain_changes_seen = 0;
    beat_pointer      = 0;
    beat_in_window    = 0;
    beats_seen        = 0;
    beat_held         = 1'b0;
    ring_tx.delete();
    ring_tx_in_reset  = 1'b0;
    ring_high_edges   = 0;
    ring_domain_reset = 1'b1;
    parse_own         = 1'b0;
    parse_count       = 0;
    node_holds        = 1'b0;
    node_address      = '0;
    resp_collecting   = 1'b0;
    resp_count        = 0;
    ring_accesses     = 0;
    for (int n = 0; n < 16; n++) begin
      ring_sent_hist[n]  = IDLE;
      ring_fwd_hist[n]   = 1'b0;
      ring_reset_hist[n] = 1'b1;
    end
    core_reset_first  = 1;
    core_reset_last   = START_RESET_EDGES;
    ring_reset_from   = 0;
    rst_core_n        = 1'b0;
    rst_ring_n        = 1'b0;
    smp_valid         = 1'b0;
    smp_i             = INVALID_SAMPLE;
    smp_q             = INVALID_SAMPLE;
    smp_ovl           = 4'hF;
    sts_ready         = 1'b0;
    ring_in           = IDLE;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;

    clk_core          = 1'b0;
    clk_ring          = 1'b0;
    core_period_ns    = 0.889;
    ring_period_ns    = 4.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    ring_reset_to     = longint'($ceil(START_RESET_EDGES * core_period_ns / ring_period_ns)) + 1;
    start_clocks();
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, core_period_ns, ring_period_ns);

    load_vectors(ok);
    if (!ok)
      finish_run();
    scan_stimulus();
    watchdog_edge = START_RESET_EDGES + START_QUIET_EDGES + stim_total_edges + 80000;

    // reset, then judge outputs once the reset has acted
    wait_core_edges(2);
    monitors_on     = 1'b1;
    ring_monitor_on = 1'b1;
    wait_core_edges(START_RESET_EDGES + START_QUIET_EDGES - 3);

    case (test_name)
      "ring_reset": begin
        fork
          play_stimulus();
          ring_reset_checks_in_traffic();
        join
      end
      default: play_stimulus();
    endcase
    end_of_stimulus_checks();

    case (test_name)
      "workload":  workload_checks();
      "clip": begin
        clip_burst_checks();
        clip_checks();
      end
      "settle": begin
        headroom_check();
        holdoff_check();
      end
      "core_reset": begin
        core_reset_ring_check();
        core_reset_bound_checks();
        core_reset_release_check();
        scan_mode_core_reset_check();
      end
      "registers": begin
        ring_forwarding_checks();
        coefficient_checks();
      end
      default: ;
    endcase

    // nothing may move after the checks
    wait_core_edges(200);
    end_of_stimulus_checks();
    if (access_busy || node_holds || ring_tx.size() > 0)
      report_error("ring request left open at the end");
    finish_run();
  end

  // ----------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------

  task automatic workload_checks();
    logic [31:0] status;
    real         frame_cycles;
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      report_error("STATUS.overrun set after the sustained workload");
    if (samples_seen < 16 * 16) begin
      report_error("too few samples for the throughput figure");
      return;
    end
    frame_cycles = real'(last_sample_edge - first_sample_edge + 1) * 16.0 / real'(samples_seen);
    $display("sustained input: %0d samples over %0d edges, %0.2f edges per frame",
             samples_seen, last_sample_edge - first_sample_edge + 1, frame_cycles);
    $display("FIGURE frame_cycles %0d", int'($ceil(frame_cycles - 0.005)));
  endtask

  task automatic clip_checks();
    if (clip_measured == 0) begin
      report_error("no clip backoff was seen, so the clip figure is missing");
      return;
    end
    $display("clip backoffs measured: %0d, worst %0d cycles", clip_measured, clip_worst);
    $display("FIGURE clip_cycles %0d", clip_worst);
  endtask

  // ----------------------------------------------------------------------
  // Clip bursts from reset
  // ----------------------------------------------------------------------

  // Drives one sample at `sample_edge` and expects the codes `codes` three
  // edges later, or no change when `codes` equals the current codes.
  task automatic clip_step(input longint sample_edge, input logic [3:0] ovl, input logic [47:0] i_bus,
                           input logic [47:0] q_bus, input logic [27:0] codes);
    bench_samples[sample_edge] = {ovl, i_bus, q_bus};
    while (core_edge < sample_edge - 2)
      @(negedge clk_core);
    if (codes !== gain_code) begin
      bench_gain_word   = codes;
      bench_gain_edge   = sample_edge + 3;
      bench_gain_latest = sample_edge + 3;
    end
    while (core_edge < sample_edge + 6)
      @(negedge clk_core);
  endtask

  // After a reset, with CLIP.backoff 12, CLIP.holdoff 40, threshold 1800
  // and the clip guard of chain 3 off, each clip source is tried on its own:
  // an overload flag, |I| and |Q| at the threshold, -2048, a value just
  // below it, a clip inside the hold-off and one after it, and all chains at
  // once. No window closes, so only backoffs move the codes.
  task automatic clip_burst_checks();
    longint e;
    wait_core_edges(4);
    core_reset_first = core_edge + 2;
    core_reset_last  = core_edge + 9;
    wait_core_edges(24);
    reg_write(ADDR_CLIP, {16'd40, 16'd12});
    reg_write(ADDR_TRACK, {4'd0, 12'd1800, 12'd0, 4'd4});
    reg_write(ADDR_CTRL, 32'h7F);
    e = core_edge + 8;

    // overload flag, again inside the hold-off, then after it
    clip_step(e, 4'h1, 48'h0, 48'h0, {7'd64, 7'd64, 7'd64, 7'd52});
    clip_step(e + 10, 4'h1, 48'h0, 48'h0, {7'd64, 7'd64, 7'd64, 7'd52});
    clip_step(e + 50, 4'h1, 48'h0, 48'h0, {7'd64, 7'd64, 7'd64, 7'd40});

    // |I| at the threshold on chain 1, |Q| at it on chain 2, just below it
    clip_step(e + 60, 4'h0, {12'd0, 12'd0, 12'd1800, 12'd0}, 48'h0, {7'd64, 7'd64, 7'd52, 7'd40});
    clip_step(e + 70, 4'h0, 48'h0, {12'd0, -12'sd1800, 12'd0, 12'd0}, {7'd64, 7'd52, 7'd52, 7'd40});
    clip_step(e + 80, 4'h0, {12'd1799, 12'd1799, 12'd1799, 12'd1799},
              {-12'sd1799, -12'sd1799, -12'sd1799, -12'sd1799}, {7'd64, 7'd52, 7'd52, 7'd40});

    // clip guard off on chain 3, then -2048 on chain 3 and chain 0
    clip_step(e + 90, 4'h8, 48'h0, 48'h0, {7'd64, 7'd52, 7'd52, 7'd40});
    clip_step(e + 140, 4'h0, {12'h800, 12'd0, 12'd0, 12'h800}, 48'h0, {7'd64, 7'd52, 7'd52, 7'd28});

    // every chain at once, past every hold-off
    clip_step(e + 200, 4'hF, 48'h0, 48'h0, {7'd64, 7'd40, 7'd40, 7'd16});
  endtask

  // ----------------------------------------------------------------------
  // Ring resets in mid-packet
  // ----------------------------------------------------------------------

  // Waits until `budget` edges lie ahead before the stimulus next uses the
  // ring. in_traffic is 0 when the stimulus ended first.
  task automatic wait_ring_room(input longint budget, output bit in_traffic, output longint limit);
    longint now;
    bit     room;
    int     n;
    forever begin
      if (stim_done) begin
        in_traffic = 1'b0;
        limit      = 0;
        return;
      end
      now   = stim_edge();
      room  = now >= 0;
      limit = stim_total_edges;
      for (n = 0; n < ring_busy_from.size(); n++) begin
        if (now >= ring_busy_from[n] && now < ring_busy_to[n])
          room = 1'b0;
        if (ring_busy_from[n] >= now && ring_busy_from[n] < limit)
          limit = ring_busy_from[n];
      end
      if (room && limit - now >= budget) begin
        in_traffic = 1'b1;
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // Ring resets of the bench's own run between the stimulus requests, so the
  // core keeps its traffic through them.
  task automatic ring_reset_checks_in_traffic();
    bit          in_traffic;
    longint      limit;
    int          part;
    int          parts_in_traffic;
    logic [31:0] shadow_value;
    longint      started;
    parts_in_traffic = 0;
    for (part = 0; part < 4; part++) begin
      wait_ring_room(part == 0 ? 450 : 500, in_traffic, limit);
      started = stim_edge();
      case (part)
        0:       ring_reset_mid_packet();
        1:       ring_reset_ignored_requests();
        default: ring_reset_held_request(2 * (part - 2), shadow_value);
      endcase
      if (in_traffic)
        $display("ring reset part %0d from edge %0d to %0d", part, started, stim_edge());
      else
        $display("ring reset part %0d after the stimulus", part);
      if (in_traffic) begin
        parts_in_traffic++;
        if (stim_edge() > limit)
          report_error($sformatf("ring reset checks ran into a stimulus request at edge %0d", limit));
      end else if (part == 0) begin
        report_error("no stretch of the stimulus leaves room for the mid-packet ring resets in traffic");
      end
    end
    $display("ring reset checks: %0d of 4 parts in traffic", parts_in_traffic);
    while (!stim_done)
      @(negedge clk_core);
    ring_reset_bound_checks();
    scan_mode_ring_reset_check();
  endtask

  // Own WRITEs after 8-slot ring resets, with the header sampled at ring
  // edge 2 after the release, the last one still in reset, and at edge 4,
  // the first one after edge 3, which the reset synchronizer leaves free.
  // With the reset from the next slot on, n idle bytes ahead of the header
  // put it at ring edge n - 7.
  task automatic ring_reset_bound_checks();
    int          kind;
    logic [31:0] value;
    reg_write(ADDR_LOG_ADDR, 32'h31);

    // ring edge 2: ignored
    ring_reset_from  = ring_slot + 1;
    ring_reset_to    = ring_slot + 9;
    ring_tx_in_reset = 1'b1;
    repeat (7 + RING_BAND_EDGE - 1)
      ring_tx.push_back(IDLE);
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h32);
    wait_ring_sent();
    wait_ring_slots(12);
    ring_tx_in_reset = 1'b0;
    reg_check(ADDR_LOG_ADDR, 32'h31);

    // ring edge 4: taken
    ring_reset_from  = ring_slot + 1;
    ring_reset_to    = ring_slot + 9;
    ring_tx_in_reset = 1'b1;
    repeat (7 + RING_BAND_EDGE + 1)
      ring_tx.push_back(IDLE);
    send_request(1'b1, ADDR_LOG_ADDR, 32'h33, kind, value);
    ring_tx_in_reset = 1'b0;
    if (kind != int'(TYPE_OK))
      report_error($sformatf("write 00a with its header at ring edge %0d after a ring reset: response %0d",
                             RING_BAND_EDGE + 1, kind));
    reg_check(ADDR_LOG_ADDR, 32'h33);
  endtask

  // An own WRITE cut by a reset after four bytes, with its tail sent in the
  // reset and stray payload bytes after it, a node 6 packet cut after three
  // bytes, a node 15 packet cut after its header.
  task automatic ring_reset_mid_packet();
    reg_write(ADDR_LOG_ADDR, 32'h21);

    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h5C);
    while (ring_tx.size() > 4)
      @(negedge clk_ring);
    ring_tx_in_reset = 1'b1;
    ring_reset_from  = ring_slot + 1;
    ring_reset_to    = ring_slot + 11;
    while (ring_tx.size() > 0)
      @(negedge clk_ring);
    ring_tx_in_reset = 1'b0;
    ring_tx.push_back(8'h2A);
    ring_tx.push_back(8'h00);
    ring_tx.push_back(8'h7F);
    wait_ring_sent();

    push_packet(TYPE_READ, 4'd6, 14'h0123, 32'h0);
    while (ring_tx.size() > 5)
      @(negedge clk_ring);
    ring_reset_from = ring_slot + 1;
    ring_reset_to   = ring_slot + 10;
    wait_ring_sent();

    push_packet(TYPE_WRITE, 4'd15, 14'h3FFF, 32'hFFFF_FFFF);
    ring_reset_from = ring_slot + 2;
    ring_reset_to   = ring_slot + 11;
    wait_ring_sent();
    wait_ring_slots(4);
  endtask

  // A whole request inside a reset, and requests whose headers come at the
  // first and second edges with rst_ring_n high, where the domain is still
  // in reset. Nothing answers, and the payload bytes pass as strays.
  task automatic ring_reset_ignored_requests();
    int offset;
    ring_reset_from  = ring_slot + 1;
    ring_reset_to    = ring_slot + 16;
    ring_tx_in_reset = 1'b1;
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h66);
    wait_ring_sent();
    while (ring_slot < ring_reset_to + 2)
      @(negedge clk_ring);

    for (offset = 9; offset <= 10; offset++) begin
      ring_reset_from = ring_slot + 1;
      ring_reset_to   = ring_slot + 10;
      repeat (offset)
        ring_tx.push_back(IDLE);
      push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h4E);
      wait_ring_sent();
      wait_ring_slots(12);
    end
    ring_tx_in_reset = 1'b0;
    reg_check(ADDR_LOG_ADDR, 32'h21);
  endtask

  // Resets 0 to 3 slots after an own WRITE completes, two per call, each
  // with the next request in the first cycle after the reset. The write
  // lands whole or not at all.
  task automatic ring_reset_held_request(input int first_offset, inout logic [31:0] shadow_value);
    logic [31:0] value;
    logic [31:0] written;
    int          offset;
    if (first_offset == 0)
      reg_read(ADDR_COEF_SHADOW + 14'd5, shadow_value);
    for (offset = first_offset; offset < first_offset + 2; offset++) begin
      written = 32'h1000 + 32'(offset * 321);
      push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_COEF_SHADOW + 14'd5, written);
      ring_accesses++;
      while (ring_tx.size() > 0)
        @(negedge clk_ring);
      wait_ring_slots(offset);
      ring_reset_from = ring_slot + 1;
      ring_reset_to   = ring_slot + 9;
      while (ring_slot < ring_reset_to)
        @(negedge clk_ring);
      reg_read(ADDR_COEF_SHADOW + 14'd5, value);
      if (value !== shadow_value && value !== written)
        report_error($sformatf("COEF_SHADOW[5] = %08h after a ring reset, expected %08h or %08h",
                               value, shadow_value, written));
      shadow_value = value;
    end
  endtask

  // ----------------------------------------------------------------------
  // Ring traffic through a core reset
  // ----------------------------------------------------------------------

  // The ring keeps forwarding while the core is in reset and answers its own
  // requests with CORE_RESET. Afterwards a write lands normally.
  task automatic core_reset_ring_check();
    logic [31:0] value;
    wait_core_edges(4);
    core_reset_first = core_edge + 2;
    core_reset_last  = core_edge + 401;
    wait_core_edges(8);
    push_packet(TYPE_WRITE, 4'd3, ADDR_CTRL, 32'h0000_0012);
    push_packet(TYPE_READ, 4'd0, ADDR_ID, 32'h0);
    wait_ring_sent();
    reg_write(ADDR_LOG_ADDR, 32'h3C, TYPE_CORE_RESET);
    reg_read(ADDR_ID, value, TYPE_CORE_RESET);
    push_packet(TYPE_OK, 4'd7, ADDR_LOG_ADDR, 32'h0000_0044);
    wait_ring_sent();
    while (core_edge <= core_reset_last + CORE_BAND_LAST)
      @(negedge clk_core);
    reg_check(ADDR_LOG_ADDR, 32'h0);
    reg_write(ADDR_LOG_ADDR, 32'h3D);
    reg_check(ADDR_LOG_ADDR, 32'h3D);
  endtask

  // ----------------------------------------------------------------------
  // First request after a core reset
  // ----------------------------------------------------------------------

  // Starts a core reset of `length` edges, at least 8 edges ahead, and
  // picks the start so that the nearest ring edge before core edge
  // `edge_n` after the release (after = 0), or after it (after = 1), lies
  // within one core period of it. Edge n after the release is core edge
  // core_reset_last + n.
  task automatic start_core_reset_near(input longint length, input int edge_n, input bit after);
    real    edge_time;
    real    steps;
    real    offset;
    real    best;
    longint lead;
    longint chosen;
    @(negedge clk_core);
    best   = 2.0 * ring_period_ns;
    chosen = 8;
    for (lead = 8; lead <= 8 + longint'($ceil(ring_period_ns / core_period_ns)); lead++) begin
      edge_time = $realtime + core_low_ns + real'(lead + length + longint'(edge_n) - 1) * core_period_ns;
      steps     = (edge_time - ring_edge_time) / ring_period_ns;
      if (after)
        offset = ring_edge_time + ($floor(steps + PLACE_GUARD_NS / ring_period_ns) + 1.0) * ring_period_ns - edge_time;
      else
        offset = edge_time - ring_edge_time - ($ceil(steps - PLACE_GUARD_NS / ring_period_ns) - 1.0) * ring_period_ns;
      if (offset < best) begin
        best   = offset;
        chosen = lead;
      end
    end
    core_reset_first = core_edge + 1 + chosen;
    core_reset_last  = core_reset_first + length - 1;
  endtask

  // Sends an own request whose last payload byte is sampled at ring edge r,
  // with ring edge r - 1 the last one before core edge `edge_number`
  // (after = 0) or the first one after it (after = 1). A ring edge within
  // PLACE_GUARD_NS of the core edge counts as meeting it and is skipped.
  task automatic placed_request(input bit write, input logic [13:0] address, input logic [31:0] data,
                                input longint edge_number, input bit after,
                                output int kind, output logic [31:0] read_data);
    real    edge_time;
    real    sampled;
    real    offset;
    longint slot;
    while (ring_tx.size() > 0 || node_holds || resp_collecting)
      @(negedge clk_ring);
    @(negedge clk_core);
    edge_time = $realtime + core_low_ns + real'(edge_number - core_edge - 1) * core_period_ns;

    // Pushed at ring edge s, the header is sampled at s + 1 and the last
    // payload byte at s + 8, so r - 1 is s + 7.
    forever begin
      @(posedge clk_ring);
      sampled = $realtime + 7.0 * ring_period_ns;
      if (!after && sampled + ring_period_ns >= edge_time - PLACE_GUARD_NS) begin
        if (sampled >= edge_time - PLACE_GUARD_NS)
          report_error($sformatf("no room to place a request before core edge %0d", edge_number - base_edge));
        break;
      end
      if (after && sampled > edge_time + PLACE_GUARD_NS) begin
        if (sampled - ring_period_ns > edge_time + PLACE_GUARD_NS)
          report_error($sformatf("no room to place a request after core edge %0d", edge_number - base_edge));
        break;
      end
    end
    slot   = ring_slot + 8;
    offset = sampled - edge_time;
    send_request(write, address, data, kind, read_data);
    $display("core reset ending at edge %0d: last payload byte at ring slot %0d, ring edge before it %0.3f ns from core edge %0d, response %0d",
             core_reset_last - base_edge, slot, offset, edge_number - core_reset_last, kind);
  endtask

  // A request whose ring edge r - 1 comes before core edge 34 after the
  // release is refused, and one whose r - 1 comes after core edge 36 is
  // taken. Each bound is tried after an 8-edge reset, the shortest allowed,
  // with r - 1 less than a core period from the band.
  task automatic core_reset_bound_checks();
    int          kind;
    logic [31:0] value;

    // last ring edge before the band: refused and not applied
    reg_write(ADDR_LOG_ADDR, 32'h3C);
    start_core_reset_near(8, CORE_BAND_FIRST, 1'b0);
    placed_request(1'b1, ADDR_LOG_ADDR, 32'h55, core_reset_last + CORE_BAND_FIRST, 1'b0, kind, value);
    if (kind != int'(TYPE_CORE_RESET))
      report_error($sformatf("write 00a before the core reset band: response %0d, expected CORE_RESET", kind));
    while (core_edge <= core_reset_last + CORE_BAND_LAST)
      @(negedge clk_core);
    reg_check(ADDR_LOG_ADDR, 32'h0);

    // first ring edge after the band: taken, with reset values
    reg_write(ADDR_LOG_ADDR, 32'h3D);
    start_core_reset_near(8, CORE_BAND_LAST, 1'b1);
    placed_request(1'b0, ADDR_LOG_ADDR, 32'h0, core_reset_last + CORE_BAND_LAST, 1'b1, kind, value);
    if (kind != int'(TYPE_OK) || value !== 32'h0)
      report_error($sformatf("read 00a after the core reset band: response %0d, value %08h, expected OK and 0",
                             kind, value));
  endtask

  // ----------------------------------------------------------------------
  // Headroom of a quiet chain
  // ----------------------------------------------------------------------

  // Chains 0 to 2 carry a strong DC level, chain 3 carries zeros and alone
  // has agc_enable. Its level and its wideband power are 0, so its first
  // clean window (frames 8 to 11) raises it by min((128 - 0) >>> 1,
  // (100 - 0) >>> 1) = 50 to 114. Beats stay queued, since their values are
  // the model's business.
  task automatic headroom_check();
    logic [47:0] dc_level;
    longint      first;
    int          n;
    ready_mode = 2'd0;
    wait_core_edges(4);
    core_reset_first = core_edge + 2;
    core_reset_last  = core_edge + 9;
    wait_core_edges(24);
    reg_write(ADDR_WINDOW, {8'd128, 8'd80, 8'd2, 8'd2});
    reg_write(ADDR_LIMIT, {7'd0, 9'd100, 1'b0, 7'd127, 1'b0, 7'd0});
    reg_write(ADDR_CTRL, 32'hF8);
    dc_level = {12'd0, 12'd1000, 12'd1000, 12'd1000};
    first    = core_edge + 4;
    for (n = 0; n < 16 * 16; n++)
      bench_samples[first + 3 * n] = {4'h0, dc_level, 48'h0};
    bench_gain_word   = {7'd114, 7'd64, 7'd64, 7'd64};
    bench_gain_edge   = first;
    bench_gain_latest = first + 16 * 48 + 600;
    while (core_edge < bench_gain_latest + 4)
      @(negedge clk_core);
  endtask

  // Every chain clips on its first sample with a backoff of 0 and the
  // longest hold-off, then carries zeros. Windows from frame 8 on are clean
  // and ask for +64 (target 128, level 0, headroom over 100 with wbceil
  // 511), but the running hold-off keeps every code at 64.
  task automatic holdoff_check();
    longint first;
    int     n;
    wait_core_edges(4);
    core_reset_first = core_edge + 2;
    core_reset_last  = core_edge + 9;
    wait_core_edges(24);
    reg_write(ADDR_WINDOW, {8'd128, 8'd80, 8'd2, 8'd2});
    reg_write(ADDR_LIMIT, {7'd0, 9'd511, 1'b0, 7'd127, 1'b0, 7'd0});
    reg_write(ADDR_CLIP, {16'hFFFF, 16'd0});
    first = core_edge + 4;
    bench_samples[first] = {4'hF, 96'h0};
    for (n = 1; n < 16 * 16; n++)
      bench_samples[first + 3 * n] = {4'h0, 96'h0};
    while (core_edge < first + 16 * 48 + 600)
      @(negedge clk_core);
  endtask

  // ----------------------------------------------------------------------
  // First cycle after a core reset
  // ----------------------------------------------------------------------

  // With the two-flop release the core leaves reset two edges after the
  // first edge with rst_core_n high. Overloaded samples up to then are
  // ignored, and the one at the first edge out of reset backs chain 0 off
  // from 64 by the reset CLIP.backoff of 12 three edges later.
  task automatic core_reset_release_check();
    longint first;
    longint sample_edge;
    wait_core_edges(4);
    core_reset_quiet = 2;
    first            = core_edge + 2;
    core_reset_first = first;
    core_reset_last  = first + 7;
    for (sample_edge = first - 1; sample_edge <= first + 9; sample_edge++)
      bench_samples[sample_edge] = {4'hF, 96'h0};
    bench_samples[first - 1]  = {4'h0, 96'h0};
    bench_samples[first + 10] = {4'h1, 96'h0};
    bench_gain_word = {3{7'd64}} << 7 | 28'(7'd52);
    bench_gain_edge   = first + 13;
    bench_gain_latest = first + 13;
    while (core_edge < first + 24)
      @(negedge clk_core);
    core_reset_quiet = RESET_QUIET_EDGES;
    if (bench_gain_edge >= 0)
      report_error("no backoff for the sample in the first cycle after a core reset");
  endtask

  // ----------------------------------------------------------------------
  // Resets with scan_mode high
  // ----------------------------------------------------------------------

  // With scan_mode high the pin drives the core reset directly, so a sample
  // at the first edge with rst_core_n high is taken; its overload backs
  // chain 0 off from 64 by the reset CLIP.backoff of 12 three edges later.
  task automatic scan_mode_core_reset_check();
    longint first;
    wait_core_edges(4);
    scan_mode        = 1'b1;
    core_reset_quiet = 0;
    first            = core_edge + 2;
    core_reset_first = first;
    core_reset_last  = first + 7;
    bench_samples[first + 8] = {4'h1, 96'h0};
    bench_gain_word   = {3{7'd64}} << 7 | 28'(7'd52);
    bench_gain_edge   = first + 11;
    bench_gain_latest = first + 11;
    while (core_edge < first + 20)
      @(negedge clk_core);
    scan_mode        = 1'b0;
    core_reset_quiet = RESET_QUIET_EDGES;
    if (bench_gain_edge >= 0)
      report_error("no backoff after the reset with scan_mode high");
  endtask

  // With scan_mode high a header at the first ring edge with rst_ring_n high
  // opens a request, which is answered.
  task automatic scan_mode_ring_reset_check();
    int count_before;
    wait_ring_slots(4);
    scan_mode        = 1'b1;
    count_before     = resp_count;
    ring_reset_from  = ring_slot + 1;
    ring_reset_to    = ring_slot + 9;
    ring_tx_in_reset = 1'b1;
    repeat (8)
      ring_tx.push_back(IDLE);
    push_packet(TYPE_READ, 4'(NODE_ID), ADDR_ID, 32'h0);
    ring_accesses++;
    wait_ring_sent();
    ring_tx_in_reset = 1'b0;
    wait_ring_slots(40);
    scan_mode = 1'b0;
    if (resp_count == count_before)
      report_error("no response to a request at the first edge after a ring reset with scan_mode high");
    else if (resp_type !== TYPE_OK || resp_data !== ID_VALUE)
      report_error($sformatf("request after a ring reset with scan_mode high: response %0d data %08h",
                             resp_type, resp_data));
  endtask

  // ----------------------------------------------------------------------
  // Coefficient banks
  // ----------------------------------------------------------------------

  // Both banks reset to the same prototype. Every shadow word takes a write
  // and reads it back with its upper half clear, and the active bank holds
  // until the commit and then reads the new words.
  task automatic coefficient_checks();
    logic [31:0] active [COEFS];
    logic [31:0] value;
    logic [31:0] pattern;
    int          i;
    for (i = 0; i < COEFS; i++) begin
      reg_read(ADDR_COEF_ACTIVE + 14'(i), active[i]);
      reg_check(ADDR_COEF_SHADOW + 14'(i), active[i]);
      if (active[i][31:16] !== 16'h0)
        report_error($sformatf("COEF_ACTIVE[%0d] = %08h has bits above 15", i, active[i]));
    end
    for (i = 0; i < COEFS; i++) begin
      pattern = {16'hA5A5 ^ 16'(i), 16'(i * 1237) ^ 16'h8001};
      reg_write(ADDR_COEF_SHADOW + 14'(i), pattern);
      reg_check(ADDR_COEF_SHADOW + 14'(i), {16'h0, pattern[15:0]});
    end
    for (i = 0; i < COEFS; i += 7)
      reg_check(ADDR_COEF_ACTIVE + 14'(i), active[i]);
    reg_write(ADDR_COMMIT, 32'h1);
    for (i = 0; i < COEFS; i++) begin
      pattern = {16'hA5A5 ^ 16'(i), 16'(i * 1237) ^ 16'h8001};
      reg_check(ADDR_COEF_ACTIVE + 14'(i), {16'h0, pattern[15:0]});
    end
    reg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b0)
      report_error("STATUS.commit_pending still set after an idle commit");
  endtask

  // ----------------------------------------------------------------------
  // Forwarding and cut packets
  // ----------------------------------------------------------------------

  task automatic ring_forwarding_checks();
    int node;
    int kind;

    // every type for every other node, and reserved types and responses for
    // this node, pass unchanged
    for (node = 0; node < 16; node++) begin
      for (kind = 0; kind < 8; kind++) begin
        if (node == NODE_ID && (kind == int'(TYPE_WRITE) || kind == int'(TYPE_READ)))
          continue;
        push_packet(3'(kind), 4'(node), 14'(node * 977 + kind * 131), 32'(node * 32'h0111_1111 + kind));
      end
      wait_ring_sent();
    end

    // idle bytes with node bits and stray payload bytes pass unchanged
    for (node = 0; node < 16; node++)
      ring_tx.push_back(8'h80 | 8'(node));
    for (node = 0; node < 128; node += 9)
      ring_tx.push_back(8'(node));
    wait_ring_sent();

    // forwarded traffic right after a request and its response
    push_packet(TYPE_READ, 4'(NODE_ID), ADDR_ID, 32'h0);
    ring_accesses++;
    while (node_holds || ring_tx.size() > 0)
      @(negedge clk_ring);
    push_packet(TYPE_WRITE, 4'd2, ADDR_ID, 32'hDEAD_BEEF);
    wait_ring_sent();

    // own WRITE cut by an idle byte, which writes nothing and gets no
    // response, and whose tail bytes pass as strays
    reg_write(ADDR_LOG_ADDR, 32'h17);
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h99);
    ring_tx.insert(4, IDLE);
    wait_ring_sent();
    wait_ring_slots(30);
    reg_check(ADDR_LOG_ADDR, 32'h17);

    // own WRITE cut by another node's header, whose packet passes
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h55);
    ring_tx = ring_tx[0:2];
    push_packet(TYPE_READ, 4'd9, ADDR_LOG_ADDR, 32'h0);
    wait_ring_sent();
    wait_ring_slots(30);
    reg_check(ADDR_LOG_ADDR, 32'h17);

    // own WRITE cut by a new own READ, which is answered
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h33);
    ring_tx = ring_tx[0:5];
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_LOG_ADDR, 32'h17);

    // a request that completes while the node holds one is discarded
    reg_write(ADDR_LOG_ADDR, 32'h29);
    push_packet(TYPE_READ, 4'(NODE_ID), ADDR_ID, 32'h0);
    push_packet(TYPE_WRITE, 4'(NODE_ID), ADDR_LOG_ADDR, 32'h2B);
    ring_accesses += 2;
    wait_ring_sent();
    wait_ring_slots(30);
    reg_check(ADDR_LOG_ADDR, 32'h29);

    // payload bytes of zero are data
    reg_write(ADDR_LOG_ADDR, 32'h00);
    reg_check(ADDR_LOG_ADDR, 32'h00);
    reg_write(ADDR_LOG_ADDR, 32'h80);
    reg_check(ADDR_LOG_ADDR, 32'h80);
  endtask

endmodule
