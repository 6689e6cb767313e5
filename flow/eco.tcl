source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
set_thread_count $threads

# Timing ECO on the routed design
#
# The routes came out longer than the placement estimate, so slew, setup and
# hold are repaired once more on the routed wires' own parasitics: the
# wires are extracted, repair changes or adds cells, only new and changed
# cells move, the nets whose pins changed lose their wires, and the router
# routes those again on top of the rest.

read_corner_views
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Each timing corner reads the parasitics of its own extraction rules: the
# kit's maximum rules at ss, its minimum rules at ff.
proc extract_routes {database name} {
  global flow_dir
  set ::env(EXTRACT_DB) $database
  foreach {corner rules} {slow max fast min} {
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_SPEF) $flow_dir/${name}_$corner.spef
    exec openroad -no_init -exit flow/extract.tcl > $flow_dir/${name}_$corner.log 2>@1
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}

extract_routes $flow_dir/route.odb eco_before
report_corner_slack "eco before"
puts "eco before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# what each cell and net was before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Filler and decap cells leave room for the repair and are placed again after it.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed filler and decap cells removed"

# The clock trees stay as built. Left free, the repair rebuilt the buffers on
# the clk_core port net, and extraction then wrote that net with no pins.
lassign [clock_network {clk_core clk_axi}] trunks leaves
foreach port {clk_core clk_axi} {
  lappend trunks [port_net $port]
}
foreach net [concat $trunks $leaves] {
  set_dont_touch [get_nets [$net getName]]
}

# Repair leaves constant nets alone, and both modes hold scan_en and
# scan_mode constant, so the case analysis is lifted while the electrical
# repair runs, as in the global-route stage.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Only new and changed cells move; the rest are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Pin swaps and buffers at ports change a net's pins without moving a cell.
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# The clock port nets are routed afresh as well. The router reroutes them
# anyway, and a port net that it patched in place came out with a wire that
# does not start at its port, so that extraction wrote it without pins
# (RCX-0114, ODB-0395) and the timing report stopped on the parasitics.
foreach port {clk_core clk_axi} {
  set net [port_net $port]
  dict set touched [$net getName] $net
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed new or changed cells, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt

# Decaps go back before the routes, so that the router sees them. The tie
# cells' padding is taken off first, as in the global-route stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1 -droute_end_iter 12

set violations [check_antennas -report_file $flow_dir/eco_antenna.rpt]
puts "eco: $violations nets break the antenna rules"

# nets left without pins
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $empty nets without pins removed"

# The database is kept under another name until the report has read it back,
# so that a failed report leaves it for a look.
write_db $flow_dir/eco_routed.odb
extract_routes $flow_dir/eco_routed.odb eco_after
report_corner_slack "eco"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
file rename -force $flow_dir/eco_routed.odb $flow_dir/eco.odb
