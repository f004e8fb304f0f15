source flow/setup.tcl
read_db $::env(INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
assign_net_layers [ord::get_db_block]

# one pass, for overflow and the congestion at the channel crossings
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide
write_stage groute
