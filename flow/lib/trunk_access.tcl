# ============================================================================
# trunk_access.tcl : straight via stacks at clock trunk pins
# ============================================================================
# The detailed router has no lowest layer per net, so it reaches a trunk
# buffer's Metal1 pin through Metal2 and Metal3 to whatever Metal4 track
# its track assignment chose, often a few microns away. Each such jog is
# replaced after routing by a via stack on the pin and a double-width
# Metal4 and Metal5 path, and the nets in the way are routed again around
# the trunk wires. Where no straight path fits, a path is searched on the
# Metal4 and Metal5 tracks. Trunk wires stay FIXED meanwhile, so that the
# router keeps them, and fenced by obstructions, because the router reads
# them at the default width. The router must read the edited database
# afresh (flow/lib/trunk_route.tcl).

# ----------------------------------------------------------------------------
# Wires as item lists
# ----------------------------------------------------------------------------
# A wire as a list of
#   seg LAYER RULE X0 Y0 EXT0 X1 Y1 EXT1   (RULE a layer rule or NULL, EXT -1
#                                           for the default extension)
#   via VIA X Y
#   rect LAYER X Y DX0 DY0 DX1 DY1        (router patch)
# The decoder's getRect cannot be called from Tcl, so patch offsets are
# read from the raw opcodes (a patch is opcode 14 and three operands).
proc access_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} continue
    set offsets [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      lappend offsets [$wire getData [expr {$i + $k}]]
    }
    lappend patches $offsets
    incr i 3
  }
  return $patches
}

proc access_items {wire} {
  set items {}
  set patches [access_patches $wire]
  set patch 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set point {}
  set extension -1
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break

    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set rule NULL
      set point {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y next_extension
      } else {
        lassign [$decoder getPoint] x y
        set next_extension -1
      }
      if {[llength $point] == 2 && [list $x $y] ne $point} {
        lassign $point x0 y0
        lappend items [list seg $layer $rule $x0 $y0 $extension $x $y $next_extension]
      }
      set point [list $x $y]
      set extension $next_extension
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      lappend items [list via $via $x $y]
      set layer [$decoder getLayer]
      if {$rule ne "NULL"} {
        set rule [[$rule getNonDefaultRule] getLayerRule $layer]
      }
      set extension -1
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      lappend items [list rect $layer $x $y {*}[lindex $patches $patch]]
      incr patch
    } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
      error "[[$wire getNet] getName]: virtual wire"
    }
  }
  return $items
}

# Collinear wire on one layer and rule as one segment where pieces overlap.
# The extraction's wire ordering splits a net where one segment lies along
# another (a path that the pass laid over part of a trunk wire).
proc access_merged {items} {
  set others {}
  set runs [dict create]
  foreach item $items {
    if {[lindex $item 0] ne "seg"} {
      lappend others $item
      continue
    }
    lassign $item kind layer rule x0 y0 extension0 x1 y1 extension1
    if {$y0 == $y1} {
      set key [list $layer $rule h $y0]
      if {$x0 <= $x1} { set run [list $x0 $x1 $extension0 $extension1] } else { set run [list $x1 $x0 $extension1 $extension0] }
    } elseif {$x0 == $x1} {
      set key [list $layer $rule v $x0]
      if {$y0 <= $y1} { set run [list $y0 $y1 $extension0 $extension1] } else { set run [list $y1 $y0 $extension1 $extension0] }
    } else {
      lappend others $item
      continue
    }
    dict lappend runs $key $run
  }
  set merged $others
  dict for {key list} $runs {
    lassign $key layer rule axis at
    set current {}
    foreach run [lsort -integer -index 0 [lsort -integer -index 1 $list]] {
      lassign $run low high extension_low extension_high
      if {[llength $current] && $low < [lindex $current 1]} {
        if {$high > [lindex $current 1]} {
          lset current 1 $high
          lset current 3 $extension_high
        } elseif {$high == [lindex $current 1]} {
          lset current 3 [expr {max([lindex $current 3], $extension_high)}]
        }
        if {$low == [lindex $current 0]} {
          lset current 2 [expr {max([lindex $current 2], $extension_low)}]
        }
        continue
      }
      if {[llength $current]} {
        lappend merged [access_run_item $layer $rule $axis $at $current]
      }
      set current $run
    }
    lappend merged [access_run_item $layer $rule $axis $at $current]
  }
  return $merged
}

proc access_run_item {layer rule axis at run} {
  lassign $run low high extension_low extension_high
  if {$axis eq "h"} {
    return [list seg $layer $rule $low $at $extension_low $high $at $extension_high]
  }
  return [list seg $layer $rule $at $low $extension_low $at $high $extension_high]
}

