source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/pdn.odb

# Ports are buffered before the constraints are read, because buffer_ports
# skips inputs under case analysis and scan_en and scan_mode need one too.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2
global_connect

read_mode func
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global placement
# The placement blockages are lifted for global placement alone, because the
# placer counts their area against every fence and then diverges (GPL-0305).
# The notch has no rows, so no cell can land there meanwhile.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
# At a density of 0.5 the main logic packed into the corner between both
# macro groups, where every bus meets, to 55 to 60% after the tree and
# repair, and global routing overflowed there. Routability-driven placement
# spreads cells out of the places that its congestion estimate marks.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.45
foreach blockage $blockages {
  lassign $blockage x0 y0 x1 y1 soft
  set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} {
    $restored setSoft
  }
}

write_db $flow_dir/global.odb
