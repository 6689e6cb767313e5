source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
set_thread_count $threads

# Timing and antenna ECO on the routed design
#
# The routes came out longer than the global-route estimate, and some nets
# break the antenna rules, so both are repaired on the routed database:
# antenna diodes go on the nets that the check names, and slew, setup and hold
# are repaired on the routed wires' own parasitics; only new and changed
# cells move. The design is then routed globally and in detail once more from
# no wire, as in the global- and detailed-route stages.
#
# Routing only the changed nets on top of the others failed twice. In run
# route_eleventh_pass the global routing of this session, run with the clock
# trunks' non-default rule in place, sent nets round half the die (a net
# between pins 500 um apart got guides over 1.5 by 2 mm and 6.85 mm of wire)
# and the tree's nets with them (clock skew near 2 ns); the router, run again
# on the old wires, had left 66 nets open in the ECO trial of run
# route_ninth_pass, most of them clock nets, whose wires lay outside their new
# guides.

# ECO_IN and ECO_OUT name the databases read and written (route and eco by
# default), so that a second round can run on the first round's result; the
# stage's reports and parasitics take the written database's name.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "route"}]
set eco [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]

read_corner_views
read_db $flow_dir/$eco_in.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_dont_use sky130_fd_sc_hd__and2_0
set block [ord::get_db_block]
# global routing as in the global-route stage, which gives the reasons
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

extract_routes $flow_dir/$eco_in.odb ${eco}_before
report_corner_slack "eco before"
puts "eco before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# what each cell was before the repair, and the nets' non-default rules
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rules_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules_before [$net getName] $rule
    }
  }
}

# Filler and decap cells leave room for the repair and go back after it.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed filler and decap cells removed"

# The trunks' non-default rule is off during global routing and back for the
# detailed routing, as in the global-route stage.
dict for {name rule} $rules_before {
  [$block findNet $name] setNonDefaultRule NULL
}

