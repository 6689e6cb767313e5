# Procedures of the stages after placement, which time both corners.

proc read_corner_views {} {
  global tech_lef cell_lef macro_lefs slow_lib fast_lib macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach lib $macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc set_layer_parasitics {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# The clock network, traced from the clock ports through buffers, inverters
# and the clock pins of clock gates. A trunk net drives only those, a leaf net
# drives registers or macros; an antenna diode counts as neither. Without
# through_gates, the tree stops at the clock gates, which then count as sinks.
proc clock_network {ports {through_gates 1}} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set trunks {}
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 1
    set next {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__diode_\d+$} $master]} {
        # an antenna diode is neither a tree cell nor a sink
        continue
      }
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } elseif {$through_gates && [regexp {__s?dlclkp_\d+$} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend next [[$inst findITerm GCLK] getNet]
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
    foreach net $next {
      if {$net ne "NULL" && [lsearch -exact $trunks $net] < 0 && [lsearch -exact $leaves $net] < 0} {
        lappend pending $net
      }
    }
  }
  return [list $trunks $leaves]
}

proc report_corner_slack {label} {
  foreach corner {slow fast} {
    foreach clock {clk_core clk_axi} {
      foreach delay {max min} {
        set paths [find_timing_paths -corner $corner -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        set slack none
        if {[llength $paths]} {
          set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts "$label: $corner $clock [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
      }
    }
  }
}

# Antenna repair with the fences open
# The repair's legalization cannot bring a diode into an exclusive fence, to
# whose group it does not belong, and failed on 527 of 5,558 diodes, which
# stopped the stage. The fences are therefore opened while the repair runs;
# then a diode in a fence joins its group if its net has a pin on a cell of
# that group, and the fences close, so that the legalizer moves the others
# out: a diode of another net in a fence broke the floorplan check's fence
# item 444 times (run route_eighth_pass). Returns the number of diodes in the
# design and the number that joined a fence now.
proc repair_antennas_in_fences {margin args} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    $region setRegionType INCLUSIVE
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $margin {*}$args
  set joined 0
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    incr diodes
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set group [lindex [$region getGroups] 0]
      foreach box [$region getBoundaries] {
        if {[$inst getGroup] ne "NULL" || $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getGroup] eq $group} {
            $group addInst $inst
            incr joined
            break
          }
        }
      }
    }
  }
  foreach region [$block getRegions] {
    $region setRegionType EXCLUSIVE
  }
  return [list $diodes $joined]
}
