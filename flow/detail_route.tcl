source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
write_db $flow_dir/route_first.odb

# antennas left by the routes
# Diodes go next to the gates that the routed wires still break the ratio
# on, and only the changed nets are routed again. The filler cells make room
# for them and are put back afterwards.
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
foreach round {1 2} {
  set violations [check_antennas -report_file $flow_dir/antenna_$round.rpt]
  puts "detail_route: round $round, $violations nets break the antenna rules"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $flow_dir/route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $flow_dir/antenna.rpt
write_db $flow_dir/route.odb
