# the lane on the north edge, the bank ports and control on the east edge above the srams, in
# index order from the west or the south; the mirrored slices of the top turn both sides round
set pin_plan {
    {top M5 8.028 0.192 {fe_valid fe_ready fe_sof fe_offset[0:3] fe_data[0:127]}}
    {right M4 87.132 0.048 {sreq_valid sreq_bank sreq_op[0:1] sreq_addr[0:7] sreq_tag[0:8] sreq_data[0:127]}}
    {right M4 94.476 0.048 {sret_valid sret_xbar sret_bank sret_op[0:1] sret_addr[0:7] sret_tag[0:8] sret_data[0:127]}}
    {right M4 101.820 0.048 {clk rst_n hold ctl_rows[0:4] stat_frame stat_sof_err scan_en test_mode scan_in[0:1] scan_out[0:1]}}
}
