# ============================================================================
# gate_offset.tcl : clock gate to root buffer column gap
# ============================================================================
# Environment: GATE_DB (a level's database), GATE_DESIGN (its name)

set min_tracks 2
set design [expr {[info exists ::env(GATE_DESIGN)] ? $::env(GATE_DESIGN) : "scp_channel"}]

proc finish {verdict} {
  puts $verdict
  exit [expr {![string match PASS* $verdict]}]
}

# Pin rectangles where the instance places them
proc placed_boxes {iterm} {
  set inst [$iterm getInst]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
      switch [$inst getOrient] {
        R0      { }
        MX      { lassign [list [expr {$height - $b1}] [expr {$height - $b0}]] b0 b1 }
        MY      { lassign [list [expr {$width - $a1}] [expr {$width - $a0}]] a0 a1 }
        R180    { lassign [list [expr {$width - $a1}] [expr {$width - $a0}] [expr {$height - $b1}] [expr {$height - $b0}]] a0 a1 b0 b1 }
        default { finish "FAIL gate_offset $design: [$inst getName] in [$inst getOrient]" }
      }
      lappend boxes [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
    }
  }
  return $boxes
}

# Metal4 tracks on which a Via1 pad, 0.21 um square at least, lies within
# a pin rectangle
proc pin_columns {iterm origin step} {
  set pad [expr {round(0.105 * $::units)}]
  set columns {}
  foreach box [placed_boxes $iterm] {
    lassign $box a0 b0 a1 b1
    if {$b1 - $b0 < 2 * $pad} continue
    for {set k [expr {($a0 + $pad - $origin + $step - 1) / $step}]} {$origin + $k * $step <= $a1 - $pad} {incr k} {
      lappend columns $k
    }
  }
  return $columns
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![info exists ::env(GATE_DB)] || ![file isfile $::env(GATE_DB)]} {
  finish "FAIL gate_offset $design: [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : {GATE_DB}}] is missing"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_db $::env(GATE_DB)
} message]} {
  finish "FAIL gate_offset $design: $::env(GATE_DB) cannot be read ($message)"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal4]]
if {$grid eq "NULL"} {
  finish "FAIL gate_offset $design: no Metal4 tracks in $::env(GATE_DB)"
}
lassign [$grid getGridPatternX 0] origin lines step

# ----------------------------------------------------------------------------
# Gate and root buffer pairs
# ----------------------------------------------------------------------------
set pairs 0
set close 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set input [lindex $loads 0]

  set gate_columns [pin_columns $output $origin $step]
  set buffer_columns [pin_columns $input $origin $step]
  if {![llength $gate_columns] || ![llength $buffer_columns]} {
    finish "FAIL gate_offset $design: no Via1 column on a pin of [$net getName]"
  }
  set gap 1000000
  foreach g $gate_columns {
    foreach b $buffer_columns {
      if {abs($g - $b) < $gap} {
        set gap [expr {abs($g - $b)}]
        set nearest [list $g $b]
      }
    }
  }
  incr pairs
  set verdict ok
  if {$gap < $min_tracks} {
    incr close
    set verdict close
  }
  lassign $nearest g b
  puts [format "%-24s %-32s %-24s GCLK x %9.2f  A x %9.2f  %3d tracks  %6.2f um  %s" [$net getName] \
      [[$output getInst] getName] [[$input getInst] getName] [expr {double($origin + $g * $step) / $units}] \
      [expr {double($origin + $b * $step) / $units}] $gap [expr {double($gap * $step) / $units}] $verdict]
}

if {!$pairs} {
  finish "FAIL gate_offset $design: no clock gate drives a root buffer in $::env(GATE_DB)"
}
if {$close} {
  finish "FAIL gate_offset $design: $close of $pairs pairs closer than $min_tracks Metal4 tracks"
}
finish "PASS gate_offset $design: $pairs pairs"
