# ============================================================================
# antenna_pins.tcl : antenna gate and diffusion areas of an abstract's pins
# ============================================================================
# write_abstract_lef gives a block's pins no antenna values, so the level
# that uses the abstract takes a net into the block as one without gates:
# its antenna check and repair then pass a long wire into a pin whose gate
# inside the block is over the ratio in the merged GDS (run 31: three hold
# buffers at partition inputs at ratios of 207 to 284). Each signal pin of
# the abstract gets the gate area and the diffusion area of the cell pins on
# its net inside the block, as the kit's cell views give them: sinks' gates,
# drivers' and antenna diodes' diffusion. The values stand on the pin's own
# layer, as the kit's SRAM views give theirs.

# Antenna areas of the cell pins in LEF files: a dict from MASTER/PIN to
# {gate diff}, the largest value over the layers that a pin lists
proc antenna_lef_areas {paths} {
  set areas [dict create]
  foreach path $paths {
    set handle [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set key $macro/$pin
        if {![dict exists $areas $key]} {
          dict set areas $key {0.0 0.0}
        }
        lassign [dict get $areas $key] gate diff
        if {$kind eq "GATE"} {
          set gate [expr {max($gate, $value)}]
        } else {
          set diff [expr {max($diff, $value)}]
        }
        dict set areas $key [list $gate $diff]
      }
    }
    close $handle
  }
  return $areas
}

# Sums over each signal pin's net in the block: a dict from pin name to
# {gate diff layer}. A cell pin that the views give no antenna value stops
# the stage, since the sum would then be short.
proc antenna_pin_areas {block areas} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set key [[$mterm getMaster] getName]/[$mterm getName]
      if {![dict exists $areas $key]} {
        error "antenna_pins: no antenna area for $key on [$net getName] at pin [$bterm getName]"
      }
      lassign [dict get $areas $key] cell_gate cell_diff
      set gate [expr {$gate + $cell_gate}]
      set diff [expr {$diff + $cell_diff}]
    }
    dict set pins [$bterm getName] [list $gate $diff $layer]
  }
  return $pins
}

# Writes the abstract at PATH to OUT_PATH with each pin's areas ahead of its
# first PORT, in the order and form of the kit's cell views. Returns the
# number of pins given a value; a pin of the dict that the abstract lacks
# stops the stage.
proc antenna_write_pins {path out_path pins} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set done {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^(\s*)PORT\s*$} $line -> indent]} {
      if {[dict exists $pins $pin] && $pin ni $done} {
        lassign [dict get $pins $pin] gate diff layer
        if {$diff > 0} {
          lappend out [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $layer]
        }
        if {$gate > 0} {
          lappend out "${indent}ANTENNAMODEL OXIDE1 ;"
          lappend out [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
        }
        lappend done $pin
      }
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
    lappend out $line
  }
  set missing {}
  foreach name [dict keys $pins] {
    if {$name ni $done} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "antenna_pins: [llength $missing] pins without a PORT in $path: [lrange $missing 0 4]"
  }
  set handle [open $out_path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  set given 0
  dict for {name value} $pins {
    lassign $value gate diff
    if {$gate > 0 || $diff > 0} {
      incr given
    }
  }
  return $given
}
