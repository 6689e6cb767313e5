# Procedures of the clock-skew and fence mend, shared by the placement stage
# (tie cells), the tree stage (drivers of sinks and tree cells) and the mend
# round (flow/mend.tcl). They need flow/library.tcl and flow/scan.tcl, and the
# clock procedures flow/corners.tcl and flow/clock_balance.tcl.

# Tie cells in the fence of the cells that they serve
# A tie cell joins no fence group when repair puts it beside its load, and
# one that lay a row above core_checker stayed outside it (run
# route_eighteenth_pass, u_reset_core_check/stage[0]$_DFF_PN0__14313). Each
# tie cell whose loads all belong to one fence group joins that group, and
# one that lies outside the group's region is moved to the nearest point
# inside it, for the legalizer to place. Returns the moved cells.
proc join_tie_cells_to_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set group [[$load getInst] getGroup]
        if {[lsearch -exact $groups $group] < 0} {
          lappend groups $group
        }
      }
    }
    if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
      continue
    }
    set group [lindex $groups 0]
    $group addInst $inst
    incr joined
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach box [$region getBoundaries] {
      set nx [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set ny [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    lassign $best distance nx ny
    if {$distance > 0} {
      $inst setLocation $nx $ny
      $inst setPlacementStatus PLACED
      lappend moved [format "%s from (%.2f, %.2f) to (%.2f, %.2f) um into %s" [$inst getName] \
        [um $x] [um $y] [um $nx] [um $ny] [$group getName]]
    }
  }
  puts "fences: $joined tie cells joined the fence of their loads, [llength $moved] moved into it"
  foreach line $moved {
    puts "fences: tie cell $line"
  }
  return $moved
}

# kind of a cell on a clock net: tree (buffer, inverter, delay cell or the
# clock pin of a clock gate), diode, or sink (a register or macro clock pin)
proc clock_load_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__diode_\d+$} $master]} {
    return diode
  }
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
    return tree
  }
  if {[regexp {__s?dlclkp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return tree
  }
  return sink
}

proc is_clock_gate {inst} {
  return [regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]
}

# the output term of a tree cell
proc clock_output {inst} {
  foreach name {X Y GCLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return ""
}

# The sink groups of one clock: a dict from the name of each tree cell that
# drives sinks to {sinks tree_loads}, each a list of iterms.
proc clock_groups {port} {
  lassign [clock_network $port] trunks leaves
  set groups {}
  foreach net [concat $trunks $leaves] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set sinks {}
    set tree {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      switch [clock_load_kind $iterm] {
        sink {lappend sinks $iterm}
        tree {lappend tree $iterm}
      }
    }
    if {[llength $sinks]} {
      dict set groups [[$driver getInst] getName] [list $sinks $tree]
    }
  }
  return $groups
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# latest slow-corner clock arrival over a group's sinks, in ns
proc group_arrival {sinks} {
  set latest 0.0
  foreach iterm $sinks {
    set latest [expr {max($latest, [slow_clock_arrival [iterm_pin $iterm]])}]
  }
  return [expr {$latest * 1e9}]
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Drivers of sinks and of other tree cells
# The skew balancing puts delay cells ahead of the driver of each group of
# sinks. Where that driver also drives other tree cells, the delay reaches
# every group below it as well, which the balancing does not count: in run
# route_eighteenth_pass clkbuf_6_35__f_net82_regs drove one register and the
# delay chains of seven leaf buffers, got 1.2 ns of delay cells for its
# register, and its seven leaves came out 0.8 ns after the other groups of
# clk_core (1.031 ns of skew at sign-off). Each sink of such a driver moves
# to the leaf below it whose sinks lie nearest, found through single-load
# buffers and delay cells (never through a clock gate), or, where there is
# none, to a clkbuf_4 of its own on the driver's net. Returns the moves as
# {sink host} pairs, the host being the leaf's name or that of the new buffer.
proc unmix_clock_drivers {port} {
  global block unmix_count
  if {![info exists unmix_count]} {
    set unmix_count 0
  }
  set moves {}
  dict for {name entry} [clock_groups $port] {
    lassign $entry sinks tree
    if {![llength $tree]} {
      continue
    }
    set driver [$block findInst $name]
    set hosts {}
    foreach load $tree {
      set inst [$load getInst]
      if {[is_clock_gate $inst]} {
        continue
      }
      while {1} {
        set out [[clock_output $inst] getNet]
        set next {}
        set has_sink 0
        foreach iterm [$out getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          switch [clock_load_kind $iterm] {
            sink {set has_sink 1}
            tree {lappend next $iterm}
          }
        }
        if {!$has_sink && [llength $next] == 1 && ![is_clock_gate [[lindex $next 0] getInst]]} {
          set inst [[lindex $next 0] getInst]
          continue
        }
        break
      }
      if {$has_sink && ![llength $next]} {
        set leaf_sinks {}
        foreach iterm [$out getITerms] {
          if {![$iterm isOutputSignal] && [clock_load_kind $iterm] eq "sink"} {
            lappend leaf_sinks $iterm
          }
        }
        lappend hosts [list $inst $out {*}[centroid $leaf_sinks]]
      }
    }
    if {![llength $hosts]} {
      lassign [centroid $sinks] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] "clkunmix_[incr unmix_count]"]
      [$buffer findITerm A] connect [[clock_output $driver] getNet]
      set net [odb::dbNet_create $block "clkunmix_${unmix_count}_net"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[$driver getGroup] ne "NULL"} {
        [$driver getGroup] addInst $buffer
      }
      set hosts [list [list $buffer $net $x $y]]
    }
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      set best ""
      foreach host $hosts {
        lassign $host inst net hx hy
        set distance [expr {abs($hx - $x) + abs($hy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $inst $net]
        }
      }
      lassign $best distance inst net
      $sink disconnect
      $sink connect $net
      lappend moves [list "[[$sink getInst] getName]/[[$sink getMTerm] getName]" [$inst getName]]
      puts [format "clock mend: %s/%s moved from %s to %s, %.1f um away" [[$sink getInst] getName] \
        [[$sink getMTerm] getName] $name [$inst getName] [um $distance]]
    }
  }
  return $moves
}

# the tree cells from a group's driver up to the clock root, driver first
proc clock_path {inst} {
  set path {}
  while {$inst ne ""} {
    lappend path $inst
    set input [clock_input $inst]
    if {$input eq ""} {
      break
    }
    set driving [net_driver [$input getNet]]
    set inst [expr {$driving eq "" ? "" : [$driving getInst]}]
  }
  return $path
}

# delay of a cell in place at the slow corner, in ns
proc cell_delay {inst} {
  set in [slow_clock_arrival [iterm_pin [clock_input $inst]]]
  set out [slow_clock_arrival [iterm_pin [clock_output $inst]]]
  return [expr {($out - $in) * 1e9}]
}

# Skew mend on a built tree, from the arrivals timed in place
# Every group of sinks of each clock (after unmix_clock_drivers) is timed at
# the slow corner, and the median group arrival is the target. The delay
# cells (clkbal_*) are visited from the root down: where every group below
# one arrives more than window after the target, the cell is taken out or
# made smaller, by the least that brings the earliest of those groups within
# the window, or else by the most that keeps it after the target, and the
# groups below count the change. The groups move no further than that,
# because their paths were repaired with the clock as it was: seven leaves of
# clk_core brought 0.85 ns earlier would have lost that much setup slack on
# paths with +0.178 ns at sign-off (run route_twentieth_pass). Groups still
# more than window ahead of the target then get delay cells ahead of their
# driver, as in the balancing of the tree stage. Groups still late without a
# delay cell above them are reported. Returns the number of cells changed.
proc mend_clock_skew {port window} {
  global block balance_cells balance_count
  report_worst_slack -max > /dev/null
  set groups [clock_groups $port]
  if {![dict size $groups]} {
    error "clock mend: no sink group on $port"
  }
  set arrival {}
  set below {}
  set depth {}
  set delay {}
  dict for {name entry} $groups {
    dict set arrival $name [group_arrival [lindex $entry 0]]
    set path [clock_path [$block findInst $name]]
    set level [llength $path]
    foreach inst $path {
      incr level -1
      if {[string match clkbal_* [$inst getName]]} {
        dict lappend below [$inst getName] $name
        dict set depth [$inst getName] $level
        if {![dict exists $delay [$inst getName]]} {
          dict set delay [$inst getName] [cell_delay $inst]
        }
      }
    }
  }
  set values [lsort -real [dict values $arrival]]
  set target [lindex $values [expr {[llength $values] / 2}]]
  puts [format "clock mend: %s %d groups from %.3f to %.3f ns, target %.3f ns, window %.3f ns" $port \
    [llength $values] [lindex $values 0] [lindex $values end] $target $window]

  # a cell's delay in place against the table gives the scale of a smaller master
  set masters [dict keys $balance_cells]
  set changed 0
  set order {}
  dict for {name level} $depth {
    lappend order [list $name $level]
  }
  foreach entry [lsort -integer -index 1 $order] {
    set name [lindex $entry 0]
    set excess 1e9
    foreach group [dict get $below $name] {
      set excess [expr {min($excess, [dict get $arrival $group] - $target)}]
    }
    if {$excess <= $window} {
      continue
    }
    set cell [$block findInst $name]
    set master [[$cell getMaster] getName]
    set index [lsearch -exact $masters $master]
    set now [dict get $delay $name]
    set scale [expr {$index >= 0 ? $now / [dict get $balance_cells $master] : 1.0}]
    # the options: out, or each smaller master
    set best ""
    set options [list [list "" $now]]
    for {set smaller 0} {$smaller < $index} {incr smaller} {
      set candidate [lindex $masters $smaller]
      lappend options [list $candidate [expr {$now - $scale * [dict get $balance_cells $candidate]}]]
    }
    # the smallest change that brings the earliest group below within the
    # window, else the largest that does not take it ahead of the target
    foreach option $options {
      lassign $option candidate cut
      if {$cut >= $excess - $window && $cut <= $excess && ($best eq "" || $cut < [lindex $best 1])} {
        set best $option
      }
    }
    if {$best eq ""} {
      foreach option $options {
        lassign $option candidate cut
        if {$cut <= $excess && ($best eq "" || $cut > [lindex $best 1])} {
          set best $option
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best candidate cut
    if {$candidate eq ""} {
      remove_delay_cell $cell
      puts [format "clock mend: %s (%s, %.3f ns) taken out, %d groups below %.3f ns or more late" \
        $name $master $now [llength [dict get $below $name]] $excess]
    } else {
      $cell swapMaster [[ord::get_db] findMaster $candidate]
      puts [format "clock mend: %s made %s from %s (%.3f ns less), %d groups below %.3f ns or more late" \
        $name $candidate $master $cut [llength [dict get $below $name]] $excess]
    }
    incr changed
    foreach group [dict get $below $name] {
      dict set arrival $group [expr {[dict get $arrival $group] - $cut}]
    }
  }

  # early groups get delay cells ahead of their driver
  set largest [lindex $balance_cells end]
  dict for {name time} $arrival {
    set deficit [expr {$target - $time}]
    if {$deficit <= $window} {
      continue
    }
    set driver [$block findInst $name]
    set added {}
    while {$deficit > $window} {
      set master [balance_cell [expr {min($deficit, $largest)}]]
      set cell_delay [dict get $balance_cells $master]
      if {$cell_delay > $deficit + $window / 2} {
        break
      }
      set driver [insert_delay_cell $driver $master]
      lappend added "[$driver getName] $master"
      set deficit [expr {$deficit - $cell_delay}]
      incr changed
    }
    puts [format "clock mend: group %s %.3f ns ahead of the target, delay cells %s" $name \
      [expr {$target - $time}] [join $added {, }]]
    dict set arrival $name [expr {$target - $deficit}]
  }
  dict for {name time} $arrival {
    if {$time - $target > $window} {
      puts [format "clock mend: group %s stays %.3f ns after the target, with no delay cell above it to take out" \
        $name [expr {$time - $target}]]
    }
  }
  set values [lsort -real [dict values $arrival]]
  puts [format "clock mend: %s groups expected from %.3f to %.3f ns, %d cells changed" $port \
    [lindex $values 0] [lindex $values end] $changed]
  return $changed
}