# Every item becomes a path of its own. Identical items are written once.
proc access_write {net items type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach item [lsort -unique [access_merged $items]] {
    switch [lindex $item 0] {
      seg {
        lassign $item kind layer rule x0 y0 extension0 x1 y1 extension1
        if {$rule ne "NULL"} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
        if {$extension0 >= 0} { $encoder addPoint $x0 $y0 $extension0 } else { $encoder addPoint $x0 $y0 }
        if {$extension1 >= 0} { $encoder addPoint $x1 $y1 $extension1 } else { $encoder addPoint $x1 $y1 }
      }
      via {
        lassign $item kind via x y
        $encoder newPath [$via getBottomLayer] $type
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      rect {
        lassign $item kind layer x y dx0 dy0 dx1 dy1
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        $encoder addRect $dx0 $dy0 $dx1 $dy1
      }
    }
  }
  $encoder end
}

# Metal of an item as {LAYER BOX} pairs
proc access_shapes {item} {
  set shapes {}
  switch [lindex $item 0] {
    seg {
      lassign $item kind layer rule x0 y0 extension0 x1 y1 extension1
      set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
      set half [expr {$width / 2}]
      if {$extension0 < 0} { set extension0 $half }
      if {$extension1 < 0} { set extension1 $half }
      if {$x0 > $x1 || $y0 > $y1} {
        lassign [list $x1 $y1 $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
      }
      if {$y0 == $y1} {
        set box [list [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y0 + $half}]]
      } else {
        set box [list [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x0 + $half}] [expr {$y1 + $extension1}]]
      }
      lappend shapes [list [$layer getName] $box]
    }
    via {
      lassign $item kind via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes [list [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
      }
    }
    rect {
      lassign $item kind layer x y dx0 dy0 dx1 dy1
      lappend shapes [list [$layer getName] [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc access_placed {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set a0 [$box xMin]
  set b0 [$box yMin]
  set a1 [$box xMax]
  set b1 [$box yMax]
  switch [$inst getOrient] {
    R0      { set local [list $a0 $b0 $a1 $b1] }
    MX      { set local [list $a0 [expr {$height - $b1}] $a1 [expr {$height - $b0}]] }
    MY      { set local [list [expr {$width - $a1}] $b0 [expr {$width - $a0}] $b1] }
    R180    { set local [list [expr {$width - $a1}] [expr {$height - $b1}] [expr {$width - $a0}] [expr {$height - $b0}]] }
    default { error "[$inst getName] in [$inst getOrient]" }
  }
  lassign $local a0 b0 a1 b1
  lassign [$inst getLocation] x y
  return [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
}

# Pin shapes of a net as {TERMINAL LAYER BOX}
proc access_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend pins [list $iterm [[$box getTechLayer] getName] [access_placed $inst $box]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list $bterm [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $pins
}

proc access_inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc access_on_seg {item x y} {
  lassign $item kind layer rule x0 y0 extension0 x1 y1
  return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
proc access_root {parent_name node} {
  upvar 1 $parent_name parent
  while {[dict get $parent $node] ne $node} {
    set node [dict get $parent $node]
  }
  return $node
}

proc access_join {parent_name a b} {
  upvar 1 $parent_name parent
  set ra [access_root parent $a]
  set rb [access_root parent $b]
  if {$ra ne $rb} {
    dict set parent $ra $rb
  }
}

# Items and terminals of the net in connected parts, each a list of
# {terminal ITERM} and {item INDEX}. Segments are found by layer in 5 um
# columns and rows, and patches join nothing.
proc access_parts {items pins} {
  set parent [dict create]
  set segments [dict create]
  set bucket 5000
  set index 0
  foreach item $items {
    dict set parent $index $index
    if {[lindex $item 0] eq "seg"} {
      lassign $item kind layer rule x0 y0 extension0 x1 y1
      set name [$layer getName]
      for {set i [expr {min($x0, $x1) / $bucket}]} {$i <= max($x0, $x1) / $bucket} {incr i} {
        for {set j [expr {min($y0, $y1) / $bucket}]} {$j <= max($y0, $y1) / $bucket} {incr j} {
          dict lappend segments "$name,$i,$j" $index
        }
      }
    }
    incr index
  }

  # Items and terminals touching a point on a layer
  set touch {apply {{segments items bucket layer x y} {
    set found {}
    set key "$layer,[expr {$x / $bucket}],[expr {$y / $bucket}]"
    if {[dict exists $segments $key]} {
      foreach index [dict get $segments $key] {
        if {[access_on_seg [lindex $items $index] $x $y]} {
          lappend found $index
        }
      }
    }
    return $found
  }}}

  set vias [dict create]
  set index 0
  foreach item $items {
    switch [lindex $item 0] {
      seg {
        lassign $item kind layer rule x0 y0 extension0 x1 y1
        foreach point [list [list $x0 $y0] [list $x1 $y1]] {
          foreach other [{*}$touch $segments $items $bucket [$layer getName] {*}$point] {
            access_join parent $index $other
          }
        }
      }
      via {
        lassign $item kind via x y
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          foreach other [{*}$touch $segments $items $bucket [$layer getName] $x $y] {
            access_join parent $index $other
          }
          set key "[$layer getName] $x $y"
          if {[dict exists $vias $key]} {
            access_join parent $index [dict get $vias $key]
          }
          dict set vias $key $index
        }
      }
    }
    incr index
  }

  set terminals [dict create]
  foreach pin $pins {
    lassign $pin terminal layer box
    set node "pin $terminal"
    if {![dict exists $terminals $node]} {
      dict set parent $node $node
      dict set terminals $node 1
    }
    set index 0
    foreach item $items {
      switch [lindex $item 0] {
        seg {
          lassign $item kind segment_layer rule x0 y0 extension0 x1 y1
          if {[$segment_layer getName] eq $layer
              && ([access_inside $box $x0 $y0] || [access_inside $box $x1 $y1])} {
            access_join parent $node $index
          }
        }
        via {
          lassign $item kind via x y
          if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
              && [access_inside $box $x $y]} {
            access_join parent $node $index
          }
        }
      }
      incr index
    }
  }
  set parts [dict create]
  foreach node [dict keys $parent] {
    set root [access_root parent $node]
    if {[string match "pin *" $node]} {
      dict lappend parts $root [list terminal [lindex $node 1]]
    } else {
      dict lappend parts $root [list item $node]
    }
  }
  return [dict values $parts]
}

proc access_connected {items pins} {
  set count 0
  foreach part [access_parts $items $pins] {
    if {[lsearch -index 0 $part terminal] >= 0} {
      incr count
    }
  }
  return [expr {$count <= 1}]
}

# ----------------------------------------------------------------------------
# Neighbours
# ----------------------------------------------------------------------------
# Every shape from Metal2 to Metal5 in 5 um buckets, as {OWNER BOX KIND}.
# Wires of nets without a non-default rule are of kind wire and may be
# cleared for routing again. Supply wires, trunk wires, macro pins and
# obstructions are of kind fixed.
proc access_add {owner layer box kind {reach 0}} {
  if {$layer ni {Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}} return
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::access_bucket}]} {$i <= $x1 / $::access_bucket} {incr i} {
    for {set j [expr {$y0 / $::access_bucket}]} {$j <= $y1 / $::access_bucket} {incr j} {
      dict lappend ::access_index "$layer,$i,$j" [list $owner $box $kind $reach]
    }
  }
}

proc access_index {block} {
  set ::access_bucket 5000
  set ::access_index [dict create]
  foreach net [$block getNets] {
    set owner [$net getName]
    if {[$net getWire] ne "NULL"} {
      set kind [expr {[$net getNonDefaultRule] eq "NULL" ? "wire" : "fixed"}]
      foreach item [access_items [$net getWire]] {
        set reach [expr {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL" ? [[lindex $item 2] getSpacing] : 0}]
        foreach shape [access_shapes $item] {
          access_add $owner {*}$shape $kind $reach
        }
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
            access_add $owner [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] fixed
          }
        } else {
          access_add $owner [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] fixed
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          access_add $owner [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] fixed
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq "NULL"} continue
      access_add "[$inst getName] obstruction" [[$box getTechLayer] getName] [access_placed $inst $box] fixed
    }
    foreach iterm [$inst getITerms] {
      set owner "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} continue
          access_add $owner [[$box getTechLayer] getName] [access_placed $inst $box] fixed
        }
      }
    }
  }
}

# 1 when no fixed shape of another owner lies within space of the box.
# Wires of other nets within space are noted in ::access_victims. The
# net's own metal must touch the box or keep the space, and its own cuts
# must coincide with a planned cut or keep the space, except the shapes in
# ::access_ignore, which are about to go.
proc access_clear {self layer box space {strict 1}} {
  lassign $box x0 y0 x1 y1
  set a0 [expr {$x0 - $space}]
  set b0 [expr {$y0 - $space}]
  set a1 [expr {$x1 + $space}]
  set b1 [expr {$y1 + $space}]
  for {set i [expr {$a0 / $::access_bucket}]} {$i <= $a1 / $::access_bucket} {incr i} {
    for {set j [expr {$b0 / $::access_bucket}]} {$j <= $b1 / $::access_bucket} {incr j} {
      if {![dict exists $::access_index "$layer,$i,$j"]} continue
      foreach entry [dict get $::access_index "$layer,$i,$j"] {
        lassign $entry owner other kind reach
        lassign $other c0 d0 c1 d1
        set dx [expr {max(0, $c0 - $x1, $x0 - $c1)}]
        set dy [expr {max(0, $d0 - $y1, $y0 - $d1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance >= max($space, $reach)} continue
        if {$owner eq $self} {
          if {$distance >= $space} continue
          if {!$strict || [dict exists $::access_ignore "$layer $other"]} continue
          if {[string match Via* $layer]} {
            if {$other ne $box} {
              return 0
            }
          } elseif {$distance > 0} {
            if {![info exists ::access_near]} {
              return 0
            }
            lappend ::access_near [list $layer $box $other]
          }
          continue
        }
        if {$kind ne "wire"} {
          if {$strict} {
            return 0
          }
          continue
        }
        dict set ::access_victims $owner 1
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Straight access for one pin
# ----------------------------------------------------------------------------
# Patches that bring the Metal2, Metal3 and Metal4 metal of a via stack to
# the minimum area, along each layer's direction, tried on either side.
# They are 0.57 um long like the router's own, which with the via pads
# just reach the 0.144 um2 minimum.
proc access_patch_choices {layer x y} {
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list [list rect $layer $x $y -100 -570 100 0] [list rect $layer $x $y -100 0 100 570]]
  }
  return [list [list rect $layer $x $y -570 -100 0 100] [list rect $layer $x $y 0 -100 570 100]]
}

# A planned piece is clear at the trunk spacing on a trunk wire and at
# the via spacing elsewhere.
proc access_fits {self item} {
  set space $::access_via_space
  if {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL"} {
    set space [[lindex $item 2] getSpacing]
  }
  foreach shape [access_shapes $item] {
    lassign $shape layer box
    if {![access_clear $self $layer $box [expr {[string match Via* $layer] ? $::access_cut_space : $space}]]} {
      return 0
    }
  }
  return 1
}

# Gap between two boxes, or their common span along an axis
proc access_gap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other c0 d0 c1 d1
  set a0 [expr {min($x1, $c1)}]
  set a1 [expr {max($x0, $c0)}]
  set b0 [expr {min($y1, $d1)}]
  set b1 [expr {max($y0, $d0)}]
  return [list [expr {min($a0, $a1)}] [expr {min($b0, $b1)}] [expr {max($a0, $a1)}] [expr {max($b0, $b1)}]]
}

# 1 when a shape of the plan fills the gap between each planned shape and
# the net's own metal that lies closer than the layer's spacing. A stack
# one track beside its own trunk wire is joined to it by the Metal4 step.
proc access_near_filled {plan} {
  foreach near $::access_near {
    lassign $near layer box other
    set gap [access_gap $box $other]
    set filled 0
    foreach item $plan {
      foreach shape [access_shapes $item] {
        lassign $shape fill_layer fill
        if {$fill_layer eq $layer && [access_inside $fill {*}[lrange $gap 0 1]]
            && [access_inside $fill {*}[lrange $gap 2 3]]} {
          set filled 1
          break
        }
      }
      if {$filled} break
    }
    if {!$filled} {
      return 0
    }
  }
  return 1
}

# 1 when any two of the plan's own metal shapes on a layer touch, keep
# the layer's spacing or have the gap between them filled by a third. The
# router reads a trunk wire at the default width, so it cannot see a stack
# pad one track beside the net's own wire.
proc access_apart {plan} {
  set shapes {}
  foreach item $plan {
    foreach shape [access_shapes $item] {
      if {[lindex $shape 0] in {Metal2 Metal3 Metal4 Metal5}} {
        lappend shapes $shape
      }
    }
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer box
    lassign $box x0 y0 x1 y1
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other_layer other
      if {$other_layer ne $layer} continue
      lassign $other c0 d0 c1 d1
      set distance [expr {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1))}]
      if {$distance == 0 || $distance >= $space} continue

      set gap [access_gap $box $other]
      set filled 0
      foreach shape $shapes {
        lassign $shape fill_layer fill
        if {$fill_layer eq $layer && [access_inside $fill {*}[lrange $gap 0 1]]
            && [access_inside $fill {*}[lrange $gap 2 3]]} {
          set filled 1
          break
        }
      }
      if {!$filled} {
        return 0
      }
    }
  }
  return 1
}

# Items from the via on pin point A to B, which is either a point on the
# net's Metal4 metal (landing) or a second pin's via (pin). The first path
# whose pieces fit is taken: Metal5 along A's row and Metal4 down B's
# column, Metal4 up A's column and Metal5 along B's row, or a short Metal4
# step across.
proc access_plan {self a b type} {
  lassign $a xa ya
  lassign $b xb yb
  set metal4 $::access_layer(Metal4)
  set metal5 $::access_layer(Metal5)
  set rule4 $::access_rule(Metal4)
  set rule5 $::access_rule(Metal5)
  set end4 [expr {[$rule4 getWidth] / 2}]
  set end5 [expr {[$rule5 getWidth] / 2}]
  set stacks [list $a]
  if {$type eq "pin"} {
    lappend stacks $b
  }

  set shapes {}
  if {$xa == $xb} {
    lappend shapes [list [list seg $metal4 $rule4 $xa $ya $end4 $xb $yb $end4]]
  } else {
    set row [list [list via $::access_via(Via4) $xa $ya] [list seg $metal5 $rule5 $xa $ya $end5 $xb $ya $end5] \
        [list via $::access_via(Via4) $xb $ya]]
    if {$ya != $yb} {
      lappend row [list seg $metal4 $rule4 $xb $ya $end4 $xb $yb $end4]
    }
    lappend shapes $row
    if {$ya != $yb} {
      lappend shapes [list [list seg $metal4 $rule4 $xa $ya $end4 $xa $yb $end4] [list via $::access_via(Via4) $xa $yb] \
          [list seg $metal5 $rule5 $xa $yb $end5 $xb $yb $end5] [list via $::access_via(Via4) $xb $yb]]
    }

    # A short Metal4 step across, where B's column lies within three tracks
    if {abs($xb - $xa) <= 3 * [$metal4 getPitch]} {
      set step [list [list seg $metal4 $rule4 $xa $ya $end4 $xb $ya $end4]]
      if {$ya != $yb} {
        lappend step [list seg $metal4 $rule4 $xb $ya $end4 $xb $yb $end4]
      }
      lappend shapes $step
    }
  }

  foreach path $shapes {
    set ::access_victims [dict create]
    set ::access_near {}
    set plan $path
    foreach stack $stacks {
      lappend plan [list via $::access_via(Via2) {*}$stack] [list via $::access_via(Via3) {*}$stack]
    }
    set fits 1
    foreach item $plan {
      if {![access_fits $self $item]} {
        set fits 0
        break
      }
    }
    if {!$fits} continue

    # Minimum-area patches at each stack, on Metal4 only where no Metal4
    # wire of the plan starts there
    foreach stack $stacks {
      lassign $stack x y
      set layers [list Metal2 Metal3]
      set on_metal4 0
      foreach item $path {
        if {[lindex $item 0] eq "seg" && [lindex $item 1] eq $metal4 && [access_on_seg $item $x $y]} {
          set on_metal4 1
        }
      }
      if {!$on_metal4} {
        lappend layers Metal4
      }
      foreach name $layers {
        set placed 0
        foreach patch [access_patch_choices [[ord::get_db_tech] findLayer $name] $x $y] {
          set near $::access_near
          set ::access_near {}
          set fits_here [expr {[access_fits $self $patch] && [access_near_filled [concat $plan [list $patch]]]}]
          set ::access_near $near
          if {$fits_here} {
            lappend plan $patch
            set placed 1
            break
          }
        }
        if {!$placed} {
          set fits 0
        }
      }
    }
    if {$fits && [access_near_filled $plan] && [access_apart $plan]} {
      unset ::access_near
      return $plan
    }
  }
  unset -nocomplain ::access_near
  return {}
}

# ----------------------------------------------------------------------------
# Grid search on Metal4 and Metal5
# ----------------------------------------------------------------------------
# A group that keeps its jog after the straight plans goes whole. Each part
# of the net that it leaves apart is joined again by the cheapest path on
# the Metal4 and Metal5 tracks around the group, from a via stack on a bare
# pin or from the part's own trunk wire.
proc access_tracks {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set found {}
  if {$axis eq "x"} {
    set count [$grid getNumGridPatternsX]
  } else {
    set count [$grid getNumGridPatternsY]
  }
  for {set k 0} {$k < $count} {incr k} {
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX $k] origin lines step
    } else {
      lassign [$grid getGridPatternY $k] origin lines step
    }
    set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    set last [expr {min($lines - 1, ($high - $origin) / $step)}]
    for {set n $first} {$n <= $last} {incr n} {
      lappend found [expr {$origin + $n * $step}]
    }
  }
  return $found
}

# Victims of one planned piece, or -1 where a fixed shape of another owner
# is in the way. The net's own metal is judged on the whole plan.
proc access_piece {self item} {
  set space $::access_via_space
  if {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL"} {
    set space [[lindex $item 2] getSpacing]
  }
  set victims {}
  foreach shape [access_shapes $item] {
    lassign $shape layer box
    set gap [expr {[string match Via* $layer] ? $::access_cut_space : $space}]
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $gap) / $::access_bucket}]} {$i <= ($x1 + $gap) / $::access_bucket} {incr i} {
      for {set j [expr {($y0 - $gap) / $::access_bucket}]} {$j <= ($y1 + $gap) / $::access_bucket} {incr j} {
        if {![dict exists $::access_index "$layer,$i,$j"]} continue
        foreach entry [dict get $::access_index "$layer,$i,$j"] {
          lassign $entry owner other kind reach
          if {$owner eq $self || $owner eq $::access_exempt} continue
          lassign $other c0 d0 c1 d1
          set distance [expr {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1))}]
          if {$distance >= max($gap, $reach)} continue
          if {$kind ne "wire"} {
            if {$::access_noting} {
              dict set ::access_blockers $owner 1
            }
            return -1
          }
          lappend victims $owner
        }
      }
    }
  }
  return [lsort -unique $victims]
}

