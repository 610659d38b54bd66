# ============================================================================
# clock_report.tcl : clock tree segments, cells, hold cells and power
# ============================================================================
# Environment: DESIGN (scp_channel, enping_scp or flat), STAGE_DIR; DB, SPEF
# and POWER default to the level's final database, its extraction and its
# sign-off power table under build/. At the top also CHANNEL_LEF and
# CHANNEL_LIBS as the flow's stages take them. DESIGN=flat, run by sta,
# reads both levels' sign-off netlists and parasitics through flat_load.tcl
# (FLAT_OUT, FLAT_TOP_DIR, FLAT_CHANNEL_DIR).
#
#   DESIGN=scp_channel STAGE_DIR=/tmp/clock_report \
#   openroad -no_init -exit scripts/analysis/clock_report.tcl

proc report_fail {message} {
  puts stderr "clock report: $message"
  exit 1
}

proc report_file {variable default} {
  set path [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  if {![file readable $path] || [file size $path] == 0} {
    report_fail "$variable: no readable file at $path"
  }
  return $path
}

proc report_title {text} {
  puts ""
  puts [string repeat = 78]
  puts $text
  puts [string repeat = 78]
}

proc report_stats {values} {
  if {![llength $values]} {
    report_fail "statistics asked of an empty set"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Late arrival at the slow corner of a pin named inst/pin, in ns
proc report_arrival {name} {
  if {[dict exists $::arrival_cache $name]} {
    return [dict get $::arrival_cache $name]
  }
  set escaped [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
  set pin [get_pins -quiet $escaped]
  if {![llength $pin] && [llength [get_ports -quiet $escaped]]} {
    set pin [sta::get_port_pin [get_ports $escaped]]
  }
  if {![llength $pin]} {
    report_fail "no timing pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    report_fail "no clock arrival at $name"
  }
  dict set ::arrival_cache $name $value
  return $value
}
set arrival_cache {}

# ----------------------------------------------------------------------------
# Flat arrivals by level
# ----------------------------------------------------------------------------
if {[info exists ::env(DESIGN)] && $::env(DESIGN) eq "flat"} {
  set ::env(FLAT_MODE)   func
  set ::env(FLAT_CORNER) slow
  source scripts/signoff/flat_load.tcl

  report_title "4 Register and SRAM clock arrivals flat, func, slow corner (ns)"
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set level [flat_level $pin]
    set high [get_property $pin arrival_max_rise]
    set low  [get_property $pin arrival_min_rise]
    if {![string is double -strict $high] || abs($high) > 1e6 || abs($low) > 1e6} {
      report_fail "no flat arrival at [get_full_name $pin]"
    }
    foreach key [list $level all] {
      dict lappend late $key $high
      dict lappend early $key $low
    }
  }
  puts [format "%-12s %6s %8s %8s %8s %8s %9s %9s" level pins late_min late_mean late_max spread early_min early_max]
  foreach level [concat top $partitions all] {
    if {![dict exists $late $level]} {
      report_fail "no flat register arrivals in $level"
    }
    lassign [report_stats [dict get $late $level]] low mean high spread
    lassign [report_stats [dict get $early $level]] early_low early_mean early_high
    puts [format "%-12s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $level [llength [dict get $late $level]] \
        $low $mean $high $spread $early_low $early_high]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
flow_start
set database [report_file DB build/$design_name/final.odb]
set spef     [report_file SPEF build/$design_name/final.spef]
set power    [report_file POWER build/signoff/$design_name/power/instances.tsv]

if {[info procs top_open] ne ""} {
  top_open $database {slow} func
} else {
  flow_open $database {slow} func
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_read_sdc func
if {[catch {flow_read_spef $spef} message]} {
  report_fail "SPEF $spef: $message"
}

puts "clock report: $design_name, $database, $spef"
puts "clock report: func mode, slow corner, derates early $::kit_derate_early(slow) late $::kit_derate_late(slow)"

set block [flow_block]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Every instance reached from a clock port through buffers, inverters and
# clock gates, with its driver above it. Sinks are register, SRAM and
# partition clock pins.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {gcp} $master]} {
    return gate
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return inverter
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    if {[regexp {^(delaybuf_|clkbuf_(gatepad|pinpad|leafpad)_|clkskew_|hold)} $name]} {
      return delay
    }
    return buffer
  }
  return other
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set parent {}
set sinks {}
set other_loads {}
set clock_roots {}
foreach clock {clk_core clk_laser} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} continue
  dict set clock_roots $clock [$bterm getNet]
  set queue [list [list [$bterm getNet] $clock]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      set kind [cell_kind $inst]
      if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
        dict set sinks [$inst getName]/$pin [list $driver $clock [expr {[$master isBlock] ? [$master getName] : "register"}]]
        continue
      }
      if {$kind eq "gate" && $pin ne "CLK" || $kind eq "other"} {
        dict lappend other_loads $clock [$inst getName]/$pin
        continue
      }
      # The tree builder's dummy loads have no output net
      set output [clock_output $inst]
      if {$output eq ""} {
        dict set parent [$inst getName] [list $driver dummy [$master getName] $clock]
        continue
      }
      dict set parent [$inst getName] [list $driver $kind [$master getName] $clock]
      lappend queue [list [$output getNet] [$inst getName]]
    }
  }
}
if {![dict exists $clock_roots clk_core] || ![dict size $sinks]} {
  report_fail "no clk_core tree found in $database"
}

# Names without the database's escapes, as the timer and the power table print them
set db_names {}
dict for {inst entry} $parent {
  dict set db_names [string map {\\ {}} $inst] $inst
}

# The extraction must cover every clock net, or its wire would time as zero
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  report_fail "report_parasitic_annotation gave no count"
}
set annotation_file [open $stage_dir/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)/[A-Z]+$} $line -> inst]} continue
  if {[dict exists $db_names $inst]} {
    set inst [dict get $db_names $inst]
  }
  if {[dict exists $parent $inst] && [lindex [dict get $parent $inst] 1] ne "dummy"} {
    puts stderr "clock report: clock cell $inst drives a net without parasitics"
    incr bare
  }
}
if {$bare} {
  report_fail "$bare clock nets without parasitics in $spef"
}
puts "clock report: $unannotated unannotated drivers, none of them in a clock tree"

