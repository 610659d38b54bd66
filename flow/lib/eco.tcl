# ============================================================================
# eco.tcl : closure repairs on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/trunk_access.tcl
flow_start

# Detailed routing runs at a fixed thread count, so that the ECO repeats
set_thread_count 8
if {[info procs top_open] ne ""} {
  top_open [flow_env ROUTED_DB] {slow fast} $main_mode
} else {
  flow_open [flow_env ROUTED_DB] {slow fast} $main_mode
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_read_sdc $main_mode

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_*}
source build/kit/route_adjust.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

if {[file exists flow/$design_name/eco.tcl]} {
  source flow/$design_name/eco.tcl
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The routed database is extracted in a session of its own, because
# extraction reorders the wires into a form that the detailed router
# rejects (DRT-1010, non-orthogonal wire).
flow_read_spef [flow_env ROUTED_SPEF]

proc eco_summary {tag} {
  set lines {}
  foreach mode $::modes {
    flow_switch_mode $mode
    lappend lines [flow_timing_summary $tag]
    kit_derate fast
    lappend lines [format "%-12s mode %-7s hold_wns %8.3f ns with the fast corner's derates" $tag $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    kit_derate $::flow_roles
    lappend lines [format "%-12s mode %-7s slew %5d  capacitance %5d  violations" $tag $mode \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [lindex $lines end]
  }
  flow_switch_mode $::main_mode
  return $lines
}

set lines [eco_summary routed]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report_file electrical_routed]
check_antennas -report_file $stage_dir/antenna_routed.rpt
flow_mark "routed state"

# ----------------------------------------------------------------------------
# Placement before the edits
# ----------------------------------------------------------------------------
# Every net whose pins change or move loses its wires and is routed again.
# The rest keep theirs.
proc eco_net_state {} {
  set state {}
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                        [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc eco_clock_pins {} {
  set pins [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

remove_fillers
set before_nets [eco_net_state]
set eco_routed_clock_pins [eco_clock_pins]
set before_insts {}
foreach inst [[flow_block] getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Flat arrivals
# ----------------------------------------------------------------------------
# A round that is given flat arrivals (CLOCK_TABLE) leaves the partition pin
# balance below to the clock window, which would otherwise start from
# arrivals that it had already moved.
set clock_table [expr {[info exists ::env(CLOCK_TABLE)] ? $::env(CLOCK_TABLE) : ""}]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# A level that sets partition_pin_balance {CLOCK TOLERANCE} brings the late
# routed arrivals at its partitions' clock pins within TOLERANCE ns of the
# latest one. Each partition's own tree spreads its registers over about
# 0.55 ns at the slow corner, so an offset between the pins adds straight to
# the flat skew (run 11: 0.05 ns between u_channel1 and u_channel3). The
# leaf buffer of an early pin is taken one size down, and kept only where
# that brings the pin closer without passing the latest.
proc eco_partition_pins {clock} {
  set pins {}
  foreach inst [[flow_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $clock]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq $::sram_master} continue
    lappend pins [$inst getName]/$clock
  }
  return $pins
}

proc eco_pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $name"
  }
  return $value
}

proc eco_partition_pin_balance {clock tolerance} {
  set pins [eco_partition_pins $clock]
  if {[llength $pins] < 2} {
    return 0
  }
  set latest -1e30
  foreach pin $pins {
    set latest [expr {max($latest, [eco_pin_arrival $pin])}]
  }
  set sizes {sg13g2_buf_16 sg13g2_buf_8}
  set changed 0
  foreach pin $pins {
    set before [eco_pin_arrival $pin]
    puts [format "eco: %s arrives %.3f ns, %.3f ns before the latest" $pin $before [expr {$latest - $before}]]
    if {$latest - $before <= $tolerance} continue
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    set size [lsearch $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    replace_cell [$driver getName] [lindex $sizes $size+1]
    set after [eco_pin_arrival $pin]
    if {$after > $latest + $tolerance || abs($latest - $after) >= abs($latest - $before)} {
      replace_cell [$driver getName] $master
      puts [format "eco: %s left as %s, %.3f ns as %s" [$driver getName] $master $after [lindex $sizes $size+1]]
      continue
    }
    puts [format "eco: %s now %s, %s arrives %.3f ns" [$driver getName] [lindex $sizes $size+1] $pin $after]
    incr changed
  }
  return $changed
}
if {[info exists partition_pin_balance] && $clock_table eq ""} {
  if {[catch {eco_partition_pin_balance {*}$partition_pin_balance} result]} {
    puts "eco: partition clock pin balance failed, pins left as routed: $result"
    puts $::errorInfo
  } else {
    puts "eco: $result partition clock pin drivers resized"
  }
}

# ----------------------------------------------------------------------------
# Clock delay ahead of late clock-gate enables
# ----------------------------------------------------------------------------
# A gate's enable is held to 0.15 ns of setup slack, above the partition's
# worst sign-off slack of release 1.2 (+0.113 ns) by more than the few
# picoseconds between the flow's extraction and sign-off's.
source flow/lib/gate_skew.tcl
if {[catch {eco_gate_skew sg13g2_buf_4 0.15 3} result]} {
  puts "eco: clock delay ahead of gates failed, gates left as routed: $result"
  puts $::errorInfo
} else {
  puts "eco: $result clock buffers ahead of clock gates"
}

# ----------------------------------------------------------------------------
# Clock window
# ----------------------------------------------------------------------------
# A level that sets clock_window {CLOCK WINDOW SOURCE} has its early
# register groups delayed to within WINDOW ns of the latest arrival
# (clock_trim.tcl). With SOURCE session, as in a partition, the arrivals
# are this session's. A level with partitions needs both levels' registers,
# which its own session cannot time, so with SOURCE table it trims only in
# a round given a flat table of the previous round's routes. A failure is
# printed and the ECO goes on.
source flow/lib/clock_trim.tcl
if {[info exists clock_window]} {
  lassign $clock_window window_clock window_ns window_source
  # The last buffer of a leaf drives up to eight register clock pins, which
  # sg13g2_buf_1 brought to 0.58 ns of slew in run 23, over the clock limit
  set window_buffers {sg13g2_buf_4 sg13g2_buf_8}
  if {$window_source eq "table" && $clock_table eq ""} {
    puts "eco: clock window of $window_clock waits for a round with flat arrivals"
  } elseif {[catch {
    if {$window_source eq "table"} {
      set window_arrivals [trim_table_arrivals $clock_table]
    } else {
      set window_arrivals [trim_session_arrivals $window_clock]
    }
    eco_clock_trim $window_clock $window_ns $window_buffers 3 $window_arrivals
  } result]} {
    puts "eco: clock window failed, tree left as it stood: $result"
    puts $::errorInfo
  } else {
    puts "eco: $result clock buffers put in for the clock window"
  }
  flow_mark "clock window"
}

# ----------------------------------------------------------------------------
# Clock fanout and slew
# ----------------------------------------------------------------------------
# A clock buffer gets a twin of the same size on the same input, and its
# sinks are split between the two along the longer side of their bounding
# box. Returns the number of sinks moved.
proc eco_split_clock_net {net} {
  set block [flow_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return 0
  }
  if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    return 0
  }

  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set moved [lrange $points [expr {[llength $points] / 2}] end]

  set name [$driver getName]
  set suffix split[incr ::eco_split_count]
  set twin [odb::dbInst_create $block [$driver getMaster] ${name}_$suffix]
  set twin_net [odb::dbNet_create $block [$net getName]_$suffix]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach point $moved {
    lassign $point iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  # Beside a driver that the clock stage holds at its planned place, the
  # twin stays on the driver's short input net. At the moved sinks' middle,
  # the top's register spine twin took that net, driven by a delay cell,
  # hundreds of microns north: 0.564 ns of slew at the twin's input (run 24).
  if {[$driver getPlacementStatus] eq "FIRM"} {
    $twin setLocation {*}[$driver getLocation]
  } else {
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  }
  $twin setPlacementStatus PLACED

  # The original buffer moves to the middle of the sinks that it keeps,
  # unless the clock stage holds it at its planned place
  if {[$driver getPlacementStatus] ne "FIRM"} {
    set kept [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $kept {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $driver setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
    dict set ::eco_moved $name 1
  }
  puts "eco: $name split, [llength $moved] of [llength $sinks] sinks on ${name}_$suffix"
  return [llength $moved]
}
set ::eco_moved {}
set ::eco_split_count 0

# A clock net is split where its sinks pass the kit's fanout limit of 8.
# Antenna diodes are not sinks: sign-off leaves them out of the fanout, as
# they are not driven loads. Counted in, they split the top's register
# spine twice in run 36, once in the second round and once in the third,
# whose twin on the spine's delay-cell net, 760 um north, took that net to
# 0.85 ns of slew against 0.8.
proc eco_clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    incr sinks
  }
  return $sinks
}

set split 0
foreach net [[flow_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [eco_clock_sinks $net] <= 8} continue
  if {[eco_split_clock_net $net] > 0} {
    incr split
  }
}
puts "eco: $split clock buffers split for fanout"

# A register that the tree builder hung on a branch net, among the inputs
# of leaf buffers, sits at the end of a long trunk wire. Such a slew is
# mostly wire, and wire slew falls less from the slow corner to the typical
# one than a buffer's: in run 15b channel_delay_data[53] read 0.186 ns at
# the slow corner and 155.7 ps at the typical one (ratio 0.84, against
# about 0.75 to 0.80 on leaf nets), over sign-off's 150 ps. Such a pin is
# held to 0.150 / 0.84 = 0.18 ns at the slow corner, less 0.03 ns because
# the flow scales the extracted capacitance to sign-off's corner but not
# the resistance: 0.15 ns. Above it the register
# moves to the net of the nearest leaf buffer on its branch, as its
# neighbours are clocked, instead of the whole branch being sized or split.
proc eco_branch_registers {target} {
  set moved 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} continue
    if {[catch {set iterm [sta::sta_to_db_pin $pin]}] || $iterm in {NULL {}}} continue
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set buffer [$load getInst]
      if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set registers 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && [regexp {^sg13g2_s?df} [[[$sink getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers == 0} continue
      lassign [$load getAvgXY] found bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $output
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    puts [format "eco: %s at %.3f ns on branch net %s, moved to leaf net %s" [get_full_name $pin] $slew \
        [$net getName] [$best getName]]
    incr moved
  }
  return $moved
}
puts "eco: [eco_branch_registers 0.15] registers moved from branch nets to leaf nets"

# Where the loads' slew at the slow corner comes within 10% of the 0.4 ns
# clock limit, the driver is taken one size up, or split once it is the
# largest buffer. Flip-flop clock pins get a lower target, 0.22 ns, because
# sign-off also holds them to 150 ps at the typical corner.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Worst excess of load slew over its target on each clock net
proc eco_clock_net_excess {} {
  set excess {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {[catch {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set master [[[$iterm getInst] getMaster] getName]
    }]} continue
    if {$net eq "NULL"} continue
    set target 0.36
    if {[regexp {^sg13g2_s?df} $master]} {
      set target 0.22
    }
    set over [expr {$slew - $target}]
    set name [$net getName]
    if {![dict exists $excess $name] || [dict get $excess $name] < $over} {
      dict set excess $name $over
    }
  }
  return $excess
}

proc eco_clock_slew_net {name over} {
  set net [[flow_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set size [lsearch $::buffer_sizes [[$driver getMaster] getName]]
  if {$size < 0} {
    return 0
  }
  if {$size < [llength $::buffer_sizes] - 1} {
    replace_cell [$driver getName] [lindex $::buffer_sizes $size+1]
    puts [format "eco: clock buffer %s %.3f ns over its target, now %s" [$driver getName] $over \
        [lindex $::buffer_sizes $size+1]]
    return 1
  }
  if {[eco_split_clock_net $net] > 0} {
    puts [format "eco: clock net %s was %.3f ns over its target" $name $over]
    return 1
  }
  return 0
}

# A net that the repair cannot handle is reported and left as it is.
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  dict for {name over} [eco_clock_net_excess] {
    if {$over <= 0} continue
    if {[catch {eco_clock_slew_net $name $over} result]} {
      puts "eco: clock net $name left at $over ns over its target: $result"
      puts $::errorInfo
    } else {
      incr changed $result
    }
  }
  if {$changed == 0} break
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# The capacitance margin covers sign-off's slow-corner extraction, which
# reads about 11% more than the flow's nominal rules. With 10%, six
# scan-enable pins of the partition stayed at 0.807 ns against 0.8 in the
# first full run. The slew margin is the data slew target (common.tcl),
# which covers the extraction too.
flow_repair_design -slew_margin $::data_slew_margin -cap_margin 20

# Hold is repaired with the fast corner's own derates, as sign-off times it.
# The session's shared factors would put the slow corner's aging derate on
# the fast clock paths, and repair hold that sign-off does not see, at a cost
# in setup.
#
# The ECO's margin is 0.05 ns, above the 0.03 ns of the earlier stages,
# because the ECO's own placement and routing move hold after its repair. In
# run 17 the partition's repair ended with every endpoint at +0.034 ns or
# more; after the ECO's route u_segment_buffer.load_phase[7] (SCD, from
# cor_freq_entry[98]) read +0.004 ns in the ECO's report and +0.001 ns at
# sign-off, and the same endpoint missed by 0.0002 ns in a trial before.
#
# Hold buffers keep the setup repair's margin of 0.1 ns. Without it, the
# repair after the setup repair put an sg13g2_dlygate4sd3_1 (0.79 ns at the
# slow corner) on fft_tready into u_output_stage.ready_q for 0.03 ns of
# hold, and that input missed setup by 0.006 ns at sign-off (run 24).
set ::eco_hold_margin 0.05
proc eco_repair_hold {} {
  kit_derate fast
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.1
  kit_derate $::flow_roles
}

# scan_en and test_mode are constant in the functional mode, where repair
# passes them by
flow_switch_mode shift
unset_case_analysis [get_ports test_mode]
flow_repair_design -slew_margin $::data_slew_margin -cap_margin 20
eco_repair_hold
flow_switch_mode $main_mode

# Routing the repaired nets again cost up to 0.06 ns in run 12 (the
# partition's rst_n recovery went from above zero to -0.055 ns), so setup
# repair aims 0.1 ns above zero.
repair_timing -setup -repair_tns 100 -setup_margin 0.1
eco_repair_hold

# ----------------------------------------------------------------------------
# Hold buffers on setup paths
# ----------------------------------------------------------------------------
# Hold repair buffers a shared net at its driver, so a load on a failing
# setup path can sit behind hold buffers that only another load needs (the
# partition's fft_tready into a clock gate of the output stage). Such a load
# moves to the net ahead of the chain, or of as much of it as keeps the worst
# hold slack of every mode where it was. Buffers left without loads go. The
# ten worst endpoints are tried, because each trial times every mode.
proc eco_hold_wns {} {
  set worst 1e30
  foreach mode $::modes {
    flow_switch_mode $mode
    kit_derate fast
    set worst [expr {min($worst, [sta::worst_slack_cmd min])}]
  }
  flow_switch_mode $::main_mode
  return $worst
}

proc eco_hold_chains {} {
  set chains {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -slack_max 0] {
    set chain {}
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]]} {
        if {[$iterm isInputSignal]} {
          lappend chain $inst
        }
      } elseif {[llength $chain] && [$iterm isInputSignal]} {
        lappend chains [list $iterm $chain]
        break
      }
    }
  }
  return $chains
}

proc eco_bypass_hold_buffers {} {
  set floor [expr {min(0.0, [eco_hold_wns])}]
  set moved 0
  set removed {}
  foreach entry [eco_hold_chains] {
    lassign $entry iterm chain
    set names [lmap buffer $chain {$buffer getName}]
    set stale 0
    foreach name $names {
      if {[dict exists $removed $name]} {
        set stale 1
      }
    }
    if {$stale} continue
    set original [$iterm getNet]
    for {set k 0} {$k < [llength $chain]} {incr k} {
      $iterm disconnect
      $iterm connect [[[lindex $chain $k] findITerm A] getNet]
      if {[eco_hold_wns] >= $floor} {
        puts [format "eco: %s/%s moved ahead of %d hold buffers" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {[llength $chain] - $k}]]
        incr moved
        break
      }
      $iterm disconnect
      $iterm connect $original
    }
    foreach buffer [lreverse $chain] name [lreverse $names] {
      set output [[$buffer findITerm X] getNet]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} break
      # The resizer's own command takes the buffer out: in a trial, the next
      # repair_design stopped on a stale pin (signal 11) after odb had
      # destroyed such a buffer, one that the previous round had put in.
      remove_buffers $name
      if {[[flow_block] findInst $name] ne "NULL"} {
        puts "eco: hold buffer $name left in place without loads"
        break
      }
      puts "eco: hold buffer $name removed"
      dict set removed $name 1
    }
  }
  return $moved
}

# A hold buffer on a failing setup path first tries smaller delay cells,
# kept where the worst hold slack of every mode stays where it was. In a
# trial of the top's clock window, hold repair put an
# sg13g2_dlygate4sd3_1 (0.79 ns at the slow corner) on fft_ch3_tready for
# 0.01 ns of hold at the fast one, and setup failed by 0.344 ns.
proc eco_shrink_hold_buffers {masters} {
  set floor [expr {min(0.0, [eco_hold_wns])}]
  set shrunk 0
  foreach entry [eco_hold_chains] {
    foreach buffer [lindex $entry 1] {
      set name [$buffer getName]
      set master [[$buffer getMaster] getName]
      set position [lsearch $masters $master]
      if {$position == 0} continue
      set smaller [expr {$position < 0 ? $masters : [lrange $masters 0 $position-1]}]
      foreach candidate $smaller {
        replace_cell $name $candidate
        if {[eco_hold_wns] >= $floor} {
          puts "eco: hold buffer $name $master now $candidate"
          incr shrunk
          break
        }
        replace_cell $name $master
      }
    }
  }
  return $shrunk
}

puts "eco: [eco_shrink_hold_buffers {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}] hold buffers made smaller"
puts "eco: [eco_bypass_hold_buffers] loads moved ahead of hold buffers"

# ----------------------------------------------------------------------------
# Hold at single loads
# ----------------------------------------------------------------------------
# Hold repair leaves an endpoint whose net also feeds a load that is short
# of setup (RSZ-0064): in run 12 the partition's fft_tready reached
# u_output_stage.ready_q 0.065 ns early at the fast corner, beside the
# output stage's clock gate enable, with 0.486 ns of setup slack at the
# slow one. The smallest delay cell (about 0.1 ns fast and 0.3 ns slow)
# goes in front of such a register input alone, one a round, while its
# hold slack is under the ECO's margin and it has margin ns of setup slack.
proc eco_hold_at_loads {margin max_cells} {
  set added 0
  set tried {}
  while {$added < $max_cells} {
    kit_derate fast
    set ends [find_timing_paths -path_delay min -group_path_count 20 -slack_max $::eco_hold_margin]
    set pins {}
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {[dict exists $tried $name]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ni {D SCD}} continue
      lappend pins $name
    }
    kit_derate $::flow_roles
    set inserted 0
    foreach name $pins {
      set setup [get_property [get_pins $name] slack_max]
      if {![string is double -strict $setup] || $setup < $margin} {
        dict set tried $name 1
        continue
      }
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
        -location [list [flow_um $x] [flow_um $y]] \
        -buffer_name holdload_$added -net_name holdload_net_$added
      puts [format "eco: delay cell holdload_%d ahead of %s, setup slack %.3f ns" $added $name $setup]
      incr added
      incr inserted
      break
    }
    if {$inserted == 0} break
  }
  kit_derate $::flow_roles
  return $added
}
puts "eco: [eco_hold_at_loads 0.4 20] delay cells ahead of single register inputs"

# ----------------------------------------------------------------------------
# Hold at partition inputs
# ----------------------------------------------------------------------------
# At the top, a partition input driven from a port has only the port's net
# to hold repair, and the second round's clock window delays the
# partition's clock pin. In run 15b that round saw fft_ch3_tready into
# u_channel3 at -0.034 ns, put hold buffers in, then read setup on the new
# nets with no wire (EST-0027) and sized one of them up to sg13g2_buf_8 for
# a setup miss that the extraction did not show (setup +0.164 ns); hold
# repair then stopped at -0.001 ns (RSZ-0064), which sign-off read as
# -0.007 ns, because the clock window's pad buffer at the partition's clock
# pin had no wire in the session either. An input of a partition (not an
# SRAM) whose hold slack at the fast corner is under margin ns gets one
# buffer at the pin while its setup slack is at least setup_floor ns: the
# strongest of sg13g2_buf_4, _2 and _1 that brings the pin to the margin,
# as long as setup stays above zero. The margin is the hold repair's, which
# covers the 0.008 ns between this session's reading and the extraction's.
# A trial with sg13g2_buf_1 alone on run 15b's first round gave 0.074 ns of
# hold at the fast corner and cost 0.189 ns of setup at the slow one, which
# left +0.002 ns at sign-off.
proc eco_hold_at_block_inputs {margin setup_floor max_cells} {
  set added 0
  set tried {}
  while {$added < $max_cells} {
    kit_derate fast
    set ends [find_timing_paths -path_delay min -group_path_count 50 -slack_max $margin]
    set pins {}
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      if {[dict exists $tried $name]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] || [$master getName] eq $::sram_master} continue
      if {![$iterm isInputSignal]} continue
      lappend pins [list $pin $name [get_property $path_end slack]]
    }
    kit_derate $::flow_roles
    set inserted 0
    foreach entry $pins {
      lassign $entry pin name hold
      dict set tried $name 1
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_floor} {
        puts [format "eco: %s hold %.3f ns left, setup slack %s ns" $name $hold $setup]
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -location [list [flow_um $x] [flow_um $y]] \
        -buffer_name holdpin_$added -net_name holdpin_net_$added
      # The strongest buffer that brings the pin to the margin costs the
      # least setup; a weaker one is taken only while setup stays above 0.
      # The resizer adds a number to the name that it is given, so the
      # buffer is found as the pin's new driver.
      set buffer ""
      foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [[$other getInst] getName]
        }
      }
      if {$buffer eq ""} {
        error "no driver at $name after the buffer went in"
      }
      set kept [lindex $cells 0]
      foreach cell $cells {
        if {$cell ne $kept} {
          replace_cell $buffer $cell
        }
        kit_derate fast
        set hold_now [get_property $pin slack_min]
        kit_derate $::flow_roles
        set setup_now [get_property $pin slack_max]
        puts [format "eco: %s as %s: hold %.3f ns, setup %.3f ns" $buffer $cell $hold_now $setup_now]
        if {$setup_now < 0} {
          if {$cell ne $kept} {
            replace_cell $buffer $kept
          }
          break
        }
        set kept $cell
        if {$hold_now >= $margin} break
      }
      puts [format "eco: buffer %s (%s) ahead of %s, hold %.3f ns, setup slack %.3f ns before" \
          $buffer $kept $name $hold $setup]
      incr added
      incr inserted
      break
    }
    if {$inserted == 0} break
  }
  kit_derate $::flow_roles
  return $added
}
puts "eco: [eco_hold_at_block_inputs 0.03 0.12 8] buffers ahead of partition inputs"

