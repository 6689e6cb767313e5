source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
set_thread_count $threads

read_corner_views
read_db $flow_dir/place.odb
# tie cells keep a free site on either side (see the placement stage)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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

# clock gates split by location
# A gate drives its whole entry, spread over up to 500 um, so the subtree
# behind it was two or three levels deep and the gate was clocked up to
# 2.9 ns ahead of the registers that drive its enable. Each gate is copied,
# with the same inputs, until every copy drives at most 6 registers that lie
# together, and the copy is placed among them. At 20 registers a copy, its
# output reached 0.59 ns of slew at the slow corner. At 12, the copies drove
# 7 to 12 registers, and all 600 register clock pins over the sign-off
# command's 150 ps at the typical corner, on placement parasitics, lay behind
# copies with 8 to 11 (run route_ninth_pass, tree stage; 1,531 pins over at
# sign-off in run route_eighth_pass). With 6, 60 pins were still over, all
# but 4 behind copies whose 4 or 5 registers spread over up to 336 um of
# half-perimeter, so a copy's registers also lie within 120 um.
proc split_sinks {sinks limit span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $dx + $dy <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set copies 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term getInst] ne $gate} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
  }
  set groups [split_sinks $sinks 6 [dbu 120.0]]
  set number 0
  foreach members [lrange $groups 1 end] {
    incr number
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$number"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign $sink term x y
      $term disconnect
      $term connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    incr copies
  }
  if {$number > 0} {
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups 0] {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
  }
}
# clock port buffers beside their pins
# Placement left the clk_axi port buffer far enough from its pin for 0.63 ns
# of slew at its input. Every buffer between a clock pin and the tree root is
# moved to the pin and legalized there.
set core [$block getCoreArea]
foreach port {clk_core clk_axi} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 10], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 10], ([$box yMin] + [$box yMax]) / 2))}]
  set net [port_net $port]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation $x $y
    puts "cts: [$buffer getName] moved beside $port"
    set net [[$buffer findITerm X] getNet]
  }
}

global_connect
detailed_placement
puts "cts: $copies clock gate copies added"

# clock trees
# The clock gates stay on the clock. The tree builder gives them a tree of
# their own beside the register tree, both from the root buffer, and the
# registers behind a gate come out up to 1.3 ns ahead of the rest; the skew
# balancing below delays them to the latest group.
# Dummy loads are left out, because they could not be legalized.
set roots {}
foreach port {clk_core clk_axi} {
  set buffer [[lindex [net_loads [port_net $port]] 0] getInst]
  lappend roots [[[$buffer findITerm X] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $roots -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# macro clock pins on the register tree
# Each pin goes on the leaf whose register lies nearest, and one level higher
# for every 450 um to that register, since the buffered wire to the pin takes
# about as long as one level for that length.
proc hang_on_tree {term sinks extra} {
  global hung_pins
  lassign [$term getAvgXY] found x y
  set nearest [dict create]
  foreach sink $sinks {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![dict exists $nearest $net] || $distance < [dict get $nearest $net]} {
      dict set nearest $net $distance
    }
  }
  # at most three hung pins on one tree net, since a net that took every
  # clock gate of a buffer's entries, when the gates were hung as well,
  # reached 0.75 ns of slew
  foreach {leaf distance} [lsort -stride 2 -index 1 -integer [dict get $nearest]] {
    set net $leaf
    set levels [expr {min(4, $extra + round([um $distance] / 450.0))}]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![info exists hung_pins($net)] || $hung_pins($net) < 3} {
      break
    }
  }
  incr hung_pins($net)
  # An isolation buffer beside the tap's driver carries the wire to the pin,
  # so that the tap net takes one small input instead of that wire. Hung
  # straight on the tree, the pins and their wires slowed the nets that they
  # hung on, and the leaf buffers' inputs of clk_core spread over 1.32 ns at
  # the slow corner against 0.42 ns for the tree without them, and 0.42 ns
  # with the isolation buffers (placement parasitics, trial on the placed
  # database of commit a044a9d).
  global block hang_count
  set iso [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] "clkhang_[incr hang_count]"]
  [$iso findITerm A] connect $net
  set iso_net [odb::dbNet_create $block "clkhang_${hang_count}_net"]
  $iso_net setSigType CLOCK
  [$iso findITerm X] connect $iso_net
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  }
  $iso setLocation $x $y
  $iso setPlacementStatus PLACED
  $term connect $iso_net
  return [format "%s/%s on %s, %d levels above leaf %s, %.1f um from its nearest register" \
    [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] $level [$leaf getName] [um $distance]]
}

foreach port {clk_core clk_axi} {
  set register_sinks($port) {}
  lassign [clock_network $port 0] trunks leaves
  foreach net $leaves {
    foreach sink [net_loads $net] {
      if {[regexp {__s?df} [[[$sink getInst] getMaster] getName]]} {
        lassign [$sink getAvgXY] found x y
        lappend register_sinks($port) [list $x $y $net]
      }
    }
  }
}
# The macros hang one level higher than their distance asks for, because a
# macro clock pin behind its isolation buffer and wire came out as the latest
# sink, which sets the target of the balancing for every other group.
foreach entry $macro_clocks {
  lassign $entry term root
  puts "cts: [hang_on_tree $term $register_sinks(clk_core) 1]"
}
global_connect

# clock port buffers
# The port buffers that placement put on the clock inputs are too weak for
# the wire to the root of the tree (1.7 ns at the slow corner in a buf_2).
# They are sized up after the tree is built, since a clock buffer there
# makes the tree builder chain its delay buffers.
# Each one is also moved to the core edge beside its port: placed 380 um
# away, the clk_core buffer left 0.66 ns of slew on the port net at ss
# against the specification's 0.5 ns (run route_eighth_pass). The wire from
# there to the root is buffered below.
foreach port {clk_core clk_axi} {
  set buffer [[lindex [net_loads [port_net $port]] 0] getInst]
  $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set margin [dbu 5.0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  puts "cts: [$buffer getName] behind $port is now a clkbuf_16 at ([um $x], [um $y])"
}


# long clock wires
# Each SRAM clock pin lies on the far side of its macro, up to 1.5 mm from
# the nearest register, so its wire is buffered.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400

# skew balancing
# A tree buffer that drives sinks and other tree cells would pass the delay
# cells of its sinks on to every group below it (flow/mend_procs.tcl), so its
# sinks first move to the nearest leaf below it.
source flow/clock_balance.tcl
source flow/mend_procs.tcl
foreach port {clk_core clk_axi} {
  puts "cts: [llength [unmix_clock_drivers $port]] sinks moved off drivers of other tree cells on $port"
}
balance_clock_skew 4 0.12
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
# Gate cloning is left out, because a clone of main-copy logic can land in a
# checker fence, where it may not be legalized.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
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
