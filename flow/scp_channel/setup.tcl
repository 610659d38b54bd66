# ============================================================================
# setup.tcl : measurement-channel partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design            scp_channel
set sram_master       RM_IHPSG13_2P_256x32_c2_bm_bist
set main_mode         func
set modes             {func shift capture}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die in um. The core edge sits on the cell grid (0.48 um sites, 3.78 um
# rows) so that the tracks of every layer meet the cell pins.
set die_size          {2380 560}
set core_margin       {4.80 3.78}

# SRAM A at the north-west corner in R0 and SRAM B at the south-west corner
# in MX, so that their pins face the 286 um band between them.
set sram_orient       {R0 MX}

# Standard-cell and macro area over the core at the final placement
set core_utilization  53

# Keep-out around each SRAM in um, on every side
set sram_halo         10.0
set sram_halo_pins    $sram_halo

# Units fenced east of the SRAMs, by their instance prefixes. The fence
# starts a strip east of the SRAMs' halo, so that the buffer control's read
# side and its queues have room beside the band.
set east_units        {u_resampler u_hilbert_filter u_nco u_complex_rotator u_output_stage}
set fence_gap         150.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West pins sit in the band's mouth, east pins at mid-height on the east
# edge. Offsets keep them clear of the SRAM corners. The clock pin is on
# the trunk's own layer at double width, so that the trunk reaches it from
# the top on Metal5 alone.
set pin_layer_west    Metal3
set pin_layer_east    Metal3
set pin_layer_clock   Metal5
set pin_size_clock    {1.0 0.4}
set pin_mouth_margin  12.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_layers       {Metal1 Metal5 TopMetal1}
set supply_pin_layer  TopMetal1
set rail_width        0.44
set tm1_width         4.0
set tm1_pitch         50.0
set tm1_offset        20.0
set sram_m5_width     2.0
set sram_m5_pitch     10.0
set sram_m5_offset    5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock as {clock first_port count}. The partition has no reset
# synchronizer of its own, so every flip-flop is on a chain.
set scan_plan         {{clk_core 0 4}}
set scan_lane         50
set scan_exclude      {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.65
set place_pad         0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Spines, taps and fanout trees are planned in the specification's
# section 10. The kit's fanout limit of 8 binds every clock net, and a tree
# buffer is an sg13g2_buf_8 up to 60 fF of estimated load.
set clock_cluster     8
set clock_spine_taps  8
set clock_buf8_load   60

# Register taps and gates are delayed to within 0.10 ns of the latest
# arrival at the slow corner on placement estimates, by delay cells of
# about 0.6, 0.25 and 0.1 ns.
set clock_balance_window 0.10
set clock_pad_cells   {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
set clock_pad_max     6

# The ECO delays early register groups to within 0.30 ns of the latest
# arrival at the slow corner (clock_trim.tcl), the partition's share of the
# flat skew budget.
set clock_window      {clk_core 0.30 session}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer Metal5
set trunk_layers      Metal4-Metal5
