# ============================================================================
# trunk_rule.tcl : clock trunk layers, widths and spacing when routed
# ============================================================================
# Environment: TRUNK_DBS (routed databases), TRUNK_ROUTED (BLOCK=DATABASE
# pairs, each level's route-stage database), REPORT

set trunk_layers      {Metal4 Metal5}
set partition_masters {scp_channel}

# Trunk wires are indexed in square buckets of this size for the spacing
# search.
set bucket_um         10.0

# Off-rule classes. A piece of wire takes the first class that fits.
set classes {
  minimum_width "Metal4 or Metal5 below the trunk width"
  delay_chain   "net driven by a delay buffer (delaybuf_*)"
  eco           "laid by an ECO round, absent from the routed database"
  pin_access    "below Metal4, joined to a pin's via stack"
  detour        "below Metal4, not joined to a pin"
}

set report_lines {}
set failures     {}
set headlines    {}

proc note {line} {
  puts $line
  lappend ::report_lines $line
}

proc fault {reason} {
  note "  fault: $reason"
  lappend ::failures $reason
}

proc headline {reason} {
  lappend ::headlines $reason
}

proc database_fault {reason} {
  fault $reason
  headline $reason
}

proc finish {} {
  set reasons [expr {[llength $::headlines] ? $::headlines : $::failures}]
  if {[llength $::failures] || [llength $::headlines]} {
    set verdict "FAIL trunk_rule: [lindex $reasons 0]"
    if {[llength $reasons] > 1} {
      append verdict " (and [expr {[llength $reasons] - 1}] more)"
    }
  } else {
    set verdict "PASS trunk_rule"
  }
  note $verdict
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    file mkdir [file dirname $::env(REPORT)]
    set handle [open $::env(REPORT) w]
    puts $handle [join $::report_lines \n]
    close $handle
  }
  exit [expr {[llength $::failures] || [llength $::headlines] ? 1 : 0}]
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A master's box where the instance places it
proc placed {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set a0 [$box xMin]
  set b0 [$box yMin]
  set a1 [$box xMax]
  set b1 [$box yMax]
  switch [$inst getOrient] {
    R0     { set local [list $a0 $b0 $a1 $b1] }
    MX     { set local [list $a0 [expr {$height - $b1}] $a1 [expr {$height - $b0}]] }
    MY     { set local [list [expr {$width - $a1}] $b0 [expr {$width - $a0}] $b1] }
    R180   { set local [list [expr {$width - $a1}] [expr {$height - $b1}] [expr {$width - $a0}] [expr {$height - $b0}]] }
    default { error "[$inst getName] in [$inst getOrient], which the check does not place" }
  }
  lassign $local a0 b0 a1 b1
  lassign [$inst getLocation] x y
  return [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
}

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# Every clock net whose loads are all clock-tree buffers, inverters, delay
# cells or clock gates, or the clock pins of a hardened partition, whose own
# leaf buffers lie inside it. Nets that reach register or SRAM clock pins
# are leaf nets.
proc trunk_nets {block} {
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_)} [$master getName]] && [$master getName] ni $::partition_masters} {
        set leaf 1
        break
      }
    }
    if {$loads && !$leaf} {
      lappend trunks $net
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
}

# Pin shapes of a net as {LAYER BOX}
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend shapes [list [[$box getTechLayer] getName] [placed $inst $box]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

proc driven_by_delay_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------
# Router patches as {X1 Y1 X2 Y2} offsets, in the wire's order. The
# decoder's getRect cannot be called from Tcl, so the raw opcodes are read:
# a patch is opcode 14 followed by three operands (opcode 11).
proc raw_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} continue
    set offsets [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {$i + $k >= $count || ([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
        error "[[$wire getNet] getName]: patch at wire entry $i has no operands"
      }
      lappend offsets [$wire getData [expr {$i + $k}]]
    }
    lappend patches $offsets
    incr i 3
  }
  return $patches
}