# First Via1 of the router's own and the two single-cut orientations whose
# Metal1 pad at X Y lies within BOX, or nothing
proc access_via1_within {box x y own} {
  lassign $box x0 y0 x1 y1
  set tech [ord::get_db_tech]
  foreach via [list $own [$tech findVia Via1_YX] [$tech findVia Via1_XY]] {
    foreach shape [access_shapes [list via $via $x $y]] {
      lassign $shape shape_layer pad
      if {$shape_layer ne "Metal1"} continue
      lassign $pad a0 b0 a1 b1
      if {$a0 >= $x0 && $b0 >= $y0 && $a1 <= $x1 && $b1 <= $y1} {
        return $via
      }
    }
  }
  return ""
}

# Via stacks from a pin shape up to Metal4, as {X Y ITEMS VICTIMS MOVE}:
# at POINT, the router's own via, where it lies on the shape, and on
# Metal2 and Metal3 pins at the track crossings on the shape nearest to it,
# MOVE away. VIA1 is the router's own cut at the point.
proc access_stack_choices {self pin point via1 {routed 0}} {
  lassign $pin terminal layer box
  switch $layer {
    Metal1  { set vias [list $via1 $::access_via(Via2) $::access_via(Via3)] }
    Metal2  { set vias [list $::access_via(Via2) $::access_via(Via3)] }
    Metal3  { set vias [list $::access_via(Via3)] }
    default { return {} }
  }
  lassign $point px py
  lassign $box x0 y0 x1 y1

  # On Metal1 the Via1 pad must lie within the pin shape, since a pad over
  # a pin's edge leaves a Metal1 notch (M1.b) against the cell's own metal.
  # The cut turns to whichever orientation fits the shape.
  set pad_x 0
  set pad_y 0
  if {$layer eq "Metal1"} {
    set pad_x 105
    set pad_y 105
  }
  set xs [access_tracks $::access_layer(Metal4) x [expr {$x0 + $pad_x}] [expr {$x1 - $pad_x}]]
  set ys [access_tracks $::access_layer(Metal5) y [expr {$y0 + $pad_y}] [expr {$y1 - $pad_y}]]
  if {$y1 - $y0 >= 2 * $pad_y} {
    lappend ys [expr {(($y0 + $y1) / 10) * 5}]
  }

  set ranked {}
  if {[access_inside $box $px $py]} {
    lappend ranked [list 0 $px $py]
  }
  foreach x $xs {
    foreach y [lsort -unique -integer $ys] {
      if {$x == $px && $y == $py} continue
      lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] $x $y]
    }
  }

  # A partition's pin lies inside its obstructions, so the stack stands
  # outside the edge and a stub on the pin's layer reaches in to the pin.
  # The stub is off the rule by the specification's definition.
  set stubs [dict create]
  set exempt ""
  if {$layer in {Metal2 Metal3} && [string match *ITerm* $terminal] && [[[$terminal getInst] getMaster] isBlock]} {
    set outline [[$terminal getInst] getBBox]
    set exempt "[[$terminal getInst] getName] obstruction"
    set ranked {}
    set mid_x [expr {(($x0 + $x1) / 10) * 5}]
    set mid_y [expr {(($y0 + $y1) / 10) * 5}]
    if {$x0 <= [$outline xMin]} {
      set edge [$outline xMin]
      foreach x [access_tracks $::access_layer(Metal4) x [expr {$edge - 3000}] [expr {$edge - 620}]] {
        lappend ranked [list [expr {$edge - $x}] $x $mid_y]
        dict set stubs "$x $mid_y" [list $x $mid_y $mid_x $mid_y]
      }
    } elseif {$x1 >= [$outline xMax]} {
      set edge [$outline xMax]
      foreach x [access_tracks $::access_layer(Metal4) x [expr {$edge + 620}] [expr {$edge + 3000}]] {
        lappend ranked [list [expr {$x - $edge}] $x $mid_y]
        dict set stubs "$x $mid_y" [list $x $mid_y $mid_x $mid_y]
      }
    } elseif {$y0 <= [$outline yMin]} {
      set edge [$outline yMin]
      foreach y [access_tracks $::access_layer(Metal5) y [expr {$edge - 3000}] [expr {$edge - 620}]] {
        lappend ranked [list [expr {$edge - $y}] $mid_x $y]
        dict set stubs "$mid_x $y" [list $mid_x $y $mid_x $mid_y]
      }
    } elseif {$y1 >= [$outline yMax]} {
      set edge [$outline yMax]
      foreach y [access_tracks $::access_layer(Metal5) y [expr {$edge + 620}] [expr {$edge + 3000}]] {
        lappend ranked [list [expr {$y - $edge}] $mid_x $y]
        dict set stubs "$mid_x $y" [list $mid_x $y $mid_x $mid_y]
      }
    }
  }

  set patch_layers [lrange {Metal2 Metal3} [expr {$layer eq "Metal1" ? 0 : 1}] end]
  if {$layer eq "Metal3"} {
    set patch_layers {}
  }
  set choices {}
  set ::access_noting 1
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 6] {
    lassign $candidate distance x y
    set items {}
    set victims {}
    set fits 1
    if {$layer eq "Metal1"} {
      if {$routed && $x == $px && $y == $py} {
        set cut $via1
      } else {
        set cut [access_via1_within $box $x $y $via1]
      }
      if {$cut eq ""} continue
      set vias [lreplace $vias 0 0 $cut]
    }
    foreach via $vias {
      set item [list via $via $x $y]
      set found [access_piece $self $item]
      if {$found eq "-1"} {
        set fits 0
        break
      }
      lappend items $item
      lappend victims {*}$found
    }
    if {$fits && [dict exists $stubs "$x $y"]} {
      set item [list seg [[ord::get_db_tech] findLayer $layer] NULL {*}[lrange [dict get $stubs "$x $y"] 0 1] -1 \
          {*}[lrange [dict get $stubs "$x $y"] 2 3] -1]
      set ::access_exempt $exempt
      set found [access_piece $self $item]
      set ::access_exempt ""
      if {$found eq "-1"} {
        set fits 0
      } else {
        lappend items $item
        lappend victims {*}$found
      }
    }
    foreach name $patch_layers {
      if {!$fits} break
      set fits 0
      foreach patch [access_patch_choices [[ord::get_db_tech] findLayer $name] $x $y] {
        set found [access_piece $self $patch]
        if {$found ne "-1"} {
          lappend items $patch
          lappend victims {*}$found
          set fits 1
          break
        }
      }
    }
    if {$fits} {
      lappend choices [list $x $y $items [lsort -unique $victims] $distance]
    }
  }
  set ::access_noting 0
  return $choices
}