# Nets that the repairs created have no extracted parasitics and were timed
# with a wire load model (EST-0027), so the buffers that drive them were
# sized as if they had no wire: in run 08 the top's repair_design put
# sg13g2_buf_1 on new nets of up to 1.16 mm, which sign-off read at 1.437 ns
# of slew. Slew and capacitance are repaired once more on placement
# estimates of every net. On run 08's routed top, repair_design on those
# estimates chose sg13g2_buf_2 to sg13g2_buf_8 for the same nets. The
# estimates must come after the edits: made before the SPEF was read, they
# stopped the repairs (EST-0104, GRT-0703).
estimate_parasitics -placement
flow_repair_design -slew_margin $::data_slew_margin -cap_margin 20
flow_switch_mode shift
unset_case_analysis [get_ports test_mode]
flow_repair_design -slew_margin $::data_slew_margin -cap_margin 20
flow_switch_mode $main_mode
flow_mark repair

# ----------------------------------------------------------------------------
# Antenna diodes at block inputs
# ----------------------------------------------------------------------------
# A level whose ECO gets INPUT_DIODE=MASTER gives each signal input a diode of
# that master on the input's own net, placed at the pin and legalized with
# the new cells. The level above reaches a block input on Metal3 with a
# wire whose driver may join it only on a higher layer, and its antenna
# check and repair cannot see the block's own wire to the gate: in run 31's
# GDS three hold buffers at partition inputs were over the ratio (207.4 to
# 284.3, the block's own Metal1 and Metal2 adding up to 76 of it), while
# the top's check read 197.14 for the worst. A diode inside the block joins
# the net below the pin's layer, so the gate is protected at every step
# whatever wire reaches the pin, and the abstract gives the pin the diode's
# diffusion area. An input whose net already holds a diode gets none.
proc eco_input_diodes {master_name} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for the input diodes"
  }
  set core [$block getCoreArea]
  set given 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 || $diodes > 0} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master input_diode_$given]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr given
  }
  puts "eco: $given antenna diodes of $master_name at block inputs"
  return $given
}