# A net's wire as a list of
#   segment LAYER WIDTH X0 Y0 X1 Y1 BOX
#   via NAME BOTTOM TOP X Y {{LAYER BOX} ...}
#   patch LAYER X Y BOX
#   virtual
# Each pair of points on a path is a segment on the path's layer, at the
# width of its non-default rule where the path names one, on every layer
# that its vias reach. Boxes hold the metal with its end extensions, in
# database units. A via's list holds its metal on each routing layer.
# Patch boxes are read only where patches is set.
proc wire_shapes {wire {patches 0}} {
  set shapes {}
  set offsets [expr {$patches ? [raw_patches $wire] : {}}]
  set patch_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set rule NULL
  set point {}
  set extension 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break

    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set rule NULL
      set point {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set rule [[$decoder getRule] getNonDefaultRule]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y next_extension
      } else {
        lassign [$decoder getPoint] x y
        set next_extension [expr {$width / 2}]
      }
      if {[llength $point] == 2 && [list $x $y] ne $point} {
        lassign $point x0 y0
        set half [expr {$width / 2}]
        set low  [expr {$x0 < $x || $y0 < $y ? $extension : $next_extension}]
        set high [expr {$x0 < $x || $y0 < $y ? $next_extension : $extension}]
        if {$y0 == $y} {
          set box [list [expr {min($x0, $x) - $low}] [expr {$y - $half}] [expr {max($x0, $x) + $high}] [expr {$y + $half}]]
        } else {
          set box [list [expr {$x - $half}] [expr {min($y0, $y) - $low}] [expr {$x + $half}] [expr {max($y0, $y) + $high}]]
        }
        lappend shapes [list segment [$layer getName] $width $x0 $y0 $x $y $box]
      }
      set point [list $x $y]
      set extension $next_extension
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      set pads {}
      foreach box [$via getBoxes] {
        set metal [$box getTechLayer]
        if {[$metal getType] ne "ROUTING"} continue
        lappend pads [list [$metal getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
      }
      lappend shapes [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $x $y $pads]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      set extension [expr {$width / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      set box {}
      if {$patches} {
        if {$patch_index >= [llength $offsets]} {
          error "[[$wire getNet] getName]: more patches decoded than read"
        }
        lassign [lindex $offsets $patch_index] a0 b0 a1 b1
        set box [list [expr {$x + min($a0, $a1)}] [expr {$y + min($b0, $b1)}] \
            [expr {$x + max($a0, $a1)}] [expr {$y + max($b0, $b1)}]]
        incr patch_index
      }
      lappend shapes [list patch [$layer getName] $x $y $box]
    } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
      lappend shapes [list virtual]
    }
  }
  if {$patches && $patch_index != [llength $offsets]} {
    error "[[$wire getNet] getName]: [llength $offsets] patches read, $patch_index decoded"
  }
  return $shapes
}

proc segment_key {layer width x0 y0 x1 y1} {
  return [join [list $layer $width {*}[lsort [list "$x0 $y0" "$x1 $y1"]]] ,]
}

# ----------------------------------------------------------------------------
# Pin via stacks and landing pads
# ----------------------------------------------------------------------------
# A via belongs to a pin's stack when its point lies on a pin shape on one
# of its layers, or on the point of another via of the stack, or at the end
# of a landing pad of the stack. A landing pad is a wire segment off the
# rule whose two ends both lie within the metal of one via of the stack on
# the segment's layer, so it is no longer than the via's own enclosure. A
# router patch is a landing pad where it covers the point of a via that has
# metal on the patch's layer. Returns the stack's via indices and points
# and the landing pads' segment indices.
proc pin_stacks {shapes pins on_rule} {
  set stack [dict create]
  set points [dict create]
  set pads [dict create]
  set index 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name bottom top x y
      foreach pin $pins {
        lassign $pin layer box
        if {$layer in [list $bottom $top] && [inside $box $x $y]} {
          dict set stack $index 1
          dict set points "$x $y" 1
          break
        }
      }
    }
    incr index
  }

  set grown 1
  while {$grown} {
    set grown 0
    set index 0
    foreach shape $shapes {
      set kind [lindex $shape 0]
      if {$kind eq "via" && ![dict exists $stack $index]} {
        lassign $shape kind name bottom top x y
        if {[dict exists $points "$x $y"]} {
          dict set stack $index 1
          set grown 1
        }
      } elseif {$kind eq "segment" && ![dict exists $pads $index] && ![dict exists $on_rule $index]} {
        lassign $shape kind layer width x0 y0 x1 y1
        foreach via [dict keys $stack] {
          foreach pad [lindex $shapes $via 6] {
            lassign $pad pad_layer box
            if {$pad_layer eq $layer && [inside $box $x0 $y0] && [inside $box $x1 $y1]} {
              dict set pads $index 1
              dict set points "$x0 $y0" 1
              dict set points "$x1 $y1" 1
              set grown 1
              break
            }
          }
          if {[dict exists $pads $index]} break
        }
      }
      incr index
    }
  }
  return [list $stack $points $pads]
}

