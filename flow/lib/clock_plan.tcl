# ============================================================================
# clock_plan.tcl : planned clock spines, taps and fanout trees
# ============================================================================

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Registers and SRAMs, the sinks of every tree
proc clock_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_s?df} $master] || $master eq $::sram_master}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [flow_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name input output {master sg13g2_buf_16}} {
  set inst [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc clock_mean {iterms axis} {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum [expr {$sum + ($axis eq "x" ? $x : $y)}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_suffix {name} {
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Places taken by planned clock cells, hard placement blockages and the
# macros, with a halo in um for each master that has one
proc clock_plan_start {halos} {
  set ::clock_taken {}
  set ::clock_held {}
  foreach blockage [[flow_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::clock_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [flow_to_dbu [expr {[dict exists $halos $master] ? [dict get $halos $master] : 0.0}]]
    lappend ::clock_taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Held clock cells of different groups keep four sites (four Metal4 tracks)
# apart, in their own row and in the rows above and below. Cells that abut
# or stack leave the trunk pass no free Metal4 column between the pins of
# two trunk nets.
set clock_cell_gap 4

proc clock_free {x0 y0 x1 y1} {
  foreach box $::clock_taken {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  set gap [expr {$::clock_cell_gap * [[lindex [[flow_block] getRows] 0] getSpacing]}]
  foreach box $::clock_held {
    lassign $box a0 b0 a1 b1
    if {$x0 - $gap < $a1 && $a0 < $x1 + $gap && $y0 <= $b1 && $b0 <= $y1} {
      return 0
    }
  }
  return 1
}

# Rows by distance from a point
proc clock_rows {y} {
  set rows {}
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $rows] {lindex $entry 0}]
}

# Clock cells side by side, west to east, centred on the free sites nearest
# to a point in the row's orientation, and held there through every later
# legalization
proc clock_place {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  foreach row [lrange [clock_rows $y] 0 40] {
    set box [$row getBBox]
    set step [$row getSpacing]
    set sites [expr {int(ceil(double($width) / $step))}]
    set last [expr {[$row getSiteCount] - $sites}]
    set column [expr {max(0, min($last, round(double($x - $width / 2 - [$box xMin]) / $step)))}]
    for {set offset 0} {$offset < 400} {incr offset} {
      foreach candidate [list [expr {$column + $offset}] [expr {$column - $offset}]] {
        if {$candidate < 0 || $candidate > $last} continue
        set x0 [expr {[$box xMin] + $candidate * $step}]
        if {![clock_free $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]} continue
        lappend ::clock_held [list $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax]]
        foreach inst $insts {
          $inst setOrient [$row getOrient]
          $inst setLocation $x0 [$box yMin]
          $inst setPlacementStatus FIRM
          incr x0 [[$inst getMaster] getWidth]
        }
        return
      }
    }
  }
  error "clock: no free sites for [lmap inst $insts {$inst getName}] near [flow_um $x] [flow_um $y]"
}

# Nearest row site for a cell that legalization may still move
proc clock_site {inst x y} {
  set row [lindex [clock_rows $y] 0]
  set box [$row getBBox]
  set step [$row getSpacing]
  set sites [expr {int(ceil(double([[$inst getMaster] getWidth]) / $step))}]
  set column [expr {max(0, min([$row getSiteCount] - $sites, round(double($x - [$box xMin]) / $step)))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $step}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------
# Sinks are cut along the longer side of their box into ceil(n / 8) groups
# of at most 8, each driven by a buffer at its mean place, and the group
# buffers become the sinks of the level above, until the driver itself can
# take them. Every sink of one tree therefore sits at the same depth.
array set clock_pin_cap [list sg13g2_buf_16 15.9 sg13g2_buf_8 8.0 sg13g2_slgcp_1 4.6 $::sram_master 3.8]

proc clock_split {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]
  set sorted [lmap point [lsort -real -index 1 $points] {lindex $point 0}]
  set first [expr {$groups / 2}]
  set cut [expr {int(round([llength $sinks] * double($first) / $groups))}]
  return [concat [clock_split [lrange $sorted 0 $cut-1] $first] \
                 [clock_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Load of a group in fF: its pins and a Metal4 run from the group's middle
# to each sink
proc clock_load {group} {
  set load 0.0
  set x [clock_mean $group x]
  set y [clock_mean $group y]
  foreach iterm $group {
    set master [[[$iterm getInst] getMaster] getName]
    set load [expr {$load + ([info exists ::clock_pin_cap($master)] ? $::clock_pin_cap($master) : 2.8)}]
    lassign [$iterm getAvgXY] found sink_x sink_y
    set load [expr {$load + 0.17 * [flow_um [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]}]
  }
  return $load
}

# Returns the number of levels built below the driver
proc clock_tree {name driver_net sinks} {
  set level 0
  while {[llength $sinks] > $::clock_cluster} {
    set next {}
    set index 0
    foreach group [clock_split $sinks [expr {int(ceil([llength $sinks] / double($::clock_cluster)))}]] {
      set master [expr {[clock_load $group] > $::clock_buf8_load ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      set net [clock_net clknet_${name}_${level}_$index]
      set buffer [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $master] clkbuf_${name}_${level}_$index]
      [$buffer findITerm X] connect $net
      set x [clock_mean $group x]
      set y [clock_mean $group y]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      clock_site $buffer $x $y
      lappend next [$buffer findITerm A]
      incr index
    }
    set sinks $next
    incr level
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
  }
  return $level
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Each gate stands at the mean place of its registers, with the root buffer
# of its tree abutting it on the east, so that the gate's output pin and the
# buffer's input pin lie more than two Metal4 tracks apart. A gate never
# drives another gate.
proc clock_gate_tree {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set registers [clock_loads $output]
  foreach iterm $registers {
    if {![clock_is_register [$iterm getInst]]} {
      error "clock: [$gate getName] drives [[$iterm getInst] getName], not a register or SRAM"
    }
  }
  set name [clock_suffix [$gate getName]]
  set net [clock_net clknet_root_$name]
  set buffer [clock_buffer clkbuf_root_$name $output $net]
  clock_place [list $gate $buffer] [clock_mean $registers x] [clock_mean $registers y]
  set levels [clock_tree $name $net $registers]
  puts [format "clock: %-44s %4d registers, %d levels below its root buffer" [$gate getName] [llength $registers] $levels]
}

# ----------------------------------------------------------------------------
# Spines and taps
# ----------------------------------------------------------------------------
# A spine is one double-width net whose loads are tap buffers in the middle
# of equal segments along the axis (x or y) at the cross position. Each tap
# drives a fanout tree over the sinks of its segment. Returns the taps.
proc clock_taps {name driver_net sinks count axis cross} {
  set index_of [expr {$axis eq "x" ? 1 : 2}]
  set values [lmap iterm $sinks {lindex [$iterm getAvgXY] $index_of}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set width [expr {max(1.0, ($high - $low) / double($count))}]
  set segments {}
  foreach iterm $sinks {
    set value [lindex [$iterm getAvgXY] $index_of]
    dict lappend segments [expr {min($count - 1, int(($value - $low) / $width))}] $iterm
  }
  set taps {}
  dict for {index group} $segments {
    set net [clock_net clknet_tap_${name}_$index]
    set buffer [clock_buffer clkbuf_tap_${name}_$index $driver_net $net]
    set along [expr {$low + ($index + 0.5) * $width}]
    if {$axis eq "x"} {
      clock_place [list $buffer] $along $cross
    } else {
      clock_place [list $buffer] $cross $along
    }
    clock_tree tap_${name}_$index $net $group
    lappend taps $buffer
  }
  return $taps
}

# Gates and registers get taps of their own, so that registers can be
# delayed apart from their neighbouring gates. Returns the register taps.
proc clock_spine {name driver_net sinks taps axis cross} {
  set gates {}
  set registers {}
  foreach iterm $sinks {
    if {[clock_is_gate [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set register_taps 0
  if {[llength $registers]} {
    set register_taps [expr {max(1, min($taps / 2, int(ceil([llength $registers] / 64.0))))}]
  }
  set gate_taps [expr {max(1, min($taps - $register_taps, int(ceil([llength $gates] / 8.0))))}]
  if {[llength $gates]} {
    clock_taps ${name}_gates $driver_net $gates $gate_taps $axis $cross
  }
  if {[llength $registers]} {
    return [clock_taps ${name}_registers $driver_net $registers $register_taps $axis $cross]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Needs propagated clocks and parasitics in the session
proc clock_pin_name {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc clock_arrival {iterm} {
  set pin [get_pins -quiet [clock_pin_name $iterm]]
  if {$pin eq ""} {
    error "clock: no timing pin for [clock_pin_name $iterm]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock: no arrival at [clock_pin_name $iterm]"
  }
  return $value
}

# Register clock pins below an input pin, through buffers, delay cells and
# gates
proc clock_registers {iterm} {
  set found {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set inst [$current getInst]
    if {[clock_is_register $inst]} {
      lappend found $current
      continue
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend queue {*}[clock_loads [$output getNet]]
    }
  }
  return $found
}

proc clock_pad_insert {iterm master name} {
  set pad [odb::dbInst_create [flow_block] [[ord::get_db] findMaster $master] clkbuf_pad_$name]
  set net [clock_net clknet_pad_$name]
  [$pad findITerm A] connect [$iterm getNet]
  [$pad findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  clock_site $pad $x $y
  return $pad
}

proc clock_pad_remove {pad iterm} {
  set input [[$pad findITerm A] getNet]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Delay cells in series at an input pin, each the one of the masters whose
# shift reaches the need with the least excess, or else the largest that
# stays within the room. The timer keeps the parasitics of nets made after
# the last estimate at zero, so with estimate set every trial is estimated
# again, which takes seconds. Returns {cells shift}.
proc clock_pad {iterm need room {estimate 0}} {
  set start [clock_arrival $iterm]
  set name [clock_suffix [[$iterm getInst] getName]]
  set moved 0.0
  set count 0
  while {$count < $::clock_pad_max && $moved < $need - 0.005} {
    set best ""
    foreach master $::clock_pad_cells {
      set pad [clock_pad_insert $iterm $master ${name}_$count]
      if {$estimate} {
        estimate_parasitics -placement
      }
      set shift [expr {[clock_arrival $iterm] - $start}]
      clock_pad_remove $pad $iterm
      if {$shift > $room + 0.002 || $shift <= $moved + 0.005} continue
      if {$best eq "" || ([lindex $best 1] < $need && $shift > [lindex $best 1])
          || ($shift >= $need && $shift < [lindex $best 1])} {
        set best [list $master $shift]
      }
    }
    if {$best eq ""} break
    set pad [clock_pad_insert $iterm [lindex $best 0] ${name}_$count]

    # The chosen cell is held near the pin at the cell gap, because
    # legalization packs a chain against the tap or gate that it delays.
    lassign [$iterm getAvgXY] found x y
    clock_place [list $pad] $x $y
    if {$estimate} {
      estimate_parasitics -placement
    }
    set moved [expr {[clock_arrival $iterm] - $start}]
    incr count
  }
  return [list $count $moved]
}

# Groups (input pins) whose registers start more than the window before the
# latest arrival get delay cells at their input. Delay only moves a group
# later, so the insertion does not rise. Returns the number of cells.
proc clock_balance {groups latest window} {
  set spans {}
  foreach iterm $groups {
    set values [lmap register [clock_registers $iterm] {clock_arrival $register}]
    if {![llength $values]} continue
    dict set spans $iterm [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set floor [expr {$latest - $window}]
  puts [format "clock: balance to %.3f ns, latest %.3f ns" $floor $latest]
  set cells 0
  dict for {iterm span} $spans {
    lassign $span low high
    set need [expr {$floor - $low}]
    if {$need <= 0.005} continue
    lassign [clock_pad $iterm $need [expr {$latest - $high}]] count moved
    incr cells $count
    puts [format "clock: %-44s %.3f to %.3f ns, %d delay cells, %+.3f ns of %+.3f" \
        [[$iterm getInst] getName] $low $high $count $moved $need]
  }
  return $cells
}