# Cells from the port down to a sink's driver
proc path_cells {driver} {
  set cells {}
  while {[dict exists $::parent $driver]} {
    set cells [linsert $cells 0 $driver]
    set driver [lindex [dict get $::parent $driver] 0]
  }
  return $cells
}

proc output_pin {inst} {
  set kind [lindex [dict get $::parent $inst] 1]
  if {$kind eq "gate"} {
    return $inst/GCLK
  }
  return $inst/[[[clock_output [$::block findInst $inst]] getMTerm] getName]
}

proc input_pin {inst} {
  return $inst/[expr {[lindex [dict get $::parent $inst] 1] eq "gate" ? "CLK" : "A"}]
}

# Stage delay of a cell: the arrival at its output less the arrival at the
# output of the cell above it, so the wire into it counts with it, as in a
# path report. The first cell's wire from the port goes with the port.
proc stage_delay {cells index} {
  set here [report_arrival [output_pin [lindex $cells $index]]]
  if {$index == 0} {
    return [expr {$here - [report_arrival [input_pin [lindex $cells 0]]]}]
  }
  return [expr {$here - [report_arrival [output_pin [lindex $cells $index-1]]]}]
}

# Segments of one sink's path, as {name buffers delay_cells delay delay_of_delay_cells}
proc path_segments {sink driver} {
  set cells [path_cells $driver]
  set segments [list [list "port and wire to the root" 0 0 [report_arrival [input_pin [lindex $cells 0]]] 0.0]]
  set buffers 0
  set delays 0
  set total 0.0
  set delay_total 0.0
  set name trunk
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set kind [lindex [dict get $::parent $inst] 1]
    set delay [stage_delay $cells $index]
    if {$index == 0 && $kind ne "gate"} {
      lappend segments [list "root $inst" 1 [expr {$kind eq "delay"}] $delay [expr {$kind eq "delay" ? $delay : 0.0}]]
      continue
    }
    if {$kind eq "gate"} {
      lappend segments [list "to $inst" $buffers $delays $total $delay_total]
      lappend segments [list "gate $inst" 0 0 $delay 0.0]
      set buffers 0
      set delays 0
      set total 0.0
      set delay_total 0.0
      continue
    }
    incr buffers
    set total [expr {$total + $delay}]
    if {$kind eq "delay"} {
      incr delays
      set delay_total [expr {$delay_total + $delay}]
    }
  }
  set last [expr {[llength $cells] ? [report_arrival [output_pin [lindex $cells end]]] : [report_arrival clk_core]}]
  set total [expr {$total + [report_arrival $sink] - $last}]
  lappend segments [list below $buffers $delays $total $delay_total]
  return $segments
}

# Longest run of delay cells in series on a path, and its delay
proc delay_run {driver} {
  set cells [path_cells $driver]
  set best {0 0.0}
  set run 0
  set sum 0.0
  for {set index 0} {$index < [llength $cells]} {incr index} {
    if {[lindex [dict get $::parent [lindex $cells $index]] 1] eq "delay"} {
      incr run
      set sum [expr {$sum + [stage_delay $cells $index]}]
      if {$run > [lindex $best 0]} {
        set best [list $run $sum]
      }
    } else {
      set run 0
      set sum 0.0
    }
  }
  return $best
}

