// ============================================================================
// reset_crossing_tb.sv : laser reset against a sweep start's take-over
// ============================================================================
`timescale 1ns/1ps

module reset_crossing_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------
  localparam longint CORE_PERIOD_PS  = 7140;
  localparam longint CORE_HALF_PS    = 3570;
  localparam longint LASER_PERIOD_PS = 20000;
  localparam longint LASER_SETUP_PS  = 10000;
  localparam longint LASER_RESET_PS  = 40000;
  localparam longint SKEW_PS         = 800;
  localparam int     CHANNELS        = 4;

  // Laser edges fall on 20 ps steps from this phase, so they never meet a
  // clk_core edge.
  localparam longint LASER_PHASE_PS  = 2917;

  // Reset fall against the take-over edge c3, in 0.1 ns steps
  localparam longint OFFSET_FIRST_PS = -2000;
  localparam longint OFFSET_LAST_PS  = 1000;
  localparam longint OFFSET_STEP_PS  = 100;

  // Trial schedule, in clk_core cycles and clk_laser edges
  localparam longint START_RESET_PS  = 60000;
  localparam int     SETTLE_CYCLES   = 30;
  localparam int     FIRST_HIGH      = 20;
  localparam int     FLYBACK         = 6;
  localparam int     SECOND_HIGH     = 15;
  localparam int     DRAIN_CYCLES    = 200;
  localparam int     ACTIVE_CHECK    = 4;
  localparam int     FORCED_END      = 3;

  typedef enum int {HELD_LATE, HELD_EARLY} order_t;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        clk_laser     = 1'b0;
  logic        rst_laser_n   = 1'b1;

  logic        adc_valid     = 1'b0;
  logic [11:0] adc_ref_data  = '0;
  logic [11:0] adc_data [CHANNELS];

  logic [31:0] fft_tdata  [CHANNELS];
  logic        fft_tvalid [CHANNELS];
  logic        fft_tlast  [CHANNELS];
  logic        fft_tready [CHANNELS];

  logic        laser_sweep   = 1'b0;
  logic        laser_hop     = 1'b0;
  logic [5:0]  laser_segment = '0;

  logic [3:0]  status_overflow;
  logic        status_crc_error;
  logic        status_marker_error;
  logic        status_sweep_active;
  logic [5:0]  status_segment;

  logic [20:0] scan_in       = '0;
  logic [20:0] scan_out;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;

  enping_scp dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_laser           (clk_laser),
    .rst_laser_n         (rst_laser_n),
    .adc_ref_data        (adc_ref_data),
    .adc_ref_valid       (adc_valid),
    .adc_ch0_data        (adc_data[0]),
    .adc_ch0_valid       (adc_valid),
    .adc_ch1_data        (adc_data[1]),
    .adc_ch1_valid       (adc_valid),
    .adc_ch2_data        (adc_data[2]),
    .adc_ch2_valid       (adc_valid),
    .adc_ch3_data        (adc_data[3]),
    .adc_ch3_valid       (adc_valid),
    .fft_ch0_tdata       (fft_tdata[0]),
    .fft_ch0_tvalid      (fft_tvalid[0]),
    .fft_ch0_tlast       (fft_tlast[0]),
    .fft_ch0_tready      (fft_tready[0]),
    .fft_ch1_tdata       (fft_tdata[1]),
    .fft_ch1_tvalid      (fft_tvalid[1]),
    .fft_ch1_tlast       (fft_tlast[1]),
    .fft_ch1_tready      (fft_tready[1]),
    .fft_ch2_tdata       (fft_tdata[2]),
    .fft_ch2_tvalid      (fft_tvalid[2]),
    .fft_ch2_tlast       (fft_tlast[2]),
    .fft_ch2_tready      (fft_tready[2]),
    .fft_ch3_tdata       (fft_tdata[3]),
    .fft_ch3_tvalid      (fft_tvalid[3]),
    .fft_ch3_tlast       (fft_tlast[3]),
    .fft_ch3_tready      (fft_tready[3]),
    .laser_sweep         (laser_sweep),
    .laser_hop           (laser_hop),
    .laser_segment       (laser_segment),
    .status_overflow     (status_overflow),
    .status_crc_error    (status_crc_error),
    .status_marker_error (status_marker_error),
    .status_sweep_active (status_sweep_active),
    .status_segment      (status_segment),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode)
  );

  // --------------------------------------------------------------------------
  // Time helpers, in integer picoseconds
  // --------------------------------------------------------------------------
  function automatic longint now_ps();
    real now_ns;

    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps())
      #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  function automatic longint core_edge_ps(input longint edge_index);
    return CORE_HALF_PS + edge_index * CORE_PERIOD_PS;
  endfunction

  function automatic longint core_edge_after(input longint time_ps);
    if (time_ps < CORE_HALF_PS)
      return 0;
    return (time_ps - CORE_HALF_PS) / CORE_PERIOD_PS + 1;
  endfunction

  function automatic longint laser_edge_ps(input longint edge_index);
    return LASER_PHASE_PS + edge_index * LASER_PERIOD_PS;
  endfunction

  function automatic longint laser_edge_after(input longint time_ps);
    if (time_ps < LASER_PHASE_PS)
      return 0;
    return (time_ps - LASER_PHASE_PS) / LASER_PERIOD_PS + 1;
  endfunction

  // Take-over edge c3 of a marker sampled at laser edge e0
  function automatic longint take_edge(input longint e0);
    return core_edge_after(laser_edge_ps(e0 + 1)) + 2;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    #(real'(CORE_HALF_PS) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(real'(CORE_HALF_PS) / 1000.0);
      clk_core = 1'b0;
      #(real'(CORE_HALF_PS) / 1000.0);
    end
  end

  initial begin
    #(real'(LASER_PHASE_PS) / 1000.0);
    forever begin
      clk_laser = 1'b1;
      #(real'(LASER_PERIOD_PS / 2) / 1000.0);
      clk_laser = 1'b0;
      #(real'(LASER_PERIOD_PS / 2) / 1000.0);
    end
  end

  // --------------------------------------------------------------------------
  // Skewed clear of the held event register
  // --------------------------------------------------------------------------
  // The laser reset net of marker_capture, behind its synchronizer and the
  // test_mode mux, is forced around the port's fall and then released to its
  // own value. HELD_LATE holds it high for SKEW_PS after the port falls, so
  // the core copy of the reset is cleared first. HELD_EARLY pulls it low
  // SKEW_PS ahead of the port, so the held register is cleared first.
  // Releases of the reset are never moved.
  task automatic skewed_fall(input order_t order, input longint fall_ps);
    if (order == HELD_EARLY) begin
      wait_until(fall_ps - SKEW_PS);
      force dut.u_marker_capture.laser_rst_n = 1'b0;
      wait_until(fall_ps);
      rst_laser_n = 1'b0;
      #0.001;
      release dut.u_marker_capture.laser_rst_n;
    end else begin
      wait_until(fall_ps);
      force dut.u_marker_capture.laser_rst_n = 1'b1;
      rst_laser_n = 1'b0;
      #(real'(SKEW_PS) / 1000.0);
      release dut.u_marker_capture.laser_rst_n;
    end
  endtask

  // Fall times of the reset nets
  longint port_fall_ps;
  longint reset_sync_fall_ps;
  longint held_fall_ps;
  longint copy_fall_ps;

  always @(negedge rst_laser_n)
    port_fall_ps = now_ps();
  always @(negedge dut.u_marker_capture.u_laser_reset_sync.q)
    reset_sync_fall_ps = now_ps();
  always @(negedge dut.u_marker_capture.laser_rst_n)
    held_fall_ps = now_ps();
  always @(negedge dut.u_marker_capture.u_laser_copy_sync.q)
    copy_fall_ps = now_ps();

  // --------------------------------------------------------------------------
  // ADC samples
  // --------------------------------------------------------------------------
  // Small values, so that no flyback sample is a packet sync word
  logic [31:0] random_state = 32'h6d2b79f5;

  function automatic logic [11:0] small_sample();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return 12'(int'(random_state % 601) - 300);
  endfunction

  initial
    for (int ch = 0; ch < CHANNELS; ch++) begin
      adc_data[ch]   = '0;
      fft_tready[ch] = 1'b1;
    end

  always @(negedge clk_core) begin
    adc_valid    <= 1'b1;
    adc_ref_data <= small_sample();
    for (int ch = 0; ch < CHANNELS; ch++)
      adc_data[ch] <= small_sample();
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int     trial_index   = 0;
  int     trial_errors  = 0;
  int     failed_trials = 0;
  string  first_error;
  logic   watching      = 1'b0;
  longint rise_ps;
  longint take_ps;
  longint forced_ps;
  longint next_take_ps;
  int     beats [CHANNELS];
  int     lasts [CHANNELS];
  string  trial_name;

  function automatic void fail(input string text);
    if (trial_errors == 0)
      first_error = $sformatf("%s at %0.3f ns", text, $realtime);
    trial_errors++;
  endfunction

  // Sampled mid-cycle, after every register has settled
  always @(negedge clk_core) begin
    longint now;
    logic   early_active;

    now = now_ps();
    if (watching) begin
      if ((^{status_sweep_active, status_segment, status_overflow,
             fft_tvalid[0], fft_tvalid[1], fft_tvalid[2], fft_tvalid[3],
             fft_tlast[0], fft_tlast[1], fft_tlast[2], fft_tlast[3]}) === 1'bx)
        fail("unknown value on an output");

      // A start taken before d1 may run until the forced end
      early_active = forced_ps > take_ps && now < forced_ps + FORCED_END * CORE_PERIOD_PS;
      if (now > take_ps && now < next_take_ps && status_sweep_active !== 1'b0 && !early_active)
        fail("status_sweep_active high after the laser reset");

      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (fft_tvalid[ch] === 1'b1 && now > rise_ps && now < next_take_ps)
          fail($sformatf("ch%0d sends a beat before the next sweep start", ch));
        if (fft_tvalid[ch] === 1'b1 && fft_tready[ch]) begin
          beats[ch]++;
          if (fft_tlast[ch] === 1'b1)
            lasts[ch]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // One trial
  // --------------------------------------------------------------------------
  task automatic both_resets();
    wait_until(core_edge_ps(core_edge_after(now_ps())) - CORE_HALF_PS);
    rst_core_n  = 1'b0;
    rst_laser_n = 1'b0;
    #(real'(START_RESET_PS) / 1000.0);
    rst_core_n  = 1'b1;
    rst_laser_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  task automatic run_trial(input order_t order, input longint offset_ps);
    longint e0;
    longint fall_ps;
    longint next_e0;
    int     first_beats;

    trial_name   = $sformatf("%s, fall %0d ps from c3", order == HELD_LATE ? "held late" : "held early", offset_ps);
    trial_errors = 0;
    both_resets();

    // Sweep start whose take-over the reset meets
    e0 = laser_edge_after(now_ps() + LASER_SETUP_PS) + 1;
    wait_until(laser_edge_ps(e0) - LASER_SETUP_PS);
    laser_sweep = 1'b1;
    rise_ps     = now_ps();
    take_ps     = core_edge_ps(take_edge(e0));
    fall_ps     = take_ps + offset_ps;
    forced_ps   = core_edge_ps(core_edge_after(fall_ps));
    next_e0     = e0 + FIRST_HIGH + FLYBACK;
    next_take_ps = core_edge_ps(take_edge(next_e0));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      beats[ch] = 0;
      lasts[ch] = 0;
    end
    watching = 1'b1;

    skewed_fall(order, fall_ps);
    wait_until(fall_ps + LASER_RESET_PS);
    rst_laser_n = 1'b1;

    // Only the held register's clear is moved
    if (reset_sync_fall_ps != port_fall_ps || copy_fall_ps != port_fall_ps)
      fail($sformatf("reset synchronizers fell at %0d and %0d ps, the port at %0d ps",
                     reset_sync_fall_ps, copy_fall_ps, port_fall_ps));
    if (held_fall_ps != port_fall_ps + (order == HELD_LATE ? SKEW_PS : -SKEW_PS))
      fail($sformatf("held register reset fell at %0d ps, the port at %0d ps", held_fall_ps, port_fall_ps));

    // The laser goes on with its sweep, then starts the next one
    wait_until(laser_edge_ps(e0 + FIRST_HIGH) - LASER_SETUP_PS);
    laser_sweep = 1'b0;
    wait_until(laser_edge_ps(next_e0) - LASER_SETUP_PS);
    laser_sweep = 1'b1;
    wait_until(next_take_ps + ACTIVE_CHECK * CORE_PERIOD_PS);
    if (status_sweep_active !== 1'b1)
      fail("the next sweep start is not taken");
    wait_until(laser_edge_ps(next_e0 + SECOND_HIGH) - LASER_SETUP_PS);
    laser_sweep = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    watching = 1'b0;

    first_beats = beats[0];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (lasts[ch] != 1 || beats[ch] == 0)
        fail($sformatf("ch%0d sent %0d beats in %0d packets after the reset, not one sweep", ch, beats[ch], lasts[ch]));
      if (beats[ch] != first_beats)
        fail($sformatf("ch%0d sent %0d beats, ch0 %0d", ch, beats[ch], first_beats));
    end

    trial_index++;
    if (trial_errors != 0) begin
      failed_trials++;
      $display("reset_crossing: %s failed with %0d errors, first: %s", trial_name, trial_errors, first_error);
    end
  endtask

  // --------------------------------------------------------------------------
  // Trials and the verdict
  // --------------------------------------------------------------------------
  // A reset falling exactly on c3 has no defined d1, so that offset is left out.
  initial begin
    #1;
    rst_core_n  = 1'b0;
    rst_laser_n = 1'b0;
    #10;

    for (int order = HELD_LATE; order <= HELD_EARLY; order++)
      for (longint offset = OFFSET_FIRST_PS; offset <= OFFSET_LAST_PS; offset += OFFSET_STEP_PS)
        if (offset != 0)
          run_trial(order_t'(order), offset);

    $display("reset_crossing: %0d trials, %0d failed, %0.3f us simulated", trial_index, failed_trials,
             $realtime / 1000.0);
    if (failed_trials != 0)
      $display("FAIL reset_crossing: %0d of %0d trials failed", failed_trials, trial_index);
    else
      $display("PASS reset_crossing");
    $finish;
  end

endmodule
