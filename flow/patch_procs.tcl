# Procedures of the patch stage (flow/patch.tcl and flow/patch_route.tcl)

# Diodes for a gate pin
# The check's report gives, for each gate pin and layer, the partial side
# area ratio and the limit that the diffusion already on the net allows.
# sky130's limit on met1 to met5 rises from 400 to 2,609 with any diffusion
# over 0.0225 um2, then by 400 for each um2 up to 11,600 at 22.5 um2; a
# diode_2 adds 0.4347 um2. Each pin gets enough diodes for 1.1 times its
# ratio; a ratio over 11,600 / 1.1 cannot be met with diodes (-1).
proc diodes_needed {ratio limit} {
  set target [expr {1.1 * $ratio}]
  if {$target > 11600.0} {
    return -1
  }
  set need [expr {$target <= 2609.0 ? 0.0225 : ($target - 2609.0) / 400.0 + 0.0225}]
  set have [expr {$limit > 400.0 ? ($limit - 2609.0) / 400.0 + 0.0225 : 0.0}]
  return [expr {max(1, int(ceil(($need - $have) / 0.4347)))}]
}

# Reads an antenna report of check_antennas and returns a dict from
# {net pin} to the diodes that the pin needs, and the list of pin and layer
# pairs that more than 8 diodes would not mend. A violation line that the
# parser does not read stops the stage.
proc read_antenna_report {path} {
  set wanted {}
  set left {}
  set net ""
  set pin ""
  set ratio 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
      set count [diodes_needed $ratio $limit]
      if {$count < 0 || $count > 8} {
        lappend left [list $net $pin $ratio $limit]
        continue
      }
      set key [list $net $pin]
      if {![dict exists $wanted $key] || [dict get $wanted $key] < $count} {
        dict set wanted $key $count
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "patch: unparsed violation line in the antenna report: $line"
    }
  }
  close $file
  return [list $wanted $left]
}

# Puts the diodes of read_antenna_report's dict at their gates' cells, each
# in its gate's fence, unplaced by the legalizer yet. Returns the number of
# diodes and the names of their nets. first_number numbers the new cells.
proc add_antenna_diodes {wanted prefix} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set added 0
  set nets {}
  dict for {key count} $wanted {
    lassign $key net_name pin_name
    set db_net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$db_net eq "NULL" || $inst eq "NULL"} {
      error "patch: $net_name or the cell of $pin_name not found"
    }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name ${prefix}_[incr added]
      while {[$block findInst $name] ne "NULL"} {
        set name ${prefix}_[incr added]
      }
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      # a database that an ECO wrote marks the clock nets dont_touch, which
      # refuses the diode
      set untouchable [$db_net isDoNotTouch]
      $db_net setDoNotTouch 0
      [$diode findITerm DIODE] connect $db_net
      $db_net setDoNotTouch $untouchable
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $diode
      }
    }
    if {[lsearch -exact $nets $net_name] < 0} {
      lappend nets $net_name
    }
  }
  return [list $added $nets]
}

proc remove_fillers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc place_fillers {} {
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}

# What each cell is and where, and each signal net's pins, so that the nets
# that an edit touched can be found afterwards.
proc design_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# The signal nets that are new, whose pins changed, or that reach a cell that
# is new, of another master, moved or turned since the snapshot.
proc touched_nets {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Held nets
# The router routes every net that is not special, and in run
# route_thirteenth_pass it rerouted parts of 512 clock nets that it had been
# given routed, and left 18 of them open. So each net that keeps its wires
# is held: its wire is detached from it and kept in the database, the same
# shapes stand on the net as special wires, which the router treats as fixed,
# and the net is marked special. Returns a dict from net name to its wire.
proc hold_nets {keep} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $keep [$net getName]]} {
      continue
    }
    dict set held [$net getName] [hold_net $net]
  }
  return $held
}

# Holds one routed net as above and returns its detached wire.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  return $wire
}

