# ============================================================================
# kit_setup.tcl : grade-tightened run-time copy of the kit
# ============================================================================
# Usage: tclsh scripts/kit_setup.tcl OUT_DIR
# Reads the installed IHP SG13G2 kit under $PDK_ROOT and writes only into
# OUT_DIR. The kit's own files and decks are never touched.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh scripts/kit_setup.tcl OUT_DIR"
  exit 1
}
if {![info exists env(PDK_ROOT)]} {
  puts stderr "kit_setup: PDK_ROOT is not set"
  exit 1
}
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib
set sram_lib  $kit/sg13g2_sram/lib
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Grade limits
# ----------------------------------------------------------------------------
set data_transition  0.8
set clock_transition 0.4

# Late and early factors by corner role. Slow carries OCV times the 6% aging
# derate, fast carries OCV times the 3% hold derate.
array set derate_late  {slow 1.113  typical 1.05  fast 1.05}
array set derate_early {slow 0.95   typical 0.95  fast 0.9215}

# Corner names as the Liberty files end. The SRAM's fast view is
# characterised at -55 C, the cells' at -40 C.
set corners {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
}

file mkdir $out_dir/lib

# ----------------------------------------------------------------------------
# Liberty tightening
# ----------------------------------------------------------------------------
# Every max_transition is capped at the data limit, and pins marked as
# clock pins are capped at the clock limit. A clock pin without its own
# max_transition gets one.
proc tighten_liberty {source target data_limit clock_limit} {
  set in [open $source r]
  set lines [split [read $in] "\n"]
  close $in

  set result {}
  set stack {}
  set capped 0
  foreach line $lines {
    set index [llength $result]

    if {[regexp {^(\s*)((?:default_)?max_transition\s*:\s*)"?([0-9.eE+-]+)"?\s*;(.*)$} \
           $line -> indent key value rest]} {
      if {$value > $data_limit} {
        set value $data_limit
        incr capped
      }
      set line "$indent$key$value ;$rest"
      if {[llength $stack]} {
        set top [lindex $stack end]
        dict lappend top limits $index
        lset stack end $top
      }
    } elseif {[regexp {^\s*clock\s*:\s*"?true"?\s*;} $line]} {
      if {[llength $stack]} {
        set top [lindex $stack end]
        dict set top clock 1
        lset stack end $top
      }
    }

    lappend result $line

    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens > $closes} {
      set kind ""
      regexp {^\s*(\w+)\s*\(} $line -> kind
      lappend stack [dict create kind $kind start $index limits {} clock 0]
    } elseif {$closes > $opens && [llength $stack]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict get $group kind] in {pin bus} && [dict get $group clock]} {
        if {[llength [dict get $group limits]]} {
          foreach limit [dict get $group limits] {
            set text [lindex $result $limit]
            regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)(.*)$} $text -> key value rest
            if {$value > $clock_limit} {
              lset result $limit "$key$clock_limit$rest"
              incr capped
            }
          }
        } else {
          set start [dict get $group start]
          lset result $start "[lindex $result $start]\n      max_transition : $clock_limit ;"
          incr capped
        }
      }
    }
  }

  set out [open $target w]
  puts -nonewline $out [join $result "\n"]
  close $out
  return $capped
}

foreach {role cell_corner sram_corner} $corners {
  set count [tighten_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib \
      $out_dir/lib/sg13g2_stdcell_$cell_corner.lib $data_transition $clock_transition]
  puts "kit_setup: sg13g2_stdcell_$cell_corner.lib, $count limits tightened"
  set count [tighten_liberty $sram_lib/${sram_name}_$sram_corner.lib \
      $out_dir/lib/${sram_name}_$sram_corner.lib $data_transition $clock_transition]
  puts "kit_setup: ${sram_name}_$sram_corner.lib, $count limits tightened"
}

