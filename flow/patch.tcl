source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
set_thread_count $threads

# Antenna patch on the final routes
#
# The ECO stage routes the whole design again after its repairs, and the new
# routes break the antenna rules on other nets than the old ones (166 nets in
# run route_twelfth_pass). Here diodes go beside the gates that the check
# names on those routes, and the router, run on the routed database, connects
# them and keeps the other wires: no global routing runs, so no net gets new
# guides (a global routing in the ECO trial of run route_ninth_pass gave the
# clock nets new guides that their old wires lay outside, and the router
# left 219 nets open).
#
# The stage is not in the chain (make patch; final reads the ECO's
# database). In run route_thirteenth_pass, with the trunks' rule off while
# the router ran, it took the antenna nets from 175 to 39, but the router,
# while it mended its markers, also routed parts of 512 trunk nets again at
# the default width and left 18 clock nets open (sign-off routing, LVS and
# parasitics). This version holds the clock nets as special wires instead
# (below). Tried on the ECO database of run route_twelfth_pass in run
# patch_held_trial, the router's markers fell from 6,578 to 178 and
# stayed there (139 met1 spacing and 33 shorts, each between a rerouted net
# and a held clock wire that it could not move), and the router then
# crashed while writing its pin access points back to the database
# (signal 11 in odb::dbITerm::setAccessPoint). A router session read from a
# DEF, as the held nets' special wiring would be there, has not been tried.
#
# PATCH_IN and PATCH_OUT name the databases read and written (eco and patch
# by default); PATCH_THREADS sets the router's threads (8 by default).
set patch_in [expr {[info exists ::env(PATCH_IN)] ? $::env(PATCH_IN) : "eco"}]
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]
set route_threads [expr {[info exists ::env(PATCH_THREADS)] ? $::env(PATCH_THREADS) : 8}]

read_corner_views
read_db $flow_dir/$patch_in.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The check's report gives, for each gate pin and layer, the partial side
# area ratio and the limit that the diffusion already on the net allows.
# sky130's limit on met1 to met5 rises from 400 to 2,609 with any diffusion
# over 0.0225 um2, then by 400 for each um2 up to 11,600 at 22.5 um2; a
# diode_2 adds 0.4347 um2. Each pin gets enough diodes for 1.1 times its
# ratio, at most 8; a ratio over 11,600 / 1.1 cannot be met with diodes and
# is left, as are pins that would need more than 8.
set violations [check_antennas -report_file $flow_dir/${patch}_antenna_before.rpt]
puts "patch: $violations nets break the antenna rules before the patch"

proc diodes_needed {ratio limit} {
  set target [expr {1.1 * $ratio}]
  if {$target > 11600.0} {
    return -1
  }
  set need [expr {$target <= 2609.0 ? 0.0225 : ($target - 2609.0) / 400.0 + 0.0225}]
  set have [expr {$limit > 400.0 ? ($limit - 2609.0) / 400.0 + 0.0225 : 0.0}]
  return [expr {max(1, int(ceil(($need - $have) / 0.4347)))}]
}

set wanted {}
set left {}
set net ""
set pin ""
set ratio 0
set file [open $flow_dir/${patch}_antenna_before.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
    set count [diodes_needed $ratio $limit]
    if {$count < 0 || $count > 8} {
      lappend left [list $net $pin $ratio $limit]
      continue
    }
    set key [list $net $pin]
    if {![dict exists $wanted $key] || [dict get $wanted $key] < $count} {
      dict set wanted $key $count
    }
  } elseif {[string match *VIOLATED* $line]} {
    error "patch: unparsed violation line in the antenna report: $line"
  }
}
close $file
puts "patch: [dict size $wanted] gate pins get diodes, [llength $left] pin and layer pairs are left"
foreach item $left {
  puts "patch: left [join $item { }]"
}

# Filler and decap cells leave room for the diodes and go back after them.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "patch: $removed filler and decap cells removed"