# The held nets get their own wires back and are plain signal nets again.
proc release_nets {held} {
  set block [ord::get_db_block]
  dict for {name wire} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  return [dict size $held]
}

# Buffers at pins that diodes cannot mend
# A long route into a small gate breaks the side-area rule by more than any
# number of diodes can allow: sky130's limit ends at 11,600, and in run
# route_twelfth_pass 34 pins needed more than 8 diodes or were past it, 22
# of them SRAM inputs, whose views give a gate area of 0.06 um2 (set in the
# flow's copy of the SRAM views). A buffer put next to such a pin takes the
# long route on its own input, whose gate area is larger (buf_8: 0.7425 um2,
# 12 times an SRAM input's), and drives the pin over a short new net; the
# routing session adds diodes where the buffer's input still breaks the
# rule. Without -buffer_name, insert_buffer crashed (signal 11 in
# dbBlock::makeNewInstName); the names that it is given get numbers.
# Returns the number of buffers.
proc buffer_antenna_pins {left buffer_cell} {
  set block [ord::get_db_block]
  set pins {}
  foreach item $left {
    dict set pins [lindex $item 1] 1
  }
  set added 0
  foreach pin_name [dict keys $pins] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "patch: the cell of $pin_name not found"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "patch: pin $pin_name not found"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$iterm getNet]
    set untouchable [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin_name] \
      -location [list [um $x] [um $y]] -buffer_name patch_antenna_buffer -net_name patch_antenna_net
    $net setDoNotTouch $untouchable
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
      error "patch: no $buffer_cell found ahead of $pin_name"
    }
    [$driver getInst] setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Worst slew at a pin at the slow corner, rising or falling, in ns; -1 where
# the timer has none.
proc slow_slew {pin} {
  set slew -1.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set text [$vertex slew_scenes_string $transition [sta::find_scenes slow] max false 4]
      if {[string is double -strict $text]} {
        set slew [expr {max($slew, $text)}]
      }
    }
  }
  return $slew
}

# Latest arrival of the rising clock edge at a pin at the slow corner, in s.
proc slow_clock_arrival {pin} {
  set latest 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
          set latest [expr {max($latest, [$path arrival])}]
        }
      }
      $paths finish
    }
  }
  return $latest
}

# Clock buffers whose loads see a slew over limit at the slow corner on the
# extracted routes are made clkbuf_8 (buf_1 to buf_6 buf_8). A stronger
# buffer also brings its loads' clock edge earlier, which unbalances the tree: made
# clkbuf_8 on the routes of run route_twelfth_pass, clkhang_8 reached its
# SRAM 0.16 ns earlier and the clk_core skew rose from 0.498 to 0.648 ns on
# those parasitics. So where the output edge comes over min_shift earlier, a
# clkbuf_1 goes ahead of the buffer, next to it, to take back most of that
# time. A clkbuf_16 is left as it is (copies of it that took half of its
# loads each brought those loads up to 0.4 ns earlier, with the clk_axi skew
# at 0.671 ns), and so are delay cells, gates and inverters; they are
# reported. Returns the names of the resized buffers and of those put ahead.
proc strengthen_clock_drivers {limit min_shift} {
  set block [ord::get_db_block]
  set actions {}
  set resized {}
  foreach net [sta::find_all_clk_nets] {
    set driver NULL
    set worst -1.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [slow_slew $pin])}]
      }
    }
    if {$driver eq "NULL" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {__clkbuf_(\d+)$} $master -> size] && $size < 8} {
      set target sky130_fd_sc_hd__clkbuf_8
    } elseif {[regexp {__buf_(\d+)$} $master -> size] && $size < 8} {
      set target sky130_fd_sc_hd__buf_8
    } else {
      lappend actions [format "%s %s left (%.3f ns on %s)" $name $master $worst [$net getName]]
      continue
    }
    set output [sta::find_pin "$name/[[$driver getMTerm] getName]"]
    report_worst_slack -max > /dev/null
    set before [slow_clock_arrival $output]
    replace_cell $name $target
    report_worst_slack -max > /dev/null
    set shift [expr {($before - [slow_clock_arrival $output]) * 1e9}]
    lappend resized [list $inst $shift $before]
    lappend actions [format "%s %s to %s (%.3f ns, edge %.3f ns earlier)" $name $master $target $worst $shift]
  }
  set changed [lmap entry $resized {[lindex $entry 0] getName}]
  foreach entry $resized {
    lassign $entry inst shift before
    if {$shift <= $min_shift} {
      continue
    }
    set name [$inst getName]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [list "$name/A"] \
      -location [list [um $x] [um $y]] -buffer_name ${name}_ahead -net_name ${name}_ahead_net
    # the command may number the names that it is given
    set added NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set added [$iterm getInst]
      }
    }
    if {$added eq "NULL" || [[$added getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_1"} {
      error "patch: no clkbuf_1 found ahead of $name"
    }
    lappend changed [$added getName]
    report_worst_slack -max > /dev/null
    set now [slow_clock_arrival [sta::find_pin "$name/X"]]
    lappend actions [format "%s gets the clkbuf_1 %s ahead (edge %.3f ns earlier than before the resize)" \
      $name [$added getName] [expr {($before - $now) * 1e9}]]
  }
  foreach action $actions {
    puts "patch: clock driver $action"
  }
  return $changed
}

