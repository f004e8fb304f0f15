# lanes on the north edge from the west, each beside or above the slice that takes it: lanes 0
# and 3 straight above their slices' pins, lanes 1 and 2 on M7 to cross the north slices. The
# east slices are mirrored, so lanes 2 and 3 run in index order from the east.
set pin_plan {
    {top M5 {u_slice0 fe_valid 0} 0.192 {fe0_valid fe0_ready fe0_sof fe0_offset[0:3] fe0_data[0:127]}}
    {top M7 {u_slice0 fe_data[127] 2.0} 0.192 {fe1_valid fe1_ready fe1_sof fe1_offset[0:3] fe1_data[0:127]}}
    {top M7 {u_slice3 fe_data[127] -2.0} -0.192 {fe2_valid fe2_ready fe2_sof fe2_offset[0:3] fe2_data[0:127]}}
    {top M5 {u_slice3 fe_valid 0} -0.192 {fe3_valid fe3_ready fe3_sof fe3_offset[0:3] fe3_data[0:127]}}
    {top M5 102.0 0.192 {scan_in+scan_out[0:7] scan_in+scan_out[20:20] scan_in+scan_out[23:23]}}
    {top M5 178.0 0.192 {clk rst_n scan_en test_mode scan_in+scan_out[16:19] scan_in+scan_out[21:21]}}
    {top M5 255.0 0.192 {scan_in+scan_out[8:15] scan_in+scan_out[22:22]}}
    {bottom M5 {u_level pd_valid 0} 0.144 {pd_valid pd_ready pd_last pd_eof pd_level[0:1] pd_x[0:6] pd_y[0:6] pd_data[0:255]}}
    {left M6 188.0 0.128 {ring_clk ring_rst_n cfg_in cfg_shift cfg_update cfg_out}}
    {left M6 189.584 0.128 {depth_in[0:287]}}
    {right M6 189.584 0.128 {depth_out[0:287]}}
}
