source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
set_thread_count $threads

read_corner_views
read_db $flow_dir/cts.odb
# tie cells keep a free site on either side (see the placement stage)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use

# parasitics of the slow corner
# The sign-off parasitics come from the kit's maximum extraction rules and its
# via resistances. Against this stage's estimate on the global routes, nets of
# 0.01 to 0.2 pF came out with 9 to 18% more capacitance and 15 to 37% more
# resistance at ss, and the clock delays and slews that the repairs aimed at
# were short by as much (run route_eighth_pass, 53,414 nets compared). The slow
# corner's layers therefore get 15% more capacitance and 30% more resistance,
# and every corner the sign-off cut resistances (via3 3.41 ohm, against 0.38
# in the platform's table). The trees were built before, on the platform's
# values.
proc set_slow_parasitics {{r_scale 1.3} {c_scale 1.15}} {
  set tech [ord::get_db_tech]
  set scene [sta::find_scene slow]
  set r_unit [expr {[sta::distance_ui_sta 1.0] / [sta::resistance_ui_sta 1.0]}]
  set c_unit [expr {[sta::distance_ui_sta 1.0] / [sta::capacitance_ui_sta 1.0]}]
  foreach name {li1 met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    set_layer_rc -corner slow -layer $name \
      -resistance [expr {[est::layer_resistance $layer $scene] * $r_scale * $r_unit}] \
      -capacitance [expr {[est::layer_capacitance $layer $scene] * $c_scale * $c_unit}]
  }
  foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set_layer_rc -via $via -resistance [expr {$ohms / [sta::resistance_ui_sta 1.0]}]
  }
  set_wire_rc -signal -corner slow \
    -resistance [expr {[est::wire_signal_resistance $scene] * $r_scale * $r_unit}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * $c_scale * $c_unit}]
  set_wire_rc -clock -corner slow \
    -resistance [expr {[est::wire_clk_resistance $scene] * $r_scale * $r_unit}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * $c_scale * $c_unit}]
  set met3 [$tech findLayer met3]
  puts "global_route: slow corner met3 [format %.4g [expr {[est::layer_resistance $met3 $scene] * $r_unit}]] kohm/um\
    [format %.4g [expr {[est::layer_capacitance $met3 $scene] * $c_unit}]] pF/um, via3\
    [format %.4g [est::layer_resistance [$tech findLayer via3] $scene]] ohm"
}
set_slow_parasitics

# side faces of the turned macros
# A turned macro's side-face pins lie across met4, and the SRAM views leave
# met4 open from each face to 0.62 um inside it. The router reached the pins
# through north-south met4 jogs in that strip, which overlapped the pin ends by
# 0.15 um (m4.1) or stood 0.23 um from the views' obstructions (spacing). Each
# turned macro is therefore moved by less than half a site, so that a met4
# line lies equally deep inside both faces, and the strip is closed up to one
# met4 spacing round each pin. A via3 on that line then reaches each pin along
# its axis. The move waits until now because made in the floorplan it changed
# global placement; the rows stop 10 um from the macros, and the via4 arrays
# that join the macro's ring to the met5 straps move with it.
proc face_line_shift {inst x} {
  set met4 [[ord::get_db_tech] findLayer met4]
  set grid [[ord::get_db_block] findTrackGrid $met4]
  lassign [$grid getGridPatternX 0] origin count pitch
  set step [expr {$pitch / 2}]
  set width [[$inst getMaster] getHeight]
  set depth [expr {(($width % $step) / 10) * 5}]
  if {$depth > 130} {
    error "floorplan: [$inst getName] has no met4 line within 0.13 um inside both side faces"
  }
  set shift [expr {($origin - [dbu $x] - $depth) % $step}]
  if {$shift > $step / 2} {
    set shift [expr {$shift - $step}]
  }
  return [um $shift]
}

proc shift_macro {inst dx} {
  set box [$inst getBBox]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  set moved 0
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
          continue
        }
        set via [$sbox getBlockVia]
        if {[[[$via getViaParams] getCutLayer] getName] ne "via4"} {
          continue
        }
        if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]
            || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
        incr moved
      }
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus $status
  return $moved
}