# Held wires over new cells
# A held net keeps its wires, and a diode that the routing session places
# can come to lie under its met1 wire, where the router then cannot reach
# the diode's pin. This finds, for the given cells, the nets whose wire has
# a li1 or met1 shape, or a via from either, within margin of one of them.
# A net's pins, widened by reach, screen the nets first; its wire shapes are
# read only where that box meets a cell. Given the dict of held nets, it
# reads their special wires instead. Returns pairs of a net's name and a
# cell's (for a plain net, the first cell found).
proc nets_over_cells {cells margin reach {held ""}} {
  set block [ord::get_db_block]
  set size 20000
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
      for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
        dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1 [$inst getName]]
      }
    }
  }
  set low_layers {li1 met1}
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$held ne ""} {
      if {![dict exists $held [$net getName]]} {
        continue
      }
    } elseif {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set x0 {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq ""} {
      continue
    }
    set candidates {}
    for {set bx [expr {($x0 - $reach) / $size}]} {$bx <= ($x1 + $reach) / $size} {incr bx} {
      for {set by [expr {($y0 - $reach) / $size}]} {$by <= ($y1 + $reach) / $size} {incr by} {
        if {[dict exists $boxes $bx,$by]} {
          lappend candidates {*}[dict get $boxes $bx,$by]
        }
      }
    }
    if {![llength $candidates]} {
      continue
    }
    set over 0
    if {$held ne ""} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$sbox getTechLayer] getName]
          }
          if {[lsearch -exact $low_layers $layer] < 0} {
            continue
          }
          foreach box $candidates {
            lassign $box bx0 by0 bx1 by1 cell
            if {[$sbox xMin] < $bx1 && [$sbox xMax] > $bx0 && [$sbox yMin] < $by1 && [$sbox yMax] > $by0} {
              dict set found [list [$net getName] $cell] 1
            }
          }
        }
      }
      continue
    }
    $paths begin $wire
    while {!$over && [$paths getNextPath $path]} {
      while {!$over && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {[lsearch -exact $low_layers $layer] < 0} {
          continue
        }
        foreach box $candidates {
          lassign $box bx0 by0 bx1 by1 cell
          if {[$shape xMin] < $bx1 && [$shape xMax] > $bx0 && [$shape yMin] < $by1 && [$shape yMax] > $by0} {
            dict set found [list [$net getName] $cell] 1
            set over 1
            break
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Pins that break a limit at the slow corner, from report_check_types:
# a list of pin name and value pairs, for check max_slew or
# max_capacitance. A line that names a pin and says VIOLATED but does not
# parse stops the stage.
proc slow_violators {check} {
  utl::teeStringBegin
  report_check_types -$check -violators -scenes slow -max_count 100000
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      error "patch: unparsed $check line: $line"
    }
    dict set pins $pin $value
  }
  return $pins
}

# SRAM read-data outputs near their capacitance limit
# The load of each connected SRAM output at the slow corner, from
# report_check_types on the output's own net, against its limit. Returns the
# pins whose load is over the share (0 to 1) of their limit. An output whose
# line is missing from the report, or does not parse, stops the stage.
proc sram_outputs_near_capacitance_limit {share} {
  set block [ord::get_db_block]
  set near {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set sta_pin [sta::find_pin $pin_name]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "mend: no timing pin $pin_name"
      }
      utl::redirectStringBegin
      report_check_types -max_capacitance -scenes slow -digits 6 -net [$sta_pin net]
      set text [utl::redirectStringEnd]
      set found 0
      foreach line [split $text \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[lindex $fields 0] ne $pin_name} {
          continue
        }
        if {![regexp {^\s*\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)} $line -> limit value slack]} {
          error "mend: unparsed capacitance line: $line"
        }
        set found 1
        incr count
        if {$value > $share * $limit} {
          dict set near $pin_name [list $value $limit]
        }
      }
      if {!$found} {
        error "mend: no capacitance check of $pin_name in: $text"
      }
    }
  }
  puts "capacitance mend: $count SRAM outputs read, [dict size $near] over [expr {round($share * 100)}]% of their limit"
  dict for {pin figures} $near {
    lassign $figures value limit
    puts "capacitance mend: $pin [format %.2f [expr {$value * 1e3}]] fF of [format %.2f [expr {$limit * 1e3}]]"
  }
  return [dict keys $near]
}

