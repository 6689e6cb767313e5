source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/mend_procs.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/global.odb
read_mode func
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# scan chains by location, four on each clock
set chains [scan_stitch {clk_core {0 1 2 3} clk_axi {4 5 6 7}} [dbu 50.0]]
set record [open $flow_dir/scan_chains.txt w]
foreach chain $chains {
  puts $record $chain
  puts "place: chain [lindex $chain 0] on [lindex $chain 1], [lindex $chain 2] registers"
}
close $record

# A buffer behind every scan_in port, as behind the other inputs. It is made
# in the database, because insert_buffer crashes here (signal 11).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
foreach number {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in${number}_buffer]
  set buffered [odb::dbNet_create $block scan_in${number}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# constant nets behind buffers
# Synthesis leaves a buffer or an inverter behind a tie cell on some constant
# outputs of a module. Repair leaves constant nets alone, so one such buffer
# drove 1.6 mm of wire to an SRAM data input at 3.3 ns of slew at ss, and the
# 72 of them held most of the misses that were left after repair on the
# global routes (run route_eighth_pass). Each one is taken out and its loads
# join the tie's net of the same level; the tie repair below then gives each
# load a tie of its own. A buffer that drives a port stays.
proc tie_net {tie pin} {
  set iterm [$tie findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_constant_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set round 1
  while {$round} {
    set round 0
    foreach inst [$block getInsts] {
      if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] whole kind]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        continue
      }
      set tie ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          set tie [$iterm getInst]
          set level [[$iterm getMTerm] getName]
        }
      }
      if {$tie eq ""} {
        continue
      }
      if {[string match *inv $kind]} {
        set level [expr {$level eq "HI" ? "LO" : "HI"}]
      }
      set target [tie_net $tie $level]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $target
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr round
    }
  }
  puts "place: $removed buffers and inverters behind tie cells removed"
}
remove_constant_buffers

# tie cells
# Synthesis shares one tie cell over loads all across the die. Each load gets
# its own, beside it, before the wires are repaired.
set tie_library [get_name [get_property [lindex [get_lib_cell sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI

# electrical repair and legal placement
# Both modes hold scan_en and scan_mode constant, and repair leaves constant
# nets alone. Their case analysis is lifted for repair, because scan_en
# reaches every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
global_connect
write_db $flow_dir/place_repaired.odb
# Tie repair puts each tie cell beside its load, but in no fence group, so
# one of the checker's reset synchronizer came to lie a row above
# core_checker (run route_eighteenth_pass). A tie cell joins the fence of
# its loads (flow/mend_procs.tcl).
join_tie_cells_to_fences
join_fences

# A tie cell abutting some cells breaks npc.2 (7 markers in run
# route_eighth_pass), so each one keeps a site free on either side, in this
# stage and in each later one that legalizes. The legalizer had stopped with
# signal 11 in PlacementDRC::checkPadding on that padding when it was first
# tried (commit 9d99802); on the placement of run route_eighth_pass it now
# completes.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $flow_dir/place.odb