# ----------------------------------------------------------------------------
# Corner table
# ----------------------------------------------------------------------------
set out [open $out_dir/corners.tcl w]
puts $out "# ============================================================================"
puts $out "# corners.tcl : Liberty views of each corner role"
puts $out "# ============================================================================"
puts $out "set ::kit_dir \[file dirname \[info script\]\]"
foreach {role cell_corner sram_corner} $corners {
  puts $out "set ::kit_corner($role) $cell_corner"
  puts $out "set ::kit_liberty($role) \[list \$::kit_dir/lib/sg13g2_stdcell_$cell_corner.lib \$::kit_dir/lib/${sram_name}_$sram_corner.lib\]"
}
close $out

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set out [open $out_dir/derate.tcl w]
puts $out "# ============================================================================"
puts $out "# derate.tcl : OCV and aging derates by corner role"
puts $out "# ============================================================================"
puts $out "array set ::kit_derate_late  {[array get derate_late]}"
puts $out "array set ::kit_derate_early {[array get derate_early]}"
puts $out {
# A session that holds several corners gets the widest factors of them all,
# because OpenSTA keeps one derate per session.
proc kit_derate {roles} {
  set late  1.0
  set early 1.0
  foreach role $roles {
    if {![info exists ::kit_derate_late($role)]} {
      error "kit_derate: unknown corner role '$role'"
    }
    set late  [expr {max($late, $::kit_derate_late($role))}]
    set early [expr {min($early, $::kit_derate_early($role))}]
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -late  $late  $kind
    set_timing_derate -early $early $kind
  }
  return [list $early $late]
}}
close $out

# ----------------------------------------------------------------------------
# Routing tracks and global-route adjustment
# ----------------------------------------------------------------------------
# Tracks of Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um pin
# rows), not the layers' own pitches, which miss the cells' pins.
set out [open $out_dir/tracks.tcl w]
puts $out "# ============================================================================"
puts $out "# tracks.tcl : routing tracks on the cell grid"
puts $out "# ============================================================================"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $out [format "make_tracks %-9s -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42" $layer]
}
puts $out [format "make_tracks %-9s -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28" TopMetal1]
puts $out [format "make_tracks %-9s -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0" TopMetal2]
close $out

# Metal2 carries the pin access and is reserved most, as the kit's routing
# experience at this size showed.
set out [open $out_dir/route_adjust.tcl w]
puts $out "# ============================================================================"
puts $out "# route_adjust.tcl : global-route capacity reserve by layer"
puts $out "# ============================================================================"
puts $out "set_global_routing_layer_adjustment Metal2 0.65"
puts $out "set_global_routing_layer_adjustment Metal3 0.50"
puts $out "set_global_routing_layer_adjustment Metal4 0.15"
puts $out "set_global_routing_layer_adjustment Metal5 0.15"
close $out

# ----------------------------------------------------------------------------
# Layer parasitics for estimates
# ----------------------------------------------------------------------------
set out [open $out_dir/rc.tcl w]
puts $out "# ============================================================================"
puts $out "# rc.tcl : layer resistance and capacitance for estimates"
puts $out "# ============================================================================"
puts $out {set_layer_rc -layer Metal1  -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2  -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3  -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4  -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5  -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via   Via1    -resistance 2.0E-3
set_layer_rc -via   Via2    -resistance 2.0E-3
set_layer_rc -via   Via3    -resistance 2.0E-3
set_layer_rc -via   Via4    -resistance 2.0E-3
set_layer_rc -via   TopVia1 -resistance 0.4E-3
set_layer_rc -via   TopVia2 -resistance 0.22E-3

# Clock wires are estimated on the trunk layers.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -layers {Metal4 Metal5}}
close $out

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------
set out [open $out_dir/clock_ndr.tcl w]
puts $out "# ============================================================================"
puts $out "# clock_ndr.tcl : double width and spacing on clock trunks"
puts $out "# ============================================================================"
puts $out {
# Trunk nets are the clock nets whose loads are all clock-tree buffers,
# inverters, delay cells or clock gates, so every net above the leaf
# buffers. Leaf nets keep the default rule and layers, since they reach
# register and SRAM clock pins.
proc kit_clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf_|inv_|dlygate|slgcp_|lgcp_)} [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$loads && !$leaf} { lappend trunks $net }
  }
  return $trunks
}

proc kit_clock_trunk_rule {} {
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {2.0 * [$layer getWidth]   / $units}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $units}]
  }
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width $widths -spacing $spacings
  }

  set count 0
  foreach net [kit_clock_trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr count
  }

  # Non-leaf clock nets are held to the trunk layers by the global router.
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  return $count
}}
close $out

puts "kit_setup: wrote $out_dir"