# Buffers after the drivers of nets that break a limit
# The repairs above work on their own estimate of each net, and left 22 pins
# over the SDC's 1 ns transition (3 nets of the core checker) and 7 SRAM
# read-data outputs over their capacitance limit in run route_twelfth_pass,
# which the extracted routes show. A buffer next to the driver takes the
# net's route and loads, and the driver sees only the short net to it.
# Returns the names of the drivers.
proc buffer_drivers {pins buffer_cell} {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[dict exists $drivers $name]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [um $x] [um $y]] -buffer_name patch_drive_buffer -net_name patch_drive_net
    dict set drivers $name 1
  }
  return [dict keys $drivers]
}

# Guides along a routed net's own wire
# The guides that the edit session writes (write_guides) for the nets that
# it did not route are not whole: some nets' pieces lie apart, and with them
# the router left 5 clock nets open. A routed net's guides are therefore
# the routing cells of its own wire, on the wire's layers, and of its pins
# on li1 and met1; a via's two layers name each other, as global routing
# writes them. Returns the number of guides.
proc guides_from_wire {net} {
  global gcell_grid
  set tech [ord::get_db_tech]
  if {![info exists gcell_grid]} {
    set grid [[ord::get_db_block] getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set gcell_grid [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}]]
  }
  lassign $gcell_grid x_origin y_origin x_pitch y_pitch
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict set boxes [list $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
        dict set boxes [list $top $bottom [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      } else {
        set layer [[$shape getTechLayer] getName]
        dict set boxes [list $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    dict set boxes [list li1 met1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    dict set boxes [list met1 li1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set cells {}
  foreach entry [dict keys $boxes] {
    lassign $entry layer via_layer x0 y0 x1 y1
    set x0 [expr {int(floor(double($x0 - $x_origin) / $x_pitch)) * $x_pitch + $x_origin}]
    set y0 [expr {int(floor(double($y0 - $y_origin) / $y_pitch)) * $y_pitch + $y_origin}]
    set x1 [expr {max($x0 + $x_pitch, int(ceil(double($x1 - $x_origin) / $x_pitch)) * $x_pitch + $x_origin)}]
    set y1 [expr {max($y0 + $y_pitch, int(ceil(double($y1 - $y_origin) / $y_pitch)) * $y_pitch + $y_origin)}]
    dict set cells [list $layer $via_layer $x0 $y0 $x1 $y1] 1
  }
  $net clearGuides
  foreach entry [dict keys $cells] {
    lassign $entry layer via_layer x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return [dict size $cells]
}


# Guides over the whole box of a routed net's wire and pins, on li1 to met4,
# so that the router can mend the net anywhere inside it. Returns the
# number of guides.
proc box_guides {net} {
  set tech [ord::get_db_tech]
  set x0 {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {$x0 eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$shape xMin])}]
        set y0 [expr {min($y0, [$shape yMin])}]
        set x1 [expr {max($x1, [$shape xMax])}]
        set y1 [expr {max($y1, [$shape yMax])}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  $net clearGuides
  set count 0
  foreach layer {li1 met1 met2 met3 met4} {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr count
  }
  return $count
}

# Guides over the box of a net's pins, one routing cell wider on each side,
# on li1 to met4, for a net without a wire. Returns the number of guides.
proc pin_box_guides {net} {
  set tech [ord::get_db_tech]
  set box [$net getTermBBox]
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set margin [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max([$die xMin], [$box xMin] - $margin)}]
  set y0 [expr {max([$die yMin], [$box yMin] - $margin)}]
  set x1 [expr {min([$die xMax], [$box xMax] + $margin)}]
  set y1 [expr {min([$die yMax], [$box yMax] + $margin)}]
  $net clearGuides
  set count 0
  foreach layer {li1 met1 met2 met3 met4} {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr count
  }
  return $count
}

# Length of a net's guides in um (the longer side of each guide on met1 to
# met4, summed).
proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer in {met1 met2 met3 met4}} {
      set box [$guide getBox]
      incr total [expr {max([$box dx], [$box dy])}]
    }
  }
  return [um $total]
}

# Guides along a touched net's old wire
# The edit session's global routing runs with congestion allowed, and gave
# some touched nets guides many times as long as their old wires, mostly on
# met1 and met2: 8,700 um of guides for net19617, whose wire on the ECO's
# routes was 898 um, and the router followed them (7,425 um of wire, 11.87
# ns of slew at an SRAM input, runs/patch_def_trials.rst). Such a net, while
# it still has its old wire, gets guides along that wire (guides_from_wire)
# and, for each pin whose routing cell the wire does not reach, such as a
# new diode's, an L of met1 and met2 guides from the pin's cell to the
# nearest cell of the wire, with guides on li1 to met4 in that cell and at
# the corner, so that the guides stay connected. Returns the number of
# bridged pins.
proc wire_cells {net} {
  global gcell_grid
  lassign $gcell_grid x_origin y_origin x_pitch y_pitch
  set cells {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set i0 [expr {int(floor(double([$shape xMin] - $x_origin) / $x_pitch))}]
      set j0 [expr {int(floor(double([$shape yMin] - $y_origin) / $y_pitch))}]
      set i1 [expr {max($i0, int(ceil(double([$shape xMax] - $x_origin) / $x_pitch)) - 1)}]
      set j1 [expr {max($j0, int(ceil(double([$shape yMax] - $y_origin) / $y_pitch)) - 1)}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          dict set cells [list $i $j] 1
        }
      }
    }
  }
  return [dict keys $cells]
}

