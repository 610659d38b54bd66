# ============================================================================
# eco.tcl : top-level additions to the ECO stage
# ============================================================================

# The east strip's fence is dissolved in the route stage, so the ECO's new
# and resized cells legalize on any free row, as the route stage's repair
# cells do.
source flow/enping_scp/repair.tcl