if {[info exists ::env(INPUT_DIODE)] && $::env(INPUT_DIODE) ne ""} {
  eco_input_diodes $::env(INPUT_DIODE)
}

# Nets that an earlier start of this stage saw lose their wire in the antenna
# rounds below (STAGE_DIR/antenna.nets) get an antenna diode at each gate
# pin here, before the global route, so that the first detailed route lays
# them with their diodes and the antenna rounds have no need to touch them.
# In run 32 and trial 32t the second round's repair gave the top's trunk net
# clknet_spine_partitions a diode, which takes the net's wire, and the
# router, called again in the same session, left the net without wire while
# the check, which counts only wires, reported no net over the ratio; the
# last trunk pass then routed it without the diode (242.63 at sign-off).
proc eco_antenna_listed {} {
  set path $::stage_dir/antenna.nets
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  return $names
}

proc eco_gate_diodes {master_name names} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for the gate diodes"
  }
  set core [$block getCoreArea]
  set given 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name listed for gate diodes is not in the database"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {![string match CORE* [[$inst getMaster] getType]]} continue
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set index $given
      while {[$block findInst gate_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master gate_diode_$index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr given
    }
  }
  puts "eco: $given antenna diodes of $master_name at the gates of [llength $names] listed nets"
  return $given
}

