# ============================================================================
# eco.tcl : top-level additions to the ECO stage
# ============================================================================

# The east strip's fence is dissolved in the route stage, so the ECO's new
# and resized cells legalize on any free row, as the route stage's repair
# cells do.
source flow/enping_scp/repair.tcl

# The status outputs' hold is timed from the mean clock arrival. With the
# partitions' registers in it, the flat mean lies later than the top's
# own, and in run 32 the project's flat check missed hold by 0.005 ns at
# status_segment[2], [3] and [5] at the fast corner while the top's
# sign-off had +0.025 ns. The ECO's hold repair therefore asks 0.05 ns more
# of these ports than the SDC does; sign-off and the flat check read the SDC
# alone.
proc flow_sdc_additions {mode} {
  if {![info exists ::core_clock]} {
    error "eco: the SDC of mode $mode set no core_clock for the status hold margin"
  }
  set_output_delay {*}$::core_clock -min -0.05 [get_ports status_*]
}
flow_sdc_additions $::flow_mode

# The third round (ECO_CLOCK_HELD=1) repairs on the second round's own
# extraction and leaves the clock arrivals that the second round's clock
# window set: it balances no partition clock pins and trims no window. The
# clock delay ahead of late gate enables and the clock fanout and slew
# repairs run in every round, and act only where a gate's enable or a clock
# net is short of its target.
if {[info exists ::env(ECO_CLOCK_HELD)] && $::env(ECO_CLOCK_HELD) eq "1"} {
  unset -nocomplain ::partition_pin_balance ::clock_window
  puts "eco: clock arrivals held: no partition clock pin balance and no clock window in this round"
}