# Item of one grid step, from node A to node B, each {LAYER I J}
proc access_step_item {cols rows a b} {
  lassign $a layer i j
  lassign $b other_layer k l
  if {$layer != $other_layer} {
    return [list via $::access_via(Via4) [lindex $cols $i] [lindex $rows $j]]
  }
  set metal $::access_layer(Metal$layer)
  set rule $::access_rule(Metal$layer)
  set end [expr {[$rule getWidth] / 2}]
  return [list seg $metal $rule [lindex $cols $i] [lindex $rows $j] $end [lindex $cols $k] [lindex $rows $l] $end]
}

# Victims of a step and 1 where it passes the net's own metal closer than
# the spacing without touching it, or -1
proc access_step {self cols rows a b} {
  set key "$a $b"
  if {[dict exists $::access_steps $key]} {
    return [dict get $::access_steps $key]
  }
  set item [access_step_item $cols $rows $a $b]
  set victims [access_piece $self $item]
  set near 0
  if {$victims ne "-1"} {
    foreach shape [access_shapes $item] {
      lassign $shape layer box
      lassign $box x0 y0 x1 y1
      set space [expr {[string match Via* $layer] ? $::access_cut_space : $::access_own_space}]
      if {![dict exists $::access_own $layer]} continue
      foreach other [dict get $::access_own $layer] {
        lassign $other c0 d0 c1 d1
        set distance [expr {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1))}]
        if {$distance > 0 && $distance < $space} {
          set near 1
        }
      }
    }
    set victims [list $victims $near]
  }
  dict set ::access_steps $key $victims
  return $victims
}

# Cheapest path from any source node to any target node, as a node list,
# searched towards the targets' bounding box. The queue is kept in 0.2 um
# steps of cost, because a sorted list of exact costs grows too long to
# insert into on a long net.
# A bare stack must be left and reached along Metal4, whose wire then
# gives its pad the minimum area. Steps that clear a signal wire cost more.
proc access_search {self cols rows sources targets} {
  set ::access_steps [dict create]
  set cost [dict create]
  set from [dict create]
  set queue [dict create]
  set keys {}

  # Distance to the targets' bounding box, the search's lower bound
  set target_xs {}
  set target_ys {}
  dict for {node kind} $targets {
    lappend target_xs [lindex $cols [lindex $node 1]]
    lappend target_ys [lindex $rows [lindex $node 2]]
  }
  set target_xs [lsort -integer $target_xs]
  set target_ys [lsort -integer $target_ys]
  set bound [list [lindex $target_xs 0] [lindex $target_ys 0] [lindex $target_xs end] [lindex $target_ys end]]
  set estimate {apply {{bound x y} {
    lassign $bound x0 y0 x1 y1
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
  }}}

  dict for {node kind} $sources {
    set start [expr {[dict exists $::access_start_cost $node] ? [dict get $::access_start_cost $node] : 0}]
    dict set cost $node $start
    dict set from $node {}
    set start [expr {($start + [{*}$estimate $bound [lindex $cols [lindex $node 1]] [lindex $rows [lindex $node 2]]]) / 200}]
    if {![dict exists $queue $start]} {
      lappend keys $start
    }
    dict lappend queue $start $node
  }
  set keys [lsort -integer $keys]
  # The search gives up after 300,000 nodes or a minute. The longest join
  # of run 14, a 250 um feed to a partition clock pin at the top, took 27 s.
  set expanded 0
  set deadline [expr {[clock milliseconds] + 60000}]
  set column_count [llength $cols]
  set row_count [llength $rows]
  while {[llength $keys]} {
    set key [lindex $keys 0]
    set waiting [dict get $queue $key]
    set node [lindex $waiting 0]
    if {[llength $waiting] > 1} {
      dict set queue $key [lrange $waiting 1 end]
    } else {
      dict unset queue $key
      set keys [lrange $keys 1 end]
    }
    lassign $node layer i j
    if {([dict get $cost $node] + [{*}$estimate $bound [lindex $cols $i] [lindex $rows $j]]) / 200 < $key} continue
    if {[dict exists $targets $node]} {
      set path [list $node]
      while {[dict get $from $node] ne ""} {
        set node [dict get $from $node]
        set path [linsert $path 0 $node]
      }
      return $path
    }
    if {[incr expanded] > 300000 || [clock milliseconds] > $deadline} break

    if {$layer == 4} {
      set steps [list [list 4 $i [expr {$j - 1}]] [list 4 $i [expr {$j + 1}]] [list 5 $i $j]]
    } else {
      set steps [list [list 5 [expr {$i - 1}] $j] [list 5 [expr {$i + 1}] $j] [list 4 $i $j]]
    }
    set bare [expr {[dict get $from $node] eq "" && [dict exists $sources $node] && [dict get $sources $node] eq "stack"}]
    foreach next $steps {
      lassign $next next_layer k l
      if {$k < 0 || $l < 0 || $k >= $column_count || $l >= $row_count} continue
      if {$next_layer != $layer} {
        if {$bare || ([dict exists $targets $next] && [dict get $targets $next] eq "stack")} continue
        if {![dict exists $::access_free_rows $j]} continue
        set length $::access_via_cost
      } else {
        if {$layer == 5 && ![dict exists $::access_free_rows $j]} continue
        set length [expr {abs([lindex $cols $k] - [lindex $cols $i]) + abs([lindex $rows $l] - [lindex $rows $j])}]
      }
      set step [access_step $self $cols $rows $node $next]
      if {$step eq "-1"} continue
      lassign $step victims near
      if {[llength $victims]} {
        incr length 3000
      }
      if {$near} {
        if {$::access_apart_only} continue
        incr length 2500
      }
      set total [expr {[dict get $cost $node] + $length}]
      if {![dict exists $cost $next] || $total < [dict get $cost $next]} {
        dict set cost $next $total
        dict set from $next $node
        set rank [expr {($total + [{*}$estimate $bound [lindex $cols $k] [lindex $rows $l]]) / 200}]
        if {![dict exists $queue $rank]} {
          set position [lsearch -sorted -integer -bisect $keys $rank]
          set keys [linsert $keys [expr {$position + 1}] $rank]
        }
        dict lappend queue $rank $next
      }
    }
  }
  return {}
}

# Items of a node path: a segment for each straight run, a via at each
# change of layer
proc access_path_items {cols rows path} {
  set items {}
  set start [lindex $path 0]
  set count [llength $path]
  for {set k 1} {$k <= $count} {incr k} {
    set previous [lindex $path [expr {$k - 1}]]
    set node [expr {$k < $count ? [lindex $path $k] : ""}]
    if {$node ne "" && [lindex $node 0] == [lindex $start 0]} continue
    if {$previous ne $start} {
      lappend items [access_step_item $cols $rows $start $previous]
    }
    if {$node ne ""} {
      lappend items [access_step_item $cols $rows $previous $node]
      set start $node
    }
  }
  return $items
}

