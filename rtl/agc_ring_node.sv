// ----------------------------------------------------------------------
// agc_ring_node.sv    Register ring node and ring half of the handshake
// ----------------------------------------------------------------------

module agc_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ring bytes
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // request to the core, held while ring_req is high
  output logic        ring_req,
  output logic [13:0] ring_addr,
  output logic        ring_write,
  output logic [31:0] ring_wdata,

  // response from the core, held while core_ack is high
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        core_reset_state
);

  localparam logic [3:0] NODE         = 4'(NODE_ID);
  localparam logic [7:0] IDLE_BYTE    = 8'h80;
  localparam logic [2:0] TYPE_WRITE   = 3'd1;
  localparam logic [2:0] TYPE_READ    = 3'd2;
  localparam logic [2:0] TYPE_OK      = 3'd4;
  localparam logic [2:0] TYPE_ADDRESS = 3'd5;
  localparam logic [2:0] TYPE_RESET   = 3'd6;

  // ----------------------------------------------------------------------
  // Crossings from clk_core
  // ----------------------------------------------------------------------

  logic ack_seen;
  logic core_in_reset;

  agc_sync2 u_sync_ack (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  agc_sync2 u_sync_core_reset (
    .clk (clk),
    .d   (core_reset_state),
    .q   (core_in_reset)
  );

  // ----------------------------------------------------------------------
  // Input byte
  // ----------------------------------------------------------------------

  // Reset loads idle, so the last byte seen in reset is never parsed
  logic [7:0] in_byte;

  always_ff @(posedge clk) begin
    if (rst)
      in_byte <= IDLE_BYTE;
    else
      in_byte <= ring_in;
  end

  logic       control_byte;
  logic [2:0] byte_type;
  logic       header_byte;
  logic       own_request;

  assign control_byte = in_byte[7];
  assign byte_type    = in_byte[6:4];
  assign header_byte  = control_byte & (byte_type != 3'd0);
  assign own_request  = header_byte & (in_byte[3:0] == NODE)
                      & ((byte_type == TYPE_WRITE) | (byte_type == TYPE_READ));

  // ----------------------------------------------------------------------
  // Packet parser
  // ----------------------------------------------------------------------

  // Any control byte ends the packet in progress, complete or not, and a
  // header starts the next one.
  logic       in_packet;
  logic       packet_own;
  logic       packet_write;
  logic [2:0] payload_count;
  logic       payload_byte;
  logic       own_payload;
  logic       request_done;

  assign payload_byte = ~control_byte & in_packet;
  assign own_payload  = payload_byte & packet_own;
  assign request_done = own_payload & (payload_count == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet     <= 1'b0;
      packet_own    <= 1'b0;
      packet_write  <= 1'b0;
      payload_count <= '0;
    end else if (control_byte) begin
      in_packet     <= header_byte;
      packet_own    <= own_request;
      packet_write  <= byte_type == TYPE_WRITE;
      payload_count <= '0;
    end else if (in_packet) begin
      in_packet     <= payload_count != 3'd6;
      payload_count <= payload_count + 3'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Own request assembly
  // ----------------------------------------------------------------------

  // Payload bytes 1 to 6 of an own request shift in here, and byte 7 joins
  // them straight from the input register when the request is taken.
  logic        assembly_clk;
  logic [41:0] assembly;

  agc_clock_gate u_cg_assembly (
    .clk          (clk),
    .enable       (own_payload),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {assembly[34:0], in_byte[6:0]};
  end

  // ----------------------------------------------------------------------
  // Held request
  // ----------------------------------------------------------------------

  logic pending;
  logic sending;
  logic busy;
  logic accept;

  assign busy   = pending | ring_req | sending;
  assign accept = request_done & ~busy;

  // The payload registers have no reset, so a ring reset never changes a
  // request that the core may still be taking.
  logic held_clk;

  agc_clock_gate u_cg_held (
    .clk          (clk),
    .enable       (accept),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    ring_addr  <= assembly[41:28];
    ring_write <= packet_write;
    ring_wdata <= {assembly[24:0], in_byte[6:0]};
  end

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  logic raise;
  logic answer_now;
  logic answer_reset;

  // req rises only with the acknowledge low and the core out of reset,
  // and falls on the acknowledge or on a core reset.
  assign raise        = pending & ~core_in_reset & ~ack_seen;
  assign answer_reset = core_in_reset & (accept | pending | ring_req);
  assign answer_now   = answer_reset | (ring_req & ack_seen);

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (accept & ~core_in_reset)
      pending <= 1'b1;
    else if (raise | answer_reset)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_req <= 1'b0;
    else if (raise)
      ring_req <= 1'b1;
    else if (answer_now)
      ring_req <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------

  logic        response_clk;
  logic [2:0]  response_type;
  logic [31:0] response_data;

  agc_clock_gate u_cg_response (
    .clk          (clk),
    .enable       (answer_now),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst | answer_reset) begin
      response_type <= TYPE_RESET;
      response_data <= '0;
    end else begin
      response_type <= core_error ? TYPE_ADDRESS : TYPE_OK;
      response_data <= core_rdata;
    end
  end

  logic [2:0] send_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending    <= 1'b0;
      send_count <= '0;
    end else if (answer_now) begin
      sending    <= 1'b1;
      send_count <= '0;
    end else if (sending) begin
      sending    <= send_count != 3'd7;
      send_count <= send_count + 3'd1;
    end
  end

  logic [7:0] response_byte;

  always_comb begin
    case (send_count)
      3'd0:    response_byte = {1'b1, response_type, NODE};
      3'd1:    response_byte = {1'b0, ring_addr[13:7]};
      3'd2:    response_byte = {1'b0, ring_addr[6:0]};
      3'd3:    response_byte = {4'b0, response_data[31:28]};
      3'd4:    response_byte = {1'b0, response_data[27:21]};
      3'd5:    response_byte = {1'b0, response_data[20:14]};
      3'd6:    response_byte = {1'b0, response_data[13:7]};
      default: response_byte = {1'b0, response_data[6:0]};
    endcase
  end

  // ----------------------------------------------------------------------
  // Output byte
  // ----------------------------------------------------------------------

  // A response takes the next eight output bytes, and every byte of an
  // own request leaves as idle.
  always_ff @(posedge clk) begin
    if (rst)
      ring_out <= IDLE_BYTE;
    else if (sending)
      ring_out <= response_byte;
    else if (own_request | own_payload)
      ring_out <= IDLE_BYTE;
    else
      ring_out <= in_byte;
  end

endmodule
