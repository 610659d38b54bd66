# ============================================================================
# trunk_route.tcl : straight clock trunk pin access after detailed route
# ============================================================================

source flow/lib/common.tcl
source flow/lib/trunk_access.tcl
flow_start
set_thread_count 8
flow_read_physical
if {[info procs top_read_partition] ne ""} {
  read_lef [flow_env CHANNEL_LEF]
}

# The detailed router keeps its own copy of the design for the rest of a
# session and writes it back over wires edited in between, so this runs in
# a session of its own on the saved routed database.
read_db [flow_env ROUTED_DB]

# ----------------------------------------------------------------------------
# Trunk pins and the nets in their way
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
if {[trunk_access_repair]} {
  trunk_access_fence
  detailed_route \
    -output_drc      $stage_dir/drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
  trunk_access_unfence
  trunk_access_release
}

check_antennas -report_file $stage_dir/antenna.rpt
flow_save routed

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
