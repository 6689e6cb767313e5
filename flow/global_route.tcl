source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
set_thread_count $threads

read_corner_views
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use

# global routing
# Part of met1 is left to pin access and part of met2 to the vias that reach
# met3, so that detailed routing finds room in the cell rows.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# repair ahead of the routes
# Global routes came out longer than the placement estimate, and long nets on
# weak buffers then lost up to 4 ns at the slow corner. Repair on the routes'
# own parasitics is impractical here, since every change reroutes its nets on
# one thread (repair_design had not finished a first pass after 15 minutes).
# It runs on placement parasitics instead, with margins that stand for the
# longer routes, before the design is routed.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 1.0 -repair_tns 100 -skip_gate_cloning
join_fences
detailed_placement
pin_access

# What overflow is left is reported in the final congestion table and in
# congestion.rpt, and detailed routing is judged on it.
global_route -congestion_iterations 20 -congestion_report_file $flow_dir/congestion.rpt -allow_congestion -verbose
write_db $flow_dir/global_route_first.odb
estimate_parasitics -global_routing
report_corner_slack "global_route before antennas"

# antennas
# Only jumpers are used. With diodes, 2,319 violating nets took 5,558 diodes
# and the repair's own legalization then failed on 527 of them, inside the
# checker fences and out of them alike, which stopped the stage. The SRAM
# inputs carry the gate area that the grade rules added to their views, so
# nets into them are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 30 -allow_congestion
check_placement -verbose

# decap and filler cells
# Decaps go in before detailed routing, because added afterwards they can
# break spacing to wires.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# clock trunks
# Trunk nets take double width and spacing on met3 and met4 in detailed
# routing. The rule is set only now, because global routing turns it off net
# by net in congested places and starts its iterations over after each one.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
lassign [clock_network {clk_core clk_axi}] trunks leaves
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "global_route: [llength $trunks] trunk nets with clock_trunk, [llength $leaves] leaf nets"

estimate_parasitics -global_routing
report_clock_skew -digits 3
report_corner_slack "global_route"
write_db $flow_dir/global_route.odb