set antenna_listed [eco_antenna_listed]
if {[llength $antenna_listed]} {
  eco_gate_diodes sg13g2_antennanp $antenna_listed
}

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------
# Cells that the repairs left alone are locked, so that only new, resized and
# moved cells are legalized.
set locked {}
foreach inst [[flow_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[dict get $before_insts $name] ne [[$inst getMaster] getName]} continue
  if {[dict exists $::eco_moved $name]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Trunk nets that the edits made take the double-width rule too: a twin
# split from a leaf net that then fed only buffers had no rule to copy, and
# ran 1,240 um at minimum width at the top in run 11. They are routed again.
# At the top a net into a partition's clock pin is trunk as well, as the
# clock and route stages set it: in run 18 the clock window's pad buffer
# ahead of u_channel1/clk_core drove a new net without the rule, which the
# router laid on Metal2 and Metal3 at minimum width (32.3 um).
set trunk_nets [kit_clock_trunk_nets]
if {[info procs top_partition_clock_nets] ne ""} {
  lappend trunk_nets {*}[top_partition_clock_nets]
}
set unruled {}
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    dict set unruled [$net getName] 1
  }
}
set ruled [kit_clock_trunk_rule]
if {[info procs top_partition_clock_trunks] ne ""} {
  incr ruled [top_partition_clock_trunks]
}
puts "eco: $ruled trunk nets on the double-width rule, [dict size $unruled] newly"

