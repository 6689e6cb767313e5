source flow/common.tcl
source flow/library.tcl
source flow/corners.tcl
# Detailed routing runs alone and takes most of the run, so it gets 14 threads.
set_thread_count 14

read_design_views
read_db $flow_dir/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
# tie cells keep a free site on either side (see the placement stage)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# The router stops after iteration 12, so that a run that does not converge
# still ends with a database whose violations are reported. Stopped after
# iteration 6, it left 440 violations and was still removing a quarter of them
# an iteration (614 to 440, run route_fourth_pass).
detailed_route -output_drc $flow_dir/route_first_drc.rpt -verbose 1 -droute_end_iter 12
write_db $flow_dir/route_first.odb

# antennas left by the routes
# The detailed routes differ from the global ones that the repair of the
# global-route stage read: 311 nets broke the antenna rules after routing in
# run route_eighth_pass, 206 of them on the side area of met3. Diodes are
# therefore added once more on the detailed routes. Filler and decap cells
# make room for them and go back before the router runs again, so that it
# sees them; every other cell is locked, so that only the diodes move.
#
# The repair is switched off for now: in run route_ninth_pass the second
# routing after it left 219 nets open at sign-off, most of them clock trunks,
# whose wires it cut short (clk_core from 26.0 to 1.2 um); the repair's own
# global routing had taken the non-default rule off many of them (GRT-0273).
set repair_after_routing 0
set violations [check_antennas -report_file $flow_dir/antenna_first.rpt]
puts "detail_route: $violations nets break the antenna rules after the first routing"
if {$violations && $repair_after_routing} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The repair routes the design globally again, and stopped on congestion
  # without -allow_congestion (GRT-0232, run route_ninth_pass).
  lassign [repair_antennas_in_fences 10 -allow_congestion] diodes joined
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The legalizer leaves in place a diode that the repair put across a
  # fence's edge, or inside a fence whose cells its net does not reach, and
  # the placement check then stops the stage (DPL-0008 on 4 diodes in run
  # route_ninth_pass; letting them join the fence made it 7). Such a diode is
  # taken out again, and its net is left to the antenna report below.
  set strays 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set cell [$inst getBBox]
    set stray 0
    foreach region [$block getRegions] {
      set group [lindex [$region getGroups] 0]
      foreach box [$region getBoundaries] {
        set overlap [expr {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]}]
        set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
        if {$overlap && ([$inst getGroup] ne $group || !$inside)} {
          set stray 1
        }
      }
    }
    if {$stray} {
      odb::dbInst_destroy $inst
      incr strays
    }
  }
  puts "detail_route: $strays diodes across a fence edge or in a fence of other nets taken out"
  check_placement -verbose
  puts "detail_route: $removed filler and decap cells taken out, $diodes antenna diodes, $joined of them joined a fence now"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1 -droute_end_iter 12
} else {
  file copy -force $flow_dir/route_first_drc.rpt $flow_dir/route_drc.rpt
}

# What is left is reported.
set violations [check_antennas -report_file $flow_dir/antenna.rpt]
puts "detail_route: $violations nets break the antenna rules"
write_db $flow_dir/route.odb
