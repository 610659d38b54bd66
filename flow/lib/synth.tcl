# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set blackboxes [env_or SYNTH_BLACKBOXES {}]
set adder      [env_or SYNTH_ADDER kogge-stone]
set gate_min   [env_or SYNTH_CLOCK_GATE_MIN 4]
set booth      [env_or SYNTH_BOOTH 1]
file mkdir $out_dir

source flow/lib/sources.tcl
source build/kit/corners.tcl
lassign $::kit_liberty(slow) cell_liberty sram_liberty

# Cells that synthesis must not pick: clock gates are placed by clockgate
# alone, delay cells are kept for hold repair, and the rest have no use in
# plain logic.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_liberty -lib $cell_liberty
read_liberty -lib $sram_liberty

set slang_args [list --keep-hierarchy --ignore-assertions --top $top]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse and fine mapping, hierarchy kept
# ----------------------------------------------------------------------------
if {$booth} {
  synth -top $top -booth -run :fine
} else {
  synth -top $top -run :fine
}
# opt_dff runs with -keepdc so that a register without reset is never replaced
# by the constant that it loads, which holds only after its first load.
opt -fast -full -noff
opt_dff -keepdc
opt -fast -full -noff
memory_map
opt -full -noff
opt_dff -keepdc
opt -full -noff
if {$adder eq "brent-kung"} {
  techmap
} else {
  techmap -map +/techmap.v -map +/choices/$adder.v
}
opt -fast -noff
opt_dff -keepdc
opt -fast -noff

# ----------------------------------------------------------------------------
# Clock gates and flip-flops
# ----------------------------------------------------------------------------
# The test enable is tied low here and joined to scan_en when the chains are
# stitched.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min

# Registers are named after their output wires, so that equivalence and the
# SDC can find them after flattening.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt -noff

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero
set handle [open $out_dir/abc.constr w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -liberty $cell_liberty {*}$dont_use_args -constr $out_dir/abc.constr -script flow/lib/abc.script
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell count per unit
# ----------------------------------------------------------------------------
tee -q -o $out_dir/stat.json stat -json -liberty $cell_liberty -liberty $sram_liberty

set handle [open $out_dir/stat.json r]
set stat [read $handle]
close $handle

# Yosys gives each module's area with its submodules included, so the
# children's areas are taken off to give each unit its own share.
set modules_text [string range $stat [string first {"modules"} $stat] [string first {"design"} $stat]]
set starts [regexp -all -indices -inline {"\\\\[^"]+": \{} $modules_text]
lappend starts [list [string length $modules_text] 0]
set units {}
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set from [lindex [lindex $starts $i] 0]
  set body [string range $modules_text $from [lindex [lindex $starts $i+1] 0]]
  regexp {"\\\\([^"]+)"} $body -> module
  regexp {"num_cells":\s+(\d+)} $body -> cells
  regexp {"num_submodules":\s+(\d+)} $body -> submodules
  regexp {"area":\s+([0-9.]+)} $body -> area
  set flops 0
  foreach {-> count} [regexp -all -inline {"sg13g2_s?df\w+":\s+(\d+)} $body] {
    incr flops $count
  }
  set children {}
  foreach {-> child} [regexp -all -inline {"([^"]+)":\s+\d+} $body] {
    lappend children $child
  }
  dict set units $module [dict create cells [expr {$cells - $submodules}] \
      flops $flops area $area children $children]
}

set rows {}
set total_cells 0
set total_area 0.0
set total_flops 0
dict for {module unit} $units {
  set area [dict get $unit area]
  foreach child [dict get $unit children] {
    if {[dict exists $units $child]} {
      set area [expr {$area - [dict get $units $child area]}]
    }
  }
  set instance $module
  regexp {^[^$]+\$(.+)$} $module -> instance
  set cells [dict get $unit cells]
  set flops [dict get $unit flops]
  lappend rows [list $instance [regsub {\$.*} $module ""] $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}

set handle [open $out_dir/cells.rpt w]
puts $handle [format "%-48s %-20s %8s %7s %12s" instance module cells flops area_um2]
foreach row [lsort -index 0 $rows] {
  puts $handle [format "%-48s %-20s %8d %7d %12.1f" {*}$row]
}
puts $handle [format "%-48s %-20s %8d %7d %12.1f" "level $top" "" $total_cells $total_flops $total_area]
close $handle
puts [exec cat $out_dir/cells.rpt]

# ----------------------------------------------------------------------------
# Flattening and netlist
# ----------------------------------------------------------------------------
# Hierarchical names survive flattening as prefixes (u_resampler.*), which
# the floorplan uses to fence units.
foreach module $blackboxes {
  setattr -mod -set keep_hierarchy 1 $module
}
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

tee -q -o $out_dir/check.rpt check -mapped
tee -q -o $out_dir/stat.rpt stat -liberty $cell_liberty -liberty $sram_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
