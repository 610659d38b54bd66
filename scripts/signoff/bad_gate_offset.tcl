# ============================================================================
# bad_gate_offset.tcl : root buffer on its gate's column
# ============================================================================
# Environment: GATE_SOURCE_DB (the partition's clock-stage database), OUT_DB

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(GATE_SOURCE_DB)
set block [ord::get_db_block]

# First gate by name whose output drives one buffer
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set buffer ""
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
    set buffer [lindex $loads 0]
    break
  }
}
if {$buffer eq ""} {
  error "no clock gate drives a root buffer"
}

# The buffer moves along its row until the first Metal4 track on its A pin
# is the first one on the GCLK pin, 0 tracks apart
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal4]]
lassign [$grid getGridPatternX 0] origin lines step
proc first_track {iterm origin step} {
  set low [expr {[[$iterm getBBox] xMin] + round(0.105 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
}
set shift [expr {[first_track [$gate findITerm GCLK] $origin $step] - [first_track [$buffer findITerm A] $origin $step]}]
# The clock stage holds root buffers FIRM, which odb refuses to move
# (ODB-0359, run 24)
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + $shift}] $y
odb::write_db [ord::get_db] $::env(OUT_DB)
puts [format "bad_gate_offset: %s moved %.2f um onto the GCLK column of %s" [$buffer getName] \
    [expr {double($shift) / [$block getDbUnitsPerMicron]}] [$gate getName]]
