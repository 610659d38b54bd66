# ============================================================================
# views.tcl : hand-off abstract, netlists and SDC
# ============================================================================

source flow/lib/common.tcl
source flow/lib/antenna_pins.tcl
flow_start
set view     [flow_env VIEW]
set database [flow_env DATABASE]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The plain netlist leaves out the cells without a signal pin, which no
# simulation or timing run needs. The netlist with supply pins keeps every
# cell, because the layout holds them all.
if {$view eq "netlist"} {
  read_db $database
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $stage_dir/$design_name.v
  write_verilog -include_pwr_gnd $stage_dir/$design_name.pg.v
  puts "views: $design_name netlists written, [llength $physical] physical-only masters left out of the plain one"
  exit
}

if {$design_name ne "enping_scp"} {
  error "views: view $view is written for enping_scp only"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Pin shapes by group, edge and layer, with their span along the edge
proc views_pin_rows {} {
  set block [flow_block]
  set die [$block getDieArea]
  set groups {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set group [regsub {\[\d+\]$} $name ""]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 <= [$die xMin] && $x1 >= [$die xMax]} {
          set edge across
          set along [list $y0 $y1]
        } elseif {$x0 <= [$die xMin]} {
          set edge west
          set along [list $y0 $y1]
        } elseif {$x1 >= [$die xMax]} {
          set edge east
          set along [list $y0 $y1]
        } elseif {$y1 >= [$die yMax]} {
          set edge north
          set along [list $x0 $x1]
        } elseif {$y0 <= [$die yMin]} {
          set edge south
          set along [list $x0 $x1]
        } else {
          set edge inside
          set along [list $y0 $y1]
        }
        set key [list $group $edge $layer]
        if {[dict exists $groups $key]} {
          lassign [dict get $groups $key] count low high
          dict set groups $key [list [incr count] [expr {min($low, [lindex $along 0])}] \
                                  [expr {max($high, [lindex $along 1])}]]
        } else {
          dict set groups $key [list 1 {*}$along]
        }
      }
    }
  }
  set rows {}
  foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
    lassign [dict get $groups $key] count low high
    lappend rows [format "%-22s %-6s %-10s %5d %10.2f %10.2f" {*}$key $count [flow_um $low] [flow_um $high]]
  }
  return $rows
}

if {$view eq "abstract"} {
  flow_read_physical
  read_lef [flow_env CHANNEL_LEF]
  read_db $database
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design_name.plain.lef
  # Antenna gate and diffusion areas of the pins, from the cells' and the
  # partition's views (antenna_pins.tcl)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set areas [antenna_lef_areas [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
      $kit/sg13g2_sram/lef/$::sram_master.lef [flow_env CHANNEL_LEF]]]
  set pins [antenna_pin_areas [flow_block] $areas]
  set given [antenna_write_pins $stage_dir/$design_name.plain.lef $stage_dir/$design_name.lef $pins]
  puts "views: antenna areas given to $given of [dict size $pins] signal pins"

  set die [[flow_block] getDieArea]
  set lines [list [format "%s outline %.2f x %.2f um" $design_name [flow_um [$die dx]] [flow_um [$die dy]]] ""]
  lappend lines [format "%-22s %-6s %-10s %5s %10s %10s" group edge layer shapes from_um to_um]
  lappend lines {*}[views_pin_rows]
  flow_write_report ${design_name}_pins $lines
  puts "views: abstract and pin list of $design_name written"
  exit
}

# ----------------------------------------------------------------------------
# SDC by mode
# ----------------------------------------------------------------------------
# One file for every corner: the parasitics of all three are read so that
# the port budgets count from a register near the mean clock arrival at each
# of them. The derates are taken out before writing, since they depend on
# the corner and come from the kit set-up's derate script.
if {$view eq "sdc"} {
  set mode [flow_env MODE]
  set roles {slow typical fast}
  flow_read_physical
  flow_read_corners $roles
  top_read_partition
  read_db $database
  foreach role $roles {
    read_spef -corner $role [flow_env SPEF_[string toupper $role]]
  }
  set ::clock_tree_built 1
  flow_read_sdc $mode
  set_propagated_clock [all_clocks]
  unset_timing_derate
  write_sdc -no_timestamp $stage_dir/${design_name}_$mode.sdc
  puts "views: SDC of mode $mode written"
  exit
}

error "views: unknown view '$view'"
