# Clock skew balancing after the tree is built
#
# The tree builder balances the register tree and the clock-gate tree each on
# its own, and the macro clock pins, hung on the register tree afterwards,
# come last. At the slow corner the groups of clk_core spread over 1.6 ns
# (trial on the placed database of commit 2101578). Each group of sinks on
# one driver (a leaf buffer, a clock gate or a macro's clock buffer) is timed
# at the slow corner with the derates of the constraints, and every group
# that arrives more than a step ahead of the latest group of its clock gets
# clock delay cells ahead of its driver. The first round asks for a little
# less than the gap; later rounds read each cell's delay in place and close
# the rest, making a cell smaller or taking it out where a group overshot.

# delay cells with their delay at the slow corner, driving one clock buffer
set balance_cells {
  sky130_fd_sc_hd__clkbuf_2 0.21
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.53
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
}
set balance_count 0

# latest rising clock arrival at a pin at the slow corner: {clock seconds}
proc slow_rise_arrival {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        if {$corner ne "slow"} {
          continue
        }
        set time [$path arrival]
        if {![llength $found] || $time > [lindex $found 1]} {
          set found [list $clock $time]
        }
      }
      $paths finish
    }
  }
  return $found
}

# the input of a driver that carries the clock
proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return ""
}

# {driver {clock arrival}}: latest sink arrival behind each driver
proc sink_groups {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set is_gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set is_gate 1
      }
    }
    if {$is_gate} {
      continue
    }
    set arrival [slow_rise_arrival $pin]
    if {![llength $arrival]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set name [[$driver getInst] getName]
    lassign $arrival clock time
    if {![dict exists $groups $name] || $time > [lindex [dict get $groups $name] 1]} {
      dict set groups $name [list $clock $time]
    }
  }
  return $groups
}

# the cell whose delay lies nearest to the wanted delay, none under a step
proc balance_cell {wanted} {
  global balance_cells
  set best ""
  set error 1e9
  foreach {master delay} $balance_cells {
    if {abs($delay - $wanted) < $error} {
      set best $master
      set error [expr {abs($delay - $wanted)}]
    }
  }
  return $best
}

# a delay cell ahead of the driver's clock input, placed at the driver
proc insert_delay_cell {driver master} {
  global block balance_count
  set input [clock_input $driver]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbal_[incr balance_count]"]
  [$cell findITerm A] connect $net
  set new_net [odb::dbNet_create $block "clkbal_${balance_count}_net"]
  $new_net setSigType CLOCK
  [$cell findITerm X] connect $new_net
  $input disconnect
  $input connect $new_net
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $cell
  }
  return $cell
}

# the delay cells already ahead of a driver, nearest first
proc delay_chain {driver} {
  set chain {}
  set inst $driver
  while {1} {
    set driving [net_driver [[clock_input $inst] getNet]]
    if {$driving eq "" || ![string match clkbal_* [[$driving getInst] getName]]} {
      break
    }
    set inst [$driving getInst]
    lappend chain $inst
  }
  return $chain
}

# the delay of each delay cell in place, averaged over each master, replaces
# the table's figure
proc calibrate_balance_cells {} {
  global block balance_cells
  set sums {}
  foreach inst [$block getInsts] {
    if {![string match clkbal_* [$inst getName]]} {
      continue
    }
    set in [slow_rise_arrival [get_pins [$inst getName]/A]]
    set out [slow_rise_arrival [get_pins [$inst getName]/X]]
    if {![llength $in] || ![llength $out]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict lappend sums $master [expr {([lindex $out 1] - [lindex $in 1]) * 1e9}]
  }
  dict for {master delays} $sums {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays]}]
    puts [format "cts balance: %s takes %.3f ns in place (%d cells, table %.3f)" $master $mean [llength $delays] [dict get $balance_cells $master]]
    dict set balance_cells $master $mean
  }
}

# a delay cell taken out again
proc remove_delay_cell {cell} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm X] getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $cell} {
      lappend loads $term
    }
  }
  odb::dbInst_destroy $cell
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbNet_destroy $out_net
}

proc percentiles {values} {
  set values [lsort -real $values]
  set n [llength $values]
  return [format "min %.3f p10 %.3f p50 %.3f p90 %.3f max %.3f" [lindex $values 0] \
    [lindex $values [expr {$n / 10}]] [lindex $values [expr {$n / 2}]] [lindex $values [expr {$n * 9 / 10}]] [lindex $values end]]
}

proc balance_clock_skew {rounds step {undershoot 0.85}} {
  global block balance_cells
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups [sink_groups]
    set latest {}
    set earliest {}
    dict for {name entry} $groups {
      lassign $entry clock time
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
      if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
        dict set earliest $clock $time
      }
    }
    if {$round == 1} {
      set target $latest
      set order {}
      dict for {name entry} $groups {
        lappend order [list $name {*}$entry]
      }
      foreach entry [lrange [lsort -real -decreasing -index 2 $order] 0 9] {
        lassign $entry name clock time
        puts [format "cts balance: late group %s on %s at %.3f ns" $name $clock [expr {$time * 1e9}]]
      }
    }
    set by_clock {}
    dict for {name entry} $groups {
      dict lappend by_clock [lindex $entry 0] [expr {[lindex $entry 1] * 1e9}]
    }
    dict for {clock values} $by_clock {
      puts "cts balance round $round: $clock [llength $values] groups, [percentiles $values]"
    }
    dict for {clock time} $latest {
      puts [format "cts balance round %d: %s groups from %.3f to %.3f ns, spread %.3f ns" $round $clock \
        [expr {[dict get $earliest $clock] * 1e9}] [expr {$time * 1e9}] \
        [expr {($time - [dict get $earliest $clock]) * 1e9}]]
    }
    if {$round == $rounds} {
      break
    }
    if {$round > 1} {
      calibrate_balance_cells
      set undershoot 1.0
    }
    set added 0
    set changed 0
    set removed 0
    set largest [lindex $balance_cells end]
    dict for {name entry} $groups {
      lassign $entry clock time
      set deficit [expr {([dict get $target $clock] - $time) * 1e9}]
      set driver [$block findInst $name]
      set chain [delay_chain $driver]
      if {$deficit > $step} {
        # more delay: the remaining deficit in as few cells as the largest allows
        while {$deficit > $step} {
          set wanted [expr {min($deficit * $undershoot, $largest)}]
          set master [balance_cell $wanted]
          set delay [dict get $balance_cells $master]
          if {$delay > $deficit + $step} {
            break
          }
          set driver [insert_delay_cell $driver $master]
          set deficit [expr {$deficit - $delay}]
          incr added
        }
      } elseif {$deficit < -$step && [llength $chain]} {
        # too much: the nearest delay cell is made one size smaller or removed
        set cell [lindex $chain 0]
        set masters [dict keys $balance_cells]
        set index [lsearch -exact $masters [[$cell getMaster] getName]]
        if {$index > 0} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index - 1}]]]
          incr changed
        } else {
          remove_delay_cell $cell
          incr removed
        }
      }
    }
    puts "cts balance round $round: $added delay cells added, $changed made smaller, $removed removed"
  }
}
