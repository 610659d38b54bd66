# ============================================================================
# clock_arrivals.tcl : late clock arrival at every register clock pin
# ============================================================================
# An analysis script, not a check: it writes one line per rising-edge
# register of any clock (and per partition clock pin at the top) with its
# late arrival at the slow corner, the first instance above it whose name
# marks a clock gate (a unit's cell_N or a *gate* wrapper; an ungated
# register gets an empty field) and the number of delay buffers on its path,
# for the clock balance figures of run 09.
#
# Environment: DESIGN, STAGE_DIR, DB, OUT; SPEF for routed parasitics
# (placement estimates without it); at the top also CHANNEL_LEF and
# CHANNEL_LIBS as the flow's stages take them.
#
#   DESIGN=enping_scp STAGE_DIR=/tmp/arrivals DB=build/enping_scp/routed.odb \
#   SPEF=build/enping_scp/routed.spef OUT=/tmp/arrivals.tsv CHANNEL_LEF=... \
#   CHANNEL_LIBS="slow ... fast ..." openroad -no_init -exit scripts/analysis/clock_arrivals.tcl

source flow/lib/common.tcl
flow_start
if {[info procs top_open] ne ""} { top_open $::env(DB) {slow} func } else { flow_open $::env(DB) {slow} func }
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
report_wns
set block [flow_block]
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}
# path of clock instances from a sink net up to the port
proc up_path {net} {
  set path {}
  for {set i 0} {$i < 100} {incr i} {
    set d [driver_of $net]
    if {$d eq ""} break
    set inst [$d getInst]
    lappend path [$inst getName]
    set m [[$inst getMaster] getName]
    if {[regexp {slgcp} $m]} { set in CLK } else { set in A }
    set it [$inst findITerm $in]
    if {$it eq "NULL"} break
    set net [$it getNet]
    if {$net eq "NULL"} break
  }
  return $path
}
set rows {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set pinname ""
  if {[regexp {^sg13g2_s?df} $m]} { set pinname CLK }
  if {[info exists ::partition] && $m eq $::partition} { set pinname clk_core }
  if {$pinname eq ""} continue
  set it [$inst findITerm $pinname]
  set net [$it getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins -quiet "[$inst getName]/$pinname"]
  if {$pin eq ""} continue
  set a [get_property $pin arrival_max_rise]
  if {![string is double -strict $a] || abs($a) > 1e6} continue
  set path [up_path $net]
  # key: first clock gate on the path (or the leaf root), and the delaybuf count above it
  set gate ""
  foreach p $path { if {[string match *cell_* $p] || [string match *gate* $p]} { set gate $p; break } }
  set ndel [llength [lsearch -all $path delaybuf_*]]
  lappend rows [list [$inst getName] $m $a $gate $ndel]
}
set out [open $::env(OUT) w]
foreach r $rows { puts $out [join $r "\t"] }
close $out
puts "rows [llength $rows]"
