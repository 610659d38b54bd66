// ============================================================================
// enping_scp.sv : four-channel segment-stitching chirp processor
// ============================================================================
module enping_scp
  import scp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_laser,
  input  logic        rst_laser_n,

  input  logic [11:0] adc_ref_data,
  input  logic        adc_ref_valid,
  input  logic [11:0] adc_ch0_data,
  input  logic        adc_ch0_valid,
  input  logic [11:0] adc_ch1_data,
  input  logic        adc_ch1_valid,
  input  logic [11:0] adc_ch2_data,
  input  logic        adc_ch2_valid,
  input  logic [11:0] adc_ch3_data,
  input  logic        adc_ch3_valid,

  output logic [31:0] fft_ch0_tdata,
  output logic        fft_ch0_tvalid,
  output logic        fft_ch0_tlast,
  input  logic        fft_ch0_tready,
  output logic [31:0] fft_ch1_tdata,
  output logic        fft_ch1_tvalid,
  output logic        fft_ch1_tlast,
  input  logic        fft_ch1_tready,
  output logic [31:0] fft_ch2_tdata,
  output logic        fft_ch2_tvalid,
  output logic        fft_ch2_tlast,
  input  logic        fft_ch2_tready,
  output logic [31:0] fft_ch3_tdata,
  output logic        fft_ch3_tvalid,
  output logic        fft_ch3_tlast,
  input  logic        fft_ch3_tready,

  input  logic        laser_sweep,
  input  logic        laser_hop,
  input  logic [5:0]  laser_segment,

  output logic [3:0]  status_overflow,
  output logic        status_crc_error,
  output logic        status_marker_error,
  output logic        status_sweep_active,
  output logic [5:0]  status_segment,

  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Core reset release and distribution
  // The synchronizer and the distribution registers, this one and one in
  // each partition feed, are cleared by the raw port and stay off the scan
  // chains. The test_mode bypass comes after them, so that scan data never
  // reaches a reset.
  logic       core_reset_sync;
  logic       top_reset_q;
  logic       top_rst_n;
  logic [3:0] channel_rst_n;


  sync_2ff u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_reset_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      top_reset_q <= 1'b0;
    else
      top_reset_q <= core_reset_sync;
  end

  assign top_rst_n = test_mode ? rst_core_n : top_reset_q;

  // --------------------------------------------------------------------------
  // Markers
  // --------------------------------------------------------------------------

  logic       event_start;
  logic       event_end;
  logic       event_hop;
  logic [5:0] event_segment;

  marker_capture u_marker_capture (
    .clk_laser     (clk_laser),
    .rst_laser_n   (rst_laser_n),
    .clk_core      (clk_core),
    .rst_n         (top_rst_n),
    .test_mode     (test_mode),
    .laser_sweep   (laser_sweep),
    .laser_hop     (laser_hop),
    .laser_segment (laser_segment),
    .event_start   (event_start),
    .event_end     (event_end),
    .event_hop     (event_hop),
    .event_segment (event_segment)
  );

  // --------------------------------------------------------------------------
  // ADC port registers
  // --------------------------------------------------------------------------

  logic        adc_valid_in [4];
  logic [11:0] adc_data_in  [4];

  assign adc_valid_in[0] = adc_ch0_valid;
  assign adc_valid_in[1] = adc_ch1_valid;
  assign adc_valid_in[2] = adc_ch2_valid;
  assign adc_valid_in[3] = adc_ch3_valid;
  assign adc_data_in[0]  = adc_ch0_data;
  assign adc_data_in[1]  = adc_ch1_data;
  assign adc_data_in[2]  = adc_ch2_data;
  assign adc_data_in[3]  = adc_ch3_data;

  logic        ref_port_valid;
  logic [11:0] ref_port_data;
  logic        channel_port_valid [4];
  logic [11:0] channel_port_data  [4];

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      ref_port_valid <= 1'b0;
      ref_port_data  <= '0;
      for (int ch = 0; ch < 4; ch++) begin
        channel_port_valid[ch] <= 1'b0;
        channel_port_data[ch]  <= '0;
      end
    end else begin
      ref_port_valid <= adc_ref_valid;
      ref_port_data  <= adc_ref_data;
      for (int ch = 0; ch < 4; ch++) begin
        channel_port_valid[ch] <= adc_valid_in[ch];
        channel_port_data[ch]  <= adc_data_in[ch];
      end
    end
  end

  // Reference stream stages
  // The reference resampler takes the second stage, beside the generator's
  // strobe for the same sample.
  logic        ref_stage_valid;
  logic [11:0] ref_stage_data;
  logic        ref_align_valid;
  logic [11:0] ref_align_data;

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      ref_stage_valid <= 1'b0;
      ref_stage_data  <= '0;
      ref_align_valid <= 1'b0;
      ref_align_data  <= '0;
    end else begin
      ref_stage_valid <= ref_port_valid;
      ref_stage_data  <= ref_port_data;
      ref_align_valid <= ref_stage_valid;
      ref_align_data  <= ref_stage_data;
    end
  end

  // --------------------------------------------------------------------------
  // Event sequencing
  // --------------------------------------------------------------------------

  // Events apply to the sample in the port register, so the decoder reads
  // that register and the generator the stage after it. A start during a
  // sweep first ends it. A start applies at once, even while the end of the
  // previous sweep still waits for its release below.
  logic sweep_active;
  logic end_pending;
  logic release_due;
  logic end_now;
  logic start_now;
  logic sweep_active_next;

  assign end_now           = sweep_active & (event_end | event_start);
  assign start_now         = event_start;
  assign sweep_active_next = (sweep_active & ~end_now) | start_now;

  // A release clears only the end that was pending before it, so an end in
  // the same cycle stays pending for a release of its own.
  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      sweep_active <= 1'b0;
      end_pending  <= 1'b0;
    end else begin
      sweep_active <= sweep_active_next;
      end_pending  <= end_now | (end_pending & ~release_due);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and positions
  // --------------------------------------------------------------------------

  logic [3:0]  cfg_enable;
  logic [1:0]  cfg_overlap;
  logic [10:0] cfg_lag;
  logic [31:0] step_slope;
  logic [31:0] start_step;
  logic [31:0] start_position;
  logic        clear_marker_error;
  logic [3:0]  clear_overflow;

  config_decoder u_config_decoder (
    .clk                (clk_core),
    .rst_n              (top_rst_n),
    .sample_valid       (ref_port_valid),
    .sample_data        (ref_port_data),
    .flyback            (~sweep_active_next),
    .commit             (start_now),
    .cfg_enable         (cfg_enable),
    .cfg_overlap        (cfg_overlap),
    .cfg_lag            (cfg_lag),
    .step_slope         (step_slope),
    .start_step         (start_step),
    .start_position     (start_position),
    .clear_marker_error (clear_marker_error),
    .clear_overflow     (clear_overflow),
    .status_crc_error   (status_crc_error)
  );

  logic       rs_valid;
  logic [5:0] rs_frac;
  logic       seg_first;
  logic       seg_sweep_start;
  logic       sweep_done;

  position_generator u_position_generator (
    .clk                 (clk_core),
    .rst_n               (top_rst_n),
    .sample_valid        (ref_stage_valid),
    .sweep_active        (sweep_active),
    .sweep_start         (start_now),
    .sweep_end           (end_now),
    .hop                 (event_hop),
    .hop_segment         (event_segment),
    .overlap             (cfg_overlap),
    .start_step          (start_step),
    .step_slope          (step_slope),
    .start_position      (start_position),
    .clear_marker_error  (clear_marker_error),
    .rs_valid            (rs_valid),
    .rs_frac             (rs_frac),
    .seg_first           (seg_first),
    .seg_sweep_start     (seg_sweep_start),
    .sweep_done          (sweep_done),
    .status_marker_error (status_marker_error),
    .status_segment      (status_segment)
  );

  // --------------------------------------------------------------------------
  // Reference path and correction
  // --------------------------------------------------------------------------

  logic               ref_valid;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic               ref_seg_first;
  logic               ref_sweep_first;
  logic               ref_sweep_end;

  ref_frontend u_ref_frontend (
    .clk             (clk_core),
    .rst_n           (top_rst_n),
    .adc_valid       (ref_align_valid),
    .adc_data        (ref_align_data),
    .rs_valid        (rs_valid),
    .rs_frac         (rs_frac),
    .seg_first       (seg_first),
    .seg_sweep_start (seg_sweep_start),
    .sweep_done      (sweep_done),
    .out_valid       (ref_valid),
    .out_i           (ref_i),
    .out_q           (ref_q),
    .out_seg_first   (ref_seg_first),
    .out_sweep_first (ref_sweep_first),
    .sweep_end       (ref_sweep_end)
  );

  logic               join_open;
  logic               sums_valid;
  logic signed [41:0] sum_a_re;
  logic signed [41:0] sum_a_im;
  logic signed [41:0] sum_b_re;
  logic signed [41:0] sum_b_im;

  overlap_correlator u_overlap_correlator (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .overlap        (cfg_overlap),
    .in_valid       (ref_valid),
    .in_i           (ref_i),
    .in_q           (ref_q),
    .in_seg_first   (ref_seg_first),
    .in_sweep_first (ref_sweep_first),
    .sweep_end      (ref_sweep_end),
    .join_open      (join_open),
    .sums_valid     (sums_valid),
    .sum_a_re       (sum_a_re),
    .sum_a_im       (sum_a_im),
    .sum_b_re       (sum_b_re),
    .sum_b_im       (sum_b_im)
  );

  logic        estimator_busy;
  logic        cor_valid;
  logic [31:0] cor_phase;
  logic [31:0] cor_freq;

  // The last join of a sweep is estimated with that sweep's overlap, which
  // a start committed in the meantime may already have changed. An end that
  // comes while another is pending keeps the earlier overlap, because a sweep
  // that short has no join.
  logic [1:0] ending_overlap;
  logic [1:0] estimator_overlap;

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n)
      ending_overlap <= '0;
    else if (end_now & ~end_pending)
      ending_overlap <= cfg_overlap;
  end

  assign estimator_overlap = end_pending ? ending_overlap : cfg_overlap;

  phase_estimator u_phase_estimator (
    .clk        (clk_core),
    .rst_n      (top_rst_n),
    .overlap    (estimator_overlap),
    .sums_valid (sums_valid),
    .sum_a_re   (sum_a_re),
    .sum_a_im   (sum_a_im),
    .sum_b_re   (sum_b_re),
    .sum_b_im   (sum_b_im),
    .busy       (estimator_busy),
    .cor_valid  (cor_valid),
    .cor_phase  (cor_phase),
    .cor_freq   (cor_freq)
  );

  // Sweep end release
  // seg_sweep_end goes to the channels only after the reference flush has
  // ended and the last join's correction has left the estimator. It closes
  // the sweep that is open in the channels. A sweep without any strobe has
  // none open, and one whose successor has already sent its first strobe
  // was closed by that strobe's seg_sweep_start, so neither gets an end.
  //
  // The close is decided in the cycle of release_due from the strobes up to
  // that cycle, which are the ones that reach the channels no later than the
  // close. An end taken in that cycle therefore never closes the next sweep.
  // The strobe registered with an end belongs to the ended sweep, so
  // start_since_end is cleared one cycle after the end. A flush that ends
  // soon after an end can still be the previous sweep's. It may then release
  // the later end early, which is safe because a sweep that short has no
  // join, and the close still reaches the channels after its last strobe.
  logic flush_seen;
  logic channel_open;
  logic start_since_end;
  logic end_applied;
  logic first_strobe;
  logic sweep_end_out;

  assign first_strobe = rs_valid & seg_sweep_start;
  assign release_due  = end_pending & flush_seen & ~join_open & ~sums_valid
                      & ~estimator_busy & ~cor_valid;

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      flush_seen      <= 1'b0;
      channel_open    <= 1'b0;
      start_since_end <= 1'b0;
      end_applied     <= 1'b0;
      sweep_end_out   <= 1'b0;
    end else begin
      sweep_end_out <= release_due & channel_open & ~start_since_end & ~first_strobe;
      end_applied   <= end_now;
      if (release_due | end_now)
        flush_seen <= 1'b0;
      else if (end_pending & ref_sweep_end)
        flush_seen <= 1'b1;
      if (first_strobe)
        channel_open <= 1'b1;
      else if (sweep_end_out)
        channel_open <= 1'b0;
      if (end_applied)
        start_since_end <= 1'b0;
      else if (first_strobe)
        start_since_end <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Partition feeds
  // --------------------------------------------------------------------------

  // Broadcast stage
  // One shared stage after the generator lets the partitions' settings
  // load one cycle ahead of the first strobe of a sweep.
  logic       broadcast_rs_valid;
  logic [5:0] broadcast_rs_frac;
  logic       broadcast_seg_first;
  logic       broadcast_seg_sweep_start;
  logic       config_load;

  assign config_load = first_strobe;

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      broadcast_rs_valid        <= 1'b0;
      broadcast_rs_frac         <= '0;
      broadcast_seg_first       <= 1'b0;
      broadcast_seg_sweep_start <= 1'b0;
    end else begin
      broadcast_rs_valid        <= rs_valid;
      broadcast_rs_frac         <= rs_frac;
      broadcast_seg_first       <= seg_first;
      broadcast_seg_sweep_start <= seg_sweep_start;
    end
  end

  // Channel ADC alignment
  // Three stages after the port register put each sample at the partition
  // pins in the same cycle as its strobe.
  localparam int ALIGN_STAGES = 3;

  logic        channel_delay_valid [4][ALIGN_STAGES];
  logic [11:0] channel_delay_data  [4][ALIGN_STAGES];

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      for (int ch = 0; ch < 4; ch++) begin
        for (int s = 0; s < ALIGN_STAGES; s++) begin
          channel_delay_valid[ch][s] <= 1'b0;
          channel_delay_data[ch][s]  <= '0;
        end
      end
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        channel_delay_valid[ch][0] <= channel_port_valid[ch];
        channel_delay_data[ch][0]  <= channel_port_data[ch];
        for (int s = 1; s < ALIGN_STAGES; s++) begin
          channel_delay_valid[ch][s] <= channel_delay_valid[ch][s-1];
          channel_delay_data[ch][s]  <= channel_delay_data[ch][s-1];
        end
      end
    end
  end

  // Partition feeds, one beside each partition
  // Each feed is its own instance, so that synthesis keeps the four copies
  // of the broadcast registers apart.
  logic        partition_adc_valid       [4];
  logic [11:0] partition_adc_data        [4];
  logic        partition_rs_valid        [4];
  logic [5:0]  partition_rs_frac         [4];
  logic        partition_seg_first       [4];
  logic        partition_seg_sweep_start [4];
  logic        partition_seg_sweep_end   [4];
  logic        partition_cor_valid       [4];
  logic [31:0] partition_cor_phase       [4];
  logic [31:0] partition_cor_freq        [4];
  logic        partition_cfg_enable      [4];
  logic [1:0]  partition_cfg_overlap     [4];
  logic [10:0] partition_cfg_lag         [4];
  logic        partition_cfg_clear       [4];

  partition_feed u_partition_feed0 (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .reset_release      (core_reset_sync),
    .test_mode          (test_mode),
    .rst_n              (top_rst_n),
    .adc_valid_in       (channel_delay_valid[0][ALIGN_STAGES-1]),
    .adc_data_in        (channel_delay_data[0][ALIGN_STAGES-1]),
    .rs_valid_in        (broadcast_rs_valid),
    .rs_frac_in         (broadcast_rs_frac),
    .seg_first_in       (broadcast_seg_first),
    .seg_sweep_start_in (broadcast_seg_sweep_start),
    .seg_sweep_end_in   (sweep_end_out),
    .cor_valid_in       (cor_valid),
    .cor_phase_in       (cor_phase),
    .cor_freq_in        (cor_freq),
    .cfg_load           (config_load),
    .cfg_enable_in      (cfg_enable[0]),
    .cfg_overlap_in     (cfg_overlap),
    .cfg_lag_in         (cfg_lag),
    .cfg_clear_in       (clear_overflow[0]),
    .partition_rst_n    (channel_rst_n[0]),
    .adc_valid          (partition_adc_valid[0]),
    .adc_data           (partition_adc_data[0]),
    .rs_valid           (partition_rs_valid[0]),
    .rs_frac            (partition_rs_frac[0]),
    .seg_first          (partition_seg_first[0]),
    .seg_sweep_start    (partition_seg_sweep_start[0]),
    .seg_sweep_end      (partition_seg_sweep_end[0]),
    .cor_valid          (partition_cor_valid[0]),
    .cor_phase          (partition_cor_phase[0]),
    .cor_freq           (partition_cor_freq[0]),
    .cfg_enable         (partition_cfg_enable[0]),
    .cfg_overlap        (partition_cfg_overlap[0]),
    .cfg_lag            (partition_cfg_lag[0]),
    .cfg_clear          (partition_cfg_clear[0])
  );

  partition_feed u_partition_feed1 (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .reset_release      (core_reset_sync),
    .test_mode          (test_mode),
    .rst_n              (top_rst_n),
    .adc_valid_in       (channel_delay_valid[1][ALIGN_STAGES-1]),
    .adc_data_in        (channel_delay_data[1][ALIGN_STAGES-1]),
    .rs_valid_in        (broadcast_rs_valid),
    .rs_frac_in         (broadcast_rs_frac),
    .seg_first_in       (broadcast_seg_first),
    .seg_sweep_start_in (broadcast_seg_sweep_start),
    .seg_sweep_end_in   (sweep_end_out),
    .cor_valid_in       (cor_valid),
    .cor_phase_in       (cor_phase),
    .cor_freq_in        (cor_freq),
    .cfg_load           (config_load),
    .cfg_enable_in      (cfg_enable[1]),
    .cfg_overlap_in     (cfg_overlap),
    .cfg_lag_in         (cfg_lag),
    .cfg_clear_in       (clear_overflow[1]),
    .partition_rst_n    (channel_rst_n[1]),
    .adc_valid          (partition_adc_valid[1]),
    .adc_data           (partition_adc_data[1]),
    .rs_valid           (partition_rs_valid[1]),
    .rs_frac            (partition_rs_frac[1]),
    .seg_first          (partition_seg_first[1]),
    .seg_sweep_start    (partition_seg_sweep_start[1]),
    .seg_sweep_end      (partition_seg_sweep_end[1]),
    .cor_valid          (partition_cor_valid[1]),
    .cor_phase          (partition_cor_phase[1]),
    .cor_freq           (partition_cor_freq[1]),
    .cfg_enable         (partition_cfg_enable[1]),
    .cfg_overlap        (partition_cfg_overlap[1]),
    .cfg_lag            (partition_cfg_lag[1]),
    .cfg_clear          (partition_cfg_clear[1])
  );

  partition_feed u_partition_feed2 (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .reset_release      (core_reset_sync),
    .test_mode          (test_mode),
    .rst_n              (top_rst_n),
    .adc_valid_in       (channel_delay_valid[2][ALIGN_STAGES-1]),
    .adc_data_in        (channel_delay_data[2][ALIGN_STAGES-1]),
    .rs_valid_in        (broadcast_rs_valid),
    .rs_frac_in         (broadcast_rs_frac),
    .seg_first_in       (broadcast_seg_first),
    .seg_sweep_start_in (broadcast_seg_sweep_start),
    .seg_sweep_end_in   (sweep_end_out),
    .cor_valid_in       (cor_valid),
    .cor_phase_in       (cor_phase),
    .cor_freq_in        (cor_freq),
    .cfg_load           (config_load),
    .cfg_enable_in      (cfg_enable[2]),
    .cfg_overlap_in     (cfg_overlap),
    .cfg_lag_in         (cfg_lag),
    .cfg_clear_in       (clear_overflow[2]),
    .partition_rst_n    (channel_rst_n[2]),
    .adc_valid          (partition_adc_valid[2]),
    .adc_data           (partition_adc_data[2]),
    .rs_valid           (partition_rs_valid[2]),
    .rs_frac            (partition_rs_frac[2]),
    .seg_first          (partition_seg_first[2]),
    .seg_sweep_start    (partition_seg_sweep_start[2]),
    .seg_sweep_end      (partition_seg_sweep_end[2]),
    .cor_valid          (partition_cor_valid[2]),
    .cor_phase          (partition_cor_phase[2]),
    .cor_freq           (partition_cor_freq[2]),
    .cfg_enable         (partition_cfg_enable[2]),
    .cfg_overlap        (partition_cfg_overlap[2]),
    .cfg_lag            (partition_cfg_lag[2]),
    .cfg_clear          (partition_cfg_clear[2])
  );

  partition_feed u_partition_feed3 (
    .clk                (clk_core),
    .rst_core_n         (rst_core_n),
    .reset_release      (core_reset_sync),
    .test_mode          (test_mode),
    .rst_n              (top_rst_n),
    .adc_valid_in       (channel_delay_valid[3][ALIGN_STAGES-1]),
    .adc_data_in        (channel_delay_data[3][ALIGN_STAGES-1]),
    .rs_valid_in        (broadcast_rs_valid),
    .rs_frac_in         (broadcast_rs_frac),
    .seg_first_in       (broadcast_seg_first),
    .seg_sweep_start_in (broadcast_seg_sweep_start),
    .seg_sweep_end_in   (sweep_end_out),
    .cor_valid_in       (cor_valid),
    .cor_phase_in       (cor_phase),
    .cor_freq_in        (cor_freq),
    .cfg_load           (config_load),
    .cfg_enable_in      (cfg_enable[3]),
    .cfg_overlap_in     (cfg_overlap),
    .cfg_lag_in         (cfg_lag),
    .cfg_clear_in       (clear_overflow[3]),
    .partition_rst_n    (channel_rst_n[3]),
    .adc_valid          (partition_adc_valid[3]),
    .adc_data           (partition_adc_data[3]),
    .rs_valid           (partition_rs_valid[3]),
    .rs_frac            (partition_rs_frac[3]),
    .seg_first          (partition_seg_first[3]),
    .seg_sweep_start    (partition_seg_sweep_start[3]),
    .seg_sweep_end      (partition_seg_sweep_end[3]),
    .cor_valid          (partition_cor_valid[3]),
    .cor_phase          (partition_cor_phase[3]),
    .cor_freq           (partition_cor_freq[3]),
    .cfg_enable         (partition_cfg_enable[3]),
    .cfg_overlap        (partition_cfg_overlap[3]),
    .cfg_lag            (partition_cfg_lag[3]),
    .cfg_clear          (partition_cfg_clear[3])
  );

  // --------------------------------------------------------------------------
  // Channel partitions
  // --------------------------------------------------------------------------

  logic [3:0] channel_overflow;

  scp_channel u_channel0 (
    .clk_core        (clk_core),
    .rst_n           (channel_rst_n[0]),
    .adc_data        (partition_adc_data[0]),
    .adc_valid       (partition_adc_valid[0]),
    .rs_valid        (partition_rs_valid[0]),
    .rs_frac         (partition_rs_frac[0]),
    .seg_first       (partition_seg_first[0]),
    .seg_sweep_start (partition_seg_sweep_start[0]),
    .seg_sweep_end   (partition_seg_sweep_end[0]),
    .cor_valid       (partition_cor_valid[0]),
    .cor_phase       (partition_cor_phase[0]),
    .cor_freq        (partition_cor_freq[0]),
    .cfg_enable      (partition_cfg_enable[0]),
    .cfg_overlap     (partition_cfg_overlap[0]),
    .cfg_lag         (partition_cfg_lag[0]),
    .cfg_clear       (partition_cfg_clear[0]),
    .fft_tdata       (fft_ch0_tdata),
    .fft_tvalid      (fft_ch0_tvalid),
    .fft_tlast       (fft_ch0_tlast),
    .fft_tready      (fft_ch0_tready),
    .status_overflow (channel_overflow[0]),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  scp_channel u_channel1 (
    .clk_core        (clk_core),
    .rst_n           (channel_rst_n[1]),
    .adc_data        (partition_adc_data[1]),
    .adc_valid       (partition_adc_valid[1]),
    .rs_valid        (partition_rs_valid[1]),
    .rs_frac         (partition_rs_frac[1]),
    .seg_first       (partition_seg_first[1]),
    .seg_sweep_start (partition_seg_sweep_start[1]),
    .seg_sweep_end   (partition_seg_sweep_end[1]),
    .cor_valid       (partition_cor_valid[1]),
    .cor_phase       (partition_cor_phase[1]),
    .cor_freq        (partition_cor_freq[1]),
    .cfg_enable      (partition_cfg_enable[1]),
    .cfg_overlap     (partition_cfg_overlap[1]),
    .cfg_lag         (partition_cfg_lag[1]),
    .cfg_clear       (partition_cfg_clear[1]),
    .fft_tdata       (fft_ch1_tdata),
    .fft_tvalid      (fft_ch1_tvalid),
    .fft_tlast       (fft_ch1_tlast),
    .fft_tready      (fft_ch1_tready),
    .status_overflow (channel_overflow[1]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  scp_channel u_channel2 (
    .clk_core        (clk_core),
    .rst_n           (channel_rst_n[2]),
    .adc_data        (partition_adc_data[2]),
    .adc_valid       (partition_adc_valid[2]),
    .rs_valid        (partition_rs_valid[2]),
    .rs_frac         (partition_rs_frac[2]),
    .seg_first       (partition_seg_first[2]),
    .seg_sweep_start (partition_seg_sweep_start[2]),
    .seg_sweep_end   (partition_seg_sweep_end[2]),
    .cor_valid       (partition_cor_valid[2]),
    .cor_phase       (partition_cor_phase[2]),
    .cor_freq        (partition_cor_freq[2]),
    .cfg_enable      (partition_cfg_enable[2]),
    .cfg_overlap     (partition_cfg_overlap[2]),
    .cfg_lag         (partition_cfg_lag[2]),
    .cfg_clear       (partition_cfg_clear[2]),
    .fft_tdata       (fft_ch2_tdata),
    .fft_tvalid      (fft_ch2_tvalid),
    .fft_tlast       (fft_ch2_tlast),
    .fft_tready      (fft_ch2_tready),
    .status_overflow (channel_overflow[2]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  scp_channel u_channel3 (
    .clk_core        (clk_core),
    .rst_n           (channel_rst_n[3]),
    .adc_data        (partition_adc_data[3]),
    .adc_valid       (partition_adc_valid[3]),
    .rs_valid        (partition_rs_valid[3]),
    .rs_frac         (partition_rs_frac[3]),
    .seg_first       (partition_seg_first[3]),
    .seg_sweep_start (partition_seg_sweep_start[3]),
    .seg_sweep_end   (partition_seg_sweep_end[3]),
    .cor_valid       (partition_cor_valid[3]),
    .cor_phase       (partition_cor_phase[3]),
    .cor_freq        (partition_cor_freq[3]),
    .cfg_enable      (partition_cfg_enable[3]),
    .cfg_overlap     (partition_cfg_overlap[3]),
    .cfg_lag         (partition_cfg_lag[3]),
    .cfg_clear       (partition_cfg_clear[3]),
    .fft_tdata       (fft_ch3_tdata),
    .fft_tvalid      (fft_ch3_tvalid),
    .fft_tlast       (fft_ch3_tlast),
    .fft_tready      (fft_ch3_tready),
    .status_overflow (channel_overflow[3]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Top-level chains are stitched after synthesis
  assign scan_out[20:16] = '0;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n)
      status_overflow <= '0;
    else
      status_overflow <= channel_overflow;
  end

  assign status_sweep_active = sweep_active;

  // --------------------------------------------------------------------------
  // Correction latency check
  // --------------------------------------------------------------------------

  // The sample that completes overlap sample m = O-1 of a join was captured
  // two edges before the generator registers its strobe, so the age starts
  // at 3 on the edge after. Joins and corrections are counted, so that a
  // correction that comes before that strobe, at a large step, is not
  // charged to a later join. These registers feed only the assertion and
  // leave synthesis with it.
  localparam int CORRECTION_LIMIT = 46;

  logic [9:0] overlap_last;
  logic [9:0] output_index;
  logic [9:0] output_index_next;
  logic       output_joined;
  logic       output_joined_next;
  logic [2:0] joins_started;
  logic [2:0] joins_started_next;
  logic [2:0] corrections_sent;
  logic [2:0] corrections_next;
  logic [2:0] latency_join;
  logic       latency_armed;
  logic [5:0] latency_age;
  logic       overlap_complete;
  logic       join_output;

  always_comb begin
    case (cfg_overlap)
      2'd0:    overlap_last = 10'd63;
      2'd1:    overlap_last = 10'd127;
      2'd2:    overlap_last = 10'd255;
      default: overlap_last = 10'd511;
    endcase
  end

  assign output_index_next  = seg_first ? 10'd0 : output_index + 10'd1;
  assign output_joined_next = seg_first ? ~seg_sweep_start : output_joined;
  assign join_output        = rs_valid & seg_first & ~seg_sweep_start;
  assign joins_started_next = joins_started + {2'd0, join_output};
  assign corrections_next   = corrections_sent + {2'd0, cor_valid};
  assign overlap_complete   = rs_valid & output_joined_next & (output_index_next == overlap_last);

  always_ff @(posedge clk_core or negedge top_rst_n) begin
    if (!top_rst_n) begin
      output_index     <= '0;
      output_joined    <= 1'b0;
      joins_started    <= '0;
      corrections_sent <= '0;
      latency_join     <= '0;
      latency_armed    <= 1'b0;
      latency_age      <= '0;
    end else begin
      joins_started    <= joins_started_next;
      corrections_sent <= corrections_next;
      if (rs_valid) begin
        output_index  <= output_index_next;
        output_joined <= output_joined_next;
      end
      if (overlap_complete & (corrections_next != joins_started_next)) begin
        latency_armed <= 1'b1;
        latency_join  <= joins_started_next;
        latency_age   <= 6'd3;
      end else if (latency_armed & cor_valid & (corrections_next == latency_join)) begin
        latency_armed <= 1'b0;
      end else if (latency_armed & (latency_age != 6'd63)) begin
        latency_age <= latency_age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (top_rst_n)
      assert (!(latency_armed && latency_age >= 6'(CORRECTION_LIMIT)))
        else $error("enping_scp: correction later than %0d cycles after its overlap", CORRECTION_LIMIT);
  end

endmodule
