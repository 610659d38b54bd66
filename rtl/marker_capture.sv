// ============================================================================
// marker_capture.sv : laser marker capture and crossing into clk_core
// ============================================================================
module marker_capture (
  input  logic       clk_laser,
  input  logic       rst_laser_n,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       laser_sweep,
  input  logic       laser_hop,
  input  logic [5:0] laser_segment,

  output logic       event_start,
  output logic       event_end,
  output logic       event_hop,
  output logic [5:0] event_segment
);

  // --------------------------------------------------------------------------
  // clk_laser domain
  // --------------------------------------------------------------------------

  // Laser reset release
  logic laser_reset_sync;
  logic laser_rst_n;

  sync_2ff u_laser_reset_sync (
    .clk   (clk_laser),
    .rst_n (rst_laser_n),
    .d     (1'b1),
    .q     (laser_reset_sync)
  );

  assign laser_rst_n = test_mode ? rst_laser_n : laser_reset_sync;

  // Marker input registers
  logic       sample_loaded;
  logic       sweep_sample;
  logic       hop_sample;
  logic [5:0] segment_sample;

  always_ff @(posedge clk_laser or negedge laser_rst_n) begin
    if (!laser_rst_n) begin
      sample_loaded  <= 1'b0;
      sweep_sample   <= 1'b0;
      hop_sample     <= 1'b0;
      segment_sample <= '0;
    end else begin
      sample_loaded  <= 1'b1;
      sweep_sample   <= laser_sweep;
      hop_sample     <= laser_hop;
      segment_sample <= laser_segment;
    end
  end

  // Edge detector
  // The previous sample is loaded from the first sample after release with
  // no event, so a sweep in progress at release is not taken as a start.
  logic detect_armed;
  logic sweep_last;
  logic hop_last;
  logic found_start;
  logic found_end;
  logic found_hop;

  always_ff @(posedge clk_laser or negedge laser_rst_n) begin
    if (!laser_rst_n) begin
      detect_armed <= 1'b0;
      sweep_last   <= 1'b0;
      hop_last     <= 1'b0;
    end else begin
      detect_armed <= sample_loaded;
      sweep_last   <= sweep_sample;
      hop_last     <= hop_sample;
    end
  end

  assign found_start = detect_armed &  sweep_sample & ~sweep_last;
  assign found_end   = detect_armed & ~sweep_sample &  sweep_last;
  assign found_hop   = detect_armed &  hop_sample   & ~hop_last;

  // Merge window
  // An event found in the cycle after a toggle flip waits one cycle and
  // goes out with the next transfer, so the held register stays stable for
  // at least two laser cycles after every flip.
  logic       flip_recent;
  logic       pending_start;
  logic       pending_end;
  logic       pending_hop;
  logic [5:0] pending_segment;
  logic       merged_start;
  logic       merged_end;
  logic       merged_hop;
  logic [5:0] merged_segment;
  logic       transfer;

  assign merged_start   = found_start | pending_start;
  assign merged_end     = found_end   | pending_end;
  assign merged_hop     = found_hop   | pending_hop;
  assign merged_segment = found_hop ? segment_sample : pending_segment;
  assign transfer       = (merged_start | merged_end | merged_hop) & ~flip_recent;

  // Held event and transfer toggle
  logic       held_start;
  logic       held_end;
  logic       held_hop;
  logic [5:0] held_segment;
  logic       toggle;

  always_ff @(posedge clk_laser or negedge laser_rst_n) begin
    if (!laser_rst_n) begin
      flip_recent     <= 1'b0;
      pending_start   <= 1'b0;
      pending_end     <= 1'b0;
      pending_hop     <= 1'b0;
      pending_segment <= '0;
      toggle          <= 1'b0;
    end else begin
      flip_recent <= transfer;
      if (transfer) begin
        toggle        <= ~toggle;
        pending_start <= 1'b0;
        pending_end   <= 1'b0;
        pending_hop   <= 1'b0;
      end else begin
        pending_start   <= merged_start;
        pending_end     <= merged_end;
        pending_hop     <= merged_hop;
        pending_segment <= merged_segment;
      end
    end
  end

  // The held event has no reset, so that a laser reset never changes it
  // while the core may be sampling it. Only a transfer loads it, at the edge
  // that flips the toggle, and the core reads it only after a toggle change.
  always_ff @(posedge clk_laser) begin
    if (transfer) begin
      held_start   <= merged_start;
      held_end     <= merged_end;
      held_hop     <= merged_hop;
      held_segment <= merged_segment;
    end
  end

  // --------------------------------------------------------------------------
  // clk_core domain
  // --------------------------------------------------------------------------

  // Toggle synchronizer
  logic toggle_sync;

  sync_2ff u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // Core copy of the laser reset
  logic laser_copy;

  sync_2ff u_laser_copy_sync (
    .clk   (clk_core),
    .rst_n (rst_laser_n),
    .d     (1'b1),
    .q     (laser_copy)
  );

  // Forced sweep end
  // The copy falls asynchronously, and laser_drop is the only register that
  // decides the drop from it. A drop missed at the first edge is caught at
  // the next one, and laser_live then stops it after a single pulse.
  logic laser_live;
  logic laser_drop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      laser_live <= 1'b0;
      laser_drop <= 1'b0;
    end else begin
      laser_drop <= laser_live & ~laser_drop & ~laser_copy;
      if (laser_live)
        laser_live <= ~laser_drop;
      else
        laser_live <= laser_copy;
    end
  end

  // Blanking after either reset
  // While the copy is low, and for three cycles after the later release,
  // toggle_last follows the synchronizer and no event is taken. The laser
  // reset net and the copy's clear arrive in either order, each within one
  // period of the port. An event taken at the edge that sets laser_drop is
  // therefore masked at the outputs, laser_drop blanks the next edge and
  // laser_live every edge after it. A take caused by the toggle's own clear
  // comes at the third edge after the port falls at the earliest, which is
  // never ahead of laser_drop.
  logic [1:0] blank_count;
  logic       toggle_last;
  logic       blank;
  logic       take;

  assign blank = ~laser_live | laser_drop | (blank_count != 2'd0);
  assign take  = (toggle_sync != toggle_last) & ~blank;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      blank_count <= 2'd2;
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (!laser_live)
        blank_count <= 2'd2;
      else if (blank_count != 2'd0)
        blank_count <= blank_count - 2'd1;
    end
  end

  // Core event registers
  logic marker_start;
  logic marker_end;
  logic marker_hop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      marker_start  <= 1'b0;
      marker_end    <= 1'b0;
      marker_hop    <= 1'b0;
      event_segment <= '0;
    end else begin
      marker_start <= take & held_start;
      marker_end   <= take & held_end;
      marker_hop   <= take & held_hop;
      if (take)
        event_segment <= held_segment;
    end
  end

  // Forced end drops the events taken with it
  assign event_start = marker_start & ~laser_drop;
  assign event_end   = marker_end | laser_drop;
  assign event_hop   = marker_hop & ~laser_drop;

endmodule