# Grid nodes on the trunk wires of some items
proc access_wire_nodes {items column_index row_index} {
  set nodes {}
  foreach item $items {
    lassign $item kind layer rule x0 y0 extension0 x1 y1
    if {$kind ne "seg" || $rule eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
    if {[$layer getName] eq "Metal4"} {
      if {![dict exists $column_index $x0]} continue
      set i [dict get $column_index $x0]
      dict for {y j} $row_index {
        if {$y >= min($y0, $y1) && $y <= max($y0, $y1)} {
          lappend nodes [list 4 $i $j]
        }
      }
    } else {
      if {![dict exists $row_index $y0]} continue
      set j [dict get $row_index $y0]
      dict for {x i} $column_index {
        if {$x >= min($x0, $x1) && $x <= max($x0, $x1)} {
          lappend nodes [list 5 $i $j]
        }
      }
    }
  }
  return $nodes
}

# 1 when every planned shape keeps the layer's spacing to the net's own
# metal, touches it, or has the gap filled by a third shape, and every
# planned cut coincides with an own cut or keeps the cut spacing
proc access_own_clear {plan kept} {
  set others {}
  foreach item [concat $kept $plan] {
    foreach shape [access_shapes $item] {
      lappend others $shape
    }
  }
  foreach item $plan {
    foreach shape [access_shapes $item] {
      lassign $shape layer box
      lassign $box x0 y0 x1 y1
      set cut [string match Via* $layer]
      foreach other $others {
        lassign $other other_layer other_box
        if {$other_layer ne $layer || $other_box eq $box} continue
        lassign $other_box c0 d0 c1 d1
        set distance [expr {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1))}]
        if {$cut} {
          if {$distance < $::access_cut_space} {
            return 0
          }
          continue
        }
        if {$distance == 0 || $distance >= $::access_own_space} continue
        set gap [access_gap $box $other_box]
        set filled 0
        foreach fill $others {
          if {[lindex $fill 0] eq $layer && [access_inside [lindex $fill 1] {*}[lrange $gap 0 1]]
              && [access_inside [lindex $fill 1] {*}[lrange $gap 2 3]]} {
            set filled 1
            break
          }
        }
        if {!$filled} {
          return 0
        }
      }
    }
  }
  return 1
}

# Takes a shape out of the index, or only its latest entry with LAST
proc access_drop {owner layer box {last 0}} {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::access_bucket}]} {$i <= $x1 / $::access_bucket} {incr i} {
    for {set j [expr {$y0 / $::access_bucket}]} {$j <= $y1 / $::access_bucket} {incr j} {
      set key "$layer,$i,$j"
      if {![dict exists $::access_index $key]} continue
      set entries [dict get $::access_index $key]
      set kept {}
      for {set k [expr {[llength $entries] - 1}]} {$k >= 0} {incr k -1} {
        set entry [lindex $entries $k]
        if {[lindex $entry 0] eq $owner && [lindex $entry 1] eq $box} {
          if {$last == 1} {
            set last 2
            continue
          } elseif {!$last} {
            continue
          }
        }
        lappend kept $entry
      }
      dict set ::access_index $key [lreverse $kept]
    }
  }
}