proc wire_length {net} {
  set total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr total [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [um $total]
}

proc guides_along_old_wire {net} {
  global gcell_grid
  set tech [ord::get_db_tech]
  guides_from_wire $net
  lassign $gcell_grid x_origin y_origin x_pitch y_pitch
  set cells [wire_cells $net]
  set bridged 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pi [expr {int(floor(double(([$box xMin] + [$box xMax]) / 2 - $x_origin) / $x_pitch))}]
    set pj [expr {int(floor(double(([$box yMin] + [$box yMax]) / 2 - $y_origin) / $y_pitch))}]
    set best {}
    set distance -1
    foreach cell $cells {
      lassign $cell i j
      set d [expr {abs($i - $pi) + abs($j - $pj)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set best $cell
      }
    }
    # even a pin in or beside a cell of the wire is bridged: the wire's
    # guides there may lie on met3 or met4 only, which do not connect to a
    # pin's li1 and met1 guides
    lassign $best ti tj
    set cell_box [list [expr {$x_origin + $x_pitch * min($pi, $ti)}] [expr {$y_origin + $y_pitch * $pj}] \
      [expr {$x_origin + $x_pitch * (max($pi, $ti) + 1)}] [expr {$y_origin + $y_pitch * ($pj + 1)}]]
    odb::dbGuide_create $net [$tech findLayer met1] [$tech findLayer met1] [odb::new_Rect {*}$cell_box] 0
    set cell_box [list [expr {$x_origin + $x_pitch * $ti}] [expr {$y_origin + $y_pitch * min($pj, $tj)}] \
      [expr {$x_origin + $x_pitch * ($ti + 1)}] [expr {$y_origin + $y_pitch * (max($pj, $tj) + 1)}]]
    odb::dbGuide_create $net [$tech findLayer met2] [$tech findLayer met2] [odb::new_Rect {*}$cell_box] 0
    foreach corner [list [list $ti $pj] [list $ti $tj]] {
      lassign $corner i j
      set cell_box [list [expr {$x_origin + $x_pitch * $i}] [expr {$y_origin + $y_pitch * $j}] \
        [expr {$x_origin + $x_pitch * ($i + 1)}] [expr {$y_origin + $y_pitch * ($j + 1)}]]
      foreach layer {li1 met1 met2 met3 met4} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect {*}$cell_box] 0
      }
    }
    incr bridged
  }
  return $bridged
}

