// ----------------------------------------------------------------------
// agc_dl_mem.sv    Delay-line buffer with registered read data
// ----------------------------------------------------------------------

module agc_dl_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // write port
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [47:0]  write_data,

  // read port
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [47:0]  read_data
);

  logic [63:0]  macro_data;
  logic         read_pending;
  logic         data_clk;

  // ======================================================================
  // Macro
  // ======================================================================

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // A frame is read only once complete, so no word is read and written
  // at the same edge. Only written words are read, so the spare bits
  // read back as zero.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_enable && read_enable && write_address == read_address));
      if (read_pending)
        assert (macro_data[63:48] == 16'd0);
    end
  end

  // ======================================================================
  // Read data register beside the macro pins
  // ======================================================================

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  agc_clock_gate u_cg_data (
    .clk          (clk),
    .enable       (read_pending),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst)
      read_data <= '0;
    else
      read_data <= macro_data[47:0];
  end

endmodule
