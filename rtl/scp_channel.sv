// ============================================================================
// scp_channel.sv : measurement channel partition
// ============================================================================
module scp_channel
  import scp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [11:0] adc_data,
  input  logic        adc_valid,

  input  logic        rs_valid,
  input  logic [5:0]  rs_frac,

  input  logic        seg_first,
  input  logic        seg_sweep_start,
  input  logic        seg_sweep_end,

  input  logic        cor_valid,
  input  logic [31:0] cor_phase,
  input  logic [31:0] cor_freq,

  input  logic        cfg_enable,
  input  logic [1:0]  cfg_overlap,
  input  logic [10:0] cfg_lag,
  input  logic        cfg_clear,

  output logic [31:0] fft_tdata,
  output logic        fft_tvalid,
  output logic        fft_tlast,
  input  logic        fft_tready,

  output logic        status_overflow,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic [11:0] adc_data_q;
  logic        adc_valid_q;
  logic        rs_valid_q;
  logic [5:0]  rs_frac_q;
  logic        seg_first_q;
  logic        seg_sweep_start_q;
  logic        seg_sweep_end_q;
  logic        cor_valid_q;
  logic [31:0] cor_phase_q;
  logic [31:0] cor_freq_q;
  logic        cfg_enable_q;
  logic [1:0]  cfg_overlap_q;
  logic [10:0] cfg_lag_q;
  logic        cfg_clear_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      adc_valid_q       <= 1'b0;
      rs_valid_q        <= 1'b0;
      rs_frac_q         <= '0;
      seg_first_q       <= 1'b0;
      seg_sweep_start_q <= 1'b0;
      seg_sweep_end_q   <= 1'b0;
      cor_valid_q       <= 1'b0;
      cfg_enable_q      <= 1'b0;
      cfg_overlap_q     <= '0;
      cfg_lag_q         <= '0;
      cfg_clear_q       <= 1'b0;
    end else begin
      adc_valid_q       <= adc_valid;
      rs_valid_q        <= rs_valid;
      rs_frac_q         <= rs_frac;
      seg_first_q       <= seg_first;
      seg_sweep_start_q <= seg_sweep_start;
      seg_sweep_end_q   <= seg_sweep_end;
      cor_valid_q       <= cor_valid;
      cfg_enable_q      <= cfg_enable;
      cfg_overlap_q     <= cfg_overlap;
      cfg_lag_q         <= cfg_lag;
      cfg_clear_q       <= cfg_clear;
    end
  end

  // The fraction register has a reset so that synthesis keeps it at the pin
  // and does not fold it into the resampler's coefficient table.
  always_ff @(posedge clk_core) begin
    adc_data_q  <= adc_data;
    cor_phase_q <= cor_phase;
    cor_freq_q  <= cor_freq;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic       resampler_clk;
  logic       channel_clk;
  logic       pipeline_clk;
  logic       resampler_input;
  logic [2:0] resampler_hold;
  logic       channel_enable;
  logic       pipeline_enable;

  logic       strobe;
  logic       sample_valid;
  logic       buffer_busy;
  logic       output_busy;
  logic       reading;
  logic       advance;
  logic       hilbert_clear;
  logic       in_reset;

  // Every gated clock runs in reset. The registers behind the gates then take
  // their reset values at a clock edge even when rst_n is low from power-up
  // and never falls, as in simulation.
  assign in_reset = ~rst_n;

  // The resampler follows the ADC stream even while the channel is disabled,
  // because its delay line must hold the stream's last samples when the next
  // enabled sweep starts. It stops once the stream and its tags are idle.
  assign resampler_input = adc_valid_q | rs_valid_q | seg_first_q | seg_sweep_start_q | seg_sweep_end_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      resampler_hold <= '0;
    else if (resampler_input)
      resampler_hold <= 3'd5;
    else if (resampler_hold != 3'd0)
      resampler_hold <= resampler_hold - 3'd1;
  end

  clock_gate u_resampler_gate (
    .clk  (clk_core),
    .en   (resampler_input | (resampler_hold != 3'd0) | in_reset),
    .te   (scan_en),
    .gclk (resampler_clk)
  );

  // Buffer and output stage run while anything is held or arriving
  assign channel_enable = buffer_busy | output_busy | sample_valid | cfg_clear_q | in_reset;

  clock_gate u_channel_gate (
    .clk  (clk_core),
    .en   (channel_enable),
    .te   (scan_en),
    .gclk (channel_clk)
  );

  // Hilbert filter, NCO and rotator run while a sweep is read and not stalled
  assign pipeline_enable = (reading & advance) | in_reset;

  clock_gate u_pipeline_gate (
    .clk  (clk_core),
    .en   (pipeline_enable),
    .te   (scan_en),
    .gclk (pipeline_clk)
  );

  // --------------------------------------------------------------------------
  // Resampler
  // --------------------------------------------------------------------------

  logic signed [15:0] sample_data;
  logic [2:0]         sample_tag;

  // Strobes of a disabled sweep are masked here, so the buffer writes none
  // of its samples. The sweep-start tag still passes to close an open sweep.
  assign strobe = rs_valid_q & cfg_enable_q;

  resampler #(
    .TAG_WIDTH (3)
  ) u_resampler (
    .clk       (resampler_clk),
    .rst_n     (rst_n),
    .in_valid  (adc_valid_q),
    .in_data   (adc_data_q),
    .rs_valid  (strobe),
    .rs_frac   (rs_frac_q),
    .in_tag    ({seg_sweep_end_q, seg_sweep_start_q, seg_first_q}),
    .out_valid (sample_valid),
    .out_data  (sample_data),
    .out_tag   (sample_tag)
  );

  // --------------------------------------------------------------------------
  // Segment buffer
  // --------------------------------------------------------------------------

  logic               push_valid;
  logic signed [15:0] push_data;
  logic               push_kept;
  logic               push_sweep_first;
  logic               push_load;
  logic               push_end;
  logic [31:0]        load_phase;
  logic [31:0]        load_freq;
  logic               sweep_done;
  logic               overflow;

  segment_buffer u_segment_buffer (
    .clk             (channel_clk),
    .rst_n           (rst_n),
    .in_valid        (sample_valid),
    .in_data         (sample_data),
    .in_first        (sample_tag[0]),
    .in_sweep_start  (sample_tag[1]),
    .in_sweep_end    (sample_tag[2]),
    .cfg_overlap     (cfg_overlap_q),
    .cfg_lag         (cfg_lag_q),
    .cfg_clear       (cfg_clear_q),
    .cor_valid       (cor_valid_q),
    .cor_phase       (cor_phase_q),
    .cor_freq        (cor_freq_q),
    .advance         (advance),
    .sweep_done      (sweep_done),
    .out_valid       (push_valid),
    .out_data        (push_data),
    .out_kept        (push_kept),
    .out_sweep_first (push_sweep_first),
    .out_load        (push_load),
    .out_end         (push_end),
    .hilbert_clear   (hilbert_clear),
    .load_phase      (load_phase),
    .load_freq       (load_freq),
    .reading         (reading),
    .busy            (buffer_busy),
    .overflow        (overflow)
  );

  assign status_overflow = overflow;

  // --------------------------------------------------------------------------
  // Hilbert filter
  // --------------------------------------------------------------------------

  logic               analytic_valid;
  logic signed [15:0] analytic_i;
  logic signed [15:0] analytic_q;
  logic [3:0]         analytic_tag;

  hilbert_filter #(
    .TAG_WIDTH (4)
  ) u_hilbert_filter (
    .clk       (pipeline_clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (push_valid),
    .in_data   (push_data),
    .in_tag    ({push_end, push_load, push_sweep_first, push_kept}),
    .clear     (hilbert_clear),
    .out_valid (analytic_valid),
    .out_i     (analytic_i),
    .out_q     (analytic_q),
    .out_tag   (analytic_tag)
  );

  // --------------------------------------------------------------------------
  // NCO and rotator
  // --------------------------------------------------------------------------

  // Only kept samples and the end marker go on. The marker steps the phase
  // once, which is harmless because the next sweep starts from zero.
  logic               nco_in_valid;
  logic               nco_valid;
  logic signed [15:0] nco_cos;
  logic signed [15:0] nco_sin;
  logic [32:0]        nco_payload;

  assign nco_in_valid = analytic_valid & (analytic_tag[0] | analytic_tag[3]);

  nco #(
    .PAYLOAD_WIDTH (33)
  ) u_nco (
    .clk            (pipeline_clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .in_valid       (nco_in_valid),
    .in_sweep_first (analytic_tag[1]),
    .in_load        (analytic_tag[2]),
    .in_cor_phase   (load_phase),
    .in_cor_freq    (load_freq),
    .in_payload     ({analytic_tag[3], analytic_q, analytic_i}),
    .out_valid      (nco_valid),
    .out_cos        (nco_cos),
    .out_sin        (nco_sin),
    .out_payload    (nco_payload)
  );

  logic               rotated_valid;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic               rotated_end;

  complex_rotator #(
    .PAYLOAD_WIDTH (1)
  ) u_complex_rotator (
    .clk         (pipeline_clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (nco_valid),
    .in_i        (nco_payload[15:0]),
    .in_q        (nco_payload[31:16]),
    .in_cos      (nco_cos),
    .in_sin      (nco_sin),
    .in_payload  (nco_payload[32]),
    .out_valid   (rotated_valid),
    .out_i       (rotated_i),
    .out_q       (rotated_q),
    .out_payload (rotated_end)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  output_stage u_output_stage (
    .clk        (channel_clk),
    .rst_n      (rst_n),
    .in_valid   (rotated_valid),
    .in_end     (rotated_end),
    .in_data    ({rotated_q, rotated_i}),
    .advance    (advance),
    .sweep_done (sweep_done),
    .busy       (output_busy),
    .fft_tdata  (fft_tdata),
    .fft_tvalid (fft_tvalid),
    .fft_tlast  (fft_tlast),
    .fft_tready (fft_tready)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Corrections of skipped sweeps
  // --------------------------------------------------------------------------
  // The buffer's clock stands still while a disabled channel is idle, so the
  // buffer never sees the start of a sweep that the channel skips. That
  // sweep's last correction can arrive after the next sweep has opened, and
  // the buffer discards it. These registers feed only the assertion below.
  logic sweep_skipped;
  logic stray_allowed;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sweep_skipped <= 1'b0;
      stray_allowed <= 1'b0;
    end else if (rs_valid_q & seg_sweep_start_q) begin
      sweep_skipped <= ~cfg_enable_q;
      stray_allowed <= sweep_skipped;
    end else if (rs_valid_q & seg_first_q) begin
      stray_allowed <= 1'b0;
    end
  end

  // Every correction of a written sweep finds its hop
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(cor_valid_q && u_segment_buffer.cor_expected == 3'd0 && u_segment_buffer.write_open
                && !overflow && !stray_allowed && !u_segment_buffer.stray_allowed))
        else $error("scp_channel: correction with no hop waiting for it");
    end
  end

endmodule
