# ============================================================================
# trunk_route.tcl : clock trunk pin access after detailed route
# ============================================================================

source flow/lib/common.tcl
source flow/lib/trunk_access.tcl
flow_start
set_thread_count 8
flow_read_physical
if {[info procs top_read_partition] ne ""} {
  read_lef [flow_env CHANNEL_LEF]
}

# The detailed router keeps its own copy of the design for the rest of a
# session and writes it back over wires edited in between, so this runs in
# a session of its own on the saved routed database.
read_db [flow_env ROUTED_DB]

# ----------------------------------------------------------------------------
# Trunk pins and the nets in their way
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

# Trunk wires stay fixed and fenced while other nets are routed around
# them. A trunk net that gained an antenna diode is left open to the router.
proc trunk_route_around {held} {
  foreach net $held {
    access_write $net [access_items [$net getWire]] FIXED
  }
  trunk_access_fence
  detailed_route \
    -output_drc      $::stage_dir/drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
  trunk_access_unfence
  trunk_access_release
}

# Pin counts of every net on the trunk rule, routed or not
proc trunk_route_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      dict set pins [$net getName] [llength [$net getITerms]]
    }
  }
  return $pins
}

# The antenna repair can take a trunk net's wire away. A net left open
# stops the stage, since the check would no longer count it.
proc trunk_route_open {round} {
  set open {}
  dict for {name pins} [trunk_route_pins] {
    if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "trunk access: [llength $open] trunk nets without wire after antenna round $round: [join $open {, }]"
  }
}

