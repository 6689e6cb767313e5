source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/global.odb
read_mode func
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# scan chains by location, four on each clock
set chains [scan_stitch {clk_core {0 1 2 3} clk_axi {4 5 6 7}} [dbu 50.0]]
set record [open $flow_dir/scan_chains.txt w]
foreach chain $chains {
  puts $record $chain
  puts "place: chain [lindex $chain 0] on [lindex $chain 1], [lindex $chain 2] registers"
}
close $record

# A buffer behind every scan_in port, as behind the other inputs. It is made
# in the database, because insert_buffer crashes here (signal 11).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach number {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in${number}_buffer]
  set buffered [odb::dbNet_create $block scan_in${number}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# tie cells
# Synthesis shares one tie cell over loads all across the die. Each load gets
# its own, beside it, before the wires are repaired.
set tie_library [get_name [get_property [lindex [get_lib_cell sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI

# electrical repair and legal placement
# Both modes hold scan_en and scan_mode constant, and repair leaves constant
# nets alone. Their case analysis is lifted for repair, because scan_en
# reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
global_connect
write_db $flow_dir/place_repaired.odb
join_fences

# Tie cells get no padding, although conb_1 beside some cells can break
# npc.2. With a tie beside each load, padding them stops the legalizer with
# signal 11 in PlacementDRC::checkPadding.
detailed_placement
check_placement -verbose

write_db $flow_dir/place.odb
