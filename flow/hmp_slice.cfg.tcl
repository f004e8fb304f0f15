# floorplan
set utilization 0.52
set aspect_ratio 1.30
set core_margin 0.54
set macro_halo 2.0
set macro_channel 20.0
set macro_north_room 17.46
# stacked srams keep two rows apart: the pins along their south edges sit too close to the
# obstruction of the macro below for the router's wire ends
set macro_stack_gap 0.54
set tap_distance 25

# macro columns along the east edge, from the south
# the west column is mirrored so both columns face the channel between them
set macro_columns {
    {west MY}
    {east R0}
}

# pin sides for the check: edge, first and last share of the edge, ports; the places
# themselves come from flow/hmp_slice.pins.tcl
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
    {top 0.55 0.98 {fe_valid fe_ready fe_data* fe_offset* fe_sof}}
    {right macros 0.99 {clk sreq_* sret_* hold ctl_rows* stat_* rst_n scan_en test_mode scan_in* scan_out*}}
}

# routing
set signal_layers M2-M5

# abstract: the top reaches the pins through a band in front of them
set pin_access_depth 0.6
set pin_access_margin 0.5
# M6 keeps only the supply straps and clock wires, so the top routes over the slice there
set open_layers {M6}
set clock_layers M4-M6

# scan: chains of each clock
set chains {
    clk {0 1}
}

# placement
set place_density 0.62
# spare clusters of 1.8 um2 at about 1% of the cell area (doc/floorplan.rst, "Spare cells")
set spare_pitch 27
# the channel between the sram columns carries the banks' write and read data to the sram pins:
# clusters placed in it moved that logic and added 133 hold buffers on the write data
set spare_macro_clearance 10
# a place in the busy band of the ingress or beside the channel costs as much as 40 um farther
set spare_density_weight 40

# power grid
set strap_pitch 5.4
set macro_strap_pitch 2.7
set synchronizer_patterns {}


# repair after the tree and at global route. Against the extracted layout of release 1.2 the
# placement estimate of hold at FF erred by 2.7 ps on scan links within one leaf at the 1st
# percentile (5.5 at worst), 8.9 ps on links across leaves and 9.8 ps on port paths, so 5 ps
# covers the links within a leaf, which are nearly all of them, and the routed-layout repair
# takes the few others
set hold_margin 5
set setup_margin 20

# repair of the routed layout, by its extracted wires: flat timing reads a block's hold up to
# 6 ps worse than the block alone
set eco_hold_margin 8
set eco_rounds 3
# a register 24.9 um from its leaf buffer had 83 ps of clock slew at TT against 60
set eco_leaf_distance 20
