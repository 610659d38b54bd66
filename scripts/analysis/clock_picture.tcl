# ============================================================================
# clock_picture.tcl : placed clock cells and nets as a picture
# ============================================================================
# Environment: DATABASE, IMAGE (an .svg file). Trunk nets are drawn from
# the driver to each load in red, leaf nets in light grey, macros in grey,
# gates as blue squares, delay cells in orange and tree buffers in black.
#
#   DATABASE=build/scp_channel/cts.odb IMAGE=/tmp/clock.svg \
#   openroad -no_init -exit scripts/analysis/clock_picture.tcl
#   convert -density 150 /tmp/clock.svg /tmp/clock.png

foreach variable {DATABASE IMAGE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "clock picture: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(DATABASE)]} {
  puts stderr "clock picture: no database at $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {2400.0 / [$die xMax]}]
set height [expr {round([$die yMax] * $scale)}]

proc point {x y} {
  return [format "%.1f %.1f" [expr {$x * $::scale}] [expr {$::height - $y * $::scale}]]
}

# A line as a thin polygon, since some SVG renderers draw every stroke black
proc segment {x1 y1 x2 y2 width colour} {
  set length [expr {max(0.01, hypot($x2 - $x1, $y2 - $y1))}]
  set nx [expr {-($y2 - $y1) / $length * $width / 2.0}]
  set ny [expr {($x2 - $x1) / $length * $width / 2.0}]
  return [format "<polygon points='%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f' fill='%s'/>" \
      [expr {$x1 + $nx}] [expr {$y1 + $ny}] [expr {$x2 + $nx}] [expr {$y2 + $ny}] \
      [expr {$x2 - $nx}] [expr {$y2 - $ny}] [expr {$x1 - $nx}] [expr {$y1 - $ny}] $colour]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set out [open $::env(IMAGE) w]
puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='2400' height='$height' viewBox='0 0 2400 $height'>"
puts $out "<rect x='0' y='0' width='2400' height='$height' fill='white' stroke='black'/>"

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [point [$box xMin] [$box yMax]] x y
  puts $out [format "<rect x='%s' y='%s' width='%.1f' height='%.1f' fill='#d0d0d0' stroke='#808080'/>" $x $y \
      [expr {([$box xMax] - [$box xMin]) * $scale}] [expr {([$box yMax] - [$box yMin]) * $scale}]]
}

# Clock nets, leaf nets first
set trunks 0
set leaves 0
foreach pass {leaf trunk} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      lappend loads $iterm
      if {![regexp {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_)} [[$inst getMaster] getName]] &&
          ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set leaf 1
      }
    }
    if {$driver eq "" || ($pass eq "leaf") != $leaf} continue
    set colour [expr {$leaf ? "#c8c8c8" : "#d02020"}]
    set width [expr {$leaf ? 0.8 : 2.0}]
    lassign [centre $driver] dx dy
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      lassign [point $dx $dy] x1 y1
      lassign [point $lx $ly] x2 y2
      puts $out [segment $x1 $y1 $x2 $y2 $width $colour]
    }
    incr [expr {$leaf ? "leaves" : "trunks"}]
  }
}

# Clock cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
  lassign [point {*}[centre $inst]] x y
  if {[string match *lgcp* $master]} {
    puts $out "<rect x='[expr {$x - 4}]' y='[expr {$y - 4}]' width='8' height='8' fill='#2040d0'/>"
    dict incr counts gates
  } elseif {[string match *dlygate* $master]} {
    puts $out "<circle cx='$x' cy='$y' r='3' fill='#e08000'/>"
    dict incr counts delay
  } else {
    puts $out "<circle cx='$x' cy='$y' r='2' fill='black'/>"
    dict incr counts buffers
  }
}
puts $out "</svg>"
close $out
puts "clock picture: $trunks trunk nets, $leaves leaf nets, cells $counts, written to $::env(IMAGE)"
