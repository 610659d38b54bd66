# ============================================================================
# utilization.tcl : partition utilization and channels between partitions
# ============================================================================
# Environment: CHANNEL_DB, TOP_DB, REPORT

set utilization_limit 53.0
set channel_limit     30.0
set partition_master  scp_channel
set partition_count   4

set report_lines {}
set failures     {}

proc note {line} {
  puts $line
  lappend ::report_lines $line
}

proc fault {reason} {
  note "  fault: $reason"
  lappend ::failures $reason
}

proc finish {} {
  if {[llength $::failures]} {
    set verdict "FAIL utilization: [lindex $::failures 0]"
    if {[llength $::failures] > 1} {
      append verdict " (and [expr {[llength $::failures] - 1}] more)"
    }
  } else {
    set verdict "PASS utilization"
  }
  note $verdict
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set handle [open $::env(REPORT) w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
# Counted as specification section 9.1 counts it, and as the flow's design
# summary does: every standard cell, antenna diodes included, and every
# macro by its master's area, with fill, decap and spacer cells left out.
proc check_partition {} {
  set block [open_block CHANNEL_DB]
  note "partition $::env(CHANNEL_DB) ([$block getName])"

  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  if {$core_area <= 0} {
    fault "the partition has no core area"
    return
  }

  array set count {cell 0 macro 0 fill 0 decap 0 spacer 0 antenna 0}
  array set area  {cell 0.0 macro 0.0 fill 0.0 decap 0.0 spacer 0.0 antenna 0.0}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match sg13g2_fill_* $name]} {
      set kind fill
    } elseif {[string match sg13g2_decap_* $name]} {
      set kind decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind spacer
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      set kind antenna
    } else {
      set kind cell
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }

  set utilization [expr {100.0 * ($area(cell) + $area(antenna) + $area(macro)) / $core_area}]
  note [format "  %-16s %9.0f um2  (%.2f x %.2f um)" "core" $core_area \
      [um $block [$core dx]] [um $block [$core dy]]]
  foreach {kind label} {cell "standard cells" antenna "antenna diodes" macro "macros"} {
    note [format "  %-16s %9.0f um2  %6d instances  counted" $label $area($kind) $count($kind)]
  }
  foreach {kind label} {fill "fill" decap "decap" spacer "spacer"} {
    note [format "  %-16s %9.0f um2  %6d instances  left out" $label $area($kind) $count($kind)]
  }
  note [format "  %-16s %9.2f %%    limit %.0f %%" "utilization" $utilization $::utilization_limit]

  if {$count(cell) == 0} {
    fault "the partition holds no standard cells"
  }
  if {$unplaced} {
    fault "$unplaced instances of the partition are not placed"
  }
  if {$utilization > $::utilization_limit} {
    fault [format "partition utilization %.2f %% is over %.0f %%" $utilization $::utilization_limit]
  }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Two partitions are neighbours when their outlines overlap in x (or in y)
# and no other partition lies between them. The channel is the gap across
# that overlap.
proc check_channels {} {
  set block [open_block TOP_DB]
  note "top $::env(TOP_DB) ([$block getName])"

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    set box [$inst getBBox]
    dict set partitions [$inst getName] [list [um $block [$box xMin]] [um $block [$box yMin]] \
        [um $block [$box xMax]] [um $block [$box yMax]]]
  }
  set names [lsort [dict keys $partitions]]
  note "  partitions       [llength $names] of master $::partition_master: [join $names {, }]"
  if {[llength $names] != $::partition_count} {
    fault "[llength $names] partitions placed at the top, expected $::partition_count"
    if {[llength $names] < 2} return
  }

  set channels {}
  foreach name $names {
    lassign [dict get $partitions $name] x0 y0 x1 y1
    set nearest [dict create north {} east {}]
    foreach other $names {
      if {$other eq $name} continue
      lassign [dict get $partitions $other] a0 b0 a1 b1
      if {min($x1, $a1) > max($x0, $a0) && $b0 >= $y0} {
        set side north
        set gap [expr {$b0 - $y1}]
      } elseif {min($y1, $b1) > max($y0, $b0) && $a0 >= $x0} {
        set side east
        set gap [expr {$a0 - $x1}]
      } else {
        continue
      }
      set best [dict get $nearest $side]
      if {$best eq "" || $gap < [lindex $best 1]} {
        dict set nearest $side [list $other $gap]
      }
    }
    dict for {side best} $nearest {
      if {$best ne ""} {
        lappend channels [list $name [lindex $best 0] $side [lindex $best 1]]
      }
    }
  }

  set neighboured {}
  foreach channel $channels {
    lassign $channel lower upper side gap
    lappend neighboured $lower $upper
    note [format "  channel %-11s %-11s %-6s %7.2f um  limit %.0f um" $lower $upper $side $gap $::channel_limit]
    if {$gap < 0} {
      fault [format "%s and %s overlap by %.2f um" $lower $upper [expr {-$gap}]]
    } elseif {$gap > $::channel_limit} {
      fault [format "channel between %s and %s is %.2f um wide, over %.0f um" $lower $upper $gap $::channel_limit]
    }
  }
  foreach name $names {
    if {$name ni $neighboured} {
      fault "$name has no neighbouring partition"
    }
  }
}

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
# Each level is judged even when the other cannot be read.
foreach step {check_partition check_channels} {
  if {[catch {$step} message]} {
    fault $message
  }
}
finish
