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

# spare cells: kind, master without its flavour, and count in one cluster; the kit has no
# two-input mux, so a load enable takes an AO22 and an inverter
set spare_mix {
    dff SDFHx1 2
    inv INVx1 2
    buf BUFx2 1
    nand2 NAND2xp5 2
    nor2 NOR2xp33 2
    and2 AND2x2 1
    or2 OR2x2 1
    ao21 AO21x1 1
    aoi21 AOI21xp5 1
    oai21 OAI21xp5 1
    ao22 AO22x1 1
    delay HB1xp67 1
    tie TIELOx1 1
}
set spare_row_width 2.7
# every spare cell's name starts so, and the chain checks pass over such flops
set spare_prefix spare_
