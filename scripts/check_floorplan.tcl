source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl

set placed $flow_dir/place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed $::env(PLACED_DB)
}
set started $flow_dir/floorplan.odb

read_design_views
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc fail {item message} {
  incr ::failures
  puts "FAIL $item: $message"
}

proc pass {item message} {
  puts "pass $item: $message"
}

# targets
set target_utilization 46.0
set utilization_tolerance 0.5
set nets_per_um [expr {0.5 * (1.0 / 0.46 + 1.0 / 0.92)}]
set least_channel 20.0
set chain_numbers {clk_core {0 1 2 3} clk_axi {4 5 6 7}}
set pin_groups {
  west  {core_* clk_core rst_core_n}
  south {axi_* clk_axi rst_axi_n}
  north {sm_* scan_*}
}
set way_macros {
  0 {u_data_w0_even* u_data_w0_odd* u_check_w0* u_tag_w0*}
  1 {u_data_w1_even* u_data_w1_odd* u_check_w1* u_tag_w1*}
}
set fences {
  core_checker {u_core_check/* u_delay_core_* u_compare_core/* u_cross_core_check/* u_reset_core_check/*}
  axi_checker {u_axi_check/* u_delay_axi_* u_compare_axi/* u_cross_axi_check/* u_reset_axi_check/*}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$die yMax]} {
  fail outline "the die is not a square from the origin"
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $half) * ($core_y1 - $half)}]

proc inside_notch {box} {
  global half
  return [expr {[um [$box xMax]] > $half && [um [$box yMax]] > $half}]
}

proc covers_notch {box} {
  global half side
  return [expr {[um [$box xMin]] <= $half && [um [$box yMin]] <= $half && [um [$box xMax]] >= $side && [um [$box yMax]] >= $side}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# utilization over the L, at the floorplan and after placement
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $started
set start_util [expr {100.0 * [cell_area [[[$start_db getChip] getBlock] getInsts]] / $l_area}]
set placed_util [expr {100.0 * [cell_area [$block getInsts]] / $l_area}]
if {abs($start_util - $target_utilization) > $utilization_tolerance} {
  fail utilization [format "%.2f%% at the floorplan, target %.1f%%" $start_util $target_utilization]
} else {
  pass utilization [format "%.2f%% at the floorplan, %.2f%% placed" $start_util $placed_util]
}

# notch
set trespass 0
foreach row [$block getRows] {
  if {[inside_notch [$row getBBox]]} {
    incr trespass
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_notch [$inst getBBox]]} {
    incr trespass
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_notch $box]} {
        incr trespass
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[covers_notch [$obstruction getBBox]]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open_layers [$layer getName]
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {$trespass || [llength $open_layers] || !$placement_blocked} {
  fail notch "$trespass rows, cells or supply shapes inside, open layers {$open_layers}, placement blockage $placement_blocked"
} else {
  pass notch "empty, blocked on every routing layer and for placement"
}

# macros: quadrant, keep-outs and orientation
proc macro_faces {inst} {
  set box [$inst getBBox]
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list \
      N [expr {[$box yMax] - [$pin yMax]}] S [expr {[$pin yMin] - [$box yMin]}] \
      E [expr {[$box xMax] - [$pin xMax]}] W [expr {[$pin xMin] - [$box xMin]}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict lappend faces $face [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
  }
  return $faces
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# distance from a face to the nearest edge, notch or macro in front of it
proc clearance {inst face} {
  global macros core_x0 core_y0 core_x1 core_y1 half
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set obstacles [list [list $core_x0 $core_y0 $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 $core_y1] \
    [list $core_x0 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 $core_x1 $core_y1] \
    [list $half $half $core_x1 $core_y1]]
  set facing ""
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      lappend obstacles [list [um [$other_box xMin]] [um [$other_box yMin]] [um [$other_box xMax]] [um [$other_box yMax]] $other]
    }
  }
  set best 1e9
  foreach obstacle $obstacles {
    lassign $obstacle a0 b0 a1 b1 owner
    switch $face {
      N { set overlap [expr {$a0 < $x1 && $a1 > $x0}]; set gap [expr {$b0 - $y1}] }
      S { set overlap [expr {$a0 < $x1 && $a1 > $x0}]; set gap [expr {$y0 - $b1}] }
      E { set overlap [expr {$b0 < $y1 && $b1 > $y0}]; set gap [expr {$a0 - $x1}] }
      W { set overlap [expr {$b0 < $y1 && $b1 > $y0}]; set gap [expr {$x0 - $a1}] }
    }
    if {$overlap && $gap >= -0.001 && $gap < $best} {
      set best $gap
      set facing $owner
    }
  }
  return [list $best $facing]
}

set opposite {N S S N E W W E}
set macro_failures $failures
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] < 0} {
      set a [$inst getBBox]
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail keepout "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
dict for {way patterns} $way_macros {
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail macros "[llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($way == 0 && !($cx < $half && $cy > $half)) || ($way == 1 && !($cx > $half && $cy < $half))} {
      fail macros "$name is outside the quadrant of way $way"
    }
    if {[inside_notch $box] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail macros "$name reaches into the notch or is not fixed"
    }

    # a channel in front of every face with pins
    set faces [macro_faces $inst]
    dict for {face pins} $faces {
      lassign [clearance $inst $face] gap facing
      set nets [llength $pins]
      if {$facing ne ""} {
        set facing_faces [macro_faces $facing]
        set back [dict get $opposite $face]
        if {[dict exists $facing_faces $back]} {
          incr nets [llength [dict get $facing_faces $back]]
        }
      }
      set needed [expr {max($least_channel, $nets / $nets_per_um)}]
      if {$gap < $needed} {
        fail keepout [format "%s face %s has %.1f um in front for %d nets, needs %.1f" $name $face $gap $nets $needed]
      }
    }

    # dout1 looks across the way's middle channel at another dout1 face
    set dout1 {}
    dict for {face pins} $faces {
      if {[lsearch $pins dout1] >= 0} {
        lappend dout1 $face
      }
    }
    if {[llength $dout1] != 1} {
      fail orientation "$name has dout1 on faces {$dout1}"
      continue
    }
    lassign [clearance $inst $dout1] gap facing
    set answered 0
    if {$facing ne ""} {
      set back [dict get $opposite $dout1]
      set facing_faces [macro_faces $facing]
      set same_way 0
      foreach pattern $patterns {
        if {[string match $pattern [$facing getName]]} {
          set same_way 1
        }
      }
      set answered [expr {$same_way && [dict exists $facing_faces $back] && [lsearch [dict get $facing_faces $back] dout1] >= 0}]
    }
    if {!$answered} {
      fail orientation "$name: its dout1 face ($dout1) does not look across a channel at a dout1 face of way $way"
    }
  }
}
if {$failures == $macro_failures} {
  pass macros "[llength $macros] macros in their quadrants, with channels, dout1 faces across the middle channels"
}

# fences
proc net_reaches {net patterns} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
dict for {name patterns} $fences {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail fences "no region $name"
    continue
  }
  set boxes [$region getBoundaries]
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [um [$box xMax]] > $half || [um [$box yMax]] > $half} {
    fail fences "$name is not one box in the south-west quadrant"
  }
  set outside 0
  set members 0
  set intruders 0
  set added 0
  set diodes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} $master]} {
      continue
    }
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set member 1
      }
    }
    # The clock delay cells of the tree's skew balancing are buffers too.
    set buffer [expr {[is_buffer $inst] || [regexp {__((clk)?inv_|clkdlybuf4s\d+_)} $master]}]
    lassign [$inst getLocation] x y
    set within [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    # An antenna diode belongs to the fence whose cells its net reaches.
    if {$within && !$member && [regexp {__diode_} $master]} {
      if {[net_reaches [[lindex [$inst getITerms] 0] getNet] $patterns]} {
        incr diodes
        continue
      }
    }
    if {$member && !$buffer} {
      incr members
      incr outside [expr {!$within}]
    } elseif {$within && !$member && $buffer} {
      incr added
    } elseif {$within && !$member} {
      incr intruders
    }
  }
  if {$members == 0 || $outside || $intruders} {
    fail fences "$name: $outside of $members checker cells lie outside, $intruders other cells inside"
  } else {
    pass fences "$name holds its $members cells and no other logic"
  }
  if {$added} {
    puts "note fences: $added buffers of other nets, added by repair or the clock tree, lie in $name"
  }
  if {$diodes} {
    puts "note fences: $diodes antenna diodes on nets of $name's cells lie in $name"
  }
}

# pins
dict for {edge patterns} $pin_groups {
  set wrong {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west  { set ok [expr {$x < 1.0 && $y < $half}] }
        south { set ok [expr {$y < 1.0 && $x < $half}] }
        north { set ok [expr {$y > $side - 1.0 && $x < $half}] }
      }
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {!$ok || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend wrong "[$bterm getName] ($layer)"
      }
    }
  }
  if {[llength $wrong]} {
    fail pins "[llength $wrong] pins off the $edge edge or layer, e.g. [lrange $wrong 0 3]"
  } else {
    pass pins "$edge edge holds {$patterns}"
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $layers] || [lsort -unique $layers] ne "met5"} {
    fail pins "$net pins on {[lsort -unique $layers]}, not met5 straps"
  }
}

# scan chains
set enable_source [net_source [[$block findBTerm scan_en] getNet]]
set in_chain {}
set lengths {}
dict for {clock numbers} $chain_numbers {
  foreach number $numbers {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set chain {}
    set ended 0
    while {[llength $chain] < 100000} {
      set next {}
      set frontier [list $net]
      while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [net_loads $current] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $inst
          } elseif {[is_buffer $inst]} {
            lappend frontier [[$inst findITerm X] getNet]
          }
        }
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$number\]"} {
            set ended 1
          }
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set inst [lindex $next 0]
      lappend chain $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended || ![llength $chain]} {
      fail chains "chain $number does not run from scan_in to scan_out ([llength $chain] registers traced)"
      continue
    }
    set foreign 0
    foreach inst $chain {
      if {[clock_domain $inst] ne $clock} {
        incr foreign
      }
      if {[dict exists $in_chain [$inst getName]]} {
        fail chains "[$inst getName] is in two chains"
      }
      dict set in_chain [$inst getName] $number
      set enable_net [[$inst findITerm SCE] getNet]
      if {![info exists enable_checked([$enable_net getName])]} {
        set enable_checked([$enable_net getName]) [expr {[net_source $enable_net] eq $enable_source}]
      }
      if {!$enable_checked([$enable_net getName])} {
        fail chains "[$inst getName] has SCE off scan_en"
      }
    }
    if {$foreign} {
      fail chains "chain $number on $clock holds $foreign registers of another clock"
    }
    set last [lindex $chain end]
    # The core and AXI ports are synchronous to their own clocks.
    lassign [net_source [[$last findITerm D] getNet]] kind source
    set synchronous_port [expr {$kind eq "port" && ([string match core_* $source] && $clock eq "clk_core" \
      || [string match axi_* $source] && $clock eq "clk_axi")}]
    if {!$synchronous_port && ($kind ne "inst" || [string match *conb* [[$source getMaster] getName]] \
      || ([is_scan_flop $source] && [clock_domain $source] ne $clock))} {
      fail chains "chain $number ends on a synchronizer's first stage, [$last getName]"
    }
    dict lappend lengths $clock [llength $chain]
    pass chains "chain $number on $clock, [llength $chain] registers"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $in_chain [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  fail chains "$unchained scan flops are in no chain"
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2} {
    fail chains "chain lengths on $clock differ by $spread ({$counts})"
  }
}

# routing layers in the flow's settings
if {$signal_layers ne "met1-met4" || $clock_layers ne "met3-met4" || $supply_layers ne {met4 met5}} {
  fail layers "signals $signal_layers, clocks $clock_layers, supply {$supply_layers}"
} else {
  pass layers "signals $signal_layers, clock trunks $clock_layers, grid {$supply_layers}"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
