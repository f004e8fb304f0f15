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

# slices whose pin bands on the north edge are blocked behind the pins
set guarded_partitions {u_slice0 u_slice1 u_slice2 u_slice3}
set guarded_layers {M5}
# the pins are 0.084 um deep; with 0.1 um kept free the vias of lanes 1 and 2 onto the south
# slices' pins left 1,384 router faults
set guard_keep 0.2

# channels and bands
# the vertical channels take a south slice's 310 bank-port wires north to the top's region,
# 40% of the M3, M5 and M7 tracks of 11.34 um; the bands hold the port buffers
set band_depth 3.24
set channel_width 11.34
set channel_height 11.34
set strip_limit 12.0

# own logic by region: the bus stages at the two ends of the top's region, the rest between
set regions {
    west_end {u_depth_west.* u_ring.*}
    centre {u_request_xbar.* u_return_regs.* u_config.* u_reset.*}
    east_end {u_depth_east.*}
}
set region_utilization 0.45
set end_least_width 10.8

# pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}

# every port but the clocks gets a buffer in its band
set port_buffer BUFx4_ASAP7_75t_L
# lanes 1 and 2 cross 108 um of a north slice, where no repeater can stand, and the enables
# feed a tree across the top's region. Behind a BUFx6f, repair put a BUFx3 and a BUFx12f on
# nearly every bit of lanes 1 and 2, which filled the band above the slice's lane pins, and the
# routed-layout repair then left 734 router faults there.
set strong_port_buffer BUFx12f_ASAP7_75t_L
set strong_ports {fe1_* fe2_* scan_en test_mode}
set unbuffered_ports {clk ring_clk}

# the enables' trees in the fences
set tree_enables {scan_en test_mode}
set enable_branch_buffer BUFx12f_ASAP7_75t_L
set enable_leaf_buffer BUFx4_ASAP7_75t_L
set enable_leaf_loads 24
set enable_branch_leaves 12
set late_buffered_ports {scan_in* scan_out* scan_en}

# the gates in front of the peak detector's and the lanes' ready ports stand beside their
# port buffers, not in the fences
set free_ports {pd_* fe*_ready}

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

# the passing bus crosses the north slices on M6, lanes 1 and 2 run south over them on M7
set net_layers {
    depth_in* u_depth_west.* M4-M7
    u_depth_west.data_out* u_depth_east.data_out* M4-M7
    u_depth_east.* depth_out* M4-M7
    fe1_* u_slice1 M4-M7
    fe2_* u_slice2 M4-M7
}

set supply_top_layer M9

# scan: chains of each clock
set chains {
    clk {21}
    ring_clk {23}
}

# placement
set place_density 0.55
# spare clusters in the fences, two more beside the ring and two beside the configuration logic
set spare_pitch 26
set spare_regions {west_end centre east_end}
set spare_beside {u_ring.* 2 u_config.* 2}
set repair_setup 1

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set mesh_pitch 21.6
# cuts between M6 and M7: 0.078 um along the M6 strap and 0.34 um across it, so that the arrays
# of the core grid and of the partitions' grid never stand closer than the deck's 45 nm
set upper_cut_pitch {0.078 0.34}
set synchronizer_patterns {*_sync.meta* *_sync.q*}

# clock tree: the builder spends skew on timing unless bounded, and the strips lie far apart
set clock_tree_options {-max_skew 40}
set clock_chain_buffer BUFx4_ASAP7_75t_L
# the partitions' registers are clocked 20 ps after the top's: the paths into them from the top's
# registers and inputs missed setup by up to 24 ps, and those out of them had 70 ps to spare
set partition_clock_delay 20
# a slice's clock pin takes 35 fF, so the chain ends in a strong buffer
set clock_pin_buffer BUFx12f_ASAP7_75t_L
set clock_chain_step 25
set clock_chain_tolerance 10
set clock_chain_spacing 30
set clock_register_drop 30

# the port buffers stand in the bands from the floorplan on
set buffer_ports 0

# repair at global route fills the channels with buffers until they overflow (106 gcell edges
# short and 1,164 router faults in the middle-column floorplan), so the top keeps the repair of
# the tree stage
set repair_at_global_route 0

# hold repair after the tree keeps 12 ps: against the extracted layout of release 1.2 the
# placement estimate of hold at FF erred by 10.5 ps on port and boundary paths at the 5th
# percentile (17.4 at the 1st), and by under 5 ps on the top's own paths
set hold_margin 12

# the request paths run from the top's region down the channels to the south slices, and the
# top's own logic is small, so repair may rebuild it and close every reachable end
set setup_repair_options {-remap}
set repair_config {-area_per_period 20 -close_reachable 1}

# global route: a small reserve, so that global routing does not promise tracks that pin access takes
set layer_adjustments {M2 0.2 M3 0.1 M4 0.15 M5 0.1 M6 0.15 M7 0.1}
set clock_default_fence centre

# nets whose placement repeaters are removed and laid again after the tree: from, to
set rebuffered_nets {
    u_depth_west.data_out* u_depth_east.data_out*
}

# repair of the routed layout, by its extracted wires (flow/top_eco.tcl): hold buffers for the
# ends that miss, and larger drivers for slews; a round of the partitions' repair found 198 slew
# and load faults here, rerouted 8,289 nets and took setup to -189.9 ps
set eco_hold_margin 3
# the engine's enable pins face the centre fence, so their leaf buffers stand in the channel 60 um
# away, and a BUFx4 left 283 ps of slew at the engine's scan_en pin against 235; the repair above
# keeps to the trees, which are fixed, so these two grow here. Placed in the fence from the scan
# stage on, they pushed the engine's clock chain off its pin and cost 24 ps of setup.
set eco_strong_buffers {scan_en_u_level test_mode_u_level}
set eco_setup_margin 10
set eco_rounds 4

# abstract: the chip reaches the pins through a band in front of them
set pin_access_depth 0.6
set pin_access_margin 0.5
