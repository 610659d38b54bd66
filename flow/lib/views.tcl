# ============================================================================
# views.tcl : abstract LEF and one corner's timing models of a block
# ============================================================================

source flow/lib/common.tcl
source flow/lib/timing_model.tcl
source flow/lib/trunk_access.tcl
source flow/lib/antenna_pins.tcl
flow_start
set view [flow_env VIEW]

# ----------------------------------------------------------------------------
# Trunk pin notches
# ----------------------------------------------------------------------------
# The bloated obstruction covers a trunk pin on its own layer, so the top
# could reach the pin only at minimum width without breaking the trunk
# spacing. The obstruction is cut back around each trunk pin, once no metal
# of another net lies in that notch. The cut is the trunk spacing and half a
# track pitch wide, because the partitions' origins are not on the top's
# track grid: a top trunk wire on the track nearest the pin's centre lies up
# to half a pitch off it (u_channel2 in run 18, 0.02 um). Returns
# {LAYER X0 Y0 X1 Y1} in microns for each notch.
proc views_trunk_notches {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notches {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rule [[$net getNonDefaultRule] getLayerRule $layer]
        if {$rule eq "NULL"} continue
        set space [expr {[$rule getSpacing] + [$layer getPitch] / 2}]
        set notch [list [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
                        [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
        set intruders [views_notch_intruders $block $net $layer $notch]
        if {[llength $intruders]} {
          error "views: metal of [join $intruders {, }] within [expr {$space / 1000.0}] um of trunk pin [$bterm getName] on [$layer getName]"
        }
        lassign $notch x0 y0 x1 y1
        lappend notches [list [$layer getName] {*}[lmap value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
            [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]] {expr {$value / 1000.0}}]]
      }
    }
  }
  return $notches
}

# Nets other than the pin's own with wires, supply wires or pins on the
# layer that reach into the notch
proc views_notch_intruders {block own layer notch} {
  lassign $notch x0 y0 x1 y1
  set found {}
  foreach net [$block getNets] {
    if {$net eq $own} continue
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      foreach item [access_items [$net getWire]] {
        foreach shape [access_shapes $item] {
          if {[lindex $shape 0] eq [$layer getName]} {
            lappend boxes [lindex $shape 1]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# Obstruction rectangles on a notch's layer less the notch
proc views_cut_notches {path out_path notches} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent r0 s0 r1 s1]} {
      set rects [list [list $r0 $s0 $r1 $s1]]
      foreach notch $notches {
        lassign $notch notch_layer n0 m0 n1 m1
        if {$notch_layer ne $layer} continue
        set pieces {}
        foreach rect $rects {
          lassign $rect a0 b0 a1 b1
          if {$n0 >= $a1 || $n1 <= $a0 || $m0 >= $b1 || $m1 <= $b0} {
            lappend pieces $rect
            continue
          }
          incr cut
          foreach piece [list [list $a0 $b0 $a1 $m0] [list $a0 $m1 $a1 $b1] \
                              [list $a0 [expr {max($b0, $m0)}] $n0 [expr {min($b1, $m1)}]] \
                              [list $n1 [expr {max($b0, $m0)}] $a1 [expr {min($b1, $m1)}]]] {
            lassign $piece c0 d0 c1 d1
            if {$c1 > $c0 && $d1 > $d0} {
              lappend pieces $piece
            }
          }
        }
        set rects $pieces
      }
      if {[llength $rects] == 1 && [lindex $rects 0] eq [list $r0 $s0 $r1 $s1]} {
        lappend out $line
        continue
      }
      foreach rect $rects {
        lappend out [format "%sRECT %s %s %s %s ;" $indent {*}[lmap value $rect {format %.3f $value}]]
      }
      continue
    }
    lappend out $line
  }
  set handle [open $out_path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $cut
}

if {$view eq "lef"} {
  flow_read_physical
  read_db [flow_env DATABASE]
  set notches [views_trunk_notches]
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design_name.bloated.lef
  set cut [views_cut_notches $stage_dir/$design_name.bloated.lef $stage_dir/$design_name.notched.lef $notches]
  if {$cut < [llength $notches]} {
    error "views: [llength $notches] trunk pin notches but $cut obstruction rectangles cut"
  }
  foreach notch $notches {
    puts [format "views: obstruction on %s cut back around a trunk pin to %.3f %.3f %.3f %.3f" {*}$notch]
  }
  # Antenna gate and diffusion areas of the pins (antenna_pins.tcl)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set areas [antenna_lef_areas [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$::sram_master.lef]]
  set pins [antenna_pin_areas [ord::get_db_block] $areas]
  set given [antenna_write_pins $stage_dir/$design_name.notched.lef $stage_dir/$design_name.lef $pins]
  puts "views: antenna areas given to $given of [dict size $pins] signal pins"
} else {
  # The model is written without port drivers, which the characteriser
  # would add to every arc, and without derates, which the top applies to
  # the model as to any cell.
  set ::sdc_no_drivers 1
  flow_open [flow_env DATABASE] $view $main_mode

  # A database with a clock tree gives the model its clock latency
  if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    flow_read_sdc $main_mode
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    flow_read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  # write_timing_model leaves derates out of every arc (run 12: a model
  # written with them in place was the same file). The top derates the delay
  # arcs (clock to output, clock tree paths) as any cell's, but no check
  # arc, so the setup and hold constraints at the inputs are moved by what
  # this corner's derates add to them in the partition: late data against
  # the early clock for setup, early data against the late clock for hold,
  # as flat timing takes them. Without that the fast view's hold at
  # fft_tready came out about 0.06 ns short of flat timing (run 11).
  set base $stage_dir/${design_name}_$view
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk_core]
  set shifts [views_check_shifts $view [dict create clk_core [get_ports $inputs]]]
  unset_timing_derate
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $base.plain.lib
  set moved [views_shift_checks $base.plain.lib $shifts $base.lib]
  set file [open $base.shifts w]
  dict for {port checks} $shifts {
    puts $file [format "%-24s %s" $port [join [lmap {check value} $checks {format "%s %+.4f" $check $value}]]]
  }
  close $file
  puts "views: $moved check arcs moved by the derates of corner $view"

  # Early library for the top's min analysis (read_liberty -min). Without
  # it the top took the latest clock-to-output arc for the earliest too,
  # about 0.1 ns late at the slow corner on the fft_ and scan_out pins.
  set tables [views_write_early $base ${design_name}_${view}_early clk_core]
  puts "views: early library with $tables clock-to-output tables at the earliest arrival"
}
