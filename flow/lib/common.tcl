# ============================================================================
# common.tcl : shared procedures of the OpenROAD stages
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Repair holds data slews to 0.6 ns, 0.2 ns inside the grade's 0.8 ns
# limit, which also covers sign-off's slow extraction (about 11% over the
# flow's). Repair's -slew_margin is the share of the limit that it keeps
# free, in percent. Clock nets keep their own limit.
set ::data_slew_margin 25

# Fanout and slew buffering takes sg13g2_buf_2 or larger. Repair took
# sg13g2_buf_1 for 1,990 fanout buffers of the partition in run 11, where
# eight loads gave it 0.3 to 0.45 ns of slew and 0.5 ns of delay on the
# partition's worst path. Hold repair keeps it: without it the partition's
# rst_n took a 0.64 ns delay cell where run 11 had a 0.14 ns sg13g2_buf_1,
# and missed recovery by 0.055 ns (run 12).
proc flow_repair_design {args} {
  set_dont_use sg13g2_buf_1
  repair_design {*}$args
  unset_dont_use sg13g2_buf_1
}

proc flow_start {} {
  set_thread_count 4
  set ::design_name [flow_env DESIGN]
  set ::stage_dir   [flow_env STAGE_DIR]
  file mkdir $::stage_dir
  uplevel #0 source flow/$::design_name/setup.tcl
  uplevel #0 source build/kit/corners.tcl
  uplevel #0 source build/kit/clock_ndr.tcl
  set ::flow_time [clock seconds]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc flow_read_physical {} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$::sram_master.lef
}

# One timing corner per role, named after the role. Several roles in one
# session share the widest derates (derate.tcl).
proc flow_read_corners {roles} {
  define_corners {*}$roles
  foreach role $roles {
    foreach liberty $::kit_liberty($role) {
      read_liberty -corner $role $liberty
    }
  }
  set ::flow_roles $roles
}

proc flow_read_sdc {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $::flow_roles
  if {[llength $::flow_roles] == 1} {
    set ::env(SIGNOFF_CORNER) $::kit_corner($::flow_roles)
  } else {
    unset -nocomplain ::env(SIGNOFF_CORNER)
  }
  read_sdc constraints/$::design_name/$mode.sdc
  if {[info procs flow_sdc_additions] ne ""} {
    flow_sdc_additions $mode
  }
  set ::flow_mode $mode
}

# A session keeps every constraint that it has read, so case analysis is
# lifted from all inputs before another mode's SDC comes in.
proc flow_switch_mode {mode} {
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  flow_read_sdc $mode
}

# Sign-off extracts once and scales that extraction's capacitance by these
# factors at its slow and fast corners (the *C_UNIT of its files). The flow
# reads its own extraction the same way, so that its repairs see the wire
# load that sign-off times.
array set ::flow_cap_scale {slow 1.12 typical 1.0 fast 0.88}

proc flow_read_spef {spef} {
  set in [open $spef r]
  set header {}
  for {set line 1} {$line <= 40 && [gets $in text] >= 0} {incr line} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text -> value unit]} {
      set header [list $line $value $unit]
      break
    }
  }
  close $in
  if {![llength $header]} {
    error "flow_read_spef: no *C_UNIT line at the head of $spef"
  }
  lassign $header line value unit
  foreach role $::flow_roles {
    set copy $::stage_dir/[file rootname [file tail $spef]]_$role.spef
    set scaled [expr {$value * $::flow_cap_scale($role)}]
    exec sed -e "${line}s/.*/*C_UNIT $scaled $unit/" $spef > $copy
    if {[llength $::flow_roles] > 1} {
      read_spef -corner $role $copy
    } else {
      read_spef $copy
    }
    file delete $copy
  }
}

proc flow_parasitics {} {
  uplevel #0 source build/kit/rc.tcl
}

proc flow_open {database roles mode} {
  flow_read_physical
  flow_read_corners $roles
  read_db $database
  flow_read_sdc $mode
  flow_parasitics
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc flow_um {value} {
  return [expr {double($value) / [flow_dbu]}]
}

proc flow_to_dbu {value} {
  return [expr {round($value * [flow_dbu])}]
}

proc flow_macros {master} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Instances whose names begin with one of the prefixes and a hierarchy dot
proc flow_unit_insts {prefixes} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Lower-left and upper-right corner of an instance in um
proc flow_inst_box {inst} {
  set box [$inst getBBox]
  return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

# Side of an instance's bounding box that holds its signal pins
proc flow_pin_side {inst} {
  lassign [flow_inst_box $inst] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + [flow_um [$box yMin]] + [flow_um [$box yMax]]}]
        incr count 2
      }
    }
  }
  set local [expr {$sum / $count}]
  set height [expr {$y1 - $y0}]
  set orient [$inst getOrient]
  if {$orient in {MX R180}} {
    set local [expr {$height - $local}]
  }
  if {$local < $height / 2.0} {
    return south
  }
  return north
}

# Regions and their groups, which guide global placement only
proc flow_remove_fences {} {
  set block [flow_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc flow_report_file {name} {
  return $::stage_dir/$name.rpt
}

proc flow_write_report {name lines} {
  set handle [open [flow_report_file $name] w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc flow_timing_summary {tag} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set line [format "%-12s mode %-7s roles %-10s setup_wns %8.3f ns  setup_tns %10.2f ns  hold_wns %8.3f ns" \
      $tag $::flow_mode [join $::flow_roles ,] [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  puts $line
  return $line
}

# Utilization as specification section 9.1 counts it: standard cells,
# antenna diodes included, and macros over the core area, with fill, decap
# and spacer cells left out
proc flow_design_summary {tag} {
  set block [flow_block]
  set core [$block getCoreArea]
  set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]] \
                 && ![string match sg13g2_decap_* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set line [format "%-12s cells %6d  cell_area %9.0f um2  macro_area %8.0f um2  core_area %9.0f um2  utilization %5.1f %%" \
      $tag $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $line
  return $line
}

# Cell density of placed standard cells inside a box given in um
proc flow_box_density {x0 y0 x1 y1} {
  set area 0.0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [flow_inst_box $inst] a0 b0 a1 b1
    set w [expr {min($a1, $x1) - max($a0, $x0)}]
    set h [expr {min($b1, $y1) - max($b0, $y0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + $w * $h}]
    }
  }
  return [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
}

proc flow_mark {step} {
  puts [format "flow: %s done after %d s" $step [expr {[clock seconds] - $::flow_time}]]
}

proc flow_save {name} {
  write_db $::stage_dir/$name.odb
  puts [format "flow: %s saved after %d s" $name [expr {[clock seconds] - $::flow_time}]]
}