# Nets of a guide file (write_guides) whose guides on met1 to met4 are
# longer than ratio times their old wire and more than margin um longer;
# old is a dict from a net's name to a list that starts with its old wire's
# length in um. Returns their names.
proc detoured_nets {path old ratio margin} {
  set lengths {}
  set file [open $path]
  set name ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set name ""
    } elseif {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$name ne "" && $layer in {met1 met2 met3 met4}} {
        dict incr lengths $name [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    } elseif {[dict exists $old $line]} {
      set name $line
      dict incr lengths $name 0
    } else {
      set name ""
    }
  }
  close $file
  set detoured {}
  dict for {name length} $lengths {
    set guides [um $length]
    set wire [lindex [dict get $old $name] 0]
    if {$guides > $ratio * $wire && $guides > $wire + $margin} {
      lappend detoured $name
    }
  }
  return $detoured
}

# Writes the guides of a dict from net name to {wire bridged boxes}, each box
# {x0 y0 x1 y1 layer}, in place of those nets' guides in a guide file.
proc rewrite_guides {path nets} {
  set file [open $path]
  set text [read $file]
  close $file
  set out [open $path.new w]
  set skip 0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {!$skip && [dict exists $nets $trimmed]} {
      set skip 1
      continue
    }
    if {$skip} {
      if {$trimmed eq ")"} {
        set skip 0
      }
      continue
    }
    if {$line ne ""} {
      puts $out $line
    }
  }
  dict for {name value} $nets {
    puts $out $name
    puts $out "("
    foreach box [lindex $value 2] {
      puts $out [join $box " "]
    }
    puts $out ")"
  }
  close $out
  file rename -force $path.new $path
}

# The signal nets that a router marker file names in a short with VDD or VSS.
# The file must be there: every stage that writes a database for the patch
# writes its router's markers beside it.
proc supply_short_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set type ""
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {$type eq "Short" && [regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set names {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend names $name
        }
      }
      if {[lsearch -exact $names VDD] < 0 && [lsearch -exact $names VSS] < 0} {
        continue
      }
      foreach name $names {
        if {$name ni {VDD VSS} && [lsearch -exact $nets $name] < 0} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "patch: net $name of the router markers $report is not in the design"
          }
          lappend nets $name
        }
      }
    }
  }
  close $file
  return $nets
}
