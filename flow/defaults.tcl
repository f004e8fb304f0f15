# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_tree_options {}
set port_window 30
set port_clock_buffer BUFx4_ASAP7_75t_L
set sram_branch_buffer BUFx12_ASAP7_75t_L

# repair after the tree and at global route
set buffer_ports 1
set repair_at_global_route 1
set setup_margin 5
set hold_margin 6
set hold_buffer_percent 40
# area is cheap against a missed period in the partitions, and the near misses are worth closing
set setup_repair_options {-remap}
set repair_config {-area_per_period 20 -close_reachable 1}

# global route
set layer_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