proc block_face_strips {inst {depth 0.62} {clearance 0.3}} {
  set block [ord::get_db_block]
  set met4 [[ord::get_db_tech] findLayer met4]
  set box [$inst getBBox]
  set depth [dbu $depth]
  set clearance [dbu $clearance]
  set count 0
  foreach face {W E} {
    if {$face eq "W"} {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $depth}]
    } else {
      set x0 [expr {[$box xMax] - $depth}]
      set x1 [$box xMax]
    }
    set gaps {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] <= $x0 || [$pin xMin] >= $x1} {
        continue
      }
      lappend gaps [list [expr {[$pin yMin] - $clearance}] [expr {[$pin yMax] + $clearance}]]
    }
    set y [$box yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_low gap_high
      if {$gap_low > $y} {
        odb::dbObstruction_create $block $met4 $x0 $y $x1 $gap_low
        incr count
      }
      set y [expr {max($y, $gap_high)}]
    }
    if {$y < [$box yMax]} {
      odb::dbObstruction_create $block $met4 $x0 $y $x1 [$box yMax]
      incr count
    }
  }
  return $count
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    set shift [face_line_shift $inst [um [[$inst getBBox] xMin]]]
    set vias [shift_macro $inst [dbu $shift]]
    set strips [block_face_strips $inst]
    puts "global_route: [$inst getName] moved by $shift um with $vias via4 arrays, $strips met4 obstructions along its faces"
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose

# global routing
# Part of each layer is left to pin access and vias. At adjustments of 0.35,
# 0.3, 0.15 and 0.15 on met1 to met4, the congestion iterations sent nets
# around the checker fence to the die edge: a net between points 570 um apart
# took 2,663 um, and the slow corner lost 4.3 ns against the placement
# estimate. At 0.2, 0.2, 0.1 and 0.1 that net took 628 um, the loss fell to
# 2.1 ns and the overflow to 52 from 77 (run route_fourth_pass).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# electrical repair
# Repair leaves constant nets alone, and both modes hold scan_en and
# scan_mode constant, so the case analysis is lifted while it runs. With it
# held, 581 of the 837 slew misses at sign-off were scan-enable pins of clock
# gates (run route_eighth_pass).
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# repair ahead of the routes
# Global routes come out longer than the placement estimate, so a first
# repair runs on placement parasitics with margins that stand for the longer
# routes, and a second one on the routes' own parasitics below.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 1.0 -repair_tns 100 -skip_gate_cloning
join_fences
detailed_placement
pin_access

global_route -congestion_iterations 20 -congestion_report_file $flow_dir/congestion_first.rpt -allow_congestion -verbose
write_db $flow_dir/global_route_first.odb
estimate_parasitics -global_routing -spef_file $flow_dir/global_route_first.spef
report_corner_slack "global_route first"

# repair on the routes' parasitics
# Repair with the routes as its parasitics source reroutes the nets of each
# change on one thread (repair_design had not finished a first pass after 15
# minutes). The routes' parasitics are therefore written out and read back
# over a placement estimate: unchanged nets keep their routes' parasitics,
# and only the nets that the repair changes fall back to the estimate. Those
# nets alone are routed again at the end of the incremental round; routed
# afresh, all nets took new detours and the slow corner lost 2.3 ns again.
# One round took the slow corner from -2.111 to -0.948 ns, short of the
# -0.540 ns that it expected, since the new nets' routes are longer than
# their estimate; a second round repairs on those routes (run
# route_fourth_pass).
# Slew and capacitance are repaired with 30% of margin: with 10%, 2,858 pins
# broke the 1 ns slew limit on the sign-off parasitics of the detailed routes
# at the slow corner, half of them by less than 6% and nine in ten by less
# than 18% (run route_sixth_pass).
proc repair_on_routes {name} {
  global flow_dir
  estimate_parasitics -global_routing -spef_file $flow_dir/global_route_$name.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/global_route_${name}_$corner.spef
  }
  report_corner_slack "global_route $name routes read"
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_gate_cloning
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin 0.1
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  report_corner_slack "global_route $name repaired"
  join_fences
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $flow_dir/congestion_$name.rpt -allow_congestion
}
repair_on_routes first
estimate_parasitics -global_routing
report_corner_slack "global_route after the first round"
repair_on_routes second
estimate_parasitics -global_routing
report_corner_slack "global_route before antennas"

# antennas
# Jumpers first, then diodes beside the gates, with the fences open
# (repair_antennas_in_fences); the legalizer then moves out what the open
# fences let in. A second repair adds jumpers only, since a diode added then
# would meet the closed fences again. The SRAM inputs carry the gate area
# that the grade rules added to their views, so nets into them are repaired
# too.
lassign [repair_antennas_in_fences 30 -allow_congestion] diodes joined
puts "global_route: $diodes antenna diodes, $joined of them in a fence"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion.rpt -allow_congestion
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose

# decap and filler cells
# Decaps go in before detailed routing, because added afterwards they can
# break spacing to wires. The tie cells' padding is taken off first: the
# filler placement ignores it and fills the free sites beside 116 tie cells,
# and the placement check then fails on the padding (DPL-0033, run
# route_ninth_pass before this change).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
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
