set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every flip-flop becomes its scan twin with SCE on scan_en
proc scan_swap {} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      if {[regexp {__(df|edf|dl)[a-z]+_\d+$} $master] && ![string match *dlclkp* $master]} {
        lappend plain "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  if {[llength $plain]} {
    error "scan: [llength $plain] storage cells have no scan twin, e.g. [lrange $plain 0 4]"
  }
  return $swapped
}

# where a net's value comes from, looking through buffers: {port NAME}, {inst INST} or {none}
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_domain {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  set first [$net getName]
  if {[info exists clock_of_net($first)]} {
    return $clock_of_net($first)
  }
  while {1} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      set clock_of_net($first) $source
      return $source
    }
    if {$kind ne "inst"} {
      error "scan: [$inst getName] has no clock"
    }
    set master [[$source getMaster] getName]
    # an inverter, or a clock delay cell of the tree's skew balancing
    if {[regexp {__(clkinv|inv|clkdlybuf4s\d+)\w*_\d+$} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match *dlclkp* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      error "scan: the clock of [$inst getName] passes through $master"
    }
  }
}

# Stitch the scan flops of each domain into its chains by location. chains is
# a dict of clock port to chain numbers.
proc scan_stitch {chains strip} {
  set block [ord::get_db_block]

  # registers by domain
  set domain {}
  set members {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_domain $inst]
    if {![dict exists $chains $clock]} {
      error "scan: [$inst getName] is clocked by $clock, which has no chains"
    }
    dict set domain [$inst getName] $clock
    dict lappend members $clock $inst
  }

  # Synchronizer first stages (D from another domain, an asynchronous port or
  # a tie) must not end a chain, and each is followed by the register it feeds.
  # The core and AXI ports are synchronous to their own clocks.
  set port_clocks {core_* clk_core axi_* clk_axi}
  set follower {}
  set followed {}
  set no_end {}
  foreach clock [dict keys $members] {
    foreach inst [dict get $members $clock] {
      lassign [net_source [[$inst findITerm D] getNet]] kind source
      set first 0
      if {$kind eq "port"} {
        set first 1
        foreach {pattern port_clock} $port_clocks {
          if {[string match $pattern $source] && $port_clock eq $clock} {
            set first 0
          }
        }
      } elseif {$kind eq "none"} {
        set first 1
      } elseif {[string match *conb* [[$source getMaster] getName]]} {
        set first 1
      } elseif {[is_scan_flop $source] && [dict get $domain [$source getName]] ne $clock} {
        set first 1
      }
      if {!$first} {
        continue
      }
      dict set no_end [$inst getName] 1
      set next {}
      foreach iterm [net_loads [[$inst findITerm Q] getNet]] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] == 1 && ![dict exists $followed [[lindex $next 0] getName]]} {
        dict set follower [$inst getName] [lindex $next 0]
        dict set followed [[lindex $next 0] getName] 1
      }
    }
  }

  set report {}
  dict for {clock numbers} $chains {
    if {![dict exists $members $clock]} {
      error "scan: no registers on $clock"
    }

    # serpentine order in bands of the strip height
    set keyed {}
    foreach inst [dict get $members $clock] {
      if {[dict exists $followed [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set band [expr {int($y / $strip)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 2]
      while {$inst ne ""} {
        lappend order $inst
        set inst [expr {[dict exists $follower [$inst getName]] ? [dict get $follower [$inst getName]] : ""}]
      }
    }

    # Balanced cuts, never between a synchronizer's two stages. A chain that
    # would end on a register that must not end one ends on the nearest plain
    # register before it instead.
    set count [llength $numbers]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set end [expr {($index + 1) * $total / $count}]
      if {$end < $total && [dict exists $follower [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
      }
      set chain [lrange $order $start [expr {$end - 1}]]
      if {[dict exists $no_end [[lindex $chain end] getName]]} {
        for {set last [expr {[llength $chain] - 2}]} {$last >= 0} {incr last -1} {
          set name [[lindex $chain $last] getName]
          if {![dict exists $no_end $name] && ![dict exists $follower $name] && ![dict exists $followed $name]} {
            break
          }
        }
        if {$last < 0} {
          error "scan: chain [lindex $numbers $index] has no register that may end it"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      }
      set number [lindex $numbers $index]
      scan_connect $number $chain
      lappend report [list $number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      set start $end
    }
  }
  return $report
}

# scan_in -> SCD ... Q -> scan_out for one chain
proc scan_connect {number chain} {
  set block [ord::get_db_block]

  # past any input buffer
  set net [port_net "scan_in\[$number\]"]
  while {[llength [net_loads $net]] == 1 && [is_buffer [[lindex [net_loads $net] 0] getInst]]} {
    set net [[[[lindex [net_loads $net] 0] getInst] findITerm X] getNet]
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low, through buffers. The buffer nearest the tie is
  # fed by the chain instead, and the tie goes once nothing else uses it.
  set bterm [$block findBTerm "scan_out\[$number\]"]
  set sink ""
  set port_side [$bterm getNet]
  while {1} {
    set driver [net_driver $port_side]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set port_side [$sink getNet]
  }
  set tie [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$sink eq ""} {
    $bterm disconnect
    $bterm connect $net
  } else {
    $sink disconnect
    $sink connect $net
  }
  if {$tie ne "" && [string match *conb* [[$tie getMaster] getName]]} {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && ([llength [net_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}
