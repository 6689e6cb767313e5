source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
write_db $flow_dir/route.odb
