# ============================================================================
# clock.tcl : channel partition clock tree
# ============================================================================
# Sourced by the clock-tree stage on the placed database.

source flow/lib/clock_plan.tcl
set block [flow_block]
clock_plan_start [dict create $sram_master $sram_halo]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The RTL clock gates sit on clk_core itself, the synthesized gates on an
# RTL gate's output. The SRAMs' clock pins are sinks of u_channel_gate's
# register taps, clocked with the flip-flops beside them.
set root_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set band_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set rtl_gates {}
foreach iterm [clock_loads $root_net] {
  if {[clock_is_gate [$iterm getInst]]} {
    lappend rtl_gates [$iterm getInst]
  }
}
set synth_gates {}
foreach gate $rtl_gates {
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    if {[clock_is_gate [$iterm getInst]]} {
      lappend synth_gates [$iterm getInst]
    }
  }
}
foreach gate $synth_gates {
  clock_gate_tree $gate
}

# ----------------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------------
# The root buffer stands at the pin. Its spine runs east along the band to
# the RTL gates and the taps of the ungated registers.
set root_spine [clock_net clknet_spine_root]
foreach iterm [clock_loads $root_net] {
  $iterm disconnect
  $iterm connect $root_spine
}
clock_place [list [clock_buffer clkbuf_root $root_net $root_spine]] [$pin_box xMax] $band_y

# Each RTL gate stands on the band in the middle of its domain, with the
# buffer that drives its spine abutting it. The spines lie two rows apart.
set register_taps {}
set spine_row 0
foreach gate $rtl_gates {
  incr spine_row
  set row [expr {$band_y + (($spine_row % 2) ? 1 : -1) * (($spine_row + 1) / 2) * 2 * $row_height}]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [clock_loads $output]
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set name [regsub {^u_(.*)_gate.*$} [$gate getName] {\1}]
  set spine [clock_net clknet_spine_$name]
  clock_place [list $gate [clock_buffer clkbuf_spine_$name $output $spine]] $middle $row
  lappend register_taps {*}[clock_spine $name $spine $sinks $clock_spine_taps x $row]
  puts [format "clock: %s at x %.0f um, %d sinks on %d taps" [$gate getName] \
      [flow_um [lindex [$gate getLocation] 0]] [llength $sinks] [llength [clock_loads $spine]]]
}

set free {}
foreach iterm [clock_loads $root_spine] {
  if {![clock_is_gate [$iterm getInst]]} {
    lappend free $iterm
  }
}
lappend register_taps {*}[clock_spine free $root_spine $free [expr {$clock_spine_taps - [llength $rtl_gates]}] x $band_y]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Register taps and synthesized gates whose registers start more than the
# window before the latest arrival at the slow corner get delay cells at
# their input, timed on placement estimates.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_read_sdc $main_mode
estimate_parasitics -placement

set groups [lmap tap $register_taps {$tap findITerm A}]
foreach gate $synth_gates {
  lappend groups [$gate findITerm CLK]
}
set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  get_property $pin arrival_max_rise}]]
puts "clock: [clock_balance $groups $latest $clock_balance_window] delay cells"
