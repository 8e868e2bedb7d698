// ----------------------------------------------------------------------
// duitama_agc.sv    Subchannel RSSI and AGC block, top level
// ----------------------------------------------------------------------

module duitama_agc #(
  parameter int TAPS    = 5,
  parameter int NODE_ID = 1
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // samples
  input  logic         smp_valid,
  input  logic [47:0]  smp_i,
  input  logic [47:0]  smp_q,
  input  logic [3:0]   smp_ovl,

  // gain
  output logic [27:0]  gain_code,
  output logic         gain_strobe,

  // status stream
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [15:0]  sts_occupancy,
  output logic [31:0]  sts_rssi,
  output logic [3:0]   sts_subch,

  // register ring
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic                        rst_core;
  logic                        rst_ring;

  agc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  agc_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (rst_ring)
  );

  // scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------

  // settings
  logic [3:0]                  cfg_agc_enable;
  logic [3:0]                  cfg_clip_enable;
  logic [3:0]                  cfg_shift;
  logic [11:0]                 cfg_threshold;
  logic [6:0]                  cfg_backoff;
  logic [15:0]                 cfg_holdoff;
  logic [3:0]                  cfg_window;
  logic [2:0]                  cfg_smooth;
  logic [7:0]                  cfg_margin;
  logic [7:0]                  cfg_target;
  logic [6:0]                  cfg_gmin;
  logic [6:0]                  cfg_gmax;
  logic [8:0]                  cfg_wbceil;
  logic [15:0]                 cfg_mask;

  // ring request and response
  logic                        ring_req;
  logic [13:0]                 ring_addr;
  logic                        ring_write;
  logic [31:0]                 ring_wdata;
  logic                        core_ack;
  logic                        core_error;
  logic [31:0]                 core_rdata;
  logic                        core_reset_state;

  // coefficient access
  logic                        coef_write_valid;
  logic [5:0]                  coef_write_index;
  logic [15:0]                 coef_write_data;
  logic                        coef_write_ready;
  logic                        commit_request;
  logic                        commit_pending;
  logic [8*TAPS*16-1:0]        coef_shadow_flat;
  logic [8*TAPS*16-1:0]        coef_active_flat;

  // input band and trackers
  logic                        band_valid;
  logic [47:0]                 band_i;
  logic [47:0]                 band_q;
  logic [3:0]                  band_ovl;
  logic                        band_write_even;
  logic                        band_write_odd;
  logic [3:0]                  clip_flag;
  logic [3:0]                  clip_mid;
  logic [95:0]                 trk_power;

  // delay-line control
  logic                        write_open_even;
  logic                        write_open_odd;
  logic [5:0]                  write_address;
  logic                        read_enable_even;
  logic                        read_enable_odd;
  logic [5:0]                  read_address_even;
  logic [5:0]                  read_address_odd;
  logic                        step_valid;
  logic                        step_start;
  logic                        step_real;
  logic                        step_first;
  logic                        step_final;
  logic [3:0]                  step_branch;
  logic [5:0]                  coef_index_even;
  logic [5:0]                  coef_index_odd;
  logic                        coef_use_even;
  logic                        coef_use_odd;
  logic                        coef_negate_even;
  logic                        coef_negate_odd;
  logic                        commit_allow;
  logic [15:0]                 frames_written;
  logic                        overrun_pulse;

  // delay-line words of pair 0 (chains 0, 1) and pair 1 (chains 2, 3)
  logic [47:0]                 pair0_write_data;
  logic [47:0]                 pair1_write_data;
  logic [47:0]                 buf_e0_data;
  logic [47:0]                 buf_o0_data;
  logic [47:0]                 buf_e1_data;
  logic [47:0]                 buf_o1_data;

  // lane 0: coefficient steps, filter and rotator outputs
  logic                        lane0_valid;
  logic                        lane0_real;
  logic                        lane0_first;
  logic                        lane0_final;
  logic [3:0]                  lane0_branch;
  logic signed [16:0]          lane0_coef_even;
  logic signed [16:0]          lane0_coef_odd;
  logic                        filt0_valid;
  logic                        filt0_real;
  logic                        filt0_first;
  logic [3:0]                  filt0_branch;
  logic signed [15:0]          filt0_i_a;
  logic signed [15:0]          filt0_q_a;
  logic signed [15:0]          filt0_i_b;
  logic signed [15:0]          filt0_q_b;
  logic                        rot0_valid;
  logic                        rot0_real;
  logic                        rot0_first;
  logic [15:0]                 rot0_re_a;
  logic [15:0]                 rot0_im_a;
  logic [15:0]                 rot0_re_b;
  logic [15:0]                 rot0_im_b;

  // lane 1: coefficient steps, filter and rotator outputs
  logic                        lane1_valid;
  logic                        lane1_real;
  logic                        lane1_first;
  logic                        lane1_final;
  logic [3:0]                  lane1_branch;
  logic signed [16:0]          lane1_coef_even;
  logic signed [16:0]          lane1_coef_odd;
  logic                        filt1_valid;
  logic                        filt1_real;
  logic                        filt1_first;
  logic [3:0]                  filt1_branch;
  logic signed [15:0]          filt1_i_a;
  logic signed [15:0]          filt1_q_a;
  logic signed [15:0]          filt1_i_b;
  logic signed [15:0]          filt1_q_b;
  logic                        rot1_valid;
  logic                        rot1_real;
  logic                        rot1_first;
  logic [15:0]                 rot1_re_a;
  logic [15:0]                 rot1_im_a;
  logic [15:0]                 rot1_re_b;
  logic [15:0]                 rot1_im_b;

  // FFT outputs; the accumulators take valid, real, first and bin from the
  // first FFT of each lane
  logic                        fft0_valid;
  logic                        fft0_real;
  logic                        fft0_first;
  logic                        fft2_valid;
  logic                        fft2_real;
  logic                        fft2_first;
  logic [3:0]                  fft0_bin;
  logic [3:0]                  fft2_bin;
  logic [15:0]                 fft0_re;
  logic [15:0]                 fft0_im;
  logic [15:0]                 fft1_re;
  logic [15:0]                 fft1_im;
  logic [15:0]                 fft2_re;
  logic [15:0]                 fft2_im;
  logic [15:0]                 fft3_re;
  logic [15:0]                 fft3_im;

  // accumulator results, accumulator L in field L
  logic [1:0]                  acc_val_valid;
  logic [3:0]                  acc_val_chain;
  logic [7:0]                  acc_val_subch;
  logic [31:0]                 acc_val_s;
  logic                        acc_window_start;
  logic                        acc_window_last;
  logic [15:0]                 acc_window_first_frame;

  // decision, gain control and status
  logic                        update_valid;
  logic [31:0]                 update_delta;
  logic [15:0]                 update_first_frame;
  logic                        log_write_valid;
  logic                        log_write_first;
  logic [3:0]                  log_write_subch;
  logic [31:0]                 log_write_data;
  logic                        window_done;
  logic [15:0]                 window_map;
  logic [3:0]                  gain_event;
  logic [63:0]                 event_frame;
  logic                        gain_force_valid;
  logic [1:0]                  gain_force_chain;
  logic [6:0]                  gain_force_code;
  logic                        log_read_request;
  logic [7:0]                  log_read_addr;
  logic                        log_read_valid;
  logic [31:0]                 log_read_data;
  logic                        log_drop_pulse;
  logic [4:0]                  queued_windows;

  // ----------------------------------------------------------------------
  // Input band and power trackers
  // ----------------------------------------------------------------------

  agc_input_band u_band (
    .clk             (clk_core),
    .rst             (rst_core),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_ovl         (smp_ovl),
    .write_open_even (write_open_even),
    .write_open_odd  (write_open_odd),
    .band_valid      (band_valid),
    .band_i          (band_i),
    .band_q          (band_q),
    .band_ovl        (band_ovl),
    .band_write_even (band_write_even),
    .band_write_odd  (band_write_odd)
  );

  agc_tracker u_trk0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .sample_valid  (band_valid),
    .sample_i      (band_i[11:0]),
    .sample_q      (band_q[11:0]),
    .sample_ovl    (band_ovl[0]),
    .clip_flag     (clip_flag[0]),
    .power         (trk_power[23:0])
  );

  agc_tracker u_trk1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .sample_valid  (band_valid),
    .sample_i      (band_i[23:12]),
    .sample_q      (band_q[23:12]),
    .sample_ovl    (band_ovl[1]),
    .clip_flag     (clip_flag[1]),
    .power         (trk_power[47:24])
  );

  agc_tracker u_trk2 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .sample_valid  (band_valid),
    .sample_i      (band_i[35:24]),
    .sample_q      (band_q[35:24]),
    .sample_ovl    (band_ovl[2]),
    .clip_flag     (clip_flag[2]),
    .power         (trk_power[71:48])
  );

  agc_tracker u_trk3 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .sample_valid  (band_valid),
    .sample_i      (band_i[47:36]),
    .sample_q      (band_q[47:36]),
    .sample_ovl    (band_ovl[3]),
    .clip_flag     (clip_flag[3]),
    .power         (trk_power[95:72])
  );

  agc_clip_relay u_clip_relay (
    .clk       (clk_core),
    .rst       (rst_core),
    .clip_flag (clip_flag),
    .clip_mid  (clip_mid)
  );

  // ----------------------------------------------------------------------
  // Delay lines
  // ----------------------------------------------------------------------

  agc_delay_ctrl #(
    .TAPS (TAPS)
  ) u_dlc (
    .clk               (clk_core),
    .rst               (rst_core),
    .band_valid        (band_valid),
    .band_write_even   (band_write_even),
    .band_write_odd    (band_write_odd),
    .write_open_even   (write_open_even),
    .write_open_odd    (write_open_odd),
    .write_address     (write_address),
    .read_enable_even  (read_enable_even),
    .read_enable_odd   (read_enable_odd),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .step_valid        (step_valid),
    .step_start        (step_start),
    .step_real         (step_real),
    .step_first        (step_first),
    .step_final        (step_final),
    .step_branch       (step_branch),
    .coef_index_even   (coef_index_even),
    .coef_index_odd    (coef_index_odd),
    .coef_use_even     (coef_use_even),
    .coef_use_odd      (coef_use_odd),
    .coef_negate_even  (coef_negate_even),
    .coef_negate_odd   (coef_negate_odd),
    .commit_allow      (commit_allow),
    .frames_written    (frames_written),
    .overrun_pulse     (overrun_pulse)
  );

  // word layout {I, Q of the second chain, I, Q of the first chain}
  assign pair0_write_data = {band_i[23:12], band_q[23:12], band_i[11:0], band_q[11:0]};
  assign pair1_write_data = {band_i[47:36], band_q[47:36], band_i[35:24], band_q[35:24]};

  agc_dl_mem u_buf_e0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .write_enable  (band_write_even),
    .write_address (write_address),
    .write_data    (pair0_write_data),
    .read_enable   (read_enable_even),
    .read_address  (read_address_even),
    .read_data     (buf_e0_data)
  );

  agc_dl_mem u_buf_o0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .write_enable  (band_write_odd),
    .write_address (write_address),
    .write_data    (pair0_write_data),
    .read_enable   (read_enable_odd),
    .read_address  (read_address_odd),
    .read_data     (buf_o0_data)
  );

  agc_dl_mem u_buf_e1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .write_enable  (band_write_even),
    .write_address (write_address),
    .write_data    (pair1_write_data),
    .read_enable   (read_enable_even),
    .read_address  (read_address_even),
    .read_data     (buf_e1_data)
  );

  agc_dl_mem u_buf_o1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .write_enable  (band_write_odd),
    .write_address (write_address),
    .write_data    (pair1_write_data),
    .read_enable   (read_enable_odd),
    .read_address  (read_address_odd),
    .read_data     (buf_o1_data)
  );

  // ----------------------------------------------------------------------
  // Coefficient bank, filter lanes and rotators
  // ----------------------------------------------------------------------

  agc_coef_bank #(
    .TAPS (TAPS)
  ) u_coef (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .coef_write_valid (coef_write_valid),
    .coef_write_index (coef_write_index),
    .coef_write_data  (coef_write_data),
    .coef_write_ready (coef_write_ready),
    .commit_request   (commit_request),
    .commit_pending   (commit_pending),
    .coef_shadow_flat (coef_shadow_flat),
    .coef_active_flat (coef_active_flat),
    .commit_allow     (commit_allow),
    .step_valid       (step_valid),
    .step_start       (step_start),
    .step_real        (step_real),
    .step_first       (step_first),
    .step_final       (step_final),
    .step_branch      (step_branch),
    .coef_index_even  (coef_index_even),
    .coef_index_odd   (coef_index_odd),
    .coef_use_even    (coef_use_even),
    .coef_use_odd     (coef_use_odd),
    .coef_negate_even (coef_negate_even),
    .coef_negate_odd  (coef_negate_odd),
    .lane0_valid      (lane0_valid),
    .lane0_real       (lane0_real),
    .lane0_first      (lane0_first),
    .lane0_final      (lane0_final),
    .lane0_branch     (lane0_branch),
    .lane0_coef_even  (lane0_coef_even),
    .lane0_coef_odd   (lane0_coef_odd),
    .lane1_valid      (lane1_valid),
    .lane1_real       (lane1_real),
    .lane1_first      (lane1_first),
    .lane1_final      (lane1_final),
    .lane1_branch     (lane1_branch),
    .lane1_coef_even  (lane1_coef_even),
    .lane1_coef_odd   (lane1_coef_odd)
  );

  agc_filter_lane u_lane0 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .step_valid  (lane0_valid),
    .step_real   (lane0_real),
    .step_first  (lane0_first),
    .step_final  (lane0_final),
    .step_branch (lane0_branch),
    .coef_even   (lane0_coef_even),
    .coef_odd    (lane0_coef_odd),
    .data_even   (buf_e0_data),
    .data_odd    (buf_o0_data),
    .filt_valid  (filt0_valid),
    .filt_real   (filt0_real),
    .filt_first  (filt0_first),
    .filt_branch (filt0_branch),
    .filt_i_a    (filt0_i_a),
    .filt_q_a    (filt0_q_a),
    .filt_i_b    (filt0_i_b),
    .filt_q_b    (filt0_q_b)
  );

  agc_filter_lane u_lane1 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .step_valid  (lane1_valid),
    .step_real   (lane1_real),
    .step_first  (lane1_first),
    .step_final  (lane1_final),
    .step_branch (lane1_branch),
    .coef_even   (lane1_coef_even),
    .coef_odd    (lane1_coef_odd),
    .data_even   (buf_e1_data),
    .data_odd    (buf_o1_data),
    .filt_valid  (filt1_valid),
    .filt_real   (filt1_real),
    .filt_first  (filt1_first),
    .filt_branch (filt1_branch),
    .filt_i_a    (filt1_i_a),
    .filt_q_a    (filt1_q_a),
    .filt_i_b    (filt1_i_b),
    .filt_q_b    (filt1_q_b)
  );

  agc_rotator u_rot0 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .filt_valid  (filt0_valid),
    .filt_real   (filt0_real),
    .filt_first  (filt0_first),
    .filt_branch (filt0_branch),
    .filt_i_a    (filt0_i_a),
    .filt_q_a    (filt0_q_a),
    .filt_i_b    (filt0_i_b),
    .filt_q_b    (filt0_q_b),
    .rot_valid   (rot0_valid),
    .rot_real    (rot0_real),
    .rot_first   (rot0_first),
    .rot_re_a    (rot0_re_a),
    .rot_im_a    (rot0_im_a),
    .rot_re_b    (rot0_re_b),
    .rot_im_b    (rot0_im_b)
  );

  agc_rotator u_rot1 (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .filt_valid  (filt1_valid),
    .filt_real   (filt1_real),
    .filt_first  (filt1_first),
    .filt_branch (filt1_branch),
    .filt_i_a    (filt1_i_a),
    .filt_q_a    (filt1_q_a),
    .filt_i_b    (filt1_i_b),
    .filt_q_b    (filt1_q_b),
    .rot_valid   (rot1_valid),
    .rot_real    (rot1_real),
    .rot_first   (rot1_first),
    .rot_re_a    (rot1_re_a),
    .rot_im_a    (rot1_im_a),
    .rot_re_b    (rot1_re_b),
    .rot_im_b    (rot1_im_b)
  );

  // ----------------------------------------------------------------------
  // FFTs and power accumulators
  // ----------------------------------------------------------------------

  agc_fft16 u_fft0 (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .in_valid  (rot0_valid),
    .in_real   (rot0_real),
    .in_first  (rot0_first),
    .in_re     (rot0_re_a),
    .in_im     (rot0_im_a),
    .out_valid (fft0_valid),
    .out_real  (fft0_real),
    .out_first (fft0_first),
    .out_bin   (fft0_bin),
    .out_re    (fft0_re),
    .out_im    (fft0_im)
  );

  // The second FFT of a lane runs in step with the first, so its valid,
  // real, first and bin outputs are left open.
  agc_fft16 u_fft1 (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .in_valid  (rot0_valid),
    .in_real   (rot0_real),
    .in_first  (rot0_first),
    .in_re     (rot0_re_b),
    .in_im     (rot0_im_b),
    .out_valid (),
    .out_real  (),
    .out_first (),
    .out_bin   (),
    .out_re    (fft1_re),
    .out_im    (fft1_im)
  );

  agc_fft16 u_fft2 (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .in_valid  (rot1_valid),
    .in_real   (rot1_real),
    .in_first  (rot1_first),
    .in_re     (rot1_re_a),
    .in_im     (rot1_im_a),
    .out_valid (fft2_valid),
    .out_real  (fft2_real),
    .out_first (fft2_first),
    .out_bin   (fft2_bin),
    .out_re    (fft2_re),
    .out_im    (fft2_im)
  );

  agc_fft16 u_fft3 (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .in_valid  (rot1_valid),
    .in_real   (rot1_real),
    .in_first  (rot1_first),
    .in_re     (rot1_re_b),
    .in_im     (rot1_im_b),
    .out_valid (),
    .out_real  (),
    .out_first (),
    .out_bin   (),
    .out_re    (fft3_re),
    .out_im    (fft3_im)
  );

  agc_power_acc #(
    .TAPS (TAPS),
    .LANE (0)
  ) u_acc0 (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .bin_valid              (fft0_valid),
    .bin_real               (fft0_real),
    .bin_first              (fft0_first),
    .bin_index              (fft0_bin),
    .bin_re_a               (fft0_re),
    .bin_im_a               (fft0_im),
    .bin_re_b               (fft1_re),
    .bin_im_b               (fft1_im),
    .cfg_window             (cfg_window),
    .cfg_smooth             (cfg_smooth),
    .event_frame            (event_frame),
    .gain_event             (gain_event),
    .acc_val_valid          (acc_val_valid[0]),
    .acc_val_chain          (acc_val_chain[1:0]),
    .acc_val_subch          (acc_val_subch[3:0]),
    .acc_val_s              (acc_val_s[15:0]),
    .acc_window_start       (acc_window_start),
    .acc_window_last        (acc_window_last),
    .acc_window_first_frame (acc_window_first_frame)
  );

  // The window markers of u_acc1 repeat those of u_acc0 and are left open.
  agc_power_acc #(
    .TAPS (TAPS),
    .LANE (1)
  ) u_acc1 (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .bin_valid              (fft2_valid),
    .bin_real               (fft2_real),
    .bin_first              (fft2_first),
    .bin_index              (fft2_bin),
    .bin_re_a               (fft2_re),
    .bin_im_a               (fft2_im),
    .bin_re_b               (fft3_re),
    .bin_im_b               (fft3_im),
    .cfg_window             (cfg_window),
    .cfg_smooth             (cfg_smooth),
    .event_frame            (event_frame),
    .gain_event             (gain_event),
    .acc_val_valid          (acc_val_valid[1]),
    .acc_val_chain          (acc_val_chain[3:2]),
    .acc_val_subch          (acc_val_subch[7:4]),
    .acc_val_s              (acc_val_s[31:16]),
    .acc_window_start       (),
    .acc_window_last        (),
    .acc_window_first_frame ()
  );

  // ----------------------------------------------------------------------
  // Decision, gain control and status stream
  // ----------------------------------------------------------------------

  agc_decision #(
    .TAPS (TAPS)
  ) u_dec (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .acc_val_valid          (acc_val_valid),
    .acc_val_chain          (acc_val_chain),
    .acc_val_subch          (acc_val_subch),
    .acc_val_s              (acc_val_s),
    .acc_window_start       (acc_window_start),
    .acc_window_last        (acc_window_last),
    .acc_window_first_frame (acc_window_first_frame),
    .cfg_margin             (cfg_margin),
    .cfg_target             (cfg_target),
    .cfg_mask               (cfg_mask),
    .cfg_wbceil             (cfg_wbceil),
    .trk_power              (trk_power),
    .update_valid           (update_valid),
    .update_delta           (update_delta),
    .update_first_frame     (update_first_frame),
    .log_write_valid        (log_write_valid),
    .log_write_first        (log_write_first),
    .log_write_subch        (log_write_subch),
    .log_write_data         (log_write_data),
    .window_done            (window_done),
    .window_map             (window_map)
  );

  agc_gain_ctrl #(
    .TAPS (TAPS)
  ) u_gain (
    .clk                (clk_core),
    .rst                (rst_core),
    .clip_mid           (clip_mid),
    .frames_written     (frames_written),
    .cfg_agc_enable     (cfg_agc_enable),
    .cfg_clip_enable    (cfg_clip_enable),
    .cfg_backoff        (cfg_backoff),
    .cfg_holdoff        (cfg_holdoff),
    .cfg_gmin           (cfg_gmin),
    .cfg_gmax           (cfg_gmax),
    .gain_force_valid   (gain_force_valid),
    .gain_force_chain   (gain_force_chain),
    .gain_force_code    (gain_force_code),
    .update_valid       (update_valid),
    .update_delta       (update_delta),
    .update_first_frame (update_first_frame),
    .gain_code          (gain_code),
    .gain_strobe        (gain_strobe),
    .gain_event         (gain_event),
    .event_frame        (event_frame)
  );

  agc_status u_sts (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .log_write_valid  (log_write_valid),
    .log_write_first  (log_write_first),
    .log_write_subch  (log_write_subch),
    .log_write_data   (log_write_data),
    .window_done      (window_done),
    .window_map       (window_map),
    .log_read_request (log_read_request),
    .log_read_addr    (log_read_addr),
    .log_read_valid   (log_read_valid),
    .log_read_data    (log_read_data),
    .log_drop_pulse   (log_drop_pulse),
    .queued_windows   (queued_windows),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_occupancy    (sts_occupancy),
    .sts_rssi         (sts_rssi),
    .sts_subch        (sts_subch)
  );

  // ----------------------------------------------------------------------
  // Register file and ring node
  // ----------------------------------------------------------------------

  agc_regfile #(
    .TAPS (TAPS)
  ) u_regs (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .ring_req         (ring_req),
    .ring_addr        (ring_addr),
    .ring_write       (ring_write),
    .ring_wdata       (ring_wdata),
    .core_ack         (core_ack),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .core_reset_state (core_reset_state),
    .cfg_agc_enable   (cfg_agc_enable),
    .cfg_clip_enable  (cfg_clip_enable),
    .cfg_shift        (cfg_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_backoff      (cfg_backoff),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_window       (cfg_window),
    .cfg_smooth       (cfg_smooth),
    .cfg_margin       (cfg_margin),
    .cfg_target       (cfg_target),
    .cfg_gmin         (cfg_gmin),
    .cfg_gmax         (cfg_gmax),
    .cfg_wbceil       (cfg_wbceil),
    .cfg_mask         (cfg_mask),
    .coef_write_valid (coef_write_valid),
    .coef_write_index (coef_write_index),
    .coef_write_data  (coef_write_data),
    .coef_write_ready (coef_write_ready),
    .commit_request   (commit_request),
    .commit_pending   (commit_pending),
    .coef_shadow_flat (coef_shadow_flat),
    .coef_active_flat (coef_active_flat),
    .overrun_pulse    (overrun_pulse),
    .log_drop_pulse   (log_drop_pulse),
    .queued_windows   (queued_windows),
    .trk_power        (trk_power),
    .gain_force_valid (gain_force_valid),
    .gain_force_chain (gain_force_chain),
    .gain_force_code  (gain_force_code),
    .gain_codes       (gain_code),
    .log_read_request (log_read_request),
    .log_read_addr    (log_read_addr),
    .log_read_valid   (log_read_valid),
    .log_read_data    (log_read_data)
  );

  agc_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .clk              (clk_ring),
    .rst              (rst_ring),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_req         (ring_req),
    .ring_addr        (ring_addr),
    .ring_write       (ring_write),
    .ring_wdata       (ring_wdata),
    .core_ack         (core_ack),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .core_reset_state (core_reset_state)
  );

endmodule
