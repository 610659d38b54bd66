# ============================================================================
# gate_skew.tcl : clock delay ahead of clock gates whose enable is late
# ============================================================================
# Sourced by the ECO stage, with the routed parasitics read. A clock gate's
# clock pin sits ahead of its registers' leaf buffers, so its enable has
# less of the cycle than the registers' own inputs. Where the enable's
# slack is under the margin, as the partition's fft_tready is into the
# output stage's gate (run 08: -0.109 ns; trial 20d, on the planned tree:
# +0.046 ns at sign-off, the worst path of the partition; the enable comes
# from an input whose budget counts from the registers' mean arrival),
# clock buffers go in series ahead of the gate's clock pin, beside the
# gate, until the estimated slack has the margin. The registers behind the gate are clocked later by the same amount:
# their outputs lose it and their inputs gain it, and the ECO's hold repair,
# which follows, covers the hold that their inputs lose. A gate takes at
# most max_buffers.

proc gate_skew_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Returns the number of buffers inserted
proc eco_gate_skew {buffer margin max_buffers} {
  set block [flow_block]
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![regexp {gcp} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "GATE"} continue
    dict set gates [$inst getName] 1
  }

  set inserted 0
  foreach name [dict keys $gates] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set before [gate_skew_slack $name/GATE]
    set count 0
    set slack $before
    while {$count < $max_buffers} {
      if {$slack eq "" || $slack >= $margin} break
      set net [$clock_pin getNet]
      set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clkskew_${suffix}_$count]
      set cell_net [odb::dbNet_create $block clknet_skew_${suffix}_$count]
      $cell_net setSigType CLOCK
      $clock_pin disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $cell_net
      $clock_pin connect $cell_net
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED

      # A gate whose enable comes from behind the same gate loses as much as
      # it gains (run 23's u_pipeline_gate: -0.101 ns to -0.134 ns with three
      # buffers), so a buffer that does not raise the slack is taken out
      set after [gate_skew_slack $name/GATE]
      if {$after eq "" || $after <= $slack + 0.005} {
        $clock_pin disconnect
        $clock_pin connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $cell_net
        break
      }
      set slack $after
      incr count
    }
    incr inserted $count
    puts [format "eco: clock gate %s enable slack %.3f ns, %d %s ahead of its clock pin, now %s ns" \
        $name $before $count $buffer [gate_skew_slack $name/GATE]]
  }
  return $inserted
}
