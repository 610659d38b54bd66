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

# Names of the instances whose clock passes through a gate's output, down
# to the registers, as the timer writes them (odb escapes the brackets of
# bus registers, the timer does not)
proc gate_skew_behind {gate} {
  set behind [dict create]
  set names [dict create]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $behind [$load getName]]} continue
      dict set behind [$load getName] 1
      dict set names [string map {\\ ""} [$load getName]] 1
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $names
}

# Instances that launch the worst path to a pin. A port's input delay
# counts from a reference register's clock pin (at_mean_arrival in the
# constraints), so for a port that register stands for the launch. Each
# reading of the constraints (the ECO reads them again at every change of
# mode) can choose another reference, and every register chosen in the
# session is returned. Returns an empty list where none is known.
proc gate_skew_launch {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
  if {$path_end eq ""} {
    return {}
  }
  set starts [list [get_full_name [get_property $path_end startpoint]]]
  if {![string match */* [lindex $starts 0]]} {
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    set starts [lmap reference [array names ::clock_arrival::chosen $clock,*] {
      string range $reference [string length $clock,] end
    }]
  }
  set insts {}
  foreach start $starts {
    if {[regexp {^(.*)/[^/]+$} $start -> inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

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
    # A gate whose worst enable path is launched from behind the gate itself,
    # or from a port whose reference register is behind it, gains nothing
    # from a later clock, while every register behind it loses setup on its
    # outputs and hold on its inputs (run 24: u_pipeline_gate's enable, from
    # rst_n, rose from -0.101 to -0.086 ns with a buffer of 0.23 ns at the
    # fast corner, and four fast-corner hold misses into its registers
    # remained at sign-off). Such an enable is left to the setup repair.
    set behind [gate_skew_behind $inst]
    set launch {}
    foreach start [gate_skew_launch $name/GATE] {
      if {[dict exists $behind $start]} {
        lappend launch $start
      }
    }
    if {[llength $launch]} {
      puts [format "eco: clock gate %s enable slack %s ns, launched from %s behind the gate, left to the setup repair" \
          $name $before [lindex $launch 0]]
      continue
    }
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
        # The reconnected clock net has lost its extracted parasitics, and
        # without them the gate's enable read 0.12 ns worse than before the
        # trial (run 24: u_resampler_gate at -0.267 ns against -0.146 ns),
        # which the repairs that follow would act on. Reading the routed
        # extraction again gives the net its wires back.
        if {[info exists ::env(ROUTED_SPEF)]} {
          flow_read_spef $::env(ROUTED_SPEF)
        }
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
