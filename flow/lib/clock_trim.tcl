# ============================================================================
# clock_trim.tcl : routed clock arrivals held to one window
# ============================================================================
# Sourced by the ECO stage, with the routed parasitics read and the tree in
# place. The requirement's skew is the spread of late arrivals over every
# clk_core register and SRAM clock pin of both levels, measured flat. On
# run 13's routed partition the segment buffer's small counters arrived
# about 0.05 ns before the rest, and the gate delay that the ECO puts ahead
# of the output stage's clock gate (gate_skew.tcl) made its registers the
# latest, so the partition's registers spread over 0.56 ns on their own.
#
# Registers are grouped by the clock gate above them, or else by their leaf
# net. Every group whose earliest arrival lies more than the window before
# the latest arrival of all gets delay buffers in series ahead of its gate,
# or ahead of its early registers, as long as its own latest arrival stays
# at or below that latest one. Each buffer's effect is timed in the session,
# on the routed parasitics, for each of several buffer sizes. Delay only
# moves a group later, so the latest arrival, which is the insertion, is
# never raised. The ECO's hold and setup repairs follow.

source flow/lib/clock_share.tcl

# Clock instances from the net of a register's clock pin up to the clock
# port: each entry is an instance name
proc trim_path {net} {
  set path {}
  for {set level 0} {$level < 200} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path [$inst getName]
    set input [$inst findITerm [expr {[regexp {gcp} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Pin names as the database and get_pins take them, with escaped brackets
proc trim_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc trim_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Late arrivals of the clock's rising-edge register pins in this session
proc trim_session_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    dict set arrivals [trim_name [get_full_name $pin]] $value
  }
  return $arrivals
}

# Late arrivals from a flat session's table, one pin and its arrival a
# line (clock_flat.tcl)
proc trim_table_arrivals {file} {
  set arrivals {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line pin value
    if {![string is double -strict $value]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    dict set arrivals [trim_name $pin] $value
  }
  close $channel
  if {[dict size $arrivals] == 0} {
    error "no arrivals in $file"
  }
  return $arrivals
}

# Groups: a dict from key to {kind handle pins}. kind is gate (handle the
# gate instance), leaf (handle the leaf net) or partition (handle the
# partition instance, whose registers a flat table names below it).
proc trim_groups {arrivals} {
  set block [flow_block]
  set groups {}
  set unknown 0
  dict for {pin value} $arrivals {
    set parts [split $pin /]
    if {[llength $parts] > 2} {
      set instance [lindex $parts 0]
      dict lappend groups partition:$instance $pin
      dict set kinds partition:$instance [list partition $instance]
      continue
    }
    set inst [$block findInst [lindex $parts 0]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $parts 1]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      incr unknown
      continue
    }
    set net [$iterm getNet]
    set key ""
    foreach name [trim_path $net] {
      if {[regexp {gcp} [[[$block findInst $name] getMaster] getName]]} {
        set key gate:$name
        dict set kinds $key [list gate $name]
        break
      }
    }
    if {$key eq ""} {
      set key leaf:[$net getName]
      dict set kinds $key [list leaf [$net getName]]
    }
    dict lappend groups $key $pin
  }
  if {$unknown > 0} {
    error "$unknown clock pins not found in the database"
  }
  set result {}
  dict for {key pins} $groups {
    dict set result $key [concat [dict get $kinds $key] [list $pins]]
  }
  return $result
}

# Where the group's delay is measured in this session
proc trim_reference {kind handle pins clock} {
  switch $kind {
    gate      { return $handle/CLK }
    leaf      { return [lindex $pins 0] }
    partition { return $handle/$clock }
  }
}

# One delay buffer ahead of the group; returns the buffer instance
proc trim_insert {kind handle pins clock master number} {
  set block [flow_block]
  switch $kind {
    gate {
      set gate [$block findInst $handle]
      share_pad $block $gate $master 1
      return [share_driver [[$gate findITerm CLK] getNet]]
    }
    partition {
      set iterm [[$block findInst $handle] findITerm $clock]
      set net [$iterm getNet]
      set suffix [regsub -all {[^A-Za-z0-9]+} $handle _]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_pinpad_${suffix}_$number]
      set pad_net [odb::dbNet_create $block clknet_pinpad_${suffix}_$number]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $pad_net
      $iterm disconnect
      $iterm connect $pad_net
      lassign [$iterm getAvgXY] found x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      return $pad
    }
    leaf {
      # Built in the database, as the gate's pads are, so that the resizer
      # holds no record of a buffer that a later step takes out again
      set first [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
      set net [$first getNet]
      set suffix [regsub -all {[^A-Za-z0-9]+} $handle _]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_leafpad_${suffix}_$number]
      set pad_net [odb::dbNet_create $block clknet_leafpad_${suffix}_$number]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $pad_net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect $pad_net
      }
      lassign [$first getAvgXY] found x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      return $pad
    }
  }
}

# Takes out the buffer that trim_insert put in, and never a tree buffer
proc trim_remove {pad} {
  if {![regexp {^clkbuf_(gate|leaf|pin)pad_} [$pad getName]]} {
    error "[$pad getName] is not a delay buffer of the clock window"
  }
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Returns the number of buffers inserted. Each step times every master in
# turn and keeps the one whose shift reaches the window with the least
# excess, or else the largest shift that keeps the group at or below the
# latest arrival.
proc trim_step {kind handle pins clock masters start moved need room count} {
  set shifts {}
  foreach master $masters {
    set pad [trim_insert $kind $handle $pins $clock $master $count]
    set value [trim_arrival [trim_reference $kind $handle $pins $clock]]
    trim_remove $pad
    if {$value eq ""} continue
    set shift [expr {$value - $start}]
    if {$shift > $room + 0.002 || $shift <= $moved + 0.005} continue
    lappend shifts [list $master $shift]
  }
  if {![llength $shifts]} {
    return ""
  }
  set shifts [lsort -real -index 1 $shifts]
  foreach entry $shifts {
    if {[lindex $entry 1] >= $need} {
      return $entry
    }
  }
  return [lindex $shifts end]
}

proc eco_clock_trim {clock window masters max_buffers arrivals} {
  set latest -1e30
  dict for {pin value} $arrivals {
    set latest [expr {max($latest, $value)}]
  }
  set floor [expr {$latest - $window}]
  puts [format "eco: clock trim of %s over %d pins: latest %.3f ns, window from %.3f ns" \
      $clock [dict size $arrivals] $latest $floor]

  set inserted 0
  dict for {key group} [trim_groups $arrivals] {
    lassign $group kind handle pins

    # Only a leaf net's early registers move
    if {$kind eq "leaf"} {
      set early {}
      foreach pin $pins {
        if {[dict get $arrivals $pin] < $floor - 0.005} {
          lappend early $pin
        }
      }
      set pins $early
    }
    if {![llength $pins]} continue
    set values [lmap pin $pins {dict get $arrivals $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low >= $floor - 0.005} continue
    set need [expr {$floor - $low}]
    set room [expr {$latest - $high}]
    if {$room <= 0.005} {
      puts [format "eco: %s %.3f to %.3f ns, no room below the latest" $key $low $high]
      continue
    }

    set start [trim_arrival [trim_reference $kind $handle $pins $clock]]
    if {$start eq ""} {
      puts "eco: $key has no arrival at [trim_reference $kind $handle $pins $clock], left as routed"
      continue
    }
    set moved 0.0
    set count 0
    while {$count < $max_buffers && $moved < $need - 0.005} {
      set best [trim_step $kind $handle $pins $clock $masters $start $moved $need $room $count]
      if {$best eq ""} break
      lassign $best master shift
      trim_insert $kind $handle $pins $clock $master $count
      set moved [expr {[trim_arrival [trim_reference $kind $handle $pins $clock]] - $start}]
      incr count
    }
    incr inserted $count
    puts [format "eco: %-52s %4d pins %.3f to %.3f ns, %d buffers, %+.3f ns of %+.3f" \
        $key [llength $pins] $low $high $count $moved $need]
  }
  return $inserted
}
