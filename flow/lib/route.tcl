# ============================================================================
# route.tcl : global route, timing repair, antennas and fill
# ============================================================================

source flow/lib/common.tcl
flow_start
if {[info procs top_open] ne ""} {
  top_open [flow_env CTS_DB] {slow fast} $main_mode
} else {
  flow_open [flow_env CTS_DB] {slow fast} $main_mode
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_read_sdc $main_mode

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Layers and clock trunks
# ----------------------------------------------------------------------------
source build/kit/route_adjust.tcl
puts "clock: [kit_clock_trunk_rule] trunk nets on the double-width rule"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

if {[file exists flow/$design_name/route.tcl]} {
  source flow/$design_name/route.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set lines [list [flow_timing_summary groute]]
flow_mark "global route"

# ----------------------------------------------------------------------------
# Repair against global-route parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
flow_repair_design -slew_margin $::data_slew_margin -cap_margin 10
flow_switch_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03
flow_switch_mode $main_mode
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
lappend lines [flow_timing_summary repaired]
flow_mark repair

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
flow_mark antennas

# Fill only: decap cells break the kit's Metal1 rules next to some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
lappend lines [flow_design_summary groute] [flow_timing_summary groute_final]
report_checks -path_delay max -group_path_count 20 -format end > [flow_report_file groute_setup_endpoints]
report_checks -path_delay min -group_path_count 20 -format end > [flow_report_file groute_hold_endpoints]
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > [flow_report_file groute_worst_setup]
flow_write_report route $lines
flow_save groute
