# Register clock-pin slew at the typical corner on a database's placement
# parasitics, counted by the driver's cell and fanout: a diagnosis session for
# the sign-off command's clock slew bar (150 ps at tt). Usage:
#   DB=build/flow/cts.odb openroad -no_init -exit scripts/typical_clock_slew.tcl
source flow/common.tcl
source flow/library.tcl
source flow/corners.tcl
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
estimate_parasitics -placement
set over 0
set total 0
set drivers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match *dlclkp* [get_property $inst ref_name]]} continue
  incr total
  set slew [get_property $pin slew_max]
  if {$slew > 0.150} {
    incr over
    set net [get_nets -of_objects $pin]
    set drv [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set dcell [get_cells -of_objects $drv]
    set key "[get_property $dcell ref_name] fanout [llength [get_pins -of_objects $net -filter {direction == input}]]"
    dict incr drivers $key
  }
}
puts "typical_clock_slew: $over of $total register clock pins over 150 ps"
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing $drivers] { puts "  $v $k" }