set after_nets [eco_net_state]
set rerouted 0
dict for {name pins} $after_nets {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins
      && ![dict exists $unruled $name]} continue
  set net [[flow_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# Nets that an earlier start of this stage found with a pin without access
# point (eco_route below) lose their wires too
proc eco_listed_nets {} {
  set path $::stage_dir/reroute.nets
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# A kept trunk wire whose metal touches another net's. The router checks
# the pads of a trunk net's vias against the wires beside them only in the
# session that lays them: in run 28 the top's first round routed a new trunk
# net with Via2_XX, whose Metal2 pad is 0.29 um wide across Metal2's tracks,
# between the Via1 pads of two pins 0.48 um apart, and reported no
# violation, though the pad overlapped each by 5 nm. The next session's
# router, with that trunk wire fixed and the pins' nets unable to move, still
# had 6 shorts after 8 iterations. Such a trunk net loses its wire and is
# routed again with the edited nets.
proc eco_touches {self layer box} {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::access_bucket}]} {$i <= $x1 / $::access_bucket} {incr i} {
    for {set j [expr {$y0 / $::access_bucket}]} {$j <= $y1 / $::access_bucket} {incr j} {
      if {![dict exists $::access_index "$layer,$i,$j"]} continue
      foreach entry [dict get $::access_index "$layer,$i,$j"] {
        lassign $entry owner other
        if {$owner eq $self} continue
        lassign $other c0 d0 c1 d1
        if {$c0 <= $x1 && $c1 >= $x0 && $d0 <= $y1 && $d1 >= $y0} {
          return $owner
        }
      }
    }
  }
  return ""
}

