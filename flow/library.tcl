proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_design_views {} {
  global tech_lef cell_lef macro_lefs slow_lib macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Read a mode's constraints and stop on any name that matches nothing.
proc read_mode {mode} {
  global modes
  utl::teeStringBegin
  set failed [catch {
    foreach sdc [dict get $modes $mode] {
      read_sdc $sdc
    }
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints of $mode: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(STA-0[0-9]+).* not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints of $mode name objects that do not exist: [lindex $unmatched 0]"
  }
}

# Stop on any endpoint or port that the mode leaves untimed.
proc check_constrained {mode} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "mode $mode is not fully constrained: [string trim $log]"
  }
}

proc report_clock_slack {mode} {
  foreach clock {clk_core clk_axi} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      set slack none
    }
    puts "wns $mode $clock $slack"
  }
}

# Stage C: from the macros' read data to the registers beside them.
proc report_stage_c {file} {
  set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
  set read_data [get_pins -of_objects $macros -filter "direction == output"]
  report_checks -through $read_data -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $file
  set paths [find_timing_paths -through $read_data -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "stage C: no timed path from the macros' read data"
  }
  set worst [lindex $paths 0]
  puts [format "stage C worst: slack %.3f to %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Buffers, inverters, delay and tie cells added by repair join no fence. One that lands inside a
# fence joins it, because the legalizer cannot move it out of a large fence in
# its reach. Logic of the main copies that the placer left in a fence is moved
# out by the legalizer instead.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|conb)_\d+$} $master]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "fences: $joined added buffers joined the fence they lie in"
}