# The antenna repair takes away the wire of a trunk net that it gives a
# diode, and the router, with no global route in this session, leaves that
# net open (two top trunk nets in run 19's first start). Such a net gets its
# wire back without the new diode, and the ECO, which routes after a global
# route of its own, repairs its antenna.
proc trunk_route_keep {} {
  set kept [dict create]
  foreach net [access_trunk_nets [ord::get_db_block]] {
    dict set kept [$net getName] [list [access_items [$net getWire]] [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  }
  return $kept
}

proc trunk_route_restore {kept} {
  set block [ord::get_db_block]
  set restored {}
  dict for {name entry} $kept {
    lassign $entry items insts
    set net [$block findNet $name]
    set added {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ni $insts} {
        lappend added [$iterm getInst]
      }
    }
    if {[$net getWire] ne "NULL" && ![llength $added]} continue
    foreach inst $added {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        error "trunk access: $name gained [[$inst getMaster] getName] [$inst getName] in the antenna repair"
      }
      odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbWire_create $net
    access_write $net $items FIXED
    lappend restored $name
    puts "trunk access: $name restored without [llength $added] antenna diodes, left to the ECO"
  }
  return $restored
}

# Nets over the antenna ratio, from the check's report
proc trunk_route_antenna_nets {{report antenna.rpt}} {
  check_antennas -report_file $::stage_dir/$report
  set handle [open $::stage_dir/$report]
  set names [regexp -all -inline -line {^\s*Net:\s*(\S+)} [read $handle]]
  close $handle
  return [lsort -unique [lmap {line name} $names {set name}]]
}

# ----------------------------------------------------------------------------
# Trunk nets that the pass puts over the antenna ratio
# ----------------------------------------------------------------------------
# Straightened metal can put a trunk net over the antenna ratio (the top's
# last pass in run 29: clknet_spine_partitions on Metal4 at
# clkbuf_pin_u_channel0/A, 239.80 against 200, with the wire that the ECO
# before it had laid under the ratio). The antenna round below cannot mend
# such a net: the repair takes the net's wire for its diodes, and the router,
# with no global route in this session, leaves the net open. Nor can the
# round give the net its wire from before the pass: the router keeps its own
# copy of the design from its first call in a session, so in run 30 it
# routed a signal net over the wire so given back (a Metal3 short that it
# did not report). So in the last pass of a level (TRUNK_LAST=1: the
# partition's ECO pass and the top's second), before the router's first
# call, a trunk net that is over the ratio after the straightening and was
# not before the pass gets its wire from before the pass back, and the
# other nets' wires within spacing of that wire are cleared and routed again
# with the rest. A net whose old wire would come within spacing of fixed
# metal of another net keeps its straightened wire, and the log names it.
# In the other passes an ECO follows, whose own global route lets its
# antenna repair route such a net with its diodes, as before.

# Other nets' metal near a shape: "fixed" when a fixed shape of another
# net (a trunk wire, a pin, a supply wire) lies within the layer's spacing,
# or within its own trunk spacing, or else the names of the nets whose
# routed wires lie within the given wire spacing (index of access_index).
proc trunk_route_near {self layer box fixed_space wire_space} {
  lassign $box x0 y0 x1 y1
  set near {}
  set margin [expr {$wire_space + 2000}]
  for {set i [expr {($x0 - $margin) / $::access_bucket}]} {$i <= ($x1 + $margin) / $::access_bucket} {incr i} {
    for {set j [expr {($y0 - $margin) / $::access_bucket}]} {$j <= ($y1 + $margin) / $::access_bucket} {incr j} {
      if {![dict exists $::access_index "$layer,$i,$j"]} continue
      foreach entry [dict get $::access_index "$layer,$i,$j"] {
        lassign $entry owner other kind reach
        if {$owner eq $self} continue
        lassign $other c0 d0 c1 d1
        set dx [expr {max(0, $c0 - $x1, $x0 - $c1)}]
        set dy [expr {max(0, $d0 - $y1, $y0 - $d1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$kind ne "wire"} {
          if {$distance < max($fixed_space, $reach)} {
            return fixed
          }
          continue
        }
        if {$distance < max($wire_space, $reach)} {
          lappend near $owner
        }
      }
    }
  }
  return [lsort -unique $near]
}

proc trunk_route_revert {kept before} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set candidates {}
  foreach name [trunk_route_antenna_nets antenna_straightened.rpt] {
    if {$name ni $before && [dict exists $kept $name]} {
      lappend candidates $name
    }
  }
  if {![llength $candidates]} {
    puts "trunk access: no trunk net put over the antenna ratio by the pass"
    return
  }
  set reverted {}
  set cleared [dict create]
  foreach name $candidates {
    set net [$block findNet $name]
    lassign [dict get $kept $name] items insts
    set insts_now [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[lsort $insts_now] ne [lsort $insts]} {
      error "trunk access: $name changed its pins in the pass"
    }
    # The old wire is checked against the design with the straightened
    # wire of the net itself taken out
    access_index $block
    set blocked ""
    set victims [dict create]
    foreach item $items {
      lassign $item kind layer rule
      foreach shape [access_shapes $item] {
        lassign $shape layer_name box
        set fixed_space [[$tech findLayer $layer_name] getSpacing]
        set wire_space $fixed_space
        if {$kind eq "seg" && $rule ne "NULL"} {
          set wire_space [expr {max($fixed_space, [$rule getSpacing])}]
        }
        set near [trunk_route_near $name $layer_name $box $fixed_space $wire_space]
        if {$near eq "fixed"} {
          set blocked "$layer_name at ([expr {[lindex $box 0] / 1000.0}], [expr {[lindex $box 1] / 1000.0}])"
          break
        }
        foreach other $near {
          dict set victims $other 1
        }
      }
      if {$blocked ne ""} break
    }
    if {$blocked ne ""} {
      puts "trunk access: $name over the antenna ratio after the pass keeps its straightened wire: its old wire meets fixed metal of another net on $blocked"
      continue
    }
    odb::dbWire_destroy [$net getWire]
    odb::dbWire_create $net
    access_write $net $items FIXED
    foreach other [dict keys $victims] {
      set victim [$block findNet $other]
      if {[$victim getWire] ne "NULL"} {
        odb::dbWire_destroy [$victim getWire]
        dict set cleared $other 1
      }
    }
    lappend reverted $name
  }
  unset ::access_index
  puts "trunk access: [llength $reverted] trunk nets over the antenna ratio after the pass given their wires from before it back ([join $reverted {, }]), [dict size $cleared] nets within spacing of them cleared"
}

set trunk_last [expr {[info exists ::env(TRUNK_LAST)] && $::env(TRUNK_LAST) eq "1"}]
if {$trunk_last} {
  set before_pass [trunk_route_keep]
  set over_before_pass [trunk_route_antenna_nets antenna_before.rpt]
}
if {[trunk_access_repair]} {
  if {$trunk_last} {
    trunk_route_revert $before_pass $over_before_pass
  }
  trunk_route_around [access_trunk_nets [ord::get_db_block]]
}

# ----------------------------------------------------------------------------
# Antennas of the nets routed again
# ----------------------------------------------------------------------------

# A round that restores a trunk net leaves that net over the ratio, and the
# next round gives it the same diode again, so the rounds go on only while
# other nets are over it: in run 24 the top's last pass stopped after a
# first round that restored one trunk net, with a signal net (net4150) still
# over the ratio at sign-off.
if {[llength [trunk_route_antenna_nets]]} {
  remove_fillers
  for {set round 1} {$round <= 3} {incr round} {
    set kept [trunk_route_keep]
    repair_antennas -iterations 1 -ratio_margin 30
    set restored [trunk_route_restore $kept]
    set held [access_trunk_nets [ord::get_db_block]]
    trunk_route_around $held
    puts "trunk access: antenna round $round, [llength $held] trunk nets held, [llength $restored] restored"
    trunk_route_open $round
    set over [trunk_route_antenna_nets]
    set others {}
    foreach name $over {
      if {$name ni $restored} {
        lappend others $name
      }
    }
    if {![llength $others]} break
    puts "trunk access: after antenna round $round, [llength $others] nets other than restored trunk nets over the ratio: [join $others {, }]"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
puts "trunk access: $antenna_nets nets over the antenna ratio"

# ----------------------------------------------------------------------------
# Diode names
# ----------------------------------------------------------------------------
# The antenna repair names its diodes ANTENNA_<n> from the first free number
# on, and crashes when a later number is taken (signal 11 in setDiodeLoc,
# the top's ECO in run 21). The diodes that this stage removes leave such
# gaps, so every diode leaves that series before the database is saved.
set diode_index 0
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ANTENNA_* [$inst getName]]} continue
  while {[[ord::get_db_block] findInst "antenna_diode_$diode_index"] ne "NULL"} {
    incr diode_index
  }
  $inst rename "antenna_diode_$diode_index"
  incr renamed
}
puts "trunk access: $renamed diodes renamed"
flow_save routed

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
