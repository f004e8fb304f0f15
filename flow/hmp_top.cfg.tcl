# floorplan
set core_margin 1.08
set partition_halo 1.08
set tap_distance 25
set partition_cells {hmp_slice hmp_level_engine}

# partitions: row, column, orientation
set partition_places {
    u_slice0 {north west R0}
    u_slice1 {south west R0}
    u_slice2 {south east MY}
    u_slice3 {north east MY}
    u_level {south middle R0}
}

# channels and strips
# the middle channel takes the passing bus and the lanes to the south slices side by side on
# M4 and M6, which needs twice the plain channel width
set channel_height 23.22
set south_band 2.16
set channel_width 11.7
set channel_overlap 4.32
set strip_limit 12.0
set gap_utilization 0.45

# own logic by region: the north gap, the strips at the ends of the north row
set regions {
    west_strip {u_depth_west.* u_ring.*}
    north_gap {u_request_xbar.* u_return_regs.* u_config.* u_reset.*}
    east_strip {u_depth_east.*}
}

# pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}
set ring_pins {ring_clk ring_rst_n cfg_in cfg_shift cfg_update cfg_out}
set control_pins {clk rst_n scan_en test_mode}

# chains by the side of the north gap nearest their flops
# the top's chains 20 and 22 end in the strips, so their ports go to the ends of the gap
set scan_sides {
    west {0 1 2 3 4 5 6 7 20}
    middle {21 23}
    east {8 9 10 11 12 13 14 15 22}
}

# the level engine's chains stand over its scan pins
set engine_chains {16 17 18 19}
set engine_scan_reach 5.0

set free_ports {pd_*}

# pin sides for the check: edge, first and last share of the edge, ports
set pin_groups {
    {top 0 1 {fe* clk rst_n scan_en test_mode scan_in* scan_out*}}
    {bottom 0 1 {pd_*}}
    {left 0 1 {depth_in* ring_clk ring_rst_n cfg_*}}
    {right 0 1 {depth_out*}}
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# the passing bus and the lane jogs in the middle channel: from, to, layers
set net_layers {
    u_depth_west.data_out* u_depth_east.data_out* M4-M7
    fe1_* u_slice1 M4-M7
    fe2_* u_slice2 M4-M7
}

set supply_top_layer M9

# scan: chains of each clock
set chains {
    clk {20 21 22}
    ring_clk {23}
}

# chains of clk by region, and flops outside the fences join the first
set chain_regions {
    21 north_gap
    20 west_strip
    22 east_strip
}

# placement
set place_density 0.55
set repair_setup 1

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set mesh_pitch 21.6
set synchronizer_patterns {*_sync.meta* *_sync.q*}

# clock tree: the builder spends skew on timing unless bounded, and the strips lie far apart
set clock_tree_options {-max_skew 40}
set clock_chain_buffer BUFx4_ASAP7_75t_L
set clock_chain_step 25
set clock_chain_tolerance 10
set clock_chain_spacing 30
set clock_register_drop 30

# most top ports meet a partition pin, and their buffers would stand over the partitions
set buffer_ports 0

# repair at global route fills the channels with hold buffers until they overflow, so the top
# keeps the repair of the tree stage
set repair_at_global_route 0

# repair keeps the passing bus's repeaters where they stand in the channel
set setup_repair_options {}
set repair_config {-area_per_period 20}

# global route: a small reserve, so that global routing does not promise tracks that pin access takes
set layer_adjustments {M2 0.2 M3 0.1 M4 0.15 M5 0.1 M6 0.15 M7 0.1}
set clock_default_fence north_gap

# nets whose placement repeaters are removed and laid again after the tree: from, to
set rebuffered_nets {
    u_depth_west.data_out* u_depth_east.data_out*
}

# repair of the routed layout, by its extracted wires: at the top each round's hold buffers
# rerouted thousands of nets and cost more setup than they gained hold, so none is run
set eco_hold_margin 3
set eco_rounds 0
set eco_leaf_distance 1000
