# ============================================================================
# clock.tcl : top clock trees and post-tree repair
# ============================================================================
# Environment: DESIGN, STAGE_DIR, PLACED_DB, CHANNEL_LEF, CHANNEL_LIBS

source flow/lib/common.tcl
flow_start
source flow/lib/clock_plan.tcl
top_open [flow_env PLACED_DB] {slow fast} $main_mode

set block [flow_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_*}
source build/kit/route_adjust.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
clock_plan_start [dict create $sram_master $sram_halo_pins]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set core_gates {}
foreach iterm [clock_loads [[$block findBTerm clk_core] getNet]] {
  if {[clock_is_gate [$iterm getInst]]} {
    lappend core_gates [$iterm getInst]
  }
}
foreach gate [$block getInsts] {
  if {[clock_is_gate $gate]} {
    clock_gate_tree $gate
  }
}

# ----------------------------------------------------------------------------
# clk_laser
# ----------------------------------------------------------------------------
# A root buffer at the north port and one tap each for the gates and the
# registers, at their mean place
set laser_net [[$block findBTerm clk_laser] getNet]
set laser_box [[$block findBTerm clk_laser] getBBox]
set laser_root [clock_net clknet_root_clk_laser]
set laser_sinks [clock_loads $laser_net]
foreach iterm $laser_sinks {
  $iterm disconnect
  $iterm connect $laser_root
}
clock_place [list [clock_buffer clkbuf_root_clk_laser $laser_net $laser_root]] \
    [expr {([$laser_box xMin] + [$laser_box xMax]) / 2}] [$laser_box yMin]
clock_spine laser $laser_root $laser_sinks 2 x [clock_mean $laser_sinks y]

# ----------------------------------------------------------------------------
# clk_core root and partition spine
# ----------------------------------------------------------------------------
# The root buffer stands at the west port. It drives the spine of the four
# partition clock pins and the spine of the top's registers. The partition
# spine runs north and south along the column's east edge, from a driver
# at its middle, and ends on a buffer level with each clock pin.
set core_net [[$block findBTerm clk_core] getNet]
set core_box [[$block findBTerm clk_core] getBBox]
set port_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set core_root [clock_net clknet_root_clk_core]
set partition_pins {}
set register_sinks {}
foreach iterm [clock_loads $core_net] {
  $iterm disconnect
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne $sram_master} {
    lappend partition_pins $iterm
  } else {
    lappend register_sinks $iterm
  }
}
clock_place [list [clock_buffer clkbuf_root_clk_core $core_net $core_root]] [$core_box xMax] $port_y

set pin_x [tcl::mathfunc::min {*}[lmap iterm $partition_pins {lindex [$iterm getAvgXY] 1}]]
set partition_spine [clock_net clknet_spine_partitions]
clock_place [list [clock_buffer clkbuf_spine_partitions $core_root $partition_spine]] \
    [expr {$pin_x - [flow_to_dbu $partition_pin_offset]}] [clock_mean $partition_pins y]
foreach iterm $partition_pins {
  set name [clock_suffix [[$iterm getInst] getName]]
  set net [clock_net clknet_pin_$name]
  $iterm connect $net
  clock_place [list [clock_buffer clkbuf_pin_$name $partition_spine $net]] \
      [expr {$pin_x - [flow_to_dbu $partition_pin_offset]}] [lindex [$iterm getAvgXY] 2]
}

# ----------------------------------------------------------------------------
# Register spine
# ----------------------------------------------------------------------------
# The top's registers, SRAM clock pins and gates hang on a spine along the
# middle of the west column, driven from the port's height.
set register_spine [clock_net clknet_spine_registers]
set spine_x [clock_mean $register_sinks x]
set spine_driver [clock_buffer clkbuf_spine_registers $core_root $register_spine]
clock_place [list $spine_driver] $spine_x $port_y
set register_taps [clock_spine registers $register_spine $register_sinks $clock_spine_taps y $spine_x]

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that port budgets count
# from the clock's mean arrival at the registers.
set ::clock_tree_built 1
flow_read_sdc $main_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The top's register taps and gates are first brought within the window of
# their own latest arrival at the slow corner. Their window is then centred
# on the partitions' registers, whose latency from the clock pin the slow
# timing model gives (min and max clock tree path), less the model's offset
# against the flat design, by delay cells ahead of the register spine. The
# top's window is taken as the balance window below its latest arrival, so
# that one group left early does not move the rest. The parasitics are
# estimated again first, since the groups' delay cells were timed without
# the wire of their own nets, which put the top's latest arrival 0.17 ns
# early in trial 20b.
set groups [lmap tap $register_taps {$tap findITerm A}]
foreach gate $core_gates {
  lappend groups [$gate findITerm CLK]
}
# The partitions' clock pins count as registers to the timer, so the top's
# own are found below the register spine
proc top_arrivals {} {
  return [lmap iterm [clock_registers [$::spine_driver findITerm A]] {clock_arrival $iterm}]
}
puts "clock: [clock_balance $groups [tcl::mathfunc::max {*}[top_arrivals]] $clock_balance_window] delay cells in the top's tree"

proc partition_latency {liberty} {
  set text [read [set channel [open $liberty]]]
  close $channel
  set pin [string first {pin("clk_core")} $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $pin]
    if {$pin < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "clock: no $type of clk_core in $liberty"
    }
    lappend values $value
  }
  return $values
}
lassign [partition_latency [dict get $::env(CHANNEL_LIBS) slow]] latency_min latency_max
set pins [lmap iterm $partition_pins {clock_arrival $iterm}]
set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
set partition_middle [expr {$pin_mean + ($latency_min + $latency_max) / 2.0 - $partition_model_offset}]
estimate_parasitics -placement
set top_middle [expr {[tcl::mathfunc::max {*}[top_arrivals]] - $clock_balance_window / 2.0}]
set need [expr {$partition_middle - $top_middle}]
puts [format "clock: partition pins %.3f ns, partition registers %.3f to %.3f ns from the model, middle %.3f ns, top's middle %.3f ns" \
    $pin_mean $latency_min $latency_max $partition_middle $top_middle]
if {$need > 0.005} {
  lassign [clock_pad [$spine_driver findITerm A] $need [expr {$need + 0.05}] 1] count moved
  puts [format "clock: %d delay cells ahead of the register spine, %+.3f ns of %+.3f" $count $moved $need]
} else {
  puts [format "clock: the top's registers are %.3f ns later than the partitions' middle" [expr {-$need}]]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
puts "clock: [kit_clock_trunk_rule] trunk nets at double width and spacing"
puts "clock: [top_partition_clock_trunks] partition clock nets at double width and spacing"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_clock_nets

# Shift hold first, because the shift period lets hold repair delay any
# path, and the functional setup repair after it must see those delays
flow_switch_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
flow_switch_mode $main_mode
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100
source flow/enping_scp/fence.tcl
flow_before_legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set lines {}
lappend lines [flow_design_summary clock]
lappend lines [flow_timing_summary clock]
report_clock_skew -digits 3 > [flow_report_file skew]
flow_write_report clock $lines
flow_save clock
