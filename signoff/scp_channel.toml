# ============================================================================
# scp_channel.toml : measurement-channel partition sign-off configuration
# ============================================================================
include = "signoff/scp_channel.limits.toml"
design  = "designs/scp_channel.json"

[files]
synth = "build/scp_channel/synth/synth.v"
odb   = "build/scp_channel/final.odb"
gds   = "build/scp_channel/final.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's three corners, timed on the standard-cell Liberty of the
# installed kit (revision 0.1.4) as the flow, the partition's timing views
# and the flat checks read it: build/kit/lib holds the kit's files with only
# their max_transition capped at the grade's 0.8 ns (0.4 ns on clock pins).
# Left to itself the command reads an older copy (revision 0.1.3), whose
# delays on one partition path came out 0.175 ns shorter (run 12).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scp_channel/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scp_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scp_channel/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of the top's budgets, as its SDC derives them
[[timing.port]]
name    = "*"
modes   = ["func", "capture", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name     = "fft_tready"
input_ns = [0.0, 5.14]

[[timing.port]]
name      = "fft_t*"
output_ns = [0.0, 5.14]

[[timing.port]]
name      = "status_overflow"
output_ns = [0.0, 3.5]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "test_mode"
input_pct = [0.0, 40.0]

[[timing.port]]
name     = "adc_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name     = "rs_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name     = "seg_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name     = "cor_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.1, 3.5]

[[timing.port]]
name     = "rst_n"
input_ns = [0.1, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the test_mode bypass of the partition's reset sits at the top, ahead of rst_n, so the partition port is part of the fixed interface but unread inside"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are stitched after synthesis; the RTL declares scan_in and ties scan_out low"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Points that no input reaches
[[coverage.exclude]]
module = "complex_rotator"
text   = ["end else if (advance) begin"]
reason = "pipeline_clk passes an edge only while advance is high, so the stage never sees an edge with advance low outside scan shift"

[[coverage.exclude]]
module = "nco"
text   = ["end else if (advance) begin"]
reason = "pipeline_clk passes an edge only while advance is high, so the stage never sees an edge with advance low outside scan shift"

[[coverage.exclude]]
module = "hilbert_filter"
text   = ["end else if (advance) begin"]
reason = "the channel copy runs on pipeline_clk, which passes an edge only while advance is high, and the reference copy has advance tied high"

[[coverage.exclude]]
module = "segment_buffer"
text   = ["if (clear_leave) begin"]
reason = "READ_CLEAR follows sweep_done, which needs the tlast beat accepted, so the skid FIFO is empty and advance is high in every READ_CLEAR cycle"

[[coverage.exclude]]
module = "segment_buffer"
text   = ["default: begin"]
reason = "read_state holds one of its five codes from reset on, and the default arm serves only the three unused codes"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Resets at their minimum length from random and all-ones starts, run by
# coverage and mutants, as the top's configuration states.
[[extra_bench]]
top      = "reset_start_tb"
files    = [
  "rtl/marker_capture.sv",
  "rtl/config_decoder.sv",
  "rtl/position_generator.sv",
  "rtl/overlap_correlator.sv",
  "rtl/phase_estimator.sv",
  "rtl/ref_frontend.sv",
  "rtl/partition_feed.sv",
  "rtl/enping_scp.sv",
  "tb/fft_link_monitor.sv",
  "tb/reset_start_tb.sv",
]
plusargs = [
  "+test=overlap_min +start=together +verilator+rand+reset+2 +verilator+seed+21",
  "+test=reset_sweep +start=together +verilator+rand+reset+1",
  "+test=core_reset +start=laser_first +verilator+rand+reset+2 +verilator+seed+22",
  "+test=workload +start=laser_first +verilator+rand+reset+1",
  "+test=laser_reset +start=core_first +verilator+rand+reset+2 +verilator+seed+23",
  "+test=config +start=core_first +verilator+rand+reset+1",
]

# Cases of the RTL faults mended after the freeze, as at the top
[[extra_bench]]
top      = "enping_scp_tb"
files    = [
  "rtl/marker_capture.sv",
  "rtl/config_decoder.sv",
  "rtl/position_generator.sv",
  "rtl/overlap_correlator.sv",
  "rtl/phase_estimator.sv",
  "rtl/ref_frontend.sv",
  "rtl/partition_feed.sv",
  "rtl/enping_scp.sv",
  "tb/fft_link_monitor.sv",
  "tb/enping_scp_tb.sv",
]
plusargs = [
  "+test=cubic_resampler",
  "+test=late_correction",
  "+test=end_release",
]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The reference model holds four taps of its own, so a two-tap resampler
# fails the bench
[[fault]]
patch = "tests/cases/faults/two_taps.patch"
fails = "bench"
