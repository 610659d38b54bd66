# ============================================================================
# setup.tcl : top-level settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design            enping_scp
set partition         scp_channel
set partitions        {u_channel0 u_channel1 u_channel2 u_channel3}
set sram_master       RM_IHPSG13_2P_256x32_c2_bm_bist
set main_mode         func
set modes             {func shift capture}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows the partition outline, which the abstract gives. Margins
# from die to core are in um on the cell grid (0.48 um sites, 3.78 um rows).
set core_margin       {10.08 18.90}

# West column of top logic, partition stack, east strip of FFT port buffers.
# The lane east of the SRAM pair, about 150 um, carries every signal that
# passes the pair on its way between the correlator and the rest of the
# column, and the broadcasts to u_channel3.
set column_width      860
set column_channel    30
set partition_channel 20
set strip_channel     10
set east_strip        30

# Correlator SRAMs as a facing pair at the south end of the column, flush
# west. The gap between them holds the whole correlator, so that none of its
# nets has to cross the upper SRAM. Halos in um.
set sram_gap          560
set sram_halo_pins    30
set sram_halo_back    10

# The side halo keeps cells out of the corridor between the SRAMs and the
# partitions, whose vertical tracks carry every net of the column that
# passes an SRAM. At 20 um the top's global route of run 09 stopped with
# seven cells of that corridor overflowed by one track; in a trial on the
# same netlist and views 10 um left 79 congested cells, and 30 um routed
# with none in 101 s (run 09).
set sram_halo_side    30

# Units placed in the gap between the SRAM pair, in a placement pass of their own
set gap_units         {u_overlap_correlator u_phase_estimator}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side    Metal3
set pin_layer_edge    Metal2
set pin_band_adc      30
set pin_band_fft      60
set pin_band_laser    {200 300}
set pin_band_status   {400 500}
set pin_band_test     {800 880}

# ----------------------------------------------------------------------------
# Provisional partition abstract
# ----------------------------------------------------------------------------
set abstract_pin_band     180
set abstract_pin_pitch    1.26
set abstract_supply_width 4.0
set abstract_supply_pitch 80.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 straps are 10 um wide, so every neighbour keeps at least 5 um.
# Their pitch is an eighth of the partition pitch, so that every partition
# sees the same straps and none straddles a partition edge.
set grid_layers       {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer  TopMetal2
set rail_width        0.44
set tm1_width         2.5
set tm1_pitch         30.0
set tm2_width         10.0
set tm2_per_partition 8
set sram_m5_width     2.0
set sram_m5_pitch     20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.68
set place_pad         0
set port_buffer       sg13g2_buf_4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains by domain as {clock first_port count}, after the four
# chains of each partition. Reset synchronizers and the reset distribution
# registers stay off the chains.
set scan_plan         {{clk_core 16 4} {clk_laser 20 1}}
set scan_lane         50
set scan_exclude      {
  u_core_reset_sync.*
  top_reset_q*
  u_partition_feed*.reset_q*
  u_marker_capture.u_laser_reset_sync.*
  u_marker_capture.u_laser_copy_sync.*
}

# The top's mode switch also lifts input delays where OpenSTA allows it
# (not with a reference pin) and the reset ports' exceptions, because the
# modes treat those ports apart: shift's reset-port delays, left in place,
# gave the functional mode -13.8 ns in run 12's clock stage, and func's
# reset exceptions hid shift's removal checks.
proc flow_switch_mode {mode} {
  set ports [all_inputs]
  foreach port $ports {
    catch {unset_case_analysis $port}
    foreach clock [all_clocks] {
      catch {unset_input_delay -clock $clock $port}
    }
  }
  unset_path_exceptions -setup -hold -from [get_ports {rst_core_n rst_laser_n}]
  flow_read_sdc $mode
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Spines, taps and fanout trees are planned in the specification's
# section 10, as in the partition.
set clock_cluster     8
set clock_spine_taps  8
set clock_buf8_load   60
set clock_balance_window 0.10
set clock_pad_cells   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
set clock_pad_max     8

# The partition spine's driver and the pin buffers are placed on the first
# free sites west of the partitions' clock pins, which lie west of the
# placement blockage over the partitions and their 30 um channel.
set partition_pin_offset 12

# The top's registers are centred on the partitions' registers, whose
# latency from the clock pin the slow timing model gives. The model counts
# the partition SDC's sg13g2_buf_2 driving cell on clk_core, 0.04 ns at the
# slow corner on the pin's one root buffer (trial 20c), which the flat
# design does not have.
set partition_model_offset 0.04

# The partitions' clock pins are brought within 0.015 ns of the latest one
# in the ECO, by a smaller leaf buffer on an early pin (eco.tcl).
set partition_pin_balance {clk_core 0.015}

# The second ECO round delays early groups of the top's registers and the
# partitions' clock pins to within 0.37 ns of the latest flat arrival at the
# slow corner (clock_trim.tcl), on a flat table of the first round's routes
# and the partition's, in place of the step above. The 0.08 ns below
# the flat skew target of 0.45 ns covers the difference between the flow's
# extraction and sign-off's, and the routing of the new buffers (0.03 ns on
# one partition pin in a trial on run 13's first-round top).
set clock_window          {clk_core 0.37 table}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer Metal5
set trunk_layers      Metal4-Metal5

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition's abstract and, where they exist, its timing models, read
# after the kit's views and corners of the session.
proc top_read_partition {} {
  read_lef [flow_env CHANNEL_LEF]
  if {![info exists ::env(CHANNEL_LIBS)]} {
    return
  }
  foreach {role liberty} $::env(CHANNEL_LIBS) {
    if {$role in $::flow_roles} {
      read_liberty -corner $role $liberty
    }
  }
}

# Every stage after the floorplan opens the database this way
proc top_open {database roles mode} {
  flow_read_physical
  flow_read_corners $roles
  top_read_partition
  read_db $database
  flow_read_sdc $mode
  flow_parasitics
}

# The nets into the partitions' clock pins feed the partitions' own trees,
# so they are trunk nets too, on the double-width rule
proc top_partition_clock_nets {} {
  set nets {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition} continue
    set net [[$inst findITerm clk_core] getNet]
    if {$net eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

proc top_partition_clock_trunks {} {
  set count 0
  foreach net [top_partition_clock_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr count
  }
  return $count
}
