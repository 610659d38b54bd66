# ============================================================================
# enping_scp.toml : Enping-SCP top-level sign-off configuration
# ============================================================================
include = "signoff/enping_scp.limits.toml"
design  = "designs/enping_scp.json"

# The top's layout checks read four partitions and take several times a
# block's time
patience = 4

[files]
synth = "build/enping_scp/synth/synth.v"
odb   = "build/enping_scp/final.odb"
gds   = "build/enping_scp/final.gds"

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
sdc  = ["constraints/enping_scp/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/enping_scp/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/enping_scp/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets hold at the functional periods. The shift
# clock keeps the same figures, and status and test ports carry the SDC's
# own choices.
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name     = "laser_*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "fft_*"
modes     = ["shift"]
input_ns  = [0.0, 4.64]
output_ns = [0.0, 4.64]

[[timing.port]]
name      = "status_*"
output_ns = [0.0, 3.57]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "test_mode"
input_pct = [0.0, 40.0]

# In shift the test_mode bypass hands the raw resets to every register,
# and the tester drives them as it drives the scan ports
[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scp_channel"
lef  = "build/scp_channel/views/scp_channel.lef"
gds  = "build/scp_channel/final.gds"
lib  = { slow = "build/scp_channel/views/scp_channel_slow.lib", typical = "build/scp_channel/views/scp_channel_typical.lib", fast = "build/scp_channel/views/scp_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test modes first: the test_mode bypass hands both raw resets to every
# register, and the tester holds them while the clocks run.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_laser_n"]
modes  = ["shift", "capture"]
reason = "test_mode selects the raw reset ports at every register, which the tester releases between shift and capture"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserts asynchronously; released through u_core_reset_sync and one distribution stage cleared by the same port"

[[crossing]]
scheme = "reset"
from   = ["rst_laser_n"]
modes  = ["func"]
reason = "asserts asynchronously; released through u_laser_reset_sync in clk_laser and through its core copy u_laser_copy_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_marker_capture.toggle"]
reason = "marker transfer toggle from clk_laser into u_toggle_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_marker_capture.held_*"]
reason = "held marker event, stable for two clk_laser cycles after each flip and taken only on a change of the synchronized toggle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains and the partitions' chains are stitched after synthesis; the RTL declares scan_in and ties scan_out low"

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
# Resets at their minimum length from random and all-ones starts. The
# design's bench holds its twelve runs, so these stand here, where coverage
# and mutants run them and the bench and gatesim checks do not.
[[extra_bench]]
top      = "reset_start_tb"
files    = ["tb/fft_link_monitor.sv", "tb/reset_start_tb.sv"]
plusargs = [
  "+test=overlap_min +start=together +verilator+rand+reset+2 +verilator+seed+21",
  "+test=reset_sweep +start=together +verilator+rand+reset+1",
  "+test=core_reset +start=laser_first +verilator+rand+reset+2 +verilator+seed+22",
  "+test=workload +start=laser_first +verilator+rand+reset+1",
  "+test=laser_reset +start=core_first +verilator+rand+reset+2 +verilator+seed+23",
  "+test=config +start=core_first +verilator+rand+reset+1",
]

# Cases of the RTL faults mended after the freeze. The design's bench holds
# twelve runs, the most that it may, so these stand here beside the reset
# runs.
[[extra_bench]]
top      = "enping_scp_tb"
files    = ["tb/fft_link_monitor.sv", "tb/enping_scp_tb.sv"]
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

# A sweep end taken as the previous end is released closes its sweep at
# once, and the extra case end_release loses the last samples of its
# second sweep
[[fault]]
name    = "sweep_end_release"
patch   = "tests/cases/faults/sweep_end_release.patch"
command = "make bench-case CASE=end_release"
says    = "FAIL bench_case end_release"

# The correction assertion of the RTL frozen at da7c484 fires on the legal
# late correction of a skipped sweep in the extra case late_correction
[[fault]]
name    = "correction_assertion"
patch   = "tests/cases/faults/correction_assertion.patch"
command = "make bench-case CASE=late_correction"
says    = "FAIL bench_case late_correction"

# A held marker event cleared by the laser reset, and a start taken with the
# forced end, leave a sweep running in the reset crossing testbench
[[fault]]
name    = "held_event_reset"
patch   = "tests/cases/faults/held_event_reset.patch"
command = "make ci-reset-crossing"
says    = "FAIL reset_crossing"