# Where the only thing in the way of a stack at POINT is one other trunk
# net's Metal4 or Metal5 wire, that wire is cut around the point and its
# two ends joined again on the grid around the stack. The router often
# runs a trunk across a buffer pin of another trunk net. Returns 1 when
# the wire has moved.
proc access_displace {self point via1} {
  lassign $point x y
  set stack {}
  foreach via [list $via1 $::access_via(Via2) $::access_via(Via3)] {
    lappend stack [list via $via $x $y]
  }
  set blockers {}
  foreach item $stack {
    foreach shape [access_shapes $item] {
      lassign $shape layer box
      set gap [expr {[string match Via* $layer] ? $::access_cut_space : $::access_via_space}]
      lassign $box x0 y0 x1 y1
      for {set i [expr {($x0 - 500) / $::access_bucket}]} {$i <= ($x1 + 500) / $::access_bucket} {incr i} {
        for {set j [expr {($y0 - 500) / $::access_bucket}]} {$j <= ($y1 + 500) / $::access_bucket} {incr j} {
          if {![dict exists $::access_index "$layer,$i,$j"]} continue
          foreach entry [dict get $::access_index "$layer,$i,$j"] {
            lassign $entry owner other kind reach
            if {$owner eq $self || $kind eq "wire"} continue
            lassign $other c0 d0 c1 d1
            set distance [expr {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1))}]
            if {$distance >= max($gap, $reach)} continue
            if {!$reach || $layer ni {Metal4 Metal5}} {
              return 0
            }
            lappend blockers [list $owner $layer $other]
          }
        }
      }
    }
  }
  set blockers [lsort -unique $blockers]
  if {[llength $blockers] != 1} {
    return 0
  }
  lassign [lindex $blockers 0] owner layer box
  set net [[ord::get_db_block] findNet $owner]
  if {$net eq "NULL"} {
    return 0
  }

  # Cut the wire 2.5 um either side of the point, on the tracks across it
  set items [access_items [$net getWire]]
  set found -1
  set index 0
  foreach item $items {
    if {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL"
        && [lindex [lindex [access_shapes $item] 0] 1] eq $box} {
      set found $index
      break
    }
    incr index
  }
  if {$found < 0} {
    return 0
  }
  lassign [lindex $items $found] kind metal rule x0 y0 extension0 x1 y1 extension1
  set vertical [expr {$x0 == $x1}]
  if {$vertical} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set marks [access_tracks $::access_layer(Metal5) y [expr {$y - 2500}] [expr {$y + 2500}]]
  } else {
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set marks [access_tracks $::access_layer(Metal4) x [expr {$x - 2500}] [expr {$x + 2500}]]
  }
  set cut0 [expr {max($low, [lindex $marks 0])}]
  set cut1 [expr {min($high, [lindex $marks end])}]
  set end [expr {[$rule getWidth] / 2}]
  set pieces {}
  foreach {a b} [list $low $cut0 $cut0 $cut1 $cut1 $high] {
    if {$b <= $a} {
      lappend pieces {}
      continue
    }
    if {$vertical} {
      lappend pieces [list seg $metal $rule $x0 $a $end $x0 $b $end]
    } else {
      lappend pieces [list seg $metal $rule $a $y0 $end $b $y0 $end]
    }
  }
  if {[lindex $pieces 1] eq ""} {
    return 0
  }
  set trial [lreplace $items $found $found]
  foreach piece $pieces {
    if {$piece ne ""} {
      lappend trial $piece
    }
  }
  set middle [lsearch -exact $trial [lindex $pieces 1]]

  # The stack is held for this net while the other is joined around it
  set held {}
  foreach item [lrange $stack 1 end] {
    foreach shape [access_shapes $item] {
      access_add $self {*}$shape fixed
      lappend held $shape
    }
  }
  set ::access_displacing 1
  set apart $::access_apart_only
  set outcome [access_maze_group $net $trial [list $middle] [access_pins $net]]
  set ::access_displacing 0
  set ::access_apart_only $apart
  foreach shape $held {
    access_drop $self {*}$shape 1
  }
  if {[lindex $outcome 0] ne "ok"} {
    return 0
  }

  lassign $outcome status result victims
  access_drop $owner $layer $box
  set before [dict create]
  foreach item $items {
    dict set before $item 1
  }
  foreach item $result {
    if {[dict exists $before $item]} continue
    set reach [expr {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL" ? [[lindex $item 2] getSpacing] : 0}]
    foreach shape [access_shapes $item] {
      access_add $owner {*}$shape fixed $reach
    }
  }
  foreach victim $victims {
    dict set ::access_cleared $victim 1
  }
  access_write $net $result ROUTED
  incr ::access_displaced
  return 1
}

# A Via4 goes where no wire passes its point on Metal4 (and no Via3 shares
# it) or on Metal5, with the router's patches at its point, since its pad
# alone is below the minimum area (M4.d). A wire cut around a pin leaves
# such vias behind.
proc access_orphans {items} {
  set orphans [dict create]
  foreach item $items {
    if {[lindex $item 0] ne "via" || [[[lindex $item 1] getBottomLayer] getName] ne "Metal4"} continue
    lassign $item kind via x y
    set on4 0
    set on5 0
    foreach other $items {
      lassign $other other_kind layer
      if {$other_kind eq "seg" && [access_on_seg $other $x $y]} {
        if {[$layer getName] eq "Metal4"} {
          set on4 1
        } elseif {[$layer getName] eq "Metal5"} {
          set on5 1
        }
      } elseif {$other_kind eq "via" && [[$layer getBottomLayer] getName] eq "Metal3"
                && [lindex $other 2] == $x && [lindex $other 3] == $y} {
        set on4 1
      }
    }
    if {!$on4 || !$on5} {
      dict set orphans "$x $y" 1
    }
  }
  set kept {}
  foreach item $items {
    set kind [lindex $item 0]
    if {$kind eq "via" && [[[lindex $item 1] getBottomLayer] getName] eq "Metal4"
        && [dict exists $orphans [lrange $item 2 3]]} continue
    if {$kind eq "rect" && [[lindex $item 1] getName] in {Metal4 Metal5}
        && [dict exists $orphans [lrange $item 2 3]]} continue
    lappend kept $item
  }
  return $kept
}

# Why no stack fits on a pin, from what stood in the way of the stacks tried
proc access_blocked_reason {} {
  set block [ord::get_db_block]
  set kinds {}
  foreach owner [dict keys $::access_blockers] {
    set net [$block findNet $owner]
    if {[string match "* obstruction" $owner]} {
      lappend kinds "partition obstruction"
    } elseif {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      lappend kinds "supply strap or via"
    } elseif {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend kinds "another trunk net"
    } else {
      lappend kinds "other pin or fixed wire"
    }
  }
  if {![llength $kinds]} {
    return "no stack fits on the pin: no Via1 point within the pin"
  }
  return "no stack fits on the pin: [join [lsort -unique $kinds] {, }]"
}

# The group goes whole and the parts of the net left apart are joined
# again. Returns {ok ITEMS VICTIMS STACKS} or {failed REASON}. With APART
# the paths keep off the net's own metal instead of paying for passing it.
proc access_maze_group {net items members pins {apart 0}} {
  set ::access_apart_only $apart
  set ::access_blockers [dict create]
  set self [$net getName]
  set kept {}
  set window {}
  set index 0
  set default_via1 [[ord::get_db_tech] findVia Via1_XY]
  foreach item $items {
    if {$index ni $members} {
      lappend kept $item
    } else {
      foreach shape [access_shapes $item] {
        lappend window [lindex $shape 1]
      }
    }
    incr index
  }
  set kept [access_orphans [access_prune $kept]]

  # Parts with a terminal, the one with most trunk wire first
  set parts {}
  foreach part [access_parts $kept $pins] {
    set terminals {}
    set wires {}
    set length 0
    foreach entry $part {
      lassign $entry kind id
      if {$kind eq "terminal"} {
        lappend terminals $id
        continue
      }
      set item [lindex $kept $id]
      lassign $item kind layer rule x0 y0 extension0 x1 y1
      if {$kind eq "seg" && $rule ne "NULL" && [$layer getName] in {Metal4 Metal5}} {
        lappend wires $item
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
    if {[llength $terminals]} {
      lappend parts [list $length $terminals $wires]
    }
  }
  if {[llength $parts] <= 1} {
    return [list ok $kept {} 0]
  }
  set parts [lsort -integer -decreasing -index 0 $parts]

  # Stacks for the pins of parts without trunk wire, near the jog's own via
  set stacks [dict create]
  foreach part $parts {
    lassign $part length terminals wires
    if {$length} continue
    foreach terminal $terminals {
      # The router's own via on the pin's layer gives the point. A via of
      # another layer over the pin says nothing of the pin's metal there.
      set point {}
      set via1 $default_via1
      set routed 0
      foreach pin $pins {
        if {[lindex $pin 0] ne $terminal} continue
        foreach item $items {
          if {[lindex $item 0] ne "via" || [[[lindex $item 1] getBottomLayer] getName] ne [lindex $pin 1]} continue
          if {[access_inside [lindex $pin 2] [lindex $item 2] [lindex $item 3]]} {
            set point [lrange $item 2 3]
            if {[lindex $pin 1] eq "Metal1"} {
              set via1 [lindex $item 1]
              set routed 1
            }
          }
        }
      }
      foreach pin $pins {
        if {[lindex $pin 0] ne $terminal} continue
        lassign [lindex $pin 2] x0 y0 x1 y1
        if {$point eq ""} {
          set reference [list [expr {(($x0 + $x1) / 10) * 5}] [expr {(($y0 + $y1) / 10) * 5}]]
        } else {
          set reference $point
        }
        foreach choice [access_stack_choices $self $pin $reference $via1 $routed] {
          dict lappend stacks $terminal $choice
        }
        lappend window [lindex $pin 2]
      }
      if {![dict exists $stacks $terminal] && $point ne "" && !$::access_displacing
          && [access_displace $self $point $via1]} {
        foreach pin $pins {
          if {[lindex $pin 0] eq $terminal && [access_inside [lindex $pin 2] {*}$point]} {
            foreach choice [access_stack_choices $self $pin $point $via1 $routed] {
              dict lappend stacks $terminal $choice
            }
          }
        }
      }
    }
  }
  if {![llength $window]} {
    return {failed "no grid path fits"}
  }

  # Grid of Metal4 columns and Metal5 rows around the group
  set margin 5000
  lassign [lindex $window 0] wx0 wy0 wx1 wy1
  foreach box $window {
    lassign $box x0 y0 x1 y1
    set wx0 [expr {min($wx0, $x0)}]
    set wy0 [expr {min($wy0, $y0)}]
    set wx1 [expr {max($wx1, $x1)}]
    set wy1 [expr {max($wy1, $y1)}]
  }
  set wx0 [expr {$wx0 - $margin}]
  set wy0 [expr {$wy0 - $margin}]
  set wx1 [expr {$wx1 + $margin}]
  set wy1 [expr {$wy1 + $margin}]
  set cols [access_tracks $::access_layer(Metal4) x $wx0 $wx1]
  set rows [access_tracks $::access_layer(Metal5) y $wy0 $wy1]
  set free_rows $rows
  foreach part $parts {
    foreach item [lindex $part 2] {
      lassign $item kind layer rule x0 y0 extension0 x1 y1
      if {[$layer getName] eq "Metal4" && $x0 >= $wx0 && $x0 <= $wx1} {
        lappend cols $x0
      } elseif {[$layer getName] eq "Metal5" && $y0 >= $wy0 && $y0 <= $wy1} {
        lappend rows $y0
        lappend free_rows $y0
      }
    }
  }
  dict for {terminal choices} $stacks {
    foreach choice $choices {
      lappend cols [lindex $choice 0]
      lappend rows [lindex $choice 1]
    }
  }
  set cols [lsort -unique -integer $cols]
  set rows [lsort -unique -integer $rows]
  set column_index [dict create]
  set row_index [dict create]
  set i 0
  foreach x $cols {
    dict set column_index $x $i
    incr i
  }
  set j 0
  set ::access_free_rows [dict create]
  foreach y $rows {
    dict set row_index $y $j
    if {$y in $free_rows} {
      dict set ::access_free_rows $j 1
    }
    incr j
  }

  # Own metal that stays, for the cost of passing it
  set ::access_own [dict create]
  foreach item $kept {
    foreach shape [access_shapes $item] {
      lassign $shape layer box
      if {$layer in {Metal4 Via4 Metal5}} {
        dict lappend ::access_own $layer $box
      }
    }
  }

  # Nodes of each part: its trunk wire, or the stacks of its bare pins
  set part_nodes {}
  set stack_at [dict create]
  set ::access_start_cost [dict create]
  foreach part $parts {
    lassign $part length terminals wires
    set nodes [dict create]
    foreach node [access_wire_nodes $wires $column_index $row_index] {
      dict set nodes $node wire
    }
    if {!$length} {
      foreach terminal $terminals {
        if {![dict exists $stacks $terminal]} continue
        foreach choice [dict get $stacks $terminal] {
          lassign $choice x y
          set node [list 4 [dict get $column_index $x] [dict get $row_index $y]]
          dict set nodes $node stack
          dict set stack_at $node $choice
          if {[lindex $choice 4]} {
            dict set ::access_start_cost $node [expr {2000 + [lindex $choice 4]}]
          }
        }
      }
    }
    lappend part_nodes $nodes
  }

  # Join each part to the first, which grows with every path
  set joined [lindex $part_nodes 0]
  set plan {}
  set victims {}
  set made 0
  if {![dict size $joined]} {
    return [list failed [access_blocked_reason]]
  }
  foreach nodes [lrange $part_nodes 1 end] {
    if {![dict size $nodes]} {
      return [list failed [access_blocked_reason]]
    }
    set path [access_search $self $cols $rows $nodes $joined]
    if {![llength $path]} {
      return {failed "no grid path fits"}
    }
    foreach end [list [lindex $path 0] [lindex $path end]] {
      if {[dict exists $stack_at $end]} {
        lassign [dict get $stack_at $end] x y stack_items stack_victims
        lappend plan {*}$stack_items
        lappend victims {*}$stack_victims
        dict unset stack_at $end
        incr made
      }
    }
    for {set k 1} {$k < [llength $path]} {incr k} {
      lappend victims {*}[lindex [access_step $self $cols $rows [lindex $path [expr {$k - 1}]] [lindex $path $k]] 0]
    }
    set path_items [access_path_items $cols $rows $path]
    lappend plan {*}$path_items
    foreach item $path_items {
      foreach shape [access_shapes $item] {
        lassign $shape layer box
        if {$layer in {Metal4 Via4 Metal5}} {
          dict lappend ::access_own $layer $box
        }
      }
    }
    set ::access_steps [dict create]

    # A bare first part keeps only the stack that the path took
    dict for {node kind} $joined {
      if {$kind eq "stack" && [dict exists $stack_at $node]} {
        dict unset joined $node
      }
    }
    foreach node $path {
      dict set joined $node wire
    }
    dict for {node kind} $nodes {
      if {$kind eq "wire"} {
        dict set joined $node wire
      }
    }
  }

  if {![access_own_clear $plan $kept]} {
    return {failed "own metal too close on the grid path"}
  }
  set trial [concat $kept $plan]
  if {![access_connected $trial $pins]} {
    return {failed "open after the grid path"}
  }
  return [list ok $trial [lsort -unique $victims] $made]
}

# ----------------------------------------------------------------------------
# One net
# ----------------------------------------------------------------------------
# Metal2 and Metal3 wire of a trunk net, with the vias below Metal4 that
# join it, falls into groups. A group is replaced when all of its pins get
# a straight path and the net stays connected without it.
proc access_groups {items} {
  set nodes {}
  set index 0
  foreach item $items {
    set kind [lindex $item 0]
    if {($kind eq "seg" && [[lindex $item 1] getName] in {Metal2 Metal3})
        || ($kind eq "via" && [[[lindex $item 1] getBottomLayer] getName] in {Metal1 Metal2 Metal3})} {
      lappend nodes $index
    }
    incr index
  }
  set parent [dict create]
  foreach node $nodes {
    dict set parent $node $node
  }
  foreach i $nodes {
    set a [lindex $items $i]
    foreach j $nodes {
      if {$j <= $i} continue
      set b [lindex $items $j]
      set joined 0
      if {[lindex $a 0] eq "seg" && [lindex $b 0] eq "seg"} {
        if {[lindex $a 1] eq [lindex $b 1]} {
          set joined [expr {[access_on_seg $a [lindex $b 3] [lindex $b 4]] || [access_on_seg $a [lindex $b 6] [lindex $b 7]]
                            || [access_on_seg $b [lindex $a 3] [lindex $a 4]] || [access_on_seg $b [lindex $a 6] [lindex $a 7]]}]
        }
      } elseif {[lindex $a 0] eq "via" && [lindex $b 0] eq "via"} {
        set joined [expr {[lindex $a 2] == [lindex $b 2] && [lindex $a 3] == [lindex $b 3]}]
      } else {
        if {[lindex $a 0] eq "via"} {
          lassign [list $a $b] via segment
        } else {
          lassign [list $b $a] via segment
        }
        set cut [lindex $via 1]
        if {[lindex $segment 1] in [list [$cut getBottomLayer] [$cut getTopLayer]]} {
          set joined [access_on_seg $segment [lindex $via 2] [lindex $via 3]]
        }
      }
      if {$joined} {
        access_join parent $i $j
      }
    }
  }
  set groups [dict create]
  foreach node $nodes {
    dict lappend groups [access_root parent $node] $node
  }
  return [dict values $groups]
}

# Router patches stay only where a via with metal on their layer remains.
# A patch left on a wire where its via went counts against the trunk rule.
# Vias whose upper or lower metal meets nothing else of the net: no segment
# through the via's point on that layer, no other via with metal on that
# layer at the point and no pin shape of that layer around it. A pin that a
# new stack reaches elsewhere keeps its old vias, since the pass keeps the
# vias on pins, and its old stack ends in a bare Metal4 pad, below the
# layer's minimum area (run 36: clknet_root_u_phase_estimator_cell_5759 at
# the top, Min_Area on Metal4 in sign-off's routing and DRC checks). Such
# vias go, one at a time from the first found, with the router patches
# that they leave alone. Returns the pruned items and the number of vias
# removed.
proc access_dangling {items pins} {
  set items [lsort -unique $items]
  set removed 0
  while {1} {
    set segs [dict create]
    set points [dict create]
    foreach item $items {
      switch [lindex $item 0] {
        seg {
          dict lappend segs [[lindex $item 1] getName] $item
        }
        via {
          lassign $item kind via x y
          foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
            dict incr points "[$layer getName] $x $y"
          }
        }
      }
    }
    set drop -1
    set index 0
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        foreach layer [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] {
          if {[dict get $points "$layer $x $y"] > 1} continue
          set meets 0
          if {[dict exists $segs $layer]} {
            foreach seg [dict get $segs $layer] {
              if {[access_on_seg $seg $x $y]} {
                set meets 1
                break
              }
            }
          }
          if {!$meets} {
            foreach pin $pins {
              if {[lindex $pin 1] eq $layer && [access_inside [lindex $pin 2] $x $y]} {
                set meets 1
                break
              }
            }
          }
          if {!$meets} {
            set drop $index
            break
          }
        }
        if {$drop >= 0} break
      }
      incr index
    }
    if {$drop < 0} break
    set items [lreplace $items $drop $drop]
    incr removed
  }
  if {$removed} {
    set items [access_prune $items]
  }
  return [list $items $removed]
}

