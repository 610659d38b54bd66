# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/lib/common.tcl
flow_start
flow_open [flow_env FLOORPLAN_DB] slow $main_mode

# Clock gates, hold-only and tri-state cells stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*}

global_placement -routability_driven -density $place_density
flow_remove_fences

# Chains follow the global placement
source flow/lib/scan.tcl
file mkdir [file dirname $stage_dir]/scan
scan_stitch $scan_plan $scan_lane [file dirname $stage_dir]/scan/chains.txt

# Constant pins share tie cells near them
source flow/lib/tie_share.tcl
tie_share sg13g2_tiehi 8 40.0
tie_share sg13g2_tielo 8 40.0

# Cells added by repair get their supply pins
global_connect
flow_save global