proc gate_chain {driver} {
  set chain {}
  foreach inst [path_cells $driver] {
    if {[lindex [dict get $::parent $inst] 1] eq "gate"} {
      lappend chain $inst
    }
  }
  return $chain
}

proc gate_label {inst} {
  set inst [string map {\\ {}} $inst]
  if {[regexp {_gate\.u_cell$} $inst]} {
    return "[regsub {\.u_cell$} $inst {}] (RTL)"
  }
  return "$inst (synth)"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups {}
dict for {sink entry} $sinks {
  lassign $entry driver clock kind
  if {$clock ne "clk_core"} continue
  set chain [gate_chain $driver]
  if {$kind ne "register"} {
    set chain [list "$kind pins"]
  }
  dict lappend groups $chain [list $sink $driver]
}

report_title "1 Insertion by segment, clk_core, func, slow corner (ns)"
set first [lindex [dict values $groups] 0 0]
lassign [path_segments {*}$first] port_segment
puts [format "port clk_core to its first cell, driving-cell model included: %.3f" [lindex $port_segment 3]]
puts ""
puts "Each group is the sinks behind one chain of clock gates. A segment gives the"
puts "cells in series (of them delay cells) and its delay, min..max over the group."
set group_rows {}
foreach chain [lsort [dict keys $groups]] {
  set members [dict get $groups $chain]
  set table {}
  set arrivals {}
  set runs {}
  foreach member $members {
    lassign $member sink driver
    lappend arrivals [report_arrival $sink]
    foreach segment [path_segments $sink $driver] {
      lassign $segment name buffers delays delay
      dict lappend table $name [list $buffers $delays $delay]
    }
    lappend runs [delay_run $driver]
  }
  set label [expr {[llength $chain] ? [join [lmap gate $chain {gate_label $gate}] " > "] : "(ungated)"}]
  if {[string match "* pins" [lindex $chain 0]]} {
    set label [lindex $chain 0]
  }
  puts ""
  puts [format "group %s, %d sinks" $label [llength $members]]
  dict for {name values} $table {
    if {[string match port* $name]} continue
    set cells  [lmap value $values {lindex $value 0}]
    set slow   [lmap value $values {lindex $value 1}]
    set delays [lmap value $values {lindex $value 2}]
    lassign [report_stats $cells] cells_low - cells_high
    lassign [report_stats $slow] slow_low - slow_high
    lassign [report_stats $delays] delay_low - delay_high
    puts [format "  %-52s cells %2d..%-2d delay cells %2d..%-2d  %6.3f..%-6.3f" \
        $name [expr {int($cells_low)}] [expr {int($cells_high)}] [expr {int($slow_low)}] [expr {int($slow_high)}] \
        $delay_low $delay_high]
  }
  set run_cells [lmap run $runs {lindex $run 0}]
  set run_delay [lmap run $runs {lindex $run 1}]
  lassign [report_stats $run_cells] run_low - run_high
  lassign [report_stats $run_delay] run_delay_low - run_delay_high
  puts [format "  %-52s cells %2d..%-2d %21s %6.3f..%-6.3f" "longest delay-cell run" \
      [expr {int($run_low)}] [expr {int($run_high)}] "" $run_delay_low $run_delay_high]
  lassign [report_stats $arrivals] low mean high spread
  puts [format "  %-52s min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" arrival $low $mean $high $spread]
  lappend group_rows [list $label [llength $members] $low $mean $high $spread]
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
report_title "2 Clock cells by kind and master"
set counts {}
dict for {inst entry} $parent {
  lassign $entry driver kind master clock
  dict incr counts [list $clock $kind $master]
}
puts [format "%-10s %-9s %-20s %6s" clock kind master cells]
foreach key [lsort [dict keys $counts]] {
  lassign $key clock kind master
  puts [format "%-10s %-9s %-20s %6d" $clock $kind $master [dict get $counts $key]]
}
set kinds {}
dict for {key count} $counts {
  dict incr kinds [lrange $key 0 1] $count
}
puts ""
foreach key [lsort [dict keys $kinds]] {
  puts [format "%-10s %-9s %-20s %6d" {*}$key total [dict get $kinds $key]]
}

# Delay cells by the step that names them
set origins {}
dict for {inst entry} $parent {
  if {[lindex $entry 1] ne "delay"} continue
  regexp {^(delaybuf|clkbuf_gatepad|clkbuf_pinpad|clkbuf_leafpad|clkskew|hold)} $inst -> origin
  dict incr origins [list [lindex $entry 3] $origin [lindex $entry 2]]
}
puts ""
foreach key [lsort [dict keys $origins]] {
  puts [format "%-10s %-16s %-20s %6d" {*}$key [dict get $origins $key]]
}
dict for {clock loads} $other_loads {
  puts [format "%-10s other loads on the tree: %d (%s)" $clock [llength $loads] [join [lrange $loads 0 4] ", "]]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# repair_timing names its hold buffers hold<N>, and the ECO's own hold steps
# use holdload_ and holdpin_, so all of them begin with hold.
report_title "3 Hold-repair cells in the final database"
set hold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set master [$inst getMaster]
  regexp {^(hold[a-z]*)} $name -> prefix
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  dict lappend hold [list $prefix [$master getName]] $area
}
puts [format "%-10s %-22s %6s %10s" prefix master cells "area um2"]
set hold_cells 0
set hold_area 0.0
foreach key [lsort [dict keys $hold]] {
  set areas [dict get $hold $key]
  set area [tcl::mathop::+ {*}$areas]
  puts [format "%-10s %-22s %6d %10.1f" {*}$key [llength $areas] $area]
  incr hold_cells [llength $areas]
  set hold_area [expr {$hold_area + $area}]
}
puts [format "%-33s %6d %10.1f" total $hold_cells $hold_area]

# ----------------------------------------------------------------------------
# Arrival spread
# ----------------------------------------------------------------------------
report_title "4 Register clock arrivals by gate group, clk_core, func, slow corner (ns)"
puts [format "%-70s %6s %7s %7s %7s %7s" group sinks min mean max spread]
set all {}
foreach row [lsort -real -index 2 $group_rows] {
  lassign $row label count low mean high spread
  puts [format "%-70s %6d %7.3f %7.3f %7.3f %7.3f" $label $count $low $mean $high $spread]
}
dict for {sink entry} $sinks {
  if {[lindex $entry 1] eq "clk_core" && [lindex $entry 2] eq "register"} {
    lappend all [report_arrival $sink]
  }
}
lassign [report_stats $all] low mean high spread
puts [format "%-70s %6d %7.3f %7.3f %7.3f %7.3f" "all registers" [llength $all] $low $mean $high $spread]

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------
report_title "5 Clock network power from the sign-off power table (mW)"
set channel [open $power]
gets $channel header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  close $channel
  report_fail "$power: unexpected header: $header"
}
set rows 0
set total 0.0
set clock_power {}
set register_internal 0.0
set register_total 0.0
set blocks {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage sum
  if {![string is double -strict $sum]} {
    close $channel
    report_fail "$power: unparsed line: $line"
  }
  incr rows
  set total [expr {$total + $sum}]
  set name [string map {\\ {}} $name]
  if {[dict exists $db_names $name]} {
    dict set clock_power [dict get $db_names $name] $sum
  }
  if {[regexp {^sg13g2_s?df} $cell]} {
    set register_internal [expr {$register_internal + $internal}]
    set register_total [expr {$register_total + $sum}]
  }
  if {$cell eq $::sram_master || [info exists ::partition] && $cell eq $::partition} {
    dict lappend blocks $cell $sum
  }
}
close $channel
if {$rows == 0} {
  report_fail "$power: no instances"
}
set missing {}
dict for {inst entry} $parent {
  if {![dict exists $clock_power $inst]} {
    lappend missing $inst
  }
}
if {[llength $missing]} {
  report_fail "$power: [llength $missing] clock cells have no row, first [lindex $missing 0]"
}
set by_kind {}
dict for {inst sum} $clock_power {
  dict set by_kind [lindex [dict get $parent $inst] 1] \
      [expr {[dict exists $by_kind [lindex [dict get $parent $inst] 1]] ? [dict get $by_kind [lindex [dict get $parent $inst] 1]] + $sum : $sum}]
}
set tree [tcl::mathop::+ {*}[dict values $clock_power]]
puts [format "%-44s %10.3f" "level total, $rows instances" [expr {$total * 1e3}]]
foreach kind [lsort [dict keys $by_kind]] {
  puts [format "%-44s %10.3f  %5.2f %%" "clock $kind cells" [expr {[dict get $by_kind $kind] * 1e3}] \
      [expr {100.0 * [dict get $by_kind $kind] / $total}]]
}
puts [format "%-44s %10.3f  %5.2f %%" "clock tree cells of [join [dict keys $clock_roots] {, }], [dict size $clock_power]" [expr {$tree * 1e3}] [expr {100.0 * $tree / $total}]]
puts [format "%-44s %10.3f  %5.2f %%" "flip-flops, total" [expr {$register_total * 1e3}] [expr {100.0 * $register_total / $total}]]
puts [format "%-44s %10.3f  %5.2f %%" "flip-flops, internal" [expr {$register_internal * 1e3}] [expr {100.0 * $register_internal / $total}]]
dict for {cell sums} $blocks {
  puts [format "%-44s %s" "$cell instances" [join [lmap sum $sums {format %.3f [expr {$sum * 1e3}]}] " "]]
}
puts "The table gives each instance's power in one figure, so the internal power of"
puts "the register clock pins stays inside the flip-flops' internal figure."
