// ----------------------------------------------------------------------
// agc_acc_mem.sv    Accumulator register file wrapper
// ----------------------------------------------------------------------

module agc_acc_mem (
  input  logic        clk,
  input  logic        rst,

  // write port
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,

  // read port
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // A word recurs once a frame, long after its write, so a read never
  // meets a write of the same word.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(write_enable && read_enable && write_address == read_address));
  end

endmodule
