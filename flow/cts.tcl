source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
set_thread_count $threads

read_corner_views
read_db $flow_dir/place.odb
read_mode func
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers. Their clock pins are taken off the tree and later hung on
# the register tree near each pin.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set term [$inst findITerm $pin]
    lappend macro_clocks [list $term [[$term getNet] getName]]
    $term disconnect
  }
}

# clock gates
# The gates that the RTL instantiates are the smallest size, too weak for the
# subtree behind them (0.78 ns of slew at the slow corner).
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized up to sdlclkp_4"

# clock trees
# Dummy loads are left out, because they could not be legalized.
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# nearest ungated leaf of clk_core, by the distance from the pin to its registers
lassign [clock_network clk_core 0] trunks leaves
foreach entry $macro_clocks {
  lassign $entry term root
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach sink [net_loads $net] {
      if {![regexp {__s?df} [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  # two levels above that leaf, since the buffered wire to the pin takes
  # about as long as two tree levels
  set net $best
  foreach level {1 2} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $term connect $net
  puts [format "cts: [[$term getInst] getName]/[[$term getMTerm] getName] on %s above leaf %s, %.1f um from its nearest sink" [$net getName] [$best getName] [um $best_distance]]
}
# clock port buffers
# The port buffers that placement put on the clock inputs are too weak for
# the wire to the root of the tree (1.7 ns at the slow corner in a buf_2).
# They are sized up after the tree is built, since a clock buffer there
# makes the tree builder chain its delay buffers.
foreach port {clk_core clk_axi} {
  set buffer [[lindex [net_loads [port_net $port]] 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  puts "cts: [$buffer getName] behind $port is now a clkbuf_16"
}


# long clock wires
# Each SRAM clock pin lies on the far side of its macro, up to 1.5 mm from
# the nearest register, so its wire is buffered.
repair_clock_nets -max_wire_length 400
write_db $flow_dir/cts_tree.odb

# timing with the built trees
# The port budgets count from the mean clock arrival, which the constraints
# take from the tree once it is built, so they are read again.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_corner_slack "cts before repair"

# legal placement of the tree
join_fences
detailed_placement

# timing repair
# Hold is repaired with the test inputs free, so that the shift paths between
# scan flops get their hold buffers too.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en scan_mode}]
write_db $flow_dir/cts_repaired.odb
join_fences
if {[catch {detailed_placement} message]} {
  write_db $flow_dir/cts_failed.odb
  error "cts: $message"
}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
report_corner_slack "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_electrical.txt

write_db $flow_dir/cts.odb
