# north edge from the west: five chains below the top's west scan pins, the returns of the
# west slices, control with the middle four chains, the two request ports with their bits
# alternating as the top's crossbar takes them, the returns of the east slices, five chains
# below the top's east scan pins; the peak detector's stream on the south edge, straight above
# the top's own pins
set pin_plan {
    {top M5 2.628 0.144 {scan_in+scan_out[0:4]}}
    {top M5 11.412 0.144 {lret0_valid lret0_xbar lret0_bank lret0_op[0:1] lret0_addr[0:7] lret0_tag[0:8] lret0_data[0:127]}}
    {top M5 34.020 0.144 {lret1_valid lret1_xbar lret1_bank lret1_op[0:1] lret1_addr[0:7] lret1_tag[0:8] lret1_data[0:127]}}
    {top M5 56.628 0.144 {clk rst_n scan_en test_mode scan_in+scan_out[5:8] lhold[0:3]}}
    {top M5 59.940 0.144 {lreq0_valid+lreq1_valid lreq0_ready+lreq1_ready lreq0_bank+lreq1_bank[0:2] lreq0_op+lreq1_op[0:1] lreq0_addr+lreq1_addr[0:7] lreq0_tag+lreq1_tag[0:8] lreq0_data+lreq1_data[0:127]}}
    {top M5 104.724 0.144 {lret2_valid lret2_xbar lret2_bank lret2_op[0:1] lret2_addr[0:7] lret2_tag[0:8] lret2_data[0:127]}}
    {top M5 127.332 0.144 {lret3_valid lret3_xbar lret3_bank lret3_op[0:1] lret3_addr[0:7] lret3_tag[0:8] lret3_data[0:127]}}
    {top M5 156.036 0.144 {scan_in+scan_out[9:13]}}
    {bottom M5 60.396 0.144 {pd_valid pd_ready pd_last pd_eof pd_level[0:1] pd_x[0:6] pd_y[0:6] pd_data[0:255]}}
}
