source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/patch_procs.tcl
set_thread_count $threads

# Patch on the final routes
#
# The ECO stage routes the whole design again after its repairs, and the new
# routes break the antenna rules on other nets than the old ones, with slew,
# capacitance and setup misses of their own (166 antenna nets and -0.522 ns
# in run route_twelfth_pass). This stage mends them on those routes: antenna
# diodes beside the gates that the check names, buffers at pins that diodes
# cannot mend and after drivers over the slew or capacitance limit, and
# stronger clock buffers where the tree's slew nears its limit; only new and
# changed cells move. Then the nets that these edits touched are routed
# again in a session of its own (flow/patch_route.tcl), where the router
# keeps the other nets' wires but may move them, except for the held ones.
#
# final reads this stage's database. Its routing session holds the long
# trunk nets and gives the routes to the edit session's database from a DEF
# (flow/patch_route.tcl, flow/patch_splice.tcl); the forms tried before, which
# left router markers against held nets or cut clock nets, are in
# runs/patch_def_trials.rst.
#
# Two earlier forms of the stage ran the router on the routed database
# itself. With the trunks' rule off it took the antenna nets from 175 to 39
# but rerouted parts of 512 clock nets and left 18 of them open (run
# route_thirteenth_pass); with the clock nets held as special wires it
# stopped at 178 markers against them and crashed writing its pin access
# points back to the database (run patch_held_trial).
#
# PATCH_IN and PATCH_OUT name the databases read and written (eco and patch
# by default); PATCH_EDITS a script of other edits (below); PATCH_THREADS
# sets the router's threads (14 by default); PATCH_REPAIR=1 adds
# repair_design and setup and hold repair_timing on the ECO's extracted
# routes. That repair is off by default: its estimate was
# -0.491 ns, but on the new routes of its 484 touched nets setup came out at
# -0.640 ns at sign-off, against -0.527 ns on the stage's own extraction
# without it (262 touched nets; runs/patch_def_trials.rst).
set patch_in [expr {[info exists ::env(PATCH_IN)] ? $::env(PATCH_IN) : "eco"}]
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]
set repair [expr {[info exists ::env(PATCH_REPAIR)] ? $::env(PATCH_REPAIR) : 0}]

read_corner_views
read_db $flow_dir/$patch_in.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use
set_dont_use sky130_fd_sc_hd__and2_0
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# the parasitics that the stage before extracted from these routes
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${patch_in}_after_$corner.spef
}
report_corner_slack "patch before"
puts "patch before: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

set snapshot [design_snapshot]
puts "patch: [remove_fillers] filler and decap cells removed"
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
# nets that the edits make are estimated on their global routes
global_route -start_incremental

# PATCH_EDITS names a script whose edits replace the antenna, slew and
# clock-buffer edits below, for a round that mends something else on the same
# routes (flow/mend.tcl); it runs in this session, with the snapshot taken.
set edits [expr {[info exists ::env(PATCH_EDITS)] ? $::env(PATCH_EDITS) : ""}]
if {$edits ne ""} {
  source $edits
} else {
  # antennas
  set violations [check_antennas -report_file $flow_dir/${patch}_antenna_before.rpt]
  puts "patch: $violations nets break the antenna rules before the patch"
  lassign [read_antenna_report $flow_dir/${patch}_antenna_before.rpt] wanted left
  puts "patch: [dict size $wanted] gate pins get diodes, [llength $left] pin and layer pairs need more"
  lassign [add_antenna_diodes $wanted ANTENNA_patch] added diode_nets
  puts "patch: $added diodes on [llength $diode_nets] nets"
  foreach item $left {
    puts "patch: buffered [join $item { }]"
  }
  puts "patch: [buffer_antenna_pins $left sky130_fd_sc_hd__buf_8] buffers put at pins that diodes cannot mend"

  # nets over the transition limit (with a tenth of margin; the SRAM address
  # and write-mask pins, whose views' 0.04 ns the sign-off holds at the SDC's
  # 1 ns, count only over that) and SRAM outputs over their capacitance limit
  set slow_pins {}
  dict for {pin slew} [slow_violators max_slew] {
    if {$slew > 0.9} {
      lappend slow_pins $pin
    }
  }
  set loaded_pins [dict keys [slow_violators max_capacitance]]
  set drivers [buffer_drivers [concat $slow_pins $loaded_pins] sky130_fd_sc_hd__buf_8]
  puts "patch: [llength $slow_pins] pins over 0.9 ns and [llength $loaded_pins] over their capacitance limit; buffers after [llength $drivers] drivers: $drivers"

  # Clock buffers near the clock-slew limit
  # The own check allows 0.5 ns at every clock pin at the slow corner: in run
  # route_twelfth_pass 14 pins behind clkhang_8 came out at 0.523 ns. The
  # buffers whose loads see more than PATCH_CLOCK_LIMIT (0.47 ns by default)
  # on these routes are made stronger, each with a clkbuf_1 ahead to keep its
  # edge (see strengthen_clock_drivers). In the ECO stage of run
  # route_fourteenth_pass, at 0.40 ns, this cleared the hang buffers' pins,
  # but that stage routed the whole design again after it, and 15 pins on the
  # net of a clkbuf_16 came out over 0.5 ns; here only the nets of the changed
  # buffers are routed again.
  set clock_limit [expr {[info exists ::env(PATCH_CLOCK_LIMIT)] ? $::env(PATCH_CLOCK_LIMIT) : 0.47}]
  set strengthened [strengthen_clock_drivers $clock_limit 0.05]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  foreach name $strengthened {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_1"} {
      [[$inst findITerm X] getNet] setNonDefaultRule $trunk_rule
    }
  }
  puts "patch: [llength $strengthened] clock buffers resized or added: $strengthened"
}