# Every placed cell is locked, so that the legalizer moves only the diodes;
# a diode joins its gate's fence.
set locked [lock_placed_cells]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added 0
set missing 0
dict for {key count} $wanted {
  lassign $key net_name pin_name
  set db_net [$block findNet $net_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$db_net eq "NULL" || $inst eq "NULL"} {
    puts "patch: $net_name or the cell of $pin_name not found"
    incr missing
    continue
  }
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_patch_[incr added]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # the ECO stage marks the clock nets dont_touch, which refuses the diode
    set untouchable [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    [$diode findITerm DIODE] connect $db_net
    $db_net setDoNotTouch $untouchable
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $diode
    }
  }
}
if {$missing} {
  error "patch: $missing nets or cells of the antenna report not found"
}

# The router leaves a net that has wires as it is, even with a new pin on
# it: in a trial on the routes of run route_twelfth_pass it connected none of
# the diodes, and the antenna report came out the same. The nets that get
# diodes therefore lose their wires and are routed again on their guides.
set rerouted 0
foreach key [dict keys $wanted] {
  set wire [[$block findNet [lindex $key 0]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "patch: $rerouted nets lost their wires"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unlock_cells $locked
puts "patch: $added diodes added, [remove_stray_diodes] across a fence edge or in a fence of other nets taken out"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Clock nets held while the router runs
# Started on the routed database with the trunks' rule in place, the router
# reported 2,308 met3 spacing markers, each between two shapes of one clock
# net with the rule, that the ECO stage's routing of the same wires had not
# reported, and routed those clock nets again; with the rule off it still
# routed parts of 512 trunk nets again at the default width and left 18
# clock nets open (run route_thirteenth_pass). So each clock net that keeps
# its wires is held: its wire is detached from it and kept in the database,
# and the same shapes stand on the net as special wires, which the router
# treats as fixed. After the router the special wires go and the kept wire
# is attached to its net again, so that the clock nets leave this stage with
# the very wires that they came with, and without their guides.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set held {}
foreach net [sta::find_all_clk_nets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set shapes 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $wire detach
  $net setSpecial
  # the router stops on a special net's guides (DRT-0218), which the routed
  # net no longer needs
  $net clearGuides
  dict set held [$net getName] [list $wire $shapes]
}
puts "patch: [dict size $held] clock nets held as special wires while the router runs"

write_db $flow_dir/${patch}_unrouted.odb
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/${patch}_drc.rpt -verbose 1 -droute_end_iter 12
set_thread_count $threads

# the held nets get their own wires back
set restored 0
dict for {name entry} $held {
  lassign $entry wire shapes
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  incr restored
}
puts "patch: $restored held clock nets have their wires back"

set violations [check_antennas -report_file $flow_dir/${patch}_antenna.rpt]
puts "patch: $violations nets break the antenna rules"
write_db $flow_dir/${patch}_routed.odb

catch {exec openroad -python -exit flow/route_opens.py $flow_dir/${patch}_routed.odb 2>@1} report
foreach line [split $report \n] {
  if {[string match route_opens:* $line]} {
    puts "patch: $line"
  }
}
if {![regexp {route_opens: \d+ nets with less wire} $report]} {
  error "patch: the open-route check did not run: $report"
}

extract_routes $flow_dir/${patch}_routed.odb ${patch}_after

# Open nets, by their parasitics: a driver whose net the extraction wrote in
# pieces is "partially unannotated". The wire-length checks of the stage's
# first version and flow/route_opens.py missed the 18 clock nets that
# sign-off found open in run route_thirteenth_pass; this report names those
# 18 on that run's database and its slow extraction, and none on the ECO
# database of run route_twelfth_pass.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "patch: no parasitic annotation report: $annotation"
}
puts "patch: $partial drivers whose nets have partial parasitics (open nets)"
report_corner_slack "patch"
puts "patch: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
file rename -force $flow_dir/${patch}_routed.odb $flow_dir/$patch.odb
