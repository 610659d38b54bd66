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

if {[trunk_access_repair]} {
  trunk_route_around [access_trunk_nets [ord::get_db_block]]
}

# ----------------------------------------------------------------------------
# Antennas of the nets routed again
# ----------------------------------------------------------------------------
# Nets over the antenna ratio, from the check's report
proc trunk_route_antenna_nets {} {
  check_antennas -report_file $::stage_dir/antenna.rpt
  set handle [open $::stage_dir/antenna.rpt]
  set names [regexp -all -inline -line {^\s*Net:\s*(\S+)} [read $handle]]
  close $handle
  return [lsort -unique [lmap {line name} $names {set name}]]
}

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