# Off-rule segments fall into groups that touch end to line, on one layer
# or through a via, and a group is at pin access when a point of the pin
# stacks or a pin shape of its layer lies on one of its segments.
proc on_line {shape x y} {
  lassign $shape kind layer width x0 y0 x1 y1
  return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

proc group_of {parent_name index} {
  upvar 1 $parent_name parent
  while {[dict get $parent $index] != $index} {
    set index [dict get $parent $index]
  }
  return $index
}

proc pin_access_segments {shapes off_rule via_points stack_points pins} {
  set parent [dict create]
  foreach index $off_rule {
    dict set parent $index $index
  }
  foreach i $off_rule {
    lassign [lindex $shapes $i] kind layer width x0 y0 x1 y1
    foreach j $off_rule {
      if {$i == $j} continue
      set other [lindex $shapes $j]
      foreach point [list "$x0 $y0" "$x1 $y1"] {
        if {[on_line $other {*}$point] && ([lindex $other 1] eq $layer || [dict exists $via_points $point])} {
          set a [group_of parent $i]
          set b [group_of parent $j]
          if {$a != $b} {
            dict set parent $a $b
          }
        }
      }
    }
  }

  set reached [dict create]
  foreach index $off_rule {
    set shape [lindex $shapes $index]
    lassign $shape kind layer width x0 y0 x1 y1
    set hit 0
    foreach point [dict keys $stack_points] {
      if {[on_line $shape {*}$point]} {
        set hit 1
        break
      }
    }
    foreach pin $pins {
      if {$hit} break
      lassign $pin pin_layer box
      lassign $box a0 b0 a1 b1
      set hit [expr {$pin_layer eq $layer && max($x0, $x1) >= $a0 && min($x0, $x1) <= $a1
                     && max($y0, $y1) >= $b0 && min($y0, $y1) <= $b1}]
    }
    if {$hit} {
      dict set reached [group_of parent $index] 1
    }
  }

  set access [dict create]
  foreach index $off_rule {
    if {[dict exists $reached [group_of parent $index]]} {
      dict set access $index 1
    }
  }
  return $access
}

# ----------------------------------------------------------------------------
# One trunk net
# ----------------------------------------------------------------------------
# Lengths by layer, width and place (trunk, pad or an off-rule class), the
# off-rule length and class of each piece, and the faults. Trunk wires are
# added to the spacing index and the stacks' pads on the trunk layers kept
# for the spacing search.
proc walk_net {net double compare routed} {
  set name [$net getName]
  set pins [pin_shapes $net]
  set shapes [wire_shapes [$net getWire] 1]

  set on_rule [dict create]
  set index 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment"} {
      lassign $shape kind layer width
      if {$layer in $::trunk_layers && $width >= [dict get $double $layer]} {
        dict set on_rule $index 1
      }
    }
    incr index
  }
  lassign [pin_stacks $shapes $pins $on_rule] stack stack_points pads

  set off_rule {}
  set index 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment" && ![dict exists $on_rule $index] && ![dict exists $pads $index]} {
      lappend off_rule $index
    }
    incr index
  }
  set via_points [dict create]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      dict set via_points "[lindex $shape 4] [lindex $shape 5]" 1
    }
  }
  set access [pin_access_segments $shapes $off_rule $via_points $stack_points $pins]
  set chain [driven_by_delay_buffer $net]

  set lengths [dict create]
  set pieces {}
  set faults {}
  set index 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment"} {
      lassign $shape kind layer width x0 y0 x1 y1 box
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[dict exists $on_rule $index]} {
        set place trunk
        index_trunk $name $layer $box
      } elseif {[dict exists $pads $index]} {
        set place pad
      } else {
        if {$layer in $::trunk_layers} {
          set place minimum_width
        } elseif {$chain} {
          set place delay_chain
        } elseif {$compare && (![dict exists $routed $name]
                                  || ![dict exists [dict get $routed $name] [segment_key $layer $width $x0 $y0 $x1 $y1]])} {
          set place eco
        } elseif {[dict exists $access $index]} {
          set place pin_access
        } else {
          set place detour
        }
        lappend pieces [list $place $length [dict exists $access $index]]
        lappend faults [format "%s: %.2f um on %s at %.2f um wide from (%.2f, %.2f) to (%.2f, %.2f), %s" $name \
            [um $length] $layer [um $width] [um $x0] [um $y0] [um $x1] [um $y1] $place]
      }
      dict incr lengths [list $layer $width $place] $length
    }
    incr index
  }

  set index 0
  foreach shape $shapes {
    switch [lindex $shape 0] {
      via {
        lassign $shape kind via bottom top x y metal
        if {[dict exists $stack $index]} {
          foreach pad $metal {
            lassign $pad layer box
            if {$layer in $::trunk_layers} {
              dict lappend ::trunk_pads $name $layer $box
            }
          }
        } elseif {!($bottom in $::trunk_layers && $top in $::trunk_layers)} {
          set on_wire 0
          foreach off $off_rule {
            set segment [lindex $shapes $off]
            if {[on_line $segment $x $y]} {
              set on_wire 1
              break
            }
          }
          if {!$on_wire} {
            lappend faults [format "%s: via %s (%s to %s) off the pin stacks at (%.2f, %.2f)" $name $via \
                $bottom $top [um $x] [um $y]]
          }
        }
      }
      patch {
        lassign $shape kind layer x y box
        set covered 0
        foreach other $shapes {
          if {[lindex $other 0] ne "via" || [lindex $other 4] != $x || [lindex $other 5] != $y} continue
          foreach pad [lindex $other 6] {
            if {[lindex $pad 0] eq $layer && [inside $box $x $y]} {
              set covered 1
            }
          }
        }
        if {!$covered} {
          lappend faults [format "%s: patch on %s away from vias at (%.2f, %.2f)" $name $layer [um $x] [um $y]]
        }
      }
      virtual {
        lappend faults "$name: virtual wire"
      }
    }
    incr index
  }
  return [list $lengths $pieces $faults]
}

