// ----------------------------------------------------------------------
// agc_delay_ctrl.sv    Delay-line writes and filter slot schedule
// ----------------------------------------------------------------------

module agc_delay_ctrl #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // input band
  input  logic         band_valid,
  input  logic         band_write_even,
  input  logic         band_write_odd,
  output logic         write_open_even,
  output logic         write_open_odd,

  // delay-line ports, all from flip-flops
  output logic [5:0]   write_address,
  output logic         read_enable_even,
  output logic         read_enable_odd,
  output logic [5:0]   read_address_even,
  output logic [5:0]   read_address_odd,

  // engine step of the read issued at the next edge
  output logic         step_valid,
  output logic         step_real,
  output logic         step_start,
  output logic         step_first,
  output logic         step_final,
  output logic [3:0]   step_branch,
  output logic [5:0]   coef_index_even,
  output logic [5:0]   coef_index_odd,
  output logic         coef_use_even,
  output logic         coef_use_odd,
  output logic         coef_negate_even,
  output logic         coef_negate_odd,

  // coefficient commit boundary
  output logic         commit_allow,

  // status
  output logic [15:0]  frames_written,
  output logic         overrun_pulse
);

  localparam int CYCLES     = (TAPS + 1) / 2;
  localparam int LAST_CYCLE = CYCLES - 1;
  localparam int HALF_TAPS  = 8 * TAPS;

  // ======================================================================
  // Write side
  // ======================================================================

  // The write state after edge m describes the sample captured at m, so
  // the write address and enable reach the buffers at m + 1 from flops.
  logic [3:0]  write_index;
  logic [1:0]  write_block;
  logic        frame_accepted;
  logic        frame_parity;
  logic [2:0]  frame_number;
  logic [7:0]  slot_written;
  logic [2:0]  slots_done;

  logic        band_write;
  logic [3:0]  next_index;
  logic        next_is_start;
  logic [2:0]  slots_done_next;
  logic [2:0]  frame_lead;
  logic        accept_now;
  logic        open_next;
  logic        parity_next;
  logic        frame_complete_next;

  // engine read state, declared here for the overrun check
  logic        read_valid;
  logic        read_real;
  logic        read_last;

  assign band_write      = band_write_even | band_write_odd;
  assign next_index      = write_index + {3'd0, band_valid};
  assign next_is_start   = (next_index == 4'd0);

  // overrun check against the slots ended at the capture edge
  assign slots_done_next = slots_done + {2'd0, read_valid & read_real & read_last};
  assign frame_lead      = frame_number - slots_done_next;
  assign accept_now      = (frame_lead <= 3'd2);

  assign open_next       = next_is_start ? accept_now : frame_accepted;
  assign parity_next     = next_is_start ? frame_number[0] : frame_parity;
  assign write_open_even = open_next & ~parity_next;
  assign write_open_odd  = open_next & parity_next;

  assign frame_complete_next = band_write & (write_index == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index    <= '0;
      write_block    <= '0;
      frame_accepted <= 1'b0;
      frame_parity   <= 1'b0;
    end else begin
      write_index <= next_index;
      if (next_is_start) begin
        write_block    <= frame_number[2:1];
        frame_accepted <= accept_now;
        frame_parity   <= frame_number[0];
      end
    end
  end

  assign write_address = {write_block, write_index};

  // frame numbering, written flags and frame count
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number   <= '0;
      slot_written   <= '0;
      frames_written <= '0;
      overrun_pulse  <= 1'b0;
      slots_done     <= '0;
    end else begin
      if (band_write && write_index == 4'd0)
        frame_number <= frame_number + 3'd1;
      if (band_write)
        slot_written[{write_block, band_write_odd}] <= 1'b1;
      if (frame_complete_next)
        frames_written <= frames_written + 16'd1;
      overrun_pulse <= band_valid & (write_index == 4'd0) & ~frame_accepted;
      slots_done    <= slots_done_next;
    end
  end

  // ======================================================================
  // Engine slot schedule
  // ======================================================================

  // The read state after edge R - 1 describes the read issued at edge R.
  logic [3:0]  read_branch;
  logic [1:0]  read_cycle;
  logic [2:0]  next_frame;

  logic        slot_over;
  logic        frame_ready;
  logic        start_real;
  logic        start_bubble;
  logic        read_valid_next;
  logic        read_real_next;
  logic [3:0]  read_branch_next;
  logic [1:0]  read_cycle_next;
  logic [2:0]  read_frame_next;
  logic        read_last_next;
  logic [2:0]  read_frame;

  assign slot_over    = ~read_valid | read_last;
  assign frame_ready  = (frames_written[2:0] + {2'd0, frame_complete_next}) != next_frame;
  assign start_real   = slot_over & frame_ready;
  assign start_bubble = slot_over & ~frame_ready & read_valid & read_real;

  always_comb begin
    read_valid_next  = read_valid;
    read_real_next   = read_real;
    read_branch_next = read_branch;
    read_cycle_next  = read_cycle;
    read_frame_next  = read_frame;
    if (slot_over) begin
      read_valid_next  = start_real | start_bubble;
      read_real_next   = start_real;
      read_branch_next = '0;
      read_cycle_next  = '0;
      read_frame_next  = next_frame;
    end else if (read_cycle == 2'(LAST_CYCLE)) begin
      read_branch_next = read_branch + 4'd1;
      read_cycle_next  = '0;
    end else begin
      read_cycle_next  = read_cycle + 2'd1;
    end
  end

  assign read_last_next = read_valid_next & (read_branch_next == 4'd15)
                        & (read_cycle_next == 2'(LAST_CYCLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_real   <= 1'b0;
      read_last   <= 1'b0;
      read_branch <= '0;
      read_cycle  <= '0;
      read_frame  <= '0;
      next_frame  <= '0;
    end else begin
      read_valid  <= read_valid_next;
      read_real   <= read_real_next;
      read_last   <= read_last_next;
      read_branch <= read_branch_next;
      read_cycle  <= read_cycle_next;
      read_frame  <= read_frame_next;
      if (start_real)
        next_frame <= next_frame + 3'd1;
    end
  end

  // ======================================================================
  // Read addresses and coefficient selection
  // ======================================================================

  // Taps 2j and 2j + 1 come from frames f - 2j and f - 2j - 1, one from
  // each parity. Frame f decides which buffer holds the even tap.
  logic [2:0]  tap_frame;
  logic [2:0]  frame_even;
  logic [2:0]  frame_odd;
  logic [2:0]  tap_even;
  logic [2:0]  tap_odd;
  logic [6:0]  raw_index_even;
  logic [6:0]  raw_index_odd;
  logic [5:0]  index_even_next;
  logic [5:0]  index_odd_next;
  logic        use_even_next;
  logic        use_odd_next;

  assign tap_frame  = read_frame_next - {read_cycle_next, 1'b0};
  assign frame_even = read_frame_next[0] ? tap_frame - 3'd1 : tap_frame;
  assign frame_odd  = read_frame_next[0] ? tap_frame : tap_frame - 3'd1;
  assign tap_even   = {read_cycle_next, read_frame_next[0]};
  assign tap_odd    = {read_cycle_next, ~read_frame_next[0]};

  assign use_even_next = read_valid_next & read_real_next & (32'(tap_even) < TAPS)
                       & slot_written[frame_even];
  assign use_odd_next  = read_valid_next & read_real_next & (32'(tap_odd) < TAPS)
                       & slot_written[frame_odd];

  // stored half of the symmetric prototype
  assign raw_index_even  = {tap_even, read_branch_next};
  assign raw_index_odd   = {tap_odd, read_branch_next};
  assign index_even_next = 6'((32'(raw_index_even) < HALF_TAPS) ? raw_index_even
                                : 7'(2 * HALF_TAPS - 1) - raw_index_even);
  assign index_odd_next  = 6'((32'(raw_index_odd) < HALF_TAPS) ? raw_index_odd
                                : 7'(2 * HALF_TAPS - 1) - raw_index_odd);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_even  <= 1'b0;
      read_enable_odd   <= 1'b0;
      read_address_even <= '0;
      read_address_odd  <= '0;
      coef_index_even   <= '0;
      coef_index_odd    <= '0;
      coef_use_even     <= 1'b0;
      coef_use_odd      <= 1'b0;
      coef_negate_even  <= 1'b0;
      coef_negate_odd   <= 1'b0;
    end else begin
      read_enable_even  <= use_even_next;
      read_enable_odd   <= use_odd_next;
      read_address_even <= {frame_even[2:1], ~read_branch_next};
      read_address_odd  <= {frame_odd[2:1], ~read_branch_next};
      coef_index_even   <= index_even_next;
      coef_index_odd    <= index_odd_next;
      coef_use_even     <= use_even_next;
      coef_use_odd      <= use_odd_next;
      coef_negate_even  <= tap_even[0];
      coef_negate_odd   <= tap_odd[0];
    end
  end

  // step description for the coefficient bank and the lanes
  assign step_valid  = read_valid;
  assign step_real   = read_real;
  assign step_start  = read_valid & read_real & (read_branch == 4'd0) & (read_cycle == 2'd0);
  assign step_first  = (read_cycle == 2'd0);
  assign step_final  = (read_cycle == 2'(LAST_CYCLE));
  assign step_branch = read_branch;

  // The active bank may change at the next edge unless that edge issues
  // a read of a real slot other than its first or last. A copy at the
  // first read reaches that read through the bypass in the bank.
  assign commit_allow = ~(read_valid & read_real & ~read_last & ~step_start);

endmodule
