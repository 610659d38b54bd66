# ============================================================================
# eco.tcl : top-level additions to the ECO stage
# ============================================================================

# None at present. The east strip's fence is dissolved in the route stage
# (flow/enping_scp/route.tcl), so the ECO's new and resized cells legalize
# on any free row, as the route stage's repair cells do.
