# ============================================================================
# bad_inputs.tcl : broken copies for the own layout checks
# ============================================================================
# Environment: CHANNEL_SOURCE_DB (a placed partition), TOP_SOURCE_DB (a
# placed top), OUT_DIR

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc load {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc dbu {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Partition over its utilization
# ----------------------------------------------------------------------------
# The core keeps its width and loses height until cells and macros fill 60%
# of it.
set db [load $::env(CHANNEL_SOURCE_DB)]
set block [[$db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set height [expr {round($used / 0.60 / [$core dx])}]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]
$block setCoreArea $shrunk
odb::write_db $db $out_dir/bad_channel.odb
puts "bad_inputs: bad_channel.odb with a core of [expr {double([$core dx]) * $height / [$block getDbUnitsPerMicron] ** 2}] um2"

# ----------------------------------------------------------------------------
# Partition over its utilization by its antenna diodes alone
# ----------------------------------------------------------------------------
# The core keeps its width and loses height until cells and macros without
# antenna diodes fill 52.90% of it. Antenna diodes of 0.40% of that core
# are then placed at its lower left corner, which brings it to 53.30%.
set db [load $::env(CHANNEL_SOURCE_DB)]
set block [[$db getChip] getBlock]
set diode [$db findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "the kit has no sg13g2_antennanp"
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set height [expr {round($used / 0.5290 / [$core dx])}]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]
$block setCoreArea $shrunk
set diode_area [expr {double([$diode getWidth]) * [$diode getHeight]}]
set diodes [expr {int(ceil(0.0040 * [$core dx] * $height / $diode_area))}]
for {set i 0} {$i < $diodes} {incr i} {
  set inst [odb::dbInst_create $block $diode "bad_diode_$i"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
odb::write_db $db $out_dir/bad_channel_diodes.odb
puts "bad_inputs: bad_channel_diodes.odb with $diodes antenna diodes in a core of [expr {double([$core dx]) * $height / [$block getDbUnitsPerMicron] ** 2}] um2"

# ----------------------------------------------------------------------------
# Top with a wide channel
# ----------------------------------------------------------------------------
# u_channel0 moves north until it stands 31 um above u_channel1.
set db [load $::env(TOP_SOURCE_DB)]
set block [[$db getChip] getBlock]
set upper [$block findInst u_channel0]
set lower [$block findInst u_channel1]
if {$upper eq "NULL" || $lower eq "NULL"} {
  error "the top has no u_channel0 and u_channel1"
}
lassign [$upper getLocation] x y
set shift [expr {[[$lower getBBox] yMax] + [dbu $block 31.0] - [[$upper getBBox] yMin]}]
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y + $shift}]
$upper setPlacementStatus FIRM
odb::write_db $db $out_dir/bad_top.odb
puts "bad_inputs: bad_top.odb with u_channel0 moved [expr {double($shift) / [$block getDbUnitsPerMicron]}] um north"

# ----------------------------------------------------------------------------
# Trunks routed by hand
# ----------------------------------------------------------------------------
# Every trunk net of the partition gets an L from its driver to each load,
# Metal4 then Metal5, at the trunk rule's width. The first net then gets a
# 20 um Metal2 run in the open and the second a Metal4 run at the default
# width. The third gets a via stack on its first load's pin with a Metal2
# landing pad and a Metal3 patch, which the check must accept. The fourth
# gets the same stack with a Metal2 wire one track long between Via1 and
# Via2. A new net, spacing_probe, runs on Metal4 0.30 um beside the middle
# of the first later upright over 20 um long. The Ls also cross each other
# and the supply grid, which the spacing search reports too.
set db [load $::env(CHANNEL_SOURCE_DB)]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set via1 [$tech findVia Via1_YY]
set via2 [$tech findVia Via2_YX]
set via3 [$tech findVia Via3_XY]
set via4 [$tech findVia Via4_YX]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "the partition has no clock_trunk rule"
}
set rule4 [$rule getLayerRule $metal4]
set rule5 [$rule getLayerRule $metal5]

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point of a load's Metal1 pin on a Metal2 track, for a pin with one
# shape
proc pin_point {iterm} {
  set shapes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
  if {[llength $shapes] != 1} {
    return {}
  }
  set box [$iterm getBBox]
  set pitch [dbu [$iterm getBlock] 0.48]
  set x [expr {(([$box xMin] + $pitch - 1) / $pitch) * $pitch}]
  if {$x > [$box xMax]} {
    return {}
  }
  return [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Via1 on the pin, a Metal2 run of the given length, Via2 and Via3
proc pin_stack {encoder point run} {
  lassign $point x y
  $encoder newPath $::metal1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $::via1
  $encoder addPoint $x [expr {$y + $run}]
  $encoder addTechVia $::via2
  $encoder addRect -100 -300 100 300
  $encoder addTechVia $::via3
}

# Clock nets that drive only buffers, inverters, delay cells and clock
# gates, the trunk nets of the specification's section 10.5. With buffers
# and inverters alone, the nets into gates and delay cells were left
# unrouted, and the check reported 87 faulted nets in place of the 3
# planted (run 24).
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set masters [lsort -unique [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    regexp -inline {^sg13g2_(?:buf_|inv_|dlygate|slgcp_|lgcp_)} [[[$iterm getInst] getMaster] getName]
  }]]
  if {[llength $masters] && "" ni $masters} {
    lappend trunks $net
  }
}
if {[llength $trunks] < 5} {
  error "the partition has [llength $trunks] trunk nets, five are needed"
}
set index 0
foreach net $trunks {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  if {$driver ne ""} {
    lassign [centre $driver] x0 y0
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach load $loads {
    lassign [centre $load] x1 y1
    if {$index == 1} {
      $encoder newPath $metal4 ROUTED
    } else {
      $encoder newPath $metal4 ROUTED $rule4
    }
    $encoder addPoint $x0 $y0
    $encoder addPoint $x0 $y1
    $encoder addTechVia $via4
    $encoder newPath $metal5 ROUTED $rule5
    $encoder addPoint $x0 $y1
    $encoder addPoint $x1 $y1
  }
  if {$index == 0} {
    set x2 [expr {$x0 + [dbu $block 50.0]}]
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x2 $y0
    $encoder addPoint $x2 [expr {$y0 + [dbu $block 20.0]}]
  } elseif {$index == 2 || $index == 3} {
    set point {}
    foreach load $loads {
      set point [pin_point $load]
      if {$point ne ""} break
    }
    if {$point eq ""} {
      error "no load of [$net getName] has a single-shape pin on a Metal2 track"
    }
    if {$index == 2} {
      pin_stack $encoder $point [dbu $block 0.10]
      puts "bad_inputs: via stack with a landing pad at a pin of [$net getName] at $point"
    } else {
      pin_stack $encoder $point [dbu $block 0.42]
      puts "bad_inputs: Metal2 wire at a pin of [$net getName] at $point"
    }
  }
  $encoder end

  set upright ""
  foreach load $loads {
    lassign [centre $load] x1 y1
    if {abs($y1 - $y0) > [dbu $block 20.0]} {
      set upright $load
      break
    }
  }
  if {$index >= 4 && $upright ne "" && [$block findNet spacing_probe] eq "NULL"} {
    set x2 [expr {$x0 + [$rule4 getWidth] / 2 + [dbu $block 0.30] + [$metal4 getWidth] / 2}]
    set y2 [expr {($y0 + $y1) / 2}]
    set probe [odb::dbNet_create $block spacing_probe]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $probe]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x2 [expr {$y2 - [dbu $block 1.0]}]
    $encoder addPoint $x2 [expr {$y2 + [dbu $block 1.0]}]
    $encoder end
  }
  incr index
}
odb::write_db $db $out_dir/bad_trunk.odb
puts "bad_inputs: bad_trunk.odb with $index trunk nets routed by hand"

# ----------------------------------------------------------------------------
# Derate record
# ----------------------------------------------------------------------------
# One mode at the three corners, written as the timer writes its
# constraints: the aging derate is left out at slow, and the hold derate
# reaches only cell delays at fast.
source build/kit/corners.tcl
set record $out_dir/derates
file delete -force $record
set handle [open $out_dir/derates.toml w]
puts $handle "\[\[mode\]\]\nname = \"func\"\nsdc  = \[\"$out_dir/derates/func.sdc\"\]"
close $handle
set lines(slow)    {"set_timing_derate -early 0.950000" "set_timing_derate -late 1.050000"}
set lines(typical) {"set_timing_derate -early 0.950000" "set_timing_derate -late 1.050000"}
set lines(fast)    {"set_timing_derate -cell_delay -early 0.921500" "set_timing_derate -net_delay -early 0.950000"
                    "set_timing_derate -late 1.050000"}
foreach role {slow typical fast} {
  set folder $record/func/$::kit_corner($role)
  file mkdir $folder
  set handle [open $folder/sta.tcl w]
  puts $handle "set ::so::sdc \[list \"[pwd]/$out_dir/derates/func.sdc\"\]"
  puts $handle "set ::so::vars \[list \"SIGNOFF_CORNER\" \"$::kit_corner($role)\" \"SIGNOFF_ROLE\" \"$role\" \"SIGNOFF_MODE\" \"func\"\]"
  close $handle
  set handle [open $folder/effective.sdc w]
  puts $handle "create_clock -name clk_core -period 7.1400 \[get_ports {clk_core}\]"
  puts $handle [join $lines($role) \n]
  close $handle
}
puts "bad_inputs: derate record under $record"
