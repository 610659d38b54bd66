# ============================================================================
# repair.tcl : setup repair without series buffer chains
# ============================================================================

# repair_timing -setup can string rebuffer cells in series, each driving
# only the next. At the top's route stage in run 11 it left four runs of 17
# to 20 sg13g2_buf_1 on the estimator's and correlator's worst paths, about
# 2.5 ns each. Runs of four or more are taken out after every setup repair.
set rebuffer_run_min 4

proc top_rebuffer_runs {} {
  set next {}
  set prev {}
  foreach inst [[flow_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
      dict set next [$inst getName] [[lindex $sinks 0] getName]
      dict set prev [[lindex $sinks 0] getName] [$inst getName]
    }
  }

  set runs {}
  dict for {name following} $next {
    if {[dict exists $prev $name]} continue
    set run [list $name]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= $::rebuffer_run_min} {
      lappend runs $run
    }
  }
  return $runs
}

rename repair_timing top_repair_timing
proc repair_timing {args} {
  top_repair_timing {*}$args
  if {"-setup" ni $args} {
    return
  }
  set runs [top_rebuffer_runs]
  set names [concat {*}$runs]
  # remove_buffers without names removes every buffer, the clock tree too
  if {[llength $names] == 0} {
    puts "repair: no series runs of rebuffer cells"
    return
  }
  remove_buffers {*}$names
  puts "repair: [llength $names] rebuffer cells in [llength $runs] series runs removed\
        ([join [lmap run $runs {llength $run}] {, }])"
}