# ----------------------------------------------------------------------------
# Spacing index
# ----------------------------------------------------------------------------
proc index_trunk {net layer box} {
  set id [llength $::trunk_boxes]
  lappend ::trunk_boxes [list $net $layer $box]
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      dict lappend ::buckets "$layer,$i,$j" $id
    }
  }
}

# Measures one shape of another owner against the trunk wires near it and
# keeps the closest approach of each pair below the trunk spacing. Where
# the approach lies on the metal of a via of the trunk net's pin stacks,
# the default spacing applies and it is not judged.
proc measure {owner layer box} {
  if {$layer ni $::trunk_layers} return
  set space [dict get $::spacing $layer]
  lassign $box x0 y0 x1 y1
  set seen {}
  for {set i [expr {($x0 - $space) / $::bucket}]} {$i <= ($x1 + $space) / $::bucket} {incr i} {
    for {set j [expr {($y0 - $space) / $::bucket}]} {$j <= ($y1 + $space) / $::bucket} {incr j} {
      if {![dict exists $::buckets "$layer,$i,$j"]} continue
      foreach id [dict get $::buckets "$layer,$i,$j"] {
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        lassign [lindex $::trunk_boxes $id] net - trunk
        if {$net eq $owner} continue
        lassign $trunk a0 b0 a1 b1
        set distance [expr {hypot(max(0, $a0 - $x1, $x0 - $a1), max(0, $b0 - $y1, $y0 - $b1))}]
        if {$distance >= $space} continue
        set x [expr {(max($a0, $x0 - $space) + min($a1, $x1 + $space)) / 2}]
        set y [expr {(max($b0, $y0 - $space) + min($b1, $y1 + $space)) / 2}]
        set on_stack 0
        if {[dict exists $::trunk_pads $net]} {
          foreach {pad_layer pad} [dict get $::trunk_pads $net] {
            if {$pad_layer eq $layer && [inside $pad $x $y]} {
              set on_stack 1
              break
            }
          }
        }
        if {$on_stack} continue
        set key [lsort [list $net $owner]]
        if {![dict exists $::close $key] || $distance < [lindex [dict get $::close $key] 0]} {
          dict set ::close $key [list $distance $net $owner $layer $x $y]
        }
      }
    }
  }
}

