# ============================================================================
# tie_share.tcl : tie cells shared by nearby loads after global placement
# ============================================================================
# The floorplan gives every constant pin a tie cell of its own. Once the
# loads have their global places, the loads of one tie kind are grouped by
# a square grid of $reach um and, inside a grid square, in runs of at most
# $fanout along x. Each group keeps one tie cell, placed at the mean place
# of its loads; the other tie cells of the group and their nets go. $fanout
# is the Liberty default_max_fanout of the kit (8), so a shared tie net
# spans at most one grid square and drives at most eight pins.

proc tie_share {master_name fanout reach} {
  set block [flow_block]
  set step [flow_to_dbu $reach]
  set bins [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr ties
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    # A tie that drives a port, or several pins already, stays as it is
    if {[llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y $load $inst $net]
  }

  set kept 0
  set removed 0
  dict for {bin members} $bins {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      lassign [lindex $group 0] x0 y0 load0 keeper keeper_net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y load inst net
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $keeper} continue
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set n [llength $group]
      set master [$keeper getMaster]
      set cx [expr {$sum_x / $n - [$master getWidth] / 2}]
      set cy [expr {$sum_y / $n - [$master getHeight] / 2}]
      $keeper setLocation $cx $cy
      $keeper setPlacementStatus PLACED
      incr kept
    }
  }
  puts [format "tie_share: %s: %d tie cells, %d kept for %d pins, %d removed (fanout %d, reach %.0f um)" \
      $master_name $ties $kept [expr {$kept + $removed}] $removed $fanout $reach]
}