proc eco_trunk_shorts {} {
  access_index [flow_block]
  set shorted {}
  foreach net [access_trunk_nets [flow_block]] {
    set name [$net getName]
    set other ""
    foreach item [access_items [$net getWire]] {
      foreach shape [access_shapes $item] {
        set other [eco_touches $name {*}$shape]
        if {$other ne ""} {
          puts "eco: trunk net $name touches $other on [lindex $shape 0] at [lindex $shape 1]"
          break
        }
      }
      if {$other ne ""} break
    }
    if {$other ne ""} {
      lappend shorted $net
    }
  }
  unset ::access_index
  return $shorted
}

set shorted 0
foreach net [eco_trunk_shorts] {
  odb::dbWire_destroy [$net getWire]
  incr rerouted
  incr shorted
}

set listed 0
foreach name [eco_listed_nets] {
  set net [[flow_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: listed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  incr listed
}
puts "eco: $rerouted nets to route again, $shorted of them trunk nets touching another net, $listed listed by an earlier start"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
flow_mark "global route"

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
# The detailed router reads a stored wire at its layer's default width,
# and reroutes a kept double-width wire badly (open at buffer pins and
# below the minimum area in the first full run). Clock nets whose pins
# stayed keep their wires, fixed and fenced as the trunk pass leaves them,
# and a clock net is routed again only when its pins change.
#
# The router can stop with DRT-1231, a pin without access point, on a net
# whose stored wire it reads, though pin access alone on the same database
# finds the pin and the router routes the net once its wire is cleared (run
# 28: clkbuf_tap_registers_gates_0_0_1/X at the top, whose trunk net the
# first round's router had laid beside a VSS via stack). The router keeps its
# own copy of the design for the rest of a session, so it cannot start again
# here: in a trial its second start read 11,092 violations. The pin's net is
# added to the stage's list and the stage stops; the Makefile starts it
# again, and that start clears the listed nets' wires with the edited ones.
proc eco_route {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc      $::stage_dir/drc.rpt \
      -droute_end_iter 64 \
      -verbose         1
  } message options]
  set text [utl::teeStringEnd]
  if {!$failed} return
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    return -options $options $message
  }
  set inst [[flow_block] findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
  if {$net eq "NULL"} {
    error "eco: DRT-1231 on $inst_name/$pin_name, which is on no net"
  }
  set name [$net getName]
  if {$name in [eco_listed_nets]} {
    error "eco: DRT-1231 on $inst_name/$pin_name again, with the wires of its net $name cleared"
  }
  set handle [open $::stage_dir/reroute.nets a]
  puts $handle $name
  close $handle
  error "eco: start again: DRT-1231 on $inst_name/$pin_name, net $name listed for clearing"
}