# Every other shape on the trunk layers: wires and vias of all nets,
# supply wires and vias, top-level pins, and pins and obstructions of
# macros. Router patches are not measured. Where record is set, the
# off-rule keys of every clock net's segments are kept for the ECO
# comparison.
proc measure_neighbours {block double record} {
  foreach net [$block getNets] {
    set owner [$net getName]
    if {[$net getWire] ne "NULL"} {
      set keep [expr {$record ne "" && [$net getSigType] eq "CLOCK"}]
      set keys [dict create]
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "segment"} {
          lassign $shape kind layer width x0 y0 x1 y1 box
          measure $owner $layer $box
          if {$keep && !($layer in $::trunk_layers && $width >= [dict get $double $layer])} {
            dict set keys [segment_key $layer $width $x0 $y0 $x1 $y1] 1
          }
        } elseif {[lindex $shape 0] eq "via"} {
          foreach pad [lindex $shape 6] {
            measure $owner {*}$pad
          }
        }
      }
      if {$keep} {
        dict set ::route_stage_keys($record) $owner $keys
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            measure $owner [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          measure $owner [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          measure $owner [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set shapes {}
    foreach box [$master getObstructions] {
      lappend shapes "[$inst getName] obstruction" $box
    }
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      set owner "[$inst getName]/[$mterm getName]"
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes $owner $box
        }
      }
    }
    foreach {owner box} $shapes {
      if {[$box getTechLayer] eq "NULL"} continue
      measure $owner [[$box getTechLayer] getName] [placed $inst $box]
    }
  }
}

# ----------------------------------------------------------------------------
# Route-stage wires for the ECO comparison
# ----------------------------------------------------------------------------
# Off-rule segment keys of each clock net of a routed database, read once
# per path. A database already checked in this run left them behind.
proc route_stage_keys {path block_name} {
  set path [file normalize $path]
  if {[info exists ::route_stage_keys($path)]} {
    return $::route_stage_keys($path)
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $block_name} {
    error "$path holds [$block getName], not $block_name"
  }
  set tech [$db getTech]
  set keys [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set net_keys [dict create]
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] ne "segment"} continue
      lassign $shape kind layer width x0 y0 x1 y1
      if {!($layer in $::trunk_layers && $width >= 2 * [[$tech findLayer $layer] getWidth])} {
        dict set net_keys [segment_key $layer $width $x0 $y0 $x1 $y1] 1
      }
    }
    dict set keys [$net getName] $net_keys
  }
  odb::dbDatabase_destroy $db
  set ::route_stage_keys($path) $keys
  return $keys
}