# antennas
# The repair reads the detailed routes and adds diodes; every other cell is
# locked while the legalizer places them. It routes the design globally
# again, and stopped on congestion without -allow_congestion (GRT-0232, run
# route_ninth_pass).
# A database that an ECO wrote still marks the clock nets dont_touch (below),
# and the antenna repair then stopped on a clock net (ODB-0373), so the marks
# go before it.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set violations [check_antennas -report_file $flow_dir/${eco}_antenna_before.rpt]
puts "eco: $violations nets break the antenna rules before the repair"
# On the routes of run route_eighteenth_pass the repair's own legalizer could
# not place 4 of 394 diodes deep in core_checker (DPL-0036), because a diode
# joins the fence only after it. The diodes then join their fences here and
# the legalizer below places them. The repair's global routing of the nets
# with new diodes was cut short with it, so those diodes are connected again
# once incremental global routing has started, which routes their nets anew.
# A failed legalizer leaves every cell that it could move FIRM, so that the
# legalizer below would not move them (a diode against a tie cell then broke
# the tie cell's padding, DPL-0011, on the same routes); those cells are
# made PLACED again.
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    dict set firm [$inst getName] 1
  }
}
set locked [lock_placed_cells]
set antenna_fallback 0
if {[catch {repair_antennas_in_fences 10 -allow_congestion} result]} {
  if {![string match *DPL-0036* $result]} {
    error $result
  }
  set antenna_fallback 1
  set result [join_diodes_to_fences]
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![dict exists $firm [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "eco: the repair's legalizer failed (DPL-0036), so its diodes joined their fences first and its $freed firm cells were freed"
}
lassign $result diodes joined
# tie cells keep a free site on either side (see the placement stage)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock_cells $locked
puts "eco: [remove_stray_diodes] diodes across a fence edge or in a fence of other nets taken out"
check_placement -verbose
puts "eco: $diodes antenna diodes, $joined of them joined a fence now"

# The clock trees stay as built. Left free, the repair rebuilt the buffers on
# the clk_core port net, and extraction then wrote that net with no pins.
lassign [clock_network {clk_core clk_axi}] trunks leaves
foreach port {clk_core clk_axi} {
  lappend trunks [port_net $port]
}
set clock_nets [concat $trunks $leaves]
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Repair leaves constant nets alone, and both modes hold scan_en and
# scan_mode constant, so the case analysis is lifted while the electrical and
# hold repairs run, as in the global-route stage.
#
# Setup repair resizes, swaps pins, removes and inserts buffers along a path,
# but neither splits loads nor copies gates: in the ECO trial of run
# route_ninth_pass a split buffer beside its driver came to drive 0.173 pF
# over 600 um of route to its loads, far more than the repair's estimate of
# the new net, and the worst slack went from -1.146 to -1.598 ns once the
# changed nets were routed.
global_route -start_incremental
if {$antenna_fallback} {
  set reconnected 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2" || [dict exists $before [$inst getName]]} {
      continue
    }
    # a clock net is dont_touch by now (above), and then refuses the change
    # (ODB-0372), so its mark is lifted for it
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    incr reconnected
  }
  puts "eco: $reconnected new diodes connected again for incremental global routing"
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer"
unset_case_analysis [get_ports {scan_en scan_mode}]
# The trial's hold margin of 0.05 ns left -0.066 ns at ff on the new routes.
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_corner_slack "eco estimate"

# npc.2: the nitride cut of and2_0 has a notch 0.16 um from the cell's left
# edge, and a left neighbour whose cut reaches its right edge there (o21ai_0,
# decap_12) leaves a gap under the rule's 0.27 um: 6 markers in run
# route_tenth_pass, each at an and2_0 with such a neighbour. No other cell of
# the library has a notch that close to its left edge except the tie cell,
# which is padded. Every and2_0 becomes an and2_1, whose cut is a plain
# rectangle across the cell, of the same width and function.
set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    $inst swapMaster $and2_1
    incr swapped
  }
}
puts "eco: $swapped and2_0 cells made and2_1"

# Only new and changed cells and tie cells move (see lock_placed_cells); the
# rest are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master
      && $master ne "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock_cells $locked
check_placement -verbose

global_route -end_incremental -congestion_report_file $flow_dir/${eco}_congestion.rpt -allow_congestion

# Every wire goes, the trunks get their rule back, and the router routes the
# whole design on the new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set restored 0
dict for {name rule} $rules_before {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $rule
    incr restored
  }
}
puts "eco: $rerouted nets lost their wires, $restored trunk rules restored"

# Decaps go back before the routes, so that the router sees them. The tie
# cells' padding is taken off first, as in the global-route stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# The router runs alone, as in the detailed-route stage.
set_thread_count 14
detailed_route -output_drc $flow_dir/${eco}_drc.rpt -verbose 1 -droute_end_iter 12
set_thread_count $threads

set violations [check_antennas -report_file $flow_dir/${eco}_antenna.rpt]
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

# The routed database is saved before the checks below, so that a failed
# check leaves it for a look.
write_db $flow_dir/${eco}_routed.odb

# Open routes, counted by flow/route_opens.py. The stage goes on where it
# finds some, since sign-off reports them, but stops where the script does
# not run.
catch {exec openroad -python -exit flow/route_opens.py $flow_dir/${eco}_routed.odb 2>@1} report
foreach line [split $report \n] {
  if {[string match route_opens:* $line]} {
    puts "eco: $line"
  }
}
if {![regexp {route_opens: \d+ nets with less wire} $report]} {
  error "eco: the open-route check did not run: $report"
}

# The database keeps its other name until the report has read it back.
extract_routes $flow_dir/${eco}_routed.odb ${eco}_after
report_corner_slack "eco"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
file rename -force $flow_dir/${eco}_routed.odb $flow_dir/$eco.odb
