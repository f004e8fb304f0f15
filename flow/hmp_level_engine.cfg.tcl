# floorplan
set utilization 0.58
# the engine takes the middle column of the top, between the slice columns, from the south
# band up to the top's own region: 159.3 um wide (2,950 sites), as tall as its area needs
set aspect_ratio 0.873
set core_margin 0.54
set macro_halo 2.0
set macro_channel 0.0
set macro_north_room 0.0
set tap_distance 25
set macro_columns {}

# pin sides for the check: edge, first and last share of the edge, ports; the places
# themselves come from flow/hmp_level_engine.pins.tcl
set pin_layer_horizontal M4
set pin_layer_vertical {M3 M5}
set pin_groups {
    {bottom 0.02 0.98 {pd_*}}
    {top 0.02 0.98 {clk lreq* lret* lhold* rst_n scan_en test_mode scan_in* scan_out*}}
}

# routing
set signal_layers M2-M6

# abstract: the top reaches the pins through a band in front of them
set pin_access_depth 0.6
set pin_access_margin 0.5
set clock_layers M4-M6

# scan: chains of each clock
set chains {
    clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
}

# placement
set place_density 0.66
# spare clusters of 1.8 um2 at about 1% of the cell area (doc/floorplan.rst, "Spare cells")
set spare_pitch 15.4

# power grid
set strap_pitch 5.4
set macro_strap_pitch 2.7
set synchronizer_patterns {}

# repair after the tree and at global route: extracted wires took 20 ps of setup from the
# estimates at global route, on lreq0_ready into the shares' pending flags. With the spare
# clusters that path read 18 ps worse at global route, and a margin of 25 ps after the tree left
# the repair at global route stuck at +1.5 ps (sign-off +8.8 ps); 35 ps after the tree gives it
# +10.9 ps there and +15.9 ps at sign-off. The placement
# estimate of hold at FF erred by 0.5 ps on scan links within one leaf at the 1st percentile,
# and by 16 to 19 ps on links across leaves, functional and port paths; 10 ps covers 95% of
# these, and the routed-layout repair takes the rest
set hold_margin 10
set setup_margin 35

# repair of the routed layout, by its extracted wires: the gated word stores of the shares
# miss hold at the fast corner by up to 9 ps once extracted, and flat timing costs a few more
set eco_hold_margin 8
set eco_setup_margin 5
set eco_rounds 3
set eco_leaf_distance 1000
