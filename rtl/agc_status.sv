// ----------------------------------------------------------------------
// agc_status.sv    RSSI log queue and status stream
// ----------------------------------------------------------------------

module agc_status (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // log writes and queueing from the decision unit
  input  logic         log_write_valid,
  input  logic         log_write_first,
  input  logic [3:0]   log_write_subch,
  input  logic [31:0]  log_write_data,
  input  logic         window_done,
  input  logic [15:0]  window_map,

  // LOG_DATA reads and STATUS fields
  input  logic         log_read_request,
  input  logic [7:0]   log_read_addr,
  output logic         log_read_valid,
  output logic [31:0]  log_read_data,
  output logic         log_drop_pulse,
  output logic [4:0]   queued_windows,

  // status stream pins
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [15:0]  sts_occupancy,
  output logic [31:0]  sts_rssi,
  output logic [3:0]   sts_subch
);

  // Reads in flight from the issue to the prefetch write take four edges,
  // so five entries keep one beat a cycle going.
  localparam int PREFETCH_DEPTH = 5;

  // ----------------------------------------------------------------------
  // Window queue
  // ----------------------------------------------------------------------

  logic [3:0] tail_slot;
  logic [4:0] queued;
  logic       queue_full;
  logic       window_logged;
  logic       write_now;
  logic       push;
  logic       dequeue;

  logic [3:0] out_slot;
  logic [3:0] out_word;
  logic       sts_last;

  logic [4:0] queued_after_push;

  assign queue_full        = queued[4];
  assign queued_after_push = queued + 5'(push);

  // A window is logged when the queue has room at its first write.
  assign write_now = log_write_valid & (log_write_first ? ~queue_full : window_logged);
  assign push      = window_done & window_logged;
  assign dequeue   = sts_valid & sts_ready & sts_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_logged  <= 1'b0;
      log_drop_pulse <= 1'b0;
      tail_slot      <= '0;
      queued         <= '0;
    end else begin
      if (log_write_valid & log_write_first)
        window_logged <= ~queue_full;
      else if (window_done)
        window_logged <= 1'b0;

      log_drop_pulse <= log_write_valid & log_write_first & queue_full;

      if (push)
        tail_slot <= tail_slot + 4'd1;

      if (dequeue)
        queued <= queued_after_push - 5'd1;
      else
        queued <= queued_after_push;
    end
  end

  assign queued_windows = queued;

  // ----------------------------------------------------------------------
  // Occupancy maps
  // ----------------------------------------------------------------------

  logic [15:0] slot_map [16];

  for (genvar slot = 0; slot < 16; slot++) begin : g_map
    logic map_clk;

    agc_clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (tail_slot == 4'(slot))),
      .test_enable  (scan_en),
      .reset_active (rst),
      .gated_clk    (map_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge map_clk) begin
      if (rst)
        stored <= '0;
      else
        stored <= window_map;
    end

    assign slot_map[slot] = stored;
  end

  // ----------------------------------------------------------------------
  // Port arbitration
  // ----------------------------------------------------------------------

  logic [3:0] read_slot;
  logic [3:0] read_word;
  logic [4:0] read_windows;
  logic       ring_busy;
  logic       ring_issue;
  logic       stream_issue;
  logic       stream_room;

  logic [2:0] prefetch_count;
  logic [2:0] stream_in_flight;

  logic       tag_ctrl_ring;
  logic       tag_ctrl_stream;
  logic       tag_macro_ring;
  logic       tag_macro_stream;
  logic       tag_data_stream;

  assign stream_in_flight = 3'(tag_ctrl_stream) + 3'(tag_macro_stream) + 3'(tag_data_stream);
  assign stream_room      = {1'b0, prefetch_count} + {1'b0, stream_in_flight} < 4'(PREFETCH_DEPTH);

  // A decision write wins the port, then a ring read, then a stream read.
  assign ring_issue   = ~write_now & log_read_request & ~ring_busy;
  assign stream_issue = ~write_now & ~ring_issue & (read_windows != '0) & stream_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot    <= '0;
      read_word    <= '0;
      read_windows <= '0;
      ring_busy    <= 1'b0;
    end else begin
      if (stream_issue) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15)
          read_slot <= read_slot + 4'd1;
      end

      read_windows <= read_windows + 5'(push) - 5'(stream_issue & (read_word == 4'd15));

      if (log_read_valid)
        ring_busy <= 1'b0;
      else if (ring_issue)
        ring_busy <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Macro control and read data
  // ----------------------------------------------------------------------

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce          <= 1'b0;
      mem_we          <= 1'b0;
      mem_addr        <= '0;
      mem_wdata       <= '0;
      tag_ctrl_ring   <= 1'b0;
      tag_ctrl_stream <= 1'b0;
    end else begin
      mem_ce          <= write_now | ring_issue | stream_issue;
      mem_we          <= write_now;
      tag_ctrl_ring   <= ring_issue;
      tag_ctrl_stream <= stream_issue;
      if (write_now) begin
        mem_addr  <= {tail_slot, log_write_subch};
        mem_wdata <= log_write_data;
      end else if (ring_issue) begin
        mem_addr <= log_read_addr;
      end else if (stream_issue) begin
        mem_addr <= {read_slot, read_word};
      end
    end
  end

  agc_log_mem u_log (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Read data arrives late in the cycle and goes straight into a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_macro_ring   <= 1'b0;
      tag_macro_stream <= 1'b0;
      tag_data_stream  <= 1'b0;
      log_read_valid   <= 1'b0;
      read_data        <= '0;
    end else begin
      tag_macro_ring   <= tag_ctrl_ring;
      tag_macro_stream <= tag_ctrl_stream;
      tag_data_stream  <= tag_macro_stream;
      log_read_valid   <= tag_macro_ring;
      read_data        <= mem_rdata;
    end
  end

  assign log_read_data = read_data;

  // ----------------------------------------------------------------------
  // Prefetch queue
  // ----------------------------------------------------------------------

  logic [31:0] prefetch [PREFETCH_DEPTH];
  logic [2:0]  prefetch_write_ptr;
  logic [2:0]  prefetch_read_ptr;
  logic        prefetch_ready;
  logic        load;
  logic        pop;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic entry_clk;

    agc_clock_gate u_gate (
      .clk          (clk),
      .enable       (tag_data_stream & (prefetch_write_ptr == 3'(i))),
      .test_enable  (scan_en),
      .reset_active (rst),
      .gated_clk    (entry_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk) begin
      if (rst)
        stored <= '0;
      else
        stored <= read_data;
    end

    assign prefetch[i] = stored;
  end

  logic [2:0]  prefetch_after_write;
  logic [31:0] prefetch_head;

  assign prefetch_ready       = prefetch_count != '0;
  assign prefetch_after_write = prefetch_count + 3'(tag_data_stream);

  always_comb begin
    prefetch_head = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (prefetch_read_ptr == 3'(i))
        prefetch_head = prefetch[i];
    end
  end

  // sts_ready comes late from the pin. It reaches only these two terms and
  // the dequeue, and through them only enables and the last select of each
  // counter.
  assign load = ~sts_valid | sts_ready;
  assign pop  = load & prefetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write_ptr <= '0;
      prefetch_read_ptr  <= '0;
      prefetch_count     <= '0;
      out_slot           <= '0;
      out_word           <= '0;
    end else begin
      if (tag_data_stream)
        prefetch_write_ptr <= (prefetch_write_ptr == 3'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_write_ptr + 3'd1;

      if (pop) begin
        prefetch_read_ptr <= (prefetch_read_ptr == 3'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_read_ptr + 3'd1;
        out_word          <= out_word + 4'd1;
        if (out_word == 4'd15)
          out_slot <= out_slot + 4'd1;
      end

      if (pop)
        prefetch_count <= prefetch_after_write - 3'd1;
      else
        prefetch_count <= prefetch_after_write;
    end
  end

  // ----------------------------------------------------------------------
  // Stream output registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid     <= 1'b0;
      sts_occupancy <= '0;
      sts_rssi      <= '0;
      sts_subch     <= '0;
      sts_last      <= 1'b0;
    end else if (load) begin
      sts_valid     <= prefetch_ready;
      sts_occupancy <= slot_map[out_slot];
      sts_rssi      <= prefetch_head;
      sts_subch     <= out_word;
      sts_last      <= out_word == 4'd15;
    end
  end

endmodule