proc access_prune {items} {
  set metal [dict create]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      dict set metal "[[$via getBottomLayer] getName] $x $y" 1
      dict set metal "[[$via getTopLayer] getName] $x $y" 1
    }
  }
  set kept {}
  foreach item $items {
    if {[lindex $item 0] eq "rect"} {
      lassign $item kind layer x y
      if {![dict exists $metal "[$layer getName] $x $y"]} continue
    }
    lappend kept $item
  }
  return $kept
}

proc access_repair_net {net} {
  set self [$net getName]
  set items [access_items [$net getWire]]
  set pins [access_pins $net]
  if {![access_connected $items $pins]} {
    dict incr ::access_left "nets left whole, read as open"
    return {0 0}
  }

  set straightened 0
  set left 0
  set removed {}
  set added {}
  foreach members [access_groups $items] {
    set length 0
    set stacks {}
    set landings {}
    foreach member $members {
      set item [lindex $items $member]
      if {[lindex $item 0] eq "seg"} {
        lassign $item kind layer rule x0 y0 extension0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        continue
      }
      lassign $item kind via x y
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "Metal1"} {
        foreach pin $pins {
          if {[lindex $pin 1] eq "Metal1" && [access_inside [lindex $pin 2] $x $y]} {
            lappend stacks [list $x $y]
            break
          }
        }
      } elseif {$bottom eq "Metal3"} {
        lappend landings [list $x $y]
      }
    }

    # Landing pads inside a via's own metal are left alone
    if {$length <= 300} continue
    set stacks [lsort -unique $stacks]
    set landings [lsort -unique $landings]
    if {![llength $stacks] || (![llength $landings] && [llength $stacks] < 2)} continue

    # Each pin to the nearest landing, or every pin to the first pin
    set ::access_ignore [dict create]
    set points [dict create]
    foreach member $members {
      set item [lindex $items $member]
      if {[lindex $item 0] eq "via"} {
        if {[[[lindex $item 1] getBottomLayer] getName] eq "Metal1"} continue
        dict set points "[lindex $item 2] [lindex $item 3]" 1
      }
      foreach shape [access_shapes $item] {
        dict set ::access_ignore [join $shape] 1
      }
    }
    foreach item $items {
      if {[lindex $item 0] eq "rect" && [dict exists $points "[lindex $item 2] [lindex $item 3]"]} {
        dict set ::access_ignore [join [lindex [access_shapes $item] 0]] 1
      }
    }
    set plan {}
    set victims [dict create]
    set planned 1
    foreach stack $stacks {
      lassign $stack xa ya
      if {[llength $landings]} {
        set ranked {}
        foreach landing $landings {
          lassign $landing xb yb
          lappend ranked [list [expr {abs($xb - $xa) + abs($yb - $ya)}] $landing]
        }
        set path {}
        foreach candidate [lsort -integer -index 0 $ranked] {
          set path [access_plan $self $stack [lindex $candidate 1] landing]
          if {[llength $path]} break
        }
      } elseif {$stack eq [lindex $stacks 0]} {
        continue
      } else {
        set path [access_plan $self $stack [lindex $stacks 0] pin]
      }
      if {![llength $path]} {
        set planned 0
        break
      }
      lappend plan {*}$path
      set victims [dict merge $victims $::access_victims]
      foreach item $path {
        foreach shape [access_shapes $item] {
          access_add $self {*}$shape fixed
        }
      }
    }
    if {!$planned} continue

    # The group goes, except the vias on the pins
    set going $removed
    foreach member $members {
      set item [lindex $items $member]
      if {[lindex $item 0] ne "via" || [[[lindex $item 1] getBottomLayer] getName] ne "Metal1"} {
        lappend going $member
      }
    }
    set trial [concat $added $plan]
    set index 0
    foreach item $items {
      if {$index ni $going} {
        lappend trial $item
      }
      incr index
    }
    set trial [access_prune $trial]
    if {![access_connected $trial $pins]} continue
    set removed $going
    lappend added {*}$plan
    set result $trial
    incr straightened [llength $stacks]
    foreach victim [dict keys $victims] {
      dict set ::access_cleared $victim 1
    }
  }
  set current [expr {[llength $added] ? $result : $items}]

  # Groups left to the grid search, each tried once, again after every
  # change since the groups are numbered anew. A stub that the search laid
  # to a partition pin, or a group that it has joined once, is not taken up
  # again.
  set failed [dict create]
  set joined [dict create]
  set planned [dict create]
  set changed [llength $added]
  set progress 1
  while {$progress} {
    set progress 0
    foreach members [access_groups $current] {
      set length 0
      set group {}
      foreach member $members {
        set item [lindex $current $member]
        lappend group $item
        if {[lindex $item 0] eq "seg" && ![dict exists $planned $item]} {
          lassign $item kind layer rule x0 y0 extension0 x1 y1
          incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
      }
      if {$length <= 300} continue
      set key [lsort $group]
      if {[dict exists $failed $key] || [dict exists $joined $key]} continue
      set outcome [access_maze_group $net $current $members $pins]
      if {[lindex $outcome 1] eq "own metal too close on the grid path"} {
        set outcome [access_maze_group $net $current $members $pins 1]
      }
      if {[lindex $outcome 0] ne "ok"} {
        dict set failed $key [lindex $outcome 1]
        continue
      }
      lassign $outcome status trial victims made
      dict set joined $key 1
      set before [dict create]
      foreach item $current {
        dict set before $item 1
      }
      foreach item $trial {
        if {[dict exists $before $item]} continue
        dict set planned $item 1
        set reach [expr {[lindex $item 0] eq "seg" && [lindex $item 2] ne "NULL" ? [[lindex $item 2] getSpacing] : 0}]
        foreach shape [access_shapes $item] {
          access_add $self {*}$shape fixed $reach
        }
      }
      foreach victim $victims {
        dict set ::access_cleared $victim 1
      }
      set current $trial
      incr straightened $made
      incr ::access_grid_groups
      set changed 1
      set progress 1
      break
    }
  }
  dict for {key reason} $failed {
    incr left
    dict incr ::access_left $reason
    lappend ::access_left_groups [access_left_line $net $key $pins $reason]
  }

  if {$changed} {
    access_write $net $current ROUTED
  }
  return [list $straightened $left]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The router reaches a hardened partition's Metal5 clock pin with a stub at
# the layer's own width. The stub is laid again at the trunk width, ending
# on the pin's shape, where the trunk spacing is clear. The partition's
# abstract keeps its obstruction the trunk spacing away from that pin.
proc access_pin_stubs {net} {
  set self [$net getName]
  set partition_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
        lappend partition_pins [list [$layer getName] [access_placed $inst $box] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {![llength $partition_pins]} {
    return {0 0}
  }

  set widened 0
  set left 0
  set result {}
  foreach item [access_items [$net getWire]] {
    lassign $item kind layer rule x0 y0 extension0 x1 y1
    if {$kind ne "seg" || $rule ne "NULL" || [$layer getName] ni {Metal4 Metal5}} {
      lappend result $item
      continue
    }
    set pin ""
    foreach candidate $partition_pins {
      lassign $candidate pin_layer box
      if {$pin_layer eq [$layer getName] && ([access_inside $box $x0 $y0] || [access_inside $box $x1 $y1])} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      lappend result $item
      continue
    }

    set wide [list seg $layer $::access_rule([$layer getName]) $x0 $y0 -1 $x1 $y1 -1]
    set ::access_victims [dict create]
    set blocker ""
    foreach shape [access_shapes $wide] {
      if {![access_clear $self {*}$shape [$::access_rule([$layer getName]) getSpacing]]} {
        set blocker [access_stub_blocker $self {*}$shape [$::access_rule([$layer getName]) getSpacing]]
        break
      }
    }
    if {$blocker ne ""} {
      incr left
      dict incr ::access_left "minimum-width stub at a partition pin: $blocker"
      lappend ::access_left_groups [format "trunk access: left %s %s %s at %s (%.2f, %.2f): minimum-width stub at a partition pin: %s" \
          $::design_name [file tail $::stage_dir] $self [lindex $pin 2] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $blocker]
      lappend result $item
      continue
    }
    foreach victim [dict keys $::access_victims] {
      dict set ::access_cleared $victim 1
    }
    foreach shape [access_shapes $wide] {
      access_add $self {*}$shape fixed [$::access_rule([$layer getName]) getSpacing]
    }
    lappend result $wide
    incr widened
  }
  if {$widened} {
    access_write $net $result ROUTED
  }
  return [list $widened $left]
}

# The kind of fixed metal of another owner within the space of a box
proc access_stub_blocker {self layer box space} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  for {set i [expr {($x0 - $space) / $::access_bucket}]} {$i <= ($x1 + $space) / $::access_bucket} {incr i} {
    for {set j [expr {($y0 - $space) / $::access_bucket}]} {$j <= ($y1 + $space) / $::access_bucket} {incr j} {
      if {![dict exists $::access_index "$layer,$i,$j"]} continue
      foreach entry [dict get $::access_index "$layer,$i,$j"] {
        lassign $entry owner other kind reach
        if {$owner eq $self || $kind eq "wire"} continue
        lassign $other c0 d0 c1 d1
        if {hypot(max(0, $c0 - $x1, $x0 - $c1), max(0, $d0 - $y1, $y0 - $d1)) >= max($space, $reach)} continue
        if {[string match "* obstruction" $owner]} {
          return "partition obstruction"
        }
        set net [$block findNet $owner]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
          return "supply strap or via"
        }
        return "another trunk net or pin"
      }
    }
  }
  return "own metal within the trunk spacing"
}