# ----------------------------------------------------------------------------
# One database
# ----------------------------------------------------------------------------
proc check_database {path} {
  note "database $path"
  if {![file isfile $path]} {
    database_fault "$path is missing"
    return
  }
  set first_fault [llength $::failures]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    database_fault "$path holds no block"
    return
  }
  set block [[$db getChip] getBlock]
  set block_name [$block getName]
  set tech [$db getTech]
  set ::units [$tech getDbUnitsPerMicron]
  set ::bucket [expr {round($::bucket_um * $::units)}]
  set ::trunk_boxes {}
  set ::buckets [dict create]
  set ::close [dict create]
  set ::spacing [dict create]
  set ::trunk_pads [dict create]
  set started [clock seconds]

  # Double width and spacing of each trunk layer
  set double [dict create]
  foreach name $::trunk_layers {
    set layer [$tech findLayer $name]
    dict set double $name [expr {2 * [$layer getWidth]}]
    dict set ::spacing $name [expr {2 * [$layer getSpacing]}]
    note [format "  %-8s trunk width at least %.2f um, spacing at least %.2f um" $name \
        [um [dict get $double $name]] [um [dict get $::spacing $name]]]
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    database_fault "$block_name: the database has no routing"
    return
  }
  set trunks [trunk_nets $block]
  if {![llength $trunks]} {
    database_fault "$block_name: no clock trunk net found"
    return
  }

  # Route-stage database of this level
  set record ""
  set compare 0
  set routed_keys {}
  if {[dict exists $::routed_databases $block_name]} {
    set reference [file normalize [dict get $::routed_databases $block_name]]
    if {$reference eq [file normalize $path]} {
      set record $reference
      note "  ECO comparison: this is the route-stage database of $block_name"
    } else {
      set routed_keys [route_stage_keys $reference $block_name]
      set compare 1
      note "  ECO comparison: against $reference"
    }
  } else {
    note "  ECO comparison: no route-stage database given for $block_name, class eco not judged"
  }

  # Layers, widths and rule of each trunk net
  set totals [dict create]
  set classes [dict create]
  set at_pins [dict create]
  set bad_nets {}
  foreach net $trunks {
    set faults {}
    set rule [$net getNonDefaultRule]
    set rule_name none
    if {$rule eq "NULL"} {
      lappend faults "[$net getName]: no non-default rule"
    } else {
      set rule_name [$rule getName]
      foreach name $::trunk_layers {
        set layer_rule [$rule getLayerRule [$tech findLayer $name]]
        if {$layer_rule eq "NULL"} {
          lappend faults "[$net getName]: rule $rule_name has no $name entry"
        } elseif {[$layer_rule getWidth] < [dict get $double $name]
                  || [$layer_rule getSpacing] < [dict get $::spacing $name]} {
          lappend faults [format "%s: rule %s on %s is %.2f um wide at %.2f um spacing" [$net getName] \
              $rule_name $name [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]]]
        }
      }
    }

    set lengths {}
    if {[$net getWire] eq "NULL"} {
      lappend faults "[$net getName]: not routed"
    } else {
      lassign [walk_net $net $double $compare $routed_keys] lengths pieces wire_faults
      lappend faults {*}$wire_faults
      foreach piece $pieces {
        lassign $piece class length joined
        dict incr classes $class $length
        if {$joined} {
          dict incr at_pins $class $length
        }
        dict set net_classes($class) [$net getName] 1
      }
    }

    set parts {}
    foreach key [lsort [dict keys $lengths]] {
      lassign $key name width place
      set length [dict get $lengths $key]
      dict incr totals $key $length
      set label [format "%s/%.2f %.2f" $name [um $width] [um $length]]
      if {$place ne "trunk"} {
        append label " $place"
      }
      lappend parts $label
    }
    note [format "  net %-40s rule %-12s %s" [$net getName] $rule_name [join $parts {, }]]
    foreach reason $faults {
      fault $reason
    }
    if {[llength $faults]} {
      lappend bad_nets [$net getName]
    }
  }

  # Spacing to every other shape on the trunk layers
  measure_neighbours $block $double $record
  set listed 0
  foreach key [lsort [dict keys $::close]] {
    lassign [dict get $::close $key] distance net owner layer x y
    fault [format "%s: %.3f um from %s on %s at (%.2f, %.2f)" $net [um $distance] $owner $layer [um $x] [um $y]]
    incr listed
  }

  note [format "  %s: %d trunk nets, %d with layer, width or rule faults, %d pairs closer than the trunk spacing, %d s" \
      $block_name [llength $trunks] [llength $bad_nets] $listed [expr {[clock seconds] - $started}]]
  set all 0
  set kept 0
  set left_out 0
  foreach key [lsort [dict keys $totals]] {
    lassign $key name width place
    set length [dict get $totals $key]
    note [format "  total %-10s %5.2f um wide  %-13s %12.2f um" $name [um $width] $place [um $length]]
    incr all $length
    if {$place eq "trunk"} {
      incr kept $length
    } elseif {$place eq "pad"} {
      incr left_out $length
    }
  }
  set off [expr {$all - $kept - $left_out}]
  set off_nets {}
  foreach {class description} $::classes {
    if {[info exists net_classes($class)]} {
      lappend off_nets {*}[dict keys $net_classes($class)]
    }
  }
  set off_nets [lsort -unique $off_nets]
  note [format "  trunk length %.2f um: %.2f um on the rule, %.2f um of landing pads, %.2f um off the rule on %d nets" \
      [um $all] [um $kept] [um $left_out] [um $off] [llength $off_nets]]
  note [format "  %-14s %12s %12s %6s  %s" class "length um" "at pins um" nets description]
  foreach {class description} $::classes {
    set length [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    set joined [expr {[dict exists $at_pins $class] ? [dict get $at_pins $class] : 0}]
    set count [expr {[info exists net_classes($class)] ? [dict size $net_classes($class)] : 0}]
    note [format "  %-14s %12.2f %12.2f %6d  %s" $class [um $length] [um $joined] $count $description]
  }

  if {$off > 0} {
    headline [format "%s: %.2f of %.2f um of trunk off the rule on %d nets" $path [um $off] [um $all] [llength $off_nets]]
  } elseif {[llength $::failures] > $first_fault} {
    headline "$path: [expr {[llength $::failures] - $first_fault}] faults"
  }
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Every database
# ----------------------------------------------------------------------------
set routed_databases [dict create]
if {[info exists ::env(TRUNK_ROUTED)]} {
  foreach pair $::env(TRUNK_ROUTED) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> block_name path]} {
      database_fault "TRUNK_ROUTED entry '$pair' is not BLOCK=DATABASE"
    } elseif {![file isfile $path]} {
      database_fault "$path is missing"
    } else {
      dict set routed_databases $block_name $path
    }
  }
}

if {![info exists ::env(TRUNK_DBS)] || [string trim $::env(TRUNK_DBS)] eq ""} {
  fault "TRUNK_DBS is not set"
} else {
  foreach path $::env(TRUNK_DBS) {
    if {[catch {check_database $path} message]} {
      database_fault "$path: $message"
    }
  }
}
finish