proc eco_detailed_route {} {
  set cleared 0
  set now [eco_clock_pins]
  dict for {name pins} $now {
    set net [[flow_block] findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {[dict exists $::eco_routed_clock_pins $name] && [dict get $::eco_routed_clock_pins $name] eq $pins} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  set kept [access_trunk_nets [flow_block]]
  foreach net $kept {
    access_write $net [access_items [$net getWire]] FIXED
  }
  trunk_access_fence
  puts "eco: wires of $cleared clock nets cleared, [llength $kept] trunk nets kept"
  eco_route
  trunk_access_unfence
  trunk_access_release
  set ::eco_routed_clock_pins [eco_clock_pins]
}

# Nets of two or more pins without wire
proc eco_open_nets {} {
  set open {}
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open [$net getName]
  }
  return $open
}

# A net that an antenna round leaves without wire is listed, and the stage
# starts again, so that the listed net gets its diodes before the first
# detailed route (eco_gate_diodes above).
proc eco_antenna_open {round open_before} {
  set opened {}
  foreach name [eco_open_nets] {
    if {$name ni $open_before} {
      lappend opened $name
    }
  }
  if {![llength $opened]} return
  foreach name $opened {
    if {$name in $::antenna_listed} {
      error "eco: net $name without wire after antenna round $round again, with diodes at its gates"
    }
  }
  set handle [open $::stage_dir/antenna.nets a]
  foreach name $opened {
    puts $handle $name
  }
  close $handle
  error "eco: start again: [llength $opened] nets without wire after antenna round $round ([join $opened {, }]), listed for gate diodes"
}

eco_detailed_route
set open_before [eco_open_nets]
puts "eco: [llength $open_before] nets of two or more pins without wire after the detailed route"
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $stage_dir/antenna.rpt] == 0} break
  repair_antennas -iterations 1 -ratio_margin 30
  eco_detailed_route
  eco_antenna_open $round $open_before
  flow_mark "antenna round $round"
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antenna_nets nets over the antenna ratio after repair"

# ----------------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

flow_save final
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# Timing on the new wires, after the outputs are written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stage_dir/final.spef
flow_read_spef $stage_dir/final.spef
lappend lines {*}[eco_summary final] [format "final        antenna nets %d" $antenna_nets]
lappend lines [flow_design_summary final]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report_file electrical_final]
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > [flow_report_file worst_setup]
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > [flow_report_file worst_hold]
flow_write_report eco $lines
