source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/mend.odb

global_connect
check_placement -verbose
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