# A group left, named by level, stage, net, the pin that its Via1 stands
# on and the cause
proc access_left_line {net group pins reason} {
  set where ""
  foreach item $group {
    if {[lindex $item 0] ne "via" || [[[lindex $item 1] getBottomLayer] getName] ne "Metal1"} continue
    lassign $item kind via x y
    foreach pin $pins {
      lassign $pin terminal layer box
      if {$layer ne "Metal1" || ![access_inside $box $x $y]} continue
      if {[string match *ITerm* $terminal]} {
        set name "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]"
      } else {
        set name [$terminal getName]
      }
      set where [format "%s (%.2f, %.2f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      break
    }
    if {$where ne ""} break
  }
  if {$where eq ""} {
    set item [lindex $group 0]
    set at [expr {[lindex $item 0] eq "seg" ? 3 : 2}]
    lassign [lrange $item $at [expr {$at + 1}]] x y
    set where [format "no pin (%.2f, %.2f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return "trunk access: left $::design_name [file tail $::stage_dir] [$net getName] at $where: $reason"
}

# ----------------------------------------------------------------------------
# Repair and release
# ----------------------------------------------------------------------------
proc access_trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Returns the number of pins given straight access and of pin stubs widened
proc trunk_access_repair {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    return 0
  }
  foreach name {Metal4 Metal5} {
    set ::access_layer($name) [$tech findLayer $name]
    set ::access_rule($name) [$rule getLayerRule $::access_layer($name)]
  }
  set ::access_via(Via2) [$tech findVia Via2_YX]
  set ::access_via(Via3) [$tech findVia Via3_XY]
  set ::access_via(Via4) [$tech findVia Via4_YX]
  set ::access_via_space 220
  set ::access_cut_space  220
  set ::access_own_space  240

  # A change of layer on the grid costs as much as 10 um of wire. Each Via4
  # adds about 20 ohm in series, and at 1.5 um the search laid staircases: in
  # run 17 one top branch net went from 10 to 61 Via4s and from 0.73 to
  # 1.63 kohm to its farthest leaf buffer, which broke hold behind it.
  set ::access_via_cost   10000
  set ::access_grid_groups 0
  set ::access_displacing 0
  set ::access_displaced  0
  set ::access_exempt     ""
  set ::access_noting     0
  set ::access_blockers   [dict create]
  set ::access_cleared [dict create]
  set ::access_ignore [dict create]

  # A second pass, on a fresh index, takes the pins that the first pass
  # found blocked by other trunk nets' jogs, which have gone since.
  set straightened 0
  set repaired [dict create]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set ::access_left [dict create]
    set ::access_left_groups {}
    access_index $block
    set left 0
    set done_in_pass 0
    foreach net [access_trunk_nets $block] {
      lassign [access_repair_net $net] done missed
      incr done_in_pass $done
      incr left $missed
      if {$done} {
        dict set repaired [$net getName] 1
      }
    }
    incr straightened $done_in_pass
    puts "trunk access: pass $pass straightened $done_in_pass pins"
    if {!$done_in_pass || !$left} break
  }
  set nets [dict size $repaired]

  set stubs 0
  foreach net [access_trunk_nets $block] {
    lassign [access_pin_stubs $net] done missed
    incr stubs $done
    incr left $missed
  }
  puts "trunk access: $stubs partition pin stubs laid at the trunk width"

  set cleared 0
  foreach name [dict keys $::access_cleared] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set dangling 0
  foreach net [access_trunk_nets $block] {
    set items [access_items [$net getWire]]
    set pins [access_pins $net]
    lassign [access_dangling $items $pins] pruned dropped
    if {$dropped && [access_connected $pruned $pins]} {
      set items $pruned
      incr dangling $dropped
    } elseif {$dropped} {
      puts "trunk access: [$net getName] keeps $dropped vias without metal on one side, since the net reads as open without them"
    }
    access_write $net $items FIXED
  }
  puts "trunk access: $dangling vias without metal on one side removed"
  puts "trunk access: $straightened pins straightened on $nets nets, $::access_grid_groups groups joined on the grid, $::access_displaced trunk wires moved off a pin, $left groups left, $cleared nets cleared"
  dict for {reason count} $::access_left {
    puts "trunk access: $count groups left: $reason"
  }
  foreach line $::access_left_groups {
    puts $line
  }
  return [expr {$straightened + $stubs}]
}

proc trunk_access_release {} {
  foreach net [access_trunk_nets [ord::get_db_block]] {
    access_write $net [access_items [$net getWire]] ROUTED
  }
}

# The detailed router reads stored wires at the layer's default width,
# whatever their rule, so it would route next to a trunk wire at the
# default spacing of a minimum-width wire. While the cleared nets are
# routed again, every trunk wire on Metal4 and Metal5 is covered by an
# obstruction of its true shape, grown by the trunk spacing less the
# layer's own, which the router keeps its default spacing from.
proc trunk_access_fence {} {
  set block [ord::get_db_block]
  set ::access_fences {}
  foreach net [access_trunk_nets $block] {
    foreach item [access_items [$net getWire]] {
      lassign $item kind layer rule
      if {$kind ne "seg" || $rule eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
      set margin [expr {[$rule getSpacing] - [$layer getSpacing]}]
      foreach shape [access_shapes $item] {
        lassign [lindex $shape 1] x0 y0 x1 y1
        lappend ::access_fences [odb::dbObstruction_create $block $layer \
            [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
  }
  puts "[llength $::access_fences] trunk wires fenced for the re-route"
}

proc trunk_access_unfence {} {
  foreach obstruction $::access_fences {
    odb::dbObstruction_destroy $obstruction
  }
  set ::access_fences {}
}
