# ============================================================================
# route.tcl : top-level additions to the route stage
# ============================================================================

puts "clock: [top_partition_clock_trunks] partition clock nets at double width and spacing"
source flow/enping_scp/repair.tcl

# The east strip's fence has done its work once the link cells are placed
# beside the east pins, so it is dissolved before the stage's repairs. In run
# 09 the shift-mode hold repair stopped with DPL-0036 on three of its
# buffers. repair_timing legalizes inside the command, past the wrapper of
# detailed_placement that used to add repair cells in the strip to the
# exclusive fence; a buffer placed in the strip outside the fence finds no
# row nearby, since the rows west of the strip lie under the partitions.
# That is the cause assumed here (see the run 10 record for what was
# checked); without the fence every repair cell legalizes on any free row.
proc top_dissolve_fence {} {
  set block [flow_block]
  set group [$block findGroup east_strip]
  if {$group eq "NULL"} {
    return 0
  }
  set region [$group getRegion]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  return [llength $members]
}
puts "route: east strip fence dissolved, [top_dissolve_fence] cells left in place"

# Incremental global routing stops at the top with GRT-0229 (an edge usage
# of 65535 while repair moves cells), so the stage's incremental calls are
# replaced by one full global route after the repairs.
rename global_route top_global_route
#
# The repairs reroute the nets that they change inside the commands, on the
# global router's current settings. In run 10 the shift-mode hold repair
# (124 endpoints, the worst at the correlator SRAM's address pins) stopped
# in that internal reroute with GRT-0232 (congestion too high), so the
# repairs run with congestion allowed. The full global route after them
# runs without -allow_congestion again.
proc global_route {args} {
  if {"-start_incremental" in $args} {
    grt::set_allow_congestion 1
    return
  }
  set index [lsearch $args -end_incremental]
  if {$index >= 0} {
    set args [lreplace $args $index $index -congestion_iterations 50]
  }
  top_global_route {*}$args
}