# The clock trees stay as built otherwise (see the ECO stage).
lassign [clock_network {clk_core clk_axi}] trunks leaves
foreach port {clk_core clk_axi} {
  lappend trunks [port_net $port]
}
foreach net [concat $trunks $leaves] {
  set_dont_touch [get_nets [$net getName]]
}

# slew, capacitance, setup and hold on the extracted routes, as in the ECO
# stage
if {$repair} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin 0.1
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
report_corner_slack "patch estimate"
puts "patch estimate: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Only new and changed cells and tie cells move (see lock_placed_cells).
set cells [lindex $snapshot 0]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq $master
      && $master ne "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock_cells $locked
puts "patch: [remove_stray_diodes] diodes across a fence edge or in a fence of other nets taken out"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
# The touched nets' old wires, which the global routing below takes away,
# give guides along them (guides_along_old_wire), kept here for the nets
# whose new guides turn out detoured; each net's own guides are put back.
set old_guides {}
foreach name [touched_nets $snapshot] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set kept [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox]}]
  set wire [wire_length $net]
  set bridged [guides_along_old_wire $net]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]]
  }
  dict set old_guides $name [list $wire $bridged $boxes]
  $net clearGuides
  foreach guide $kept {
    lassign $guide layer via_layer box
    odb::dbGuide_create $net $layer $via_layer $box 0
  }
}
global_route -end_incremental -allow_congestion
# the routing session reads the guides, the touched nets' new ones and the
# others' from the ECO stage, since a DEF carries none
write_guides $flow_dir/${patch}_guides.txt
# Touched nets whose new guides are detoured, more than twice as long as
# their old wires and over 100 um longer, get the guides along those wires
# in the file (see above).
set along [detoured_nets $flow_dir/${patch}_guides.txt $old_guides 2 100]
foreach name $along {
  lassign [dict get $old_guides $name] wire bridged
  puts [format "patch: guides along the old wire of %s (%.0f um of wire, %d pins bridged)" $name $wire $bridged]
}
rewrite_guides $flow_dir/${patch}_guides.txt [dict filter $old_guides script {name value} {expr {$name in $along}}]
puts "patch: [llength $along] touched nets get guides along their old wires"

# the touched nets lose their wires and are routed again in the next session
set touched [touched_nets $snapshot]
# A signal net that the input's router markers name in a short with a supply
# net is touched too: the router, starting from its wire, left a met1 short
# between VSS and u_core_main/_02289_ through both rounds of run
# route_nineteenth_pass.
set shorted [supply_short_nets $flow_dir/${patch_in}_drc.rpt]
foreach name $shorted {
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}
puts "patch: [llength $shorted] nets in a short with a supply net in the input's router markers are routed again: $shorted"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [llength $touched] nets touched by the edits"

# nets left without pins
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: $empty nets without pins removed"

place_fillers
global_connect
check_placement -verbose

set file [open $flow_dir/${patch}_touched.txt w]
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_def $flow_dir/${patch}_edit.def
write_db $flow_dir/${patch}_edit.odb

# the routing session
# On the ECO's routes of run route_nineteenth_pass the router stopped in its
# first iteration on a pin of an untouched net that had no access point
# (DRT-1231, a flip-flop's RESET_B). Such a net loses its wire too, joins the
# touched nets, and the session runs again, at most four times.
set ::env(PATCH_OUT) $patch
for {set attempt 1} {1} {incr attempt} {
  if {![catch {exec openroad -no_init -exit flow/patch_route.tcl > $flow_dir/${patch}_route.log 2>@1} result]} {
    break
  }
  set file [open $flow_dir/${patch}_route.log]
  set blocked {}
  foreach line [split [read $file] \n] {
    if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "patch: the routing session stopped on pin $inst_name/$pin, which is not in the design"
      }
      set net [[$inst findITerm $pin] getNet]
      if {[lsearch -exact $blocked [$net getName]] < 0} {
        lappend blocked [$net getName]
      }
    }
  }
  close $file
  if {$attempt >= 4 || ![llength $blocked]} {
    error "patch: routing session $attempt failed: $result"
  }
  foreach name $blocked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
  puts "patch: routing session $attempt stopped on pins without access points (DRT-1231), whose nets lose their wires and are routed too: $blocked"
  set file [open $flow_dir/${patch}_touched.txt w]
  foreach name $touched {
    if {[$block findNet $name] ne "NULL"} {
      puts $file $name
    }
  }
  close $file
  write_def $flow_dir/${patch}_edit.def
  write_db $flow_dir/${patch}_edit.odb
}
set file [open $flow_dir/${patch}_route.log]
foreach line [split [read $file] \n] {
  if {[string match patch* $line]} {
    puts $line
  }
}
close $file
